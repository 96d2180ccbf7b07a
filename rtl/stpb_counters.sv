// Port event counters

module stpb_counters
  import stpb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // events from the ports
  input  logic [NUM_PORTS-1:0]            event_h2d_frame,
  input  logic [NUM_PORTS-1:0]            event_d2h_frame,
  input  logic [NUM_PORTS-1:0]            event_command,
  input  logic [NUM_PORTS*NUM_ERRORS-1:0] event_error,

  // register access
  input  logic [NUM_PORTS*4-1:0]          clear,
  output logic [NUM_PORTS*4*32-1:0]       count
);

  logic [NUM_PORTS*4-1:0] events;

  // order the events as the registers, H2D_FRAMES first
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_event
    assign events[port*4 + 0] = event_h2d_frame[port];
    assign events[port*4 + 1] = event_d2h_frame[port];
    assign events[port*4 + 2] = event_command[port];
    assign events[port*4 + 3] = |event_error[port*NUM_ERRORS +: NUM_ERRORS];
  end

  // Each counter is two gated halves. The high half is clocked only when the
  // low half wraps, and a clear with an event in the same cycle loads 1.
  for (genvar index = 0; index < NUM_PORTS*4; index++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        low_enable;
    logic        high_enable;
    logic        low_clk;
    logic        high_clk;

    assign low_enable = clear[index] || events[index];
    assign high_enable = clear[index] || (events[index] && &low);

    stpb_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (low_enable),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    stpb_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (high_enable),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else if (clear[index]) begin
        low <= 16'(events[index]);
      end else begin
        low <= low + 16'd1;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else if (clear[index]) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign count[index*32 +: 32] = {high, low};
  end

endmodule
