// NCQ error recovery log phase testbench

`timescale 1ns/1ps

module stpb_recovery_log_tb;
  import stpb_pkg::*;

  parameter int NUM_CONTEXTS = 3;

  localparam int LAST_CTX = NUM_CONTEXTS - 1;
  localparam int COPY_WAIT_CYCLES = 16;

  // frames of the drive
  localparam logic [31:0] DATA_DWORD0      = {24'd0, FIS_DATA};
  localparam logic [31:0] SIGNATURE_DWORD0 = 32'h0150_0034;
  localparam logic [31:0] ACCEPT_DWORD0    = 32'h0040_0034;
  localparam logic [31:0] DONE_DWORD0      = 32'h0040_40A1;
  localparam logic [31:0] CLEANUP_DWORD0   = 32'h0050_40A1;
  localparam logic [31:0] PIO_IN_DWORD0    = 32'h0050_205F;
  localparam logic [31:0] DMA_IN_DWORD0    = 32'h0000_2041;
  localparam logic [31:0] LOG_READ_DWORD0  = 32'h002F_8027;
  localparam logic [63:0] ADDRESS_BASE     = 64'h5000_C500_0000_0B00;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.6665 clk = ~clk;

  // initiator side
  logic [31:0] sas_rx_data = '0;
  logic        sas_rx_sof = 1'b0;
  logic        sas_rx_eof = 1'b0;
  logic        sas_rx_valid = 1'b0;
  logic        sas_rx_ready;
  logic        open_req = 1'b0;
  logic [63:0] open_addr = '0;
  logic        open_ack;
  logic        open_accept;
  logic [31:0] sas_tx_data;
  logic [63:0] sas_tx_addr;
  logic        sas_tx_sof;
  logic        sas_tx_eof;
  logic        sas_tx_err;
  logic        sas_tx_valid;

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
  logic                  drive_reset = 1'b0;
  logic                  drive_ready;
  logic                  recovery;
  logic                  conn_open;
  logic [2:0]            conn_ctx;
  logic [NUM_ERRORS-1:0] event_error;

  stpb_port #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .sas_rx_data           (sas_rx_data),
    .sas_rx_sof            (sas_rx_sof),
    .sas_rx_eof            (sas_rx_eof),
    .sas_rx_err            (1'b0),
    .sas_rx_valid          (sas_rx_valid),
    .sas_rx_ready          (sas_rx_ready),
    .sas_open_req          (open_req),
    .sas_open_addr         (open_addr),
    .sas_open_ack          (open_ack),
    .sas_open_accept       (open_accept),
    .sas_close             (1'b0),
    .sas_tx_data           (sas_tx_data),
    .sas_tx_addr           (sas_tx_addr),
    .sas_tx_sof            (sas_tx_sof),
    .sas_tx_eof            (sas_tx_eof),
    .sas_tx_err            (sas_tx_err),
    .sas_tx_valid          (sas_tx_valid),
    .sas_tx_ready          (1'b1),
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
    .cfg_drive_reset       (drive_reset),
    .cfg_release           ('0),
    .stat_drive_ready      (drive_ready),
    .stat_recovery         (recovery),
    .stat_nonqueued_active (),
    .stat_conn_open        (conn_open),
    .stat_conn_context     (conn_ctx),
    .stat_free_tags        (),
    .stat_ctx_addr         (),
    .stat_ctx_state        (),
    .stat_ctx_queued       (),
    .stat_ctx_active       (),
    .event_error           (event_error),
    .event_h2d_frame       (),
    .event_d2h_frame       (),
    .event_command         ()
  );

  int    cycle = 0;
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "setup";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    errors++;
  endtask

  // progress of a case that has seen no error since it started
  task automatic progress(input string message);
    if (errors == case_errors) $display("%s: %s", case_name, message);
  endtask

  function automatic logic [63:0] address_of(input int ctx);
    return ADDRESS_BASE + 64'(ctx);
  endfunction

  function automatic int context_of(input logic [63:0] address);
    return int'(address - ADDRESS_BASE);
  endfunction

  // error events
  int unexpected_events = 0;
  int frame_error_events = 0;

  always @(posedge clk) begin
    if (rst_n && event_error[ERR_UNEXPECTED_D2H]) unexpected_events++;
    if (rst_n && event_error[ERR_DRIVE_FRAME_ERROR]) frame_error_events++;
  end

  // frames toward the initiators
  typedef struct {
    int          ctx;
    logic [31:0] dwords[$];
  } host_frame_t;

  host_frame_t host_frames[$];
  host_frame_t host_building;

  always @(posedge clk) begin
    if (rst_n && sas_tx_valid) begin
      if (sas_tx_sof) begin
        host_building.dwords = {};
        host_building.ctx = context_of(sas_tx_addr);
      end
      host_building.dwords.push_back(sas_tx_data);
      if (sas_tx_eof) host_frames.push_back(host_building);
    end
  end

  // commands toward the drive: drive tag, owner and initiator tag
  typedef struct {
    int tag;
    int ctx;
    int itag;
  } command_t;

  command_t    commands[$];
  logic [31:0] command_words[$];
  int          log_reads_sent = 0;
  int          tag_of[NUM_CONTEXTS][QUEUE_DEPTH];

  always @(posedge clk) begin
    if (rst_n && sata_tx_valid && sata_tx_ready) begin
      if (sata_tx_sof) command_words = {};
      command_words.push_back(sata_tx_data);
      if (sata_tx_eof) begin
        if (command_words[0] == LOG_READ_DWORD0) begin
          log_reads_sent++;
        end else if (command_words[0][23:16] == CMD_READ_FPDMA) begin
          command_t command;
          command.tag = int'(command_words[3][7:3]);
          command.ctx = int'(command_words[1][15:8]);
          command.itag = int'(command_words[1][7:0]);
          commands.push_back(command);
        end
      end
    end
  end

  // drive reset requests, and the cycle of the error answer's split
  int reset_requests = 0;
  int reset_cycle = -1;
  int error_split_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && sata_reset_req) begin
      reset_requests++;
      reset_cycle = cycle;
    end
    if (rst_n && u_port.error_split) error_split_cycle = cycle;
  end

  // inputs change one nanosecond after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic host_send(input logic [31:0] data, input logic sof, input logic eof);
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
    sas_rx_valid = 1'b0;
  endtask

  task automatic host_frame(input logic [31:0] words[$]);
    for (int index = 0; index < words.size(); index++) begin
      host_send(words[index], index == 0, index == words.size() - 1);
    end
  endtask

  // Initiator c holds context c, since start_case opens them in order.
  task automatic open_connection(input int ctx);
    open_req = 1'b1;
    open_addr = address_of(ctx);
    forever begin
      step();
      if (open_ack) break;
    end
    if (!open_accept) fail($sformatf("open of context %0d not accepted", ctx));
    step();
    open_req = 1'b0;
    step();
    if (!conn_open || conn_ctx != 3'(ctx)) fail($sformatf("initiator %0d open on context %0d", ctx, conn_ctx));
  endtask

  // READ FPDMA QUEUED, with the owner and initiator tag in the LBA
  task automatic host_command(input int ctx, input int itag);
    logic [31:0] words[$];
    logic [31:0] lba;
    lba = {16'h0100, 8'(ctx), 8'(itag)};
    open_connection(ctx);
    words = {32'h0060_8027, lba, 32'd0, 32'(itag) << 3, 32'd0};
    host_frame(words);
  endtask

  // Calls back to back keep valid high at every edge.
  task automatic drive_send(input logic [31:0] data, input logic sof, input logic eof, input logic err);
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
    sata_rx_valid = 1'b0;
    sata_rx_err = 1'b0;
  endtask

  // Returns in the cycle after the one in which the last dword was taken.
  task automatic drive_frame(input logic [31:0] words[$], input logic flagged = 1'b0);
    for (int index = 0; index < words.size(); index++) begin
      drive_send(words[index], index == 0, index == words.size() - 1, flagged && index == words.size() - 1);
    end
  endtask

  function automatic void pio_setup(ref logic [31:0] words[$]);
    words = {PIO_IN_DWORD0, 32'd0, 32'd0, 32'h5000_0001, 32'h0000_0200};
  endfunction

  function automatic void cleanup_sdb(ref logic [31:0] words[$]);
    words = {CLEANUP_DWORD0, 32'hFFFF_FFFF};
  endfunction

  // NCQ error log page of 512 bytes, or a short Data FIS of `payload` dwords
  function automatic void log_page(ref logic [31:0] words[$], input int tag, input logic nq, input logic [7:0] error,
                                   input int payload = 128);
    logic [31:0] first;
    first = {error, 8'h51, 8'h00, nq, 2'b00, 5'(tag)};
    words = {DATA_DWORD0, first};
    for (int dword = 1; dword < payload; dword++) words.push_back(32'(dword) * 32'h0101_0101);
  endfunction

  // wait until every stream has been idle for a while
  task automatic settle(input int calm = 40);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < calm && waited < 5000) begin
      step();
      waited++;
      quiet = (sas_tx_valid || sata_tx_valid || sata_rx_valid || sas_rx_valid) ? 0 : quiet + 1;
    end
    if (waited >= 5000) fail("port did not settle");
  endtask

  task automatic signature();
    logic [31:0] words[$];
    words = {SIGNATURE_DWORD0, 32'd1, 32'd0, 32'd1, 32'd0};
    drive_frame(words);
    repeat (3) step();
    if (!drive_ready) fail("signature not taken");
  endtask

  // Core reset, then the drive's signature. Every case starts here.
  task automatic start_case(input string name);
    case_name = name;
    case_errors = errors;
    rst_n = 1'b0;
    sata_tx_ready = 1'b1;
    drive_reset = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (5) step();
    signature();
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) open_connection(ctx);
    settle();
    host_frames = {};
    commands = {};
    unexpected_events = 0;
    frame_error_events = 0;
    error_split_cycle = -1;
  endtask

  // The drive takes `count` queued commands, each with a Register D2H.
  task automatic accept_commands(input int count);
    int waited;
    waited = 0;
    while (count > 0 && waited < 3000) begin
      if (commands.size() == 0) begin
        step();
        waited++;
      end else begin
        command_t    command;
        logic [31:0] words[$];
        command = commands.pop_front();
        if (command.ctx < NUM_CONTEXTS && command.itag < QUEUE_DEPTH) begin
          tag_of[command.ctx][command.itag] = command.tag;
        end
        words = {ACCEPT_DWORD0, 32'd0, 32'd0, 32'd0, 32'd0};
        drive_frame(words);
        count--;
      end
    end
    if (count > 0) fail($sformatf("%0d commands never reached the drive", count));
  endtask

  // Context 0 has initiator tags 0 and 1 at the drive, context 1 tag 0,
  // and the last context tag 0.
  task automatic queue_commands();
    fork
      begin
        host_command(0, 0);
        host_command(0, 1);
        host_command(1, 0);
        host_command(LAST_CTX, 0);
      end
      accept_commands(4);
    join
    settle();
  endtask

  // SDB with ERR, then READ LOG EXT from the port
  task automatic ncq_error(input logic [7:0] error, input logic wait_log_read = 1'b1);
    logic [31:0] words[$];
    int          sent;
    int          waited;
    logic [31:0] status;
    sent = log_reads_sent;
    waited = 0;
    status = {error, 8'h41, 8'h40, FIS_SDB};
    words = {status, 32'd0};
    drive_frame(words);
    while (wait_log_read && log_reads_sent == sent && waited < 200) begin
      step();
      waited++;
    end
    if (wait_log_read && log_reads_sent == sent) fail("no READ LOG EXT after the NCQ error");
  endtask

  // READ LOG EXT of page 10h from a context: byte 0 of the page's payload
  task automatic read_log(input int ctx, output logic [7:0] first_byte);
    logic [31:0] words[$];
    int          from;
    int          waited;
    bit          found;
    from = host_frames.size();
    words = {LOG_READ_DWORD0, 32'h0000_0010, 32'd0, 32'h0000_0001, 32'd0};
    open_connection(ctx);
    host_frame(words);
    first_byte = 8'hXX;
    found = 1'b0;
    waited = 0;
    while (!found && waited < 2000) begin
      step();
      waited++;
      for (int index = from; index < host_frames.size(); index++) begin
        if (host_frames[index].ctx == ctx && host_frames[index].dwords[0][7:0] == FIS_DATA
            && host_frames[index].dwords.size() == 129) begin
          first_byte = host_frames[index].dwords[1][7:0];
          found = 1'b1;
        end
      end
    end
    if (!found) fail($sformatf("no log page answer for context %0d", ctx));
  endtask

  // Every used context reads the page. `owner` must see `owner_byte`,
  // the others 80h.
  task automatic check_logs(input int owner, input logic [7:0] owner_byte, input string when);
    int used[3];
    used = '{0, 1, LAST_CTX};
    foreach (used[n]) begin
      logic [7:0] first_byte;
      logic [7:0] expected;
      read_log(used[n], first_byte);
      expected = used[n] == owner ? owner_byte : 8'h80;
      if (first_byte !== expected) begin
        fail($sformatf("%s: context %0d log byte 0 %h, expected %h", when, used[n], first_byte, expected));
      end
    end
    settle();
  endtask

  // The error answer (an SDB other than the abort) sent since frame `from`
  task automatic check_error_sdb(input int from, input int ctx, input logic [31:0] dword0, input logic [31:0] tags,
                                 input string when);
    int seen;
    seen = 0;
    for (int index = from; index < host_frames.size(); index++) begin
      host_frame_t frame;
      frame = host_frames[index];
      if (frame.dwords[0][7:0] == FIS_SDB && frame.dwords[0] != ABORT_DWORD0 && frame.dwords.size() == 2) begin
        seen++;
        if (ctx < 0) begin
          fail($sformatf("%s: error SDB %h %h to context %0d, expected none", when, frame.dwords[0], frame.dwords[1],
                         frame.ctx));
        end else if (frame.ctx != ctx || frame.dwords[0] != dword0 || frame.dwords[1] != tags) begin
          fail($sformatf("%s: error SDB %h %h to context %0d, expected %h %h to context %0d", when, frame.dwords[0],
                         frame.dwords[1], frame.ctx, dword0, tags, ctx));
        end
      end
    end
    if (ctx >= 0 && seen == 0) fail($sformatf("%s: no error SDB, expected %h %h to context %0d", when, dword0, tags, ctx));
  endtask

  // No Data FIS from the drive may reach an initiator since frame `from`.
  task automatic check_no_data(input int from, input string when);
    for (int index = from; index < host_frames.size(); index++) begin
      if (host_frames[index].dwords[0][7:0] == FIS_DATA) begin
        fail($sformatf("%s: a %0d-dword Data FIS reached context %0d", when, host_frames[index].dwords.size(),
                       host_frames[index].ctx));
      end
    end
  endtask

  task automatic check_unexpected(input int expected, input string when);
    if (unexpected_events != expected) begin
      fail($sformatf("%s: %0d UNEXPECTED_D2H events, expected %0d", when, unexpected_events, expected));
    end
  endtask

  // A drive reset after a recovery whose page named context 0's
  // tag 1. Context 0 reuses tag 1, and the reset aborts it.
  task automatic case_reset_owner();
    logic [31:0] words[$];
    logic [7:0]  first_byte;
    int          from;
    start_case("reset_owner");
    queue_commands();
    ncq_error(8'h40);
    pio_setup(words);
    drive_frame(words);
    log_page(words, tag_of[0][1], 1'b0, 8'h40);
    drive_frame(words);
    cleanup_sdb(words);
    drive_frame(words);
    settle();
    check_error_sdb(0, 0, 32'h4041_40A1, 32'h0000_0002, "recovery");
    read_log(0, first_byte);
    if (first_byte !== 8'h01) fail($sformatf("context 0 log byte 0 %h after the recovery, expected 01", first_byte));
    progress($sformatf("recovery answered, context 0 reads byte 0 = %h", first_byte));

    fork
      host_command(0, 1);
      accept_commands(1);
    join
    settle();
    from = host_frames.size();
    drive_reset = 1'b1;
    step();
    drive_reset = 1'b0;
    settle();
    signature();
    settle();
    check_error_sdb(from, -1, '0, '0, "drive reset");
    if (host_frames.size() <= from || host_frames[from].ctx != 0 || host_frames[from].dwords[0] != ABORT_DWORD0
        || host_frames[from].dwords[1] != 32'h0000_0002) begin
      fail("no abort SDB 0441_40A1 for tag 1 of context 0 after the drive reset");
    end
    check_logs(-1, 8'h80, "after the drive reset");
    progress("after the drive reset every context reads byte 0 = 80h");
  endtask

  // A drive reset at each cycle around the end of a recovery,
  // from before its error answer to after its end.
  task automatic case_reset_split();
    int split_after = 0;
    for (int delay = 1; delay <= 20; delay++) begin
      logic [31:0] words[$];
      string       when;
      string       order;
      start_case("reset_split");
      queue_commands();
      ncq_error(8'h40);
      pio_setup(words);
      drive_frame(words);
      log_page(words, tag_of[0][1], 1'b0, 8'h40);
      drive_frame(words);
      cleanup_sdb(words);
      drive_frame(words);
      repeat (delay - 1) step();
      drive_reset = 1'b1;
      step();
      drive_reset = 1'b0;
      settle();
      signature();
      settle();
      if (error_split_cycle < 0) begin
        order = "no error SDB";
      end else if (error_split_cycle > reset_cycle) begin
        order = "error SDB split after the reset request";
        split_after++;
      end else begin
        order = "error SDB split before the reset request";
      end
      when = $sformatf("drive reset %0d cycles after the clean-up SDB (%s)", delay, order);
      check_logs(-1, 8'h80, when);
      progress($sformatf("%s, every context reads byte 0 = 80h", when));
    end
    if (split_after == 0) fail("no drive reset fell between the error SDB and its split");
  endtask

  // The page flagged by the link layer, then its clean copy
  // `delay` cycles after the flagged page's last dword. Context 1's read
  // made it the data owner beforehand.
  task automatic case_log_copy();
    int delays[2];
    delays = '{1, COPY_WAIT_CYCLES};
    foreach (delays[n]) begin
      logic [31:0] words[$];
      logic [7:0]  first_byte;
      int          from;
      string       when;
      when = $sformatf("copy %0d cycles after the flagged page", delays[n]);
      start_case("log_copy");
      queue_commands();
      words = {DMA_IN_DWORD0, 32'(tag_of[1][0]), 32'd0, 32'd0, 32'd0, 32'd16, 32'd0};
      drive_frame(words);
      words = {DATA_DWORD0, 32'd1, 32'd2, 32'd3, 32'd4};
      drive_frame(words);
      words = {DONE_DWORD0, 32'h1 << tag_of[1][0]};
      drive_frame(words);
      settle();

      from = host_frames.size();
      ncq_error(8'h40);
      cleanup_sdb(words);
      drive_frame(words);
      pio_setup(words);
      drive_frame(words);
      log_page(words, tag_of[0][1], 1'b0, 8'h40);
      drive_frame(words, 1'b1);
      repeat (delays[n] - 1) step();
      drive_frame(words);
      settle();
      check_no_data(from, when);
      check_error_sdb(from, 0, 32'h4041_40A1, 32'h0000_0002, when);
      check_unexpected(0, when);
      if (frame_error_events != 1) fail($sformatf("%s: %0d DRIVE_FRAME_ERROR events, expected 1", when, frame_error_events));
      check_logs(0, 8'h01, when);
      progress($sformatf("%s taken as the page, error SDB to context 0", when));
    end
  endtask

  // The page flagged, and no copy. With the clean-up SDB in
  // already, the recovery ends after the copy wait. With the clean-up SDB
  // still due, a Data FIS one cycle beyond the wait is no copy.
  task automatic case_log_no_copy();
    logic [31:0] words[$];
    int          from;
    int          waited;
    string       when;

    when = "no copy after the clean-up SDB";
    start_case("log_no_copy");
    queue_commands();
    from = host_frames.size();
    ncq_error(8'h40);
    cleanup_sdb(words);
    drive_frame(words);
    pio_setup(words);
    drive_frame(words);
    log_page(words, tag_of[0][1], 1'b0, 8'h40);
    drive_frame(words, 1'b1);
    waited = 1;
    while (recovery && waited < 1000) begin
      step();
      waited++;
    end
    if (recovery) begin
      fail($sformatf("%s: recovery still running %0d cycles after the flagged page", when, waited));
    end else if (waited > COPY_WAIT_CYCLES + 16) begin
      fail($sformatf("%s: recovery ended %0d cycles after the flagged page, %0d allowed", when, waited,
                     COPY_WAIT_CYCLES + 16));
    end
    settle();
    check_error_sdb(from, -1, '0, '0, when);
    check_no_data(from, when);
    check_unexpected(0, when);
    check_logs(-1, 8'h80, when);
    progress($sformatf("%s, recovery ended %0d cycles after the flagged page with NQ = 1", when, waited));

    when = $sformatf("Data FIS %0d cycles after the flagged page", COPY_WAIT_CYCLES + 1);
    start_case("log_no_copy");
    queue_commands();
    from = host_frames.size();
    ncq_error(8'h40);
    pio_setup(words);
    drive_frame(words);
    log_page(words, tag_of[0][1], 1'b0, 8'h40);
    drive_frame(words, 1'b1);
    repeat (COPY_WAIT_CYCLES) step();
    drive_frame(words);
    cleanup_sdb(words);
    drive_frame(words);
    settle();
    check_error_sdb(from, -1, '0, '0, when);
    check_no_data(from, when);
    check_unexpected(1, when);
    check_logs(-1, 8'h80, when);
    progress($sformatf("%s dropped with UNEXPECTED_D2H, NQ = 1", when));
  endtask

  // Frames out of the order of the log phase. While READ LOG EXT
  // is held on sata_tx, a Data FIS and a PIO Setup; after it, two PIO
  // Setups, the page of context 1's tag, and a second Data FIS.
  task automatic case_log_order();
    logic [31:0] words[$];
    logic [7:0]  first_byte;
    int          from;
    int          waited;
    int          sent;
    start_case("log_order");
    queue_commands();
    from = host_frames.size();
    sent = log_reads_sent;
    sata_tx_ready = 1'b0;
    ncq_error(8'h24, 1'b0);
    waited = 0;
    while (!(sata_tx_valid && sata_tx_sof && sata_tx_data == LOG_READ_DWORD0) && waited < 200) begin
      step();
      waited++;
    end
    if (waited >= 200) fail("READ LOG EXT not shown on sata_tx");
    log_page(words, tag_of[0][1], 1'b0, 8'h00, 3);
    drive_frame(words);
    pio_setup(words);
    drive_frame(words);
    repeat (4) step();
    check_unexpected(2, "Data FIS and PIO Setup before READ LOG EXT");
    if (log_reads_sent != sent) fail("READ LOG EXT sent while sata_tx_ready was low");
    sata_tx_ready = 1'b1;
    waited = 0;
    while (log_reads_sent == sent && waited < 200) begin
      step();
      waited++;
    end
    if (log_reads_sent == sent) fail("no READ LOG EXT after the NCQ error");

    pio_setup(words);
    drive_frame(words);
    drive_frame(words);
    log_page(words, tag_of[1][0], 1'b0, 8'h24);
    drive_frame(words);
    log_page(words, tag_of[0][0], 1'b0, 8'h00, 3);
    drive_frame(words);
    cleanup_sdb(words);
    drive_frame(words);
    settle();
    check_error_sdb(from, 1, 32'h2441_40A1, 32'h0000_0001, "log phase out of order");
    check_no_data(from, "log phase out of order");
    check_unexpected(4, "log phase out of order");
    check_logs(1, 8'h00, "log phase out of order");
    progress("4 frames out of order dropped with UNEXPECTED_D2H, error SDB 2441_40A1 to context 1");

    // A flagged PIO Setup opens the page step, and its copy is no error.
    for (int resend = 1; resend >= 0; resend--) begin
      string when;
      when = resend ? "flagged PIO Setup and its copy" : "flagged PIO Setup with no copy";
      start_case("log_order");
      queue_commands();
      from = host_frames.size();
      ncq_error(8'h24);
      pio_setup(words);
      drive_frame(words, 1'b1);
      if (resend) drive_frame(words);
      log_page(words, tag_of[1][0], 1'b0, 8'h24);
      drive_frame(words);
      cleanup_sdb(words);
      drive_frame(words);
      settle();
      check_error_sdb(from, 1, 32'h2441_40A1, 32'h0000_0001, when);
      check_unexpected(0, when);
      check_logs(1, 8'h00, when);
      progress($sformatf("%s, then the page: error SDB 2441_40A1 to context 1", when));
    end
  endtask

  initial begin
    string only;
    if (!$value$plusargs("case=%s", only)) only = "";
    $display("recovery log: NUM_CONTEXTS = %0d", NUM_CONTEXTS);

    #1;
    if (only == "" || only == "reset_owner") case_reset_owner();
    if (only == "" || only == "reset_split") case_reset_split();
    if (only == "" || only == "log_copy") case_log_copy();
    if (only == "" || only == "log_no_copy") case_log_no_copy();
    if (only == "" || only == "log_order") case_log_order();

    if (errors == 0) begin
      $display("DIRECTED PASS recovery log");
    end else begin
      $error("DIRECTED FAIL recovery log: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $error("DIRECTED FAIL recovery log: watchdog");
    $finish;
  end

endmodule
