// Command serializer

module stpb_ncq
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Command from the receive side, in the cycle of its last dword.
  // cmd_fields is {dword 3, dword 2, dword 1, features, command}.
  input  logic                        cmd_valid,
  input  logic [2:0]                  cmd_ctx,
  input  logic                        cmd_queued,
  input  logic [4:0]                  cmd_tag,
  input  logic [111:0]                cmd_fields,

  // Registered, in the cycle after cmd_valid: the command was rejected,
  // its context held 8 commands (full) or its tag already (dup).
  output logic                        cmd_full,
  output logic                        cmd_dup,

  // Releases applied at the coming edge. The context's queue is
  // discarded, and a command for it in the same cycle is dropped.
  input  logic [NUM_CONTEXTS-1:0]     ctx_release,

  // Counts kept by the context table, as they stand in this cycle.
  input  logic [NUM_CONTEXTS*4-1:0]   ctx_queued,
  input  logic [NUM_CONTEXTS*4-1:0]   ctx_active,

  // Count events applied at the coming edge: a command queued, a head
  // command issued, active commands completed per context, and every
  // active count cleared (recovery end, drive reset).
  output logic                        queue_push,
  output logic [2:0]                  queue_push_ctx,
  output logic                        issue_valid,
  output logic [2:0]                  issue_ctx,
  output logic [NUM_CONTEXTS*4-1:0]   done_count,
  output logic                        active_clear,

  // Queues discarded at the coming edge, at the end of an abort, for
  // every context that received an SDB with ERR. A command queued at
  // that edge is kept.
  output logic [NUM_CONTEXTS-1:0]     queue_flush,

  // Drive reset: the register strobe in, the one-cycle COMRESET request out.
  input  logic                        cfg_drive_reset,
  output logic                        sata_reset_req,

  // Tag map writes at the coming edge, and its registered free vector.
  output logic                        alloc_valid,
  output logic [4:0]                  alloc_tag,
  output logic [2:0]                  alloc_ctx,
  output logic [4:0]                  alloc_itag,
  output logic                        free_all,
  input  logic [31:0]                 tag_free,

  // Tag map splits, seen here for the completions of drive SDBs
  // (split_freed set): freed tags per context and their initiator tags.
  input  logic                        split_done,
  input  logic [NUM_CONTEXTS*32-1:0]  split_vector,
  input  logic [NUM_CONTEXTS*4-1:0]   split_count,
  input  logic                        split_freed,
  input  logic [1:0]                  split_done_mark,

  // Initiator tags of the discarded queued commands, added to the abort
  // answer's split, and the cycle in which the error answer's split
  // comes back.
  output logic [NUM_CONTEXTS*32-1:0]  split_extra,
  output logic                        error_split,

  // Register H2D frames toward the drive. tx_data and the marks come
  // from registers and are held until tx_ready, which is combinational
  // from the transmit side. tx_urgent marks the recovery READ LOG EXT.
  // tx_hold set: no buffered Data FIS may start (signature awaited or
  // recovery running). tx_sent: a command's last dword was taken on
  // sataN_tx.
  output logic                        tx_valid,
  output logic [31:0]                 tx_data,
  output logic                        tx_sof,
  output logic                        tx_eof,
  output logic                        tx_urgent,
  input  logic                        tx_ready,
  output logic                        tx_hold,
  input  logic                        tx_sent,
  input  logic                        write_phase_busy, // a write DMA Setup has arrived and its data phase has not closed: issue no command
  output logic                        nq_abort_valid,   // one cycle: a drive reset aborted the active non-queued command; answer its owner with Register D2H 0441_4034h
  output logic [2:0]                  nq_abort_ctx,

  // Drive state, registered, used by the receive side at each frame's
  // first dword. queued_active includes a queued command in flight.
  output logic                        wait_signature,
  output logic                        recovery,
  output logic                        inflight_valid,
  output logic [2:0]                  inflight_ctx,
  output logic                        queued_active,
  output logic                        nonqueued_active,
  output logic [2:0]                  nonqueued_ctx,
  output logic                        nonqueued_identify,

  // Frame events from the receive side, one cycle, at the last dword of
  // a frame that passed its checks: signature, Register D2H forwarded to
  // the command in flight, NCQ error by Register D2H or by SDB (its
  // completions arrive later through split_done), end of the Data FIS
  // after the PIO Setup of the last block, an unallocated tag (drive reset), and
  // the log page's first payload dword (rx_log_error: counts as NQ = 1),
  // and the drive's clean-up SDB. log_wait is set while the log page is
  // awaited, from the last dword of READ LOG EXT on.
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

  // Answer SDBs for the initiators (error and aborts), held until
  // gen_ack. The receive side writes gen_dword0 in drive order and has
  // the tag map split gen_mask (drive tags) into per-context pieces.
  output logic                        gen_valid,
  output logic [31:0]                 gen_dword0,
  output logic [31:0]                 gen_mask,
  output logic [1:0]                  gen_mark,
  input  logic                        gen_ack,

  // status
  output logic                        stat_drive_ready
);

  localparam int GROUP = 16;
  localparam int FIELD_WIDTH = 112;
  localparam int FRAME_WIDTH = 128;

  // READ LOG EXT for the NCQ error log, page 10h, one sector
  localparam logic [31:0] LOG_DWORD0 = 32'h002F_8027;
  localparam logic [31:0] LOG_DWORD1 = 32'h0000_0010;
  localparam logic [31:0] LOG_DWORD3 = 32'h0000_0001;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOG_SEND,
    PHASE_LOG_WAIT,
    PHASE_LOG_CHECK,
    PHASE_ERROR,
    PHASE_ABORT,
    PHASE_DRAIN
  } phase_t;

  // one-hot of a tag, from a 2-bit and a 3-bit predecode
  function automatic logic [31:0] tag_decode(input logic [4:0] tag);
    logic [3:0] high;
    logic [7:0] low;
    for (int i = 0; i < 4; i++) begin
      high[i] = tag[4:3] == 2'(i);
    end
    for (int i = 0; i < 8; i++) begin
      low[i] = tag[2:0] == 3'(i);
    end
    for (int i = 0; i < 32; i++) begin
      tag_decode[i] = high[i/8] & low[i%8];
    end
  endfunction

  // lowest set bit as a tree of 2:1 selects
  function automatic logic [4:0] lowest_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [4:0]  index [32];
    for (int i = 0; i < 32; i++) begin
      any[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | 5'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return index[0];
  endfunction

  // state
  phase_t     phase;
  logic       reset_done;
  logic       signature_wait;
  logic       abort_skips_failed;
  logic [2:0] last_ctx;
  logic [2:0] tx_index;

  // drive resets and NCQ errors, taken at the edge ending this cycle
  logic reset_start;
  logic recovery_start;

  assign reset_start = ~reset_done | cfg_drive_reset | rx_unallocated;
  assign recovery_start = (rx_ncq_error | rx_sdb_error) & ~reset_start & ~signature_wait & (phase == PHASE_IDLE);

  // command check
  logic [NUM_CONTEXTS-1:0] cmd_select;
  logic [31:0]             cmd_tag_select;
  logic [3:0]              held_queued;
  logic [3:0]              held_active;
  logic [31:0]             held_tags;
  logic [NUM_CONTEXTS*32-1:0] held;
  logic                    cmd_released;
  logic                    depth_reached;
  logic                    tag_held;

  assign cmd_tag_select = tag_decode(cmd_tag);

  always_comb begin
    held_queued = '0;
    held_active = '0;
    held_tags = '0;
    cmd_released = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      cmd_select[ctx] = cmd_ctx == 3'(ctx);
      held_queued = held_queued | (ctx_queued[ctx*4 +: 4] & {4{cmd_select[ctx]}});
      held_active = held_active | (ctx_active[ctx*4 +: 4] & {4{cmd_select[ctx]}});
      held_tags = held_tags | (held[ctx*32 +: 32] & {32{cmd_select[ctx]}});
      cmd_released = cmd_released | (ctx_release[ctx] & cmd_select[ctx]);
    end
  end

  assign depth_reached = ({1'b0, held_queued} + {1'b0, held_active}) >= 5'(QUEUE_DEPTH);
  assign tag_held = cmd_queued & ((held_tags & cmd_tag_select) != 32'd0);
  assign queue_push = cmd_valid & ~cmd_released & ~depth_reached & ~tag_held;
  assign queue_push_ctx = cmd_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_full <= 1'b0;
      cmd_dup <= 1'b0;
    end else begin
      cmd_full <= cmd_valid & ~cmd_released & depth_reached;
      cmd_dup <= cmd_valid & ~cmd_released & ~depth_reached & tag_held;
    end
  end

  // context queues
  logic [NUM_CONTEXTS-1:0]  issue_grant;
  logic [NUM_CONTEXTS-1:0]  head_valid;
  logic [NUM_CONTEXTS-1:0]  head_queued;
  logic [FIELD_WIDTH-1:0]   head_fields [NUM_CONTEXTS];

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_ctx
    logic                   push;
    logic                   pop;
    logic [2:0]             head;
    logic [2:0]             tail;
    logic [3:0]             count;
    logic [QUEUE_DEPTH-1:0] head_select;
    logic [QUEUE_DEPTH-1:0] entry_queued;
    logic [FIELD_WIDTH-1:0] entry_fields [QUEUE_DEPTH];
    logic [31:0]            held_q;
    logic [31:0]            held_set;
    logic [31:0]            held_clear;

    assign push = queue_push & cmd_select[ctx];
    assign pop = issue_valid & issue_grant[ctx];

    // entries, one gate per 16 bits
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic write;
      logic queued_q;

      assign write = push & (tail == 3'(entry));

      for (genvar group = 0; group < FIELD_WIDTH / GROUP; group++) begin : g_group
        logic             group_clk;
        logic [GROUP-1:0] bits_q;

        stpb_clock_gate u_gate (
          .clk       (clk),
          .enable    (write),
          .scan_en   (scan_en),
          .gated_clk (group_clk)
        );

        always_ff @(posedge group_clk) begin
          bits_q <= cmd_fields[group*GROUP +: GROUP];
        end

        assign entry_fields[entry][group*GROUP +: GROUP] = bits_q;
      end

      always_ff @(posedge clk) begin
        if (write) begin
          queued_q <= cmd_queued;
        end
      end

      assign entry_queued[entry] = queued_q;
      assign head_select[entry] = head == 3'(entry);
    end

    // head entry as an AND-OR of the one-hot head
    always_comb begin
      head_fields[ctx] = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        head_fields[ctx] = head_fields[ctx] | (entry_fields[entry] & {FIELD_WIDTH{head_select[entry]}});
      end
    end

    assign head_valid[ctx] = count != 4'd0;
    assign head_queued[ctx] = (entry_queued & head_select) != '0;

    // pointers; a release discards the queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else if (ctx_release[ctx]) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else if (queue_flush[ctx]) begin
        head <= tail;
        tail <= tail + {2'd0, push};
        count <= {3'd0, push};
      end else begin
        if (push) begin
          tail <= tail + 3'd1;
        end
        if (pop) begin
          head <= head + 3'd1;
        end
        count <= count + {3'd0, push} - {3'd0, pop};
      end
    end

    // Initiator tags held by the context. Every split clears the tags it
    // names: completions, and the error and abort answers, which cover
    // every active command before the tags are freed.
    assign held_set = cmd_tag_select & {32{push & cmd_queued}};
    assign held_clear = (split_vector[ctx*32 +: 32] | split_extra[ctx*32 +: 32]) & {32{split_done}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_q <= '0;
      end else if (ctx_release[ctx]) begin
        held_q <= '0;
      end else begin
        held_q <= (held_q & ~held_clear) | held_set;
      end
    end

    assign held[ctx*32 +: 32] = held_q;

    full_queue_push: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 4'(QUEUE_DEPTH)));
    no_issue_at_flush: assert property (@(posedge clk) disable iff (!rst_n) !(pop && queue_flush[ctx]));
  end

  // issue conditions
  logic                    issue_open;
  logic                    any_free;
  logic                    all_free;
  logic                    nonqueued_waiting;
  logic [NUM_CONTEXTS-1:0] eligible;
  logic [NUM_CONTEXTS-1:0] eligible_after;
  logic [NUM_CONTEXTS-1:0] eligible_first;

  assign any_free = tag_free != 32'd0;
  assign all_free = tag_free == 32'hFFFF_FFFF;
  assign nonqueued_waiting = (head_valid & ~head_queued) != '0;
  assign issue_open = ~signature_wait & (phase == PHASE_IDLE) & ~inflight_valid & ~write_phase_busy & ~tx_valid
                    & ~reset_start & ~rx_ncq_error & ~rx_sdb_error;

  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      eligible[ctx] = issue_open & head_valid[ctx] & ~ctx_release[ctx]
                    & (head_queued[ctx] ? any_free & ~nonqueued_active & ~nonqueued_waiting : all_free);
      eligible_after[ctx] = eligible[ctx] & (3'(ctx) > last_ctx);
    end
  end

  // round robin from the context after the one served last
  always_comb begin
    eligible_first = (eligible_after != '0) ? eligible_after : eligible;
    issue_grant = '0;
    for (int ctx = NUM_CONTEXTS - 1; ctx >= 0; ctx--) begin
      if (eligible_first[ctx]) begin
        issue_grant = '0;
        issue_grant[ctx] = 1'b1;
      end
    end
  end

  // issued command
  logic [FIELD_WIDTH-1:0] issue_fields;
  logic                   issue_queued;

  always_comb begin
    issue_ctx = '0;
    issue_fields = '0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      issue_ctx = issue_ctx | (3'(ctx) & {3{issue_grant[ctx]}});
      issue_fields = issue_fields | (head_fields[ctx] & {FIELD_WIDTH{issue_grant[ctx]}});
    end
  end

  assign issue_valid = eligible != '0;
  assign issue_queued = (issue_grant & head_queued) != '0;

  // drive tag and tag map entry
  assign alloc_valid = issue_valid & issue_queued;
  assign alloc_tag = lowest_set(tag_free);
  assign alloc_ctx = issue_ctx;
  assign alloc_itag = issue_fields[87:83];

  // frame toward the drive: dword 0 in tx_data, dwords 1 to 4 behind it
  logic                   load_issue;
  logic                   load_log;
  logic                   advance;
  logic                   cancel;
  logic [FRAME_WIDTH-1:0] issue_frame;
  logic [FRAME_WIDTH-1:0] frame_d;
  logic [FRAME_WIDTH-1:0] frame_q;
  logic [95:0]            frame_rest;

  assign load_issue = issue_valid;
  assign load_log = (phase == PHASE_LOG_SEND) & ~tx_valid & ~reset_start;
  assign advance = tx_valid & tx_ready;
  assign cancel = tx_valid & tx_sof & ~tx_ready & (reset_start | recovery_start);

  assign issue_frame[31:0] = {issue_fields[15:8], issue_fields[7:0], 8'h80, FIS_REG_H2D};
  assign issue_frame[63:32] = issue_fields[47:16];
  assign issue_frame[95:64] = issue_fields[79:48];
  assign issue_frame[127:96] = {issue_fields[111:88], issue_queued ? alloc_tag : issue_fields[87:83], issue_fields[82:80]};

  always_comb begin
    if (load_log) begin
      frame_d = {LOG_DWORD3, 32'd0, LOG_DWORD1, LOG_DWORD0};
    end else if (load_issue) begin
      frame_d = issue_frame;
    end else begin
      frame_d = {32'd0, frame_rest};
    end
  end

  for (genvar group = 0; group < FRAME_WIDTH / GROUP; group++) begin : g_frame
    logic             group_clk;
    logic [GROUP-1:0] bits_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_issue | load_log | advance),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits_q <= frame_d[group*GROUP +: GROUP];
    end

    assign frame_q[group*GROUP +: GROUP] = bits_q;
  end

  assign tx_data = frame_q[31:0];
  assign frame_rest = frame_q[127:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
      tx_eof <= 1'b0;
      tx_urgent <= 1'b0;
      tx_index <= '0;
    end else if (cancel) begin
      tx_valid <= 1'b0;
    end else if (load_issue | load_log) begin
      tx_valid <= 1'b1;
      tx_sof <= 1'b1;
      tx_eof <= 1'b0;
      tx_urgent <= load_log;
      tx_index <= '0;
    end else if (advance) begin
      tx_valid <= ~tx_eof;
      tx_sof <= 1'b0;
      tx_eof <= tx_index == 3'd3;
      tx_index <= tx_index + 3'd1;
    end
  end

  // commands in flight and the non-queued command
  logic nonqueued_done;

  assign nonqueued_done = nonqueued_active & (rx_d2h_done | rx_pio_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
      inflight_ctx <= '0;
      nonqueued_active <= 1'b0;
      nonqueued_ctx <= '0;
      nonqueued_identify <= 1'b0;
      last_ctx <= 3'(NUM_CONTEXTS - 1);
    end else begin
      if (reset_start | recovery_start) begin
        inflight_valid <= 1'b0;
      end else if (issue_valid) begin
        inflight_valid <= 1'b1;
        inflight_ctx <= issue_ctx;
      end else if (rx_d2h_done | nonqueued_done) begin
        inflight_valid <= 1'b0;
      end
      if (reset_start | active_clear | nonqueued_done) begin
        nonqueued_active <= 1'b0;
        nonqueued_identify <= 1'b0;
      end else if (issue_valid & ~issue_queued) begin
        nonqueued_active <= 1'b1;
        nonqueued_ctx <= issue_ctx;
        nonqueued_identify <= issue_fields[7:0] == CMD_IDENTIFY;
      end
      if (issue_valid) begin
        last_ctx <= issue_ctx;
      end
    end
  end

  // A reset or the end of recovery answers a non-queued command that
  // is still active, unless its completion arrives in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nq_abort_valid <= 1'b0;
      nq_abort_ctx <= '0;
    end else begin
      nq_abort_valid <= nonqueued_active & ~nonqueued_done & (reset_start | active_clear);
      nq_abort_ctx <= nonqueued_ctx;
    end
  end

  // completions per context
  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      done_count[ctx*4 +: 4] = (split_count[ctx*4 +: 4] & {4{split_done & split_freed}})
                             + {3'd0, nonqueued_done & (nonqueued_ctx == 3'(ctx))};
    end
  end

  // The drive answers READ LOG EXT with the log page and then aborts its
  // queue with a clean-up SDB, in either order. Recovery goes on once
  // both have arrived. The page is awaited only once the last dword of
  // READ LOG EXT has left on sataN_tx, since the drive cannot answer it
  // earlier. That dword waits in the transmit side's output register, so
  // the next command sent after it was loaded is READ LOG EXT itself.
  logic log_loaded;
  logic log_sent;
  logic log_seen;
  logic log_now;
  logic cleanup_seen;
  logic cleanup_now;
  logic log_done;

  assign log_wait = (phase == PHASE_LOG_WAIT) & log_sent & ~log_seen;
  assign log_now = rx_log_valid & log_wait;
  assign cleanup_now = rx_cleanup & ((phase == PHASE_LOG_SEND) | (phase == PHASE_LOG_WAIT));
  assign log_done = (log_seen | log_now) & (cleanup_seen | cleanup_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_loaded <= 1'b0;
      log_sent <= 1'b0;
      log_seen <= 1'b0;
      cleanup_seen <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      log_loaded <= 1'b0;
      log_sent <= 1'b0;
      log_seen <= 1'b0;
      cleanup_seen <= 1'b0;
    end else begin
      if (advance & tx_eof & tx_urgent) begin
        log_loaded <= 1'b1;
      end
      if (log_loaded & tx_sent) begin
        log_sent <= 1'b1;
      end
      if (log_now) begin
        log_seen <= 1'b1;
      end
      if (cleanup_now) begin
        cleanup_seen <= 1'b1;
      end
    end
  end

  // NCQ error log, from its first payload dword
  logic       log_clk;
  logic [4:0] failed_tag;
  logic       failed_nonqueued;
  logic [7:0] failed_error;
  logic       failed_allocated;

  stpb_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (log_now),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    failed_tag <= rx_log_dword[4:0];
    failed_nonqueued <= rx_log_dword[7] | rx_log_error;
    failed_error <= rx_log_dword[31:24];
  end

  assign failed_allocated = (tag_decode(failed_tag) & ~tag_free) != 32'd0;

  // answer SDBs
  logic [31:0] failed_select;

  assign failed_select = tag_decode(failed_tag);
  assign gen_valid = (phase == PHASE_ERROR) | (phase == PHASE_ABORT);
  assign gen_dword0 = (phase == PHASE_ERROR) ? {failed_error, 8'h41, 8'h40, FIS_SDB} : ABORT_DWORD0;
  assign gen_mask = (phase == PHASE_ERROR) ? failed_select : (abort_skips_failed ? ~failed_select : 32'hFFFF_FFFF);
  assign gen_mark = (phase == PHASE_ERROR) ? SPLIT_MARK_ERROR : SPLIT_MARK_ABORT;

  // Recovery and reset sequence. An abort that was acknowledged is never
  // sent again, so a reset that arrives from then on only waits for the
  // end of the sequence, which is the abort's split.
  logic drain_end;

  assign drain_end = (phase == PHASE_DRAIN) & split_done & (split_done_mark == SPLIT_MARK_ABORT);
  assign free_all = drain_end;
  assign active_clear = drain_end;

  // track the error answer's split
  logic [NUM_CONTEXTS-1:0] error_owner;
  logic [NUM_CONTEXTS-1:0] piece_any;

  assign error_split = split_done & (split_done_mark == SPLIT_MARK_ERROR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_owner <= '0;
    end else begin
      if (error_split) begin
        error_owner <= piece_any;
      end else if (drain_end) begin
        error_owner <= '0;
      end
    end
  end

  // The abort's split returns at drain_end. Its owners and the owner of
  // the failed tag lose their queues, and the abort also names their
  // queued tags, since held covers the active and the queued ones.
  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      piece_any[ctx] = split_vector[ctx*32 +: 32] != 32'd0;
      queue_flush[ctx] = drain_end & (piece_any[ctx] | error_owner[ctx]);
      split_extra[ctx*32 +: 32] = held[ctx*32 +: 32] & {32{queue_flush[ctx]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      abort_skips_failed <= 1'b0;
      recovery <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (reset_start) begin
            phase <= PHASE_ABORT;
            abort_skips_failed <= 1'b0;
          end else if (recovery_start) begin
            phase <= PHASE_LOG_SEND;
          end
        end
        PHASE_LOG_SEND: begin
          if (reset_start) begin
            phase <= PHASE_ABORT;
            abort_skips_failed <= 1'b0;
          end else if (load_log) begin
            phase <= PHASE_LOG_WAIT;
          end
        end
        PHASE_LOG_WAIT: begin
          if (reset_start) begin
            phase <= PHASE_ABORT;
            abort_skips_failed <= 1'b0;
          end else if (log_done) begin
            phase <= PHASE_LOG_CHECK;
          end
        end
        PHASE_LOG_CHECK: begin
          phase <= (~failed_nonqueued & failed_allocated & ~reset_start) ? PHASE_ERROR : PHASE_ABORT;
          abort_skips_failed <= 1'b0;
        end
        PHASE_ERROR: begin
          if (gen_ack) begin
            phase <= PHASE_ABORT;
            abort_skips_failed <= 1'b1;
          end else if (reset_start) begin
            phase <= PHASE_ABORT;
            abort_skips_failed <= 1'b0;
          end
        end
        PHASE_ABORT: begin
          if (gen_ack) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (drain_end) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
      if (reset_start | drain_end) begin
        recovery <= 1'b0;
      end else if (recovery_start) begin
        recovery <= 1'b1;
      end
    end
  end

  // drive reset request and signature
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      sata_reset_req <= 1'b0;
      signature_wait <= 1'b1;
    end else begin
      reset_done <= 1'b1;
      sata_reset_req <= reset_start;
      if (reset_start) begin
        signature_wait <= 1'b1;
      end else if (rx_signature) begin
        signature_wait <= 1'b0;
      end
    end
  end

  // status
  assign wait_signature = signature_wait;
  assign stat_drive_ready = ~signature_wait;
  assign queued_active = ~all_free;
  assign tx_hold = signature_wait | (phase != PHASE_IDLE);

  // invariants
  issue_needs_free_tag: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && !any_free));
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(issue_grant));
  abort_split_in_drain: assert property (@(posedge clk) disable iff (!rst_n) !(split_done && split_done_mark == SPLIT_MARK_ABORT && phase != PHASE_DRAIN));
  error_split_in_recovery: assert property (@(posedge clk) disable iff (!rst_n) !(error_split && phase != PHASE_ABORT && phase != PHASE_DRAIN));
  no_issue_at_clear: assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && free_all));

endmodule
