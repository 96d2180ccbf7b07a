// STP/SATA bridge cluster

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

  localparam int NUM_PORTS = stpb_pkg::NUM_PORTS;
  localparam int NUM_ERRORS = stpb_pkg::NUM_ERRORS;

  // synchronized resets
  logic                                 core_rst_sync_n;
  logic                                 core_rst_cfg_n;
  logic                                 cfg_rst_sync_n;

  // configuration to the ports
  logic [NUM_PORTS-1:0]                 cfg_enable;
  logic [NUM_PORTS-1:0]                 cfg_drive_reset;
  logic [NUM_PORTS*NUM_CONTEXTS-1:0]    cfg_release;

  // status and events from the ports
  logic [NUM_PORTS-1:0]                 stat_drive_ready;
  logic [NUM_PORTS-1:0]                 stat_recovery;
  logic [NUM_PORTS-1:0]                 stat_nonqueued_active;
  logic [NUM_PORTS-1:0]                 stat_conn_open;
  logic [NUM_PORTS*3-1:0]               stat_conn_context;
  logic [NUM_PORTS*6-1:0]               stat_free_tags;
  logic [NUM_PORTS*NUM_CONTEXTS*64-1:0] stat_ctx_addr;
  logic [NUM_PORTS*NUM_CONTEXTS*2-1:0]  stat_ctx_state;
  logic [NUM_PORTS*NUM_CONTEXTS*4-1:0]  stat_ctx_queued;
  logic [NUM_PORTS*NUM_CONTEXTS*4-1:0]  stat_ctx_active;
  logic [NUM_PORTS*NUM_ERRORS-1:0]      event_error;
  logic [NUM_PORTS-1:0]                 event_h2d_frame;
  logic [NUM_PORTS-1:0]                 event_d2h_frame;
  logic [NUM_PORTS-1:0]                 event_command;

  // counters
  logic [NUM_PORTS*4-1:0]               counter_clear;
  logic [NUM_PORTS*4*32-1:0]            counter_value;

  // Leave the scan outputs low. Chains are stitched after placement, where
  // each output also gets its AND with test_mode.
  assign scan_out = '0;

  // reset synchronizers
  stpb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // The cfg reset also asserts through its synchronizer, so that the AXI
  // engine's signals into the core domain move only at a cfg_clk edge.
  stpb_reset_sync #(
    .ASYNCHRONOUS_ASSERT (1'b0)
  ) u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // The AXI engine takes the core reset on both edges through two cfg_clk
  // flops, as it takes the cfg reset, so its readies never change between
  // cfg_clk edges.
  stpb_reset_sync #(
    .ASYNCHRONOUS_ASSERT (1'b0)
  ) u_core_reset_cfg_sync (
    .clk       (cfg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_cfg_n)
  );

  // registers and AXI4-Lite slave
  stpb_regs #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_regs (
    .core_clk              (core_clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_sync_n),
    .core_rst_cfg_n        (core_rst_cfg_n),
    .cfg_rst_n             (cfg_rst_sync_n),
    .scan_en               (scan_en),
    .axi_awaddr            (axi_awaddr),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_araddr            (axi_araddr),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_irq               (axi_irq),
    .cfg_enable            (cfg_enable),
    .cfg_drive_reset       (cfg_drive_reset),
    .cfg_release           (cfg_release),
    .stat_drive_ready      (stat_drive_ready),
    .stat_recovery         (stat_recovery),
    .stat_nonqueued_active (stat_nonqueued_active),
    .stat_conn_open        (stat_conn_open),
    .stat_conn_context     (stat_conn_context),
    .stat_free_tags        (stat_free_tags),
    .stat_ctx_addr         (stat_ctx_addr),
    .stat_ctx_state        (stat_ctx_state),
    .stat_ctx_queued       (stat_ctx_queued),
    .stat_ctx_active       (stat_ctx_active),
    .event_error           (event_error),
    .counter_clear         (counter_clear),
    .counter_value         (counter_value)
  );

  // event counters
  stpb_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .event_h2d_frame (event_h2d_frame),
    .event_d2h_frame (event_d2h_frame),
    .event_command   (event_command),
    .event_error     (event_error),
    .clear           (counter_clear),
    .count           (counter_value)
  );

  // port 0
  stpb_port #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_port0 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .sas_rx_data           (sas0_rx_data),
    .sas_rx_sof            (sas0_rx_sof),
    .sas_rx_eof            (sas0_rx_eof),
    .sas_rx_err            (sas0_rx_err),
    .sas_rx_valid          (sas0_rx_valid),
    .sas_rx_ready          (sas0_rx_ready),
    .sas_open_req          (sas0_open_req),
    .sas_open_addr         (sas0_open_addr),
    .sas_open_ack          (sas0_open_ack),
    .sas_open_accept       (sas0_open_accept),
    .sas_close             (sas0_close),
    .sas_tx_data           (sas0_tx_data),
    .sas_tx_addr           (sas0_tx_addr),
    .sas_tx_sof            (sas0_tx_sof),
    .sas_tx_eof            (sas0_tx_eof),
    .sas_tx_err            (sas0_tx_err),
    .sas_tx_valid          (sas0_tx_valid),
    .sas_tx_ready          (sas0_tx_ready),
    .sata_tx_data          (sata0_tx_data),
    .sata_tx_sof           (sata0_tx_sof),
    .sata_tx_eof           (sata0_tx_eof),
    .sata_tx_err           (sata0_tx_err),
    .sata_tx_valid         (sata0_tx_valid),
    .sata_tx_ready         (sata0_tx_ready),
    .sata_rx_data          (sata0_rx_data),
    .sata_rx_sof           (sata0_rx_sof),
    .sata_rx_eof           (sata0_rx_eof),
    .sata_rx_err           (sata0_rx_err),
    .sata_rx_valid         (sata0_rx_valid),
    .sata_rx_ready         (sata0_rx_ready),
    .sata_reset_req        (sata0_reset_req),
    .cfg_enable            (cfg_enable[0]),
    .cfg_drive_reset       (cfg_drive_reset[0]),
    .cfg_release           (cfg_release[0*NUM_CONTEXTS +: NUM_CONTEXTS]),
    .stat_drive_ready      (stat_drive_ready[0]),
    .stat_recovery         (stat_recovery[0]),
    .stat_nonqueued_active (stat_nonqueued_active[0]),
    .stat_conn_open        (stat_conn_open[0]),
    .stat_conn_context     (stat_conn_context[0*3 +: 3]),
    .stat_free_tags        (stat_free_tags[0*6 +: 6]),
    .stat_ctx_addr         (stat_ctx_addr[0*NUM_CONTEXTS*64 +: NUM_CONTEXTS*64]),
    .stat_ctx_state        (stat_ctx_state[0*NUM_CONTEXTS*2 +: NUM_CONTEXTS*2]),
    .stat_ctx_queued       (stat_ctx_queued[0*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .stat_ctx_active       (stat_ctx_active[0*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .event_error           (event_error[0*NUM_ERRORS +: NUM_ERRORS]),
    .event_h2d_frame       (event_h2d_frame[0]),
    .event_d2h_frame       (event_d2h_frame[0]),
    .event_command         (event_command[0])
  );

  // port 1
  stpb_port #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_port1 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .sas_rx_data           (sas1_rx_data),
    .sas_rx_sof            (sas1_rx_sof),
    .sas_rx_eof            (sas1_rx_eof),
    .sas_rx_err            (sas1_rx_err),
    .sas_rx_valid          (sas1_rx_valid),
    .sas_rx_ready          (sas1_rx_ready),
    .sas_open_req          (sas1_open_req),
    .sas_open_addr         (sas1_open_addr),
    .sas_open_ack          (sas1_open_ack),
    .sas_open_accept       (sas1_open_accept),
    .sas_close             (sas1_close),
    .sas_tx_data           (sas1_tx_data),
    .sas_tx_addr           (sas1_tx_addr),
    .sas_tx_sof            (sas1_tx_sof),
    .sas_tx_eof            (sas1_tx_eof),
    .sas_tx_err            (sas1_tx_err),
    .sas_tx_valid          (sas1_tx_valid),
    .sas_tx_ready          (sas1_tx_ready),
    .sata_tx_data          (sata1_tx_data),
    .sata_tx_sof           (sata1_tx_sof),
    .sata_tx_eof           (sata1_tx_eof),
    .sata_tx_err           (sata1_tx_err),
    .sata_tx_valid         (sata1_tx_valid),
    .sata_tx_ready         (sata1_tx_ready),
    .sata_rx_data          (sata1_rx_data),
    .sata_rx_sof           (sata1_rx_sof),
    .sata_rx_eof           (sata1_rx_eof),
    .sata_rx_err           (sata1_rx_err),
    .sata_rx_valid         (sata1_rx_valid),
    .sata_rx_ready         (sata1_rx_ready),
    .sata_reset_req        (sata1_reset_req),
    .cfg_enable            (cfg_enable[1]),
    .cfg_drive_reset       (cfg_drive_reset[1]),
    .cfg_release           (cfg_release[1*NUM_CONTEXTS +: NUM_CONTEXTS]),
    .stat_drive_ready      (stat_drive_ready[1]),
    .stat_recovery         (stat_recovery[1]),
    .stat_nonqueued_active (stat_nonqueued_active[1]),
    .stat_conn_open        (stat_conn_open[1]),
    .stat_conn_context     (stat_conn_context[1*3 +: 3]),
    .stat_free_tags        (stat_free_tags[1*6 +: 6]),
    .stat_ctx_addr         (stat_ctx_addr[1*NUM_CONTEXTS*64 +: NUM_CONTEXTS*64]),
    .stat_ctx_state        (stat_ctx_state[1*NUM_CONTEXTS*2 +: NUM_CONTEXTS*2]),
    .stat_ctx_queued       (stat_ctx_queued[1*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .stat_ctx_active       (stat_ctx_active[1*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .event_error           (event_error[1*NUM_ERRORS +: NUM_ERRORS]),
    .event_h2d_frame       (event_h2d_frame[1]),
    .event_d2h_frame       (event_d2h_frame[1]),
    .event_command         (event_command[1])
  );

  // port 2
  stpb_port #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_port2 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .sas_rx_data           (sas2_rx_data),
    .sas_rx_sof            (sas2_rx_sof),
    .sas_rx_eof            (sas2_rx_eof),
    .sas_rx_err            (sas2_rx_err),
    .sas_rx_valid          (sas2_rx_valid),
    .sas_rx_ready          (sas2_rx_ready),
    .sas_open_req          (sas2_open_req),
    .sas_open_addr         (sas2_open_addr),
    .sas_open_ack          (sas2_open_ack),
    .sas_open_accept       (sas2_open_accept),
    .sas_close             (sas2_close),
    .sas_tx_data           (sas2_tx_data),
    .sas_tx_addr           (sas2_tx_addr),
    .sas_tx_sof            (sas2_tx_sof),
    .sas_tx_eof            (sas2_tx_eof),
    .sas_tx_err            (sas2_tx_err),
    .sas_tx_valid          (sas2_tx_valid),
    .sas_tx_ready          (sas2_tx_ready),
    .sata_tx_data          (sata2_tx_data),
    .sata_tx_sof           (sata2_tx_sof),
    .sata_tx_eof           (sata2_tx_eof),
    .sata_tx_err           (sata2_tx_err),
    .sata_tx_valid         (sata2_tx_valid),
    .sata_tx_ready         (sata2_tx_ready),
    .sata_rx_data          (sata2_rx_data),
    .sata_rx_sof           (sata2_rx_sof),
    .sata_rx_eof           (sata2_rx_eof),
    .sata_rx_err           (sata2_rx_err),
    .sata_rx_valid         (sata2_rx_valid),
    .sata_rx_ready         (sata2_rx_ready),
    .sata_reset_req        (sata2_reset_req),
    .cfg_enable            (cfg_enable[2]),
    .cfg_drive_reset       (cfg_drive_reset[2]),
    .cfg_release           (cfg_release[2*NUM_CONTEXTS +: NUM_CONTEXTS]),
    .stat_drive_ready      (stat_drive_ready[2]),
    .stat_recovery         (stat_recovery[2]),
    .stat_nonqueued_active (stat_nonqueued_active[2]),
    .stat_conn_open        (stat_conn_open[2]),
    .stat_conn_context     (stat_conn_context[2*3 +: 3]),
    .stat_free_tags        (stat_free_tags[2*6 +: 6]),
    .stat_ctx_addr         (stat_ctx_addr[2*NUM_CONTEXTS*64 +: NUM_CONTEXTS*64]),
    .stat_ctx_state        (stat_ctx_state[2*NUM_CONTEXTS*2 +: NUM_CONTEXTS*2]),
    .stat_ctx_queued       (stat_ctx_queued[2*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .stat_ctx_active       (stat_ctx_active[2*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .event_error           (event_error[2*NUM_ERRORS +: NUM_ERRORS]),
    .event_h2d_frame       (event_h2d_frame[2]),
    .event_d2h_frame       (event_d2h_frame[2]),
    .event_command         (event_command[2])
  );

  // port 3
  stpb_port #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_port3 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .sas_rx_data           (sas3_rx_data),
    .sas_rx_sof            (sas3_rx_sof),
    .sas_rx_eof            (sas3_rx_eof),
    .sas_rx_err            (sas3_rx_err),
    .sas_rx_valid          (sas3_rx_valid),
    .sas_rx_ready          (sas3_rx_ready),
    .sas_open_req          (sas3_open_req),
    .sas_open_addr         (sas3_open_addr),
    .sas_open_ack          (sas3_open_ack),
    .sas_open_accept       (sas3_open_accept),
    .sas_close             (sas3_close),
    .sas_tx_data           (sas3_tx_data),
    .sas_tx_addr           (sas3_tx_addr),
    .sas_tx_sof            (sas3_tx_sof),
    .sas_tx_eof            (sas3_tx_eof),
    .sas_tx_err            (sas3_tx_err),
    .sas_tx_valid          (sas3_tx_valid),
    .sas_tx_ready          (sas3_tx_ready),
    .sata_tx_data          (sata3_tx_data),
    .sata_tx_sof           (sata3_tx_sof),
    .sata_tx_eof           (sata3_tx_eof),
    .sata_tx_err           (sata3_tx_err),
    .sata_tx_valid         (sata3_tx_valid),
    .sata_tx_ready         (sata3_tx_ready),
    .sata_rx_data          (sata3_rx_data),
    .sata_rx_sof           (sata3_rx_sof),
    .sata_rx_eof           (sata3_rx_eof),
    .sata_rx_err           (sata3_rx_err),
    .sata_rx_valid         (sata3_rx_valid),
    .sata_rx_ready         (sata3_rx_ready),
    .sata_reset_req        (sata3_reset_req),
    .cfg_enable            (cfg_enable[3]),
    .cfg_drive_reset       (cfg_drive_reset[3]),
    .cfg_release           (cfg_release[3*NUM_CONTEXTS +: NUM_CONTEXTS]),
    .stat_drive_ready      (stat_drive_ready[3]),
    .stat_recovery         (stat_recovery[3]),
    .stat_nonqueued_active (stat_nonqueued_active[3]),
    .stat_conn_open        (stat_conn_open[3]),
    .stat_conn_context     (stat_conn_context[3*3 +: 3]),
    .stat_free_tags        (stat_free_tags[3*6 +: 6]),
    .stat_ctx_addr         (stat_ctx_addr[3*NUM_CONTEXTS*64 +: NUM_CONTEXTS*64]),
    .stat_ctx_state        (stat_ctx_state[3*NUM_CONTEXTS*2 +: NUM_CONTEXTS*2]),
    .stat_ctx_queued       (stat_ctx_queued[3*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .stat_ctx_active       (stat_ctx_active[3*NUM_CONTEXTS*4 +: NUM_CONTEXTS*4]),
    .event_error           (event_error[3*NUM_ERRORS +: NUM_ERRORS]),
    .event_h2d_frame       (event_h2d_frame[3]),
    .event_d2h_frame       (event_d2h_frame[3]),
    .event_command         (event_command[3])
  );

endmodule
