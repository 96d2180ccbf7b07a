// Frame buffer unit testbench

`timescale 1ns/1ps

module stpb_fis_buf_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_open;
  logic        wr_commit;
  logic        wr_pending;
  logic        wr_route;
  logic [3:0]  wr_user;
  logic        wr_room;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_sof;
  logic        rd_eof;
  logic [3:0]  rd_user;
  logic        rd_ready;

  always #6.6665 clk = ~clk;

  stpb_fis_buf #(
    .USER_WIDTH (4)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_open   (wr_open),
    .wr_commit (wr_commit),
    .wr_pending (wr_pending),
    .wr_route  (wr_route),
    .wr_user   (wr_user),
    .wr_room   (wr_room),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_sof    (rd_sof),
    .rd_eof    (rd_eof),
    .rd_user   (rd_user),
    .rd_ready  (rd_ready),
    .frames    ()
  );

  // expected dwords with their marks and write cycle
  typedef struct {
    logic [31:0] data;
    logic        sof;
    logic        eof;
    logic [3:0]  user;
    int          cycle;
  } entry_t;

  entry_t expected [$];
  entry_t pending [$];
  int     cycle = 0;
  int     errors = 0;
  int     delivered = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     first_delivery = -1;
  int     last_delivery = -1;
  int     ready_percent = 100;
  int     source_idle_percent = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // check every delivered dword
  always @(posedge clk) begin
    if (rst_n && rd_valid && rd_ready) begin
      entry_t head;
      int latency;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected dword %h", cycle, rd_data);
        errors++;
      end else begin
        head = expected.pop_front();
        latency = cycle - head.cycle;
        if (rd_data !== head.data || rd_sof !== head.sof || rd_eof !== head.eof || rd_user !== head.user) begin
          $display("ERROR cycle %0d: got %h sof %b eof %b user %h, expected %h sof %b eof %b user %h",
                   cycle, rd_data, rd_sof, rd_eof, rd_user, head.data, head.sof, head.eof, head.user);
          errors++;
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (first_delivery < 0) first_delivery = cycle;
        last_delivery = cycle;
        delivered++;
      end
    end
  end

  // random back-pressure at the output
  always @(posedge clk) begin
    rd_ready <= ($urandom_range(99) < ready_percent);
  end

  // drive inputs one nanosecond after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_write();
    wr_valid = 1'b0;
    wr_open = 1'b0;
    wr_commit = 1'b0;
    wr_pending = 1'b0;
    wr_route = 1'b0;
  endtask

  // one frame; kind 0 cut-through, 1 speculative kept, 2 cut-through
  // opened with a placeholder user and routed at its second dword
  task automatic send_frame(input int length, input int kind, input logic [3:0] user);
    entry_t item;
    for (int index = 0; index < length; index++) begin
      while (!wr_room) begin
        idle_write();
        step();
      end
      while (source_idle_percent != 0 && $urandom_range(99) < source_idle_percent && index != 0) begin
        idle_write();
        step();
      end
      item.data = $urandom();
      item.sof = (index == 0);
      item.eof = (index == length - 1);
      item.user = user;
      item.cycle = cycle;
      wr_valid = 1'b1;
      wr_data = item.data;
      wr_user = (kind == 2 && index == 0 && length > 1) ? ~user : user;
      wr_open = (kind != 1) && (index == 0);
      wr_commit = index == length - 1;
      wr_pending = (kind == 2) && (index == 0) && (length > 1);
      wr_route = (kind == 2) && (index == 1);
      if (kind == 1) begin
        pending.push_back(item);
      end else begin
        expected.push_back(item);
      end
      step();
    end
    // speculative frames are visible once committed
    while (pending.size() != 0) expected.push_back(pending.pop_front());
    idle_write();
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    idle_write();
    wr_data = '0;
    wr_user = '0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    // back-to-back frames with the sink always ready, every third routed late
    $display("fis_buf: streaming 40 back-to-back frames, sink ready");
    ready_percent = 100;
    for (int frame = 0; frame < 40; frame++) begin
      send_frame(1 + (frame % 9) * 7, (frame % 3 == 1) ? 2 : 0, 4'(frame));
    end
    repeat (20) step();
    $display("fis_buf: %0d dwords in %0d cycles, latency from write to delivery %0d to %0d edges",
             delivered, last_delivery - first_delivery + 1, latency_min, latency_max);
    if (delivered != last_delivery - first_delivery + 1) begin
      $display("ERROR: idle cycles between back-to-back frames");
      errors++;
    end
    if (latency_max != 4) begin
      $display("ERROR: write to delivery latency %0d, expected 4", latency_max);
      errors++;
    end

    // long frame through a stalled sink
    $display("fis_buf: 2000-dword frame with a stalled sink");
    ready_percent = 30;
    send_frame(2000, 0, 4'hA);
    repeat (200) step();

    // mixed frames under back-pressure
    $display("fis_buf: 300 mixed frames, random stalls on both sides");
    ready_percent = 70;
    source_idle_percent = 20;
    for (int frame = 0; frame < 300; frame++) begin
      int kind;
      kind = $urandom_range(2);
      if (kind == 0) begin
        send_frame($urandom_range(1, 60), 0, 4'($urandom()));
      end else begin
        send_frame($urandom_range(1, 7), kind, 4'($urandom()));
      end
    end
    ready_percent = 100;
    repeat (600) step();

    if (expected.size() != 0) begin
      $display("ERROR: %0d dwords not delivered", expected.size());
      errors++;
    end
    $display("fis_buf: %0d dwords delivered", delivered);
    if (errors == 0) begin
      $display("UNIT PASS stpb_fis_buf");
    end else begin
      $display("UNIT FAIL stpb_fis_buf: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("UNIT FAIL stpb_fis_buf: watchdog");
    $finish;
  end

endmodule
