// Write data phase

module stpb_write_phase
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // write DMA Setup from the drive
  input  logic                    setup_busy,
  input  logic                    setup_record,
  input  logic [2:0]              setup_ctx,
  input  logic [31:0]             setup_count,
  input  logic                    setup_reset,

  // marked DMA Setup toward the initiators
  input  logic                    marked_leave,
  input  logic                    marked_sent,

  // host data
  input  logic                    data_payload,
  input  logic                    data_last,
  input  logic                    buf_waiting,

  // contexts and drive state
  input  logic [NUM_CONTEXTS-1:0] release_now,
  input  logic                    drive_reset,
  input  logic                    recovery,

  output logic                    phase_open,
  output logic [2:0]              phase_ctx,
  output logic                    flush,
  output logic                    reset_request,
  output logic                    busy
);

  // phase ends by drive reset or recovery
  logic recovery_seen;
  logic close_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_seen <= 1'b0;
    end else begin
      recovery_seen <= recovery;
    end
  end

  assign close_all = drive_reset | (recovery & ~recovery_seen);
  assign flush = close_all;

  // marked DMA Setups still in the drive-to-host buffer
  logic [3:0] marked_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_count <= '0;
    end else begin
      marked_count <= marked_count + {3'd0, setup_record} - {3'd0, marked_leave};
    end
  end

  // Open the phase only for the latest marked DMA Setup, so no other may
  // be left in the buffer or be taken at this edge.
  logic open_now;
  logic pending_valid;

  assign open_now = marked_sent & pending_valid & (marked_count == '0) & ~setup_record & ~close_all;

  // pending phase, length in dwords plus one for a partial dword
  logic [2:0]  pending_ctx;
  logic [29:0] pending_dwords;
  logic        pending_partial;
  logic        pending_clk;

  stpb_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (setup_record),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_ctx <= setup_ctx;
    pending_dwords <= setup_count[31:2];
    pending_partial <= setup_count[1:0] != 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (close_all) begin
      pending_valid <= 1'b0;
    end else if (setup_record) begin
      pending_valid <= 1'b1;
    end else if (open_now) begin
      pending_valid <= 1'b0;
    end
  end

  // open phase and its remaining length
  logic [29:0] remaining;
  logic        partial;
  logic        count_now;
  logic        empty;
  logic        last_one;
  logic        close_now;
  logic        remaining_clk;

  assign count_now = phase_open & data_payload;
  assign empty = (remaining == '0) & ~partial;
  assign last_one = ((remaining == '0) & partial) | ((remaining == 30'd1) & ~partial);
  assign close_now = phase_open & data_last & (empty | (data_payload & last_one));

  stpb_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (open_now | count_now),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (open_now) begin
      phase_ctx <= pending_ctx;
      remaining <= pending_dwords;
      partial <= pending_partial;
    end else if (remaining != '0) begin
      remaining <= remaining - 30'd1;
    end else begin
      partial <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_open <= 1'b0;
    end else if (close_all) begin
      phase_open <= 1'b0;
    end else if (open_now) begin
      phase_open <= 1'b1;
    end else if (close_now) begin
      phase_open <= 1'b0;
    end
  end

  // Reset the drive when the owner of the pending or open phase is
  // released, because its data will never come.
  logic owner_released;

  always_comb begin
    owner_released = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (release_now[ctx]) begin
        if ((pending_valid & (pending_ctx == 3'(ctx))) | (phase_open & (phase_ctx == 3'(ctx)))) begin
          owner_released = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_request <= 1'b0;
    end else begin
      reset_request <= owner_released | setup_reset;
    end
  end

  // no command issue from the DMA Setup's arrival until its data has left
  assign busy = setup_busy | pending_valid | phase_open | buf_waiting;

  // invariants
  marked_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(setup_record && marked_count == 4'hF));
  marked_present: assert property (@(posedge clk) disable iff (!rst_n) !(marked_leave && !setup_record && marked_count == '0));

endmodule
