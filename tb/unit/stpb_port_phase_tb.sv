// Port write data phase and release unit testbench

`timescale 1ns/1ps

module stpb_port_phase_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 4;

  localparam logic [63:0] ADDR_A = 64'h5000_C500_0000_00A1;
  localparam logic [63:0] ADDR_B = 64'h5000_C500_0000_00B2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.6665 clk = ~clk;

  // initiator side
  logic [31:0] sas_rx_data = '0;
  logic        sas_rx_sof = 1'b0;
  logic        sas_rx_eof = 1'b0;
  logic        sas_rx_err = 1'b0;
  logic        sas_rx_valid = 1'b0;
  logic        sas_rx_ready;
  logic        open_req = 1'b0;
  logic [63:0] open_addr = '0;
  logic        open_ack;
  logic        open_accept;
  logic        close = 1'b0;
  logic [31:0] sas_tx_data;
  logic [63:0] sas_tx_addr;
  logic        sas_tx_sof;
  logic        sas_tx_eof;
  logic        sas_tx_err;
  logic        sas_tx_valid;
  logic        sas_tx_ready = 1'b1;

  // drive side
  logic [31:0] sata_tx_data;
  logic        sata_tx_sof;
  logic        sata_tx_eof;
  logic        sata_tx_err;
  logic        sata_tx_valid;
  logic        sata_tx_ready = 1'b1;
  logic [31:0] sata_rx_data = '0;
  logic        sata_rx_sof = 1'b0;
  logic        sata_rx_eof = 1'b0;
  logic        sata_rx_err = 1'b0;
  logic        sata_rx_valid = 1'b0;
  logic        sata_rx_ready;
  logic        sata_reset_req;

  // registers
  logic                          cfg_drive_reset = 1'b0;
  logic [NUM_CONTEXTS-1:0]       cfg_release = '0;
  logic [NUM_CONTEXTS*2-1:0]     ctx_state;
  logic [NUM_ERRORS-1:0]         event_error;

  stpb_port #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .sas_rx_data           (sas_rx_data),
    .sas_rx_sof            (sas_rx_sof),
    .sas_rx_eof            (sas_rx_eof),
    .sas_rx_err            (sas_rx_err),
    .sas_rx_valid          (sas_rx_valid),
    .sas_rx_ready          (sas_rx_ready),
    .sas_open_req          (open_req),
    .sas_open_addr         (open_addr),
    .sas_open_ack          (open_ack),
    .sas_open_accept       (open_accept),
    .sas_close             (close),
    .sas_tx_data           (sas_tx_data),
    .sas_tx_addr           (sas_tx_addr),
    .sas_tx_sof            (sas_tx_sof),
    .sas_tx_eof            (sas_tx_eof),
    .sas_tx_err            (sas_tx_err),
    .sas_tx_valid          (sas_tx_valid),
    .sas_tx_ready          (sas_tx_ready),
    .sata_tx_data          (sata_tx_data),
    .sata_tx_sof           (sata_tx_sof),
    .sata_tx_eof           (sata_tx_eof),
    .sata_tx_err           (sata_tx_err),
    .sata_tx_valid         (sata_tx_valid),
    .sata_tx_ready         (sata_tx_ready),
    .sata_rx_data          (sata_rx_data),
    .sata_rx_sof           (sata_rx_sof),
    .sata_rx_eof           (sata_rx_eof),
    .sata_rx_err           (sata_rx_err),
    .sata_rx_valid         (sata_rx_valid),
    .sata_rx_ready         (sata_rx_ready),
    .sata_reset_req        (sata_reset_req),
    .cfg_enable            (1'b1),
    .cfg_drive_reset       (cfg_drive_reset),
    .cfg_release           (cfg_release),
    .stat_drive_ready      (),
    .stat_recovery         (),
    .stat_nonqueued_active (),
    .stat_conn_open        (),
    .stat_conn_context     (),
    .stat_free_tags        (),
    .stat_ctx_addr         (),
    .stat_ctx_state        (ctx_state),
    .stat_ctx_queued       (),
    .stat_ctx_active       (),
    .event_error           (event_error),
    .event_h2d_frame       (),
    .event_d2h_frame       (),
    .event_command         ()
  );

  // counters
  int cycle = 0;
  int errors = 0;
  int unsupported_events = 0;
  int reject_lost_events = 0;
  int unexpected_events = 0;
  int serializer_commands = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && event_error[ERR_UNSUPPORTED_H2D]) unsupported_events++;
    if (rst_n && event_error[ERR_REJECT_LOST]) reject_lost_events++;
    if (rst_n && event_error[ERR_UNEXPECTED_D2H]) unexpected_events++;
    if (rst_n && u_port.cmd_valid) serializer_commands++;
  end

  // no frame here is flagged, so no frame may leave flagged
  always @(posedge clk) begin
    if (rst_n && sata_tx_err !== 1'b0) begin
      $display("ERROR cycle %0d: sata_tx_err is %b with no flagged frame", cycle, sata_tx_err);
      errors++;
    end
  end

  // frames toward the initiators, whole
  typedef struct {
    logic [63:0] addr;
    logic [31:0] dwords[$];
  } host_frame_t;

  host_frame_t host_frames[$];
  host_frame_t host_building;

  always @(posedge clk) begin
    if (rst_n && sas_tx_valid && sas_tx_ready) begin
      if (sas_tx_sof) begin
        host_building.dwords = {};
        host_building.addr = sas_tx_addr;
      end
      host_building.dwords.push_back(sas_tx_data);
      if (sas_tx_eof) host_frames.push_back(host_building);
    end
  end

  // host data toward the drive, with its latency
  typedef struct {
    logic [31:0] data;
    logic        sof;
    logic        eof;
    int          cycle;
  } dword_t;

  dword_t expected[$];
  logic   in_command = 1'b0;
  int     command_frames = 0;
  int     command_cycle = -1;
  int     data_cycle = -1;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     section_out = 0;
  int     first_out = -1;
  int     last_out = -1;

  always @(posedge clk) begin
    if (rst_n && sata_tx_valid && sata_tx_ready) begin
      if (sata_tx_sof && sata_tx_data == 32'h00EC_8027) begin
        in_command = 1'b1;
        command_frames++;
        command_cycle = cycle;
      end
      if (in_command) begin
        if (sata_tx_eof) in_command = 1'b0;
      end else if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected dword %h on sata_tx", cycle, sata_tx_data);
        errors++;
      end else begin
        dword_t head;
        head = expected.pop_front();
        if (sata_tx_data !== head.data || sata_tx_sof !== head.sof || sata_tx_eof !== head.eof) begin
          $display("ERROR cycle %0d: got %h sof %b eof %b, expected %h sof %b eof %b",
                   cycle, sata_tx_data, sata_tx_sof, sata_tx_eof, head.data, head.sof, head.eof);
          errors++;
        end
        if (head.cycle >= 0) begin
          if (cycle - head.cycle < latency_min) latency_min = cycle - head.cycle;
          if (cycle - head.cycle > latency_max) latency_max = cycle - head.cycle;
        end
        data_cycle = cycle;
        section_out++;
        if (first_out < 0) first_out = cycle;
        last_out = cycle;
      end
    end
  end

  // issue attempts while the write phase holds the serializer
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && u_port.write_phase_busy) busy_cycles++;
  end

  function automatic logic [31:0] setup_to(input int itag);
    return {27'd0, 5'(itag)};
  endfunction

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic section(input string title);
    $display("port: %s", title);
    latency_min = 1000;
    latency_max = 0;
    section_out = 0;
    first_out = -1;
    last_out = -1;
  endtask

  // inputs change one nanosecond after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic settle();
    repeat (30) step();
  endtask

  // initiator side
  task automatic host_send(input logic [31:0] data, input logic sof, input logic eof, output int accepted);
    sas_rx_data = data;
    sas_rx_sof = sof;
    sas_rx_eof = eof;
    sas_rx_valid = 1'b1;
    forever begin
      logic ready;
      ready = sas_rx_ready;
      @(posedge clk);
      if (ready) break;
      #1;
    end
    #1;
    accepted = cycle - 1;
    sas_rx_valid = 1'b0;
  endtask

  task automatic host_data(input int payload, input logic passes, input logic measured);
    int accepted;
    logic [31:0] dword;
    dword_t item;
    for (int index = 0; index <= payload; index++) begin
      dword = (index == 0) ? 32'h0000_0046 : $urandom();
      host_send(dword, index == 0, index == payload, accepted);
      if (passes) begin
        item.data = dword;
        item.sof = index == 0;
        item.eof = index == payload;
        item.cycle = measured ? accepted : -1;
        expected.push_back(item);
      end
    end
  endtask

  task automatic host_command(input int tag);
    int accepted;
    host_send(32'h0060_8027, 1'b1, 1'b0, accepted);
    host_send(32'h0000_0000, 1'b0, 1'b0, accepted);
    host_send(32'h0000_0000, 1'b0, 1'b0, accepted);
    host_send(32'(tag) << 3, 1'b0, 1'b0, accepted);
    host_send(32'h0000_0000, 1'b0, 1'b1, accepted);
  endtask

  task automatic host_log(input logic [7:0] command);
    int accepted;
    host_send({8'h00, command, 16'h8027}, 1'b1, 1'b0, accepted);
    host_send(32'h0000_0010, 1'b0, 1'b0, accepted);
    host_send(32'h0000_0000, 1'b0, 1'b0, accepted);
    host_send(32'h0000_0001, 1'b0, 1'b0, accepted);
    host_send(32'h0000_0000, 1'b0, 1'b1, accepted);
  endtask

  task automatic open_connection(input logic [63:0] addr, input int want_ctx);
    open_req = 1'b1;
    open_addr = addr;
    forever begin
      step();
      if (open_ack) break;
    end
    if (!open_accept || u_port.conn_ctx != 3'(want_ctx)) fail($sformatf("open of %h not accepted on context %0d", addr, want_ctx));
    step();
    open_req = 1'b0;
  endtask

  task automatic release_context(input int ctx);
    cfg_release = '0;
    cfg_release[ctx] = 1'b1;
    step();
    cfg_release = '0;
  endtask

  task automatic drive_reset();
    cfg_drive_reset = 1'b1;
    step();
    cfg_drive_reset = 1'b0;
  endtask

  // drive side
  task automatic drive_send(input logic [31:0] data, input logic sof, input logic eof);
    sata_rx_data = data;
    sata_rx_sof = sof;
    sata_rx_eof = eof;
    sata_rx_err = 1'b0;
    sata_rx_valid = 1'b1;
    forever begin
      logic ready;
      ready = sata_rx_ready;
      @(posedge clk);
      if (ready) break;
      #1;
    end
    #1;
    sata_rx_valid = 1'b0;
  endtask

  task automatic drive_frame(input logic [31:0] words[$]);
    for (int index = 0; index < words.size(); index++) begin
      drive_send(words[index], index == 0, index == words.size() - 1);
    end
  endtask

  task automatic signature();
    logic [31:0] words[$];
    repeat (5) step();
    words = {32'h0050_0034, 32'd1, 32'd0, 32'd1, 32'd0};
    drive_frame(words);
    repeat (3) step();
    if (u_port.u_ncq.wait_signature) fail("signature not taken");
  endtask

  // write DMA Setup; the port must hold the serializer from dword 0 on
  task automatic write_setup(input int tag, input int bytes);
    logic [31:0] words[$];
    words = {32'h0000_0041, setup_to(tag), 32'd0, 32'd0, 32'd0, 32'(bytes), 32'd0};
    drive_send(words[0], 1'b1, 1'b0);
    if (!u_port.write_phase_busy) fail("no write phase hold at the DMA Setup's dword 0");
    for (int index = 1; index < 7; index++) begin
      drive_send(words[index], 1'b0, index == 6);
    end
  endtask

  task automatic allocate(input int tag, input int ctx, input int itag);
    u_port.u_ncq.bench_alloc = 1'b1;
    u_port.u_ncq.bench_alloc_tag = 5'(tag);
    u_port.u_ncq.bench_alloc_ctx = 3'(ctx);
    u_port.u_ncq.bench_alloc_itag = 5'(itag);
    step();
    u_port.u_ncq.bench_alloc = 1'b0;
  endtask

  // wait for the next frame toward the initiators and check it
  task automatic expect_host_frame(input logic [63:0] addr, input logic [31:0] words[$]);
    int waited;
    host_frame_t frame;
    waited = 0;
    while (host_frames.size() == 0 && waited < 200) begin
      step();
      waited++;
    end
    if (host_frames.size() == 0) begin
      fail("no frame toward the initiators");
      return;
    end
    frame = host_frames.pop_front();
    if (frame.addr !== addr || frame.dwords != words) begin
      fail($sformatf("frame to %h of %0d dwords (%h), expected to %h of %0d dwords (%h)",
                     frame.addr, frame.dwords.size(), frame.dwords[0], addr, words.size(), words[0]));
    end
  endtask

  task automatic check_state(input int ctx, input logic [1:0] state, input string when);
    if (ctx_state[ctx*2 +: 2] !== state) fail($sformatf("context %0d in state %0d %s, expected %0d", ctx, ctx_state[ctx*2 +: 2], when, state));
  endtask

  task automatic check_count(input string name, input int count, input int want);
    if (count != want) fail($sformatf("%0d %s, expected %0d", count, name, want));
  endtask

  int          resets;
  int          unsupported;
  logic [31:0] setup_words[$];

  // log page kept from the drive, and the answer built from it
  logic [31:0] log_kept[5] = '{32'h8400_0006, 32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888};

  function automatic void log_answer_data(input logic [7:0] first_byte, output logic [31:0] words[$]);
    logic [7:0] sum;
    sum = 8'd0;
    words = {32'h0000_0046};
    for (int payload = 0; payload < 127; payload++) begin
      logic [31:0] dword;
      dword = (payload == 0) ? {log_kept[0][31:8], first_byte} : (payload < 5) ? log_kept[payload] : 32'd0;
      sum += dword[7:0] + dword[15:8] + dword[23:16] + dword[31:24];
      words.push_back(dword);
    end
    words.push_back({8'd0 - sum, 24'd0});
  endfunction

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (5) step();
    signature();

    section("Data FIS with no write data phase is dropped");
    open_connection(ADDR_A, 0);
    host_data(10, 1'b0, 1'b0);
    settle();
    check_count("UNSUPPORTED_H2D events", unsupported_events, 1);

    section("write DMA Setup of 402 bytes opens a phase of 101 dwords for context 0");
    allocate(3, 0, 5);
    write_setup(3, 402);
    u_port.u_ncq.bench_command = 1'b1;
    setup_words = {32'h0000_0041, setup_to(5), 32'd0, 32'd0, 32'd0, 32'd402, 32'd0};
    expect_host_frame(ADDR_A, setup_words);
    step();
    if (!u_port.phase_open || u_port.phase_ctx != 3'd0) fail("phase not open for context 0 after its DMA Setup was sent");
    host_data(60, 1'b1, 1'b1);
    settle();
    if (!u_port.phase_open) fail("phase closed before its length");

    section("Data FIS from context 1 during the phase is dropped");
    open_connection(ADDR_B, 1);
    host_data(8, 1'b0, 1'b0);
    settle();
    check_count("UNSUPPORTED_H2D events", unsupported_events, 2);

    section("the owner sends the last 41 dwords, the phase closes, then the command goes");
    open_connection(ADDR_A, 0);
    host_data(41, 1'b1, 1'b1);
    settle();
    if (u_port.phase_open || u_port.write_phase_busy) fail("phase still open after its length");
    $display("port:   latency %0d to %0d cycles from sas_rx to sata_tx", latency_min, latency_max);
    if (latency_min != 6 || latency_max != 6) fail("Data FIS latency is not 6 cycles");
    check_count("command frames", command_frames, 1);
    if (command_cycle <= data_cycle) fail("the command was sent before the phase's data");
    check_count("serializer issues while the phase was busy", u_port.u_ncq.busy_issues, 0);
    host_data(5, 1'b0, 1'b0);
    settle();
    check_count("UNSUPPORTED_H2D events", unsupported_events, 3);

    section("a write DMA Setup staged before a drive reset opens nothing");
    sas_tx_ready = 1'b0;
    write_setup(3, 40);
    settle();
    if (!u_port.u_write_phase.pending_valid || !u_port.write_phase_busy) fail("no pending phase for the staged DMA Setup");
    drive_reset();
    repeat (3) step();
    if (u_port.u_write_phase.pending_valid || u_port.write_phase_busy) fail("the drive reset left the pending phase");
    signature();
    sas_tx_ready = 1'b1;
    setup_words = {32'h0000_0041, setup_to(5), 32'd0, 32'd0, 32'd0, 32'd40, 32'd0};
    expect_host_frame(ADDR_A, setup_words);
    settle();
    if (u_port.phase_open || u_port.write_phase_busy) fail("the staged DMA Setup opened a phase after the reset");
    host_data(10, 1'b0, 1'b0);
    settle();
    check_count("UNSUPPORTED_H2D events", unsupported_events, 4);

    section("a drive reset drops the Data FIS that have not started on sata_tx");
    allocate(3, 0, 5);
    write_setup(3, 4000);
    setup_words = {32'h0000_0041, setup_to(5), 32'd0, 32'd0, 32'd0, 32'd4000, 32'd0};
    expect_host_frame(ADDR_A, setup_words);
    step();
    sata_tx_ready = 1'b0;
    host_data(20, 1'b1, 1'b0);
    host_data(20, 1'b0, 1'b0);
    host_data(20, 1'b0, 1'b0);
    settle();
    if (!sata_tx_valid || !sata_tx_sof) fail("the first Data FIS has not started on sata_tx");
    drive_reset();
    settle();
    sata_tx_ready = 1'b1;
    signature();
    settle();
    settle();
    if (u_port.phase_open || u_port.write_phase_busy || u_port.h2d_rd_valid) begin
      fail($sformatf("phase %b, hold %b or buffered data %b left after the reset", u_port.phase_open,
                     u_port.write_phase_busy, u_port.h2d_rd_valid));
    end
    check_count("dwords sent of the started frame", section_out, 21);

    // The PIO Setup has reached sas_tx's output register before the
    // release, so it is sent; the Data FIS behind it is discarded.
    section("a release waits for the context's frames in the drive-to-host buffer, and discards them");
    u_port.u_ncq.bench_nonqueued = 1'b1;
    u_port.u_ncq.bench_nonqueued_ctx = 3'd0;
    sas_tx_ready = 1'b0;
    setup_words = {32'h0000_205F, 32'd0, 32'd0, 32'd0, 32'd0};
    drive_frame(setup_words);
    setup_words = {32'h0000_0046, 32'd1, 32'd2, 32'd3};
    drive_frame(setup_words);
    settle();
    if (!(sas_tx_valid && sas_tx_sof && sas_tx_addr == ADDR_A)) fail("the PIO Setup is not shown on sas_tx");
    release_context(0);
    if (sas_tx_valid) fail("the shown PIO Setup was not withdrawn at the release edge");
    check_state(0, CTX_RELEASING, "with two frames buffered");
    u_port.u_ncq.bench_nonqueued = 1'b0;
    settle();
    check_state(0, CTX_FREE, "once its frames were discarded, with sas_tx held");
    sas_tx_ready = 1'b1;
    settle();
    check_count("frames sent for the released context", host_frames.size(), 0);

    section("a release drops its waiting reject answers");
    sas_tx_ready = 1'b0;
    u_port.u_ncq.bench_reject = 1'b1;
    open_connection(ADDR_B, 1);
    host_command(4);
    open_connection(ADDR_A, 0);
    host_command(7);
    host_command(9);
    repeat (2) step();
    u_port.u_ncq.bench_reject = 1'b0;
    repeat (5) step();
    check_count("reject answers waiting", int'(u_port.u_sas_tx.reject_count), 3);
    release_context(0);

    // Release context 0 three more times, so that its generation wraps
    // and only the release itself can have dropped the answers.
    for (int again = 0; again < 3; again++) begin
      open_connection(ADDR_A, 0);
      release_context(0);
    end
    open_connection(ADDR_A, 0);
    sas_tx_ready = 1'b1;
    setup_words = {REJECT_DWORD0, 32'd0, 32'd0, 32'd4 << 3, 32'd0};
    expect_host_frame(ADDR_B, setup_words);
    settle();
    check_count("reject answers sent after the release", host_frames.size(), 0);
    check_count("REJECT_LOST events", reject_lost_events, 0);

    section("a frame that enters at the release edge keeps the context releasing until it is discarded");
    u_port.u_ncq.bench_nonqueued = 1'b1;
    u_port.u_ncq.bench_nonqueued_ctx = 3'd0;
    sas_tx_ready = 1'b0;
    fork
      begin
        setup_words = {32'h0000_205F, 32'd0, 32'd0, 32'd0, 32'd0};
        drive_frame(setup_words);
      end
      begin
        while (!u_port.frame_enter) step();
        release_context(0);
        check_state(0, CTX_RELEASING, "with a frame that entered at the release edge");
      end
    join
    u_port.u_ncq.bench_nonqueued = 1'b0;
    settle();
    check_state(0, CTX_FREE, "once that frame was discarded");
    sas_tx_ready = 1'b1;
    settle();
    check_count("frames sent for the released context", host_frames.size(), 0);
    open_connection(ADDR_A, 0);

    section("closing the phase owner's connection starts a drive reset");
    allocate(3, 0, 5);
    write_setup(3, 400);
    setup_words = {32'h0000_0041, setup_to(5), 32'd0, 32'd0, 32'd0, 32'd400, 32'd0};
    expect_host_frame(ADDR_A, setup_words);
    step();
    if (!u_port.phase_open) fail("phase not open");
    resets = u_port.u_ncq.reset_requests;
    close = 1'b1;
    step();
    close = 1'b0;
    settle();
    check_count("drive resets", u_port.u_ncq.reset_requests, resets + 1);
    if (u_port.phase_open || u_port.write_phase_busy) fail("phase still open after the owner's release");
    check_state(0, CTX_FREE, "after the close");
    signature();

    section("a write DMA Setup for a free context is dropped and resets the drive");
    allocate(9, 3, 2);
    resets = u_port.u_ncq.reset_requests;
    write_setup(9, 64);
    settle();
    check_count("drive resets", u_port.u_ncq.reset_requests, resets + 1);
    check_count("frames sent", host_frames.size(), 0);
    if (u_port.u_write_phase.pending_valid || u_port.write_phase_busy) fail("pending phase for a free context");
    signature();

    section("a drive reset answers the aborted non-queued command");
    open_connection(ADDR_A, 0);
    u_port.u_ncq.bench_nonqueued = 1'b1;
    u_port.u_ncq.bench_nonqueued_ctx = 3'd0;
    drive_reset();
    setup_words = {REJECT_DWORD0, 32'd0, 32'd0, 32'd0, 32'd0};
    expect_host_frame(ADDR_A, setup_words);
    signature();

    section("a full reject queue drops the fifth answer");
    sas_tx_ready = 1'b0;
    u_port.u_ncq.bench_reject = 1'b1;
    for (int tag = 10; tag < 15; tag++) begin
      host_command(tag);
    end
    repeat (2) step();
    u_port.u_ncq.bench_reject = 1'b0;
    repeat (5) step();
    check_count("REJECT_LOST events", reject_lost_events, 1);
    sas_tx_ready = 1'b1;
    for (int tag = 10; tag < 14; tag++) begin
      setup_words = {REJECT_DWORD0, 32'd0, 32'd0, 32'(tag) << 3, 32'd0};
      expect_host_frame(ADDR_A, setup_words);
    end
    settle();

    section("recovery keeps the log page and consumes the clean-up SDB");
    allocate(6, 0, 13);
    u_port.u_ncq.bench_recovery = 1'b1;
    u_port.u_ncq.bench_log_wait = 1'b1;
    repeat (2) step();
    unsupported = unexpected_events;
    setup_words = {32'h0000_405F, 32'd0, 32'd0, 32'd0, 32'h0000_0200};
    drive_frame(setup_words);
    setup_words = {32'h0000_0046, log_kept[0], log_kept[1], log_kept[2], log_kept[3], log_kept[4]};
    for (int payload = 5; payload < 128; payload++) setup_words.push_back($urandom());
    drive_frame(setup_words);
    u_port.u_ncq.bench_log_wait = 1'b0;
    setup_words = {32'h0000_0046, 32'hDEAD_0001, 32'hDEAD_0002, 32'hDEAD_0003, 32'hDEAD_0004, 32'hDEAD_0005};
    drive_frame(setup_words);
    setup_words = {32'h0000_00A1, 32'hFFFF_FFFF};
    drive_frame(setup_words);
    setup_words = {32'h0001_00A1, 32'h0000_0040};
    drive_frame(setup_words);
    settle();
    check_count("clean-up SDBs", u_port.u_ncq.cleanups, 1);
    check_count("UNEXPECTED_D2H events", unexpected_events - unsupported, 2);
    check_count("frames toward the initiators", host_frames.size(), 0);
    if (u_port.log_payload != {log_kept[4], log_kept[3], log_kept[2], log_kept[1], log_kept[0]}) begin
      fail($sformatf("kept log payload %h", u_port.log_payload));
    end

    section("the error answer names the owner of the failed tag");
    u_port.u_ncq.bench_gen_dword0 = 32'h8441_40A1;
    u_port.u_ncq.bench_gen_mask = 32'h0000_0040;
    u_port.u_ncq.bench_gen = 1'b1;
    setup_words = {32'h8441_40A1, 32'h0000_2000};
    expect_host_frame(ADDR_A, setup_words);
    u_port.u_ncq.bench_recovery = 1'b0;
    settle();

    section("READ LOG EXT of page 10h is answered by the port with the owner's tag");
    unsupported = serializer_commands;
    host_log(CMD_READ_LOG_EXT);
    setup_words = {32'h0058_605F, 32'd0, 32'd0, 32'h5000_0001, 32'h0000_0200};
    expect_host_frame(ADDR_A, setup_words);
    log_answer_data(8'h0D, setup_words);
    expect_host_frame(ADDR_A, setup_words);

    section("READ LOG DMA EXT from another initiator reads NQ = 1");
    open_connection(ADDR_B, 1);
    host_log(CMD_READ_LOG_DMA);
    log_answer_data(8'h80, setup_words);
    expect_host_frame(ADDR_B, setup_words);
    setup_words = {32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0};
    expect_host_frame(ADDR_B, setup_words);

    section("a second request before the answer is sent gets no answer of its own");
    sas_tx_ready = 1'b0;
    open_connection(ADDR_A, 0);
    host_log(CMD_READ_LOG_EXT);
    host_log(CMD_READ_LOG_DMA);
    settle();
    sas_tx_ready = 1'b1;
    setup_words = {32'h0058_605F, 32'd0, 32'd0, 32'h5000_0001, 32'h0000_0200};
    expect_host_frame(ADDR_A, setup_words);
    log_answer_data(8'h0D, setup_words);
    expect_host_frame(ADDR_A, setup_words);
    settle();
    check_count("frames after the single answer", host_frames.size(), 0);

    // The answer to B holds sas_tx while the answer to A waits behind it.
    section("a release drops the waiting answer and the owner record");
    sas_tx_ready = 1'b0;
    open_connection(ADDR_B, 1);
    host_log(CMD_READ_LOG_DMA);
    open_connection(ADDR_A, 0);
    host_log(CMD_READ_LOG_EXT);
    settle();
    release_context(0);
    sas_tx_ready = 1'b1;
    log_answer_data(8'h80, setup_words);
    expect_host_frame(ADDR_B, setup_words);
    setup_words = {32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0};
    expect_host_frame(ADDR_B, setup_words);
    settle();
    check_count("answers sent after the release", host_frames.size(), 0);
    open_connection(ADDR_A, 0);
    host_log(CMD_READ_LOG_EXT);
    setup_words = {32'h0058_605F, 32'd0, 32'd0, 32'h5000_0001, 32'h0000_0200};
    expect_host_frame(ADDR_A, setup_words);
    log_answer_data(8'h80, setup_words);
    expect_host_frame(ADDR_A, setup_words);
    check_count("log requests passed to the serializer", serializer_commands - unsupported, 0);
    settle();

    section("one phase of 20,000 dwords, ten back-to-back Data FIS of 2,000 dwords");
    allocate(3, 0, 5);
    write_setup(3, 80000);
    setup_words = {32'h0000_0041, setup_to(5), 32'd0, 32'd0, 32'd0, 32'd80000, 32'd0};
    expect_host_frame(ADDR_A, setup_words);
    step();
    section("the ten Data FIS");
    for (int frame = 0; frame < 10; frame++) begin
      host_data(2000, 1'b1, 1'b1);
    end
    settle();
    $display("port:   %0d dwords in %0d cycles, latency %0d to %0d cycles", section_out, last_out - first_out + 1,
             latency_min, latency_max);
    if (section_out != 20010 || last_out - first_out + 1 != section_out) fail("the stream had idle cycles");
    if (latency_min != 6 || latency_max != 6) fail("Data FIS latency is not 6 cycles");
    if (u_port.phase_open || u_port.write_phase_busy) fail("phase still open after 20,000 dwords");

    // counts settle
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (ctx_state[ctx*2 +: 2] == CTX_RELEASING) fail($sformatf("context %0d still releasing", ctx));
    end
    if (u_port.u_affil.g_ctx[0].buffered != 0 || u_port.u_affil.g_ctx[1].buffered != 0) fail("frame counts not back to zero");
    if (expected.size() != 0) fail($sformatf("%0d dwords not received on sata_tx", expected.size()));
    if (host_frames.size() != 0) fail($sformatf("%0d unexpected frames toward the initiators", host_frames.size()));
    $display("port: write phase busy for %0d cycles in all", busy_cycles);
    if (errors == 0) begin
      $display("UNIT PASS port phase");
    end else begin
      $display("UNIT FAIL port phase: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL port phase: watchdog");
    $finish;
  end

endmodule
