// Reset check in four states

module stpb_reset_x_tb;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [31:0] sas0_rx_data;
  logic sas0_rx_sof;
  logic sas0_rx_eof;
  logic sas0_rx_err;
  logic sas0_rx_valid;
  logic sas0_rx_ready;
  logic sas0_open_req;
  logic [63:0] sas0_open_addr;
  logic sas0_open_ack;
  logic sas0_open_accept;
  logic sas0_close;
  logic [31:0] sas0_tx_data;
  logic [63:0] sas0_tx_addr;
  logic sas0_tx_sof;
  logic sas0_tx_eof;
  logic sas0_tx_err;
  logic sas0_tx_valid;
  logic sas0_tx_ready;
  logic [31:0] sas1_rx_data;
  logic sas1_rx_sof;
  logic sas1_rx_eof;
  logic sas1_rx_err;
  logic sas1_rx_valid;
  logic sas1_rx_ready;
  logic sas1_open_req;
  logic [63:0] sas1_open_addr;
  logic sas1_open_ack;
  logic sas1_open_accept;
  logic sas1_close;
  logic [31:0] sas1_tx_data;
  logic [63:0] sas1_tx_addr;
  logic sas1_tx_sof;
  logic sas1_tx_eof;
  logic sas1_tx_err;
  logic sas1_tx_valid;
  logic sas1_tx_ready;
  logic [31:0] sas2_rx_data;
  logic sas2_rx_sof;
  logic sas2_rx_eof;
  logic sas2_rx_err;
  logic sas2_rx_valid;
  logic sas2_rx_ready;
  logic sas2_open_req;
  logic [63:0] sas2_open_addr;
  logic sas2_open_ack;
  logic sas2_open_accept;
  logic sas2_close;
  logic [31:0] sas2_tx_data;
  logic [63:0] sas2_tx_addr;
  logic sas2_tx_sof;
  logic sas2_tx_eof;
  logic sas2_tx_err;
  logic sas2_tx_valid;
  logic sas2_tx_ready;
  logic [31:0] sas3_rx_data;
  logic sas3_rx_sof;
  logic sas3_rx_eof;
  logic sas3_rx_err;
  logic sas3_rx_valid;
  logic sas3_rx_ready;
  logic sas3_open_req;
  logic [63:0] sas3_open_addr;
  logic sas3_open_ack;
  logic sas3_open_accept;
  logic sas3_close;
  logic [31:0] sas3_tx_data;
  logic [63:0] sas3_tx_addr;
  logic sas3_tx_sof;
  logic sas3_tx_eof;
  logic sas3_tx_err;
  logic sas3_tx_valid;
  logic sas3_tx_ready;
  logic [31:0] sata0_tx_data;
  logic sata0_tx_sof;
  logic sata0_tx_eof;
  logic sata0_tx_err;
  logic sata0_tx_valid;
  logic sata0_tx_ready;
  logic [31:0] sata0_rx_data;
  logic sata0_rx_sof;
  logic sata0_rx_eof;
  logic sata0_rx_err;
  logic sata0_rx_valid;
  logic sata0_rx_ready;
  logic sata0_reset_req;
  logic [31:0] sata1_tx_data;
  logic sata1_tx_sof;
  logic sata1_tx_eof;
  logic sata1_tx_err;
  logic sata1_tx_valid;
  logic sata1_tx_ready;
  logic [31:0] sata1_rx_data;
  logic sata1_rx_sof;
  logic sata1_rx_eof;
  logic sata1_rx_err;
  logic sata1_rx_valid;
  logic sata1_rx_ready;
  logic sata1_reset_req;
  logic [31:0] sata2_tx_data;
  logic sata2_tx_sof;
  logic sata2_tx_eof;
  logic sata2_tx_err;
  logic sata2_tx_valid;
  logic sata2_tx_ready;
  logic [31:0] sata2_rx_data;
  logic sata2_rx_sof;
  logic sata2_rx_eof;
  logic sata2_rx_err;
  logic sata2_rx_valid;
  logic sata2_rx_ready;
  logic sata2_reset_req;
  logic [31:0] sata3_tx_data;
  logic sata3_tx_sof;
  logic sata3_tx_eof;
  logic sata3_tx_err;
  logic sata3_tx_valid;
  logic sata3_tx_ready;
  logic [31:0] sata3_rx_data;
  logic sata3_rx_sof;
  logic sata3_rx_eof;
  logic sata3_rx_err;
  logic sata3_rx_valid;
  logic sata3_rx_ready;
  logic sata3_reset_req;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic axi_irq;

  localparam int CONTROLS = 62;

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  logic bad_input;
  int failures;

  stpb_cluster dut (.*);

  // Control outputs, data and scan aside
  assign controls = {
    sas0_rx_ready,
    sas0_open_ack,
    sas0_open_accept,
    sas0_tx_sof,
    sas0_tx_eof,
    sas0_tx_err,
    sas0_tx_valid,
    sas1_rx_ready,
    sas1_open_ack,
    sas1_open_accept,
    sas1_tx_sof,
    sas1_tx_eof,
    sas1_tx_err,
    sas1_tx_valid,
    sas2_rx_ready,
    sas2_open_ack,
    sas2_open_accept,
    sas2_tx_sof,
    sas2_tx_eof,
    sas2_tx_err,
    sas2_tx_valid,
    sas3_rx_ready,
    sas3_open_ack,
    sas3_open_accept,
    sas3_tx_sof,
    sas3_tx_eof,
    sas3_tx_err,
    sas3_tx_valid,
    sata0_tx_sof,
    sata0_tx_eof,
    sata0_tx_err,
    sata0_tx_valid,
    sata0_rx_ready,
    sata0_reset_req,
    sata1_tx_sof,
    sata1_tx_eof,
    sata1_tx_err,
    sata1_tx_valid,
    sata1_rx_ready,
    sata1_reset_req,
    sata2_tx_sof,
    sata2_tx_eof,
    sata2_tx_err,
    sata2_tx_valid,
    sata2_rx_ready,
    sata2_reset_req,
    sata3_tx_sof,
    sata3_tx_eof,
    sata3_tx_err,
    sata3_tx_valid,
    sata3_rx_ready,
    sata3_reset_req,
    axi_awready,
    axi_wready,
    axi_bresp[1],
    axi_bresp[0],
    axi_bvalid,
    axi_arready,
    axi_rresp[1],
    axi_rresp[0],
    axi_rvalid,
    axi_irq
  };

  initial begin
    names[61] = "sas0_rx_ready";
    names[60] = "sas0_open_ack";
    names[59] = "sas0_open_accept";
    names[58] = "sas0_tx_sof";
    names[57] = "sas0_tx_eof";
    names[56] = "sas0_tx_err";
    names[55] = "sas0_tx_valid";
    names[54] = "sas1_rx_ready";
    names[53] = "sas1_open_ack";
    names[52] = "sas1_open_accept";
    names[51] = "sas1_tx_sof";
    names[50] = "sas1_tx_eof";
    names[49] = "sas1_tx_err";
    names[48] = "sas1_tx_valid";
    names[47] = "sas2_rx_ready";
    names[46] = "sas2_open_ack";
    names[45] = "sas2_open_accept";
    names[44] = "sas2_tx_sof";
    names[43] = "sas2_tx_eof";
    names[42] = "sas2_tx_err";
    names[41] = "sas2_tx_valid";
    names[40] = "sas3_rx_ready";
    names[39] = "sas3_open_ack";
    names[38] = "sas3_open_accept";
    names[37] = "sas3_tx_sof";
    names[36] = "sas3_tx_eof";
    names[35] = "sas3_tx_err";
    names[34] = "sas3_tx_valid";
    names[33] = "sata0_tx_sof";
    names[32] = "sata0_tx_eof";
    names[31] = "sata0_tx_err";
    names[30] = "sata0_tx_valid";
    names[29] = "sata0_rx_ready";
    names[28] = "sata0_reset_req";
    names[27] = "sata1_tx_sof";
    names[26] = "sata1_tx_eof";
    names[25] = "sata1_tx_err";
    names[24] = "sata1_tx_valid";
    names[23] = "sata1_rx_ready";
    names[22] = "sata1_reset_req";
    names[21] = "sata2_tx_sof";
    names[20] = "sata2_tx_eof";
    names[19] = "sata2_tx_err";
    names[18] = "sata2_tx_valid";
    names[17] = "sata2_rx_ready";
    names[16] = "sata2_reset_req";
    names[15] = "sata3_tx_sof";
    names[14] = "sata3_tx_eof";
    names[13] = "sata3_tx_err";
    names[12] = "sata3_tx_valid";
    names[11] = "sata3_rx_ready";
    names[10] = "sata3_reset_req";
    names[9] = "axi_awready";
    names[8] = "axi_wready";
    names[7] = "axi_bresp[1]";
    names[6] = "axi_bresp[0]";
    names[5] = "axi_bvalid";
    names[4] = "axi_arready";
    names[3] = "axi_rresp[1]";
    names[2] = "axi_rresp[0]";
    names[1] = "axi_rvalid";
    names[0] = "axi_irq";
  end

  // Clocks, cfg_clk divided from core_clk
  initial core_clk = 1'b0;
  always #6.6665 core_clk = ~core_clk;
  initial cfg_clk = 1'b0;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // Report every control output that is x or z
  task automatic check_outputs(input string when);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        $display("RESET X FAIL: %s: %s is %b", when, names[index], controls[index]);
        failures++;
      end
    end
  endtask

  initial begin
    failures = 0;
    bad_input = $test$plusargs("bad_input");

    // Drive every input low, clocks and resets aside
    test_mode = '0;
    scan_en = '0;
    scan_in = '0;
    sas0_rx_data = '0;
    sas0_rx_sof = '0;
    sas0_rx_eof = '0;
    sas0_rx_err = '0;
    sas0_rx_valid = '0;
    sas0_open_req = '0;
    sas0_open_addr = '0;
    sas0_close = '0;
    sas0_tx_ready = '0;
    sas1_rx_data = '0;
    sas1_rx_sof = '0;
    sas1_rx_eof = '0;
    sas1_rx_err = '0;
    sas1_rx_valid = '0;
    sas1_open_req = '0;
    sas1_open_addr = '0;
    sas1_close = '0;
    sas1_tx_ready = '0;
    sas2_rx_data = '0;
    sas2_rx_sof = '0;
    sas2_rx_eof = '0;
    sas2_rx_err = '0;
    sas2_rx_valid = '0;
    sas2_open_req = '0;
    sas2_open_addr = '0;
    sas2_close = '0;
    sas2_tx_ready = '0;
    sas3_rx_data = '0;
    sas3_rx_sof = '0;
    sas3_rx_eof = '0;
    sas3_rx_err = '0;
    sas3_rx_valid = '0;
    sas3_open_req = '0;
    sas3_open_addr = '0;
    sas3_close = '0;
    sas3_tx_ready = '0;
    sata0_tx_ready = '0;
    sata0_rx_data = '0;
    sata0_rx_sof = '0;
    sata0_rx_eof = '0;
    sata0_rx_err = '0;
    sata0_rx_valid = '0;
    sata1_tx_ready = '0;
    sata1_rx_data = '0;
    sata1_rx_sof = '0;
    sata1_rx_eof = '0;
    sata1_rx_err = '0;
    sata1_rx_valid = '0;
    sata2_tx_ready = '0;
    sata2_rx_data = '0;
    sata2_rx_sof = '0;
    sata2_rx_eof = '0;
    sata2_rx_err = '0;
    sata2_rx_valid = '0;
    sata3_tx_ready = '0;
    sata3_rx_data = '0;
    sata3_rx_sof = '0;
    sata3_rx_eof = '0;
    sata3_rx_err = '0;
    sata3_rx_valid = '0;
    axi_awaddr = '0;
    axi_awvalid = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = '0;
    axi_bready = '0;
    axi_araddr = '0;
    axi_arvalid = '0;
    axi_rready = '0;
    // Apply both resets, then release them. A bad input leaves core_rst_n high, so the check must fail.
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1;
    core_rst_n = bad_input;
    cfg_rst_n = 1'b0;
    if (bad_input) begin
      $display("reset x: core_rst_n never asserted, the check must fail");
    end
    repeat (8) @(posedge core_clk);
    #1;
    check_outputs("during reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset x: resets released");

    // Check every cycle for a while after the release
    repeat (64) begin
      @(posedge core_clk);
      #1;
      check_outputs("after reset");
    end
    if (failures == 0) begin
      $display("reset x: no control output unknown during or after reset");
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
