// Serializer stand-in for the port unit testbench

module stpb_ncq
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cmd_valid,
  input  logic [2:0]                  cmd_ctx,
  input  logic                        cmd_queued,
  input  logic [4:0]                  cmd_tag,
  input  logic [111:0]                cmd_fields,
  output logic                        cmd_full,
  output logic                        cmd_dup,
  input  logic [NUM_CONTEXTS-1:0]     ctx_release,
  input  logic [NUM_CONTEXTS*4-1:0]   ctx_queued,
  input  logic [NUM_CONTEXTS*4-1:0]   ctx_active,
  output logic                        queue_push,
  output logic [2:0]                  queue_push_ctx,
  output logic                        issue_valid,
  output logic [2:0]                  issue_ctx,
  output logic [NUM_CONTEXTS*4-1:0]   done_count,
  output logic                        active_clear,
  output logic [NUM_CONTEXTS-1:0]     queue_flush,
  input  logic                        cfg_drive_reset,
  output logic                        sata_reset_req,
  output logic                        alloc_valid,
  output logic [4:0]                  alloc_tag,
  output logic [2:0]                  alloc_ctx,
  output logic [4:0]                  alloc_itag,
  output logic                        free_all,
  input  logic [31:0]                 tag_free,
  input  logic                        split_done,
  input  logic [NUM_CONTEXTS*32-1:0]  split_vector,
  input  logic [NUM_CONTEXTS*4-1:0]   split_count,
  input  logic                        split_freed,
  input  logic [1:0]                  split_done_mark,
  output logic [NUM_CONTEXTS*32-1:0]  split_extra,
  output logic                        error_split,
  output logic                        tx_valid,
  output logic [31:0]                 tx_data,
  output logic                        tx_sof,
  output logic                        tx_eof,
  output logic                        tx_urgent,
  input  logic                        tx_ready,
  output logic                        tx_hold,
  input  logic                        tx_sent,
  input  logic                        write_phase_busy,
  output logic                        nq_abort_valid,
  output logic [2:0]                  nq_abort_ctx,
  output logic                        wait_signature,
  output logic                        recovery,
  output logic                        inflight_valid,
  output logic [2:0]                  inflight_ctx,
  output logic                        queued_active,
  output logic                        nonqueued_active,
  output logic [2:0]                  nonqueued_ctx,
  output logic                        nonqueued_identify,
  input  logic                        rx_signature,
  input  logic                        rx_d2h_done,
  input  logic                        rx_ncq_error,
  input  logic                        rx_sdb_error,
  input  logic                        rx_pio_done,
  input  logic                        rx_unallocated,
  input  logic                        rx_log_valid,
  input  logic                        rx_log_error,
  input  logic [31:0]                 rx_log_dword,
  input  logic                        rx_cleanup,
  output logic                        log_wait,
  output logic                        gen_valid,
  output logic [31:0]                 gen_dword0,
  output logic [31:0]                 gen_mask,
  output logic [1:0]                  gen_mark,
  input  logic                        gen_ack,
  output logic                        stat_drive_ready
);

  // set by the testbench
  logic       bench_reject = 1'b0;
  logic       bench_nonqueued = 1'b0;
  logic [2:0] bench_nonqueued_ctx = 3'd0;
  logic       bench_recovery = 1'b0;
  logic       bench_alloc = 1'b0;
  logic [4:0] bench_alloc_tag = 5'd0;
  logic [2:0] bench_alloc_ctx = 3'd0;
  logic [4:0] bench_alloc_itag = 5'd0;
  logic       bench_command = 1'b0;
  logic       bench_log_wait = 1'b0;
  logic        bench_gen = 1'b0;
  logic [31:0] bench_gen_dword0 = '0;
  logic [31:0] bench_gen_mask = '0;

  // seen by the testbench
  int         reset_requests = 0;
  int         busy_issues = 0;
  int         cleanups = 0;

  always @(posedge clk) begin
    if (rst_n && rx_cleanup) cleanups++;
  end

  // one answer SDB, taken as the error answer; its split returns two
  // cycles after the acknowledge
  logic [1:0] gen_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_delay <= '0;
    end else begin
      gen_delay <= {gen_delay[0], gen_ack};
    end
  end

  always @(posedge clk) begin
    if (rst_n && gen_ack) bench_gen <= 1'b0;
  end

  assign error_split = gen_delay[1];

  // drive reset: one cycle after the request, and once after reset
  logic reset_done;
  logic reset_asked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      reset_asked <= 1'b0;
      sata_reset_req <= 1'b0;
      wait_signature <= 1'b1;
    end else begin
      reset_done <= 1'b1;
      reset_asked <= cfg_drive_reset;
      sata_reset_req <= ~reset_done | reset_asked;
      if (sata_reset_req) begin
        wait_signature <= 1'b1;
      end else if (rx_signature) begin
        wait_signature <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && cfg_drive_reset) reset_requests++;
  end

  // answer of the aborted non-queued command
  assign nq_abort_valid = sata_reset_req & bench_nonqueued;
  assign nq_abort_ctx = bench_nonqueued_ctx;

  always @(posedge clk) begin
    if (rst_n && sata_reset_req) bench_nonqueued <= 1'b0;
  end

  // every command rejected while bench_reject is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_full <= 1'b0;
    end else begin
      cmd_full <= cmd_valid & bench_reject;
    end
  end

  // one non-queued command frame, sent when the write phase allows
  logic [2:0] command_index;
  logic       command_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_index <= '0;
      command_busy <= 1'b0;
    end else begin
      if (!command_busy && bench_command && !write_phase_busy && !wait_signature) begin
        command_busy <= 1'b1;
        command_index <= '0;
      end else if (command_busy && tx_ready) begin
        command_index <= command_index + 3'd1;
        if (command_index == 3'd4) begin
          command_busy <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && command_busy && command_index == 3'd0 && write_phase_busy) busy_issues++;
    if (rst_n && command_busy && tx_ready && command_index == 3'd4) bench_command <= 1'b0;
  end

  assign tx_valid = command_busy;
  assign tx_data = (command_index == 3'd0) ? 32'h00EC_8027 : 32'h0000_0000;
  assign tx_sof = command_index == 3'd0;
  assign tx_eof = command_index == 3'd4;
  assign tx_urgent = 1'b0;
  assign tx_hold = wait_signature | bench_recovery;

  assign cmd_dup = 1'b0;
  assign queue_push = 1'b0;
  assign queue_push_ctx = '0;
  assign issue_valid = 1'b0;
  assign issue_ctx = '0;
  assign done_count = '0;
  assign active_clear = 1'b0;
  assign alloc_valid = bench_alloc;
  assign alloc_tag = bench_alloc_tag;
  assign alloc_ctx = bench_alloc_ctx;
  assign alloc_itag = bench_alloc_itag;
  assign free_all = sata_reset_req;
  assign recovery = bench_recovery;
  assign inflight_valid = 1'b0;
  assign inflight_ctx = '0;
  assign queued_active = 1'b0;
  assign nonqueued_active = bench_nonqueued;
  assign nonqueued_ctx = bench_nonqueued_ctx;
  assign nonqueued_identify = 1'b0;
  assign gen_valid = bench_gen;
  assign gen_dword0 = bench_gen_dword0;
  assign gen_mask = bench_gen_mask;
  assign gen_mark = SPLIT_MARK_NONE;
  assign queue_flush = '0;
  assign split_extra = '0;
  assign log_wait = bench_log_wait;
  assign stat_drive_ready = ~wait_signature;

endmodule
