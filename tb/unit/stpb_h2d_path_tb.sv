// Host-to-drive path unit testbench

`timescale 1ns/1ps

module stpb_h2d_path_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.6665 clk = ~clk;

  // initiator side
  logic [31:0] sas_rx_data = '0;
  logic        sas_rx_sof = 1'b0;
  logic        sas_rx_eof = 1'b0;
  logic        sas_rx_err = 1'b0;
  logic        sas_rx_valid = 1'b0;
  logic        sas_rx_ready;
  logic        open_req = 1'b0;
  logic [63:0] open_addr = '0;
  logic        open_ack;
  logic        open_accept;
  logic        close = 1'b0;
  logic        cfg_enable = 1'b1;

  // frame shown toward the initiators, for the open exception
  logic        shown_valid = 1'b0;
  logic [63:0] shown_addr = '0;

  // write data phase stand-in
  logic        phase_open = 1'b1;
  logic [2:0]  phase_ctx = 3'd0;

  // drive side
  logic [31:0] sata_tx_data;
  logic        sata_tx_sof;
  logic        sata_tx_eof;
  logic        sata_tx_err;
  logic        sata_tx_valid;
  logic        sata_tx_ready = 1'b1;

  // interconnect
  logic                                conn_open;
  logic [2:0]                          conn_ctx;
  logic [NUM_CONTEXTS-1:0]             release_now;
  logic [NUM_CONTEXTS-1:0]             ctx_affiliated;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch;
  logic [NUM_CONTEXTS*64-1:0]          ctx_addr;
  logic [NUM_CONTEXTS*2-1:0]           ctx_state;
  logic [NUM_CONTEXTS*4-1:0]           ctx_queued;
  logic [NUM_CONTEXTS*4-1:0]           ctx_active;
  logic                                buf_wr_valid;
  logic [31:0]                         buf_wr_data;
  logic                                buf_wr_open;
  logic                                buf_wr_commit;
  logic                                buf_wr_err;
  logic                                buf_wr_room;
  logic                                buf_rd_valid;
  logic [31:0]                         buf_rd_data;
  logic                                buf_rd_sof;
  logic                                buf_rd_eof;
  logic                                buf_rd_err;
  logic                                buf_rd_ready;
  logic                                cmd_valid;
  logic [2:0]                          cmd_ctx;
  logic                                cmd_queued;
  logic [4:0]                          cmd_tag;
  logic [111:0]                        cmd_fields;
  logic                                event_no_connection;
  logic                                event_unsupported;
  logic                                event_frame_error;
  logic                                event_h2d_frame;
  logic                                event_open_rejected;
  logic                                event_command;
  logic                                log_request;
  logic [2:0]                          log_request_ctx;
  logic                                log_request_dma;

  stpb_affil #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_affil (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .open_req            (open_req),
    .open_addr           (open_addr),
    .open_ack            (open_ack),
    .open_accept         (open_accept),
    .close               (close),
    .shown_valid         (shown_valid),
    .shown_addr          (shown_addr),
    .cfg_enable          (cfg_enable),
    .cfg_release         ('0),
    .queue_push          (1'b0),
    .queue_push_ctx      (3'd0),
    .issue_valid         (1'b0),
    .issue_ctx           (3'd0),
    .done_count          ('0),
    .active_clear        (1'b0),
    .queue_flush         ('0),
    .frame_enter         (1'b0),
    .frame_enter_ctx     (3'd0),
    .frame_leave         (1'b0),
    .frame_leave_ctx     (3'd0),
    .sdb_enter           ('0),
    .sdb_leave           ('0),
    .conn_open           (conn_open),
    .conn_ctx            (conn_ctx),
    .release_now         (release_now),
    .ctx_affiliated      (ctx_affiliated),
    .ctx_epoch           (ctx_epoch),
    .ctx_addr            (ctx_addr),
    .ctx_state           (ctx_state),
    .ctx_queued          (ctx_queued),
    .ctx_active          (ctx_active),
    .event_open_rejected (event_open_rejected)
  );

  stpb_sas_rx #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_sas_rx (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .sas_rx_data         (sas_rx_data),
    .sas_rx_sof          (sas_rx_sof),
    .sas_rx_eof          (sas_rx_eof),
    .sas_rx_err          (sas_rx_err),
    .sas_rx_valid        (sas_rx_valid),
    .sas_rx_ready        (sas_rx_ready),
    .conn_open           (conn_open),
    .conn_start          (open_ack),
    .conn_ctx            (conn_ctx),
    .ctx_epoch           (ctx_epoch),
    .phase_open          (phase_open),
    .phase_ctx           (phase_ctx),
    .data_payload        (),
    .data_last           (),
    .buf_wr_valid        (buf_wr_valid),
    .buf_wr_data         (buf_wr_data),
    .buf_wr_open         (buf_wr_open),
    .buf_wr_commit       (buf_wr_commit),
    .buf_wr_err          (buf_wr_err),
    .buf_wr_room         (buf_wr_room),
    .cmd_valid           (cmd_valid),
    .cmd_ctx             (cmd_ctx),
    .cmd_queued          (cmd_queued),
    .cmd_tag             (cmd_tag),
    .cmd_fields          (cmd_fields),
    .cmd_full            (1'b0),
    .cmd_dup             (1'b0),
    .log_request         (log_request),
    .log_request_ctx     (log_request_ctx),
    .log_request_dma     (log_request_dma),
    .reject_push         (),
    .reject_ctx          (),
    .reject_epoch        (),
    .reject_tag          (),
    .event_no_connection (event_no_connection),
    .event_unsupported   (event_unsupported),
    .event_frame_error   (event_frame_error),
    .event_h2d_frame     (event_h2d_frame)
  );

  stpb_fis_buf #(
    .USER_WIDTH (1),
    .DESC_DEPTH (DESCRIPTOR_DEPTH),
    .ROOM_LIMIT (ROOM_LIMIT)
  ) u_h2d_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .wr_valid   (buf_wr_valid),
    .wr_data    (buf_wr_data),
    .wr_open    (buf_wr_open),
    .wr_commit  (buf_wr_commit),
    .wr_pending (1'b0),
    .wr_route   (1'b0),
    .wr_user    (buf_wr_err),
    .wr_room    (buf_wr_room),
    .rd_valid   (buf_rd_valid),
    .rd_data    (buf_rd_data),
    .rd_sof     (buf_rd_sof),
    .rd_eof     (buf_rd_eof),
    .rd_user    (buf_rd_err),
    .rd_ready   (buf_rd_ready),
    .frames     ()
  );

  stpb_sata_tx u_sata_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sata_tx_data  (sata_tx_data),
    .sata_tx_sof   (sata_tx_sof),
    .sata_tx_eof   (sata_tx_eof),
    .sata_tx_err   (sata_tx_err),
    .sata_tx_valid (sata_tx_valid),
    .sata_tx_ready (sata_tx_ready),
    .buf_rd_valid  (buf_rd_valid),
    .buf_rd_data   (buf_rd_data),
    .buf_rd_sof    (buf_rd_sof),
    .buf_rd_eof    (buf_rd_eof),
    .buf_rd_err    (buf_rd_err),
    .buf_rd_ready  (buf_rd_ready),
    .buf_wr_open   (buf_wr_open),
    .flush         (1'b0),
    .buf_waiting   (),
    .tx_valid      (1'b0),
    .tx_data       (32'd0),
    .tx_sof        (1'b0),
    .tx_eof        (1'b0),
    .tx_urgent     (1'b0),
    .tx_ready      (),
    .tx_hold       (1'b0),
    .event_command (event_command)
  );

  // scoreboard
  typedef struct {
    logic [31:0] data;
    logic        sof;
    logic        eof;
    logic        err;
    int          cycle;
  } dword_t;

  dword_t expected [$];
  int     cycle = 0;
  int     errors = 0;
  int     received = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     first_out = -1;
  int     last_out = -1;
  int     no_connection_events = 0;
  int     unsupported_events = 0;
  int     rejected_opens = 0;
  int     commands = 0;
  int     log_requests = 0;
  int     log_dma_requests = 0;
  int     frame_error_events = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (event_no_connection) no_connection_events++;
    if (event_unsupported) unsupported_events++;
    if (event_open_rejected) rejected_opens++;
    if (cmd_valid) commands++;
    if (log_request && log_request_ctx == 3'd0) log_requests++;
    if (log_request && log_request_dma) log_dma_requests++;
    if (log_request && cmd_valid) begin
      $display("ERROR: a log request also reached the serializer");
      errors++;
    end
    if (event_frame_error) frame_error_events++;
  end

  // the error flag only ever rides on a last dword
  always @(posedge clk) begin
    if (rst_n && sata_tx_err !== 1'b0 && !(sata_tx_valid && sata_tx_eof)) begin
      $display("ERROR cycle %0d: sata_tx_err high with valid %b eof %b", cycle, sata_tx_valid, sata_tx_eof);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && sata_tx_valid && sata_tx_ready) begin
      dword_t head;
      received++;
      if (first_out < 0) first_out = cycle;
      last_out = cycle;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected dword %h", cycle, sata_tx_data);
        errors++;
      end else begin
        head = expected.pop_front();
        if (sata_tx_data !== head.data || sata_tx_sof !== head.sof || sata_tx_eof !== head.eof
            || sata_tx_err !== head.err) begin
          $display("ERROR cycle %0d: got %h sof %b eof %b err %b, expected %h sof %b eof %b err %b",
                   cycle, sata_tx_data, sata_tx_sof, sata_tx_eof, sata_tx_err, head.data, head.sof, head.eof, head.err);
          errors++;
        end
        if (cycle - head.cycle < latency_min) latency_min = cycle - head.cycle;
        if (cycle - head.cycle > latency_max) latency_max = cycle - head.cycle;
      end
    end
  end

  // inputs change one nanosecond after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input logic [31:0] data, input logic sof, input logic eof, output int accepted,
                      input logic err = 1'b0);
    sas_rx_data = data;
    sas_rx_sof = sof;
    sas_rx_eof = eof;
    sas_rx_err = err;
    sas_rx_valid = 1'b1;
    forever begin
      logic ready;
      ready = sas_rx_ready;
      @(posedge clk);
      if (ready) break;
      #1;
    end
    #1;
    accepted = cycle - 1;
    sas_rx_valid = 1'b0;
    sas_rx_err = 1'b0;
  endtask

  task automatic open_connection(input logic [63:0] addr, output logic accepted);
    int waited;
    open_req = 1'b1;
    open_addr = addr;
    waited = 0;
    forever begin
      step();
      waited++;
      if (open_ack) break;
    end
    accepted = open_accept;
    step();
    open_req = 1'b0;
    if (waited > 8) begin
      $display("ERROR: open answered after %0d cycles", waited);
      errors++;
    end
  endtask

  task automatic data_fis(input int payload, input logic expected_out, input logic flagged = 1'b0);
    int accepted;
    logic [31:0] dword;
    dword_t item;
    for (int index = 0; index <= payload; index++) begin
      dword = (index == 0) ? 32'h0000_0046 : $urandom();
      send(dword, index == 0, index == payload, accepted, flagged && index == payload);
      if (expected_out) begin
        item.data = dword;
        item.sof = index == 0;
        item.eof = index == payload;
        item.err = flagged && index == payload;
        item.cycle = accepted;
        expected.push_back(item);
      end
    end
  endtask

  initial begin
    logic accepted;
    int sent;
    #1;
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();

    // frame with no connection
    $display("h2d: Data FIS with no open connection is dropped");
    data_fis(10, 1'b0);
    repeat (10) step();

    // open, stream, check latency and rate
    $display("h2d: open, then three back-to-back Data FIS of 300 dwords");
    open_connection(64'h5000_C500_0000_00A1, accepted);
    if (!accepted || !conn_open || conn_ctx != 3'd0) begin
      $display("ERROR: open not accepted on context 0");
      errors++;
    end
    for (int frame = 0; frame < 3; frame++) begin
      data_fis(300, 1'b1);
    end
    repeat (20) step();
    $display("h2d: %0d dwords in %0d cycles, latency %0d to %0d cycles from sas_rx to sata_tx",
             received, last_out - first_out + 1, latency_min, latency_max);
    if (latency_min != 6 || latency_max != 6 || received != last_out - first_out + 1) begin
      $display("ERROR: latency is not 6 or the stream had idle cycles");
      errors++;
    end

    // a command reaches the serializer, an unsupported frame does not
    $display("h2d: READ FPDMA QUEUED command and an unsupported frame");
    send(32'h0060_8027, 1'b1, 1'b0, sent);
    send(32'h0000_0000, 1'b0, 1'b0, sent);
    send(32'h0000_0000, 1'b0, 1'b0, sent);
    send(32'h0000_0098, 1'b0, 1'b0, sent);
    send(32'h0000_0000, 1'b0, 1'b1, sent);
    send(32'h0000_00A1, 1'b1, 1'b1, sent);
    repeat (5) step();

    // the port answers the NCQ error log page itself, other pages go on
    $display("h2d: READ LOG EXT and READ LOG DMA EXT of page 10h are kept from the serializer");
    for (int command = 0; command < 3; command++) begin
      send((command == 1) ? 32'h0047_8027 : 32'h002F_8027, 1'b1, 1'b0, sent);
      send((command == 2) ? 32'h0000_0011 : 32'h0000_0010, 1'b0, 1'b0, sent);
      send(32'h0000_0000, 1'b0, 1'b0, sent);
      send(32'h0000_0001, 1'b0, 1'b0, sent);
      send(32'h0000_0000, 1'b0, 1'b1, sent);
    end
    repeat (5) step();
    if (log_requests != 2 || log_dma_requests != 1) begin
      $display("ERROR: %0d log requests from context 0 (%0d DMA), expected 2 (1)", log_requests, log_dma_requests);
      errors++;
    end
    // flagged frames from the initiator
    $display("h2d: flagged Data FIS reaches the drive flagged, a flagged command is dropped");
    data_fis(20, 1'b1, 1'b1);
    data_fis(1, 1'b1, 1'b1);
    data_fis(0, 1'b1, 1'b1);
    data_fis(5, 1'b1);
    send(32'h0061_8027, 1'b1, 1'b0, sent);
    send(32'h0000_0000, 1'b0, 1'b0, sent);
    send(32'h0000_0000, 1'b0, 1'b0, sent);
    send(32'h0000_00A0, 1'b0, 1'b0, sent);
    send(32'h0000_0000, 1'b0, 1'b1, sent, 1'b1);
    repeat (20) step();

    // no write data phase, so the Data FIS is dropped
    $display("h2d: Data FIS outside a write data phase is dropped");
    phase_open = 1'b0;
    data_fis(10, 1'b0);
    repeat (10) step();
    phase_open = 1'b1;

    // a second initiator takes context 1, the first reopens on context 0
    $display("h2d: second initiator, then the first again");
    open_connection(64'h5000_C500_0000_00B2, accepted);
    if (!accepted || conn_ctx != 3'd1) begin
      $display("ERROR: second initiator not on context 1");
      errors++;
    end
    open_connection(64'h5000_C500_0000_00A1, accepted);
    if (!accepted || conn_ctx != 3'd0) begin
      $display("ERROR: first initiator not matched on context 0");
      errors++;
    end

    // close releases the context
    close = 1'b1;
    step();
    close = 1'b0;
    repeat (3) step();
    if (conn_open || ctx_state[1:0] != CTX_FREE) begin
      $display("ERROR: close did not release context 0");
      errors++;
    end

    // disabled port rejects
    $display("h2d: disabled port rejects an open request");
    cfg_enable = 1'b0;
    open_connection(64'h5000_C500_0000_00C3, accepted);
    if (accepted) begin
      $display("ERROR: disabled port accepted an open request");
      errors++;
    end
    repeat (10) step();

    // disabled port, open toward the initiator of the frame shown
    $display("h2d: disabled port accepts the open for the shown frame's affiliated initiator only");
    shown_addr = 64'h5000_C500_0000_00B2;
    shown_valid = 1'b1;
    open_connection(64'h5000_C500_0000_00B2, accepted);
    if (!accepted || !conn_open || conn_ctx != 3'd1) begin
      $display("ERROR: open for the shown frame's initiator not accepted on context 1");
      errors++;
    end
    open_connection(64'h5000_C500_0000_00C3, accepted);
    if (accepted) begin
      $display("ERROR: disabled port accepted an initiator other than the shown one");
      errors++;
    end
    shown_addr = 64'h5000_C500_0000_00D4;
    open_connection(64'h5000_C500_0000_00D4, accepted);
    if (accepted) begin
      $display("ERROR: disabled port affiliated the shown initiator that no context holds");
      errors++;
    end
    shown_addr = 64'h5000_C500_0000_00B2;
    shown_valid = 1'b0;
    open_connection(64'h5000_C500_0000_00B2, accepted);
    if (accepted) begin
      $display("ERROR: disabled port accepted the initiator with no frame shown");
      errors++;
    end
    repeat (10) step();

    if (no_connection_events != 1 || unsupported_events != 2 || rejected_opens != 4 || commands != 2
        || frame_error_events != 4) begin
      $display("ERROR: events no_connection %0d unsupported %0d open_rejected %0d commands %0d frame_error %0d, expected 1 2 4 2 4",
               no_connection_events, unsupported_events, rejected_opens, commands, frame_error_events);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d dwords not received", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS h2d path");
    end else begin
      $display("UNIT FAIL h2d path: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("UNIT FAIL h2d path: watchdog");
    $finish;
  end

endmodule
