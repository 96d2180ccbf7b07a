// Register file and AXI4-Lite slave

module stpb_regs
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                                 core_clk,
  input  logic                                 cfg_clk,
  input  logic                                 core_rst_n,
  input  logic                                 core_rst_cfg_n,
  input  logic                                 cfg_rst_n,
  input  logic                                 scan_en,

  // AXI4-Lite slave
  input  logic [11:0]                          axi_awaddr,
  input  logic                                 axi_awvalid,
  output logic                                 axi_awready,
  input  logic [31:0]                          axi_wdata,
  input  logic [3:0]                           axi_wstrb,
  input  logic                                 axi_wvalid,
  output logic                                 axi_wready,
  output logic [1:0]                           axi_bresp,
  output logic                                 axi_bvalid,
  input  logic                                 axi_bready,
  input  logic [11:0]                          axi_araddr,
  input  logic                                 axi_arvalid,
  output logic                                 axi_arready,
  output logic [31:0]                          axi_rdata,
  output logic [1:0]                           axi_rresp,
  output logic                                 axi_rvalid,
  input  logic                                 axi_rready,
  output logic                                 axi_irq,

  // port configuration
  output logic [NUM_PORTS-1:0]                 cfg_enable,
  output logic [NUM_PORTS-1:0]                 cfg_drive_reset,
  output logic [NUM_PORTS*NUM_CONTEXTS-1:0]    cfg_release,

  // port status
  input  logic [NUM_PORTS-1:0]                 stat_drive_ready,
  input  logic [NUM_PORTS-1:0]                 stat_recovery,
  input  logic [NUM_PORTS-1:0]                 stat_nonqueued_active,
  input  logic [NUM_PORTS-1:0]                 stat_conn_open,
  input  logic [NUM_PORTS*3-1:0]               stat_conn_context,
  input  logic [NUM_PORTS*6-1:0]               stat_free_tags,
  input  logic [NUM_PORTS*NUM_CONTEXTS*64-1:0] stat_ctx_addr,
  input  logic [NUM_PORTS*NUM_CONTEXTS*2-1:0]  stat_ctx_state,
  input  logic [NUM_PORTS*NUM_CONTEXTS*4-1:0]  stat_ctx_queued,
  input  logic [NUM_PORTS*NUM_CONTEXTS*4-1:0]  stat_ctx_active,
  input  logic [NUM_PORTS*NUM_ERRORS-1:0]      event_error,

  // counters, four per port
  output logic [NUM_PORTS*4-1:0]               counter_clear,
  input  logic [NUM_PORTS*4*32-1:0]            counter_value
);

  // global word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDR_SCRATCH    = 10'h003;

  // word offsets in a port page
  localparam logic [5:0] OFFSET_CTRL       = 6'h00;
  localparam logic [5:0] OFFSET_STATUS     = 6'h01;
  localparam logic [5:0] OFFSET_ERR_STATUS = 6'h02;
  localparam logic [5:0] OFFSET_ERR_ENABLE = 6'h03;
  localparam logic [5:0] OFFSET_RELEASE    = 6'h04;
  localparam logic [5:0] OFFSET_COUNTERS   = 6'h08;
  localparam logic [5:0] OFFSET_CONTEXTS   = 6'h10;

  // read-only values
  localparam logic [31:0] ID_VALUE     = 32'h5354_5042;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(QUEUE_DEPTH), 4'(NUM_PORTS), 4'(NUM_CONTEXTS)};

  // AXI engine state, cfg_clk
  logic        cfg_toggle;
  logic        engine_ready;
  logic        write_ready;
  logic        write_accept;
  logic        write_pending;
  logic        write_response;
  logic        write_capture_clk;
  logic        write_data_low_clk;
  logic        write_data_high_clk;
  logic [9:0]  write_addr;
  logic [3:0]  write_strb;
  logic [15:0] write_data_low;
  logic [15:0] write_data_high;
  logic [31:0] write_data;
  logic        read_ready;
  logic        read_accept;
  logic        read_pending;
  logic        read_response;
  logic        read_data_enable;
  logic        read_capture_clk;
  logic        read_data_low_clk;
  logic        read_data_high_clk;
  logic [9:0]  read_addr;
  logic [15:0] read_data_low;
  logic [15:0] read_data_high;

  // core side of the crossing
  logic        toggle_sample;
  logic        cfg_phase;
  logic        write_next;
  logic        write_strobe;
  logic [NUM_ERRORS-1:0] error_mask;
  logic        global_write;
  logic [5:0]  write_offset;
  logic [5:0]  read_offset;
  logic        read_load;
  logic [31:0] read_value;

  // global registers
  logic [31:0]                scratch;
  logic [3:0]                 scratch_clk;
  logic [NUM_PORTS-1:0]       irq_status;

  // held read words
  logic [31:0]                global_value;
  logic                       global_hold_low_clk;
  logic                       global_hold_high_clk;
  logic [15:0]                global_hold_low;
  logic [15:0]                global_hold_high;
  logic [31:0]                global_hold;
  logic [NUM_PORTS*32-1:0]    page_hold;

  // AXI engine on cfg_clk

  // The cfg reset is synchronous throughout the engine, so that nothing the
  // core samples from here moves between cfg edges.

  // toggle on every cfg edge as the phase reference
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  // let a handshake start one cfg edge after the cfg reset ends
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= 1'b1;
    end
  end

  // The core reset comes through its own synchronizer on cfg_clk, so the
  // readies rise and fall only at cfg edges, as the master samples them. A
  // handshake taken before they fall still gets its response.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_pending && !write_response && engine_ready && core_rst_cfg_n
                   && axi_awvalid && axi_wvalid;
      read_ready <= !read_ready && !read_pending && !read_response && engine_ready && core_rst_cfg_n && axi_arvalid;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign read_accept = read_ready & axi_arvalid;

  // write channel
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_pending <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_pending <= write_accept;
      write_response <= write_pending || (write_response && !axi_bready);
    end
  end

  // capture address, strobes and data
  stpb_clock_gate u_write_capture_gate (
    .clk       (cfg_clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (write_capture_clk)
  );

  stpb_clock_gate u_write_data_low_gate (
    .clk       (cfg_clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (write_data_low_clk)
  );

  stpb_clock_gate u_write_data_high_gate (
    .clk       (cfg_clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (write_data_high_clk)
  );

  // The captured request has no reset. It is read by the core only while
  // write_pending is high, and keeping it out of the cfg reset means the
  // reset never moves the data under a core write.
  always_ff @(posedge write_capture_clk) begin
    write_addr <= axi_awaddr[11:2];
    write_strb <= axi_wstrb;
  end

  always_ff @(posedge write_data_low_clk) begin
    write_data_low <= axi_wdata[15:0];
  end

  always_ff @(posedge write_data_high_clk) begin
    write_data_high <= axi_wdata[31:16];
  end

  assign write_data = {write_data_high, write_data_low};

  assign axi_bvalid = write_response;
  assign axi_bresp = 2'b00;

  // read channel
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_pending <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_pending <= read_accept;
      read_response <= read_pending || (read_response && !axi_rready);
    end
  end

  stpb_clock_gate u_read_capture_gate (
    .clk       (cfg_clk),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_addr <= axi_araddr[11:2];
  end

  // Load the addressed held word as rvalid rises. The gates also open in
  // reset, because the read data flops clear only on a clock edge.
  assign read_data_enable = read_pending | ~cfg_rst_n;

  stpb_clock_gate u_read_data_low_gate (
    .clk       (cfg_clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_low_clk)
  );

  stpb_clock_gate u_read_data_high_gate (
    .clk       (cfg_clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_high_clk)
  );

  always_ff @(posedge read_data_low_clk) begin
    if (!cfg_rst_n) begin
      read_data_low <= '0;
    end else begin
      read_data_low <= read_value[15:0];
    end
  end

  always_ff @(posedge read_data_high_clk) begin
    if (!cfg_rst_n) begin
      read_data_high <= '0;
    end else begin
      read_data_high <= read_value[31:16];
    end
  end

  assign axi_rdata = {read_data_high, read_data_low};

  assign axi_rvalid = read_response;
  assign axi_rresp = 2'b00;

  // interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= |irq_status;
    end
  end

  // crossing into the core domain

  // cfg_phase is high in the core cycle that ends on a cfg edge. A pending
  // write is turned into a strobe for that cycle only, so it lands on the
  // core edge at which bvalid rises.
  assign write_next = write_pending & ~cfg_phase;

  // The phase flops and the strobe flops of the crossing take no core
  // reset: the phase follows cfg_toggle through a core reset, so it is
  // right at the first core edge out of it, and a strobe registered at the
  // last edge in reset lands at the first edge out of it, which is the
  // edge at which bvalid rises. The registers they write are held in reset
  // until then.
  always_ff @(posedge core_clk) begin
    toggle_sample <= cfg_toggle;
    cfg_phase <= cfg_toggle ^ toggle_sample;
    write_strobe <= write_next;
  end

  // expand the byte strobes over the error bits
  assign error_mask = {{(NUM_ERRORS-8){write_strb[1]}}, {8{write_strb[0]}}};

  assign global_write = write_strobe && write_addr[9:6] == 4'd0;
  assign write_offset = write_addr[5:0];
  assign read_offset = read_addr[5:0];

  // The read multiplexer is split over two core cycles, because one cycle
  // does not reach across the die. Every page and the global registers hold
  // their selected word at the core edge in the middle of the cfg cycle, and
  // the engine takes the addressed one at the next cfg edge.
  assign read_load = read_pending & ~cfg_phase;

  // global registers

  // scratch, one gate per byte
  for (genvar lane = 0; lane < 4; lane++) begin : g_scratch
    logic [7:0] scratch_byte;

    stpb_clock_gate u_scratch_gate (
      .clk       (core_clk),
      .enable    (global_write && write_offset == ADDR_SCRATCH[5:0] && write_strb[lane]),
      .scan_en   (scan_en),
      .gated_clk (scratch_clk[lane])
    );

    always_ff @(posedge scratch_clk[lane] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        scratch_byte <= '0;
      end else begin
        scratch_byte <= write_data[lane*8 +: 8];
      end
    end

    assign scratch[lane*8 +: 8] = scratch_byte;
  end

  // port registers

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic                    page_write;
    logic                    page_write_next;
    logic                    enable;
    logic [NUM_ERRORS-1:0]   error_event;
    logic [NUM_ERRORS-1:0]   error_clear;
    logic [NUM_ERRORS-1:0]   error_status;
    logic                    error_status_enable;
    logic                    error_status_clk;
    logic [7:0]              error_enable_low;
    logic [NUM_ERRORS-9:0]   error_enable_high;
    logic                    error_enable_clk;
    logic [NUM_ERRORS-1:0]   error_enable;
    logic [31:0]             page_value;
    logic                    page_hold_low_clk;
    logic                    page_hold_high_clk;
    logic [15:0]             page_hold_low;
    logic [15:0]             page_hold_high;

    assign page_write = write_strobe && write_addr[9:6] == 4'(port + 1);
    assign page_write_next = write_next && write_addr[9:6] == 4'(port + 1);

    // control
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b1;
      end else if (page_write && write_offset == OFFSET_CTRL && write_strb[0]) begin
        enable <= write_data[0];
      end
    end

    assign cfg_enable[port] = enable;

    // Register the strobes one cycle early, from write_next, so that the port
    // sees them in the same core cycle as write_strobe. Like write_strobe
    // they take no core reset, and the port is held in reset while they
    // may be high in it.
    always_ff @(posedge core_clk) begin
      cfg_drive_reset[port] <= page_write_next && write_offset == OFFSET_CTRL && write_strb[0] && write_data[1];
      if (page_write_next && write_offset == OFFSET_RELEASE && write_strb[0]) begin
        cfg_release[port*NUM_CONTEXTS +: NUM_CONTEXTS] <= write_data[NUM_CONTEXTS-1:0];
      end else begin
        cfg_release[port*NUM_CONTEXTS +: NUM_CONTEXTS] <= '0;
      end
    end

    // error status, an event wins over a clear
    assign error_event = event_error[port*NUM_ERRORS +: NUM_ERRORS];

    always_comb begin
      error_clear = '0;
      if (page_write && write_offset == OFFSET_ERR_STATUS) begin
        error_clear = write_data[NUM_ERRORS-1:0] & error_mask;
      end
    end

    assign error_status_enable = |error_event || |error_clear;

    stpb_clock_gate u_error_status_gate (
      .clk       (core_clk),
      .enable    (error_status_enable),
      .scan_en   (scan_en),
      .gated_clk (error_status_clk)
    );

    always_ff @(posedge error_status_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        error_status <= '0;
      end else begin
        error_status <= (error_status & ~error_clear) | error_event;
      end
    end

    // error enable, byte 0 gated
    stpb_clock_gate u_error_enable_gate (
      .clk       (core_clk),
      .enable    (page_write && write_offset == OFFSET_ERR_ENABLE && write_strb[0]),
      .scan_en   (scan_en),
      .gated_clk (error_enable_clk)
    );

    always_ff @(posedge error_enable_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        error_enable_low <= '0;
      end else begin
        error_enable_low <= write_data[7:0];
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        error_enable_high <= '0;
      end else if (page_write && write_offset == OFFSET_ERR_ENABLE && write_strb[1]) begin
        error_enable_high <= write_data[NUM_ERRORS-1:8];
      end
    end

    assign error_enable = {error_enable_high, error_enable_low};
    assign irq_status[port] = |(error_status & error_enable);

    // counters clear on any write
    for (genvar index = 0; index < 4; index++) begin : g_clear
      assign counter_clear[port*4 + index] = page_write && write_offset == OFFSET_COUNTERS + 6'(index);
    end

    // read mux of the page
    always_comb begin
      page_value = '0;
      case (read_offset)
        OFFSET_CTRL: begin
          page_value[0] = enable;
        end
        OFFSET_STATUS: begin
          page_value[0] = stat_drive_ready[port];
          page_value[1] = stat_recovery[port];
          page_value[2] = stat_nonqueued_active[port];
          page_value[3] = stat_conn_open[port];
          page_value[6:4] = stat_conn_context[port*3 +: 3];
          page_value[13:8] = stat_free_tags[port*6 +: 6];
        end
        OFFSET_ERR_STATUS: begin
          page_value[NUM_ERRORS-1:0] = error_status;
        end
        OFFSET_ERR_ENABLE: begin
          page_value[NUM_ERRORS-1:0] = error_enable;
        end
        OFFSET_COUNTERS: begin
          page_value = counter_value[(port*4 + 0)*32 +: 32];
        end
        OFFSET_COUNTERS + 6'd1: begin
          page_value = counter_value[(port*4 + 1)*32 +: 32];
        end
        OFFSET_COUNTERS + 6'd2: begin
          page_value = counter_value[(port*4 + 2)*32 +: 32];
        end
        OFFSET_COUNTERS + 6'd3: begin
          page_value = counter_value[(port*4 + 3)*32 +: 32];
        end
        default: begin
          page_value = '0;
        end
      endcase

      // context registers, four words apart
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (read_offset == OFFSET_CONTEXTS + 6'(4*c)) begin
          page_value = stat_ctx_addr[(port*NUM_CONTEXTS + c)*64 +: 32];
        end
        if (read_offset == OFFSET_CONTEXTS + 6'(4*c + 1)) begin
          page_value = stat_ctx_addr[(port*NUM_CONTEXTS + c)*64 + 32 +: 32];
        end
        if (read_offset == OFFSET_CONTEXTS + 6'(4*c + 2)) begin
          page_value[1:0] = stat_ctx_state[(port*NUM_CONTEXTS + c)*2 +: 2];
          page_value[7:4] = stat_ctx_queued[(port*NUM_CONTEXTS + c)*4 +: 4];
          page_value[11:8] = stat_ctx_active[(port*NUM_CONTEXTS + c)*4 +: 4];
        end
      end
    end

    // hold the page word near its port
    stpb_clock_gate u_page_hold_low_gate (
      .clk       (core_clk),
      .enable    (read_load),
      .scan_en   (scan_en),
      .gated_clk (page_hold_low_clk)
    );

    stpb_clock_gate u_page_hold_high_gate (
      .clk       (core_clk),
      .enable    (read_load),
      .scan_en   (scan_en),
      .gated_clk (page_hold_high_clk)
    );

    always_ff @(posedge page_hold_low_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        page_hold_low <= '0;
      end else begin
        page_hold_low <= page_value[15:0];
      end
    end

    always_ff @(posedge page_hold_high_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        page_hold_high <= '0;
      end else begin
        page_hold_high <= page_value[31:16];
      end
    end

    assign page_hold[port*32 +: 32] = {page_hold_high, page_hold_low};
  end

  // read path

  // select the global word
  always_comb begin
    global_value = '0;
    case (read_offset)
      ADDR_ID[5:0]: begin
        global_value = ID_VALUE;
      end
      ADDR_CONFIG[5:0]: begin
        global_value = CONFIG_VALUE;
      end
      ADDR_IRQ_STATUS[5:0]: begin
        global_value[NUM_PORTS-1:0] = irq_status;
      end
      ADDR_SCRATCH[5:0]: begin
        global_value = scratch;
      end
      default: begin
        global_value = '0;
      end
    endcase
  end

  // hold the global word
  stpb_clock_gate u_global_hold_low_gate (
    .clk       (core_clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (global_hold_low_clk)
  );

  stpb_clock_gate u_global_hold_high_gate (
    .clk       (core_clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (global_hold_high_clk)
  );

  always_ff @(posedge global_hold_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      global_hold_low <= '0;
    end else begin
      global_hold_low <= global_value[15:0];
    end
  end

  always_ff @(posedge global_hold_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      global_hold_high <= '0;
    end else begin
      global_hold_high <= global_value[31:16];
    end
  end

  assign global_hold = {global_hold_high, global_hold_low};

  // select the held word of the addressed page
  always_comb begin
    read_value = '0;
    if (read_addr[9:6] == 4'd0) begin
      read_value = global_hold;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (read_addr[9:6] == 4'(port + 1)) begin
        read_value = page_hold[port*32 +: 32];
      end
    end
  end

endmodule
