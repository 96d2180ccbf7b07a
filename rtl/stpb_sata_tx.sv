// Frames toward the drive

module stpb_sata_tx
  import stpb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // stream toward the drive's link layer
  output logic [31:0] sata_tx_data,
  output logic        sata_tx_sof,
  output logic        sata_tx_eof,
  output logic        sata_tx_err,
  output logic        sata_tx_valid,
  input  logic        sata_tx_ready,

  // host-to-drive buffer
  input  logic        buf_rd_valid,
  input  logic [31:0] buf_rd_data,
  input  logic        buf_rd_sof,
  input  logic        buf_rd_eof,
  input  logic        buf_rd_err,
  output logic        buf_rd_ready,
  input  logic        buf_wr_open,

  // Data FIS in the buffer that have not started: all dropped on flush
  input  logic        flush,
  output logic        buf_waiting,

  // command frames from the serializer
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        tx_sof,
  input  logic        tx_eof,
  input  logic        tx_urgent,
  output logic        tx_ready,
  input  logic        tx_hold,

  // events
  output logic        event_command
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_BUFFER,
    MODE_COMMAND,
    MODE_SKIP
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic        take;
  logic        load;
  logic [31:0] load_data;
  logic        load_sof;
  logic        load_eof;
  logic        load_err;
  logic        load_command;
  logic        out_command;

  assign take = ~sata_tx_valid | sata_tx_ready;

  // frames not started, and those of them to drop
  logic [H2D_COUNT_WIDTH-1:0] waiting;
  logic [H2D_COUNT_WIDTH-1:0] waiting_next;
  logic [H2D_COUNT_WIDTH-1:0] dropping;
  logic                       frame_start;
  logic                       frame_skip;

  assign waiting_next = waiting + {{(H2D_COUNT_WIDTH-1){1'b0}}, buf_wr_open}
                      - {{(H2D_COUNT_WIDTH-1){1'b0}}, frame_start | frame_skip};
  assign buf_waiting = waiting != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      dropping <= '0;
    end else begin
      waiting <= waiting_next;
      if (flush) begin
        dropping <= waiting_next;
      end else if (frame_skip) begin
        dropping <= dropping - 1'b1;
      end
    end
  end

  // Between frames the recovery command comes first, then a buffered
  // Data FIS, then the serializer's next command. A frame to drop is
  // skipped first, whatever the drive's side does.
  always_comb begin
    mode_next = mode;
    load = 1'b0;
    load_data = buf_rd_data;
    load_sof = buf_rd_sof;
    load_eof = buf_rd_eof;
    load_err = buf_rd_eof & buf_rd_err;
    load_command = 1'b0;
    buf_rd_ready = 1'b0;
    tx_ready = 1'b0;
    frame_start = 1'b0;
    frame_skip = 1'b0;
    case (mode)
      MODE_IDLE: begin
        if (buf_rd_valid & (dropping != '0)) begin
          buf_rd_ready = 1'b1;
          frame_skip = 1'b1;
          mode_next = buf_rd_eof ? MODE_IDLE : MODE_SKIP;
        end else if (take) begin
          if (tx_valid & tx_sof & tx_urgent) begin
            load_command = 1'b1;
          end else if (buf_rd_valid & ~tx_hold) begin
            load = 1'b1;
            buf_rd_ready = 1'b1;
            frame_start = 1'b1;
            mode_next = buf_rd_eof ? MODE_IDLE : MODE_BUFFER;
          end else if (tx_valid & tx_sof & ~tx_urgent) begin
            load_command = 1'b1;
          end
        end
      end
      MODE_BUFFER: begin
        if (take & buf_rd_valid) begin
          load = 1'b1;
          buf_rd_ready = 1'b1;
          mode_next = buf_rd_eof ? MODE_IDLE : MODE_BUFFER;
        end
      end
      MODE_COMMAND: begin
        if (take & tx_valid) begin
          load_command = 1'b1;
        end
      end
      MODE_SKIP: begin
        buf_rd_ready = 1'b1;
        if (buf_rd_valid & buf_rd_eof) begin
          mode_next = MODE_IDLE;
        end
      end
      default: begin
        mode_next = MODE_IDLE;
      end
    endcase
    if (load_command) begin
      load = 1'b1;
      load_data = tx_data;
      load_sof = tx_sof;
      load_eof = tx_eof;
      load_err = 1'b0;
      tx_ready = 1'b1;
      mode_next = tx_eof ? MODE_IDLE : MODE_COMMAND;
    end
  end

  // output register
  logic data_clk;

  stpb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sata_tx_data <= load_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      sata_tx_valid <= 1'b0;
      sata_tx_sof <= 1'b0;
      sata_tx_eof <= 1'b0;
      sata_tx_err <= 1'b0;
      out_command <= 1'b0;
    end else begin
      mode <= mode_next;
      if (take) begin
        sata_tx_valid <= load;
        sata_tx_sof <= load_sof;
        sata_tx_eof <= load_eof;
        sata_tx_err <= load & load_err;
        out_command <= load_command;
      end
    end
  end

  assign event_command = sata_tx_valid & sata_tx_ready & sata_tx_eof & out_command;

endmodule
