// Drive-to-host path unit testbench

`timescale 1ns/1ps

module stpb_d2h_path_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.6665 clk = ~clk;

  // drive side
  logic [31:0] sata_rx_data = '0;
  logic        sata_rx_sof = 1'b0;
  logic        sata_rx_eof = 1'b0;
  logic        sata_rx_err = 1'b0;
  logic        sata_rx_valid = 1'b0;
  logic        sata_rx_ready;

  // initiator side
  logic [31:0] sas_tx_data;
  logic [63:0] sas_tx_addr;
  logic        sas_tx_sof;
  logic        sas_tx_eof;
  logic        sas_tx_err;
  logic        sas_tx_valid;
  logic        sas_tx_ready = 1'b1;

  // drive state stand-in
  logic        wait_signature = 1'b0;
  logic        inflight_valid = 1'b0;
  logic        queued_active = 1'b1;
  logic        nonqueued_active = 1'b0;

  // frame events to the serializer
  logic        rx_signature;
  logic        rx_d2h_done;
  logic        rx_ncq_error;
  logic        rx_sdb_error;
  logic        rx_pio_done;
  logic        rx_unallocated;

  // tag map allocation stand-in
  logic        alloc_valid = 1'b0;
  logic [4:0]  alloc_tag = '0;
  logic [2:0]  alloc_ctx = '0;
  logic [4:0]  alloc_itag = '0;

  // contexts
  logic [NUM_CONTEXTS-1:0]             ctx_affiliated = '1;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch = '0;
  logic [NUM_CONTEXTS*64-1:0]          ctx_addr;
  logic [NUM_CONTEXTS-1:0]             release_now = '0;

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_addr
    assign ctx_addr[ctx*64 +: 64] = 64'h5000_C500_0000_0000 + 64'(ctx * 16'h1111);
  end

  // interconnect
  logic [4:0]                          lookup_tag;
  logic                                lookup_hit;
  logic [2:0]                          lookup_ctx;
  logic [4:0]                          lookup_itag;
  logic                                split_valid;
  logic [31:0]                         split_mask;
  logic                                split_release;
  logic [1:0]                          split_mark;
  logic [1:0]                          split_done_mark;
  logic                                split_done;
  logic [NUM_CONTEXTS*32-1:0]          split_vector;
  logic [NUM_CONTEXTS*4-1:0]           split_count;
  logic                                split_freed;
  logic                                split_unallocated;
  logic                                buf_wr_valid;
  logic [31:0]                         buf_wr_data;
  logic                                buf_wr_open;
  logic                                buf_wr_commit;
  logic                                buf_wr_pending;
  logic                                buf_wr_route;
  logic [D2H_USER_WIDTH-1:0]           buf_wr_user;
  logic                                buf_wr_mark;
  logic                                buf_rd_mark;
  logic                                buf_wr_room;
  logic                                buf_rd_valid;
  logic [31:0]                         buf_rd_data;
  logic                                buf_rd_sof;
  logic                                buf_rd_eof;
  logic [D2H_USER_WIDTH-1:0]           buf_rd_user;
  logic                                buf_rd_ready;
  logic [3:0]                          buf_frames;
  logic                                sdb_push;
  logic [NUM_CONTEXTS*32-1:0]          sdb_push_vector;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] sdb_push_epoch;
  logic [$clog2(SDB_QUEUE_DEPTH):0]    sdb_count;
  logic                                sdb_head_valid;
  logic [NUM_CONTEXTS*32-1:0]          sdb_head_vector;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] sdb_head_epoch;
  logic                                sdb_pop;
  logic                                event_unallocated;
  logic                                event_ncq_error;
  logic                                event_frame_error;
  logic                                event_unexpected;
  logic                                event_reject_lost;
  logic                                event_d2h_frame;
  logic [31:0]                         tag_free;
  logic [5:0]                          free_count;

  stpb_sata_rx #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_sata_rx (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sata_rx_data       (sata_rx_data),
    .sata_rx_sof        (sata_rx_sof),
    .sata_rx_eof        (sata_rx_eof),
    .sata_rx_err        (sata_rx_err),
    .sata_rx_valid      (sata_rx_valid),
    .sata_rx_ready      (sata_rx_ready),
    .wait_signature     (wait_signature),
    .recovery           (1'b0),
    .inflight_valid     (inflight_valid),
    .inflight_ctx       (3'd1),
    .queued_active      (queued_active),
    .nonqueued_active   (nonqueued_active),
    .nonqueued_ctx      (3'd3),
    .nonqueued_identify (1'b0),
    .log_wait           (1'b0),
    .rx_signature       (rx_signature),
    .rx_d2h_done        (rx_d2h_done),
    .rx_ncq_error       (rx_ncq_error),
    .rx_sdb_error       (rx_sdb_error),
    .rx_pio_done        (rx_pio_done),
    .rx_unallocated     (rx_unallocated),
    .rx_log_valid       (),
    .rx_log_error       (),
    .rx_log_dword       (),
    .rx_cleanup         (),
    .log_payload        (),
    .gen_valid          (1'b0),
    .gen_dword0         (32'd0),
    .gen_mask           (32'd0),
    .gen_mark           (2'd0),
    .gen_ack            (),
    .lookup_tag         (lookup_tag),
    .lookup_hit         (lookup_hit),
    .lookup_ctx         (lookup_ctx),
    .lookup_itag        (lookup_itag),
    .split_valid        (split_valid),
    .split_mask         (split_mask),
    .split_release      (split_release),
    .split_mark         (split_mark),
    .split_done         (split_done),
    .split_vector       (split_vector),
    .split_freed        (split_freed),
    .split_unallocated  (split_unallocated),
    .split_extra        ('0),
    .ctx_affiliated     (ctx_affiliated),
    .ctx_epoch          (ctx_epoch),
    .release_now        (release_now),
    .frame_enter        (),
    .frame_enter_ctx    (),
    .sdb_enter          (),
    .setup_busy         (),
    .setup_record       (),
    .setup_ctx          (),
    .setup_count        (),
    .setup_reset        (),
    .buf_wr_valid       (buf_wr_valid),
    .buf_wr_data        (buf_wr_data),
    .buf_wr_open        (buf_wr_open),
    .buf_wr_commit      (buf_wr_commit),
    .buf_wr_pending     (buf_wr_pending),
    .buf_wr_route       (buf_wr_route),
    .buf_wr_user        (buf_wr_user),
    .buf_wr_mark        (buf_wr_mark),
    .buf_wr_room        (buf_wr_room),
    .sdb_push           (sdb_push),
    .sdb_push_vector    (sdb_push_vector),
    .sdb_push_epoch     (sdb_push_epoch),
    .sdb_count          (sdb_count),
    .event_unallocated  (event_unallocated),
    .event_ncq_error    (event_ncq_error),
    .event_frame_error  (event_frame_error),
    .event_unexpected   (event_unexpected)
  );

  // the port's tag map as the lookup stand-in, loaded by the bench
  stpb_tagmap #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_tagmap (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_ctx         (alloc_ctx),
    .alloc_itag        (alloc_itag),
    .free_all          (1'b0),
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

  stpb_fis_buf #(
    .USER_WIDTH (D2H_USER_WIDTH + 1),
    .DESC_DEPTH (DESCRIPTOR_DEPTH),
    .ROOM_LIMIT (ROOM_LIMIT)
  ) u_d2h_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .wr_valid   (buf_wr_valid),
    .wr_data    (buf_wr_data),
    .wr_open    (buf_wr_open),
    .wr_commit  (buf_wr_commit),
    .wr_pending (buf_wr_pending),
    .wr_route   (buf_wr_route),
    .wr_user    ({buf_wr_mark, buf_wr_user}),
    .wr_room    (buf_wr_room),
    .rd_valid   (buf_rd_valid),
    .rd_data    (buf_rd_data),
    .rd_sof     (buf_rd_sof),
    .rd_eof     (buf_rd_eof),
    .rd_user    ({buf_rd_mark, buf_rd_user}),
    .rd_ready   (buf_rd_ready),
    .frames     (buf_frames)
  );

  stpb_sdb_queue #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_sdb_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push        (sdb_push),
    .push_vector (sdb_push_vector),
    .push_epoch  (sdb_push_epoch),
    .count       (sdb_count),
    .head_valid  (sdb_head_valid),
    .head_vector (sdb_head_vector),
    .head_epoch  (sdb_head_epoch),
    .pop         (sdb_pop)
  );

  stpb_sas_tx #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_sas_tx (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .sas_tx_data       (sas_tx_data),
    .sas_tx_addr       (sas_tx_addr),
    .sas_tx_sof        (sas_tx_sof),
    .sas_tx_eof        (sas_tx_eof),
    .sas_tx_err        (sas_tx_err),
    .sas_tx_valid      (sas_tx_valid),
    .sas_tx_ready      (sas_tx_ready),
    .buf_rd_valid      (buf_rd_valid),
    .buf_rd_data       (buf_rd_data),
    .buf_rd_sof        (buf_rd_sof),
    .buf_rd_eof        (buf_rd_eof),
    .buf_rd_user       (buf_rd_user),
    .buf_rd_mark       (buf_rd_mark),
    .buf_rd_ready      (buf_rd_ready),
    .buf_frames        (buf_frames),
    .frame_leave       (),
    .frame_leave_ctx   (),
    .sdb_leave         (),
    .marked_leave      (),
    .marked_sent       (),
    .sdb_head_valid    (sdb_head_valid),
    .sdb_head_vector   (sdb_head_vector),
    .sdb_head_epoch    (sdb_head_epoch),
    .sdb_pop           (sdb_pop),
    .ctx_affiliated    (ctx_affiliated),
    .ctx_epoch         (ctx_epoch),
    .ctx_addr          (ctx_addr),
    .release_now       (release_now),
    .reject_push       (1'b0),
    .reject_ctx        (3'd0),
    .reject_epoch      ('0),
    .reject_tag        (5'd0),
    .abort_push        (1'b0),
    .abort_ctx         (3'd0),
    .answer_valid      (1'b0),
    .answer_ctx        (3'd0),
    .answer_data       (32'd0),
    .answer_sof        (1'b0),
    .answer_eof        (1'b0),
    .answer_last       (1'b0),
    .answer_take       (),
    .event_reject_lost (event_reject_lost),
    .event_d2h_frame   (event_d2h_frame)
  );

  // scoreboard
  typedef struct {
    logic [31:0] data;
    logic [63:0] addr;
    logic        sof;
    logic        eof;
    logic        err;
    int          cycle;
  } dword_t;

  dword_t expected [$];
  int     cycle = 0;
  int     errors = 0;
  int     received = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     measured = 0;
  int     first_out = -1;
  int     last_out = -1;
  int     section_out = 0;
  int     rx_stalls = 0;
  int     staged = 0;
  int     staged_at_stall = -1;
  int     first_gap = 0;

  // event counts
  int     unallocated_events = 0;
  int     frame_error_events = 0;
  int     unexpected_events = 0;
  int     signatures = 0;
  int     d2h_done = 0;
  int     ncq_errors = 0;
  int     sdb_errors = 0;
  int     pio_done = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (event_unallocated) unallocated_events++;
      if (event_frame_error) frame_error_events++;
      if (event_unexpected) unexpected_events++;
      if (rx_signature) signatures++;
      if (rx_d2h_done) d2h_done++;
      if (rx_ncq_error) ncq_errors++;
      if (rx_sdb_error) sdb_errors++;
      if (rx_pio_done) pio_done++;
    end
  end

  // dwords held between the two streams
  always @(posedge clk) begin
    if (sata_rx_valid && sata_rx_ready) staged++;
    if (sas_tx_valid && sas_tx_ready) staged--;
    if (rst_n && sata_rx_valid && !sata_rx_ready) rx_stalls++;
    if (rst_n && sata_rx_valid && !sata_rx_ready && staged_at_stall < 0) staged_at_stall = staged;
  end

  function automatic logic [63:0] address_of(input int ctx);
    return 64'h5000_C500_0000_0000 + 64'(ctx * 16'h1111);
  endfunction

  task automatic expect_dword(input logic [31:0] data, input int ctx, input logic sof, input logic eof,
                              input logic err, input int sent);
    dword_t item;
    item.data = data;
    item.addr = address_of(ctx);
    item.sof = sof;
    item.eof = eof;
    item.err = err;
    item.cycle = sent;
    expected.push_back(item);
  endtask

  always @(posedge clk) begin
    if (rst_n && sas_tx_valid && sas_tx_ready) begin
      dword_t head;
      received++;
      section_out++;
      if (first_out < 0) first_out = cycle;
      last_out = cycle;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected dword %h to %h", cycle, sas_tx_data, sas_tx_addr);
        errors++;
      end else begin
        head = expected.pop_front();
        if (sas_tx_data !== head.data || sas_tx_addr !== head.addr || sas_tx_sof !== head.sof
            || sas_tx_eof !== head.eof || sas_tx_err !== head.err) begin
          $display("ERROR cycle %0d: got %h to %h sof %b eof %b err %b, expected %h to %h sof %b eof %b err %b",
                   cycle, sas_tx_data, sas_tx_addr, sas_tx_sof, sas_tx_eof, sas_tx_err,
                   head.data, head.addr, head.sof, head.eof, head.err);
          errors++;
        end
        if (head.cycle >= 0) begin
          measured++;
          if (cycle - head.cycle < latency_min) latency_min = cycle - head.cycle;
          if (cycle - head.cycle > latency_max) latency_max = cycle - head.cycle;
        end
      end
    end
  end

  // start a measured section
  task automatic section(input string title);
    $display("d2h: %s", title);
    latency_min = 1000;
    latency_max = 0;
    measured = 0;
    first_out = -1;
    last_out = -1;
    section_out = 0;
    rx_stalls = 0;
  endtask

  // check the section's latency range on every measured dword
  task automatic check_latency(input int limit_min, input int limit_max);
    $display("d2h:   %0d dwords measured, latency %0d to %0d cycles from sata_rx to sas_tx",
             measured, latency_min, latency_max);
    if (measured == 0 || latency_min < limit_min || latency_max > limit_max) begin
      $display("ERROR: latency outside %0d to %0d cycles", limit_min, limit_max);
      errors++;
    end
  endtask

  // check one dword per cycle on both streams through the section
  task automatic check_streaming(input int dwords_out);
    $display("d2h:   %0d dwords out in %0d cycles, %0d input stalls", section_out, last_out - first_out + 1, rx_stalls);
    if (section_out != dwords_out || last_out - first_out + 1 != section_out || rx_stalls != 0) begin
      $display("ERROR: the section did not stream one dword per cycle (expected %0d dwords out)", dwords_out);
      errors++;
    end
  endtask

  task automatic check_count(input string name, input int count, input int want);
    if (count != want) begin
      $display("ERROR: %0d %s, expected %0d", count, name, want);
      errors++;
    end
  endtask

  // drive one dword, inputs change one nanosecond after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input logic [31:0] data, input logic sof, input logic eof, input logic err,
                      output int accepted);
    sata_rx_data = data;
    sata_rx_sof = sof;
    sata_rx_eof = eof;
    sata_rx_err = err;
    sata_rx_valid = 1'b1;
    forever begin
      logic ready;
      ready = sata_rx_ready;
      @(posedge clk);
      if (ready) break;
      #1;
    end
    #1;
    accepted = cycle - 1;
    sata_rx_valid = 1'b0;
  endtask

  // one frame from the drive; forwarded frames expect their dwords in
  // order, with dword 1 replaced by patched1 where given
  task automatic frame(input logic [31:0] words[$], input logic forwarded, input int ctx, input logic err,
                       input logic patch, input logic [31:0] patched1);
    int accepted;
    for (int index = 0; index < words.size(); index++) begin
      logic last;
      last = index == words.size() - 1;
      send(words[index], index == 0, last, err && last, accepted);
      if (index == 0) repeat (first_gap) step();
      if (forwarded) begin
        expect_dword((patch && index == 1) ? patched1 : words[index], ctx, index == 0, last, err && last,
                     (index == 0 && first_gap != 0) ? -1 : accepted);
      end
    end
  endtask

  task automatic allocate(input int tag, input int ctx, input int itag);
    alloc_valid = 1'b1;
    alloc_tag = 5'(tag);
    alloc_ctx = 3'(ctx);
    alloc_itag = 5'(itag);
    step();
    alloc_valid = 1'b0;
  endtask

  // DMA Setup for a drive tag; owner and initiator tag known to the bench
  task automatic dma_setup(input int tag, input logic forwarded, input int ctx, input int itag, input logic err);
    logic [31:0] words[$];
    words.push_back(32'h0000_0041);
    words.push_back({27'h4A5_5A5, 5'(tag)});
    for (int index = 2; index < 7; index++) words.push_back(32'h1000_0000 + index);
    frame(words, forwarded, ctx, err, 1'b1, {27'h4A5_5A5, 5'(itag)});
  endtask

  task automatic data_fis(input int payload, input logic forwarded, input int ctx, input logic err);
    logic [31:0] words[$];
    words.push_back(32'h0000_0046);
    for (int index = 1; index <= payload; index++) words.push_back($urandom());
    frame(words, forwarded, ctx, err, 1'b0, 32'd0);
  endtask

  // five-dword Register D2H and PIO Setup frames
  task automatic five_dwords(input logic [31:0] dword0, input logic forwarded, input int ctx, input logic err);
    logic [31:0] words[$];
    words.push_back(dword0);
    for (int index = 1; index < 5; index++) words.push_back($urandom());
    frame(words, forwarded, ctx, err, 1'b0, 32'd0);
  endtask

  // PIO Setup with its ending status in dword 3
  task automatic pio_setup(input logic [31:0] dword0, input logic [7:0] ending, input int ctx);
    logic [31:0] words[$];
    words = {dword0, 32'd0, 32'd0, 32'd0, 32'h0000_0200};
    words[3][31:24] = ending;
    frame(words, 1'b1, ctx, 1'b0, 1'b0, 32'd0);
  endtask

  task automatic activate(input int ctx);
    logic [31:0] words[$];
    words.push_back(32'h0000_0039);
    frame(words, 1'b1, ctx, 1'b0, 1'b0, 32'd0);
  endtask

  // SDB; the bench gives the pieces it expects
  task automatic sdb(input logic [31:0] dword0, input logic [31:0] active, input logic err);
    int accepted;
    send(dword0, 1'b1, 1'b0, 1'b0, accepted);
    send(active, 1'b0, 1'b1, err, accepted);
  endtask

  task automatic expect_piece(input logic [31:0] dword0, input int ctx, input logic [31:0] tags);
    expect_dword(dword0, ctx, 1'b1, 1'b0, 1'b0, -1);
    expect_dword(tags, ctx, 1'b0, 1'b1, 1'b0, -1);
  endtask

  task automatic settle();
    repeat (30) step();
  endtask

  // release a context as the contexts unit does: a one-cycle strobe, after
  // which the context is no longer affiliated and has a new generation
  task automatic release_context(input int ctx);
    release_now[ctx] = 1'b1;
    step();
    release_now[ctx] = 1'b0;
    ctx_affiliated[ctx] = 1'b0;
    ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH] = ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH] + 1'b1;
  endtask

  // wait until the first dword of a frame to the context is shown
  task automatic wait_shown(input int ctx);
    int waited = 0;
    while (!(sas_tx_valid && sas_tx_sof && sas_tx_addr == address_of(ctx)) && waited < 100) begin
      step();
      waited++;
    end
    if (waited == 100) begin
      $display("ERROR: no frame to context %0d shown on sas_tx", ctx);
      errors++;
    end
  endtask

  // the shown frame must fall within two cycles of the release edge
  task automatic check_withdrawn();
    int waited = 0;
    while (sas_tx_valid && waited < 3) begin
      step();
      waited++;
    end
    if (sas_tx_valid) begin
      $display("ERROR: the released context's frame is still shown 3 cycles after the release edge");
      errors++;
    end else begin
      $display("d2h:   frame withdrawn %0d cycles after the release edge", waited);
    end
  endtask

  localparam logic [31:0] D2H_GOOD  = 32'h0050_4034;
  localparam logic [31:0] D2H_ERROR = 32'h0441_4034;
  localparam logic [31:0] PIO_IN    = 32'h0050_205F;

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // drive tags 7 and 12 to context 2, tag 3 to context 0, 20 to context 1
    allocate(7, 2, 19);
    allocate(12, 2, 1);
    allocate(3, 0, 5);
    allocate(20, 1, 30);
    repeat (2) step();

    section("DMA Setup for drive tag 7 (context 2, initiator tag 19), gap, 200-dword Data FIS");
    dma_setup(7, 1'b1, 2, 19, 1'b0);
    repeat (10) step();
    data_fis(200, 1'b1, 2, 1'b0);
    settle();
    check_latency(6, 6);

    section("DMA Setup and Data FIS, four pairs back to back");
    for (int pair = 0; pair < 4; pair++) begin
      dma_setup((pair % 2 == 0) ? 7 : 20, 1'b1, (pair % 2 == 0) ? 2 : 1, (pair % 2 == 0) ? 19 : 30, 1'b0);
      data_fis(40 + pair, 1'b1, (pair % 2 == 0) ? 2 : 1, 1'b0);
    end
    settle();
    check_latency(6, 8);
    check_streaming(4 * 7 + 4 * 41 + 6);

    section("Register D2H to the command in flight, Data FIS behind it");
    inflight_valid = 1'b1;
    five_dwords(D2H_GOOD, 1'b1, 1, 1'b0);
    data_fis(60, 1'b1, 1, 1'b0);
    settle();
    inflight_valid = 1'b0;
    check_latency(6, 8);
    check_streaming(5 + 61);
    check_count("command completions", d2h_done, 1);

    section("PIO Setup (D = 1) of the non-queued command's last block, Data FIS behind it");
    nonqueued_active = 1'b1;
    pio_setup(PIO_IN, 8'h50, 3);
    data_fis(128, 1'b1, 3, 1'b0);
    settle();
    nonqueued_active = 1'b0;
    check_latency(6, 8);
    check_streaming(5 + 129);
    check_count("PIO completions", pio_done, 1);

    // dword 0 waits for its route, so only the later dwords are measured
    section("DMA Setup for tag 20 with dword 1 five cycles late, Data FIS behind it");
    first_gap = 5;
    dma_setup(20, 1'b1, 1, 30, 1'b0);
    first_gap = 0;
    data_fis(30, 1'b1, 1, 1'b0);
    settle();
    check_latency(6, 8);

    section("errored DMA Setup for tag 3: forwarded with err, data owner unchanged");
    dma_setup(3, 1'b1, 0, 5, 1'b1);
    data_fis(20, 1'b1, 1, 1'b0);
    settle();
    check_latency(6, 8);
    check_count("frame error events", frame_error_events, 1);

    section("errored DMA Setup for the free tag 9: dropped without a drive reset");
    dma_setup(9, 1'b0, 0, 0, 1'b1);
    settle();
    check_count("frame error events", frame_error_events, 2);
    check_count("unallocated-tag events", unallocated_events, 0);

    section("errored Register D2H: forwarded with err, no completion");
    inflight_valid = 1'b1;
    five_dwords(D2H_GOOD, 1'b1, 1, 1'b1);
    settle();
    check_count("command completions", d2h_done, 1);

    section("errored NCQ error Register D2H: consumed, no recovery");
    five_dwords(D2H_ERROR, 1'b0, 0, 1'b1);
    settle();
    check_count("NCQ errors", ncq_errors, 0);
    five_dwords(D2H_ERROR, 1'b0, 0, 1'b0);
    settle();
    check_count("NCQ errors", ncq_errors, 1);
    inflight_valid = 1'b0;

    section("errored signature: consumed, not counted");
    wait_signature = 1'b1;
    five_dwords(32'h0050_0034, 1'b0, 0, 1'b1);
    settle();
    check_count("signatures", signatures, 0);
    five_dwords(32'h0050_0034, 1'b0, 0, 1'b0);
    settle();
    check_count("signatures", signatures, 1);
    wait_signature = 1'b0;

    section("errored SDB with ERR for tags 3 and 7: no piece, no completion");
    sdb(32'h0041_40A1, 32'h0000_0088, 1'b1);
    settle();
    check_count("SDB errors", sdb_errors, 0);
    if (u_tagmap.tag_free[7] !== 1'b0 || u_tagmap.tag_free[3] !== 1'b0) begin
      $display("ERROR: an errored SDB freed a tag");
      errors++;
    end

    section("SDB completing drive tags 3 and 7: one piece per context, ascending");
    sdb(32'h0050_40A1, 32'h0000_0088, 1'b0);
    expect_piece(32'h0050_40A1, 0, 32'h0000_0020);
    expect_piece(32'h0050_40A1, 2, 32'h0008_0000);
    settle();
    if (u_tagmap.tag_free[7] !== 1'b1 || u_tagmap.tag_free[3] !== 1'b1 || u_tagmap.tag_free[12] !== 1'b0) begin
      $display("ERROR: SDB did not free exactly tags 3 and 7");
      errors++;
    end

    section("DMA Setup for the free drive tag 7 is dropped");
    dma_setup(7, 1'b0, 0, 0, 1'b0);
    settle();
    check_count("unallocated-tag events", unallocated_events, 1);

    section("mixed frames back to back: DMA Setup, Data, Activate, Data, D2H, SDB, DMA Setup, Data");
    allocate(4, 1, 9);
    allocate(5, 3, 17);
    allocate(6, 1, 2);
    settle();
    inflight_valid = 1'b1;
    dma_setup(4, 1'b1, 1, 9, 1'b0);
    data_fis(30, 1'b1, 1, 1'b0);
    activate(1);
    data_fis(9, 1'b1, 1, 1'b0);
    five_dwords(D2H_GOOD, 1'b1, 1, 1'b0);
    sdb(32'h0050_40A1, 32'h0000_0050, 1'b0);
    expect_piece(32'h0050_40A1, 1, 32'h0000_0204);
    dma_setup(5, 1'b1, 3, 17, 1'b0);
    data_fis(12, 1'b1, 3, 1'b0);
    settle();
    inflight_valid = 1'b0;
    check_latency(6, 8);
    check_streaming(7 + 31 + 1 + 10 + 5 + 2 + 7 + 13);
    check_count("command completions", d2h_done, 2);
    if (u_tagmap.tag_free[4] !== 1'b1 || u_tagmap.tag_free[6] !== 1'b1 || u_tagmap.tag_free[5] !== 1'b0) begin
      $display("ERROR: mixed SDB did not free exactly tags 4 and 6");
      errors++;
    end

    section("one-dword SDB frames back to back ask for empty splits; the next SDB gets its own piece");
    allocate(8, 2, 21);
    settle();
    begin
      int accepted;
      repeat (3) send(32'h0050_40A1, 1'b1, 1'b1, 1'b0, accepted);
    end
    sdb(32'h0051_40A1, 32'h0000_0100, 1'b0);
    expect_piece(32'h0051_40A1, 2, 32'h0020_0000);
    settle();
    if (u_tagmap.tag_free[8] !== 1'b1) begin
      $display("ERROR: SDB behind one-dword SDB frames did not free tag 8");
      errors++;
    end

    section("release while context 2's DMA Setup is shown: withdrawn, its Data and SDB piece dropped");
    allocate(13, 2, 6);
    allocate(14, 3, 11);
    settle();
    sas_tx_ready = 1'b0;
    dma_setup(13, 1'b0, 2, 6, 1'b0);
    data_fis(40, 1'b0, 2, 1'b0);
    sdb(32'h0050_40A1, 32'h0000_6000, 1'b0);
    expect_piece(32'h0050_40A1, 3, 32'h0000_0800);
    wait_shown(2);
    release_context(2);
    check_withdrawn();
    repeat (10) step();
    sas_tx_ready = 1'b1;
    settle();
    ctx_affiliated[2] = 1'b1;

    section("release while context 0's SDB piece is shown: withdrawn, context 1's piece follows");
    allocate(15, 0, 7);
    allocate(16, 1, 8);
    settle();
    sas_tx_ready = 1'b0;
    sdb(32'h0050_40A1, 32'h0001_8000, 1'b0);
    expect_piece(32'h0050_40A1, 1, 32'h0000_0100);
    wait_shown(0);
    release_context(0);
    check_withdrawn();
    repeat (5) step();
    sas_tx_ready = 1'b1;
    settle();
    ctx_affiliated[0] = 1'b1;

    section("release at the edge that takes the first dword of context 0's piece: the piece ends, context 1's follows");
    allocate(17, 0, 9);
    allocate(18, 1, 10);
    settle();
    sas_tx_ready = 1'b0;
    sdb(32'h0050_40A1, 32'h0006_0000, 1'b0);
    expect_piece(32'h0050_40A1, 0, 32'h0000_0200);
    expect_piece(32'h0050_40A1, 1, 32'h0000_0400);
    wait_shown(0);
    sas_tx_ready = 1'b1;
    release_context(0);
    sas_tx_ready = 1'b0;
    repeat (5) step();
    sas_tx_ready = 1'b1;
    settle();
    ctx_affiliated[0] = 1'b1;
    if (expected.size() != 0) begin
      $display("ERROR: %0d dwords of the release sections not received", expected.size());
      errors++;
      expected.delete();
    end

    section("DMA Setup for tag 12 and a 600-dword Data FIS with sas_tx held off");
    sas_tx_ready = 1'b0;
    staged = 0;
    fork
      begin
        dma_setup(12, 1'b1, 2, 1, 1'b0);
        data_fis(600, 1'b1, 2, 1'b1);
      end
      begin
        repeat (700) step();
        sas_tx_ready = 1'b1;
      end
    join
    repeat (600) step();
    $display("d2h:   sata_rx_ready first fell with %0d dwords staged", staged_at_stall);
    if (staged_at_stall < 480) begin
      $display("ERROR: sata_rx_ready fell before 480 dwords were staged");
      errors++;
    end

    if (expected.size() != 0) begin
      $display("ERROR: %0d dwords not received", expected.size());
      errors++;
    end
    $display("d2h: %0d dwords received on sas_tx", received);
    if (errors == 0) begin
      $display("UNIT PASS d2h path");
    end else begin
      $display("UNIT FAIL d2h path: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL d2h path: watchdog");
    $finish;
  end

endmodule
