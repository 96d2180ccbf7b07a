// Register file unit testbench

`timescale 1ns/1ps

module stpb_regs_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 4;
  localparam realtime HALF_PERIOD = 6.667ns;

  // clocks, cfg_clk rising on even core edges
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   edge_count = 0;

  initial begin
    forever begin
      #HALF_PERIOD;
      edge_count++;
      cfg_clk = (edge_count % 2 == 0);
      core_clk = 1'b1;
      #HALF_PERIOD;
      core_clk = 1'b0;
    end
  end

  // resets and test pins
  logic core_rst_pin_n = 1'b0;
  logic cfg_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic core_rst_cfg_n;
  logic cfg_rst_n;

  // AXI4-Lite master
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

  // port side
  logic [NUM_PORTS-1:0]                 cfg_enable;
  logic [NUM_PORTS-1:0]                 cfg_drive_reset;
  logic [NUM_PORTS*NUM_CONTEXTS-1:0]    cfg_release;
  logic [NUM_PORTS-1:0]                 stat_drive_ready = 4'b0101;
  logic [NUM_PORTS-1:0]                 stat_recovery = 4'b0011;
  logic [NUM_PORTS-1:0]                 stat_nonqueued_active = 4'b1001;
  logic [NUM_PORTS-1:0]                 stat_conn_open = 4'b1100;
  logic [NUM_PORTS*3-1:0]               stat_conn_context;
  logic [NUM_PORTS*6-1:0]               stat_free_tags;
  logic [NUM_PORTS*NUM_CONTEXTS*64-1:0] stat_ctx_addr;
  logic [NUM_PORTS*NUM_CONTEXTS*2-1:0]  stat_ctx_state;
  logic [NUM_PORTS*NUM_CONTEXTS*4-1:0]  stat_ctx_queued;
  logic [NUM_PORTS*NUM_CONTEXTS*4-1:0]  stat_ctx_active;
  logic [NUM_PORTS*NUM_ERRORS-1:0]      event_error = '0;
  logic [NUM_PORTS-1:0]                 event_h2d_frame = '0;
  logic [NUM_PORTS-1:0]                 event_d2h_frame = '0;
  logic [NUM_PORTS-1:0]                 event_command = '0;
  logic [NUM_PORTS*4-1:0]               counter_clear;
  logic [NUM_PORTS*4*32-1:0]            counter_value;

  // design under test
  stpb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  stpb_reset_sync #(
    .ASYNCHRONOUS_ASSERT (1'b0)
  ) u_core_reset_cfg_sync (
    .clk       (cfg_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_cfg_n)
  );

  stpb_reset_sync #(
    .ASYNCHRONOUS_ASSERT (1'b0)
  ) u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_rst_n)
  );

  stpb_regs #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_regs (
    .core_clk              (core_clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_n),
    .core_rst_cfg_n        (core_rst_cfg_n),
    .cfg_rst_n             (cfg_rst_n),
    .scan_en               (1'b0),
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

  stpb_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .event_h2d_frame (event_h2d_frame),
    .event_d2h_frame (event_d2h_frame),
    .event_command   (event_command),
    .event_error     (event_error),
    .clear           (counter_clear),
    .count           (counter_value)
  );

  // fixed status pattern
  initial begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      stat_conn_context[port*3 +: 3] = 3'(port + 1);
      stat_free_tags[port*6 +: 6] = 6'(32 - 5 * port);
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        stat_ctx_addr[(port*NUM_CONTEXTS + c)*64 +: 64] = {8'(8'hA0 + port), 8'(c), 48'h5000_1234_9ABC};
        stat_ctx_state[(port*NUM_CONTEXTS + c)*2 +: 2] = 2'((port + c) % 3);
        stat_ctx_queued[(port*NUM_CONTEXTS + c)*4 +: 4] = 4'(port + c + 1);
        stat_ctx_active[(port*NUM_CONTEXTS + c)*4 +: 4] = 4'(8 - c);
      end
    end
  end

  // checking
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  // register model of the bench
  logic [31:0]           model_scratch = '0;
  logic [NUM_PORTS-1:0]  model_enable = '1;
  logic [NUM_ERRORS-1:0] model_error_status [NUM_PORTS];
  logic [NUM_ERRORS-1:0] model_error_enable [NUM_PORTS];

  task automatic model_reset();
    model_scratch = '0;
    model_enable = '1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      model_error_status[port] = '0;
      model_error_enable[port] = '0;
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    logic [31:0] value;
    int port;
    int offset;
    value = '0;
    port = int'(addr[11:8]) - 1;
    offset = int'(addr[7:0]);
    if (addr[11:8] == 4'h0) begin
      case (addr[7:0])
        8'h00: value = 32'h5354_5042;
        8'h04: value = 32'h0000_0844;
        8'h08: begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            value[p] = |(model_error_status[p] & model_error_enable[p]);
          end
        end
        8'h0C: value = model_scratch;
        default: value = '0;
      endcase
    end else if (port < NUM_PORTS) begin
      case (offset)
        8'h00: value = 32'(model_enable[port]);
        8'h04: value = {18'b0, stat_free_tags[port*6 +: 6], 1'b0, stat_conn_context[port*3 +: 3], stat_conn_open[port], stat_nonqueued_active[port], stat_recovery[port], stat_drive_ready[port]};
        8'h08: value = 32'(model_error_status[port]);
        8'h0C: value = 32'(model_error_enable[port]);
        8'h20: value = counter_value[(port*4 + 0)*32 +: 32];
        8'h24: value = counter_value[(port*4 + 1)*32 +: 32];
        8'h28: value = counter_value[(port*4 + 2)*32 +: 32];
        8'h2C: value = counter_value[(port*4 + 3)*32 +: 32];
        default: value = '0;
      endcase
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (offset == 8'h40 + 16 * c) begin
          value = stat_ctx_addr[(port*NUM_CONTEXTS + c)*64 +: 32];
        end
        if (offset == 8'h44 + 16 * c) begin
          value = stat_ctx_addr[(port*NUM_CONTEXTS + c)*64 + 32 +: 32];
        end
        if (offset == 8'h48 + 16 * c) begin
          value = {20'b0, stat_ctx_active[(port*NUM_CONTEXTS + c)*4 +: 4], stat_ctx_queued[(port*NUM_CONTEXTS + c)*4 +: 4], 2'b0, stat_ctx_state[(port*NUM_CONTEXTS + c)*2 +: 2]};
        end
      end
    end
    return value;
  endfunction

  // wait until just after core edge n
  task automatic wait_edge(input int n);
    while (edge_count < n) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  // Observed write timing. The effect edge is known as soon as awready is
  // seen, so that other threads can place events around it.
  int write_effect_edge = 0;
  int last_bvalid_edge = 0;
  int last_rvalid_edge = 0;
  int last_read_handshake_edge = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input bit now = 1'b0);
    int handshake_edge;
    if (!now) begin
      @(posedge cfg_clk);
      #1;
    end
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(axi_awready && axi_wready)) begin
      @(posedge cfg_clk);
      #1;
    end
    write_effect_edge = edge_count + 4;
    @(posedge cfg_clk);
    handshake_edge = edge_count;
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    last_bvalid_edge = edge_count;
    if (edge_count != handshake_edge + 2) begin
      fail($sformatf("bvalid rose at edge %0d, handshake at %0d", edge_count, handshake_edge));
    end
    if (edge_count != write_effect_edge) begin
      fail($sformatf("write effect expected at edge %0d, bvalid at %0d", write_effect_edge, edge_count));
    end
    if (axi_bresp != 2'b00) begin
      fail("bresp not OKAY");
    end
    while (axi_bvalid) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0);
    if (!now) begin
      @(posedge cfg_clk);
      #1;
    end
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    while (!axi_arready) begin
      @(posedge cfg_clk);
      #1;
    end
    @(posedge cfg_clk);
    last_read_handshake_edge = edge_count;
    #1;
    axi_arvalid = 1'b0;
    while (!axi_rvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    last_rvalid_edge = edge_count;
    if (edge_count != last_read_handshake_edge + 2) begin
      fail($sformatf("rvalid rose at edge %0d, handshake at %0d", edge_count, last_read_handshake_edge));
    end
    data = axi_rdata;
    if (axi_rresp != 2'b00) begin
      fail("rresp not OKAY");
    end
    while (axi_rvalid) begin
      @(posedge cfg_clk);
      #1;
      if (axi_rvalid && axi_rdata != data) begin
        fail("rdata moved while rvalid was high");
      end
    end
  endtask

  task automatic check_read(input logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    axi_read(addr, data);
    expected = expected_read(addr);
    if (data !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, data, expected));
    end
  endtask

  // raise an event so that it is applied at core edge n
  task automatic pulse_error(input int port, input int bit_index, input int n);
    wait_edge(n - 1);
    event_error[port*NUM_ERRORS + bit_index] = 1'b1;
    wait_edge(n);
    event_error[port*NUM_ERRORS + bit_index] = 1'b0;
  endtask

  task automatic pulse_counter(input int port, input int index, input int n);
    wait_edge(n - 1);
    case (index)
      0: event_h2d_frame[port] = 1'b1;
      1: event_d2h_frame[port] = 1'b1;
      2: event_command[port] = 1'b1;
      default: begin
        event_error[port*NUM_ERRORS] = 1'b1;
        model_error_status[port][0] = 1'b1;
      end
    endcase
    wait_edge(n);
    event_h2d_frame[port] = 1'b0;
    event_d2h_frame[port] = 1'b0;
    event_command[port] = 1'b0;
    event_error[port*NUM_ERRORS] = 1'b0;
  endtask

  // record the strobes to the ports by the edge at which they apply
  int release_edge = 0;
  int release_cycles = 0;
  logic [NUM_PORTS*NUM_CONTEXTS-1:0] release_seen = '0;
  int drive_reset_edge = 0;
  int drive_reset_cycles = 0;
  logic [NUM_PORTS-1:0] drive_reset_seen = '0;

  always @(posedge core_clk) begin
    #1;
    if (cfg_release != '0) begin
      release_edge = edge_count + 1;
      release_cycles++;
      release_seen = release_seen | cfg_release;
    end
    if (cfg_drive_reset != '0) begin
      drive_reset_edge = edge_count + 1;
      drive_reset_cycles++;
      drive_reset_seen = drive_reset_seen | cfg_drive_reset;
    end
  end

  // axi_irq may change only at cfg edges, in and out of either reset
  logic irq_previous = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (edge_count % 2 == 1 && axi_irq != irq_previous) begin
      fail("axi_irq changed at a core edge between cfg edges");
    end
    irq_previous = axi_irq;
  end

  // count the cfg edges that sampled each reset pin low in a row
  int cfg_reset_edges = 0;
  int core_reset_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_pin_n ? 0 : cfg_reset_edges + 1;
    core_reset_edges = core_rst_pin_n ? 0 : core_reset_edges + 1;
  end

  // The AXI ready outputs are low from the third cfg edge that samples
  // either reset low. In a cfg reset the valid outputs and the interrupt
  // are low from that edge too.
  always @(posedge core_clk) begin
    #0.5;
    if (core_reset_edges >= 3 && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI ready high from the third cfg edge of a core reset");
    end
    if (cfg_reset_edges >= 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || axi_irq)) begin
      fail("AXI ready, valid or irq high in the engine's cfg reset");
    end
  end

  // tests
  task automatic test_read_map();
    $display("test read_map: every global word and the first five pages");
    for (int addr = 0; addr < 12'h540; addr += 4) begin
      check_read(12'(addr));
    end
    check_read(12'hFFC);
    check_read(12'h800);
  endtask

  task automatic test_write_ignored();
    $display("test write_ignored: read-only and unmapped words keep their value");
    axi_write(12'h000, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h004, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h008, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h010, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h104, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h240, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h37C, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h500, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'hF00, 32'hFFFF_FFFF, 4'hF);
    check_read(12'h000);
    check_read(12'h004);
    check_read(12'h008);
    check_read(12'h00C);
    check_read(12'h104);
    check_read(12'h240);
    check_read(12'h37C);
    check_read(12'h500);
  endtask

  task automatic test_scratch();
    $display("test scratch: byte strobes");
    axi_write(12'h00C, 32'hA5A5_5A5A, 4'hF);
    model_scratch = 32'hA5A5_5A5A;
    check_read(12'h00C);
    axi_write(12'h00C, 32'h1122_3344, 4'b0101);
    model_scratch = 32'hA522_5A44;
    check_read(12'h00C);
    axi_write(12'h00C, 32'h1122_3344, 4'b1010);
    model_scratch = 32'h1122_3344;
    check_read(12'h00C);
    axi_write(12'h00C, 32'hFFFF_FFFF, 4'b0000);
    check_read(12'h00C);
  endtask

  // Clear a counter with an event d core edges after the write's effect
  // edge, for d from -3 to 2, which covers both core phases.
  task automatic test_counter_clear();
    logic [31:0] data;
    $display("test counter_clear: clear against an event at each nearby core edge");
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 4; index++) begin
        for (int d = -3; d <= 2; d++) begin
          logic [11:0] addr;
          addr = 12'(12'h100 * (port + 1) + 12'h20 + 4 * index);
          pulse_counter(port, index, edge_count + 2);
          pulse_counter(port, index, edge_count + 2);
          write_effect_edge = 0;
          fork
            axi_write(addr, 32'h0, 4'h0);
            begin
              wait (write_effect_edge != 0);
              pulse_counter(port, index, write_effect_edge + d);
            end
          join
          axi_read(addr, data);
          if (data !== 32'(d >= 0)) begin
            fail($sformatf("counter %03h read %0d after a clear with an event at offset %0d", addr, data, d));
          end
        end
      end
    end
  endtask

  task automatic test_counter_carry();
    logic [31:0] data;
    int start_edge;
    int expected_low;
    int expected_high;
    $display("test counter_carry: 65,540 events, read while counting");
    axi_write(12'h120, 32'h0, 4'hF);
    wait_edge(edge_count + 1);
    start_edge = edge_count + 1;
    event_h2d_frame[0] = 1'b1;
    wait_edge(start_edge + 65539);
    event_h2d_frame[0] = 1'b0;
    wait_edge(edge_count + 2);
    axi_read(12'h120, data);
    if (data !== 32'd65540) begin
      fail($sformatf("H2D_FRAMES read %0d after 65540 events", data));
    end

    // read while an event is applied at every core edge
    axi_write(12'h120, 32'h0, 4'hF);
    wait_edge(edge_count + 1);
    start_edge = edge_count + 1;
    event_h2d_frame[0] = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_edge(edge_count + round);
      axi_read(12'h120, data);
      expected_low = last_read_handshake_edge - start_edge + 1;
      expected_high = last_rvalid_edge - start_edge + 1;
      if (int'(data) < expected_low || int'(data) > expected_high) begin
        fail($sformatf("read %0d while counting, expected %0d to %0d", data, expected_low, expected_high));
      end
    end
    event_h2d_frame[0] = 1'b0;
    axi_write(12'h120, 32'h0, 4'hF);
  endtask

  // Write 1 to an error bit with an event on that bit d core edges after
  // the effect edge: the event wins at d = 0.
  task automatic test_error_clear();
    $display("test error_clear: W1C against an event at each nearby core edge");
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int bit_index = 0; bit_index < NUM_ERRORS; bit_index += 3) begin
        for (int d = -3; d <= 2; d++) begin
          logic [11:0] addr;
          addr = 12'(12'h100 * (port + 1) + 12'h08);
          pulse_error(port, bit_index, edge_count + 2);
          model_error_status[port][bit_index] = 1'b1;
          check_read(addr);
          write_effect_edge = 0;
          fork
            axi_write(addr, 32'(1) << bit_index, 4'hF);
            begin
              wait (write_effect_edge != 0);
              pulse_error(port, bit_index, write_effect_edge + d);
            end
          join
          model_error_status[port][bit_index] = (d >= 0);
          check_read(addr);
        end
      end
    end

    // clear needs the byte strobe
    pulse_error(1, 9, edge_count + 2);
    pulse_error(1, 2, edge_count + 2);
    model_error_status[1] = model_error_status[1] | 10'h204;
    check_read(12'h208);
    axi_write(12'h208, 32'h0000_0204, 4'b0001);
    model_error_status[1][2] = 1'b0;
    check_read(12'h208);
    axi_write(12'h208, 32'h0000_0204, 4'b0010);
    model_error_status[1][9] = 1'b0;
    check_read(12'h208);

    // leave every status clear
    for (int port = 0; port < NUM_PORTS; port++) begin
      axi_write(12'(12'h100 * (port + 1) + 12'h08), 32'h0000_03FF, 4'hF);
      model_error_status[port] = '0;
      check_read(12'(12'h100 * (port + 1) + 12'h08));
    end
  endtask

  // The interrupt follows the status at the first cfg edge after it
  // changes, so within two core edges.
  task automatic test_irq();
    int irq_edge;
    $display("test irq: rise and fall on both core phases");
    axi_write(12'h30C, 32'h0000_0300, 4'hF);
    model_error_enable[2] = 10'h300;
    check_read(12'h30C);
    for (int phase = 0; phase < 2; phase++) begin
      int event_edge;
      event_edge = edge_count + 2;
      if (event_edge % 2 != phase) begin
        event_edge++;
      end
      pulse_error(2, 8, event_edge);
      model_error_status[2][8] = 1'b1;
      irq_edge = (event_edge % 2 == 0) ? event_edge + 2 : event_edge + 1;
      if (axi_irq) begin
        fail("axi_irq rose before the first cfg edge after the event");
      end
      wait_edge(irq_edge - 1);
      if (axi_irq) begin
        fail("axi_irq rose early");
      end
      wait_edge(irq_edge);
      if (!axi_irq) begin
        fail($sformatf("axi_irq low at edge %0d after the event at %0d", irq_edge, event_edge));
      end
      check_read(12'h008);
      check_read(12'h308);

      // clear and see the fall two edges after the effect edge
      write_effect_edge = 0;
      fork
        axi_write(12'h308, 32'h0000_0100, 4'hF);
        begin
          wait (write_effect_edge != 0);
          wait_edge(write_effect_edge + 1);
          if (!axi_irq) begin
            fail("axi_irq fell before its cfg edge");
          end
          wait_edge(write_effect_edge + 2);
          if (axi_irq) begin
            fail("axi_irq still high two edges after the clear");
          end
        end
      join
      model_error_status[2][8] = 1'b0;
      check_read(12'h008);
    end

    // a masked bit raises nothing until it is enabled
    pulse_error(2, 1, edge_count + 2);
    model_error_status[2][1] = 1'b1;
    wait_edge(edge_count + 4);
    if (axi_irq) begin
      fail("axi_irq high for a masked bit");
    end
    axi_write(12'h30C, 32'h0000_0002, 4'hF);
    model_error_enable[2] = 10'h002;
    wait_edge(last_bvalid_edge + 2);
    if (!axi_irq) begin
      fail("axi_irq low after the enable was written");
    end
    axi_write(12'h30C, 32'h0000_0000, 4'hF);
    model_error_enable[2] = 10'h000;
    wait_edge(last_bvalid_edge + 2);
    if (axi_irq) begin
      fail("axi_irq high after the enable was cleared");
    end
  endtask

  task automatic test_port_strobes();
    $display("test port_strobes: RELEASE and DRIVE_RESET for one core cycle at the effect edge");
    for (int port = 0; port < NUM_PORTS; port++) begin
      release_cycles = 0;
      release_seen = '0;
      axi_write(12'(12'h100 * (port + 1) + 12'h10), 32'(4'b0101 ^ port), 4'hF);
      wait_edge(edge_count + 3);
      if (release_cycles != 1 || release_edge != last_bvalid_edge) begin
        fail($sformatf("release strobe for %0d cycles at edge %0d, bvalid at %0d", release_cycles, release_edge, last_bvalid_edge));
      end
      if (release_seen != (NUM_PORTS*NUM_CONTEXTS)'(4'b0101 ^ port) << (port * NUM_CONTEXTS)) begin
        fail($sformatf("release strobe %h on port %0d", release_seen, port));
      end
      check_read(12'(12'h100 * (port + 1) + 12'h10));

      drive_reset_cycles = 0;
      drive_reset_seen = '0;
      axi_write(12'(12'h100 * (port + 1)), 32'h0000_0003, 4'hF);
      wait_edge(edge_count + 3);
      if (drive_reset_cycles != 1 || drive_reset_edge != last_bvalid_edge) begin
        fail($sformatf("drive reset strobe for %0d cycles at edge %0d, bvalid at %0d", drive_reset_cycles, drive_reset_edge, last_bvalid_edge));
      end
      if (drive_reset_seen != 4'(1 << port)) begin
        fail($sformatf("drive reset strobe %b for port %0d", drive_reset_seen, port));
      end
      check_read(12'(12'h100 * (port + 1)));
    end

    // no strobe without the byte strobe
    release_cycles = 0;
    drive_reset_cycles = 0;
    axi_write(12'h110, 32'h0000_000F, 4'b1110);
    axi_write(12'h100, 32'h0000_0002, 4'b1110);
    wait_edge(edge_count + 3);
    if (release_cycles != 0 || drive_reset_cycles != 0) begin
      fail("strobe raised with wstrb[0] low");
    end
  endtask

  // CTRL.ENABLE changes exactly at the effect edge
  task automatic test_enable();
    $display("test enable: CTRL.ENABLE changes at the bvalid edge");
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int value = 0; value < 2; value++) begin
        write_effect_edge = 0;
        fork
          axi_write(12'(12'h100 * (port + 1)), 32'(value), 4'hF);
          begin
            wait (write_effect_edge != 0);
            wait_edge(write_effect_edge - 1);
            if (cfg_enable[port] != !value[0]) begin
              fail("CTRL.ENABLE changed before the effect edge");
            end
            wait_edge(write_effect_edge);
            if (cfg_enable[port] != value[0]) begin
              fail("CTRL.ENABLE did not change at the effect edge");
            end
          end
        join
        model_enable[port] = value[0];
        check_read(12'(12'h100 * (port + 1)));
      end
    end
    axi_write(12'h100, 32'h0, 4'hF);
    model_enable[0] = 1'b0;
    axi_write(12'h300, 32'h0, 4'hF);
    model_enable[2] = 1'b0;
  endtask

  // Core reset alone: configuration returns to reset values and the slave
  // stays closed, then a write and a read issued as the reset ends must land.
  task automatic test_core_reset(input int phase);
    int release_edge_number;
    logic [31:0] data;
    $display("test core_reset: release on core edge parity %0d", phase);
    axi_write(12'h00C, 32'hCAFE_0000 + 32'(phase), 4'hF);
    axi_write(12'h200, 32'h0, 4'hF);
    wait_edge(edge_count + 1);
    #3;
    core_rst_pin_n = 1'b0;
    #1;
    if (cfg_enable != '1 || counter_value != '0) begin
      fail("core reset not applied at once");
    end
    model_reset();
    wait_edge(edge_count + 7);
    while (edge_count % 2 != phase) begin
      wait_edge(edge_count + 1);
    end
    release_edge_number = edge_count;
    core_rst_pin_n = 1'b1;
    fork
      axi_write(12'h00C, 32'h5EED_0000 + 32'(phase), 4'hF, 1'b1);
      begin
        axi_read(12'h00C, data, 1'b1);
        if (data != 32'h0 && data != 32'h5EED_0000 + 32'(phase)) begin
          fail($sformatf("read in the first cycle after core reset gave %08h", data));
        end
      end
      begin
        for (int n = release_edge_number; n <= release_edge_number + 2; n++) begin
          wait_edge(n);
          if (axi_awready || axi_wready || axi_arready) begin
            fail("AXI ready high within two core cycles of the core reset release");
          end
        end
      end
    join
    model_scratch = 32'h5EED_0000 + 32'(phase);
    axi_read(12'h00C, data);
    if (data != model_scratch) begin
      fail($sformatf("write in the first cycle after core reset lost, SCRATCH %08h", data));
    end
    check_read(12'h100);
    check_read(12'h200);
    check_read(12'h208);
    check_read(12'h30C);
  endtask

  // cfg reset alone: configuration, status and counters stay. The engine
  // enters reset at the third cfg edge after the fall (E3): a write taken at
  // E1 completes, a read taken at E2 is dropped, and the interrupt falls at
  // E3. Then a write issued as the reset ends must land.
  task automatic test_cfg_reset(input int phase);
    logic [31:0] data;
    int first_edge;
    $display("test cfg_reset: enter and release on core edge parity %0d", phase);
    axi_write(12'h100, 32'h0, 4'hF);
    axi_write(12'h300, 32'h0, 4'hF);
    model_enable[0] = 1'b0;
    model_enable[2] = 1'b0;
    axi_write(12'h228, 32'h0, 4'hF);
    axi_write(12'h30C, 32'h0000_0010, 4'hF);
    model_error_enable[2] = 10'h010;
    pulse_error(2, 4, edge_count + 2);
    model_error_status[2][4] = 1'b1;
    wait_edge(edge_count + 3);
    if (!axi_irq) begin
      fail("axi_irq low before the cfg reset");
    end

    // offer a write to port 1's CTRL so that awready rises at the cfg edge before the fall
    while (edge_count % 2 != 1) begin
      wait_edge(edge_count + 1);
    end
    axi_awaddr = 12'h200;
    axi_wdata = 32'(phase);
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    wait_edge(edge_count + 1);
    if (!axi_awready) begin
      fail("awready did not rise before the cfg reset");
    end

    // drop the reset pin between edges of the given parity
    if (phase == 1) begin
      wait_edge(edge_count + 1);
    end
    #2;
    cfg_rst_pin_n = 1'b0;
    first_edge = edge_count + 2 - edge_count % 2;
    axi_araddr = 12'h228;
    axi_arvalid = 1'b1;

    // take the write at E1
    wait_edge(first_edge);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!axi_arready) begin
      fail("arready did not rise at the first cfg edge in reset");
    end
    if (!axi_irq) begin
      fail("axi_irq fell at the first cfg edge in reset");
    end

    // take the read at E2, with the write's response
    wait_edge(first_edge + 2);
    axi_arvalid = 1'b0;
    if (!axi_bvalid) begin
      fail("bvalid did not rise for the write taken before the engine's reset");
    end
    if (cfg_enable[1] != phase[0]) begin
      fail("the write taken before the engine's reset did not take effect");
    end
    model_enable[1] = phase[0];
    if (!axi_irq) begin
      fail("axi_irq fell at the second cfg edge in reset");
    end

    // see the engine in reset from E3
    wait_edge(first_edge + 4);
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || axi_irq) begin
      fail("AXI ready, valid or irq high after the third cfg edge in reset");
    end
    pulse_counter(1, 2, edge_count + 3);
    pulse_counter(1, 2, edge_count + 2);
    wait_edge(edge_count + 5);
    if (axi_bvalid || axi_rvalid || axi_irq) begin
      fail("AXI valid or irq high in cfg reset");
    end
    if (cfg_enable != model_enable) begin
      fail("cfg reset changed CTRL.ENABLE");
    end

    // release, then write and read at once
    while (edge_count % 2 != phase) begin
      wait_edge(edge_count + 1);
    end
    cfg_rst_pin_n = 1'b1;
    fork
      axi_write(12'h00C, 32'hF00D_0000 + 32'(phase), 4'hF, 1'b1);
      begin
        axi_read(12'h228, data, 1'b1);
        if (data != 32'd2) begin
          fail($sformatf("COMMANDS read %0d after two events in cfg reset", data));
        end
      end
    join
    model_scratch = 32'hF00D_0000 + 32'(phase);
    check_read(12'h00C);
    if (!axi_irq) begin
      fail("axi_irq did not return after the cfg reset");
    end
    check_read(12'h100);
    check_read(12'h200);
    check_read(12'h300);
    check_read(12'h308);
    axi_write(12'h308, 32'h0000_0010, 4'hF);
    model_error_status[2][4] = 1'b0;
  endtask

  initial begin
    model_reset();
    $display("stpb_regs_tb: reset");
    wait_edge(5);
    #3;
    core_rst_pin_n = 1'b1;
    cfg_rst_pin_n = 1'b1;
    wait_edge(edge_count + 6);

    test_read_map();
    test_write_ignored();
    test_scratch();
    test_port_strobes();
    test_enable();
    test_counter_clear();
    test_counter_carry();
    test_error_clear();
    test_irq();
    test_core_reset(0);
    test_core_reset(1);
    test_cfg_reset(0);
    test_cfg_reset(1);
    test_read_map();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog at edge %0d", edge_count);
    $finish;
  end

endmodule
