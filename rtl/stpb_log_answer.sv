// NCQ error log answers

module stpb_log_answer
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // requests from the receive side
  input  logic                       request,
  input  logic [2:0]                 request_ctx,
  input  logic                       request_dma,
  input  logic [NUM_CONTEXTS-1:0]    release_now,

  // Log page kept from the last recovery. The error answer's split,
  // masked to affiliated contexts, names the owner of the failed tag.
  // drive_reset is the one-cycle COMRESET request.
  input  logic [159:0]               log_payload,
  input  logic                       recovery,
  input  logic                       drive_reset,
  input  logic                       error_split,
  input  logic [NUM_CONTEXTS*32-1:0] error_vector,

  // Answer dwords toward the transmit side. answer_take moves to the
  // next dword, answer_last marks the final dword of the answer.
  output logic                       answer_valid,
  output logic [2:0]                 answer_ctx,
  output logic [31:0]                answer_data,
  output logic                       answer_sof,
  output logic                       answer_eof,
  output logic                       answer_last,
  input  logic                       answer_take,
  input  logic                       answer_withdraw
);

  // PIO Setup ahead of READ LOG EXT data, Register D2H after READ LOG DMA EXT data
  localparam logic [31:0] PIO_DWORD0  = 32'h0058_605F;
  localparam logic [31:0] PIO_DWORD3  = 32'h5000_0001;
  localparam logic [31:0] PIO_DWORD4  = 32'h0000_0200;
  localparam logic [31:0] D2H_DWORD0  = 32'h0050_4034;
  localparam logic [31:0] DATA_DWORD0 = {24'd0, FIS_DATA};
  localparam logic [7:0]  SHORT_LAST  = 8'd4;
  localparam logic [7:0]  DATA_LAST   = 8'd128;

  // answer in progress
  logic       active;
  logic [2:0] active_ctx;
  logic       active_dma;
  logic       second;
  logic       started;
  logic       live;
  logic [7:0] index;
  logic       dropped;
  logic       short_frame;

  always_comb begin
    dropped = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (active_ctx == 3'(ctx)) begin
        dropped = release_now[ctx];
      end
    end
  end

  // waiting answers, one a context
  logic [NUM_CONTEXTS-1:0] pending;
  logic [NUM_CONTEXTS-1:0] pending_dma;
  logic [NUM_CONTEXTS-1:0] ready;
  logic [2:0]              next_ctx;
  logic                    next_dma;
  logic                    start;

  always_comb begin
    next_ctx = '0;
    next_dma = 1'b0;
    ready = pending & ~release_now;
    for (int ctx = NUM_CONTEXTS - 1; ctx >= 0; ctx--) begin
      if (ready[ctx]) begin
        next_ctx = 3'(ctx);
        next_dma = pending_dma[ctx];
      end
    end
  end

  assign start = ~active & (ready != '0);

  // A request while the context's answer waits or is being sent gets no
  // answer of its own.
  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_pending
    logic taken;
    logic busy;

    assign busy = pending[ctx] | (active & (active_ctx == 3'(ctx)));
    assign taken = request & (request_ctx == 3'(ctx)) & ~busy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[ctx] <= 1'b0;
        pending_dma[ctx] <= 1'b0;
      end else if (release_now[ctx]) begin
        pending[ctx] <= 1'b0;
      end else if (taken) begin
        pending[ctx] <= 1'b1;
        pending_dma[ctx] <= request_dma;
      end else if (start && next_ctx == 3'(ctx)) begin
        pending[ctx] <= 1'b0;
      end
    end
  end

  // Sequence the two frames. A release before the first dword drops the
  // answer; a release later ends it after the frame in progress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_ctx <= '0;
      active_dma <= 1'b0;
      second <= 1'b0;
      started <= 1'b0;
      live <= 1'b0;
      index <= '0;
    end else if (start) begin
      active <= 1'b1;
      active_ctx <= next_ctx;
      active_dma <= next_dma;
      second <= 1'b0;
      started <= 1'b0;
      live <= 1'b1;
      index <= '0;
    end else if (active) begin
      if (dropped) begin
        live <= 1'b0;
      end
      if ((dropped & ~started) | answer_withdraw) begin
        active <= 1'b0;
      end else if (answer_take) begin
        started <= 1'b1;
        if (answer_last) begin
          active <= 1'b0;
        end else if (answer_eof) begin
          second <= 1'b1;
          index <= '0;
        end else begin
          index <= index + 8'd1;
        end
      end
    end
  end

  assign short_frame = second == active_dma;
  assign answer_valid = active & ~(dropped & ~started);
  assign answer_ctx = active_ctx;
  assign answer_sof = index == 8'd0;
  assign answer_eof = index == (short_frame ? SHORT_LAST : DATA_LAST);
  assign answer_last = answer_eof & (second | ~live | dropped);

  // owner of the failed tag in the last recovery
  logic                    owner_valid;
  logic [2:0]              owner_ctx;
  logic [4:0]              owner_tag;
  logic                    owner_clk;
  logic                    owner_released;
  logic                    found_released;
  logic                    recovery_seen;
  logic [NUM_CONTEXTS-1:0] found;
  logic [2:0]              found_ctx;
  logic [31:0]             found_bits;
  logic [4:0]              found_tag;

  always_comb begin
    found_ctx = '0;
    found_bits = '0;
    owner_released = 1'b0;
    found_released = 1'b0;
    for (int ctx = NUM_CONTEXTS - 1; ctx >= 0; ctx--) begin
      found[ctx] = error_vector[ctx*32 +: 32] != 32'd0;
      found_bits = found_bits | error_vector[ctx*32 +: 32];
      if (found[ctx]) begin
        found_ctx = 3'(ctx);
        found_released = release_now[ctx];
      end
      if (owner_ctx == 3'(ctx)) begin
        owner_released = release_now[ctx];
      end
    end
  end

  // the error answer names one initiator tag
  always_comb begin
    found_tag = '0;
    for (int tag = 0; tag < 32; tag++) begin
      found_tag = found_tag | (5'(tag) & {5{found_bits[tag]}});
    end
  end

  stpb_clock_gate u_owner_gate (
    .clk       (clk),
    .enable    (error_split),
    .scan_en   (scan_en),
    .gated_clk (owner_clk)
  );

  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_ctx <= '0;
      owner_tag <= '0;
    end else begin
      owner_ctx <= found_ctx;
      owner_tag <= found_tag;
    end
  end

  // Clear the record at the start of a recovery, at a drive reset and at
  // its owner's release. The error answer of a recovery can still be split
  // after a drive reset has started, so a reset since the recovery began
  // also keeps that split from setting the record.
  logic reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      recovery_seen <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      recovery_seen <= recovery;
      if (recovery & ~recovery_seen) begin
        reset_seen <= 1'b0;
      end else if (drive_reset) begin
        reset_seen <= 1'b1;
      end
      if ((recovery & ~recovery_seen) | drive_reset) begin
        owner_valid <= 1'b0;
      end else if (error_split) begin
        owner_valid <= (found != '0) & ~found_released & ~reset_seen;
      end else if (owner_released) begin
        owner_valid <= 1'b0;
      end
    end
  end

  // byte 0 of the payload: the owner's tag with NQ = 0, else NQ = 1
  logic [7:0] first_byte;

  assign first_byte = (owner_valid & (owner_ctx == active_ctx)) ? {3'd0, owner_tag} : 8'h80;

  // answer dwords
  logic [7:0] checksum;

  always_comb begin
    answer_data = '0;
    if (short_frame && active_dma) begin
      if (index == 8'd0) begin
        answer_data = D2H_DWORD0;
      end
    end else if (short_frame) begin
      case (index)
        8'd0: answer_data = PIO_DWORD0;
        8'd3: answer_data = PIO_DWORD3;
        8'd4: answer_data = PIO_DWORD4;
        default: answer_data = '0;
      endcase
    end else begin
      if (index == 8'd0) begin
        answer_data = DATA_DWORD0;
      end
      if (index == 8'd1) begin
        answer_data = {log_payload[31:8], first_byte};
      end
      for (int dword = 1; dword < 5; dword++) begin
        if (index == 8'(dword + 1)) begin
          answer_data = log_payload[dword*32 +: 32];
        end
      end
      if (index == DATA_LAST) begin
        answer_data = {checksum, 24'd0};
      end
    end
  end

  // Add up the payload bytes as they are sent, so that the checksum
  // matches the bytes the initiator receives.
  logic       sum_clk;
  logic [7:0] sum;
  logic [7:0] dword_sum;

  assign dword_sum = answer_data[7:0] + answer_data[15:8] + answer_data[23:16] + answer_data[31:24];
  assign checksum = 8'd0 - sum;

  stpb_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (answer_valid & answer_take & ~short_frame),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= (index == 8'd0) ? 8'd0 : sum + dword_sum;
    end
  end

  // invariants
  answer_starts_with_sof: assert property (@(posedge clk) disable iff (!rst_n)
    !(answer_valid && answer_take && !started && !answer_sof));
  one_owner: assert property (@(posedge clk) disable iff (!rst_n) !(error_split && (found & (found - 1'b1)) != '0));

endmodule
