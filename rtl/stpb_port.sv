// One bridge port

module stpb_port
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // SAS side
  input  logic [31:0]                  sas_rx_data,
  input  logic                         sas_rx_sof,
  input  logic                         sas_rx_eof,
  input  logic                         sas_rx_err,
  input  logic                         sas_rx_valid,
  output logic                         sas_rx_ready,
  input  logic                         sas_open_req,
  input  logic [63:0]                  sas_open_addr,
  output logic                         sas_open_ack,
  output logic                         sas_open_accept,
  input  logic                         sas_close,
  output logic [31:0]                  sas_tx_data,
  output logic [63:0]                  sas_tx_addr,
  output logic                         sas_tx_sof,
  output logic                         sas_tx_eof,
  output logic                         sas_tx_err,
  output logic                         sas_tx_valid,
  input  logic                         sas_tx_ready,

  // SATA side
  output logic [31:0]                  sata_tx_data,
  output logic                         sata_tx_sof,
  output logic                         sata_tx_eof,
  output logic                         sata_tx_err,
  output logic                         sata_tx_valid,
  input  logic                         sata_tx_ready,
  input  logic [31:0]                  sata_rx_data,
  input  logic                         sata_rx_sof,
  input  logic                         sata_rx_eof,
  input  logic                         sata_rx_err,
  input  logic                         sata_rx_valid,
  output logic                         sata_rx_ready,
  output logic                         sata_reset_req,

  // configuration, one-cycle strobes from the register file
  input  logic                         cfg_enable,
  input  logic                         cfg_drive_reset,
  input  logic [NUM_CONTEXTS-1:0]      cfg_release,

  // status
  output logic                         stat_drive_ready,
  output logic                         stat_recovery,
  output logic                         stat_nonqueued_active,
  output logic                         stat_conn_open,
  output logic [2:0]                   stat_conn_context,
  output logic [5:0]                   stat_free_tags,
  output logic [NUM_CONTEXTS*64-1:0]   stat_ctx_addr,
  output logic [NUM_CONTEXTS*2-1:0]    stat_ctx_state,
  output logic [NUM_CONTEXTS*4-1:0]    stat_ctx_queued,
  output logic [NUM_CONTEXTS*4-1:0]    stat_ctx_active,

  // one-cycle events
  output logic [NUM_ERRORS-1:0]        event_error,
  output logic                         event_h2d_frame,
  output logic                         event_d2h_frame,
  output logic                         event_command
);

  // contexts
  logic                                conn_open;
  logic [2:0]                          conn_ctx;
  logic [NUM_CONTEXTS-1:0]             release_now;
  logic [NUM_CONTEXTS-1:0]             ctx_affiliated;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch;
  logic [NUM_CONTEXTS*64-1:0]          ctx_addr;
  logic [NUM_CONTEXTS*4-1:0]           ctx_queued;
  logic [NUM_CONTEXTS*4-1:0]           ctx_active;
  logic                                queue_push;
  logic [2:0]                          queue_push_ctx;
  logic                                issue_valid;
  logic [2:0]                          issue_ctx;
  logic [NUM_CONTEXTS*4-1:0]           done_count;
  logic                                active_clear;
  logic                                frame_enter;
  logic [2:0]                          frame_enter_ctx;
  logic                                frame_leave;
  logic [2:0]                          frame_leave_ctx;
  logic [NUM_CONTEXTS-1:0]             sdb_enter;
  logic [NUM_CONTEXTS-1:0]             sdb_leave;

  // commands and rejects
  logic                                cmd_valid;
  logic [2:0]                          cmd_ctx;
  logic                                cmd_queued;
  logic [4:0]                          cmd_tag;
  logic [111:0]                        cmd_fields;
  logic                                cmd_full;
  logic                                cmd_dup;
  logic                                reject_push;
  logic [2:0]                          reject_ctx;
  logic [EPOCH_WIDTH-1:0]              reject_epoch;
  logic [4:0]                          reject_tag;
  logic                                nq_abort_valid;
  logic [2:0]                          nq_abort_ctx;

  // write data phase
  logic                                setup_busy;
  logic                                setup_record;
  logic [2:0]                          setup_ctx;
  logic [31:0]                         setup_count;
  logic                                setup_reset;
  logic                                marked_leave;
  logic                                marked_sent;
  logic                                data_payload;
  logic                                data_last;
  logic                                phase_open;
  logic [2:0]                          phase_ctx;
  logic                                phase_flush;
  logic                                phase_reset;
  logic                                write_phase_busy;
  logic                                h2d_waiting;
  logic                                drive_reset;

  // host-to-drive buffer
  logic                                h2d_wr_valid;
  logic [31:0]                         h2d_wr_data;
  logic                                h2d_wr_open;
  logic                                h2d_wr_commit;
  logic                                h2d_wr_err;
  logic                                h2d_wr_room;
  logic                                h2d_rd_valid;
  logic [31:0]                         h2d_rd_data;
  logic                                h2d_rd_sof;
  logic                                h2d_rd_eof;
  logic                                h2d_rd_err;
  logic                                h2d_rd_ready;

  // drive-to-host buffer and split vectors
  logic                                d2h_wr_valid;
  logic [31:0]                         d2h_wr_data;
  logic                                d2h_wr_open;
  logic                                d2h_wr_commit;
  logic                                d2h_wr_pending;
  logic                                d2h_wr_route;
  logic [D2H_USER_WIDTH-1:0]           d2h_wr_user;
  logic                                d2h_wr_mark;
  logic                                d2h_wr_room;
  logic                                d2h_rd_valid;
  logic [31:0]                         d2h_rd_data;
  logic                                d2h_rd_sof;
  logic                                d2h_rd_eof;
  logic [D2H_USER_WIDTH-1:0]           d2h_rd_user;
  logic                                d2h_rd_mark;
  logic                                d2h_rd_ready;
  logic [3:0]                          d2h_frames;
  logic                                sdb_push;
  logic [NUM_CONTEXTS*32-1:0]          sdb_push_vector;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] sdb_push_epoch;
  logic [$clog2(SDB_QUEUE_DEPTH):0]    sdb_count;
  logic                                sdb_head_valid;
  logic [NUM_CONTEXTS*32-1:0]          sdb_head_vector;
  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] sdb_head_epoch;
  logic                                sdb_pop;

  // tag map
  logic                                alloc_valid;
  logic [4:0]                          alloc_tag;
  logic [2:0]                          alloc_ctx;
  logic [4:0]                          alloc_itag;
  logic                                free_all;
  logic [31:0]                         tag_free;
  logic [4:0]                          lookup_tag;
  logic                                lookup_hit;
  logic [2:0]                          lookup_ctx;
  logic [4:0]                          lookup_itag;
  logic                                split_valid;
  logic [31:0]                         split_mask;
  logic                                split_release;
  logic [1:0]                          split_mark;
  logic [1:0]                          split_done_mark;
  logic                                split_done;
  logic [NUM_CONTEXTS*32-1:0]          split_vector;
  logic [NUM_CONTEXTS*4-1:0]           split_count;
  logic                                split_freed;
  logic                                split_unallocated;

  // serializer
  logic                                tx_valid;
  logic [31:0]                         tx_data;
  logic                                tx_sof;
  logic                                tx_eof;
  logic                                tx_urgent;
  logic                                tx_ready;
  logic                                tx_hold;
  logic                                wait_signature;
  logic                                recovery;
  logic                                inflight_valid;
  logic [2:0]                          inflight_ctx;
  logic                                queued_active;
  logic                                nonqueued_active;
  logic [2:0]                          nonqueued_ctx;
  logic                                nonqueued_identify;
  logic                                rx_signature;
  logic                                rx_d2h_done;
  logic                                rx_ncq_error;
  logic                                rx_sdb_error;
  logic                                rx_pio_done;
  logic                                rx_unallocated;
  logic                                rx_log_valid;
  logic                                rx_log_error;
  logic [31:0]                         rx_log_dword;
  logic                                gen_valid;
  logic [31:0]                         gen_dword0;
  logic [31:0]                         gen_mask;
  logic [1:0]                          gen_mark;
  logic                                gen_ack;

  // NCQ error recovery and the log answers
  logic [NUM_CONTEXTS-1:0]             queue_flush;
  logic [NUM_CONTEXTS*32-1:0]          split_extra;
  logic                                error_split;
  logic                                log_wait;
  logic                                rx_cleanup;
  logic [159:0]                        log_payload;
  logic                                log_request;
  logic [2:0]                          log_request_ctx;
  logic                                log_request_dma;
  logic                                answer_valid;
  logic [2:0]                          answer_ctx;
  logic [31:0]                         answer_data;
  logic                                answer_sof;
  logic                                answer_eof;
  logic                                answer_last;
  logic                                answer_take;
  logic                                answer_withdraw;

  // error events
  logic                                event_no_connection;
  logic                                event_unsupported;
  logic                                event_host_error;
  logic                                event_reject_lost;
  logic                                event_unallocated;
  logic                                event_ncq_error;
  logic                                event_frame_error;
  logic                                event_unexpected;
  logic                                event_open_rejected;

  // initiator contexts
  stpb_affil #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_affil (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .open_req            (sas_open_req),
    .open_addr           (sas_open_addr),
    .open_ack            (sas_open_ack),
    .open_accept         (sas_open_accept),
    .close               (sas_close),
    .shown_valid         (sas_tx_valid),
    .shown_addr          (sas_tx_addr),
    .cfg_enable          (cfg_enable),
    .cfg_release         (cfg_release),
    .queue_push          (queue_push),
    .queue_push_ctx      (queue_push_ctx),
    .issue_valid         (issue_valid),
    .issue_ctx           (issue_ctx),
    .done_count          (done_count),
    .active_clear        (active_clear),
    .queue_flush         (queue_flush),
    .frame_enter         (frame_enter),
    .frame_enter_ctx     (frame_enter_ctx),
    .frame_leave         (frame_leave),
    .frame_leave_ctx     (frame_leave_ctx),
    .sdb_enter           (sdb_enter),
    .sdb_leave           (sdb_leave),
    .conn_open           (conn_open),
    .conn_ctx            (conn_ctx),
    .release_now         (release_now),
    .ctx_affiliated      (ctx_affiliated),
    .ctx_epoch           (ctx_epoch),
    .ctx_addr            (ctx_addr),
    .ctx_state           (stat_ctx_state),
    .ctx_queued          (ctx_queued),
    .ctx_active          (ctx_active),
    .event_open_rejected (event_open_rejected)
  );

  // initiator frames in
  stpb_sas_rx #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_sas_rx (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sas_rx_data         (sas_rx_data),
    .sas_rx_sof          (sas_rx_sof),
    .sas_rx_eof          (sas_rx_eof),
    .sas_rx_err          (sas_rx_err),
    .sas_rx_valid        (sas_rx_valid),
    .sas_rx_ready        (sas_rx_ready),
    .conn_open           (conn_open),
    .conn_start          (sas_open_ack),
    .conn_ctx            (conn_ctx),
    .ctx_epoch           (ctx_epoch),
    .phase_open          (phase_open),
    .phase_ctx           (phase_ctx),
    .data_payload        (data_payload),
    .data_last           (data_last),
    .buf_wr_valid        (h2d_wr_valid),
    .buf_wr_data         (h2d_wr_data),
    .buf_wr_open         (h2d_wr_open),
    .buf_wr_commit       (h2d_wr_commit),
    .buf_wr_err          (h2d_wr_err),
    .buf_wr_room         (h2d_wr_room),
    .cmd_valid           (cmd_valid),
    .cmd_ctx             (cmd_ctx),
    .cmd_queued          (cmd_queued),
    .cmd_tag             (cmd_tag),
    .cmd_fields          (cmd_fields),
    .cmd_full            (cmd_full),
    .cmd_dup             (cmd_dup),
    .log_request         (log_request),
    .log_request_ctx     (log_request_ctx),
    .log_request_dma     (log_request_dma),
    .reject_push         (reject_push),
    .reject_ctx          (reject_ctx),
    .reject_epoch        (reject_epoch),
    .reject_tag          (reject_tag),
    .event_no_connection (event_no_connection),
    .event_unsupported   (event_unsupported),
    .event_frame_error   (event_host_error),
    .event_h2d_frame     (event_h2d_frame)
  );

  // host-to-drive buffer, with each frame's error flag
  stpb_fis_buf #(
    .USER_WIDTH (1),
    .DESC_DEPTH (DESCRIPTOR_DEPTH),
    .ROOM_LIMIT (ROOM_LIMIT)
  ) u_h2d_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (h2d_wr_valid),
    .wr_data    (h2d_wr_data),
    .wr_open    (h2d_wr_open),
    .wr_commit  (h2d_wr_commit),
    .wr_pending (1'b0),
    .wr_route   (1'b0),
    .wr_user    (h2d_wr_err),
    .wr_room    (h2d_wr_room),
    .rd_valid   (h2d_rd_valid),
    .rd_data    (h2d_rd_data),
    .rd_sof     (h2d_rd_sof),
    .rd_eof     (h2d_rd_eof),
    .rd_user    (h2d_rd_err),
    .rd_ready   (h2d_rd_ready),
    .frames     ()
  );

  // command serializer
  stpb_ncq #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_ncq (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_ctx            (cmd_ctx),
    .cmd_queued         (cmd_queued),
    .cmd_tag            (cmd_tag),
    .cmd_fields         (cmd_fields),
    .cmd_full           (cmd_full),
    .cmd_dup            (cmd_dup),
    .ctx_release        (release_now),
    .ctx_queued         (ctx_queued),
    .ctx_active         (ctx_active),
    .queue_push         (queue_push),
    .queue_push_ctx     (queue_push_ctx),
    .issue_valid        (issue_valid),
    .issue_ctx          (issue_ctx),
    .done_count         (done_count),
    .active_clear       (active_clear),
    .queue_flush        (queue_flush),
    .cfg_drive_reset    (drive_reset),
    .sata_reset_req     (sata_reset_req),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_ctx          (alloc_ctx),
    .alloc_itag         (alloc_itag),
    .free_all           (free_all),
    .tag_free           (tag_free),
    .split_done         (split_done),
    .split_vector       (split_vector),
    .split_count        (split_count),
    .split_freed        (split_freed),
    .split_done_mark    (split_done_mark),
    .split_extra        (split_extra),
    .error_split        (error_split),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_sof             (tx_sof),
    .tx_eof             (tx_eof),
    .tx_urgent          (tx_urgent),
    .tx_ready           (tx_ready),
    .tx_hold            (tx_hold),
    .tx_sent            (event_command),
    .write_phase_busy   (write_phase_busy),
    .nq_abort_valid     (nq_abort_valid),
    .nq_abort_ctx       (nq_abort_ctx),
    .wait_signature     (wait_signature),
    .recovery           (recovery),
    .inflight_valid     (inflight_valid),
    .inflight_ctx       (inflight_ctx),
    .queued_active      (queued_active),
    .nonqueued_active   (nonqueued_active),
    .nonqueued_ctx      (nonqueued_ctx),
    .nonqueued_identify (nonqueued_identify),
    .rx_signature       (rx_signature),
    .rx_d2h_done        (rx_d2h_done),
    .rx_ncq_error       (rx_ncq_error),
    .rx_sdb_error       (rx_sdb_error),
    .rx_pio_done        (rx_pio_done),
    .rx_unallocated     (rx_unallocated),
    .rx_log_valid       (rx_log_valid),
    .rx_log_error       (rx_log_error),
    .rx_log_dword       (rx_log_dword),
    .rx_cleanup         (rx_cleanup),
    .log_wait           (log_wait),
    .gen_valid          (gen_valid),
    .gen_dword0         (gen_dword0),
    .gen_mask           (gen_mask),
    .gen_mark           (gen_mark),
    .gen_ack            (gen_ack),
    .stat_drive_ready   (stat_drive_ready)
  );

  // drive tag map
  stpb_tagmap #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_tagmap (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_ctx         (alloc_ctx),
    .alloc_itag        (alloc_itag),
    .free_all          (free_all),
    .tag_free          (tag_free),
    .free_count        (stat_free_tags),
    .lookup_tag        (lookup_tag),
    .lookup_hit        (lookup_hit),
    .lookup_ctx        (lookup_ctx),
    .lookup_itag       (lookup_itag),
    .split_valid       (split_valid),
    .split_mask        (split_mask),
    .split_release     (split_release),
    .split_mark        (split_mark),
    .split_done        (split_done),
    .split_vector      (split_vector),
    .split_count       (split_count),
    .split_freed       (split_freed),
    .split_unallocated (split_unallocated),
    .split_done_mark   (split_done_mark)
  );

  // drive frames out
  stpb_sata_tx u_sata_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sata_tx_data  (sata_tx_data),
    .sata_tx_sof   (sata_tx_sof),
    .sata_tx_eof   (sata_tx_eof),
    .sata_tx_err   (sata_tx_err),
    .sata_tx_valid (sata_tx_valid),
    .sata_tx_ready (sata_tx_ready),
    .buf_rd_valid  (h2d_rd_valid),
    .buf_rd_data   (h2d_rd_data),
    .buf_rd_sof    (h2d_rd_sof),
    .buf_rd_eof    (h2d_rd_eof),
    .buf_rd_err    (h2d_rd_err),
    .buf_rd_ready  (h2d_rd_ready),
    .buf_wr_open   (h2d_wr_open),
    .flush         (phase_flush),
    .buf_waiting   (h2d_waiting),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_sof        (tx_sof),
    .tx_eof        (tx_eof),
    .tx_urgent     (tx_urgent),
    .tx_ready      (tx_ready),
    .tx_hold       (tx_hold),
    .event_command (event_command)
  );

  // drive frames in
  stpb_sata_rx #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_sata_rx (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sata_rx_data       (sata_rx_data),
    .sata_rx_sof        (sata_rx_sof),
    .sata_rx_eof        (sata_rx_eof),
    .sata_rx_err        (sata_rx_err),
    .sata_rx_valid      (sata_rx_valid),
    .sata_rx_ready      (sata_rx_ready),
    .wait_signature     (wait_signature),
    .recovery           (recovery),
    .inflight_valid     (inflight_valid),
    .inflight_ctx       (inflight_ctx),
    .queued_active      (queued_active),
    .nonqueued_active   (nonqueued_active),
    .nonqueued_ctx      (nonqueued_ctx),
    .nonqueued_identify (nonqueued_identify),
    .rx_signature       (rx_signature),
    .rx_d2h_done        (rx_d2h_done),
    .rx_ncq_error       (rx_ncq_error),
    .rx_sdb_error       (rx_sdb_error),
    .rx_pio_done        (rx_pio_done),
    .rx_unallocated     (rx_unallocated),
    .rx_log_valid       (rx_log_valid),
    .rx_log_error       (rx_log_error),
    .rx_log_dword       (rx_log_dword),
    .rx_cleanup         (rx_cleanup),
    .log_wait           (log_wait),
    .log_payload        (log_payload),
    .gen_valid          (gen_valid),
    .gen_dword0         (gen_dword0),
    .gen_mask           (gen_mask),
    .gen_mark           (gen_mark),
    .gen_ack            (gen_ack),
    .lookup_tag         (lookup_tag),
    .lookup_hit         (lookup_hit),
    .lookup_ctx         (lookup_ctx),
    .lookup_itag        (lookup_itag),
    .split_valid        (split_valid),
    .split_mask         (split_mask),
    .split_release      (split_release),
    .split_mark         (split_mark),
    .split_done         (split_done),
    .split_vector       (split_vector),
    .split_freed        (split_freed),
    .split_unallocated  (split_unallocated),
    .split_extra        (split_extra),
    .ctx_affiliated     (ctx_affiliated),
    .ctx_epoch          (ctx_epoch),
    .release_now        (release_now),
    .frame_enter        (frame_enter),
    .frame_enter_ctx    (frame_enter_ctx),
    .sdb_enter          (sdb_enter),
    .setup_busy         (setup_busy),
    .setup_record       (setup_record),
    .setup_ctx          (setup_ctx),
    .setup_count        (setup_count),
    .setup_reset        (setup_reset),
    .buf_wr_valid       (d2h_wr_valid),
    .buf_wr_data        (d2h_wr_data),
    .buf_wr_open        (d2h_wr_open),
    .buf_wr_commit      (d2h_wr_commit),
    .buf_wr_pending     (d2h_wr_pending),
    .buf_wr_route       (d2h_wr_route),
    .buf_wr_user        (d2h_wr_user),
    .buf_wr_mark        (d2h_wr_mark),
    .buf_wr_room        (d2h_wr_room),
    .sdb_push           (sdb_push),
    .sdb_push_vector    (sdb_push_vector),
    .sdb_push_epoch     (sdb_push_epoch),
    .sdb_count          (sdb_count),
    .event_unallocated  (event_unallocated),
    .event_ncq_error    (event_ncq_error),
    .event_frame_error  (event_frame_error),
    .event_unexpected   (event_unexpected)
  );

  // drive-to-host buffer, the mark above the routing
  stpb_fis_buf #(
    .USER_WIDTH (D2H_USER_WIDTH + 1),
    .DESC_DEPTH (DESCRIPTOR_DEPTH),
    .ROOM_LIMIT (ROOM_LIMIT)
  ) u_d2h_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (d2h_wr_valid),
    .wr_data    (d2h_wr_data),
    .wr_open    (d2h_wr_open),
    .wr_commit  (d2h_wr_commit),
    .wr_pending (d2h_wr_pending),
    .wr_route   (d2h_wr_route),
    .wr_user    ({d2h_wr_mark, d2h_wr_user}),
    .wr_room    (d2h_wr_room),
    .rd_valid   (d2h_rd_valid),
    .rd_data    (d2h_rd_data),
    .rd_sof     (d2h_rd_sof),
    .rd_eof     (d2h_rd_eof),
    .rd_user    ({d2h_rd_mark, d2h_rd_user}),
    .rd_ready   (d2h_rd_ready),
    .frames     (d2h_frames)
  );

  // split vectors of the SDB frames in that buffer
  stpb_sdb_queue #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_sdb_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (sdb_push),
    .push_vector (sdb_push_vector),
    .push_epoch  (sdb_push_epoch),
    .count       (sdb_count),
    .head_valid  (sdb_head_valid),
    .head_vector (sdb_head_vector),
    .head_epoch  (sdb_head_epoch),
    .pop         (sdb_pop)
  );

  // initiator frames out
  stpb_sas_tx #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_sas_tx (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sas_tx_data       (sas_tx_data),
    .sas_tx_addr       (sas_tx_addr),
    .sas_tx_sof        (sas_tx_sof),
    .sas_tx_eof        (sas_tx_eof),
    .sas_tx_err        (sas_tx_err),
    .sas_tx_valid      (sas_tx_valid),
    .sas_tx_ready      (sas_tx_ready),
    .buf_rd_valid      (d2h_rd_valid),
    .buf_rd_data       (d2h_rd_data),
    .buf_rd_sof        (d2h_rd_sof),
    .buf_rd_eof        (d2h_rd_eof),
    .buf_rd_user       (d2h_rd_user),
    .buf_rd_mark       (d2h_rd_mark),
    .buf_rd_ready      (d2h_rd_ready),
    .buf_frames        (d2h_frames),
    .frame_leave       (frame_leave),
    .frame_leave_ctx   (frame_leave_ctx),
    .sdb_leave         (sdb_leave),
    .marked_leave      (marked_leave),
    .marked_sent       (marked_sent),
    .sdb_head_valid    (sdb_head_valid),
    .sdb_head_vector   (sdb_head_vector),
    .sdb_head_epoch    (sdb_head_epoch),
    .sdb_pop           (sdb_pop),
    .ctx_affiliated    (ctx_affiliated),
    .ctx_epoch         (ctx_epoch),
    .ctx_addr          (ctx_addr),
    .release_now       (release_now),
    .reject_push       (reject_push),
    .reject_ctx        (reject_ctx),
    .reject_epoch      (reject_epoch),
    .reject_tag        (reject_tag),
    .abort_push        (nq_abort_valid),
    .abort_ctx         (nq_abort_ctx),
    .answer_valid      (answer_valid),
    .answer_ctx        (answer_ctx),
    .answer_data       (answer_data),
    .answer_sof        (answer_sof),
    .answer_eof        (answer_eof),
    .answer_last       (answer_last),
    .answer_take       (answer_take),
    .answer_withdraw   (answer_withdraw),
    .event_reject_lost (event_reject_lost),
    .event_d2h_frame   (event_d2h_frame)
  );

  // NCQ error log answers
  stpb_log_answer #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_log_answer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (log_request),
    .request_ctx     (log_request_ctx),
    .request_dma     (log_request_dma),
    .release_now     (release_now),
    .log_payload     (log_payload),
    .recovery        (recovery),
    .drive_reset     (sata_reset_req),
    .error_split     (error_split),
    .error_vector    (sdb_push_vector),
    .answer_valid    (answer_valid),
    .answer_ctx      (answer_ctx),
    .answer_data     (answer_data),
    .answer_sof      (answer_sof),
    .answer_eof      (answer_eof),
    .answer_last     (answer_last),
    .answer_take     (answer_take),
    .answer_withdraw (answer_withdraw)
  );

  // write data phase
  stpb_write_phase #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_write_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .setup_busy    (setup_busy),
    .setup_record  (setup_record),
    .setup_ctx     (setup_ctx),
    .setup_count   (setup_count),
    .setup_reset   (setup_reset),
    .marked_leave  (marked_leave),
    .marked_sent   (marked_sent),
    .data_payload  (data_payload),
    .data_last     (data_last),
    .buf_waiting   (h2d_waiting),
    .release_now   (release_now),
    .drive_reset   (sata_reset_req),
    .recovery      (recovery),
    .phase_open    (phase_open),
    .phase_ctx     (phase_ctx),
    .flush         (phase_flush),
    .reset_request (phase_reset),
    .busy          (write_phase_busy)
  );

  // drive resets asked by the register and by the write data phase
  assign drive_reset = cfg_drive_reset | phase_reset;

  // status
  assign stat_recovery = recovery;
  assign stat_nonqueued_active = nonqueued_active;
  assign stat_conn_open = conn_open;
  assign stat_conn_context = conn_ctx;
  assign stat_ctx_addr = ctx_addr;
  assign stat_ctx_queued = ctx_queued;
  assign stat_ctx_active = ctx_active;

  // error events by status bit
  always_comb begin
    event_error = '0;
    event_error[ERR_NO_CONNECTION] = event_no_connection;
    event_error[ERR_UNSUPPORTED_H2D] = event_unsupported;
    event_error[ERR_QUEUE_FULL] = cmd_full;
    event_error[ERR_DUPLICATE_TAG] = cmd_dup;
    event_error[ERR_REJECT_LOST] = event_reject_lost;
    event_error[ERR_UNALLOCATED_TAG] = event_unallocated;
    event_error[ERR_NCQ_ERROR] = event_ncq_error;
    event_error[ERR_DRIVE_FRAME_ERROR] = event_frame_error;
    event_error[ERR_UNEXPECTED_D2H] = event_unexpected;
    event_error[ERR_OPEN_REJECTED] = event_open_rejected;
    event_error[ERR_HOST_FRAME_ERROR] = event_host_error;
  end

endmodule
