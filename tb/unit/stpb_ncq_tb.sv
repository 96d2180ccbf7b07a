// Command serializer unit testbench

`timescale 1ns/1ps

module stpb_ncq_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // commands
  logic                       cmd_valid = 1'b0;
  logic [2:0]                 cmd_ctx = '0;
  logic                       cmd_queued = 1'b0;
  logic [4:0]                 cmd_tag = '0;
  logic [111:0]               cmd_fields = '0;
  logic                       cmd_full;
  logic                       cmd_dup;
  logic [NUM_CONTEXTS-1:0]    ctx_release = '0;
  logic [NUM_CONTEXTS*4-1:0]  ctx_queued;
  logic [NUM_CONTEXTS*4-1:0]  ctx_active;
  logic                       queue_push;
  logic [2:0]                 queue_push_ctx;
  logic                       issue_valid;
  logic [2:0]                 issue_ctx;
  logic [NUM_CONTEXTS*4-1:0]  done_count;
  logic                       active_clear;
  logic [NUM_CONTEXTS-1:0]    queue_flush;
  logic                       cfg_drive_reset = 1'b0;
  logic                       sata_reset_req;

  // tag map
  logic                       alloc_valid;
  logic [4:0]                 alloc_tag;
  logic [2:0]                 alloc_ctx;
  logic [4:0]                 alloc_itag;
  logic                       free_all;
  logic [31:0]                tag_free;
  logic [5:0]                 free_count;
  logic [4:0]                 lookup_tag = '0;
  logic                       lookup_hit;
  logic [2:0]                 lookup_ctx;
  logic [4:0]                 lookup_itag;
  logic                       split_valid;
  logic [31:0]                split_mask;
  logic                       split_release;
  logic [1:0]                 split_mark;
  logic [1:0]                 split_done_mark;
  logic                       split_done;
  logic [NUM_CONTEXTS*32-1:0] split_vector;
  logic [NUM_CONTEXTS*4-1:0]  split_count;
  logic                       split_freed;
  logic                       split_unallocated;
  logic [NUM_CONTEXTS*32-1:0] split_extra;
  logic                       error_split;

  // drive side
  logic                       tx_valid;
  logic [31:0]                tx_data;
  logic                       tx_sof;
  logic                       tx_eof;
  logic                       tx_urgent;
  logic                       tx_ready = 1'b1;
  logic                       tx_hold;
  logic                       tx_sent = 1'b0;
  logic                       write_phase_busy = 1'b0;
  logic                       nq_abort_valid;
  logic [2:0]                 nq_abort_ctx;
  logic                       wait_signature;
  logic                       recovery;
  logic                       inflight_valid;
  logic [2:0]                 inflight_ctx;
  logic                       queued_active;
  logic                       nonqueued_active;
  logic [2:0]                 nonqueued_ctx;
  logic                       nonqueued_identify;
  logic                       rx_signature = 1'b0;
  logic                       rx_d2h_done;
  logic                       rx_ncq_error = 1'b0;
  logic                       rx_sdb_error = 1'b0;
  logic                       rx_pio_done = 1'b0;
  logic                       rx_unallocated = 1'b0;
  logic                       rx_log_valid = 1'b0;
  logic                       rx_log_error = 1'b0;
  logic [31:0]                rx_log_dword = '0;
  logic                       rx_cleanup = 1'b0;
  logic                       log_wait;
  logic                       gen_valid;
  logic [31:0]                gen_dword0;
  logic [31:0]                gen_mask;
  logic [1:0]                 gen_mark;
  logic                       gen_ack;
  logic                       stat_drive_ready;

  // drive SDB stand-in for the receive side
  logic        sdb_request = 1'b0;
  logic [31:0] sdb_mask = '0;
  logic        gen_enable = 1'b1;

  assign gen_ack = gen_valid & gen_enable & ~sdb_request;
  assign split_valid = sdb_request | gen_ack;
  assign split_mask = sdb_request ? sdb_mask : gen_mask;
  assign split_release = sdb_request;
  assign split_mark = sdb_request ? SPLIT_MARK_NONE : gen_mark;

  stpb_ncq #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_ncq (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cmd_valid          (cmd_valid),
    .cmd_ctx            (cmd_ctx),
    .cmd_queued         (cmd_queued),
    .cmd_tag            (cmd_tag),
    .cmd_fields         (cmd_fields),
    .cmd_full           (cmd_full),
    .cmd_dup            (cmd_dup),
    .ctx_release        (ctx_release),
    .ctx_queued         (ctx_queued),
    .ctx_active         (ctx_active),
    .queue_push         (queue_push),
    .queue_push_ctx     (queue_push_ctx),
    .issue_valid        (issue_valid),
    .issue_ctx          (issue_ctx),
    .done_count         (done_count),
    .active_clear       (active_clear),
    .queue_flush        (queue_flush),
    .cfg_drive_reset    (cfg_drive_reset),
    .sata_reset_req     (sata_reset_req),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_ctx          (alloc_ctx),
    .alloc_itag         (alloc_itag),
    .free_all           (free_all),
    .tag_free           (tag_free),
    .split_done         (split_done),
    .split_vector       (split_vector),
    .split_count        (split_count),
    .split_freed        (split_freed),
    .split_done_mark    (split_done_mark),
    .split_extra        (split_extra),
    .error_split        (error_split),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_sof             (tx_sof),
    .tx_eof             (tx_eof),
    .tx_urgent          (tx_urgent),
    .tx_ready           (tx_ready),
    .tx_hold            (tx_hold),
    .tx_sent            (tx_sent),
    .write_phase_busy   (write_phase_busy),
    .nq_abort_valid     (nq_abort_valid),
    .nq_abort_ctx       (nq_abort_ctx),
    .wait_signature     (wait_signature),
    .recovery           (recovery),
    .inflight_valid     (inflight_valid),
    .inflight_ctx       (inflight_ctx),
    .queued_active      (queued_active),
    .nonqueued_active   (nonqueued_active),
    .nonqueued_ctx      (nonqueued_ctx),
    .nonqueued_identify (nonqueued_identify),
    .rx_signature       (rx_signature),
    .rx_d2h_done        (rx_d2h_done),
    .rx_ncq_error       (rx_ncq_error),
    .rx_sdb_error       (rx_sdb_error),
    .rx_pio_done        (rx_pio_done),
    .rx_unallocated     (rx_unallocated),
    .rx_log_valid       (rx_log_valid),
    .rx_log_error       (rx_log_error),
    .rx_log_dword       (rx_log_dword),
    .rx_cleanup         (rx_cleanup),
    .log_wait           (log_wait),
    .gen_valid          (gen_valid),
    .gen_dword0         (gen_dword0),
    .gen_mask           (gen_mask),
    .gen_mark           (gen_mark),
    .gen_ack            (gen_ack),
    .stat_drive_ready   (stat_drive_ready)
  );

  stpb_tagmap #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_tagmap (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_ctx         (alloc_ctx),
    .alloc_itag        (alloc_itag),
    .free_all          (free_all),
    .tag_free          (tag_free),
    .free_count        (free_count),
    .lookup_tag        (lookup_tag),
    .lookup_hit        (lookup_hit),
    .lookup_ctx        (lookup_ctx),
    .lookup_itag       (lookup_itag),
    .split_valid       (split_valid),
    .split_mask        (split_mask),
    .split_release     (split_release),
    .split_mark        (split_mark),
    .split_done        (split_done),
    .split_vector      (split_vector),
    .split_count       (split_count),
    .split_freed       (split_freed),
    .split_unallocated (split_unallocated),
    .split_done_mark   (split_done_mark)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // context counts, kept as the context table keeps them
  logic [3:0] queued_count [NUM_CONTEXTS];
  logic [3:0] active_count [NUM_CONTEXTS];

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_count
    assign ctx_queued[ctx*4 +: 4] = queued_count[ctx];
    assign ctx_active[ctx*4 +: 4] = active_count[ctx];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        queued_count[ctx] <= '0;
        active_count[ctx] <= '0;
      end
    end else begin
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        logic issued;
        logic pushed;
        issued = issue_valid && issue_ctx == 3'(ctx);
        pushed = queue_push && queue_push_ctx == 3'(ctx);
        if (!active_clear && done_count[ctx*4 +: 4] > active_count[ctx]) begin
          fail($sformatf("active count of context %0d falls below zero", ctx));
        end
        active_count[ctx] <= (active_clear ? 4'd0 : active_count[ctx] - done_count[ctx*4 +: 4]) + 4'(issued);
        if (ctx_release[ctx]) begin
          queued_count[ctx] <= 4'd0;
        end else if (queue_flush[ctx]) begin
          queued_count[ctx] <= 4'(pushed);
        end else begin
          queued_count[ctx] <= queued_count[ctx] + 4'(pushed) - 4'(issued);
        end
      end
    end
  end

  // drive tag owners as the serializer allocated them
  logic [2:0] owner_ctx [32];
  logic [4:0] owner_itag [32];

  // logs
  typedef struct {
    logic [2:0]   ctx;
    logic         queued;
    logic [4:0]   tag;
    logic [4:0]   itag;
  } issue_t;

  typedef struct {
    logic [31:0] dword [5];
    logic        urgent;
  } frame_t;

  typedef struct {
    logic [NUM_CONTEXTS*32-1:0] vector;
    logic [NUM_CONTEXTS*4-1:0]  count;
    logic                       freed;
    logic                       answer;
    logic [NUM_CONTEXTS*32-1:0] extra;
    logic [NUM_CONTEXTS-1:0]    flush;
    logic                       error;
  } split_t;

  issue_t      issues[$];
  frame_t      frames[$];
  logic [63:0] gens[$];
  split_t      splits[$];
  logic        split_kinds[$];
  int          resets_requested = 0;
  int          nq_aborts = 0;
  logic [2:0]  nq_abort_last = '0;
  int          rejects_full = 0;
  int          rejects_dup = 0;
  int          clears = 0;
  frame_t      frame_now;
  int          frame_index = 0;
  int          accept_timer = 0;

  assign rx_d2h_done = accept_timer == 1;

  // the transmit side sends each dword a cycle after taking it
  always @(posedge clk) tx_sent <= tx_valid && tx_ready && tx_eof;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (issue_valid) begin
        issue_t entry;
        entry.ctx = issue_ctx;
        entry.queued = alloc_valid;
        entry.tag = alloc_tag;
        entry.itag = alloc_itag;
        issues.push_back(entry);
      end
      if (alloc_valid) begin
        owner_ctx[alloc_tag] = alloc_ctx;
        owner_itag[alloc_tag] = alloc_itag;
      end
      if (tx_valid && tx_ready) begin
        if (tx_sof) begin
          frame_index = 0;
          frame_now.urgent = tx_urgent;
          if (!tx_urgent && (wait_signature || recovery)) begin
            fail("command started toward the drive while it is not ready");
          end
        end
        if (frame_index < 5) begin
          frame_now.dword[frame_index] = tx_data;
        end
        frame_index++;
        if (tx_eof) begin
          if (frame_index != 5) begin
            fail($sformatf("frame of %0d dwords", frame_index));
          end
          frames.push_back(frame_now);
        end
      end

      // accept a queued command a few cycles after its frame
      if (tx_valid && tx_ready && tx_eof
          && (frame_now.dword[0][23:16] == CMD_READ_FPDMA || frame_now.dword[0][23:16] == CMD_WRITE_FPDMA)) begin
        accept_timer <= 4;
      end else if (accept_timer > 0) begin
        accept_timer <= accept_timer - 1;
      end
      if (gen_ack) begin
        gens.push_back({gen_dword0, gen_mask});
      end
      if (split_valid) begin
        split_kinds.push_back(gen_ack);
      end
      if (split_done) begin
        split_t entry;
        entry.vector = split_vector;
        entry.count = split_count;
        entry.freed = split_freed;
        entry.answer = split_kinds.pop_front();
        entry.extra = split_extra;
        entry.flush = queue_flush;
        entry.error = error_split;
        splits.push_back(entry);
      end
      if (sata_reset_req) begin
        resets_requested++;
      end
      if (nq_abort_valid) begin
        nq_aborts++;
        nq_abort_last = nq_abort_ctx;
      end
      if (cmd_full) begin
        rejects_full++;
      end
      if (cmd_dup) begin
        rejects_dup++;
      end
      if (free_all) begin
        clears++;
      end
      if (queue_flush != '0 && !free_all) begin
        fail("queue discarded outside the end of an abort");
      end
      if (split_extra != '0 && !split_done) begin
        fail("queued tags given without a split");
      end
      if (issue_valid && (recovery || wait_signature)) begin
        fail("issue while the drive is not ready");
      end
      if (issue_valid && write_phase_busy) begin
        fail("issue during a write data phase");
      end
    end
  end

  // Once no split is in flight, the active counts add up to the
  // allocated tags and the non-queued command.
  int quiet_cycles = 0;

  always @(posedge clk) begin
    int total;
    int tags;
    if (rst_n) begin
      quiet_cycles <= (split_valid || split_done || split_kinds.size() != 0) ? 0 : quiet_cycles + 1;
      total = 0;
      tags = 0;
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        total += int'(active_count[ctx]);
      end
      for (int tag = 0; tag < 32; tag++) begin
        tags += tag_free[tag] ? 0 : 1;
      end
      if (quiet_cycles > 3 && !wait_signature && u_ncq.phase == 0 && total != tags + (nonqueued_active ? 1 : 0)) begin
        fail($sformatf("active counts add up to %0d for %0d tags", total, tags));
      end
    end
  end

  // stimulus helpers
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  function automatic logic [111:0] fields_for(input int ctx, input logic queued, input int itag, input logic [7:0] command);
    logic [31:0] dword1;
    logic [31:0] dword2;
    logic [31:0] dword3;
    dword1 = 32'hD100_0000 | (ctx << 8) | itag;
    dword2 = 32'hD200_0000 | (itag << 12) | ctx;
    dword3 = 32'h3300_0000 | (itag << 3) | 32'h0000_0005;
    return {dword3, dword2, dword1, 8'h5A, command};
  endfunction

  // one command, then one idle cycle
  task automatic command(input int ctx, input logic queued, input int itag, input logic [7:0] command_code = 8'h60);
    cmd_valid = 1'b1;
    cmd_ctx = 3'(ctx);
    cmd_queued = queued;
    cmd_tag = 5'(itag);
    cmd_fields = fields_for(ctx, queued, itag, command_code);
    step();
    cmd_valid = 1'b0;
    step();
  endtask

  task automatic sdb(input logic [31:0] mask, input logic error = 1'b0);
    sdb_request = 1'b1;
    sdb_mask = mask;
    rx_sdb_error = error;
    step();
    sdb_request = 1'b0;
    sdb_mask = '0;
    rx_sdb_error = 1'b0;
  endtask

  task automatic cleanup();
    rx_cleanup = 1'b1;
    step();
    rx_cleanup = 1'b0;
  endtask

  task automatic log_page(input logic [31:0] dword, input logic flagged = 1'b0);
    rx_log_valid = 1'b1;
    rx_log_error = flagged;
    rx_log_dword = dword;
    step();
    rx_log_valid = 1'b0;
    rx_log_error = 1'b0;
  endtask

  task automatic signature();
    rx_signature = 1'b1;
    step();
    rx_signature = 1'b0;
  endtask

  task automatic wait_until_idle(input int limit = 400);
    int count;
    count = 0;
    step();
    while ((tx_valid || inflight_valid || issue_valid || accept_timer != 0 || split_kinds.size() != 0
            || u_ncq.phase != 0) && count < limit) begin
      step();
      count++;
    end
    steps(3);
    if (count >= limit) begin
      fail("serializer did not settle");
    end
  endtask

  function automatic logic [31:0] allocated();
    return ~tag_free;
  endfunction

  // complete every allocated tag with one SDB
  task automatic complete_all();
    wait_until_idle();
    if (allocated() != 0) begin
      sdb(allocated());
    end
    steps(4);
    splits.delete();
  endtask

  task automatic check_issue_order(input string name, input int expected_ctx[], input int expected_tag[]);
    if (issues.size() != expected_ctx.size()) begin
      fail($sformatf("%s: %0d issues, expected %0d", name, issues.size(), expected_ctx.size()));
    end
    for (int n = 0; n < expected_ctx.size() && n < issues.size(); n++) begin
      if (issues[n].ctx != 3'(expected_ctx[n]) || (expected_tag[n] >= 0 && issues[n].tag != 5'(expected_tag[n]))) begin
        fail($sformatf("%s: issue %0d from context %0d tag %0d, expected %0d tag %0d", name, n, issues[n].ctx,
                       issues[n].tag, expected_ctx[n], expected_tag[n]));
      end
    end
  endtask

  // frame n against the command that caused issue n
  task automatic check_frames(input string name);
    if (frames.size() != issues.size()) begin
      fail($sformatf("%s: %0d frames for %0d issues", name, frames.size(), issues.size()));
    end
    for (int n = 0; n < frames.size() && n < issues.size(); n++) begin
      logic [111:0] fields;
      logic [31:0]  dword3;
      fields = fields_for(issues[n].ctx, issues[n].queued, issues[n].itag, frames[n].dword[0][23:16]);
      dword3 = fields[111:80];
      if (issues[n].queued) begin
        dword3[7:3] = issues[n].tag;
      end
      if (frames[n].dword[0] != {8'h5A, frames[n].dword[0][23:16], 8'h80, 8'h27} || frames[n].dword[1] != fields[47:16]
          || frames[n].dword[2] != fields[79:48] || frames[n].dword[3] != dword3 || frames[n].dword[4] != 32'd0
          || frames[n].urgent) begin
        fail($sformatf("%s: frame %0d is %h %h %h %h %h", name, n, frames[n].dword[0], frames[n].dword[1],
                       frames[n].dword[2], frames[n].dword[3], frames[n].dword[4]));
      end
    end
  endtask

  task automatic clear_logs();
    issues.delete();
    frames.delete();
    gens.delete();
    splits.delete();
  endtask

  // expected per-context piece of a drive tag mask
  function automatic logic [NUM_CONTEXTS*32-1:0] pieces_of(input logic [31:0] mask);
    logic [NUM_CONTEXTS*32-1:0] result;
    result = '0;
    for (int tag = 0; tag < 32; tag++) begin
      if (mask[tag]) begin
        result[int'(owner_ctx[tag])*32 + int'(owner_itag[tag])] = 1'b1;
      end
    end
    return result;
  endfunction

  initial begin
    int order_ctx[];
    int order_tag[];
    logic [31:0] live;
    int resets_before;
    int clears_before;

    // core reset and the drive reset that follows it
    $display("ncq: core reset requests a drive reset and waits for the signature");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    steps(8);
    if (resets_requested != 1) begin
      fail($sformatf("%0d drive reset requests within 8 cycles of the core reset", resets_requested));
    end
    if (!(wait_signature && tx_hold && !stat_drive_ready)) begin
      fail("drive not held after the core reset");
    end
    if (clears != 1 || gens.size() != 1 || gens[0] != {ABORT_DWORD0, 32'hFFFF_FFFF}) begin
      fail("the reset sequence did not end with one abort answer and a clear");
    end
    command(0, 1'b1, 1);
    steps(5);
    if (issues.size() != 0) begin
      fail("command issued before the signature");
    end
    signature();
    steps(3);
    if (!stat_drive_ready || tx_hold) begin
      fail("drive not ready after the signature");
    end
    wait_until_idle();
    check_issue_order("first command", '{0}, '{0});
    check_frames("first command");
    complete_all();
    clear_logs();

    $display("ncq: round robin from the context after the one served last");
    write_phase_busy = 1'b1;
    command(0, 1'b1, 0);
    command(0, 1'b1, 1);
    command(0, 1'b1, 2);
    command(2, 1'b1, 5);
    command(2, 1'b1, 6);
    command(3, 1'b1, 9);
    command(1, 1'b1, 4);
    steps(3);
    if (issues.size() != 0) begin
      fail("issue while a write data phase is open");
    end
    write_phase_busy = 1'b0;
    wait_until_idle();
    check_issue_order("round robin", '{1, 2, 3, 0, 2, 0, 0}, '{0, 1, 2, 3, 4, 5, 6});
    check_frames("round robin");
    clear_logs();

    $display("ncq: lowest free tag after completions of tags 1 and 4");
    sdb(32'h0000_0012);
    steps(4);
    if (splits.size() != 1 || splits[0].vector != {32'd0, 32'h0000_0060, 64'd0} || splits[0].count != 16'h0200) begin
      fail("completion of tags 1 and 4 split wrongly");
    end
    if (ctx_active[8 +: 4] != 4'd0 || ctx_active[0 +: 4] != 4'd3) begin
      fail("active counts not lowered by the completions");
    end
    command(1, 1'b1, 11);
    command(3, 1'b1, 12);
    command(3, 1'b1, 13);
    wait_until_idle();
    check_issue_order("lowest free tag", '{1, 3, 3}, '{1, 4, 7});
    check_frames("lowest free tag");
    complete_all();
    clear_logs();

    $display("ncq: depth and duplicate rejects");
    write_phase_busy = 1'b1;
    for (int itag = 10; itag < 18; itag++) begin
      command(1, 1'b1, itag);
    end
    command(1, 1'b1, 18);
    if (rejects_full != 1) begin
      fail("ninth command of context 1 not rejected as full");
    end
    command(2, 1'b1, 19);
    command(2, 1'b1, 19);
    if (rejects_dup != 1) begin
      fail("second command with tag 19 not rejected as duplicate");
    end
    command(2, 1'b0, 19, 8'hEC);
    if (rejects_dup != 1 || rejects_full != 1) begin
      fail("non-queued command checked for a duplicate tag");
    end
    ctx_release = 4'b0100;
    step();
    ctx_release = '0;
    write_phase_busy = 1'b0;
    wait_until_idle();
    if (issues.size() != 8) begin
      fail($sformatf("%0d issues after the release of context 2, expected 8", issues.size()));
    end
    foreach (issues[n]) begin
      if (issues[n].ctx != 3'd1) begin
        fail("released context issued a command");
      end
    end
    command(1, 1'b1, 20);
    if (rejects_full != 2) begin
      fail("command beyond 8 active not rejected");
    end
    command(2, 1'b1, 19);
    if (rejects_dup != 1) begin
      fail("tag 19 still held after the release");
    end
    sdb(32'h0000_0001);
    steps(4);
    command(1, 1'b1, 10);
    if (rejects_full != 2 || rejects_dup != 1) begin
      fail("completed tag 10 not accepted again");
    end
    complete_all();
    complete_all();
    clear_logs();

    $display("ncq: non-queued command behind queued load");
    command(0, 1'b1, 0);
    command(0, 1'b1, 1);
    command(0, 1'b1, 2);
    command(2, 1'b1, 3);
    wait_until_idle();
    live = allocated();
    command(1, 1'b0, 7, 8'hEC);
    command(0, 1'b1, 4);
    command(2, 1'b1, 5);
    command(1, 1'b1, 6);
    steps(10);
    if (issues.size() != 4) begin
      fail("queued command issued while a non-queued command waits at a head");
    end
    sdb(live & 32'h0000_0003);
    steps(6);
    if (issues.size() != 4) begin
      fail("non-queued command issued while queued commands are active");
    end
    sdb(live & ~32'h0000_0003);
    steps(8);
    if (issues.size() != 5 || issues[4].ctx != 3'd1 || issues[4].queued) begin
      fail("non-queued command not issued after the active commands completed");
    end
    if (!(nonqueued_active && nonqueued_identify && nonqueued_ctx == 3'd1 && inflight_valid)) begin
      fail("IDENTIFY DEVICE not active");
    end
    steps(5);
    if (issues.size() != 5) begin
      fail("command issued while the non-queued command is active");
    end
    rx_pio_done = 1'b1;
    step();
    rx_pio_done = 1'b0;
    if (ctx_active[4 +: 4] != 4'd0) begin
      fail("non-queued completion not counted");
    end
    wait_until_idle();
    check_issue_order("non-queued", '{0, 2, 0, 0, 1, 2, 0, 1}, '{-1, -1, -1, -1, -1, -1, -1, -1});
    check_frames("non-queued");
    complete_all();
    clear_logs();

    $display("ncq: NCQ error recovery with 31 tags outstanding");
    for (int n = 0; n < 31; n++) begin
      command(n % 4, 1'b1, 8 + n / 4);
    end
    wait_until_idle();
    if (allocated() != 32'h7FFF_FFFF) begin
      fail($sformatf("tags %h allocated, expected 31", allocated()));
    end
    frames.delete();
    write_phase_busy = 1'b1;
    command(3, 1'b1, 21);
    sdb(32'h0000_0004, 1'b1);
    steps(2);
    if (!(recovery && tx_hold && !inflight_valid)) begin
      fail("recovery did not start");
    end
    steps(8);
    if (frames.size() != 1 || !frames[0].urgent || frames[0].dword[0] != 32'h002F_8027 || frames[0].dword[1] != 32'h0000_0010
        || frames[0].dword[2] != 32'd0 || frames[0].dword[3] != 32'h0000_0001 || frames[0].dword[4] != 32'd0) begin
      fail("READ LOG EXT not sent");
    end
    if (issues.size() != 31 || gens.size() != 0) begin
      fail("serializer not stopped in recovery");
    end
    if (!log_wait) begin
      fail("log page not awaited after READ LOG EXT");
    end
    cleanup();
    log_page(32'h8400_0004);
    live = allocated();
    if (log_wait) begin
      fail("log page still awaited after it arrived");
    end
    steps(10);
    if (gens.size() != 2 || gens[0] != {32'h8441_40A1, 32'h0000_0010} || gens[1] != {ABORT_DWORD0, 32'hFFFF_FFEF}) begin
      fail("error and abort answers wrong");
    end
    if (splits.size() != 3 || splits[0].answer || !splits[0].freed
        || splits[0].vector != pieces_of(32'h0000_0004)) begin
      fail("completion of tag 2 not split ahead of the answers");
    end
    if (splits.size() == 3 && (splits[1].vector != pieces_of(32'h0000_0010) || splits[1].freed || !splits[1].error
        || splits[2].vector != pieces_of(live & ~32'h0000_0010) || splits[2].count != '0)) begin
      fail("answers not split to the owners of the failed and the other tags");
    end
    if (splits.size() == 3 && (splits[2].flush != 4'b1111
        || splits[2].extra != (pieces_of(live & ~32'h0000_0010) | ((NUM_CONTEXTS*32)'(1) << (3*32 + 21))))) begin
      fail("abort did not discard every queue and name the queued tag 21 of context 3");
    end
    if (!(tag_free == 32'hFFFF_FFFF && !recovery && ctx_active == '0 && ctx_queued == '0)) begin
      fail("tags, counts and queues not cleared after recovery");
    end
    write_phase_busy = 1'b0;
    wait_until_idle();
    if (issues.size() != 31) begin
      fail("discarded command issued after recovery");
    end
    command(3, 1'b1, 21);
    if (rejects_dup != 1) begin
      fail("discarded tag 21 still held");
    end
    command(0, 1'b1, 8);
    if (rejects_dup != 1) begin
      fail("aborted tag still held");
    end
    complete_all();
    clear_logs();

    $display("ncq: NCQ error by Register D2H, log flagged as non-queued");
    command(2, 1'b1, 3);
    command(1, 1'b1, 3);
    wait_until_idle();
    rx_ncq_error = 1'b1;
    step();
    rx_ncq_error = 1'b0;
    steps(10);
    log_page(32'h8400_0000, 1'b1);
    cleanup();
    steps(10);
    if (gens.size() != 1 || gens[0] != {ABORT_DWORD0, 32'hFFFF_FFFF} || tag_free != 32'hFFFF_FFFF) begin
      fail("recovery with NQ = 1 did not abort every tag");
    end
    complete_all();
    clear_logs();

    $display("ncq: drive reset with tags active and a frame not yet started");
    for (int n = 0; n < 5; n++) begin
      command((n % 2) * 3, 1'b1, n);
    end
    wait_until_idle();
    tx_ready = 1'b0;
    command(0, 1'b1, 9);
    command(2, 1'b1, 9);
    live = allocated();
    resets_before = resets_requested;
    cfg_drive_reset = 1'b1;
    step();
    cfg_drive_reset = 1'b0;
    step();
    tx_ready = 1'b1;
    steps(10);
    if (resets_requested != resets_before + 1 || !wait_signature || !tx_hold) begin
      fail("drive reset not requested");
    end
    if (frames.size() != 5) begin
      fail("frame not started before the reset was sent");
    end
    if (live != 32'h0000_003F || gens.size() != 1 || gens[0] != {ABORT_DWORD0, 32'hFFFF_FFFF}
        || splits.size() != 1 || splits[0].vector != pieces_of(live) || tag_free != 32'hFFFF_FFFF || ctx_active != '0) begin
      fail("reset did not abort every allocated tag");
    end
    if (issues.size() != 6) begin
      fail("command issued while the signature is awaited");
    end
    signature();
    wait_until_idle();
    if (issues.size() != 7 || issues[6].ctx != 3'd2 || issues[6].tag != 5'd0 || frames.size() != 6) begin
      fail("command not issued after the signature");
    end
    complete_all();
    clear_logs();

    $display("ncq: drive reset with a non-queued command active");
    command(3, 1'b0, 0, 8'h25);
    steps(12);
    if (!nonqueued_active) begin
      fail("non-queued command not active");
    end
    rx_unallocated = 1'b1;
    step();
    rx_unallocated = 1'b0;
    steps(8);
    if (nq_aborts != 1 || nq_abort_last != 3'd3 || nonqueued_active || inflight_valid) begin
      fail("non-queued command not answered at the reset");
    end
    signature();
    steps(4);
    if (ctx_active != '0 || !stat_drive_ready) begin
      fail("counts not cleared after the reset");
    end
    clear_logs();

    $display("ncq: drive reset during recovery after the error answer");
    command(1, 1'b1, 2);
    command(2, 1'b1, 2);
    wait_until_idle();
    rx_ncq_error = 1'b1;
    step();
    rx_ncq_error = 1'b0;
    steps(10);
    cleanup();
    gen_enable = 1'b0;
    log_page(32'h1100_0001);
    steps(2);
    gen_enable = 1'b1;
    step();
    gen_enable = 1'b0;
    clears_before = clears;
    cfg_drive_reset = 1'b1;
    step();
    cfg_drive_reset = 1'b0;
    gen_enable = 1'b1;
    steps(8);
    if (gens.size() != 2 || gens[0] != {32'h1141_40A1, 32'h0000_0002} || gens[1] != {ABORT_DWORD0, 32'hFFFF_FFFD}
        || clears != clears_before + 1 || recovery) begin
      fail("reset during recovery answered a tag twice or not at all");
    end
    signature();
    wait_until_idle();
    clear_logs();

    $display("ncq: recovery waits for the clean-up SDB after the log page");
    command(0, 1'b1, 1);
    command(1, 1'b1, 2);
    wait_until_idle();
    rx_ncq_error = 1'b1;
    step();
    rx_ncq_error = 1'b0;
    steps(10);
    log_page(32'h2200_0000);
    log_page(32'h3300_0001);
    steps(20);
    if (!recovery || gens.size() != 0 || tag_free == 32'hFFFF_FFFF) begin
      fail("recovery went on without the clean-up SDB");
    end
    cleanup();
    steps(10);
    if (gens.size() != 2 || gens[0] != {32'h2241_40A1, 32'h0000_0001} || gens[1] != {ABORT_DWORD0, 32'hFFFF_FFFE}
        || recovery || tag_free != 32'hFFFF_FFFF) begin
      fail("answers after the clean-up SDB wrong, or the second log page was taken");
    end
    wait_until_idle();
    clear_logs();

    $display("ncq: a clean-up SDB ahead of READ LOG EXT still counts");
    command(2, 1'b1, 4);
    wait_until_idle();
    rx_ncq_error = 1'b1;
    step();
    rx_ncq_error = 1'b0;
    if (u_ncq.phase != 1) begin
      fail("READ LOG EXT not waiting to be sent");
    end
    cleanup();
    steps(10);
    log_page(32'h0500_0000);
    steps(10);
    if (gens.size() != 2 || gens[0] != {32'h0541_40A1, 32'h0000_0001} || gens[1] != {ABORT_DWORD0, 32'hFFFF_FFFE}
        || recovery) begin
      fail("recovery did not end with the early clean-up SDB");
    end
    wait_until_idle();
    clear_logs();

    $display("ncq: recovery discards the queues of the contexts answered with ERR");
    command(1, 1'b1, 3);
    command(0, 1'b1, 4);
    wait_until_idle();
    write_phase_busy = 1'b1;
    command(1, 1'b1, 6);
    command(1, 1'b1, 7);
    command(1, 1'b0, 9, 8'h25);
    command(0, 1'b1, 10);
    command(2, 1'b1, 11);
    command(2, 1'b1, 12);
    rx_ncq_error = 1'b1;
    step();
    rx_ncq_error = 1'b0;
    steps(10);
    log_page(32'h0000_0000);
    cleanup();
    steps(10);
    if (gens.size() != 2 || gens[0] != {32'h0041_40A1, 32'h0000_0001} || gens[1] != {ABORT_DWORD0, 32'hFFFF_FFFE}) begin
      fail("error and abort answers wrong");
    end
    if (splits.size() != 2 || !splits[0].error || splits[0].vector != {64'd0, 32'h0000_0008, 32'd0}
        || splits[1].flush != 4'b0011 || splits[1].extra != {64'd0, 32'h0000_00C0, 32'h0000_0410}) begin
      fail("the failed tag's owner and the abort's owner did not lose their queues");
    end
    if (ctx_queued != {4'd0, 4'd2, 4'd0, 4'd0}) begin
      fail($sformatf("queued counts %h after recovery", ctx_queued));
    end
    write_phase_busy = 1'b0;
    wait_until_idle();
    check_issue_order("kept queue", '{1, 0, 2, 2}, '{0, 1, 0, 1});
    clear_logs();
    command(1, 1'b1, 6);
    command(0, 1'b1, 10);
    if (rejects_dup != 1) begin
      fail("discarded tags still held");
    end
    complete_all();
    clear_logs();

    $display("ncq: a drive reset discards the queues of the contexts with active tags");
    command(0, 1'b1, 1);
    wait_until_idle();
    write_phase_busy = 1'b1;
    command(0, 1'b1, 2);
    command(3, 1'b1, 3);
    cfg_drive_reset = 1'b1;
    step();
    cfg_drive_reset = 1'b0;
    steps(8);
    if (splits.size() != 1 || splits[0].flush != 4'b0001 || splits[0].extra != {96'd0, 32'h0000_0006}) begin
      fail("reset did not discard context 0's queue with its tags");
    end
    if (ctx_queued != {4'd1, 4'd0, 4'd0, 4'd0}) begin
      fail($sformatf("queued counts %h after the reset", ctx_queued));
    end
    signature();
    write_phase_busy = 1'b0;
    wait_until_idle();
    if (issues.size() != 2 || issues[1].ctx != 3'd3) begin
      fail("kept queue of context 3 not issued after the reset");
    end
    complete_all();
    clear_logs();

    $display("ncq: DMA Setup lookup of drive tag 7 owned by context 2 with initiator tag 19");
    for (int n = 0; n < 7; n++) begin
      command(n % 2, 1'b1, 20 + n);
    end
    wait_until_idle();
    command(2, 1'b1, 19);
    wait_until_idle();
    lookup_tag = 5'd7;
    #2;
    if (!(lookup_hit && lookup_ctx == 3'd2 && lookup_itag == 5'd19)) begin
      fail($sformatf("tag 7 looked up as hit %b context %0d tag %0d", lookup_hit, lookup_ctx, lookup_itag));
    end
    complete_all();

    $display("ncq: random commands, completions and tx stalls");
    for (int n = 0; n < 3000; n++) begin
      int choice;
      choice = $urandom_range(0, 9);
      tx_ready = $urandom_range(0, 3) != 0;
      if (choice < 4) begin
        int ctx;
        ctx = $urandom_range(0, NUM_CONTEXTS - 1);
        if ($urandom_range(0, 7) != 0) begin
          command(ctx, 1'b1, $urandom_range(0, 31), $urandom_range(0, 1) != 0 ? CMD_WRITE_FPDMA : CMD_READ_FPDMA);
        end else begin
          command(ctx, 1'b0, $urandom_range(0, 31), 8'h25);
        end
      end else if (choice < 6 && allocated() != 0) begin
        sdb(allocated() & $urandom());
      end else if (choice == 6 && nonqueued_active) begin
        rx_pio_done = 1'b1;
        step();
        rx_pio_done = 1'b0;
      end else begin
        step();
      end
      if (issue_valid && !alloc_valid && queued_active) begin
        fail("non-queued command issued beside queued ones");
      end
    end
    tx_ready = 1'b1;
    for (int n = 0; n < 4000; n++) begin
      if (nonqueued_active && !tx_valid) begin
        rx_pio_done = 1'b1;
        step();
        rx_pio_done = 1'b0;
      end else if (allocated() != 0 && !inflight_valid) begin
        sdb(allocated());
      end else begin
        step();
      end
    end
    steps(4);
    check_frames("random");
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (ctx_queued[ctx*4 +: 4] != 4'd0 || ctx_active[ctx*4 +: 4] != 4'd0) begin
        fail($sformatf("context %0d left with %0d queued and %0d active", ctx, ctx_queued[ctx*4 +: 4],
                       ctx_active[ctx*4 +: 4]));
      end
    end
    $display("ncq: %0d random issues, %0d full and %0d duplicate rejects in all", issues.size(), rejects_full, rejects_dup);

    if (errors == 0) begin
      $display("UNIT PASS command serializer");
    end else begin
      $display("UNIT FAIL command serializer: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("UNIT FAIL command serializer: watchdog");
    $finish;
  end

endmodule
