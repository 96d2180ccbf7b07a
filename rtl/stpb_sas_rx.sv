// Frames from the initiators

module stpb_sas_rx
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // stream from the connection manager
  input  logic [31:0]                         sas_rx_data,
  input  logic                                sas_rx_sof,
  input  logic                                sas_rx_eof,
  input  logic                                sas_rx_err,
  input  logic                                sas_rx_valid,
  output logic                                sas_rx_ready,

  // open connection, and conn_start in the first cycle of a new one
  input  logic                                conn_open,
  input  logic                                conn_start,
  input  logic [2:0]                          conn_ctx,
  input  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch,

  // write data phase
  input  logic                                phase_open,
  input  logic [2:0]                          phase_ctx,
  output logic                                data_payload,
  output logic                                data_last,

  // host-to-drive buffer
  output logic                                buf_wr_valid,
  output logic [31:0]                         buf_wr_data,
  output logic                                buf_wr_open,
  output logic                                buf_wr_commit,
  output logic                                buf_wr_err,
  input  logic                                buf_wr_room,

  // commands to the serializer
  output logic                                cmd_valid,
  output logic [2:0]                          cmd_ctx,
  output logic                                cmd_queued,
  output logic [4:0]                          cmd_tag,
  output logic [111:0]                        cmd_fields,
  input  logic                                cmd_full,
  input  logic                                cmd_dup,

  // READ LOG EXT or READ LOG DMA EXT of the NCQ error log, answered by
  // the port
  output logic                                log_request,
  output logic [2:0]                          log_request_ctx,
  output logic                                log_request_dma,

  // reject answers
  output logic                                reject_push,
  output logic [2:0]                          reject_ctx,
  output logic [EPOCH_WIDTH-1:0]              reject_epoch,
  output logic [4:0]                          reject_tag,

  // events
  output logic                                event_no_connection,
  output logic                                event_unsupported,
  output logic                                event_frame_error,
  output logic                                event_h2d_frame
);

  typedef enum logic [1:0] {
    CLASS_IGNORE,
    CLASS_DATA,
    CLASS_COMMAND
  } frame_class_t;

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_eof;
  logic        in_err;
  logic        accept;
  logic        input_clk;

  assign accept = sas_rx_valid & sas_rx_ready;

  stpb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= sas_rx_data;
    in_sof <= sas_rx_sof;
    in_eof <= sas_rx_eof;
    in_err <= sas_rx_err;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      sas_rx_ready <= 1'b0;
    end else begin
      in_valid <= accept;
      sas_rx_ready <= buf_wr_room;
    end
  end

  // classify at the first dword
  frame_class_t frame_class;
  frame_class_t class_start;
  frame_class_t class_now;
  logic [2:0]   frame_index;
  logic [2:0]   index;
  logic [2:0]   frame_ctx;
  logic [7:0]   fis_type;

  assign fis_type = in_data[7:0];
  assign index = in_sof ? 3'd0 : frame_index;

  // A Data FIS enters the buffer only from the owner of the open write
  // data phase.
  logic data_granted;

  assign data_granted = phase_open & (conn_ctx == phase_ctx);

  always_comb begin
    class_start = CLASS_IGNORE;
    if (conn_open && fis_type == FIS_DATA && data_granted) begin
      class_start = CLASS_DATA;
    end else if (conn_open && fis_type == FIS_REG_H2D) begin
      class_start = CLASS_COMMAND;
    end
  end

  // A Data FIS whose connection ends before its last dword is closed at
  // the last dword written, so that the buffer never holds an open frame
  // that no initiator will finish. Its later dwords are dropped.
  logic frame_cut;

  assign frame_cut = (frame_class == CLASS_DATA) & (~conn_open | conn_start);

  always_comb begin
    class_now = in_sof ? class_start : frame_class;
    if (frame_cut) begin
      class_now = CLASS_IGNORE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_class <= CLASS_IGNORE;
      frame_index <= '0;
      frame_ctx <= '0;
    end else if (frame_cut & ~in_valid) begin
      frame_class <= CLASS_IGNORE;
    end else if (in_valid) begin
      frame_class <= in_eof ? CLASS_IGNORE : class_now;
      frame_index <= (index == 3'd7) ? index : index + 3'd1;
      if (in_sof) begin
        frame_ctx <= conn_ctx;
      end
    end
  end

  // Data FIS cut through the buffer
  assign buf_wr_valid = in_valid & (class_now == CLASS_DATA);
  assign buf_wr_data = in_data;
  assign buf_wr_open = buf_wr_valid & in_sof;
  assign buf_wr_commit = (buf_wr_valid & in_eof) | frame_cut;

  // A flagged Data FIS still goes to the drive, and its last dword carries
  // the flag so that the drive's link layer ends it with a bad CRC.
  assign buf_wr_err = buf_wr_valid & in_eof & in_err;

  // payload counted against the write data phase
  assign data_payload = buf_wr_valid & ~in_sof;
  assign data_last = buf_wr_valid & in_eof;

  // command fields, one bank per dword
  logic [15:0] command_word;
  logic        command_bit;
  logic [31:0] command_dword1;
  logic [31:0] command_dword2;
  logic [31:0] command_dword3;
  logic [3:0]  field_load;
  logic [3:0]  field_clk;

  for (genvar dword = 0; dword < 4; dword++) begin : g_field
    assign field_load[dword] = in_valid & (class_now == CLASS_COMMAND) & (index == 3'(dword));

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (field_load[dword]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[dword])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    command_word <= in_data[31:16];
    command_bit <= in_data[15];
  end

  always_ff @(posedge field_clk[1]) begin
    command_dword1 <= in_data;
  end

  always_ff @(posedge field_clk[2]) begin
    command_dword2 <= in_data;
  end

  always_ff @(posedge field_clk[3]) begin
    command_dword3 <= in_data;
  end

  // command check at the last dword
  logic frame_end;
  logic command_end;
  logic command_ok;
  logic connection_kept;
  logic log_page;

  assign frame_end = in_valid & in_eof;
  assign command_end = frame_end & (class_now == CLASS_COMMAND);
  assign connection_kept = conn_open & (conn_ctx == frame_ctx);
  assign command_ok = command_end & (index == 3'd4) & command_bit & connection_kept & ~in_err;

  assign cmd_valid = command_ok & ~log_page;
  assign cmd_ctx = frame_ctx;
  assign cmd_queued = (command_word[7:0] == CMD_READ_FPDMA) | (command_word[7:0] == CMD_WRITE_FPDMA);
  assign cmd_tag = command_dword3[7:3];
  assign cmd_fields = {command_dword3, command_dword2, command_dword1, command_word};

  // intercept the NCQ error log page
  assign log_page = ((command_word[7:0] == CMD_READ_LOG_EXT) | (command_word[7:0] == CMD_READ_LOG_DMA))
                  & (command_dword1[7:0] == LOG_PAGE_NCQ);
  assign log_request = command_ok & log_page;
  assign log_request_ctx = frame_ctx;
  assign log_request_dma = command_word[7:0] == CMD_READ_LOG_DMA;

  // reject answer for the command of the previous cycle
  logic                   pending_valid;
  logic [2:0]             pending_ctx;
  logic [EPOCH_WIDTH-1:0] pending_epoch;
  logic [4:0]             pending_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_ctx <= '0;
      pending_epoch <= '0;
      pending_tag <= '0;
    end else begin
      pending_valid <= cmd_valid;
      if (cmd_valid) begin
        pending_ctx <= cmd_ctx;
        pending_epoch <= ctx_epoch[cmd_ctx*EPOCH_WIDTH +: EPOCH_WIDTH];
        pending_tag <= cmd_tag;
      end
    end
  end

  assign reject_push = pending_valid & (cmd_full | cmd_dup);
  assign reject_ctx = pending_ctx;
  assign reject_epoch = pending_epoch;
  assign reject_tag = pending_tag;

  // events
  logic start_unsupported;

  assign start_unsupported = (fis_type != FIS_DATA) & (fis_type != FIS_REG_H2D);
  assign event_no_connection = (in_valid & in_sof & ~conn_open) | (command_end & ~connection_kept & conn_open);
  assign event_unsupported = (in_valid & in_sof & conn_open & (start_unsupported | ((fis_type == FIS_DATA) & ~data_granted)))
                           | (command_end & connection_kept & ((index != 3'd4) | ~command_bit));
  assign event_frame_error = frame_end & in_err;
  assign event_h2d_frame = frame_end;

  // invariants
  reject_follows_command: assert property (@(posedge clk) disable iff (!rst_n) !((cmd_full || cmd_dup) && !pending_valid));

endmodule
