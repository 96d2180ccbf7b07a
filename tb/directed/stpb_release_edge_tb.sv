// Close and release at the edges of one port

`timescale 1ns/1ps

module stpb_release_edge_tb;
  import stpb_pkg::*;

  parameter int NUM_CONTEXTS = 3;

  localparam logic [31:0] SDB_DWORD0 = 32'h0040_40A1;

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
  logic        close = 1'b0;
  logic [31:0] sas_tx_data;
  logic [63:0] sas_tx_addr;
  logic        sas_tx_sof;
  logic        sas_tx_eof;
  logic        sas_tx_err;
  logic        sas_tx_valid;
  logic        sas_tx_ready;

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

  // registers and status
  logic [NUM_CONTEXTS-1:0]   cfg_release = '0;
  logic                      conn_open;
  logic [2:0]                conn_context;
  logic [NUM_CONTEXTS*2-1:0] ctx_state;
  logic [NUM_ERRORS-1:0]     event_error;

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
    .cfg_release           (cfg_release),
    .stat_drive_ready      (),
    .stat_recovery         (),
    .stat_nonqueued_active (),
    .stat_conn_open        (conn_open),
    .stat_conn_context     (conn_context),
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

  int    cycle = 0;
  int    errors = 0;
  string case_name = "setup";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    errors++;
  endtask

  // Each case opens the initiators in this order, so initiator n holds context n
  function automatic logic [63:0] address_of(input int ctx);
    return 64'h5000_C500_0000_00B0 + 64'(ctx);
  endfunction

  function automatic logic [1:0] state_of(input int ctx);
    return ctx_state[ctx*2 +: 2];
  endfunction

  function automatic string state_name(input logic [1:0] state);
    case (state)
      CTX_FREE: return "FREE";
      CTX_AFFILIATED: return "AFFILIATED";
      CTX_RELEASING: return "RELEASING";
      default: return "unknown";
    endcase
  endfunction

  // no error event is expected
  always @(posedge clk) begin
    if (rst_n && event_error != '0) fail($sformatf("error event %b", event_error));
  end

  // The connection manager takes a frame only for the initiators in tx_open
  logic [NUM_CONTEXTS-1:0] tx_open = '0;

  always_comb begin
    sas_tx_ready = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (sas_tx_addr == address_of(ctx)) sas_tx_ready = tx_open[ctx];
    end
  end

  // commands toward the drive: drive tag and owner
  typedef struct {
    int tag;
    int ctx;
  } command_t;

  command_t    issued[$];
  logic [31:0] command_words[$];

  always @(posedge clk) begin
    if (rst_n && sata_tx_valid) begin
      if (sata_tx_sof) command_words = {};
      command_words.push_back(sata_tx_data);
      if (sata_tx_eof) begin
        command_t command;
        command.tag = int'(command_words[3][7:3]);
        command.ctx = int'(command_words[1][15:8]);
        issued.push_back(command);
      end
    end
  end

  // SDB pieces sent toward the initiators
  int          pieces_to[NUM_CONTEXTS];
  logic [31:0] piece_tags[NUM_CONTEXTS];
  logic [31:0] host_words[$];

  always @(posedge clk) begin
    if (rst_n && sas_tx_valid && sas_tx_ready) begin
      if (sas_tx_sof) host_words = {};
      host_words.push_back(sas_tx_data);
      if (sas_tx_eof && host_words[0] == SDB_DWORD0) begin
        for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
          if (sas_tx_addr == address_of(ctx)) begin
            pieces_to[ctx]++;
            piece_tags[ctx] = host_words[1];
          end
        end
      end
    end
  end

  always @(posedge clk) if (rst_n && sas_tx_valid && $test$plusargs("trace")) $display("[%0d] sas_tx %h sof %b eof %b addr %h ready %b", cycle, sas_tx_data, sas_tx_sof, sas_tx_eof, sas_tx_addr, sas_tx_ready);

  // inputs change one nanosecond after the edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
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

  // READ FPDMA QUEUED, with the owner in the LBA
  task automatic host_command(input int ctx, input int itag);
    host_send(32'h0060_8027, 1'b1, 1'b0);
    host_send({16'h0100, 8'(ctx), 8'(itag)}, 1'b0, 1'b0);
    host_send(32'h0000_0000, 1'b0, 1'b0);
    host_send(32'(itag) << 3, 1'b0, 1'b0);
    host_send(32'h0000_0000, 1'b0, 1'b1);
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

  // Open for a context's address. With close_at_decision, sas_close is
  // high at the edge at which open_ack rises.
  task automatic open_connection(input int ctx, input bit close_at_decision = 1'b0);
    open_req = 1'b1;
    open_addr = address_of(ctx);
    forever begin
      step();
      if (close_at_decision && u_port.u_affil.decide) close = 1'b1;
      if (open_ack) break;
    end
    if (close_at_decision && !close) fail("sas_close missed the decision edge");
    close = 1'b0;
    if (!open_accept) fail($sformatf("open of initiator %0d rejected", ctx));
    step();
    open_req = 1'b0;
    step();
  endtask

  // A queued command of the context, issued and answered with a Register D2H
  task automatic queued_command(input int ctx, output int tag);
    int waited;
    logic [31:0] words[$];
    issued = {};
    host_command(ctx, 0);
    waited = 0;
    while (issued.size() == 0 && waited < 200) begin
      step();
      waited++;
    end
    if (issued.size() == 0) begin
      fail($sformatf("command of context %0d never issued", ctx));
      tag = 0;
      return;
    end
    tag = issued[0].tag;
    if (issued[0].ctx != ctx) fail($sformatf("command of context %0d issued for context %0d", ctx, issued[0].ctx));
    words = {32'h0040_0034, 32'd0, 32'd0, 32'd0, 32'd0};
    drive_frame(words);

    // the Register D2H reaches the initiator
    waited = 0;
    step(4);
    while (sas_tx_valid && waited < 200) begin
      step();
      waited++;
    end
    if (sas_tx_valid) fail("sas_tx did not empty");
  endtask

  task automatic start(input string name);
    case_name = name;
    close = 1'b0;
    open_req = 1'b0;
    cfg_release = '0;
    tx_open = '1;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      pieces_to[ctx] = 0;
      piece_tags[ctx] = '0;
    end
    #1;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(5);
    begin
      logic [31:0] words[$];
      words = {32'h0150_0034, 32'd1, 32'd0, 32'd1, 32'd0};
      drive_frame(words);
    end
    step(3);
  endtask

  task automatic expect_state(input int ctx, input logic [1:0] expected, input string why);
    if (state_of(ctx) != expected) begin
      fail($sformatf("context %0d reads %s, expected %s: %s", ctx, state_name(state_of(ctx)), state_name(expected), why));
    end
  endtask

  // A close at the decision edge of another initiator's open
  task automatic case_close_other();
    int tag;
    start("close_other");
    $display("case %s: initiator 0 open, sas_close at the edge that accepts initiator 1", case_name);
    open_connection(0);
    open_connection(1, 1'b1);
    step(3);
    expect_state(1, CTX_AFFILIATED, "accepted at the close's edge");
    if (!conn_open || conn_context != 3'd1) fail($sformatf("connection open %b on context %0d, expected context 1", conn_open, conn_context));
    if (state_of(0) == CTX_RELEASING) fail("context 0 RELEASING with no command");
    queued_command(1, tag);
    $display("case %s: context 0 %s, context 1 %s, command of initiator 1 issued as tag %0d", case_name,
             state_name(state_of(0)), state_name(state_of(1)), tag);
  endtask

  // A close at the decision edge of the same initiator's new open
  task automatic case_close_same();
    int tag;
    start("close_same");
    $display("case %s: initiator 1 open, sas_close at the edge that accepts initiator 1 again", case_name);
    open_connection(0);
    open_connection(1);
    open_connection(1, 1'b1);
    step(3);
    expect_state(1, CTX_AFFILIATED, "accepted at the close's edge");
    if (!conn_open || conn_context != 3'd1) fail($sformatf("connection open %b on context %0d, expected context 1", conn_open, conn_context));
    queued_command(1, tag);
    $display("case %s: context 1 %s, command issued as tag %0d", case_name, state_name(state_of(1)), tag);
  endtask

  // Released and waiting contexts each with a piece of one SDB. The waiting
  // context's piece is held on sas_tx; the released one's piece is sent
  // first when it has the lower number, and dropped otherwise.
  task automatic case_sdb_piece(input string name, input int released, input int waiting);
    int tags[2];
    int waited;
    start(name);
    $display("case %s: one SDB for contexts %0d and %0d, context %0d released while the piece of %0d waits",
             case_name, released, waiting, released, waiting);
    open_connection(0);
    open_connection(1);
    open_connection(released);
    queued_command(released, tags[0]);
    open_connection(waiting);
    queued_command(waiting, tags[1]);
    tx_open = '0;
    tx_open[released] = 1'b1;
    drive_send(SDB_DWORD0, 1'b1, 1'b0);
    drive_send((32'h1 << tags[0]) | (32'h1 << tags[1]), 1'b0, 1'b1);

    // the waiting piece is shown, and the lower one sent before it
    waited = 0;
    while (!(sas_tx_valid && sas_tx_sof && sas_tx_addr == address_of(waiting)) && waited < 100) begin
      step();
      waited++;
    end
    if (waited >= 100) fail($sformatf("piece of context %0d not shown on sas_tx", waiting));
    step(4);
    if (released < waiting && pieces_to[released] != 1) fail($sformatf("piece of context %0d not sent", released));

    // release, then read the state two cycles later
    cfg_release[released] = 1'b1;
    step();
    cfg_release = '0;
    step(2);
    if (released < waiting) expect_state(released, CTX_FREE, "released with its piece sent and no command active");
    else expect_state(released, CTX_FREE, "released with its piece dropped and no command active");

    // let the waiting piece go
    tx_open[waiting] = 1'b1;
    waited = 0;
    while (pieces_to[waiting] == 0 && waited < 100) begin
      step();
      waited++;
    end
    step(4);
    if (pieces_to[waiting] != 1 || piece_tags[waiting] != 32'h1) fail($sformatf("piece of context %0d: %0d sent, tags %h",
                                                                               waiting, pieces_to[waiting], piece_tags[waiting]));
    if (pieces_to[released] != (released < waiting ? 1 : 0)) fail($sformatf("%0d pieces sent to released context %0d",
                                                                            pieces_to[released], released));
    expect_state(released, CTX_FREE, "after the SDB left");
    expect_state(waiting, CTX_AFFILIATED, "after its piece was sent");
    $display("case %s: context %0d %s, context %0d %s", case_name, released, state_name(state_of(released)), waiting,
             state_name(state_of(waiting)));
  endtask

  initial begin
    string only;
    if (!$value$plusargs("case=%s", only)) only = "";
    $display("stpb_release_edge_tb: %0d contexts", NUM_CONTEXTS);
    if (only == "" || only == "close_other") case_close_other();
    if (only == "" || only == "close_same") case_close_same();
    if (only == "" || only == "sdb_piece_sent") case_sdb_piece("sdb_piece_sent", 0, 1);
    if (only == "" || only == "sdb_piece_dropped") case_sdb_piece("sdb_piece_dropped", 1, 0);
    if (errors == 0) begin
      $display("DIRECTED PASS release edge");
    end else begin
      $display("DIRECTED FAIL release edge: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("DIRECTED FAIL release edge: watchdog");
    $finish;
  end

endmodule
