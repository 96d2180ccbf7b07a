// AXI handshakes across a core reset

`timescale 1ns/1ps

module stpb_core_reset_axi_tb;

  localparam realtime CORE_PERIOD = 13.333ns;
  localparam realtime CFG_PERIOD = 2 * CORE_PERIOD;
  localparam realtime OUTSIDE_PATH = 8ns;
  localparam int RESPONSE_LIMIT = 200;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5354_5042;

  // clocks, cfg_clk divided from core_clk
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic        axi_irq;

  stpb_cluster dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sas0_rx_data     ('0),
    .sas0_rx_sof      ('0),
    .sas0_rx_eof      ('0),
    .sas0_rx_err      ('0),
    .sas0_rx_valid    ('0),
    .sas0_rx_ready    (),
    .sas0_open_req    ('0),
    .sas0_open_addr   ('0),
    .sas0_open_ack    (),
    .sas0_open_accept (),
    .sas0_close       ('0),
    .sas0_tx_data     (),
    .sas0_tx_addr     (),
    .sas0_tx_sof      (),
    .sas0_tx_eof      (),
    .sas0_tx_err      (),
    .sas0_tx_valid    (),
    .sas0_tx_ready    ('0),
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
    .sas1_tx_ready    ('0),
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
    .sas2_tx_ready    ('0),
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
    .sas3_tx_ready    ('0),
    .sata0_tx_data    (),
    .sata0_tx_sof     (),
    .sata0_tx_eof     (),
    .sata0_tx_err     (),
    .sata0_tx_valid   (),
    .sata0_tx_ready   ('0),
    .sata0_rx_data    ('0),
    .sata0_rx_sof     ('0),
    .sata0_rx_eof     ('0),
    .sata0_rx_err     ('0),
    .sata0_rx_valid   ('0),
    .sata0_rx_ready   (),
    .sata0_reset_req  (),
    .sata1_tx_data    (),
    .sata1_tx_sof     (),
    .sata1_tx_eof     (),
    .sata1_tx_err     (),
    .sata1_tx_valid   (),
    .sata1_tx_ready   ('0),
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
    .sata2_tx_ready   ('0),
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
    .sata3_tx_ready   ('0),
    .sata3_rx_data    ('0),
    .sata3_rx_sof     ('0),
    .sata3_rx_eof     ('0),
    .sata3_rx_err     ('0),
    .sata3_rx_valid   ('0),
    .sata3_rx_ready   (),
    .sata3_reset_req  (),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_irq          (axi_irq)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // The master sees the block's outputs through its outside path
  logic awready_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic rvalid_seen = 1'b0;

  always @(axi_awready) awready_seen <= #(OUTSIDE_PATH) axi_awready;
  always @(axi_arready) arready_seen <= #(OUTSIDE_PATH) axi_arready;
  always @(axi_bvalid) bvalid_seen <= #(OUTSIDE_PATH) axi_bvalid;
  always @(axi_rvalid) rvalid_seen <= #(OUTSIDE_PATH) axi_rvalid;

  // master handshakes as its input register samples them
  int          writes_open = 0;
  int          reads_open = 0;
  int          writes_handed = 0;
  int          reads_handed = 0;
  int          writes_answered = 0;
  int          reads_answered = 0;
  logic [31:0] read_data;

  always @(posedge cfg_clk) begin
    if (axi_awvalid && axi_wvalid && awready_seen) begin
      writes_open++;
      writes_handed++;
      axi_awvalid <= #1 1'b0;
      axi_wvalid <= #1 1'b0;
    end
    if (axi_arvalid && arready_seen) begin
      reads_open++;
      reads_handed++;
      axi_arvalid <= #1 1'b0;
    end
    if (bvalid_seen) begin
      if (writes_open == 0) fail("bvalid for a write that the master did not hand over");
      else writes_open--;
      writes_answered++;
    end
    if (rvalid_seen) begin
      if (reads_open == 0) fail("rvalid for a read that the master did not hand over");
      else reads_open--;
      read_data = axi_rdata;
      reads_answered++;
    end
  end

  // the readies change only at cfg_clk edges
  realtime cfg_edge_time = 0;
  logic    watching = 1'b0;

  always @(posedge cfg_clk) cfg_edge_time = $realtime;

  always @(axi_awready or axi_wready or axi_arready) begin
    if (watching && $realtime - cfg_edge_time > 0.001ns) begin
      fail($sformatf("AXI ready changed %.3f ns after a cfg_clk edge, between edges", ($realtime - cfg_edge_time) / 1ns));
    end
  end

  // low from the third cfg_clk edge after core_rst_n falls until the core is released
  int edges_in_reset = 0;

  always @(posedge cfg_clk) begin
    edges_in_reset = core_rst_n ? 0 : edges_in_reset + 1;
    #1;
    if (watching && !core_rst_n && edges_in_reset >= 3 && (axi_awready || axi_wready || axi_arready)) begin
      fail($sformatf("AXI ready high at cfg_clk edge %0d of a core reset", edges_in_reset));
    end
  end

  // wait for a cfg_clk edge, then 1 ns
  task automatic cfg_step(input int count = 1);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // both resets, released together, and a fresh master
  task automatic reset_all();
    watching = 1'b0;
    cfg_step();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    cfg_step(6);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_step(8);
    writes_open = 0;
    reads_open = 0;
    writes_handed = 0;
    reads_handed = 0;
    writes_answered = 0;
    reads_answered = 0;
    watching = 1'b1;
  endtask

  function automatic void offer_write(input logic [11:0] addr, input logic [31:0] data);
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
  endfunction

  function automatic void offer_read(input logic [11:0] addr);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
  endfunction

  // wait until every handed-over request has its response
  task automatic wait_responses(input string what);
    int waited = 0;
    while ((writes_open != 0 || reads_open != 0 || axi_awvalid || axi_arvalid) && waited < RESPONSE_LIMIT) begin
      cfg_step();
      waited++;
    end
    if (writes_open != 0) fail($sformatf("%s: write handed over got no bvalid in %0d cfg cycles", what, RESPONSE_LIMIT));
    if (reads_open != 0) fail($sformatf("%s: read handed over got no rvalid in %0d cfg cycles", what, RESPONSE_LIMIT));
    if (axi_awvalid || axi_arvalid) fail($sformatf("%s: request not taken in %0d cfg cycles", what, RESPONSE_LIMIT));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    offer_read(addr);
    wait_responses(what);
    if (read_data !== expected) fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, read_data, expected));
  endtask

  // hold the core reset, then release it 0.4 core periods after a core edge
  task automatic hold_and_release(input int cfg_cycles);
    cfg_step(cfg_cycles);
    @(posedge core_clk);
    #(0.4 * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  // core_rst_n falls 4 ns before the edge after the one that raised the readies
  task automatic fall_before_edge(input bit read);
    if (read) offer_read(ADDR_ID);
    else offer_write(ADDR_SCRATCH, 32'hDEAD_0001);
    do cfg_step(); while (!(read ? axi_arready : axi_awready));
    #(CFG_PERIOD - 1ns - 4ns);
    core_rst_n = 1'b0;
    cfg_step();
  endtask

  task automatic case_write_at_fall();
    $display("case write_at_fall: awready rises, core_rst_n falls 4 ns before the next cfg_clk edge");
    reset_all();
    fall_before_edge(1'b0);
    if (writes_handed != 1) fail("write_at_fall: the master did not hand the write over at the edge after the fall");
    cfg_step();
    offer_write(ADDR_SCRATCH, 32'h5EED_0002);
    cfg_step(6);
    if (writes_handed != 1) fail("write_at_fall: a write was taken during the core reset");
    hold_and_release(20);
    wait_responses("write_at_fall");
    check_read(ADDR_SCRATCH, 32'h5EED_0002, "write_at_fall");
    if (writes_handed != 2) fail($sformatf("write_at_fall: %0d writes handed over, expected 2", writes_handed));
    $display("case write_at_fall: %0d writes handed over, %0d answered", writes_handed, writes_answered);
  endtask

  task automatic case_read_at_fall();
    $display("case read_at_fall: arready rises, core_rst_n falls 4 ns before the next cfg_clk edge");
    reset_all();
    fall_before_edge(1'b1);
    if (reads_handed != 1) fail("read_at_fall: the master did not hand the read over at the edge after the fall");
    cfg_step();
    offer_read(ADDR_ID);
    cfg_step(6);
    if (reads_handed != 1) fail("read_at_fall: a read was taken during the core reset");
    hold_and_release(20);
    wait_responses("read_at_fall");
    check_read(ADDR_ID, ID_VALUE, "read_at_fall");
    if (reads_handed != 3) fail($sformatf("read_at_fall: %0d reads handed over, expected 3", reads_handed));
    $display("case read_at_fall: %0d reads handed over, %0d answered", reads_handed, reads_answered);
  endtask

  // core_rst_n falls 4 ns after the edge that raised the readies
  task automatic case_fall_after_edge();
    $display("case fall_after_edge: core_rst_n falls 4 ns after the cfg_clk edge that raised the readies");
    reset_all();
    offer_write(ADDR_SCRATCH, 32'hDEAD_0003);
    offer_read(ADDR_ID);
    do cfg_step(); while (!axi_awready);
    #3;
    core_rst_n = 1'b0;
    hold_and_release(20);
    wait_responses("fall_after_edge");
    check_read(ADDR_ID, ID_VALUE, "fall_after_edge");
    $display("case fall_after_edge: %0d writes and %0d reads answered", writes_answered, reads_answered);
  endtask

  // Short core resets against the register crossing

  // Core edges are numbered from 0; cfg_clk rises at the even ones. The bench
  // takes the edges of the reset and of each handshake and response from what
  // it sees at the pins.
  int   core_edge = -1;
  int   fall_edge = -1000;
  int   release_edge = -1000;
  logic core_rst_sampled = 1'b0;

  // R is the first core edge that samples core_rst_n high after a fall
  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n && !core_rst_sampled) release_edge = core_edge;
    core_rst_sampled = core_rst_n;
  end

  // the last core edge before core_rst_n falls
  always @(negedge core_rst_n) fall_edge = core_edge;

  // handshakes as the block samples them, and the edges at which the responses rise
  int write_hs_pins = 0;
  int read_hs_pins = 0;
  int bvalid_rises = 0;
  int rvalid_rises = 0;
  int write_hs_edge = 0;
  int read_hs_edge = 0;
  int bvalid_edge = 0;
  int rvalid_edge = 0;

  always @(posedge cfg_clk) begin
    if (axi_awvalid && axi_wvalid && axi_awready && axi_wready) begin
      write_hs_pins++;
      write_hs_edge = core_edge;
    end
    if (axi_arvalid && axi_arready) begin
      read_hs_pins++;
      read_hs_edge = core_edge;
    end
  end

  always @(posedge axi_bvalid) begin
    bvalid_rises++;
    bvalid_edge = core_edge;
  end

  always @(posedge axi_rvalid) begin
    rvalid_rises++;
    rvalid_edge = core_edge;
  end

  // The core logic runs at an edge before the fall, and again from R+2, when
  // the synchronizer's second flop has risen at R+1.
  function automatic bit core_runs(input int edge_number);
    return edge_number <= fall_edge || edge_number >= release_edge + 2;
  endfunction

  // an edge relative to R
  function automatic string from_release(input int edge_number);
    int delta = edge_number - release_edge;
    if (delta == 0) return "R";
    return delta > 0 ? $sformatf("R+%0d", delta) : $sformatf("R-%0d", -delta);
  endfunction

  // an edge relative to the fall
  function automatic string from_fall(input int edge_number);
    int delta = edge_number - fall_edge;
    if (delta == 0) return "F";
    return delta > 0 ? $sformatf("F+%0d", delta) : $sformatf("F-%0d", -delta);
  endfunction

  localparam int SWEEP_WIDTHS = 6;
  localparam int SWEEP_FIRST_OFFSET = -5;
  localparam int SWEEP_LAST_OFFSET = 6;

  // Core resets of 1 to 6 core cycles fall just after a core edge F, after a
  // cfg edge (F even) or between two (F odd), and rise just after edge F+width,
  // so R = F+width+1. In each round a SCRATCH write with a value of its own is
  // shown at a cfg edge from 10 core edges before the fall to 12 after it, and
  // an ID read one cfg cycle earlier, at the same edge or one cfg cycle later;
  // each is held until it is handshaken. From the edges seen at the pins:
  // - each handshake gets exactly one response;
  // - the ID read gives 5354_5042h if the core runs at every core edge from its
  //   handshake to the rise of rvalid, 0 if it runs at none, either if mixed;
  // - SCRATCH, read back after the round, holds the round's value if the core
  //   runs at the edge at which bvalid rose and that edge is after the fall.
  //   Otherwise it is 0: a write whose effect falls in the reset or before the
  //   synchronizer releases the core is lost, and one that took effect before
  //   the fall was cleared by the reset, as was the value of the round before.
  task automatic case_short_reset_sweep();
    int round = 0;
    int cover_write[int];
    int cover_read[int];
    int cover_bvalid[int];
    int failing_round_seen = 0;
    string phase_name[2] = '{"even", "odd"};
    $display("case short_reset_sweep: core resets of 1 to %0d core cycles against SCRATCH writes and ID reads",
             SWEEP_WIDTHS);
    reset_all();
    for (int width = 1; width <= SWEEP_WIDTHS; width++) begin
      int rounds = 0;
      int taken = 0;
      int lost = 0;
      int id_running = 0;
      int id_reset = 0;
      int id_mixed = 0;
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET; offset++) begin
          for (int stagger = -1; stagger <= 1; stagger++) begin
            int          anchor;
            int          fall_at;
            int          write_at;
            int          read_at;
            int          writes_before;
            int          reads_before;
            int          running;
            logic [31:0] value;
            logic [31:0] id_data;
            logic [31:0] scratch_expected;
            string       name;
            string       why;
            string       where;

            // start on a cfg edge with the engine idle
            cfg_step();
            anchor = core_edge + 14;
            fall_at = anchor + phase;
            write_at = anchor + 2 * offset;
            read_at = write_at + 2 * stagger;
            value = {16'h98DB ^ 16'(round), 16'h65F4 + 16'(round)};
            write_hs_pins = 0;
            read_hs_pins = 0;
            bvalid_rises = 0;
            rvalid_rises = 0;
            writes_before = writes_answered;
            reads_before = reads_answered;
            fork
              begin
                wait (core_edge == fall_at);
                #0.5ns;
                core_rst_n = 1'b0;
                wait (core_edge == fall_at + width);
                #0.5ns;
                core_rst_n = 1'b1;
              end
              begin
                wait (core_edge == write_at);
                #1ns;
                offer_write(ADDR_SCRATCH, value);
              end
              begin
                wait (core_edge == read_at);
                #1ns;
                offer_read(ADDR_ID);
              end
            join
            wait (release_edge > fall_edge);
            name = $sformatf("short_reset_sweep round %0d (%0d-cycle core reset after an %s edge, write shown at %s, read at %s)",
                             round, width, phase_name[phase], from_fall(write_at), from_fall(read_at));
            wait_responses(name);
            where = $sformatf(" [fall after edge %0d, R = %0d]", fall_edge, release_edge);
            if (release_edge != fall_at + width + 1) begin
              fail({$sformatf("%s: R at edge %0d, expected %0d", name, release_edge, fall_at + width + 1), where});
            end

            // every handshake at the pins has its one response
            if (write_hs_pins != 1 || bvalid_rises != write_hs_pins || writes_answered - writes_before != 1) begin
              fail({$sformatf("%s: %0d write handshakes, %0d bvalid rises, %0d responses taken, expected 1 each",
                             name, write_hs_pins, bvalid_rises, writes_answered - writes_before), where});
            end
            if (read_hs_pins != 1 || rvalid_rises != read_hs_pins || reads_answered - reads_before != 1) begin
              fail({$sformatf("%s: %0d read handshakes, %0d rvalid rises, %0d responses taken, expected 1 each",
                             name, read_hs_pins, rvalid_rises, reads_answered - reads_before), where});
            end
            if (bvalid_edge <= write_hs_edge || rvalid_edge <= read_hs_edge) begin
              fail({$sformatf("%s: response before its handshake", name), where});
            end
            id_data = read_data;

            // the ID read against the edges from its handshake to rvalid's rise
            running = 0;
            for (int e = read_hs_edge; e <= rvalid_edge; e++) running += core_runs(e);
            if (running == rvalid_edge - read_hs_edge + 1) begin
              id_running++;
              if (id_data !== ID_VALUE) begin
                fail({$sformatf("%s: ID read handshaken at %s, rvalid at %s, core running throughout, gave %h, expected %h",
                               name, from_release(read_hs_edge), from_release(rvalid_edge), id_data, ID_VALUE), where});
              end
            end else if (running == 0) begin
              id_reset++;
              if (id_data !== '0) begin
                fail({$sformatf("%s: ID read handshaken at %s, rvalid at %s, core in reset throughout, gave %h, expected 0",
                               name, from_release(read_hs_edge), from_release(rvalid_edge), id_data), where});
              end
            end else begin
              id_mixed++;
              if (id_data !== ID_VALUE && id_data !== '0) begin
                fail({$sformatf("%s: ID read handshaken at %s, rvalid at %s, gave %h, expected %h or 0",
                               name, from_release(read_hs_edge), from_release(rvalid_edge), id_data, ID_VALUE), where});
              end
            end

            // the write takes effect at the edge at which bvalid rose
            if (!core_runs(bvalid_edge)) begin
              scratch_expected = '0;
              why = "lost in the reset";
              lost++;
            end else if (bvalid_edge <= fall_edge) begin
              scratch_expected = '0;
              why = "cleared by the reset";
              lost++;
            end else begin
              scratch_expected = value;
              why = "taken";
              taken++;
            end
            cover_write[write_hs_edge - release_edge]++;
            cover_read[read_hs_edge - release_edge]++;
            cover_bvalid[bvalid_edge - release_edge]++;
            if (width == 1 && phase == 0 && write_at == fall_at && read_at == fall_at
                && write_hs_edge == release_edge + 2 && read_hs_edge == release_edge + 2) begin
              failing_round_seen++;
            end

            // read SCRATCH back with the core running
            while (core_edge < release_edge + 4) cfg_step();
            offer_read(ADDR_SCRATCH);
            wait_responses(name);
            if (read_data !== scratch_expected) begin
              fail({$sformatf("%s: write handshaken at %s, bvalid at %s (%s), SCRATCH read back %h, expected %h",
                             name, from_release(write_hs_edge), from_release(bvalid_edge), why, read_data,
                             scratch_expected), where});
            end
            round++;
            rounds++;
          end
        end
      end
      $display("case short_reset_sweep: %0d-cycle resets: %0d rounds, write taken in %0d and lost in %0d, ID read with the core running in %0d, in reset in %0d, mixed in %0d",
               width, rounds, taken, lost, id_running, id_reset, id_mixed);
    end

    // The sweep must put handshakes at R, R+2 and R+4 and a bvalid on each side
    // of the release, R+1 and R+2, and include the round of the repaired fault.
    for (int delta = 0; delta <= 4; delta += 2) begin
      if (!cover_write.exists(delta)) fail($sformatf("short_reset_sweep: no write handshaken at R+%0d", delta));
      if (!cover_read.exists(delta)) fail($sformatf("short_reset_sweep: no read handshaken at R+%0d", delta));
    end
    for (int delta = 1; delta <= 2; delta++) begin
      if (!cover_bvalid.exists(delta)) fail($sformatf("short_reset_sweep: no bvalid at R+%0d", delta));
    end
    if (failing_round_seen == 0) fail("short_reset_sweep: the round of the repaired fault did not happen");
    $display("case short_reset_sweep: %0d rounds; writes handshaken at R, R+2, R+4 in %0d, %0d, %0d rounds, reads in %0d, %0d, %0d; bvalid at R+1, R+2 in %0d, %0d",
             round, cover_write.exists(0) ? cover_write[0] : 0, cover_write.exists(2) ? cover_write[2] : 0,
             cover_write.exists(4) ? cover_write[4] : 0, cover_read.exists(0) ? cover_read[0] : 0,
             cover_read.exists(2) ? cover_read[2] : 0, cover_read.exists(4) ? cover_read[4] : 0,
             cover_bvalid.exists(1) ? cover_bvalid[1] : 0, cover_bvalid.exists(2) ? cover_bvalid[2] : 0);
  endtask

  initial begin
    string only;
    if (!$value$plusargs("case=%s", only)) only = "";
    $display("stpb_core_reset_axi_tb: outside path %.1f ns", OUTSIDE_PATH / 1ns);
    if (only == "" || only == "write_at_fall") case_write_at_fall();
    if (only == "" || only == "read_at_fall") case_read_at_fall();
    if (only == "" || only == "fall_after_edge") case_fall_after_edge();
    if (only == "" || only == "short_reset_sweep") case_short_reset_sweep();
    if (errors == 0) begin
      $display("DIRECTED PASS core reset axi");
    end else begin
      $display("DIRECTED FAIL core reset axi: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("DIRECTED FAIL core reset axi: watchdog");
    $finish;
  end

endmodule
