// Frames toward the initiators

module stpb_sas_tx
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // stream toward the connection manager
  output logic [31:0]                         sas_tx_data,
  output logic [63:0]                         sas_tx_addr,
  output logic                                sas_tx_sof,
  output logic                                sas_tx_eof,
  output logic                                sas_tx_err,
  output logic                                sas_tx_valid,
  input  logic                                sas_tx_ready,

  // drive-to-host buffer
  input  logic                                buf_rd_valid,
  input  logic [31:0]                         buf_rd_data,
  input  logic                                buf_rd_sof,
  input  logic                                buf_rd_eof,
  input  logic [D2H_USER_WIDTH-1:0]           buf_rd_user,
  input  logic                                buf_rd_mark,
  output logic                                buf_rd_ready,
  input  logic [3:0]                          buf_frames,
  output logic                                frame_leave,
  output logic [2:0]                          frame_leave_ctx,
  output logic [NUM_CONTEXTS-1:0]             sdb_leave,

  // write DMA Setup of the pending data phase
  output logic                                marked_leave,
  output logic                                marked_sent,

  // split vectors of the SDB frames in the buffer
  input  logic                                sdb_head_valid,
  input  logic [NUM_CONTEXTS*32-1:0]          sdb_head_vector,
  input  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] sdb_head_epoch,
  output logic                                sdb_pop,

  // contexts
  input  logic [NUM_CONTEXTS-1:0]             ctx_affiliated,
  input  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch,
  input  logic [NUM_CONTEXTS*64-1:0]          ctx_addr,
  input  logic [NUM_CONTEXTS-1:0]             release_now,

  // reject answers, and the answer to a non-queued command aborted by a
  // drive reset
  input  logic                                reject_push,
  input  logic [2:0]                          reject_ctx,
  input  logic [EPOCH_WIDTH-1:0]              reject_epoch,
  input  logic [4:0]                          reject_tag,
  input  logic                                abort_push,
  input  logic [2:0]                          abort_ctx,

  // NCQ error log answers, sent whole between frames
  input  logic                                answer_valid,
  input  logic [2:0]                          answer_ctx,
  input  logic [31:0]                         answer_data,
  input  logic                                answer_sof,
  input  logic                                answer_eof,
  input  logic                                answer_last,
  output logic                                answer_take,
  output logic                                answer_withdraw,

  // events
  output logic                                event_reject_lost,
  output logic                                event_d2h_frame
);

  localparam int REJECT_BITS = $clog2(REJECT_DEPTH);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_FORWARD,
    MODE_SKIP,
    MODE_SDB,
    MODE_REJECT,
    MODE_ANSWER
  } mode_t;

  // reject answer queue
  localparam int ENTRY_WIDTH = 3 + EPOCH_WIDTH + 5;

  logic [REJECT_DEPTH-1:0][ENTRY_WIDTH-1:0] reject_entries;
  logic [REJECT_DEPTH-1:0]                  reject_live;
  logic [REJECT_BITS-1:0]                   reject_head;
  logic [REJECT_BITS-1:0]                   reject_tail;
  logic [REJECT_BITS-1:0]                   abort_slot;
  logic [REJECT_BITS:0]                     reject_count;
  logic [REJECT_BITS:0]                     reject_room;
  logic                                     reject_store;
  logic                                     abort_store;
  logic                                     reject_pop;
  logic                                     reject_valid;
  logic [2:0]                               reject_head_ctx;
  logic [EPOCH_WIDTH-1:0]                   reject_head_epoch;
  logic [4:0]                               reject_head_tag;
  logic                                     reject_kept;
  logic                                     abort_kept;
  logic [EPOCH_WIDTH-1:0]                   abort_epoch;

  // Both answers may be stored in one cycle, the reject first.
  assign reject_room = (REJECT_BITS+1)'(REJECT_DEPTH) - reject_count;
  assign reject_store = reject_push & (reject_room != '0);
  assign abort_store = abort_push & (reject_room > {{REJECT_BITS{1'b0}}, reject_store});
  assign abort_slot = reject_tail + {{(REJECT_BITS-1){1'b0}}, reject_store};
  assign reject_valid = reject_count != '0;
  assign {reject_head_ctx, reject_head_epoch, reject_head_tag} = reject_entries[reject_head];

  // answers of a context released at this edge are not kept
  always_comb begin
    reject_kept = 1'b0;
    abort_kept = 1'b0;
    abort_epoch = '0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (reject_ctx == 3'(ctx)) begin
        reject_kept = ~release_now[ctx];
      end
      if (abort_ctx == 3'(ctx)) begin
        abort_kept = ctx_affiliated[ctx] & ~release_now[ctx];
        abort_epoch = ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH];
      end
    end
  end

  for (genvar entry = 0; entry < REJECT_DEPTH; entry++) begin : g_reject
    logic                   take_reject;
    logic                   take_abort;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;
    logic                   released;

    assign take_reject = reject_store & (reject_tail == entry);
    assign take_abort = abort_store & (abort_slot == entry);

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_reject | take_abort),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= take_reject ? {reject_ctx, reject_epoch, reject_tag} : {abort_ctx, abort_epoch, 5'd0};
    end

    // a release drops the waiting answers of its context
    always_comb begin
      released = 1'b0;
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        if (entry_q[ENTRY_WIDTH-1 -: 3] == 3'(ctx)) begin
          released = release_now[ctx];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reject_live[entry] <= 1'b0;
      end else if (take_reject) begin
        reject_live[entry] <= reject_kept;
      end else if (take_abort) begin
        reject_live[entry] <= abort_kept;
      end else if (released) begin
        reject_live[entry] <= 1'b0;
      end
    end

    assign reject_entries[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_head <= '0;
      reject_tail <= '0;
      reject_count <= '0;
    end else begin
      reject_tail <= reject_tail + {{(REJECT_BITS-1){1'b0}}, reject_store} + {{(REJECT_BITS-1){1'b0}}, abort_store};
      if (reject_pop) begin
        reject_head <= reject_head + 1'b1;
      end
      reject_count <= reject_count + {{REJECT_BITS{1'b0}}, reject_store} + {{REJECT_BITS{1'b0}}, abort_store}
                    - {{REJECT_BITS{1'b0}}, reject_pop};
    end
  end

  assign event_reject_lost = (reject_push & ~reject_store) | (abort_push & ~abort_store);

  // An abort answer ends its command, so it follows every frame that the
  // buffer held when it was stored, the aborted command's frames among
  // them: no live answer of the queue is sent until those have left. A
  // later abort counts the frames of its own time, which include the rest
  // of the earlier one's.
  logic       frame_out;
  logic [3:0] abort_ahead;
  logic       reject_due;

  assign frame_out = buf_rd_valid & buf_rd_ready & buf_rd_eof;
  assign reject_due = abort_ahead == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_ahead <= '0;
    end else if (abort_store) begin
      abort_ahead <= buf_frames - {3'd0, frame_out};
    end else if (frame_out && !reject_due) begin
      abort_ahead <= abort_ahead - 4'd1;
    end
  end

  // owner checks, against the contexts that stay affiliated past this edge
  logic [NUM_CONTEXTS-1:0] ctx_kept;
  logic [NUM_CONTEXTS-1:0] piece_pending;
  logic [NUM_CONTEXTS-1:0] piece_live;
  logic [NUM_CONTEXTS-1:0] sdb_sent;
  logic [NUM_CONTEXTS-1:0] sdb_gone;
  logic [NUM_CONTEXTS-1:0] piece_gone;
  logic [2:0]              frame_ctx;
  logic [EPOCH_WIDTH-1:0]  frame_epoch;
  logic                    frame_owner_ok;
  logic                    reject_owner_ok;

  assign ctx_kept = ctx_affiliated & ~release_now;
  assign frame_ctx = buf_rd_user[2:0];
  assign frame_epoch = buf_rd_user[EPOCH_WIDTH+2:3];

  always_comb begin
    frame_owner_ok = 1'b0;
    reject_owner_ok = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (frame_ctx == 3'(ctx)) begin
        frame_owner_ok = ctx_kept[ctx] & (ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH] == frame_epoch);
      end
      if (reject_head_ctx == 3'(ctx)) begin
        reject_owner_ok = reject_live[reject_head] & ctx_kept[ctx]
                        & (ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH] == reject_head_epoch);
      end
    end
  end

  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      piece_live[ctx] = ctx_kept[ctx]
                      & (ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH] == sdb_head_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH]);
      piece_pending[ctx] = (sdb_head_vector[ctx*32 +: 32] != 32'd0) & piece_live[ctx] & ~sdb_sent[ctx];
    end
  end

  // lowest pending piece
  logic [2:0]              piece_ctx;
  logic [NUM_CONTEXTS-1:0] piece_after;
  logic [2:0]              sdb_ctx;

  always_comb begin
    piece_ctx = '0;
    for (int ctx = NUM_CONTEXTS - 1; ctx >= 0; ctx--) begin
      if (piece_pending[ctx]) begin
        piece_ctx = 3'(ctx);
      end
    end
  end

  // Count the pieces left beside the one being sent, not beside the
  // lowest pending one. A release of the sent piece's context between its
  // two dwords would otherwise hide the next piece and pop it unsent.
  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      piece_after[ctx] = piece_pending[ctx] & (sdb_ctx != 3'(ctx));
    end
  end

  // output control
  mode_t       mode;
  mode_t       mode_next;
  logic        take;
  logic        load;
  logic [31:0] load_data;
  logic        load_sof;
  logic        load_eof;
  logic        load_err;
  logic        load_mark;
  logic [2:0]  load_ctx;
  logic [2:0]  reject_index;
  logic        sdb_phase;
  logic [31:0] sdb_dword0;
  logic        sdb_latch;
  logic        sdb_mark;
  logic [2:0]  out_ctx;
  logic        out_released;
  logic        withdraw;

  assign take = ~sas_tx_valid | sas_tx_ready;

  // A release withdraws its context's frame whose first dword is shown
  // but not taken, because the connection to a lost initiator may never
  // open and the frame would block every other initiator behind it.
  always_comb begin
    out_released = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (out_ctx == 3'(ctx)) begin
        out_released = release_now[ctx];
      end
    end
  end

  assign withdraw = sas_tx_valid & sas_tx_sof & ~sas_tx_ready & out_released;

  always_comb begin
    mode_next = mode;
    load = 1'b0;
    load_data = buf_rd_data;
    load_sof = 1'b0;
    load_eof = 1'b0;
    load_err = 1'b0;
    load_ctx = frame_ctx;
    load_mark = 1'b0;
    buf_rd_ready = 1'b0;
    reject_pop = 1'b0;
    sdb_pop = 1'b0;
    sdb_latch = 1'b0;
    sdb_mark = 1'b0;
    answer_take = 1'b0;
    case (mode)
      MODE_IDLE: begin
        if (reject_valid & (reject_due | ~reject_owner_ok)) begin
          if (!reject_owner_ok) begin
            reject_pop = 1'b1;
          end else if (take) begin
            load = 1'b1;
            load_data = REJECT_DWORD0;
            load_sof = 1'b1;
            load_ctx = reject_head_ctx;
            mode_next = MODE_REJECT;
          end
        end else if (answer_valid) begin
          if (take) begin
            load = 1'b1;
            load_data = answer_data;
            load_sof = 1'b1;
            load_ctx = answer_ctx;
            answer_take = 1'b1;
            mode_next = MODE_ANSWER;
          end
        end else if (buf_rd_valid) begin
          if (buf_rd_user[D2H_USER_WIDTH-1] == D2H_KIND_SDB) begin
            buf_rd_ready = 1'b1;
            sdb_latch = 1'b1;
            mode_next = MODE_SDB;
            if (sdb_head_valid && piece_pending == '0) begin
              sdb_pop = 1'b1;
              mode_next = MODE_IDLE;
            end else if (sdb_head_valid && take) begin
              load = 1'b1;
              load_sof = 1'b1;
              load_ctx = piece_ctx;
            end
          end else if (!frame_owner_ok) begin
            buf_rd_ready = 1'b1;
            mode_next = buf_rd_eof ? MODE_IDLE : MODE_SKIP;
          end else if (take) begin
            buf_rd_ready = 1'b1;
            load = 1'b1;
            load_sof = 1'b1;
            load_eof = buf_rd_eof;
            load_err = buf_rd_eof & buf_rd_user[D2H_USER_WIDTH-2];
            load_mark = buf_rd_eof & buf_rd_mark;
            mode_next = buf_rd_eof ? MODE_IDLE : MODE_FORWARD;
          end
        end
      end
      MODE_FORWARD: begin
        if (take & buf_rd_valid) begin
          buf_rd_ready = 1'b1;
          load = 1'b1;
          load_eof = buf_rd_eof;
          load_err = buf_rd_eof & buf_rd_user[D2H_USER_WIDTH-2];
          load_mark = buf_rd_eof & buf_rd_mark;
          mode_next = buf_rd_eof ? MODE_IDLE : MODE_FORWARD;
        end
      end
      MODE_SKIP: begin
        buf_rd_ready = 1'b1;
        if (buf_rd_valid & buf_rd_eof) begin
          mode_next = MODE_IDLE;
        end
      end
      MODE_SDB: begin
        if (sdb_head_valid) begin
          if (!sdb_phase) begin
            if (piece_pending == '0) begin
              sdb_pop = 1'b1;
              mode_next = MODE_IDLE;
            end else if (take) begin
              load = 1'b1;
              load_data = sdb_dword0;
              load_sof = 1'b1;
              load_ctx = piece_ctx;
            end
          end else if (take) begin
            load = 1'b1;
            load_data = sdb_head_vector[sdb_ctx*32 +: 32];
            load_eof = 1'b1;
            load_ctx = sdb_ctx;
            sdb_mark = 1'b1;
            if (piece_after == '0) begin
              sdb_pop = 1'b1;
              mode_next = MODE_IDLE;
            end
          end
        end
      end
      MODE_REJECT: begin
        if (take) begin
          load = 1'b1;
          load_data = (reject_index == 3'd3) ? {24'd0, reject_head_tag, 3'd0} : 32'd0;
          load_eof = reject_index == 3'd4;
          load_ctx = reject_head_ctx;
          if (reject_index == 3'd4) begin
            reject_pop = 1'b1;
            mode_next = MODE_IDLE;
          end
        end
      end
      MODE_ANSWER: begin
        if (take & answer_valid) begin
          load = 1'b1;
          load_data = answer_data;
          load_sof = answer_sof;
          load_eof = answer_eof;
          load_ctx = answer_ctx;
          answer_take = 1'b1;
          if (answer_last) begin
            mode_next = MODE_IDLE;
          end
        end
      end
      default: begin
        mode_next = MODE_IDLE;
      end
    endcase

    // drop the rest of a withdrawn frame, and the withdrawn answer
    if (withdraw) begin
      if (mode == MODE_FORWARD) begin
        mode_next = MODE_SKIP;
      end else if (mode == MODE_REJECT) begin
        mode_next = MODE_IDLE;
      end else if (mode == MODE_ANSWER) begin
        mode_next = MODE_IDLE;
      end
    end
  end

  assign answer_withdraw = withdraw & (mode == MODE_ANSWER);

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      reject_index <= '0;
      sdb_phase <= 1'b0;
      sdb_ctx <= '0;
      sdb_sent <= '0;
      sdb_gone <= '0;
    end else begin
      mode <= mode_next;
      if (mode == MODE_IDLE) begin
        reject_index <= 3'd1;
      end else if (mode == MODE_REJECT && take) begin
        reject_index <= reject_index + 3'd1;
      end
      if ((mode == MODE_SDB || sdb_latch) && load) begin
        sdb_phase <= ~sdb_phase;
        if (!sdb_phase) begin
          sdb_ctx <= piece_ctx;
        end
      end else if (withdraw && mode == MODE_SDB) begin
        sdb_phase <= 1'b0;
      end
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        if (sdb_pop) begin
          sdb_sent[ctx] <= 1'b0;
        end else if (sdb_mark && sdb_ctx == 3'(ctx)) begin
          sdb_sent[ctx] <= 1'b1;
        end
      end
      if (sdb_pop) begin
        sdb_gone <= '0;
      end else begin
        sdb_gone <= sdb_gone | sdb_leave;
      end
    end
  end

  // dword 0 of the SDB being split
  logic sdb_clk;

  stpb_clock_gate u_sdb_gate (
    .clk       (clk),
    .enable    (sdb_latch),
    .scan_en   (scan_en),
    .gated_clk (sdb_clk)
  );

  always_ff @(posedge sdb_clk) begin
    sdb_dword0 <= buf_rd_data;
  end

  // output register
  logic data_clk;
  logic addr_clk;

  stpb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  stpb_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (load & load_sof),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge data_clk) begin
    sas_tx_data <= load_data;
  end

  always_ff @(posedge addr_clk) begin
    sas_tx_addr <= ctx_addr[load_ctx*64 +: 64];
  end

  logic out_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sas_tx_valid <= 1'b0;
      sas_tx_sof <= 1'b0;
      sas_tx_eof <= 1'b0;
      sas_tx_err <= 1'b0;
      out_mark <= 1'b0;
    end else if (take) begin
      sas_tx_valid <= load;
      sas_tx_sof <= load_sof;
      sas_tx_eof <= load_eof;
      sas_tx_err <= load_err;
      out_mark <= load_mark;
    end else if (withdraw) begin
      sas_tx_valid <= 1'b0;
      out_mark <= 1'b0;
    end
  end

  // context of the frame on the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ctx <= '0;
    end else if (load & load_sof) begin
      out_ctx <= load_ctx;
    end
  end

  assign event_d2h_frame = sas_tx_valid & sas_tx_eof & sas_tx_ready;

  // frames leaving the buffer, sent or skipped
  logic frame_done;

  assign frame_done = buf_rd_valid & buf_rd_ready & buf_rd_eof & (buf_rd_user[D2H_USER_WIDTH-1] == D2H_KIND_FRAME);
  assign frame_leave = frame_done & (frame_ctx != D2H_NO_OWNER);
  assign frame_leave_ctx = frame_ctx;
  assign marked_leave = frame_done & buf_rd_mark;
  assign marked_sent = sas_tx_valid & sas_tx_ready & sas_tx_eof & out_mark;

  // A piece of the head SDB leaves once, when it is sent or can no longer
  // be sent, so a released context is not held by another context's piece.
  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_sdb_leave
    assign piece_gone[ctx] = sdb_pop | ~piece_live[ctx] | (sdb_mark & (sdb_ctx == 3'(ctx)));
    assign sdb_leave[ctx] = sdb_head_valid & (sdb_head_vector[ctx*32 +: 32] != 32'd0) & ~sdb_gone[ctx] & piece_gone[ctx];
  end

  // invariants
  frame_starts_with_sof: assert property (@(posedge clk) disable iff (!rst_n)
    !(mode == MODE_IDLE && buf_rd_valid && !reject_valid && !buf_rd_sof));
  abort_ahead_present: assert property (@(posedge clk) disable iff (!rst_n) !(abort_ahead > buf_frames));

endmodule
