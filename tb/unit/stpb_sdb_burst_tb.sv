// SDB burst and rate testbench

`timescale 1ns/1ps

module stpb_sdb_burst_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 3;

  // Figures of the specification, section "SDB split"
  localparam int SPEC_BURST_K3 = 4;
  localparam int SPEC_RATE_K1  = 500;
  localparam int SPEC_RATE_K2  = 250;
  localparam int SPEC_RATE_K3  = 167;

  // stream length, tags filled before each round, and an SDB's dword 0
  localparam int STREAM_SDBS = 120;
  localparam int TAGS_FILLED = NUM_CONTEXTS * QUEUE_DEPTH;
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
  logic [5:0]                free_tags;
  logic [NUM_CONTEXTS*4-1:0] ctx_active;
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
    .stat_drive_ready      (),
    .stat_recovery         (),
    .stat_nonqueued_active (),
    .stat_conn_open        (),
    .stat_conn_context     (),
    .stat_free_tags        (free_tags),
    .stat_ctx_addr         (),
    .stat_ctx_state        (),
    .stat_ctx_queued       (),
    .stat_ctx_active       (ctx_active),
    .event_error           (event_error),
    .event_h2d_frame       (),
    .event_d2h_frame       (),
    .event_command         ()
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [63:0] address_of(input int ctx);
    return 64'h5000_C500_0000_00A0 + 64'(ctx);
  endfunction

  // no error event is expected anywhere
  always @(posedge clk) begin
    if (rst_n && event_error != '0) fail($sformatf("error event %b", event_error));
  end

  // commands toward the drive: drive tag, owner and initiator tag
  typedef struct {
    int tag;
    int ctx;
    int itag;
  } command_t;

  command_t    issued[$];
  logic [31:0] command_words[$];

  always @(posedge clk) begin
    if (rst_n && sata_tx_valid) begin
      if (sata_tx_sof) command_words = {};
      command_words.push_back(sata_tx_data);
      if (sata_tx_eof) begin
        command_t command;
        if (command_words.size() != 5 || command_words[0][7:0] != FIS_REG_H2D) begin
          fail($sformatf("frame of %0d dwords, type %h, on sata_tx", command_words.size(), command_words[0][7:0]));
        end else begin
          command.tag = int'(command_words[3][7:3]);
          command.ctx = int'(command_words[1][15:8]);
          command.itag = int'(command_words[1][7:0]);
          issued.push_back(command);
        end
      end
    end
  end

  // SDB pieces toward the initiators, in the order expected
  typedef struct {
    int          ctx;
    logic [31:0] tags;
    logic        last;
  } piece_t;

  piece_t      pieces_expected[$];
  logic [31:0] host_words[$];
  logic [63:0] host_addr;
  int          sdb_done[$];

  always @(posedge clk) begin
    if (rst_n && sas_tx_valid) begin
      if (sas_tx_sof) begin
        host_words = {};
        host_addr = sas_tx_addr;
      end
      host_words.push_back(sas_tx_data);
      if (sas_tx_eof && host_words[0][7:0] == FIS_SDB) begin
        piece_t head;
        if (pieces_expected.size() == 0) begin
          fail($sformatf("unexpected SDB piece %h to %h", host_words[1], host_addr));
        end else begin
          head = pieces_expected.pop_front();
          if (host_words.size() != 2 || host_words[0] != SDB_DWORD0 || host_words[1] != head.tags
              || host_addr != address_of(head.ctx)) begin
            fail($sformatf("SDB piece %h %h to %h, expected %h %h to %h", host_words[0], host_words[1], host_addr,
                           SDB_DWORD0, head.tags, address_of(head.ctx)));
          end
          if (head.last) sdb_done.push_back(cycle);
        end
      end
    end
  end

  // SDBs taken on sata_rx, and the first edge at which the stream waits
  logic measuring = 1'b0;
  int   sdb_accepted[$];
  int   first_stall = -1;
  logic stall_in_frame = 1'b0;

  always @(posedge clk) begin
    if (rst_n && measuring && sata_rx_valid) begin
      if (sata_rx_ready && sata_rx_eof) sdb_accepted.push_back(cycle);
      if (!sata_rx_ready && first_stall < 0) begin
        first_stall = cycle;
        stall_in_frame = ~sata_rx_sof;
      end
    end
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

  // READ FPDMA QUEUED, with the owner and initiator tag in the LBA
  task automatic host_command(input int ctx, input int itag);
    host_send(32'h0060_8027, 1'b1, 1'b0);
    host_send({16'h0100, 8'(ctx), 8'(itag)}, 1'b0, 1'b0);
    host_send(32'h0000_0000, 1'b0, 1'b0);
    host_send(32'(itag) << 3, 1'b0, 1'b0);
    host_send(32'h0000_0000, 1'b0, 1'b1);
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

  // Calls back to back keep valid high at every edge.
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

  task automatic signature();
    logic [31:0] words[$];
    words = {32'h0150_0034, 32'd1, 32'd0, 32'd1, 32'd0};
    drive_frame(words);
    repeat (3) step();
    if (u_port.wait_signature) fail("signature not taken");
  endtask

  // wait until both streams and the split are idle
  task automatic settle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 20 && waited < 2000) begin
      step();
      waited++;
      quiet = (sas_tx_valid || sata_tx_valid || u_port.sdb_count != 0 || u_port.u_sata_rx.split_pending != 0)
            ? 0 : quiet + 1;
    end
    if (waited >= 2000) fail("port did not settle");
  endtask

  // Drive tags of each context in issue order, and their initiator tags.
  // Fixed arrays, because the sign-off simulator loses pushes to an array
  // of queues whose index is a variable.
  int owned[NUM_CONTEXTS][QUEUE_DEPTH];
  int owned_count[NUM_CONTEXTS];
  int itag_of[32];

  // Each initiator queues 8 commands, and the drive answers every one
  // with a Register D2H so that the serializer issues the next.
  task automatic fill();
    int answered;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) owned_count[ctx] = 0;
    issued = {};
    answered = 0;
    fork
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        open_connection(ctx);
        for (int itag = 0; itag < QUEUE_DEPTH; itag++) host_command(ctx, itag);
      end
      while (answered < TAGS_FILLED) begin
        logic [31:0] words[$];
        if (issued.size() == 0) begin
          step();
        end else begin
          command_t command;
          command = issued.pop_front();
          if (command.ctx < NUM_CONTEXTS && owned_count[command.ctx] < QUEUE_DEPTH) begin
            owned[command.ctx][owned_count[command.ctx]] = command.tag;
            owned_count[command.ctx]++;
          end else begin
            fail($sformatf("command of context %0d beyond the depth", command.ctx));
          end
          itag_of[command.tag] = command.itag;
          words = {32'h0040_0034, 32'd0, 32'd0, 32'd0, 32'd0};
          drive_frame(words);
          answered++;
        end
      end
    join
    settle();
    if (free_tags != 6'(32 - TAGS_FILLED)) fail($sformatf("%0d tags free after the fill", free_tags));
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (owned_count[ctx] != QUEUE_DEPTH) fail($sformatf("%0d commands of context %0d issued", owned_count[ctx], ctx));
    end
  endtask

  // Send back to back the SDBs that complete every filled tag, each SDB
  // with one tag of each of `owners` contexts, taken in turn.
  task automatic stream(input int owners);
    int next_ctx;
    int used[NUM_CONTEXTS];
    next_ctx = 0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) used[ctx] = 0;
    for (int sdb = 0; sdb < TAGS_FILLED / owners; sdb++) begin
      logic [31:0]             mask;
      logic [NUM_CONTEXTS-1:0] chosen;
      int                      last_ctx;
      mask = '0;
      chosen = '0;
      for (int n = 0; n < owners; n++) chosen[(next_ctx + n) % NUM_CONTEXTS] = 1'b1;
      next_ctx = (next_ctx + owners) % NUM_CONTEXTS;
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        if (chosen[ctx]) last_ctx = ctx;
      end

      // pieces in ascending context order
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        if (chosen[ctx]) begin
          piece_t piece;
          int     tag;
          tag = owned[ctx][used[ctx]];
          used[ctx]++;
          mask[tag] = 1'b1;
          piece.ctx = ctx;
          piece.tags = 32'h1 << itag_of[tag];
          piece.last = ctx == last_ctx;
          pieces_expected.push_back(piece);
        end
      end

      drive_send(SDB_DWORD0, 1'b1, 1'b0);
      drive_send(mask, 1'b0, 1'b1);
    end
  endtask

  // expected figures, which a plusarg may replace to see the check fail
  int expect_burst = SPEC_BURST_K3;
  int expect_rate[4] = '{0, SPEC_RATE_K1, SPEC_RATE_K2, SPEC_RATE_K3};

  initial begin
    void'($value$plusargs("expect_burst=%d", expect_burst));
    void'($value$plusargs("expect_k1=%d", expect_rate[1]));
    void'($value$plusargs("expect_k2=%d", expect_rate[2]));
    void'($value$plusargs("expect_k3=%d", expect_rate[3]));

    #1;
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (5) step();
    signature();

    for (int owners = 3; owners >= 1; owners--) begin
      int per_round;
      int rounds;
      int span;
      int intervals;
      int burst_min;
      int burst_max;
      int rate;
      per_round = TAGS_FILLED / owners;
      rounds = STREAM_SDBS / per_round;
      span = 0;
      intervals = 0;
      burst_min = per_round;
      burst_max = 0;
      $display("sdb: k=%0d, %0d rounds of %0d SDBs of 2 dwords, 8 commands of each context before each round",
               owners, rounds, per_round);

      for (int round = 0; round < rounds; round++) begin
        int burst;
        fill();
        sdb_accepted = {};
        sdb_done = {};
        first_stall = -1;
        measuring = 1'b1;
        stream(owners);
        measuring = 1'b0;
        settle();

        // SDBs taken before the first wait, one every 2 cycles
        burst = 0;
        foreach (sdb_accepted[n]) begin
          if (first_stall < 0 || sdb_accepted[n] < first_stall) burst++;
        end
        for (int n = 1; n < burst; n++) begin
          if (sdb_accepted[n] - sdb_accepted[n-1] != 2) begin
            fail($sformatf("SDB %0d taken %0d cycles after the one before it", n, sdb_accepted[n] - sdb_accepted[n-1]));
          end
        end
        if (burst < burst_min) burst_min = burst;
        if (burst > burst_max) burst_max = burst;
        if (first_stall >= 0 && stall_in_frame) fail("sata_rx_ready fell inside an SDB");

        // last pieces of the first and the last SDB on sas_tx
        if (sdb_accepted.size() != per_round || sdb_done.size() != per_round) begin
          fail($sformatf("%0d SDBs taken and %0d sent of %0d", sdb_accepted.size(), sdb_done.size(), per_round));
        end else begin
          span += sdb_done[per_round-1] - sdb_done[0];
          intervals += per_round - 1;
        end
        if (free_tags != 6'd32 || ctx_active != '0) fail($sformatf("%0d tags free after the SDBs", free_tags));
      end

      rate = span > 0 ? (2000 * intervals + span) / (2 * span) : 0;
      if (burst_min == per_round) begin
        $display("sdb: k=%0d, sata_rx_ready stayed high in every round", owners);
      end else begin
        $display("sdb: k=%0d, sata_rx_ready fell after %0d to %0d SDBs of a round", owners, burst_min, burst_max);
      end
      $display("sdb: k=%0d, one SDB sent on sas_tx every %0d.%02d cycles (%0d intervals in %0d cycles)", owners,
               span / intervals, (100 * span / intervals) % 100, intervals, span);

      // One context's SDBs are sent as fast as they arrive.
      if (owners == 1 && burst_min != per_round) fail("sata_rx_ready fell for SDBs of one context");
      if (owners == 3) begin
        $display("FIGURE sdb_burst_k3 %0d", burst_max);
        if (burst_min != burst_max) fail($sformatf("the burst varied from %0d to %0d SDBs", burst_min, burst_max));
        if (burst_max != expect_burst) fail($sformatf("burst of %0d SDBs, expected %0d", burst_max, expect_burst));
      end
      $display("FIGURE sdb_per_kcycle_k%0d %0d", owners, rate);
      if (rate != expect_rate[owners]) begin
        fail($sformatf("k=%0d rate %0d SDBs per 1000 cycles, expected %0d", owners, rate, expect_rate[owners]));
      end
    end

    if (pieces_expected.size() != 0) fail($sformatf("%0d SDB pieces not received", pieces_expected.size()));
    if (errors == 0) begin
      $display("UNIT PASS sdb burst");
    end else begin
      $error("UNIT FAIL sdb burst: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("UNIT FAIL sdb burst: watchdog");
    $finish;
  end

endmodule
