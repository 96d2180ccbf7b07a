// Non-queued command testbench

`timescale 1ns/1ps

module stpb_nonqueued_tb;
  import stpb_pkg::*;

  parameter int NUM_CONTEXTS = 3;

  localparam int WAIT_LIMIT = 2000;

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
  logic [31:0] sata_rx_data = '0;
  logic        sata_rx_sof = 1'b0;
  logic        sata_rx_eof = 1'b0;
  logic        sata_rx_valid = 1'b0;
  logic        sata_rx_ready;
  logic        sata_reset_req;

  // status
  logic                  drive_ready;
  logic                  nonqueued_active;
  logic [NUM_ERRORS-1:0] event_error;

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
    .sata_tx_ready         (1'b1),
    .sata_rx_data          (sata_rx_data),
    .sata_rx_sof           (sata_rx_sof),
    .sata_rx_eof           (sata_rx_eof),
    .sata_rx_err           (1'b0),
    .sata_rx_valid         (sata_rx_valid),
    .sata_rx_ready         (sata_rx_ready),
    .sata_reset_req        (sata_reset_req),
    .cfg_enable            (1'b1),
    .cfg_drive_reset       (1'b0),
    .cfg_release           ('0),
    .stat_drive_ready      (drive_ready),
    .stat_recovery         (),
    .stat_nonqueued_active (nonqueued_active),
    .stat_conn_open        (),
    .stat_conn_context     (),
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
  string case_name;
  bit    case_failed;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    errors++;
    case_failed = 1'b1;
  endtask

  function automatic logic [63:0] address_of(input int ctx);
    return 64'h5000_C500_0000_00A0 + 64'(ctx);
  endfunction

  function automatic int context_of(input logic [63:0] addr);
    return int'(addr - 64'h5000_C500_0000_00A0);
  endfunction

  // frames seen on both outputs, whose sinks are always ready
  class Frame;
    logic [31:0] dw[$];
    logic        err;
    int          ctx;
  endclass

  Frame host_frames[$];
  Frame drive_frames[$];
  Frame host_open;
  Frame drive_open;

  always @(posedge clk) begin
    if (rst_n && sas_tx_valid) begin
      if (sas_tx_sof) begin
        host_open = new;
        host_open.ctx = context_of(sas_tx_addr);
      end
      host_open.dw.push_back(sas_tx_data);
      if (sas_tx_eof) begin
        host_open.err = sas_tx_err;
        host_frames.push_back(host_open);
      end
    end
    if (rst_n && sata_tx_valid) begin
      if (sata_tx_sof) begin
        drive_open = new;
        drive_open.ctx = -1;
      end
      drive_open.dw.push_back(sata_tx_data);
      if (sata_tx_eof) begin
        drive_open.err = sata_tx_err;
        drive_frames.push_back(drive_open);
      end
    end
  end

  // error events since the case began
  logic [NUM_ERRORS-1:0] errors_seen;

  always @(posedge clk) begin
    if (rst_n) errors_seen = errors_seen | event_error;
  end

  // inputs change one nanosecond after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Calls back to back keep valid high at every edge.
  task automatic host_send(input logic [31:0] data, input logic sof, input logic eof, input logic err);
    sas_rx_data = data;
    sas_rx_sof = sof;
    sas_rx_eof = eof;
    sas_rx_err = err;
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
    sas_rx_err = 1'b0;
  endtask

  task automatic host_frame(input logic [31:0] words[$], input logic err = 1'b0);
    for (int index = 0; index < words.size(); index++) begin
      host_send(words[index], index == 0, index == words.size() - 1, err & (index == words.size() - 1));
    end
  endtask

  task automatic drive_send(input logic [31:0] data, input logic sof, input logic eof);
    sata_rx_data = data;
    sata_rx_sof = sof;
    sata_rx_eof = eof;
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

  task automatic open_connection(input int ctx);
    open_req = 1'b1;
    open_addr = address_of(ctx);
    forever begin
      step();
      if (open_ack) break;
    end
    if (!open_accept || u_port.conn_ctx != 3'(ctx)) fail($sformatf("open of context %0d not accepted", ctx));
    step();
    open_req = 1'b0;
  endtask

  // frames
  function automatic void register_h2d(output logic [31:0] words[$], input logic [7:0] command,
                                       input logic [7:0] features, input logic [31:0] dword3);
    logic [31:0] dword0;
    dword0 = {features, command, 8'h80, FIS_REG_H2D};
    words = {dword0, 32'hE000_0000, 32'd0, dword3, 32'd0};
  endfunction

  function automatic void data_fis(output logic [31:0] words[$], input int payload, input logic [31:0] seed);
    words = {32'h0000_0046};
    for (int index = 0; index < payload; index++) begin
      words.push_back(seed ^ (32'(index) * 32'h0101_0101));
    end
  endfunction

  function automatic void pio_setup(output logic [31:0] words[$], input logic to_host, input logic [7:0] ending);
    logic [31:0] dword0;
    logic [31:0] dword3;
    dword0 = {8'h00, 8'h58, 1'b0, 1'b1, to_host, 5'd0, FIS_PIO_SETUP};
    dword3 = {ending, 24'd0};
    words = {dword0, 32'd0, 32'd0, dword3, 32'h0000_0200};
  endfunction

  function automatic void dma_setup(output logic [31:0] words[$], input int tag, input logic to_host, input int bytes);
    logic [31:0] dword0;
    logic [31:0] count;
    dword0 = {16'h0000, 1'b0, 1'b1, to_host, 5'd0, FIS_DMA_SETUP};
    count = 32'(bytes);
    words = {dword0, 32'(tag), 32'd0, 32'd0, 32'd0, count, 32'd0};
  endfunction

  // waits, each bounded
  task automatic wait_host_frame(output Frame frame);
    int waited;
    waited = 0;
    while (host_frames.size() == 0 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    frame = host_frames.size() != 0 ? host_frames.pop_front() : null;
  endtask

  task automatic wait_drive_frame(output Frame frame);
    int waited;
    waited = 0;
    while (drive_frames.size() == 0 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    frame = drive_frames.size() != 0 ? drive_frames.pop_front() : null;
  endtask

  task automatic settle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 30 && waited < WAIT_LIMIT) begin
      step();
      waited++;
      quiet = (sas_tx_valid || sata_tx_valid || sas_rx_valid || sata_rx_valid) ? 0 : quiet + 1;
    end
  endtask

  // The next frame on sas_tx must be words, to context ctx.
  task automatic expect_host(input string what, input int ctx, input logic [31:0] words[$]);
    Frame frame;
    if (case_failed) return;
    wait_host_frame(frame);
    if (frame == null) begin
      fail($sformatf("%s not sent on sas_tx", what));
      return;
    end
    if (frame.ctx != ctx) begin
      fail($sformatf("%s (type %h) sent to context %0d, expected context %0d", what, frame.dw[0][7:0], frame.ctx, ctx));
      return;
    end
    if (frame.dw.size() != words.size()) begin
      fail($sformatf("%s of %0d dwords, expected %0d", what, frame.dw.size(), words.size()));
      return;
    end
    foreach (words[index]) begin
      if (frame.dw[index] !== words[index]) begin
        fail($sformatf("%s dword %0d is %h, expected %h", what, index, frame.dw[index], words[index]));
        return;
      end
    end
    $display("  %s: %s to context %0d, %0d dwords", case_name, what, ctx, words.size());
  endtask

  // The next frame on sata_tx must be words, with the flag err.
  task automatic expect_drive(input string what, input logic [31:0] words[$], input logic err);
    Frame frame;
    if (case_failed) return;
    wait_drive_frame(frame);
    if (frame == null) begin
      fail($sformatf("%s did not reach sata_tx", what));
      return;
    end
    if (frame.dw.size() != words.size() || frame.err !== err) begin
      fail($sformatf("%s of %0d dwords, flag %b, on sata_tx, expected %0d dwords, flag %b", what, frame.dw.size(),
                     frame.err, words.size(), err));
      return;
    end
    foreach (words[index]) begin
      if (frame.dw[index] !== words[index]) begin
        fail($sformatf("%s dword %0d is %h on sata_tx, expected %h", what, index, frame.dw[index], words[index]));
        return;
      end
    end
    $display("  %s: %s on sata_tx, %0d dwords", case_name, what, words.size());
  endtask

  // Issue of the next command, returned with its drive tag
  task automatic expect_command(input string what, input logic [7:0] command, output int tag);
    Frame frame;
    tag = -1;
    if (case_failed) return;
    wait_drive_frame(frame);
    if (frame == null) begin
      fail($sformatf("%s not issued", what));
      return;
    end
    if (frame.dw[0][7:0] != FIS_REG_H2D || frame.dw[0][23:16] != command) begin
      fail($sformatf("frame %h on sata_tx, expected %s (%h)", frame.dw[0], what, command));
      return;
    end
    tag = int'(frame.dw[3][7:3]);
    $display("  %s: %s issued", case_name, what);
  endtask

  task automatic expect_no_frames(input string what);
    if (case_failed) return;
    settle();
    if (host_frames.size() != 0) begin
      fail($sformatf("%s: frame %h sent to context %0d", what, host_frames[0].dw[0], host_frames[0].ctx));
    end else if (drive_frames.size() != 0) begin
      fail($sformatf("%s: frame %h sent to the drive", what, drive_frames[0].dw[0]));
    end
  endtask

  task automatic expect_errors(input logic [NUM_ERRORS-1:0] expected, input logic [NUM_ERRORS-1:0] watched);
    if (case_failed) return;
    settle();
    for (int bit_index = 0; bit_index < NUM_ERRORS; bit_index++) begin
      if (watched[bit_index] && errors_seen[bit_index] != expected[bit_index]) begin
        fail($sformatf("error event %0d %s", bit_index, expected[bit_index] ? "not seen" : "seen"));
        return;
      end
    end
  endtask

  task automatic expect_idle(input string what);
    if (case_failed) return;
    settle();
    if (nonqueued_active) fail($sformatf("non-queued command still active %s", what));
  endtask

  // A queued read of context ctx from issue to its SDB
  task automatic queued_read(input int ctx, input int itag, input int payload);
    logic [31:0] words[$];
    int          tag;
    open_connection(ctx);
    register_h2d(words, CMD_READ_FPDMA, 8'h01, 32'(itag) << 3);
    host_frame(words);
    expect_command("READ FPDMA QUEUED", CMD_READ_FPDMA, tag);
    if (case_failed) return;
    drive_frame({32'h0040_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_host("Register D2H of the read", ctx, {32'h0040_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    dma_setup(words, tag, 1'b1, 4 * payload);
    drive_frame(words);
    words[1] = 32'(itag);
    expect_host("read DMA Setup", ctx, words);
    data_fis(words, payload, 32'h5EED_0000 + 32'(itag));
    drive_frame(words);
    expect_host("read Data FIS", ctx, words);
    words = {32'h0040_40A1, 32'h1 << tag};
    drive_frame(words);
    words = {32'h0040_40A1, 32'h1 << itag};
    expect_host("read SDB", ctx, words);
  endtask

  // cases

  // IDENTIFY DEVICE completes, then a queued read's data passes unchanged.
  task automatic case_identify_later_read();
    logic [31:0] words[$];
    logic [31:0] expected[$];
    int          tag;
    open_connection(0);
    register_h2d(words, CMD_IDENTIFY, 8'h00, 32'd0);
    host_frame(words);
    expect_command("IDENTIFY DEVICE", CMD_IDENTIFY, tag);
    pio_setup(words, 1'b1, 8'h50);
    drive_frame(words);
    expect_host("PIO Setup", 0, words);
    data_fis(words, 128, 32'h0000_0000);
    words[38] = 32'h001F_0000;
    words[128] = 32'h00A5_0000;
    drive_frame(words);
    expected = words;
    expected[38] = 32'h0007_0000;
    expected[128] = 32'h18A5_0000;
    expect_host("IDENTIFY data", 0, expected);
    expect_idle("after the IDENTIFY data");

    open_connection(1);
    register_h2d(words, CMD_READ_FPDMA, 8'h01, 32'd4 << 3);
    host_frame(words);
    expect_command("READ FPDMA QUEUED", CMD_READ_FPDMA, tag);
    if (case_failed) return;
    dma_setup(words, tag, 1'b1, 512);
    drive_frame(words);
    words[1] = 32'd4;
    expect_host("read DMA Setup", 1, words);
    data_fis(words, 128, 32'h3C3C_0000);
    words[38] = 32'hC0BE_B777;
    words[128] = 32'h33A5_1234;
    drive_frame(words);
    expect_host("read Data FIS", 1, words);
    words = {32'h0040_40A1, 32'h1 << tag};
    drive_frame(words);
    words = {32'h0040_40A1, 32'h1 << 4};
    expect_host("read SDB", 1, words);
    expect_errors('0, '1);
  endtask

  // READ SECTORS of two blocks: both PIO Setups and blocks go to its owner,
  // and no command is issued before the second block has arrived.
  task automatic case_pio_read_blocks();
    logic [31:0] words[$];
    logic [31:0] block[$];
    int          tag;
    queued_read(1, 6, 8);
    open_connection(0);
    register_h2d(words, 8'h20, 8'h00, 32'd2);
    host_frame(words);
    expect_command("READ SECTORS", 8'h20, tag);
    open_connection(1);
    register_h2d(words, CMD_READ_FPDMA, 8'h01, 32'd7 << 3);
    host_frame(words);

    pio_setup(words, 1'b1, 8'h58);
    drive_frame(words);
    expect_host("first PIO Setup", 0, words);
    data_fis(block, 128, 32'hB10C_0001);
    drive_frame(block);
    expect_host("first block", 0, block);
    settle();
    if (!case_failed && drive_frames.size() != 0) fail("command issued between the blocks");
    if (!case_failed && !nonqueued_active) fail("READ SECTORS completed after its first block");
    pio_setup(words, 1'b1, 8'h50);
    drive_frame(words);
    expect_host("second PIO Setup", 0, words);
    data_fis(block, 128, 32'hB10C_0002);
    drive_frame(block);
    expect_host("second block", 0, block);
    expect_idle("after the second block");
    expect_command("READ FPDMA QUEUED after the blocks", CMD_READ_FPDMA, tag);
    expect_errors('0, '1);
  endtask

  // WRITE DMA EXT of two DMA Activates, the second Data FIS flagged by
  // the initiator's link: both reach the drive, and the Register D2H
  // completes the command.
  task automatic case_dma_write_nonqueued();
    logic [31:0] words[$];
    logic [31:0] block[$];
    int          tag;
    open_connection(0);
    register_h2d(words, 8'h35, 8'h00, 32'd2);
    host_frame(words);
    expect_command("WRITE DMA EXT", 8'h35, tag);
    for (int activate = 0; activate < 2; activate++) begin
      drive_frame({32'h0000_0039});
      expect_host("DMA Activate", 0, {32'h0000_0039});
      if (case_failed) return;
      data_fis(block, 128, 32'hDA7A_0000 + 32'(activate));
      host_frame(block, 1'(activate));
      expect_drive("write Data FIS", block, 1'(activate));
    end
    drive_frame({32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_host("Register D2H", 0, {32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_idle("after the Register D2H");
    expect_errors(NUM_ERRORS'(1) << ERR_HOST_FRAME_ERROR, '1);
    register_h2d(words, 8'hE7, 8'h00, 32'd0);
    host_frame(words);
    expect_command("FLUSH CACHE after the write", 8'hE7, tag);
    drive_frame({32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_host("Register D2H of the flush", 0, {32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0});
  endtask

  // WRITE SECTORS of two blocks, each asked for by a PIO Setup with D = 0
  task automatic case_pio_write_nonqueued();
    logic [31:0] words[$];
    logic [31:0] block[$];
    int          tag;
    open_connection(0);
    register_h2d(words, 8'h30, 8'h00, 32'd2);
    host_frame(words);
    expect_command("WRITE SECTORS", 8'h30, tag);
    for (int request = 0; request < 2; request++) begin
      pio_setup(words, 1'b0, request == 0 ? 8'h58 : 8'h50);
      drive_frame(words);
      expect_host("PIO Setup with D = 0", 0, words);
      if (case_failed) return;
      data_fis(block, 128, 32'hF00D_0000 + 32'(request));
      host_frame(block);
      expect_drive("write block", block, 1'b0);
    end
    drive_frame({32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_host("Register D2H", 0, {32'h0050_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_idle("after the Register D2H");
    expect_errors('0, '1);
    register_h2d(words, 8'hE7, 8'h00, 32'd0);
    host_frame(words);
    expect_command("FLUSH CACHE after the write", 8'hE7, tag);
  endtask

  // An NCQ error recovery ends the last DMA Setup's transfer, so a Data FIS
  // that follows it reaches no initiator.
  task automatic case_data_after_recovery();
    logic [31:0] words[$];
    int          failed_tag;
    open_connection(0);
    register_h2d(words, CMD_READ_FPDMA, 8'h01, 32'd1 << 3);
    host_frame(words);
    expect_command("READ FPDMA QUEUED of context 0", CMD_READ_FPDMA, failed_tag);
    drive_frame({32'h0040_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    expect_host("Register D2H of the read", 0, {32'h0040_4034, 32'd0, 32'd0, 32'd0, 32'd0});
    queued_read(1, 2, 8);
    if (case_failed) return;

    words = {32'h0441_40A1, 32'd0};
    drive_frame(words);
    expect_drive("READ LOG EXT", {32'h002F_8027, 32'h0000_0010, 32'd0, 32'h0000_0001, 32'd0}, 1'b0);
    pio_setup(words, 1'b1, 8'h50);
    drive_frame(words);
    data_fis(words, 128, 32'h1060_0000);
    words[1] = {8'h04, 8'h51, 8'h00, 3'b000, 5'(failed_tag)};
    drive_frame(words);
    words = {32'h0050_40A1, 32'hFFFF_FFFF};
    drive_frame(words);
    words = {32'h0441_40A1, 32'h1 << 1};
    expect_host("error SDB", 0, words);
    if (case_failed) return;
    settle();

    data_fis(words, 128, 32'hC0C0_0000);
    drive_frame(words);
    expect_no_frames("Data FIS with no transfer open");
    expect_errors(NUM_ERRORS'(1) << ERR_UNEXPECTED_D2H, NUM_ERRORS'(1) << ERR_UNEXPECTED_D2H);
  endtask

  // reset and signature before every case
  task automatic start_case(input string name);
    case_name = name;
    case_failed = 1'b0;
    $display("CASE %s: start, %0d contexts", name, NUM_CONTEXTS);
    open_req = 1'b0;
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (10) step();
    host_frames = {};
    drive_frames = {};
    drive_frame({32'h0150_0034, 32'd1, 32'd0, 32'd1, 32'd0});
    repeat (5) step();
    if (!drive_ready) fail("signature not taken");
    open_connection(0);
    open_connection(1);
    errors_seen = '0;
  endtask

  task automatic end_case();
    if (!case_failed && (host_frames.size() != 0 || drive_frames.size() != 0)) begin
      fail($sformatf("%0d frames on sas_tx and %0d on sata_tx left over", host_frames.size(), drive_frames.size()));
    end
    $display("CASE %s: %s", case_name, case_failed ? "FAIL" : "PASS");
  endtask

  string only = "";

  initial begin
    void'($value$plusargs("case=%s", only));
    #1;

    if (only == "" || only == "identify_later_read") begin
      start_case("identify_later_read");
      case_identify_later_read();
      end_case();
    end
    if (only == "" || only == "pio_read_blocks") begin
      start_case("pio_read_blocks");
      case_pio_read_blocks();
      end_case();
    end
    if (only == "" || only == "dma_write_nonqueued") begin
      start_case("dma_write_nonqueued");
      case_dma_write_nonqueued();
      end_case();
    end
    if (only == "" || only == "pio_write_nonqueued") begin
      start_case("pio_write_nonqueued");
      case_pio_write_nonqueued();
      end_case();
    end
    if (only == "" || only == "data_after_recovery") begin
      start_case("data_after_recovery");
      case_data_after_recovery();
      end_case();
    end

    if (errors == 0) begin
      $display("DIRECTED PASS nonqueued");
    end else begin
      $display("DIRECTED FAIL nonqueued: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("DIRECTED FAIL nonqueued: watchdog");
    $finish;
  end

endmodule
