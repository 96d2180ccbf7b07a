// Drive reset at the pins of the cluster

`timescale 1ns/1ps

module stpb_drive_reset_tb;
  import stpb_pkg::*;

  parameter int NUM_CONTEXTS = 3;

  localparam realtime CORE_PERIOD = 13.333ns;
  localparam int WAIT_LIMIT = 2000;
  localparam logic [63:0] ADDRESS_A = 64'h5000_C500_0000_0013;
  localparam logic [63:0] ADDRESS_B = 64'h5000_C500_0000_0023;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_ERR_STATUS = 12'h108;
  localparam logic [11:0] REG_CONTEXT_ADDRESS = 12'h140;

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
  logic        sas_tx_err;
  logic        sas_tx_valid;
  logic        sas_tx_ready = 1'b1;

  // port 0, drive side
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

  // register bus
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic        axi_rvalid;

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
    .sas0_tx_err      (sas_tx_err),
    .sas0_tx_valid    (sas_tx_valid),
    .sas0_tx_ready    (sas_tx_ready),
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
    .sata0_tx_err     (sata_tx_err),
    .sata0_tx_valid   (sata_tx_valid),
    .sata0_tx_ready   (1'b1),
    .sata0_rx_data    (sata_rx_data),
    .sata0_rx_sof     (sata_rx_sof),
    .sata0_rx_eof     (sata_rx_eof),
    .sata0_rx_err     (1'b0),
    .sata0_rx_valid   (sata_rx_valid),
    .sata0_rx_ready   (sata_rx_ready),
    .sata0_reset_req  (sata_reset_req),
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
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_irq          ()
  );

  // Count at the falling edge, so that code at a rising edge and code just after it read the same number.
  int    cycle = 1;
  int    errors = 0;
  string case_name;
  bit    case_failed;
  bit    case_stopped;

  always @(negedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    errors++;
    case_failed = 1'b1;
  endtask

  // A miss after which the rest of the case would only repeat it
  task automatic stop(input string message);
    fail(message);
    case_stopped = 1'b1;
  endtask

  class Frame;
    logic [31:0] dw[$];
    logic [63:0] addr;
    logic        err;
    int          last_edge;
  endclass

  function automatic string initiator(input logic [63:0] addr);
    if (addr == ADDRESS_A) return "A";
    if (addr == ADDRESS_B) return "B";
    return $sformatf("%h", addr);
  endfunction

  function automatic string frame_name(input logic [31:0] words[$]);
    if (words.size() == 5 && words[0] == REJECT_DWORD0) return "abort answer";
    case (words[0][7:0])
      FIS_REG_H2D:      return "command";
      FIS_REG_D2H:      return "Register D2H";
      FIS_SDB:          return "SDB";
      FIS_DMA_SETUP:    return "DMA Setup";
      FIS_DMA_ACTIVATE: return "DMA Activate";
      FIS_PIO_SETUP:    return "PIO Setup";
      FIS_DATA:         return "Data FIS";
      default:          return $sformatf("frame %h", words[0]);
    endcase
  endfunction

  // frames taken on both outputs
  Frame host_frames[$];
  Frame drive_frames[$];
  Frame host_open;
  Frame drive_open;

  always @(posedge core_clk) begin
    if (core_rst_n && sas_tx_valid && sas_tx_ready) begin
      if (sas_tx_sof) begin
        host_open = new;
        host_open.addr = sas_tx_addr;
      end
      host_open.dw.push_back(sas_tx_data);
      if (sas_tx_eof) begin
        host_open.err = sas_tx_err;
        host_open.last_edge = cycle;
        host_frames.push_back(host_open);
      end
    end
    if (core_rst_n && sata_tx_valid) begin
      if (sata_tx_sof) drive_open = new;
      drive_open.dw.push_back(sata_tx_data);
      if (sata_tx_eof) begin
        drive_open.err = sata_tx_err;
        drive_open.last_edge = cycle;
        drive_frames.push_back(drive_open);
      end
    end
  end

  // first and last dwords on the four streams, with +trace
  bit trace = 1'b0;

  always @(posedge core_clk) begin
    if (trace && core_rst_n) begin
      if (sata_rx_valid && sata_rx_ready && (sata_rx_sof || sata_rx_eof)) begin
        $display("    edge %0d: sata0_rx %h%s", cycle, sata_rx_data, sata_rx_eof ? " last" : "");
      end
      if (sata_tx_valid && (sata_tx_sof || sata_tx_eof)) begin
        $display("    edge %0d: sata0_tx %h%s", cycle, sata_tx_data, sata_tx_eof ? " last" : "");
      end
      if (sas_rx_valid && sas_rx_ready && (sas_rx_sof || sas_rx_eof)) begin
        $display("    edge %0d: sas0_rx %h%s", cycle, sas_rx_data, sas_rx_eof ? " last" : "");
      end
      if (sas_tx_valid && sas_tx_ready && (sas_tx_sof || sas_tx_eof)) begin
        $display("    edge %0d: sas0_tx %h to %s%s", cycle, sas_tx_data, initiator(sas_tx_addr), sas_tx_eof ? " last" : "");
      end
      if (sata_reset_req) $display("    edge %0d: sata0_reset_req", cycle);
    end
  end

  // edges at which the dwords of the latest frame from the drive were taken
  int rx_edges[$];

  always @(posedge core_clk) begin
    if (core_rst_n && sata_rx_valid && sata_rx_ready) begin
      if (sata_rx_sof) rx_edges = {};
      rx_edges.push_back(cycle);
    end
  end

  // The drive reset starts at the edge before the one that samples sata0_reset_req high.
  int reset_edge = 0;
  int write_edge = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && sata_reset_req) reset_edge = cycle - 1;
  end

  always @(posedge axi_bvalid) write_edge = cycle;

  // inputs change one nanosecond after the edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #1;
    end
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

  task automatic host_frame(input logic [31:0] words[$]);
    for (int index = 0; index < words.size(); index++) begin
      host_send(words[index], index == 0, index == words.size() - 1);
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

  task automatic open_connection(input logic [63:0] addr);
    open_req = 1'b1;
    open_addr = addr;
    forever begin
      step();
      if (open_ack) break;
    end
    if (!open_accept) stop($sformatf("open of %s not accepted", initiator(addr)));
    step();
    open_req = 1'b0;
  endtask

  // register bus, one access at a time

  // Wait for the ready, taken at a core edge that is also a cfg_clk rising edge.
  task automatic axi_handshake(input bit write);
    int waited;
    waited = 0;
    forever begin
      logic taken;
      taken = (write ? axi_awready && axi_wready : axi_arready) && !cfg_clk;
      @(posedge core_clk);
      if (taken || waited == 100) break;
      waited++;
      #1;
    end
    #1;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_handshake(1'b1);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    while (!axi_bvalid && waited < 100) begin
      step();
      waited++;
    end
    if (!axi_bvalid) stop($sformatf("write of %h got no response", addr));
    while (axi_bvalid) step();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_handshake(1'b0);
    axi_arvalid = 1'b0;
    waited = 0;
    while (!axi_rvalid && waited < 100) begin
      step();
      waited++;
    end
    if (!axi_rvalid) stop($sformatf("read of %h got no response", addr));
    data = axi_rdata;
    while (axi_rvalid) step();
  endtask

  // Edges from raising a write to its effect, for each level of cfg_clk at the raise
  int write_latency[2];

  task automatic measure_write_latency();
    for (int level = 0; level < 2; level++) begin
      int raised;
      while (cfg_clk != 1'(level)) step();
      raised = cycle;
      axi_write(REG_SCRATCH, 32'h5EED_0000 + 32'(level));
      write_latency[level] = write_edge - raised;
    end
  endtask

  // frames

  function automatic void command(output logic [31:0] words[$], input logic [7:0] opcode, input logic [31:0] dword3);
    logic [31:0] dword0;
    dword0 = {8'h01, opcode, 8'h80, FIS_REG_H2D};
    words = {dword0, 32'hE000_0000, 32'd0, dword3, 32'd0};
  endfunction

  function automatic void data_fis(output logic [31:0] words[$], input int payload, input logic [31:0] seed);
    words = {32'h0000_0046};
    for (int index = 0; index < payload; index++) begin
      words.push_back(seed ^ (32'(index) * 32'h0101_0101));
    end
  endfunction

  function automatic void pio_setup(output logic [31:0] words[$], input logic to_host);
    logic [31:0] dword0;
    dword0 = {16'h0058, 2'b01, to_host, 5'd0, FIS_PIO_SETUP};
    words = {dword0, 32'd0, 32'd0, 32'h5000_0000, 32'h0000_0200};
  endfunction

  function automatic void dma_setup(output logic [31:0] words[$], input int tag, input logic to_host, input int bytes);
    logic [31:0] dword0;
    dword0 = {16'h0000, 2'b01, to_host, 5'd0, FIS_DMA_SETUP};
    words = {dword0, 32'(tag), 32'd0, 32'd0, 32'd0, 32'(bytes), 32'd0};
  endfunction

  function automatic void abort_answer(output logic [31:0] words[$]);
    words = {REJECT_DWORD0, 32'd0, 32'd0, 32'd0, 32'd0};
  endfunction

  function automatic void register_d2h(output logic [31:0] words[$], input logic [7:0] status);
    logic [31:0] dword0;
    dword0 = {8'h00, status, 8'h40, FIS_REG_D2H};
    words = {dword0, 32'd0, 32'd0, 32'd0, 32'd0};
  endfunction

  task automatic signature();
    drive_frame({32'h0150_0034, 32'd1, 32'd0, 32'd1, 32'd0});
  endtask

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

  task automatic settle(input int quiet_cycles = 30);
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

  function automatic string mismatch(input Frame frame, input logic [31:0] words[$]);
    if (frame.dw.size() != words.size()) return $sformatf("%0d dwords, expected %0d", frame.dw.size(), words.size());
    if (frame.err !== 1'b0) return "last dword flagged with err";
    foreach (words[index]) begin
      if (frame.dw[index] !== words[index]) return $sformatf("dword %0d is %h, expected %h", index, frame.dw[index], words[index]);
    end
    return "";
  endfunction

  // The next frame on sas0_tx must be words, to the initiator at addr.
  task automatic expect_host(input string what, input logic [63:0] addr, input logic [31:0] words[$]);
    Frame  frame;
    string wrong;
    if (case_stopped) return;
    wait_host_frame(frame);
    if (frame == null) begin
      stop($sformatf("%s to %s not sent on sas0_tx", what, initiator(addr)));
      return;
    end
    if (frame.addr != addr || frame_name(frame.dw) != frame_name(words)) begin
      stop($sformatf("expected the %s to %s, got the %s to %s", what, initiator(addr), frame_name(frame.dw),
                     initiator(frame.addr)));
      return;
    end
    wrong = mismatch(frame, words);
    if (wrong != "") begin
      stop($sformatf("%s to %s: %s", what, initiator(addr), wrong));
      return;
    end
    $display("  %s: %s to %s, edge %0d", case_name, what, initiator(addr), frame.last_edge);
  endtask

  // Both frames must reach the initiator at addr, first before last. A
  // wrong order is reported and the case goes on, so that its later checks
  // still run.
  task automatic expect_in_order(input logic [63:0] addr, input string first_what, input logic [31:0] first[$],
                                 input string last_what, input logic [31:0] last[$]);
    Frame frames[2];
    int   first_at;
    if (case_stopped) return;
    for (int count = 0; count < 2; count++) begin
      wait_host_frame(frames[count]);
      if (frames[count] == null) begin
        stop($sformatf("%0d of the %s and the %s to %s sent on sas0_tx", count, first_what, last_what, initiator(addr)));
        return;
      end
      if (frames[count].addr != addr) begin
        stop($sformatf("%s sent to %s, expected only the %s and the %s to %s", frame_name(frames[count].dw),
                       initiator(frames[count].addr), first_what, last_what, initiator(addr)));
        return;
      end
    end
    first_at = mismatch(frames[0], first) == "" ? 0 : (mismatch(frames[1], first) == "" ? 1 : -1);
    if (first_at < 0 || mismatch(frames[1 - first_at], last) != "") begin
      stop($sformatf("expected the %s and the %s to %s, got the %s and the %s", first_what, last_what, initiator(addr),
                     frame_name(frames[0].dw), frame_name(frames[1].dw)));
      return;
    end
    if (first_at == 1) begin
      fail($sformatf("%s sent to %s before the %s", last_what, initiator(addr), first_what));
    end else begin
      $display("  %s: %s to %s at edge %0d, then the %s at edge %0d", case_name, first_what, initiator(addr),
               frames[0].last_edge, last_what, frames[1].last_edge);
    end
  endtask

  // The next frame on sata0_tx must be the command with this opcode.
  task automatic expect_command(input string what, input logic [7:0] opcode, output int tag);
    Frame frame;
    tag = -1;
    if (case_stopped) return;
    wait_drive_frame(frame);
    if (frame == null) begin
      stop($sformatf("%s not issued in %0d cycles", what, WAIT_LIMIT));
      return;
    end
    if (frame.dw[0][7:0] != FIS_REG_H2D || frame.dw[0][23:16] != opcode) begin
      stop($sformatf("expected %s on sata0_tx, got the %s %h", what, frame_name(frame.dw), frame.dw[0]));
      return;
    end
    tag = int'(frame.dw[3][7:3]);
    $display("  %s: %s issued, edge %0d", case_name, what, frame.last_edge);
  endtask

  task automatic expect_drive(input string what, input logic [31:0] words[$]);
    Frame  frame;
    string wrong;
    if (case_stopped) return;
    wait_drive_frame(frame);
    if (frame == null) begin
      stop($sformatf("%s did not reach sata0_tx", what));
      return;
    end
    wrong = mismatch(frame, words);
    if (wrong != "") begin
      stop($sformatf("%s on sata0_tx: %s", what, wrong));
      return;
    end
    $display("  %s: %s on sata0_tx, edge %0d", case_name, what, frame.last_edge);
  endtask

  // Start a drive reset offset edges after the frame's first dword. The
  // write takes 5 or 6 edges, more than the way to that dword, so it is
  // raised first and the frame follows by the measured latency less offset.
  // The edges at which the dwords were taken then show where the reset
  // fell. It must start after dword routed is taken, so that the frame
  // keeps its owner, and at least one edge before the last dword, whose
  // decode then falls after the reset has cleared the phase. A frame of
  // one dword allows only the edge after it.
  task automatic frame_with_reset(input string what, input logic [31:0] words[$], input int offset, input int routed);
    int lead;
    int lowest;
    int highest;
    lead = write_latency[cfg_clk] - offset;
    if (lead < 1) begin
      stop($sformatf("write latency %0d too short for offset %0d", write_latency[cfg_clk], offset));
      return;
    end
    fork
      axi_write(REG_CTRL, 32'h0000_0003);
      begin
        step(lead - 1);
        drive_frame(words);
      end
    join
    step(2);
    if (case_stopped) return;
    if (rx_edges.size() != words.size()) begin
      stop($sformatf("%0d dwords of the %s taken, expected %0d", rx_edges.size(), what, words.size()));
      return;
    end
    lowest = rx_edges[routed] + 1;
    highest = words.size() > 1 ? rx_edges[words.size() - 1] - 1 : rx_edges[0] + 1;
    if (reset_edge != write_edge || reset_edge < lowest || reset_edge > highest) begin
      stop($sformatf("drive reset started at edge %0d (write at %0d), outside edges %0d to %0d of the %s", reset_edge,
                     write_edge, lowest, highest, what));
      return;
    end
    $display("  %s: %s taken at edges %0d to %0d, drive reset at edge %0d", case_name, what, rx_edges[0],
             rx_edges[words.size() - 1], reset_edge);
  endtask

  // A Data FIS from A after the reset opens no phase: it is dropped with UNSUPPORTED_H2D.
  task automatic expect_data_dropped();
    logic [31:0] words[$];
    logic [31:0] status;
    if (case_stopped) return;
    axi_write(REG_ERR_STATUS, 32'h0000_07FF);
    data_fis(words, 128, 32'hDEAD_0000);
    host_frame(words);
    settle();
    if (drive_frames.size() != 0) begin
      stop($sformatf("A's Data FIS after the reset reached sata0_tx as the %s of %0d dwords",
                     frame_name(drive_frames[0].dw), drive_frames[0].dw.size()));
      return;
    end
    axi_read(REG_ERR_STATUS, status);
    if (!status[ERR_UNSUPPORTED_H2D]) begin
      stop($sformatf("A's Data FIS after the reset left ERR_STATUS at %h, without UNSUPPORTED_H2D", status));
      return;
    end
    $display("  %s: A's Data FIS dropped with UNSUPPORTED_H2D", case_name);
  endtask

  // WRITE SECTORS of one block, answered by the drive and by A in full
  task automatic pio_write(input string what);
    logic [31:0] words[$];
    int          tag;
    command(words, 8'h30, 32'd1);
    host_frame(words);
    expect_command(what, 8'h30, tag);
    pio_setup(words, 1'b0);
    drive_frame(words);
    expect_host($sformatf("PIO Setup of the %s", what), ADDRESS_A, words);
    if (case_stopped) return;
    data_fis(words, 128, 32'hB10C_0000);
    host_frame(words);
    expect_drive($sformatf("block of the %s", what), words);
    register_d2h(words, 8'h50);
    drive_frame(words);
    expect_host($sformatf("Register D2H of the %s", what), ADDRESS_A, words);
  endtask

  // core reset, signature, write latency, and the contexts: B at 0 and A at 1, or A alone at 0
  task automatic start_case(input string name, input bit with_b);
    logic [31:0] first_address;
    case_name = name;
    case_failed = 1'b0;
    case_stopped = 1'b0;
    $display("CASE %s: start, %0d contexts", name, NUM_CONTEXTS);
    open_req = 1'b0;
    sas_tx_ready = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    step(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    step(12);
    signature();
    step(5);
    measure_write_latency();
    $display("  %s: write latency %0d edges from a raise at cfg_clk low, %0d at cfg_clk high", name,
             write_latency[0], write_latency[1]);
    host_frames = {};
    drive_frames = {};
    if (with_b) open_connection(ADDRESS_B);
    open_connection(ADDRESS_A);
    axi_read(REG_CONTEXT_ADDRESS, first_address);
    if (first_address != (with_b ? ADDRESS_B[31:0] : ADDRESS_A[31:0])) begin
      stop($sformatf("context 0 holds address %h", first_address));
    end
  endtask

  task automatic end_case();
    if (!case_stopped && (host_frames.size() != 0 || drive_frames.size() != 0)) begin
      fail($sformatf("%0d frames on sas0_tx and %0d on sata0_tx left over", host_frames.size(), drive_frames.size()));
    end
    $display("CASE %s: %s", case_name, case_failed ? "FAIL" : "PASS");
  endtask

  // cases

  // B's SDB piece is held on sas0_tx and A's PIO Setup has arrived behind
  // it when the reset starts.
  task automatic case_held_frame();
    logic [31:0] words[$];
    logic [31:0] setup[$];
    logic [31:0] abort[$];
    int          tag;

    // run B's queued read up to its data, without its SDB
    open_connection(ADDRESS_B);
    command(words, CMD_READ_FPDMA, 32'd2 << 3);
    host_frame(words);
    expect_command("B's READ FPDMA QUEUED", CMD_READ_FPDMA, tag);
    if (case_stopped) return;
    register_d2h(words, 8'h40);
    drive_frame(words);
    expect_host("Register D2H of the read", ADDRESS_B, words);
    dma_setup(words, tag, 1'b1, 32);
    drive_frame(words);
    words[1] = 32'd2;
    expect_host("read DMA Setup", ADDRESS_B, words);
    data_fis(words, 8, 32'h5EED_0000);
    drive_frame(words);
    expect_host("read Data FIS", ADDRESS_B, words);

    // queue A's WRITE SECTORS behind the active read
    open_connection(ADDRESS_A);
    command(words, 8'h30, 32'd1);
    host_frame(words);
    settle();
    if (!case_stopped && drive_frames.size() != 0) stop("A's WRITE SECTORS issued while B's read was active");

    // hold sas0_tx so that the piece for B stays shown and the PIO Setup waits behind it
    sas_tx_ready = 1'b0;
    drive_frame({32'h0040_40A1, 32'h1 << tag});
    expect_command("A's WRITE SECTORS", 8'h30, tag);
    pio_setup(setup, 1'b0);
    drive_frame(setup);
    step(20);
    if (case_stopped) return;
    if (!(sas_tx_valid && sas_tx_sof && sas_tx_addr == ADDRESS_B && sas_tx_data[7:0] == FIS_SDB)) begin
      stop("B's SDB piece not shown on sas0_tx before the reset");
      return;
    end

    // reset the drive while both wait
    axi_write(REG_CTRL, 32'h0000_0003);
    if (case_stopped) return;
    if (reset_edge != write_edge || reset_edge <= rx_edges[setup.size() - 1] || host_frames.size() != 0) begin
      stop($sformatf("drive reset at edge %0d (write at %0d) not after the PIO Setup's last dword at %0d with sas0_tx held",
                     reset_edge, write_edge, rx_edges[setup.size() - 1]));
      return;
    end
    $display("  %s: PIO Setup taken at edges %0d to %0d, drive reset at edge %0d with B's piece held", case_name,
             rx_edges[0], rx_edges[setup.size() - 1], reset_edge);

    // release sas0_tx
    step(12);
    sas_tx_ready = 1'b1;
    expect_host("SDB piece", ADDRESS_B, {32'h0040_40A1, 32'h1 << 2});
    abort_answer(abort);
    expect_in_order(ADDRESS_A, "PIO Setup", setup, "abort answer", abort);

    // send the signature and a later write
    signature();
    pio_write("WRITE SECTORS after the reset");
  endtask

  // No frame is held, and the reset starts at the PIO Setup's second dword.
  task automatic case_arriving_frame();
    logic [31:0] words[$];
    logic [31:0] setup[$];
    logic [31:0] abort[$];
    int          tag;

    // issue A's WRITE SECTORS
    command(words, 8'h30, 32'd1);
    host_frame(words);
    expect_command("A's WRITE SECTORS", 8'h30, tag);

    // reset the drive inside its PIO Setup
    pio_setup(setup, 1'b0);
    frame_with_reset("PIO Setup", setup, 1, 0);
    abort_answer(abort);
    expect_in_order(ADDRESS_A, "PIO Setup", setup, "abort answer", abort);

    // send the signature and a later write
    signature();
    pio_write("WRITE SECTORS after the reset");
  endtask

  // The reset starts at the PIO Setup's fourth dword, so that its last
  // dword arrives while the signature is awaited.
  task automatic case_pio_setup_phase();
    logic [31:0] words[$];
    logic [31:0] setup[$];
    logic [31:0] abort[$];
    int          tag;

    // issue A's WRITE SECTORS
    command(words, 8'h30, 32'd1);
    host_frame(words);
    expect_command("A's WRITE SECTORS", 8'h30, tag);

    // reset the drive inside its PIO Setup
    pio_setup(setup, 1'b0);
    frame_with_reset("PIO Setup", setup, 3, 0);
    abort_answer(abort);
    expect_in_order(ADDRESS_A, "PIO Setup", setup, "abort answer", abort);

    // send the signature, A's block with no phase, and a later write
    signature();
    expect_data_dropped();
    pio_write("WRITE SECTORS after the reset");
  endtask

  // A DMA Activate has one dword, so the latest reset that still lets it
  // reach A starts at the edge after it, where its phase is recorded.
  task automatic case_dma_activate_phase();
    logic [31:0] words[$];
    logic [31:0] abort[$];
    int          tag;

    // issue A's WRITE DMA
    command(words, 8'hC8, 32'd1);
    host_frame(words);
    expect_command("A's WRITE DMA", 8'hC8, tag);

    // reset the drive at its DMA Activate
    frame_with_reset("DMA Activate", {32'h0000_0039}, 1, 0);
    abort_answer(abort);
    expect_in_order(ADDRESS_A, "DMA Activate", {32'h0000_0039}, "abort answer", abort);

    // send the signature and A's data with no phase
    signature();
    expect_data_dropped();

    // run a later WRITE DMA in full
    command(words, 8'hC8, 32'd1);
    host_frame(words);
    expect_command("WRITE DMA after the reset", 8'hC8, tag);
    drive_frame({32'h0000_0039});
    expect_host("DMA Activate of the WRITE DMA after the reset", ADDRESS_A, {32'h0000_0039});
    if (case_stopped) return;
    data_fis(words, 128, 32'hB10C_0000);
    host_frame(words);
    expect_drive("data of the WRITE DMA after the reset", words);
    register_d2h(words, 8'h50);
    drive_frame(words);
    expect_host("Register D2H of the WRITE DMA after the reset", ADDRESS_A, words);
  endtask

  // The reset starts after the DMA Setup's tag is looked up and before its
  // last dword. A then sends nothing, and its next command must still reach
  // the drive.
  task automatic case_dma_setup_phase();
    logic [31:0] words[$];
    logic [31:0] setup[$];
    int          tag;

    // issue A's WRITE FPDMA QUEUED
    command(words, CMD_WRITE_FPDMA, 32'd5 << 3);
    host_frame(words);
    expect_command("A's WRITE FPDMA QUEUED", CMD_WRITE_FPDMA, tag);
    if (case_stopped) return;
    register_d2h(words, 8'h40);
    drive_frame(words);
    expect_host("Register D2H of the write", ADDRESS_A, words);

    // reset the drive at the DMA Setup's fifth dword
    dma_setup(setup, tag, 1'b0, 512);
    frame_with_reset("DMA Setup", setup, 4, 1);
    setup[1] = 32'd5;
    expect_in_order(ADDRESS_A, "DMA Setup", setup, "abort SDB", {32'h0441_40A1, 32'h1 << 5});

    // send the signature, a later write, and A's data with no phase
    signature();
    command(words, CMD_WRITE_FPDMA, 32'd6 << 3);
    host_frame(words);
    expect_command("WRITE FPDMA QUEUED after the reset", CMD_WRITE_FPDMA, tag);
    expect_data_dropped();

    // finish the later write
    if (case_stopped) return;
    register_d2h(words, 8'h40);
    drive_frame(words);
    expect_host("Register D2H of the write after the reset", ADDRESS_A, words);
    dma_setup(setup, tag, 1'b0, 512);
    drive_frame(setup);
    setup[1] = 32'd6;
    expect_host("DMA Setup of the write after the reset", ADDRESS_A, setup);
    if (case_stopped) return;
    data_fis(words, 128, 32'hB10C_0000);
    host_frame(words);
    expect_drive("data of the write after the reset", words);
    drive_frame({32'h0040_40A1, 32'h1 << tag});
    expect_host("SDB of the write after the reset", ADDRESS_A, {32'h0040_40A1, 32'h1 << 6});
  endtask

  string only = "";
  int    cases_run = 0;

  // run one case, unless +case names another
  task automatic run(input string name, input bit with_b);
    if (only != "" && only != name) return;
    cases_run++;
    start_case(name, with_b);
    case (name)
      "held_frame":         case_held_frame();
      "arriving_frame":     case_arriving_frame();
      "pio_setup_phase":    case_pio_setup_phase();
      "dma_activate_phase": case_dma_activate_phase();
      "dma_setup_phase":    case_dma_setup_phase();
    endcase
    end_case();
  endtask

  initial begin
    void'($value$plusargs("case=%s", only));
    trace = $test$plusargs("trace");
    #1;
    run("held_frame", 1'b1);
    run("arriving_frame", 1'b0);
    run("pio_setup_phase", 1'b0);
    run("dma_activate_phase", 1'b0);
    run("dma_setup_phase", 1'b0);
    if (cases_run == 0) begin
      case_name = only;
      fail("no case of this name");
    end

    if (errors == 0) begin
      $display("DIRECTED PASS drive reset");
    end else begin
      $display("DIRECTED FAIL drive reset: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("DIRECTED FAIL drive reset: watchdog");
    $finish;
  end

endmodule
