// Reference model in place of the bridge cluster

module stpb_cluster #(
  parameter int NUM_CONTEXTS = 3
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // port 0, SAS side
  input  logic [31:0] sas0_rx_data,
  input  logic        sas0_rx_sof,
  input  logic        sas0_rx_eof,
  input  logic        sas0_rx_err,
  input  logic        sas0_rx_valid,
  output logic        sas0_rx_ready,
  input  logic        sas0_open_req,
  input  logic [63:0] sas0_open_addr,
  output logic        sas0_open_ack,
  output logic        sas0_open_accept,
  input  logic        sas0_close,
  output logic [31:0] sas0_tx_data,
  output logic [63:0] sas0_tx_addr,
  output logic        sas0_tx_sof,
  output logic        sas0_tx_eof,
  output logic        sas0_tx_err,
  output logic        sas0_tx_valid,
  input  logic        sas0_tx_ready,

  // port 1, SAS side
  input  logic [31:0] sas1_rx_data,
  input  logic        sas1_rx_sof,
  input  logic        sas1_rx_eof,
  input  logic        sas1_rx_err,
  input  logic        sas1_rx_valid,
  output logic        sas1_rx_ready,
  input  logic        sas1_open_req,
  input  logic [63:0] sas1_open_addr,
  output logic        sas1_open_ack,
  output logic        sas1_open_accept,
  input  logic        sas1_close,
  output logic [31:0] sas1_tx_data,
  output logic [63:0] sas1_tx_addr,
  output logic        sas1_tx_sof,
  output logic        sas1_tx_eof,
  output logic        sas1_tx_err,
  output logic        sas1_tx_valid,
  input  logic        sas1_tx_ready,

  // port 2, SAS side
  input  logic [31:0] sas2_rx_data,
  input  logic        sas2_rx_sof,
  input  logic        sas2_rx_eof,
  input  logic        sas2_rx_err,
  input  logic        sas2_rx_valid,
  output logic        sas2_rx_ready,
  input  logic        sas2_open_req,
  input  logic [63:0] sas2_open_addr,
  output logic        sas2_open_ack,
  output logic        sas2_open_accept,
  input  logic        sas2_close,
  output logic [31:0] sas2_tx_data,
  output logic [63:0] sas2_tx_addr,
  output logic        sas2_tx_sof,
  output logic        sas2_tx_eof,
  output logic        sas2_tx_err,
  output logic        sas2_tx_valid,
  input  logic        sas2_tx_ready,

  // port 3, SAS side
  input  logic [31:0] sas3_rx_data,
  input  logic        sas3_rx_sof,
  input  logic        sas3_rx_eof,
  input  logic        sas3_rx_err,
  input  logic        sas3_rx_valid,
  output logic        sas3_rx_ready,
  input  logic        sas3_open_req,
  input  logic [63:0] sas3_open_addr,
  output logic        sas3_open_ack,
  output logic        sas3_open_accept,
  input  logic        sas3_close,
  output logic [31:0] sas3_tx_data,
  output logic [63:0] sas3_tx_addr,
  output logic        sas3_tx_sof,
  output logic        sas3_tx_eof,
  output logic        sas3_tx_err,
  output logic        sas3_tx_valid,
  input  logic        sas3_tx_ready,

  // port 0, SATA side
  output logic [31:0] sata0_tx_data,
  output logic        sata0_tx_sof,
  output logic        sata0_tx_eof,
  output logic        sata0_tx_err,
  output logic        sata0_tx_valid,
  input  logic        sata0_tx_ready,
  input  logic [31:0] sata0_rx_data,
  input  logic        sata0_rx_sof,
  input  logic        sata0_rx_eof,
  input  logic        sata0_rx_err,
  input  logic        sata0_rx_valid,
  output logic        sata0_rx_ready,
  output logic        sata0_reset_req,

  // port 1, SATA side
  output logic [31:0] sata1_tx_data,
  output logic        sata1_tx_sof,
  output logic        sata1_tx_eof,
  output logic        sata1_tx_err,
  output logic        sata1_tx_valid,
  input  logic        sata1_tx_ready,
  input  logic [31:0] sata1_rx_data,
  input  logic        sata1_rx_sof,
  input  logic        sata1_rx_eof,
  input  logic        sata1_rx_err,
  input  logic        sata1_rx_valid,
  output logic        sata1_rx_ready,
  output logic        sata1_reset_req,

  // port 2, SATA side
  output logic [31:0] sata2_tx_data,
  output logic        sata2_tx_sof,
  output logic        sata2_tx_eof,
  output logic        sata2_tx_err,
  output logic        sata2_tx_valid,
  input  logic        sata2_tx_ready,
  input  logic [31:0] sata2_rx_data,
  input  logic        sata2_rx_sof,
  input  logic        sata2_rx_eof,
  input  logic        sata2_rx_err,
  input  logic        sata2_rx_valid,
  output logic        sata2_rx_ready,
  output logic        sata2_reset_req,

  // port 3, SATA side
  output logic [31:0] sata3_tx_data,
  output logic        sata3_tx_sof,
  output logic        sata3_tx_eof,
  output logic        sata3_tx_err,
  output logic        sata3_tx_valid,
  input  logic        sata3_tx_ready,
  input  logic [31:0] sata3_rx_data,
  input  logic        sata3_rx_sof,
  input  logic        sata3_rx_eof,
  input  logic        sata3_rx_err,
  input  logic        sata3_rx_valid,
  output logic        sata3_rx_ready,
  output logic        sata3_reset_req,

  // AXI4-Lite slave on cfg_clk
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq
);

  import stpb_ref_pkg::*;

  // Pins gathered by port number
  logic [3:0][31:0] sas_rx_data;
  logic [3:0]       sas_rx_sof, sas_rx_eof, sas_rx_err, sas_rx_valid, sas_open_req, sas_close, sas_tx_ready;
  logic [3:0][63:0] sas_open_addr;
  logic [3:0]       sata_tx_ready;
  logic [3:0][31:0] sata_rx_data;
  logic [3:0]       sata_rx_sof, sata_rx_eof, sata_rx_err, sata_rx_valid;

  assign sas_rx_data   = {sas3_rx_data, sas2_rx_data, sas1_rx_data, sas0_rx_data};
  assign sas_rx_sof    = {sas3_rx_sof, sas2_rx_sof, sas1_rx_sof, sas0_rx_sof};
  assign sas_rx_eof    = {sas3_rx_eof, sas2_rx_eof, sas1_rx_eof, sas0_rx_eof};
  assign sas_rx_err    = {sas3_rx_err, sas2_rx_err, sas1_rx_err, sas0_rx_err};
  assign sas_rx_valid  = {sas3_rx_valid, sas2_rx_valid, sas1_rx_valid, sas0_rx_valid};
  assign sas_open_req  = {sas3_open_req, sas2_open_req, sas1_open_req, sas0_open_req};
  assign sas_open_addr = {sas3_open_addr, sas2_open_addr, sas1_open_addr, sas0_open_addr};
  assign sas_close     = {sas3_close, sas2_close, sas1_close, sas0_close};
  assign sas_tx_ready  = {sas3_tx_ready, sas2_tx_ready, sas1_tx_ready, sas0_tx_ready};
  assign sata_tx_ready = {sata3_tx_ready, sata2_tx_ready, sata1_tx_ready, sata0_tx_ready};
  assign sata_rx_data  = {sata3_rx_data, sata2_rx_data, sata1_rx_data, sata0_rx_data};
  assign sata_rx_sof   = {sata3_rx_sof, sata2_rx_sof, sata1_rx_sof, sata0_rx_sof};
  assign sata_rx_eof   = {sata3_rx_eof, sata2_rx_eof, sata1_rx_eof, sata0_rx_eof};
  assign sata_rx_err   = {sata3_rx_err, sata2_rx_err, sata1_rx_err, sata0_rx_err};
  assign sata_rx_valid = {sata3_rx_valid, sata2_rx_valid, sata1_rx_valid, sata0_rx_valid};

  // Output registers
  logic [3:0]       rx_ready_q, open_ack_q, open_accept_q;
  logic [3:0][31:0] tx_data_q;
  logic [3:0][63:0] tx_addr_q;
  logic [3:0]       tx_sof_q, tx_eof_q, tx_err_q, tx_valid_q;
  logic [3:0][31:0] sata_data_q;
  logic [3:0]       sata_sof_q, sata_eof_q, sata_err_q, sata_valid_q, sata_ready_q, reset_req_q;
  logic             awready_q, bvalid_q, arready_q, rvalid_q, irq_q;
  logic [31:0]      rdata_q;

  // Resets through two flops in each domain
  logic [1:0] core_sync;
  logic [1:0] cfg_sync;
  wire        bus_live = core_sync[1] && cfg_sync[1];

  always @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      cfg_sync <= 2'b00;
    else
      cfg_sync <= {cfg_sync[0], 1'b1};

  assign scan_out = 16'h0000;

  assign {sas3_rx_ready, sas2_rx_ready, sas1_rx_ready, sas0_rx_ready} = rx_ready_q;
  assign {sas3_open_ack, sas2_open_ack, sas1_open_ack, sas0_open_ack} = open_ack_q;
  assign {sas3_open_accept, sas2_open_accept, sas1_open_accept, sas0_open_accept} = open_accept_q;
  assign {sas3_tx_data, sas2_tx_data, sas1_tx_data, sas0_tx_data} = tx_data_q;
  assign {sas3_tx_addr, sas2_tx_addr, sas1_tx_addr, sas0_tx_addr} = tx_addr_q;
  assign {sas3_tx_sof, sas2_tx_sof, sas1_tx_sof, sas0_tx_sof} = tx_sof_q;
  assign {sas3_tx_eof, sas2_tx_eof, sas1_tx_eof, sas0_tx_eof} = tx_eof_q;
  assign {sas3_tx_err, sas2_tx_err, sas1_tx_err, sas0_tx_err} = tx_err_q;
  assign {sas3_tx_valid, sas2_tx_valid, sas1_tx_valid, sas0_tx_valid} = tx_valid_q;
  assign {sata3_tx_data, sata2_tx_data, sata1_tx_data, sata0_tx_data} = sata_data_q;
  assign {sata3_tx_sof, sata2_tx_sof, sata1_tx_sof, sata0_tx_sof} = sata_sof_q;
  assign {sata3_tx_eof, sata2_tx_eof, sata1_tx_eof, sata0_tx_eof} = sata_eof_q;
  assign {sata3_tx_err, sata2_tx_err, sata1_tx_err, sata0_tx_err} = sata_err_q;
  assign {sata3_tx_valid, sata2_tx_valid, sata1_tx_valid, sata0_tx_valid} = sata_valid_q;
  assign {sata3_rx_ready, sata2_rx_ready, sata1_rx_ready, sata0_rx_ready} = sata_ready_q;
  assign {sata3_reset_req, sata2_reset_req, sata1_reset_req, sata0_reset_req} = reset_req_q;

  assign axi_awready = awready_q && bus_live;
  assign axi_wready  = awready_q && bus_live;
  assign axi_bresp   = 2'b00;
  assign axi_bvalid  = bvalid_q && cfg_sync[1];
  assign axi_arready = arready_q && bus_live;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = 2'b00;
  assign axi_rvalid  = rvalid_q && cfg_sync[1];
  assign axi_irq     = irq_q && cfg_sync[1];

  // The model that stands in for the design
  RefModel model;
  initial begin
    model = new;
    model.set_contexts(NUM_CONTEXTS);
  end

  // Edge count, equal to the testbench's
  longint edges;
  always @(posedge core_clk)
    edges <= edges + 1;

  // A cfg_clk rising edge comes with the next core_clk edge when cfg_clk is low at the falling edge
  bit cfg_edge_next;
  always @(negedge core_clk)
    cfg_edge_next = !cfg_clk;

  // Frames in flight
  localparam int IN_SAS = 0;
  localparam int IN_SATA = 1;
  Frame   arriving[4][2];
  Frame   to_host[4];
  int     to_host_index[4];
  longint to_host_shown[4];
  Frame   to_drive[4];
  int     to_drive_index[4];
  longint to_drive_sof[4];
  int     pulses[4];
  bit     started;

  // Assemble a frame from one accepted dword
  function automatic Frame take(int stream, int p, logic [31:0] data, logic sof, logic eof, logic err);
    Frame f = arriving[p][stream];
    if (sof || f == null) begin
      f = new;
      arriving[p][stream] = f;
    end
    f.dw.push_back(data);
    if (!eof)
      return null;
    f.err = err;
    arriving[p][stream] = null;
    return f;
  endfunction

  // Register H2D FIS of the serializer's next command, or null
  function automatic Frame next_command(RefPort m);
    for (int k = 1; k <= m.contexts; k++) begin
      int c = (m.last_served + k) % m.contexts;
      if (m.head_eligible(c)) begin
        Frame head = m.queue[c][0].frame;
        Frame f = new;
        f.dw.push_back({head.dw[0][31:16], 8'h80, T_H2D});
        f.dw.push_back(head.dw[1]);
        f.dw.push_back(head.dw[2]);
        f.dw.push_back(head.dw[3]);
        f.dw.push_back(32'h0);
        if (m.queue[c][0].queued)
          for (int t = TAGS - 1; t >= 0; t--)
            if (!m.tag_valid[t])
              f.dw[3][7:3] = 5'(t);
        return f;
      end
    end
    return null;
  endfunction

  // Next frame toward the drive: the recovery command, buffered data, a command
  function automatic Frame next_to_drive(RefPort m);
    while (m.exp_h2d.size() > 0 && m.exp_h2d[0].optional)
      void'(m.exp_h2d.pop_front());
    if (m.recovery == 1)
      return make_frame(32'h002F_8027, 32'h0000_0010, 0, 32'h0000_0001, 0);
    if (!m.drive_ready || m.recovery != 0)
      return null;
    if (m.exp_h2d.size() > 0)
      return m.exp_h2d[0];
    if (m.wp_pending || m.wp_open)
      return null;
    return next_command(m);
  endfunction

  // Next frame toward the initiators: a reject answer, else the drive's next frame
  function automatic Frame next_to_host(RefPort m);
    while (m.exp_tx.size() > 0 && m.exp_tx[0].optional)
      void'(m.exp_tx.pop_front());
    for (int c = 0; c < m.contexts; c++)
      if (m.draining[c] && !m.frames_left(c))
        m.context_drained(c);
    if (m.exp_reject.size() > 0)
      return m.exp_reject[0];
    if (m.exp_log.size() > 0)
      return m.exp_log[0];
    if (m.exp_tx.size() > 0)
      return m.exp_tx[0];
    return null;
  endfunction

  // Register bus at a cfg_clk edge: a write takes effect at the edge of its bvalid
  task automatic serve_bus(longint now);
    logic [31:0] value, mask;
    if (bvalid_q && axi_bready)
      bvalid_q <= 1'b0;
    if (awready_q) begin
      awready_q <= 1'b0;
      bvalid_q <= 1'b1;
      model.reg_write(axi_awaddr, axi_wdata, axi_wstrb, now);
    end
    else if (!bvalid_q && axi_awvalid && axi_wvalid)
      awready_q <= 1'b1;

    if (rvalid_q && axi_rready)
      rvalid_q <= 1'b0;
    if (arready_q) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b1;
      model.reg_expect(axi_araddr, value, mask);
      rdata_q <= value;
    end
    else if (!rvalid_q && axi_arvalid)
      arready_q <= 1'b1;
    irq_q <= model.irq_status() != 0;
  endtask

  // One port at one edge, in the order the testbench's monitor takes it
  task automatic serve_port(int p, longint now);
    RefPort m = model.ports[p];
    Frame f;
    bit withdrawn;

    // Initiator frames, close and open
    if (rx_ready_q[p] && sas_rx_valid[p]) begin
      f = take(IN_SAS, p, sas_rx_data[p], sas_rx_sof[p], sas_rx_eof[p], sas_rx_err[p]);
      if (f != null)
        m.sas_rx_frame(f, now);
    end
    if (sas_close[p])
      m.close(now);
    open_ack_q[p] <= 1'b0;
    if (sas_open_req[p] && !open_ack_q[p]) begin
      bit accepted = m.open_choice(sas_open_addr[p], now, tx_valid_q[p], tx_addr_q[p]) >= 0;
      void'(m.open_decision(sas_open_addr[p], accepted, now, tx_valid_q[p], tx_addr_q[p]));
      open_ack_q[p] <= 1'b1;
      open_accept_q[p] <= accepted;
    end

    // Frame toward the drive
    if (sata_valid_q[p] && sata_tx_ready[p]) begin
      if (to_drive_index[p] == 0)
        to_drive_sof[p] = now;
      if (to_drive_index[p] == to_drive[p].dw.size() - 1) begin
        f = to_drive[p].copy();
        f.sof_edge = to_drive_sof[p];
        f.eof_edge = now;
        to_drive[p] = null;
        m.sata_tx_frame(f, now);
      end
      else
        to_drive_index[p]++;
    end

    // Frames from the drive, routed from dword 0 or a DMA Setup's dword 1
    if (sata_ready_q[p] && sata_rx_valid[p]) begin
      f = take(IN_SATA, p, sata_rx_data[p], sata_rx_sof[p], sata_rx_eof[p], sata_rx_err[p]);
      begin
        Frame g = f != null ? f : arriving[p][IN_SATA];
        if (g != null && (g.dw.size() == 1 || (g.dw.size() == 2 && g.kind() == T_DMA_SETUP)))
          m.sata_rx_start(g, now);
      end
      if (f != null)
        m.sata_rx_frame(f, now);
    end

    // Frame toward the initiators
    if (tx_valid_q[p] && sas_tx_ready[p]) begin
      if (to_host_index[p] == to_host[p].dw.size() - 1) begin
        f = to_host[p].copy();
        f.present_edge = to_host_shown[p];
        to_host[p] = null;
        m.sas_tx_frame(f, now);
      end
      else
        to_host_index[p]++;
    end

    // Next dwords on both outputs
    if (to_drive[p] == null) begin
      to_drive[p] = next_to_drive(m);
      to_drive_index[p] = 0;
    end
    sata_valid_q[p] <= to_drive[p] != null;
    if (to_drive[p] != null) begin
      sata_data_q[p] <= to_drive[p].dw[to_drive_index[p]];
      sata_sof_q[p] <= to_drive_index[p] == 0;
      sata_eof_q[p] <= to_drive_index[p] == to_drive[p].dw.size() - 1;
      sata_err_q[p] <= to_drive_index[p] == to_drive[p].dw.size() - 1 && to_drive[p].err;
    end
    else
      sata_err_q[p] <= 1'b0;

    // Withdraw a shown frame or reject answer whose context was released, with
    // valid low for a cycle before the next frame
    withdrawn = 0;
    if (to_host[p] != null && to_host_index[p] == 0)
      if (to_host[p].dropped_edge >= 0) begin
        to_host[p] = null;
        withdrawn = 1;
      end
    if (to_host[p] == null && !withdrawn) begin
      to_host[p] = next_to_host(m);
      to_host_index[p] = 0;
      to_host_shown[p] = now + 1;
    end
    tx_valid_q[p] <= to_host[p] != null;
    if (to_host[p] != null) begin
      tx_data_q[p] <= to_host[p].dw[to_host_index[p]];
      tx_addr_q[p] <= to_host[p].addr;
      tx_sof_q[p] <= to_host_index[p] == 0;
      tx_eof_q[p] <= to_host_index[p] == to_host[p].dw.size() - 1;
      tx_err_q[p] <= to_host_index[p] == to_host[p].dw.size() - 1 && to_host[p].err;
    end

    // Drive reset requests, one cycle each
    reset_req_q[p] <= 1'b0;
    if (m.resets_requested > pulses[p]) begin
      pulses[p]++;
      reset_req_q[p] <= 1'b1;
    end

    rx_ready_q[p] <= 1'b1;
    sata_ready_q[p] <= 1'b1;
    while (m.fails.size() > 0)
      Verdict::fail({"stand-in ", m.fails.pop_front()});
  endtask

  // Every port and the register bus at each core_clk edge
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync <= 2'b00;
      rx_ready_q <= '0;
      open_ack_q <= '0;
      open_accept_q <= '0;
      tx_valid_q <= '0;
      tx_sof_q <= '0;
      tx_eof_q <= '0;
      tx_err_q <= '0;
      sata_valid_q <= '0;
      sata_sof_q <= '0;
      sata_eof_q <= '0;
      sata_err_q <= '0;
      sata_ready_q <= '0;
      reset_req_q <= '0;
      awready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      irq_q <= 1'b0;
      started = 0;
      if (model != null)
        model.reset(edges);
      for (int p = 0; p < 4; p++) begin
        arriving[p][IN_SAS] = null;
        arriving[p][IN_SATA] = null;
        to_host[p] = null;
        to_drive[p] = null;
      end
    end
    else begin
      longint now;
      now = edges + 1;
      core_sync <= {core_sync[0], 1'b1};
      if (core_sync[1]) begin

        // A drive reset after every core reset
        if (!started)
          for (int p = 0; p < 4; p++)
            pulses[p] = model.ports[p].resets_requested - 1;
        started = 1;

        if (!bus_live) begin
          awready_q <= 1'b0;
          bvalid_q <= 1'b0;
          arready_q <= 1'b0;
          rvalid_q <= 1'b0;
        end
        else if (cfg_edge_next)
          serve_bus(now);
        for (int p = 0; p < 4; p++)
          serve_port(p, now);
      end
    end
  end

endmodule
