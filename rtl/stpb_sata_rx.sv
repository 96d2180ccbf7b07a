// Frames from the drive

module stpb_sata_rx
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // stream from the drive's link layer
  input  logic [31:0]                         sata_rx_data,
  input  logic                                sata_rx_sof,
  input  logic                                sata_rx_eof,
  input  logic                                sata_rx_err,
  input  logic                                sata_rx_valid,
  output logic                                sata_rx_ready,

  // drive state from the serializer
  input  logic                                wait_signature,
  input  logic                                recovery,
  input  logic                                inflight_valid,
  input  logic [2:0]                          inflight_ctx,
  input  logic                                queued_active,
  input  logic                                nonqueued_active,
  input  logic [2:0]                          nonqueued_ctx,
  input  logic                                nonqueued_identify,
  input  logic                                log_wait,

  // frame events to the serializer
  output logic                                rx_signature,
  output logic                                rx_d2h_done,
  output logic                                rx_ncq_error,
  output logic                                rx_sdb_error,
  output logic                                rx_pio_done,
  output logic                                rx_unallocated,
  output logic                                rx_log_valid,
  output logic                                rx_log_error,
  output logic [31:0]                         rx_log_dword,
  output logic                                rx_cleanup,

  // payload dwords 0 to 4 of the last log page read in recovery
  output logic [159:0]                        log_payload,

  // answers made up by the serializer
  input  logic                                gen_valid,
  input  logic [31:0]                         gen_dword0,
  input  logic [31:0]                         gen_mask,
  input  logic [1:0]                          gen_mark,
  output logic                                gen_ack,

  // tag map
  output logic [4:0]                          lookup_tag,
  input  logic                                lookup_hit,
  input  logic [2:0]                          lookup_ctx,
  input  logic [4:0]                          lookup_itag,
  output logic                                split_valid,
  output logic [31:0]                         split_mask,
  output logic                                split_release,
  output logic [1:0]                          split_mark,
  input  logic                                split_done,
  input  logic [NUM_CONTEXTS*32-1:0]          split_vector,
  input  logic                                split_freed,
  input  logic                                split_unallocated,
  input  logic [NUM_CONTEXTS*32-1:0]          split_extra,

  // contexts
  input  logic [NUM_CONTEXTS-1:0]             ctx_affiliated,
  input  logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch,
  input  logic [NUM_CONTEXTS-1:0]             release_now,
  output logic                                frame_enter,
  output logic [2:0]                          frame_enter_ctx,
  output logic [NUM_CONTEXTS-1:0]             sdb_enter,

  // write DMA Setup toward the write data phase
  output logic                                setup_busy,
  output logic                                setup_record,
  output logic [2:0]                          setup_ctx,
  output logic [31:0]                         setup_count,
  output logic                                setup_reset,

  // drive-to-host buffer
  output logic                                buf_wr_valid,
  output logic [31:0]                         buf_wr_data,
  output logic                                buf_wr_open,
  output logic                                buf_wr_commit,
  output logic                                buf_wr_pending,
  output logic                                buf_wr_route,
  output logic [D2H_USER_WIDTH-1:0]           buf_wr_user,
  output logic                                buf_wr_mark,
  input  logic                                buf_wr_room,

  // split vectors
  output logic                                sdb_push,
  output logic [NUM_CONTEXTS*32-1:0]          sdb_push_vector,
  output logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] sdb_push_epoch,
  input  logic [$clog2(SDB_QUEUE_DEPTH):0]    sdb_count,

  // error events
  output logic                                event_unallocated,
  output logic                                event_ncq_error,
  output logic                                event_frame_error,
  output logic                                event_unexpected
);

  // frame classes
  typedef enum logic [3:0] {
    CLASS_CONSUME,
    CLASS_SIGNATURE,
    CLASS_NCQ_ERROR,
    CLASS_LOG_PIO,
    CLASS_LOG,
    CLASS_CLEANUP,
    CLASS_UNEXPECTED,
    CLASS_D2H,
    CLASS_SDB,
    CLASS_DMA_SETUP,
    CLASS_ACTIVATE,
    CLASS_PIO,
    CLASS_DATA
  } frame_class_t;

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_eof;
  logic        in_err;
  logic        accept;
  logic        input_clk;

  assign accept = sata_rx_valid & sata_rx_ready;

  stpb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= sata_rx_data;
    in_sof <= sata_rx_sof;
    in_eof <= sata_rx_eof;
    in_err <= sata_rx_err;
  end

  // room for the staged frames and the split vectors
  logic [2:0] split_pending;
  logic       sdb_room;

  assign sdb_room = ({1'b0, sdb_count} + {1'b0, split_pending}) <= (($clog2(SDB_QUEUE_DEPTH)+2)'(SDB_QUEUE_DEPTH - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      sata_rx_ready <= 1'b0;
    end else begin
      in_valid <= accept;
      sata_rx_ready <= buf_wr_room & sdb_room;
    end
  end

  // frame position
  logic [7:0]   frame_index;
  logic [7:0]   index;
  frame_class_t frame_class;
  frame_class_t class_now;
  frame_class_t class_start;
  logic         frame_writing;
  logic [2:0]   frame_ctx;
  logic [2:0]   ctx_now;
  logic [EPOCH_WIDTH-1:0] frame_epoch;
  logic         frame_write;
  logic [EPOCH_WIDTH-1:0] epoch_now;
  logic         frame_hit;
  logic         frame_status_err;
  logic         frame_pio_in;
  logic         frame_identify;
  logic         frame_request;
  logic         request_now;
  logic         request_taken;
  logic         frame_last;

  assign index = in_sof ? 8'd0 : frame_index;
  assign class_now = in_sof ? class_start : frame_class;
  assign frame_last = in_valid & in_eof;

  // data owner
  logic       dma_owner_valid;
  logic [2:0] dma_owner;
  logic       data_owner_valid;
  logic [2:0] data_owner;

  assign data_owner_valid = nonqueued_active | dma_owner_valid;
  assign data_owner = nonqueued_active ? nonqueued_ctx : dma_owner;

  // classify at the first dword
  logic [7:0] fis_type;
  logic       log_setup_seen;
  logic       log_setup_flagged;

  assign fis_type = in_data[7:0];

  always_comb begin
    class_start = CLASS_UNEXPECTED;
    if (wait_signature) begin
      class_start = (fis_type == FIS_REG_D2H) ? CLASS_SIGNATURE : CLASS_CONSUME;
    end else if (recovery) begin
      if (fis_type == FIS_PIO_SETUP) begin
        if (log_wait & (~log_setup_seen | log_setup_flagged)) begin
          class_start = CLASS_LOG_PIO;
        end
      end else if (fis_type == FIS_DATA) begin
        if (log_wait & log_setup_seen) begin
          class_start = CLASS_LOG;
        end
      end else if (fis_type == FIS_SDB && !in_data[16]) begin
        class_start = CLASS_CLEANUP;
      end
    end else begin
      case (fis_type)
        FIS_REG_D2H: begin
          if (in_data[16] & queued_active) begin
            class_start = CLASS_NCQ_ERROR;
          end else if (inflight_valid) begin
            class_start = CLASS_D2H;
          end
        end
        FIS_SDB: begin
          class_start = CLASS_SDB;
        end
        FIS_DMA_SETUP: begin
          class_start = CLASS_DMA_SETUP;
        end
        FIS_DATA: begin
          if (data_owner_valid) begin
            class_start = CLASS_DATA;
          end
        end
        FIS_DMA_ACTIVATE: begin
          if (data_owner_valid) begin
            class_start = CLASS_ACTIVATE;
          end
        end
        FIS_PIO_SETUP: begin
          if (nonqueued_active) begin
            class_start = CLASS_PIO;
          end
        end
        default: begin
          class_start = CLASS_UNEXPECTED;
        end
      endcase
    end
  end

  // owner at the first dword, or at dword 1 for a DMA Setup
  logic route_dma;

  assign route_dma = ~in_sof & (frame_class == CLASS_DMA_SETUP) & (frame_index == 8'd1);

  always_comb begin
    ctx_now = frame_ctx;
    if (in_sof) begin
      case (class_start)
        CLASS_D2H:       ctx_now = inflight_ctx;
        CLASS_PIO:       ctx_now = nonqueued_ctx;
        CLASS_DMA_SETUP: ctx_now = D2H_NO_OWNER;
        default:         ctx_now = data_owner;
      endcase
    end else if (route_dma) begin
      ctx_now = lookup_hit ? lookup_ctx : D2H_NO_OWNER;
    end
  end

  // owner's generation, kept for the whole frame
  always_comb begin
    epoch_now = frame_epoch;
    if (in_sof | route_dma) begin
      epoch_now = '0;
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        if (ctx_now == 3'(ctx)) begin
          epoch_now = ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH];
        end
      end
    end
  end

  // Only an owner that is still affiliated is written, so the frames of
  // a releasing context are skipped and never counted against it.
  logic [2:0] route_now;
  logic [2:0] frame_route;
  logic       owner_affiliated;

  always_comb begin
    owner_affiliated = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (ctx_now == 3'(ctx)) begin
        owner_affiliated = ctx_affiliated[ctx];
      end
    end
  end

  always_comb begin
    route_now = frame_route;
    if (in_sof | route_dma) begin
      route_now = owner_affiliated ? ctx_now : D2H_NO_OWNER;
    end
  end

  // expected length and frame decision
  logic written;
  logic length_ok;
  logic frame_ok;

  assign written = (class_now == CLASS_D2H) | (class_now == CLASS_SDB) | (class_now == CLASS_DMA_SETUP)
                 | (class_now == CLASS_ACTIVATE) | (class_now == CLASS_PIO) | (class_now == CLASS_DATA);

  always_comb begin
    case (class_now)
      CLASS_SIGNATURE, CLASS_NCQ_ERROR, CLASS_D2H, CLASS_PIO,
      CLASS_LOG_PIO:                                          length_ok = index == 8'd4;
      CLASS_SDB, CLASS_CLEANUP:                               length_ok = index == 8'd1;
      CLASS_DMA_SETUP:                                        length_ok = index == 8'd6;
      CLASS_ACTIVATE:                                         length_ok = index == 8'd0;
      default:                                                length_ok = 1'b1;
    endcase
  end

  assign frame_ok = frame_last & ~in_err & length_ok;

  // SDB decision at its last dword
  logic sdb_last;
  logic sdb_commit;

  assign sdb_last = frame_last & (class_now == CLASS_SDB);
  assign sdb_commit = frame_ok & (class_now == CLASS_SDB) & ((in_data != 32'd0) | frame_status_err);

  // answers made up by the serializer go between written frames
  logic drive_busy;
  logic gen_take;

  assign drive_busy = frame_writing | (in_valid & in_sof & written);
  assign gen_take = gen_valid & ~drive_busy & sdb_room & buf_wr_room;
  assign gen_ack = gen_take;

  // write toward the buffer
  logic [31:0] patched;
  logic [7:0]  identify_delta;
  logic [7:0]  identify_byte;

  assign identify_byte = {in_data[23:21], 5'd7};

  always_comb begin
    patched = in_data;
    if (route_dma) begin
      patched[4:0] = lookup_itag;
    end
    if (class_now == CLASS_DATA && frame_identify && index == 8'd38) begin
      patched[20:16] = 5'd7;
    end
    if (class_now == CLASS_DATA && frame_identify && index == 8'd128 && in_data[23:16] == 8'hA5) begin
      patched[31:24] = in_data[31:24] - identify_delta;
    end
  end

  // Every written frame cuts through from its first dword. A DMA Setup
  // opens without an owner and is routed at dword 1. Only dword 0 of an
  // SDB is stored, and its split vector follows through the SDB queue.
  always_comb begin
    buf_wr_valid = 1'b0;
    buf_wr_data = patched;
    buf_wr_open = 1'b0;
    buf_wr_commit = 1'b0;
    buf_wr_pending = 1'b0;
    buf_wr_route = in_valid & route_dma;
    buf_wr_user = {D2H_KIND_FRAME, in_err, epoch_now, route_now};
    if (in_valid & written) begin
      if (class_now == CLASS_SDB) begin
        buf_wr_valid = in_sof;
        buf_wr_commit = in_sof;
        buf_wr_user = {D2H_KIND_SDB, 1'b0, {EPOCH_WIDTH{1'b0}}, 3'd0};
      end else begin
        buf_wr_valid = 1'b1;
        buf_wr_open = in_sof;
        buf_wr_commit = in_eof;
        buf_wr_pending = in_sof & ~in_eof & (class_now == CLASS_DMA_SETUP);
      end
    end else if (gen_take) begin
      buf_wr_valid = 1'b1;
      buf_wr_data = gen_dword0;
      buf_wr_commit = 1'b1;
      buf_wr_user = {D2H_KIND_SDB, 1'b0, {EPOCH_WIDTH{1'b0}}, 3'd0};
    end
  end

  // Split requests, one for every SDB in the buffer. A drive SDB that is
  // not committed asks for an empty split, so that the sender finds no
  // piece and skips its dword 0.
  assign split_valid = sdb_last | gen_take;
  assign split_mask = sdb_commit ? in_data : (sdb_last ? 32'd0 : gen_mask);
  assign split_release = sdb_commit;
  assign split_mark = sdb_last ? SPLIT_MARK_NONE : gen_mark;
  assign lookup_tag = in_data[4:0];

  // split vectors for contexts still affiliated
  always_comb begin
    sdb_push_vector = split_vector | split_extra;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (!ctx_affiliated[ctx]) begin
        sdb_push_vector[ctx*32 +: 32] = 32'd0;
      end
    end
  end

  assign sdb_push = split_done;
  assign sdb_push_epoch = ctx_epoch;

  // frames and pieces counted against their owners
  assign frame_enter = in_valid & written & (class_now != CLASS_SDB) & (route_now != D2H_NO_OWNER)
                     & ((in_sof & ~buf_wr_pending) | route_dma);
  assign frame_enter_ctx = route_now;

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_sdb_enter
    assign sdb_enter[ctx] = split_done & (sdb_push_vector[ctx*32 +: 32] != 32'd0);
  end

  // frame state
  logic frame_log_kept;
  logic log_kept_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= '0;
      frame_class <= CLASS_CONSUME;
      frame_writing <= 1'b0;
      frame_ctx <= '0;
      frame_route <= D2H_NO_OWNER;
      frame_write <= 1'b0;
      frame_epoch <= '0;
      frame_hit <= 1'b0;
      frame_status_err <= 1'b0;
      frame_pio_in <= 1'b0;
      frame_identify <= 1'b0;
      frame_request <= 1'b0;
      frame_log_kept <= 1'b0;
      identify_delta <= '0;
      split_pending <= '0;
    end else begin
      if (in_valid) begin
        frame_index <= (index == 8'hFF) ? index : index + 8'd1;
        frame_class <= in_eof ? CLASS_CONSUME : class_now;
        frame_writing <= written & ~in_eof;
        frame_ctx <= ctx_now;
        frame_route <= route_now;
        frame_epoch <= epoch_now;
      end
      if (in_valid & in_sof) begin
        frame_write <= ~in_data[DMA_SETUP_D_BIT];
        frame_status_err <= in_data[16];
        frame_pio_in <= in_data[13];
        frame_identify <= nonqueued_active & nonqueued_identify;
        frame_request <= request_now;
        frame_log_kept <= log_kept_now;
      end
      if (in_valid & (class_now == CLASS_DMA_SETUP) & (index == 8'd1)) begin
        frame_hit <= lookup_hit;
      end
      if (in_valid & (class_now == CLASS_DATA) & frame_identify & (index == 8'd38)) begin
        identify_delta <= identify_byte - in_data[23:16];
      end
      split_pending <= split_pending + {2'd0, split_valid} - {2'd0, split_done};
    end
  end

  // Keep payload dwords 0 to 4 of the log page that recovery awaits,
  // flagged or not. They stay until the next log page and are zero after
  // a core reset.
  assign log_kept_now = in_sof ? log_wait & (class_start == CLASS_LOG) : frame_log_kept;

  for (genvar dword = 0; dword < 5; dword++) begin : g_log
    logic        keep_clk;
    logic [31:0] keep_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid & (class_now == CLASS_LOG) & log_kept_now & (index == 8'(dword + 1))),
      .scan_en   (scan_en),
      .gated_clk (keep_clk)
    );

    always_ff @(posedge keep_clk or negedge rst_n) begin
      if (!rst_n) begin
        keep_q <= '0;
      end else begin
        keep_q <= in_data;
      end
    end

    assign log_payload[dword*32 +: 32] = keep_q;
  end

  // Step through the log phase: the PIO Setup, then the page. The link
  // layer has a flagged frame sent again, but the drive may not resend.
  // A flagged PIO Setup therefore opens the page step at once, and a
  // flagged page counts as NQ = 1 unless its copy is offered within
  // COPY_WAIT_CYCLES and ahead of any other frame.
  localparam int COPY_WAIT_CYCLES = 16;

  logic       copy_wait;
  logic [4:0] copy_count;
  logic       copy_lost;

  assign copy_lost = copy_wait & log_wait
                   & ((in_valid & in_sof) ? (class_start != CLASS_LOG)
                                          : (copy_count == 5'(COPY_WAIT_CYCLES - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_setup_seen <= 1'b0;
      log_setup_flagged <= 1'b0;
      copy_wait <= 1'b0;
      copy_count <= '0;
    end else if (!log_wait) begin
      log_setup_seen <= 1'b0;
      log_setup_flagged <= 1'b0;
      copy_wait <= 1'b0;
    end else begin
      if (frame_last & length_ok & (class_now == CLASS_LOG_PIO)) begin
        log_setup_seen <= 1'b1;
        log_setup_flagged <= in_err;
      end else if (in_valid & in_sof & (class_start == CLASS_LOG)) begin
        log_setup_flagged <= 1'b0;
      end
      if (frame_last & in_err & (class_now == CLASS_LOG)) begin
        copy_wait <= 1'b1;
        copy_count <= '0;
      end else if (copy_lost | (in_valid & in_sof)) begin
        copy_wait <= 1'b0;
      end else if (copy_wait & ~sata_rx_valid) begin
        copy_count <= copy_count + 5'd1;
      end
    end
  end

  // transfer count of a DMA Setup
  logic count_clk;

  stpb_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (in_valid & (class_now == CLASS_DMA_SETUP) & (index == 8'd5)),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  logic [31:0] setup_length;

  always_ff @(posedge count_clk) begin
    setup_length <= in_data;
  end

  // Decode a write DMA Setup's dword 0 at the pins, so that the hold on
  // the serializer starts with the input register and comes from flops.
  logic setup_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_seen <= 1'b0;
    end else begin
      setup_seen <= accept & sata_rx_sof & (sata_rx_data[7:0] == FIS_DMA_SETUP) & ~sata_rx_data[DMA_SETUP_D_BIT];
    end
  end

  assign setup_busy = (setup_seen & ~wait_signature & ~recovery) | ((frame_class == CLASS_DMA_SETUP) & frame_write);

  // A DMA Activate or a PIO Setup with D = 0 for the active non-queued
  // command asks for one Data FIS
  assign request_now = in_sof ? nonqueued_active & ((class_start == CLASS_ACTIVATE)
                                                    | ((class_start == CLASS_PIO) & ~in_data[13]))
                              : frame_request;
  assign request_taken = frame_ok & request_now & ((class_now == CLASS_ACTIVATE) | (class_now == CLASS_PIO));

  // Take a write DMA Setup or a request as the pending data phase only if
  // its owner is affiliated from the route to the last dword. Otherwise
  // the drive would wait for data that no initiator sends, so it is reset.
  // A frame whose last dword comes after a drive reset has started records
  // no phase: the reset ended the command, and the signature that ends the
  // wait can only follow this frame, so the wait marks such a frame.
  logic setup_taken;
  logic phase_taken;
  logic owner_kept;

  assign setup_taken = frame_ok & (class_now == CLASS_DMA_SETUP) & frame_hit & frame_write;
  assign phase_taken = (setup_taken | request_taken) & ~wait_signature;

  always_comb begin
    owner_kept = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (ctx_now == 3'(ctx)) begin
        owner_kept = (route_now != D2H_NO_OWNER) & ctx_affiliated[ctx] & ~release_now[ctx];
      end
    end
  end

  // a request's phase has length zero, so it closes at the end of one Data FIS
  assign setup_record = phase_taken & owner_kept;
  assign setup_reset = phase_taken & ~owner_kept;
  assign setup_ctx = ctx_now;
  assign setup_count = request_taken ? 32'd0 : setup_length;
  assign buf_wr_mark = setup_record;

  // PIO Setup's ending status, BSY and DRQ clear on the last block
  logic frame_pio_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pio_last <= 1'b0;
    end else if (in_valid & (class_now == CLASS_PIO) & (index == 8'd3)) begin
      frame_pio_last <= ~in_data[31] & ~in_data[27];
    end
  end

  // Recovery and a drive reset end every DMA Setup's transfer. The
  // non-queued command's PIO data-in block is the Data FIS after its PIO
  // Setup with D = 1.
  logic       pio_pending;
  logic       pio_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_owner_valid <= 1'b0;
      dma_owner <= '0;
      pio_pending <= 1'b0;
      pio_last <= 1'b0;
    end else if (wait_signature | recovery) begin
      dma_owner_valid <= 1'b0;
      pio_pending <= 1'b0;
    end else begin
      if (frame_ok & (class_now == CLASS_DMA_SETUP) & frame_hit) begin
        dma_owner_valid <= 1'b1;
        dma_owner <= frame_ctx;
      end
      if (!nonqueued_active) begin
        pio_pending <= 1'b0;
      end else if (frame_ok & (class_now == CLASS_PIO) & frame_pio_in) begin
        pio_pending <= 1'b1;
        pio_last <= frame_pio_last;
      end else if (frame_last & ~in_err & (class_now == CLASS_DATA)) begin
        pio_pending <= 1'b0;
      end
    end
  end

  // events to the serializer
  assign rx_signature = frame_ok & (class_now == CLASS_SIGNATURE);
  assign rx_d2h_done = frame_ok & (class_now == CLASS_D2H);
  assign rx_ncq_error = frame_ok & (class_now == CLASS_NCQ_ERROR);
  assign rx_sdb_error = sdb_commit & frame_status_err;
  assign rx_pio_done = frame_last & ~in_err & (class_now == CLASS_DATA) & pio_pending & pio_last;
  assign rx_unallocated = event_unallocated;
  assign rx_log_valid = (frame_last & ~in_err & (class_now == CLASS_LOG) & log_kept_now) | copy_lost;
  assign rx_log_error = copy_lost;
  assign rx_log_dword = (~copy_lost & (index == 8'd1)) ? in_data : log_payload[31:0];
  assign rx_cleanup = frame_ok & (class_now == CLASS_CLEANUP);

  // error events
  logic dma_unallocated;

  assign dma_unallocated = frame_ok & (class_now == CLASS_DMA_SETUP) & ~frame_hit;
  assign event_unallocated = dma_unallocated | (split_done & split_freed & split_unallocated);
  assign event_ncq_error = rx_ncq_error | rx_sdb_error;
  assign event_frame_error = frame_last & in_err;
  assign event_unexpected = frame_last & ~in_err
                          & ((class_now == CLASS_UNEXPECTED)
                             | ((written | (class_now == CLASS_NCQ_ERROR) | (class_now == CLASS_CLEANUP)
                                 | (class_now == CLASS_LOG_PIO)) & ~length_ok));

  // invariants
  split_in_flight: assert property (@(posedge clk) disable iff (!rst_n) !(split_done && split_pending == 3'd0));
  one_split_a_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(sdb_last && gen_take));

endmodule
