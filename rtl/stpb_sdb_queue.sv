// Queue of split SDB vectors

module stpb_sdb_queue
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3,
  parameter int DEPTH        = SDB_QUEUE_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // push side
  input  logic                                push,
  input  logic [NUM_CONTEXTS*32-1:0]          push_vector,
  input  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] push_epoch,
  output logic [$clog2(DEPTH):0]              count,

  // head
  output logic                                head_valid,
  output logic [NUM_CONTEXTS*32-1:0]          head_vector,
  output logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] head_epoch,
  input  logic                                pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = NUM_CONTEXTS * (32 + EPOCH_WIDTH);

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [INDEX_BITS-1:0]  head;
  logic [INDEX_BITS-1:0]  tail;

  // entries, one gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_epoch, push_vector};
    end

    assign entries[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  assign head_valid = count != '0;
  assign {head_epoch, head_vector} = entries[head];

  // invariants
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == (INDEX_BITS+1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
