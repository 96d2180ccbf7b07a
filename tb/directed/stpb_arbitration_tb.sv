// Context arbitration at the pins of the cluster

`timescale 1ns/1ps

module stpb_arbitration_tb;
  import stpb_pkg::*;

  parameter int NUM_CONTEXTS = 3;

  localparam realtime CORE_PERIOD = 13.333ns;
  localparam int WAIT_LIMIT = 2000;
  localparam int COMMANDS_EACH = 2;

  // clocks, cfg_clk divided from core_clk
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // port 0, initiator side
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
  logic        sas_tx_valid;

  // port 0, drive side
  logic [31:0] sata_tx_data;
  logic        sata_tx_sof;
  logic        sata_tx_eof;
  logic        sata_tx_valid;
  logic [31:0] sata_rx_data = '0;
  logic        sata_rx_sof = 1'b0;
  logic        sata_rx_eof = 1'b0;
  logic        sata_rx_valid = 1'b0;
  logic        sata_rx_ready;

  stpb_cluster #(.NUM_CONTEXTS(NUM_CONTEXTS)) dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .sas0_rx_data     (sas_rx_data),
    .sas0_rx_sof      (sas_rx_sof),
    .sas0_rx_eof      (sas_rx_eof),
    .sas0_rx_err      (1'b0),
    .sas0_rx_valid    (sas_rx_valid),
    .sas0_rx_ready    (sas_rx_ready),
    .sas0_open_req    (open_req),
    .sas0_open_addr   (open_addr),
    .sas0_open_ack    (open_ack),
    .sas0_open_accept (open_accept),
    .sas0_close       (1'b0),
    .sas0_tx_data     (sas_tx_data),
    .sas0_tx_addr     (sas_tx_addr),
    .sas0_tx_sof      (sas_tx_sof),
    .sas0_tx_eof      (sas_tx_eof),
    .sas0_tx_err      (),
    .sas0_tx_valid    (sas_tx_valid),
    .sas0_tx_ready    (1'b1),
    .sas1_rx_data     ('0),
    .sas1_rx_sof      ('0),
    .sas1_rx_eof      ('0),
    .sas1_rx_err      ('0),
    .sas1_rx_valid    ('0),
    .sas1_rx_ready    (),
    .sas1_open_req    ('0),
    .sas1_open_addr   ('0),
    .sas1_open_ack    (),
    .sas1_open_accept (),
    .sas1_close       ('0),
    .sas1_tx_data     (),
    .sas1_tx_addr     (),
    .sas1_tx_sof      (),
    .sas1_tx_eof      (),
    .sas1_tx_err      (),
    .sas1_tx_valid    (),
    .sas1_tx_ready    (1'b1),
    .sas2_rx_data     ('0),
    .sas2_rx_sof      ('0),
    .sas2_rx_eof      ('0),
    .sas2_rx_err      ('0),
    .sas2_rx_valid    ('0),
    .sas2_rx_ready    (),
    .sas2_open_req    ('0),
    .sas2_open_addr   ('0),
    .sas2_open_ack    (),
    .sas2_open_accept (),
    .sas2_close       ('0),
    .sas2_tx_data     (),
    .sas2_tx_addr     (),
    .sas2_tx_sof      (),
    .sas2_tx_eof      (),
    .sas2_tx_err      (),
    .sas2_tx_valid    (),
    .sas2_tx_ready    (1'b1),
    .sas3_rx_data     ('0),
    .sas3_rx_sof      ('0),
    .sas3_rx_eof      ('0),
    .sas3_rx_err      ('0),
    .sas3_rx_valid    ('0),
    .sas3_rx_ready    (),
    .sas3_open_req    ('0),
    .sas3_open_addr   ('0),
    .sas3_open_ack    (),
    .sas3_open_accept (),
    .sas3_close       ('0),
    .sas3_tx_data     (),
    .sas3_tx_addr     (),
    .sas3_tx_sof      (),
    .sas3_tx_eof      (),
    .sas3_tx_err      (),
    .sas3_tx_valid    (),
    .sas3_tx_ready    (1'b1),
    .sata0_tx_data    (sata_tx_data),
    .sata0_tx_sof     (sata_tx_sof),
    .sata0_tx_eof     (sata_tx_eof),
    .sata0_tx_err     (),
    .sata0_tx_valid   (sata_tx_valid),
    .sata0_tx_ready   (1'b1),
    .sata0_rx_data    (sata_rx_data),
    .sata0_rx_sof     (sata_rx_sof),
    .sata0_rx_eof     (sata_rx_eof),
    .sata0_rx_err     (1'b0),
    .sata0_rx_valid   (sata_rx_valid),
    .sata0_rx_ready   (sata_rx_ready),
    .sata0_reset_req  (),
    .sata1_tx_data    (),
    .sata1_tx_sof     (),
    .sata1_tx_eof     (),
    .sata1_tx_err     (),
    .sata1_tx_valid   (),
    .sata1_tx_ready   (1'b1),
    .sata1_rx_data    ('0),
    .sata1_rx_sof     ('0),
    .sata1_rx_eof     ('0),
    .sata1_rx_err     ('0),
    .sata1_rx_valid   ('0),
    .sata1_rx_ready   (),
    .sata1_reset_req  (),
    .sata2_tx_data    (),
    .sata2_tx_sof     (),
    .sata2_tx_eof     (),
    .sata2_tx_err     (),
    .sata2_tx_valid   (),
    .sata2_tx_ready   (1'b1),
    .sata2_rx_data    ('0),
    .sata2_rx_sof     ('0),
    .sata2_rx_eof     ('0),
    .sata2_rx_err     ('0),
    .sata2_rx_valid   ('0),
    .sata2_rx_ready   (),
    .sata2_reset_req  (),
    .sata3_tx_data    (),
    .sata3_tx_sof     (),
    .sata3_tx_eof     (),
    .sata3_tx_err     (),
    .sata3_tx_valid   (),
    .sata3_tx_ready   (1'b1),
    .sata3_rx_data    ('0),
    .sata3_rx_sof     ('0),
    .sata3_rx_eof     ('0),
    .sata3_rx_err     ('0),
    .sata3_rx_valid   ('0),
    .sata3_rx_ready   (),
    .sata3_reset_req  (),
    .axi_awaddr       ('0),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_wdata        ('0),
    .axi_wstrb        ('0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_bresp        (),
    .axi_bvalid       (),
    .axi_bready       (1'b1),
    .axi_araddr       ('0),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_rdata        (),
    .axi_rresp        (),
    .axi_rvalid       (),
    .axi_rready       (1'b1),
    .axi_irq          ()
  );

  int    cycle = 0;
  int    errors = 0;
  string case_name;
  bit    case_failed;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    errors++;
    case_failed = 1'b1;
  endtask

  function automatic logic [63:0] address_of(input int ctx);
    return 64'h5000_C500_0000_00A0 + 64'(ctx);
  endfunction

  // Commands carry their context and number in dword 1, which reaches the drive as received
  function automatic logic [31:0] command_label(input int ctx, input int number);
    return {16'hA000 + 16'(ctx), 16'(number)};
  endfunction

  // commands seen on sata0_tx, whose sink is always ready
  logic [31:0] issued_label[$];
  logic [7:0]  issued_tag[$];
  logic [31:0] drive_open[$];
  int          host_frames = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && sata_tx_valid) begin
      if (sata_tx_sof) drive_open = {};
      drive_open.push_back(sata_tx_data);
      if (sata_tx_eof) begin
        if (drive_open.size() != 5 || drive_open[0][7:0] != FIS_REG_H2D) begin
          fail($sformatf("frame %h of %0d dwords on sata0_tx, expected a command", drive_open[0], drive_open.size()));
        end else begin
          issued_label.push_back(drive_open[1]);
          issued_tag.push_back({3'b000, drive_open[3][7:3]});
        end
      end
    end
    if (core_rst_n && sas_tx_valid && sas_tx_eof) host_frames++;
  end

  // inputs change one nanosecond after the edge
  task automatic step();
    @(posedge core_clk);
    #1;
  endtask

  // Calls back to back keep valid high at every edge.
  task automatic host_send(input logic [31:0] data, input logic sof, input logic eof);
    sas_rx_data = data;
    sas_rx_sof = sof;
    sas_rx_eof = eof;
    sas_rx_valid = 1'b1;
    forever begin
      logic ready;
      ready = sas_rx_ready;
      @(posedge core_clk);
      if (ready) break;
      #1;
    end
    #1;
    sas_rx_valid = 1'b0;
  endtask

  task automatic drive_send(input logic [31:0] data, input logic sof, input logic eof);
    sata_rx_data = data;
    sata_rx_sof = sof;
    sata_rx_eof = eof;
    sata_rx_valid = 1'b1;
    forever begin
      logic ready;
      ready = sata_rx_ready;
      @(posedge core_clk);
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
    if (!open_accept) fail($sformatf("open of the initiator of context %0d not accepted", ctx));
    step();
    open_req = 1'b0;
  endtask

  // READ FPDMA QUEUED on the open connection
  task automatic queued_read(input int ctx, input int number);
    logic [31:0] dword0;
    logic [31:0] words[$];
    dword0 = {8'h01, CMD_READ_FPDMA, 8'h80, FIS_REG_H2D};
    words = {dword0, command_label(ctx, number), 32'd0, 32'(number) << 3, 32'd0};
    for (int index = 0; index < words.size(); index++) begin
      host_send(words[index], index == 0, index == 4);
    end
  endtask

  task automatic settle(input int quiet_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < WAIT_LIMIT) begin
      step();
      waited++;
      quiet = (sas_tx_valid || sata_tx_valid || sas_rx_valid || sata_rx_valid) ? 0 : quiet + 1;
    end
  endtask

  // The next command on sata0_tx must be the one labelled expected.
  task automatic expect_command(input string what, input logic [31:0] expected, output int tag);
    int waited;
    logic [31:0] label;
    tag = -1;
    if (case_failed) return;
    waited = 0;
    while (issued_label.size() == 0 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (issued_label.size() == 0) begin
      fail($sformatf("%s not issued", what));
      return;
    end
    label = issued_label.pop_front();
    tag = int'(issued_tag.pop_front());
    if (label != expected) begin
      fail($sformatf("%s: command %0d of context %0d issued, expected command %0d of context %0d", what,
                     label[15:0], label[31:16] - 16'hA000, expected[15:0], expected[31:16] - 16'hA000));
      return;
    end
    $display("  %s: %s, command %0d of context %0d, drive tag %0d", case_name, what, expected[15:0],
             expected[31:16] - 16'hA000, tag);
  endtask

  // Register D2H that ends a queued command's time in flight
  task automatic accept_command();
    drive_frame({32'h0040_4034, 32'd0, 32'd0, 32'd0, 32'd0});
  endtask

  // core reset, signature, and one connection from each initiator, so that initiator c holds context c
  task automatic start_case(input string name);
    case_name = name;
    case_failed = 1'b0;
    $display("CASE %s: start, %0d contexts", name, NUM_CONTEXTS);
    open_req = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) step();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) step();
    issued_label = {};
    issued_tag = {};
    drive_frame({32'h0150_0034, 32'd1, 32'd0, 32'd1, 32'd0});
    repeat (5) step();
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      open_connection(ctx);
    end
  endtask

  // One command of context held is in flight while each context c queues
  // counts[c] more. After the held command's Register D2H, the commands must
  // reach the drive in round-robin order: the search starts at the context
  // after the one served last, and a context with nothing queued is passed over.
  task automatic run_case(input string name, input int held, input int counts[NUM_CONTEXTS]);
    int left[NUM_CONTEXTS];
    int taken[NUM_CONTEXTS];
    int total;
    int last;
    int tag;
    int tags_used;

    start_case(name);
    open_connection(held);
    queued_read(held, 0);
    expect_command("held command", command_label(held, 0), tag);
    tags_used = 1;

    total = 0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (counts[ctx] == 0) continue;
      open_connection(ctx);
      for (int number = 1; number <= counts[ctx]; number++) begin
        queued_read(ctx, number);
      end
      left[ctx] = counts[ctx];
      taken[ctx] = 0;
      total += counts[ctx];
    end
    settle(30);
    if (!case_failed && issued_label.size() != 0) fail("command issued while the held command was in flight");

    // each command is accepted as soon as it is seen, so the next issue follows
    accept_command();
    last = held;
    for (int count = 0; count < total && !case_failed; count++) begin
      int next;
      next = -1;
      for (int offset = 1; offset <= NUM_CONTEXTS && next < 0; offset++) begin
        if (left[(last + offset) % NUM_CONTEXTS] != 0) next = (last + offset) % NUM_CONTEXTS;
      end
      taken[next]++;
      left[next]--;
      expect_command($sformatf("issue %0d after the held command", count + 1), command_label(next, taken[next]), tag);
      accept_command();
      tags_used++;
      last = next;
    end

    // complete every command, so that the case ends with nothing active
    drive_frame({32'h0040_40A1, 32'hFFFF_FFFF >> (32 - tags_used)});
    settle(40);
    if (!case_failed && issued_label.size() != 0) fail("command issued after the last one expected");
    $display("CASE %s: %s", case_name, case_failed ? "FAIL" : "PASS");
  endtask

  string only = "";

  initial begin
    int counts[NUM_CONTEXTS];
    void'($value$plusargs("case=%s", only));
    #1;

    // every context queues two after the last context's command
    if (only == "" || only == "rotation") begin
      foreach (counts[ctx]) counts[ctx] = COMMANDS_EACH;
      run_case("rotation", NUM_CONTEXTS - 1, counts);
    end

    // contexts 0 and 1 alone after a command of context 1: the search passes over the empty contexts above 1
    if (only == "" || only == "wrap_past_empty") begin
      foreach (counts[ctx]) counts[ctx] = ctx < 2 ? COMMANDS_EACH : 0;
      run_case("wrap_past_empty", 1, counts);
    end

    // contexts 0 and the last alone after a command of context 0: the search passes over the empty middle
    if (only == "" || only == "skip_middle") begin
      foreach (counts[ctx]) counts[ctx] = (ctx == 0 || ctx == NUM_CONTEXTS - 1) ? COMMANDS_EACH : 0;
      run_case("skip_middle", 0, counts);
    end

    if (errors == 0) begin
      $display("DIRECTED PASS arbitration");
    end else begin
      $display("DIRECTED FAIL arbitration: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("DIRECTED FAIL arbitration: watchdog");
    $finish;
  end

endmodule
