// Initiator contexts and connections

module stpb_affil
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // connection manager
  input  logic                                open_req,
  input  logic [63:0]                         open_addr,
  output logic                                open_ack,
  output logic                                open_accept,
  input  logic                                close,

  // frame on the transmit stream, whose initiator is opened even while disabled
  input  logic                                shown_valid,
  input  logic [63:0]                         shown_addr,

  // configuration strobes
  input  logic                                cfg_enable,
  input  logic [NUM_CONTEXTS-1:0]             cfg_release,

  // command counts from the serializer
  input  logic                                queue_push,
  input  logic [2:0]                          queue_push_ctx,
  input  logic                                issue_valid,
  input  logic [2:0]                          issue_ctx,
  input  logic [NUM_CONTEXTS*4-1:0]           done_count,
  input  logic                                active_clear,
  input  logic [NUM_CONTEXTS-1:0]             queue_flush,

  // frames and SDB pieces of each context in the drive-to-host buffer
  input  logic                                frame_enter,
  input  logic [2:0]                          frame_enter_ctx,
  input  logic                                frame_leave,
  input  logic [2:0]                          frame_leave_ctx,
  input  logic [NUM_CONTEXTS-1:0]             sdb_enter,
  input  logic [NUM_CONTEXTS-1:0]             sdb_leave,

  // connection and contexts
  output logic                                conn_open,
  output logic [2:0]                          conn_ctx,
  output logic [NUM_CONTEXTS-1:0]             release_now,
  output logic [NUM_CONTEXTS-1:0]             ctx_affiliated,
  output logic [NUM_CONTEXTS*EPOCH_WIDTH-1:0] ctx_epoch,
  output logic [NUM_CONTEXTS*64-1:0]          ctx_addr,
  output logic [NUM_CONTEXTS*2-1:0]           ctx_state,
  output logic [NUM_CONTEXTS*4-1:0]           ctx_queued,
  output logic [NUM_CONTEXTS*4-1:0]           ctx_active,

  // events
  output logic                                event_open_rejected
);

  typedef enum logic [2:0] {
    OPEN_IDLE,
    OPEN_LOOKUP,
    OPEN_DECIDE,
    OPEN_HOLD,
    OPEN_WAIT
  } open_state_t;

  // close register, in step with the receive stream's input register
  logic        close_seen;
  logic        close_open;
  logic [2:0]  close_ctx;
  logic        close_applies;
  logic [63:0] request_addr;
  logic        request_clk;

  // Register with the close the connection it was given for. An open
  // decision at the same edge switches conn_ctx, and the close must not
  // reach the connection that edge accepts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_seen <= 1'b0;
      close_open <= 1'b0;
      close_ctx <= '0;
    end else begin
      close_seen <= close;
      close_open <= conn_open;
      close_ctx <= conn_ctx;
    end
  end

  assign close_applies = close_seen & close_open & ~(open_accept & (conn_ctx == close_ctx));

  // context registers
  logic [1:0]             state [NUM_CONTEXTS];
  logic [EPOCH_WIDTH-1:0] epoch [NUM_CONTEXTS];
  logic [3:0]             queued [NUM_CONTEXTS];
  logic [3:0]             active [NUM_CONTEXTS];
  logic [63:0]            address [NUM_CONTEXTS];

  // releases by close or register, only of affiliated contexts
  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      release_now[ctx] = (state[ctx] == CTX_AFFILIATED)
                       & (cfg_release[ctx] | (close_applies & (close_ctx == 3'(ctx))));
    end
  end

  // open decision
  open_state_t             open_state;
  logic [NUM_CONTEXTS-1:0] match;
  logic                    shown_match;
  logic [NUM_CONTEXTS-1:0] usable_match;
  logic [NUM_CONTEXTS-1:0] usable_free;
  logic                    decide;
  logic                    accept;
  logic [2:0]              chosen;
  logic                    allocate;

  assign decide = open_state == OPEN_DECIDE;

  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      usable_match[ctx] = match[ctx] & (state[ctx] == CTX_AFFILIATED) & ~release_now[ctx];
      usable_free[ctx] = state[ctx] == CTX_FREE;
    end
  end

  always_comb begin
    chosen = '0;
    allocate = 1'b0;
    if (usable_match != '0) begin
      for (int ctx = NUM_CONTEXTS - 1; ctx >= 0; ctx--) begin
        if (usable_match[ctx]) begin
          chosen = 3'(ctx);
        end
      end
    end else begin
      for (int ctx = NUM_CONTEXTS - 1; ctx >= 0; ctx--) begin
        if (usable_free[ctx]) begin
          chosen = 3'(ctx);
        end
      end
      allocate = usable_free != '0;
    end
  end

  // A disabled port still accepts the connection that the connection
  // manager opens for the frame on the transmit stream, so that the frame
  // can leave, as long as an affiliated context holds that initiator.
  assign accept = (cfg_enable & ((usable_match != '0) | (usable_free != '0)))
                | (shown_match & (usable_match != '0));

  // latch the address once per request
  stpb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (open_state == OPEN_IDLE),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= open_addr;
  end

  // The request stays high in the cycle after the acknowledge, so the
  // sequencer waits two cycles before it looks at it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_state <= OPEN_IDLE;
      match <= '0;
      shown_match <= 1'b0;
      open_ack <= 1'b0;
      open_accept <= 1'b0;
    end else begin
      open_ack <= decide;
      open_accept <= decide & accept;
      case (open_state)
        OPEN_IDLE: begin
          if (open_req) begin
            open_state <= OPEN_LOOKUP;
          end
        end
        OPEN_LOOKUP: begin
          open_state <= OPEN_DECIDE;
          for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
            match[ctx] <= address[ctx] == request_addr;
          end
          shown_match <= shown_valid & (shown_addr == request_addr);
        end
        OPEN_DECIDE: begin
          open_state <= OPEN_HOLD;
        end
        OPEN_HOLD: begin
          open_state <= OPEN_WAIT;
        end
        default: begin
          open_state <= OPEN_IDLE;
        end
      endcase
    end
  end

  assign event_open_rejected = decide & ~accept;

  // connection
  logic conn_released;

  always_comb begin
    conn_released = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (conn_ctx == 3'(ctx)) begin
        conn_released = release_now[ctx];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_open <= 1'b0;
      conn_ctx <= '0;
    end else if (decide) begin
      conn_open <= accept;
      conn_ctx <= chosen;
    end else if (conn_open & (conn_released | (close_seen & ~open_ack))) begin
      conn_open <= 1'b0;
    end
  end

  // contexts
  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_ctx
    logic                       take_free;
    logic [3:0]                 active_after;
    logic                       address_clk;
    logic [63:0]                address_q;
    logic [D2H_COUNT_WIDTH-1:0] buffered;
    logic [1:0]                 entering;
    logic [1:0]                 leaving;
    logic                       settled;

    // frames of this context still in the drive-to-host buffer
    assign entering = {1'b0, frame_enter & (frame_enter_ctx == 3'(ctx))} + {1'b0, sdb_enter[ctx]};
    assign leaving = {1'b0, frame_leave & (frame_leave_ctx == 3'(ctx))} + {1'b0, sdb_leave[ctx]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffered <= '0;
      end else begin
        buffered <= buffered + D2H_COUNT_WIDTH'(entering) - D2H_COUNT_WIDTH'(leaving);
      end
    end

    // A context becomes free only with no active command and no frame
    // left in the buffer, so a new owner never receives them. A frame that
    // enters at the release edge is not yet in the count, so it is checked
    // on its own.
    assign settled = (active_after == 4'd0) & (buffered == '0) & (entering == 2'd0);

    assign take_free = decide & accept & allocate & (chosen == 3'(ctx));
    assign active_after = (active_clear ? 4'd0 : active[ctx] - done_count[ctx*4 +: 4])
                        + {3'd0, issue_valid & (issue_ctx == 3'(ctx))};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[ctx] <= CTX_FREE;
        epoch[ctx] <= '0;
        queued[ctx] <= '0;
        active[ctx] <= '0;
      end else begin
        active[ctx] <= active_after;
        if (release_now[ctx]) begin
          queued[ctx] <= '0;
        end else if (queue_flush[ctx]) begin
          queued[ctx] <= {3'd0, queue_push & (queue_push_ctx == 3'(ctx))};
        end else begin
          queued[ctx] <= queued[ctx] + {3'd0, queue_push & (queue_push_ctx == 3'(ctx))}
                       - {3'd0, issue_valid & (issue_ctx == 3'(ctx))};
        end
        if (release_now[ctx]) begin
          state[ctx] <= settled ? CTX_FREE : CTX_RELEASING;
          epoch[ctx] <= epoch[ctx] + 1'b1;
        end else if (state[ctx] == CTX_RELEASING && settled) begin
          state[ctx] <= CTX_FREE;
        end else if (take_free) begin
          state[ctx] <= CTX_AFFILIATED;
        end
      end
    end

    // SAS address, kept after release for the status registers
    stpb_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (take_free),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q <= '0;
      end else begin
        address_q <= request_addr;
      end
    end

    assign address[ctx] = address_q;
    assign ctx_affiliated[ctx] = state[ctx] == CTX_AFFILIATED;
    assign ctx_epoch[ctx*EPOCH_WIDTH +: EPOCH_WIDTH] = epoch[ctx];
    assign ctx_addr[ctx*64 +: 64] = address_q;
    assign ctx_state[ctx*2 +: 2] = state[ctx];
    assign ctx_queued[ctx*4 +: 4] = queued[ctx];
    assign ctx_active[ctx*4 +: 4] = active[ctx];
  end

  // invariants
  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_check
    no_count_underflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(g_ctx[ctx].buffered == '0 && g_ctx[ctx].leaving > g_ctx[ctx].entering));
  end
  one_decision_per_request: assert property (@(posedge clk) disable iff (!rst_n) !(open_ack && decide));

endmodule
