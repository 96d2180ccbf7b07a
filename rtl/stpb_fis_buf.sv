// Frame buffer with descriptor queue

module stpb_fis_buf #(
  parameter int USER_WIDTH = 1,
  parameter int DESC_DEPTH = 8,
  parameter int ROOM_LIMIT = 504
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // write side
  input  logic                  wr_valid,
  input  logic [31:0]           wr_data,
  input  logic                  wr_open,
  input  logic                  wr_commit,
  input  logic                  wr_pending,
  input  logic                  wr_route,
  input  logic [USER_WIDTH-1:0] wr_user,
  output logic                  wr_room,

  // read side
  output logic                  rd_valid,
  output logic [31:0]           rd_data,
  output logic                  rd_sof,
  output logic                  rd_eof,
  output logic [USER_WIDTH-1:0] rd_user,
  input  logic                  rd_ready,

  // frames opened at the write side and not yet delivered whole
  output logic [3:0]            frames
);

  localparam int DESC_BITS = $clog2(DESC_DEPTH);
  localparam int SKID_DEPTH = 4;

  // pointers carry a wrap bit
  logic [9:0]           write_ptr;
  logic [9:0]           commit_ptr;
  logic [9:0]           read_ptr;
  logic [DESC_BITS:0]   desc_head;
  logic [DESC_BITS:0]   desc_tail;
  logic                 frame_open;

  // descriptor entries
  logic [USER_WIDTH-1:0] desc_user [DESC_DEPTH];
  logic [8:0]            desc_end [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] desc_closed;
  logic [DESC_DEPTH-1:0] desc_routed;

  // SRAM pins
  logic        sram_write_select_n;
  logic [8:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic        sram_read_select_n;
  logic [8:0]  sram_read_address;
  logic [31:0] sram_read_data;

  // write decode
  logic                 store;
  logic                 cut_through;
  logic                 desc_push;
  logic                 desc_close;
  logic                 desc_update;
  logic [8:0]           last_address;
  logic [DESC_BITS-1:0] tail_index;
  logic [DESC_BITS-1:0] open_index;
  logic [9:0]           held;
  logic [DESC_BITS:0]   desc_count;

  assign store = wr_valid;
  assign cut_through = frame_open | wr_open;
  assign desc_push = wr_open | (wr_commit & ~frame_open);
  assign desc_close = wr_commit & frame_open;
  assign desc_update = (wr_commit | wr_route) & frame_open;
  assign last_address = store ? write_ptr[8:0] : write_ptr[8:0] - 9'd1;
  assign tail_index = desc_tail[DESC_BITS-1:0];
  assign open_index = tail_index - 1'b1;
  assign held = write_ptr - read_ptr;
  assign desc_count = desc_tail - desc_head;

  // write and commit pointers, gated by their enables
  logic write_ptr_clk;
  logic commit_ptr_clk;

  stpb_clock_gate u_write_ptr_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_ptr_clk)
  );

  stpb_clock_gate u_commit_ptr_gate (
    .clk       (clk),
    .enable    (cut_through | wr_commit),
    .scan_en   (scan_en),
    .gated_clk (commit_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 10'd1;
    end
  end

  always_ff @(posedge commit_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ptr <= '0;
    end else begin
      commit_ptr <= write_ptr + {9'd0, store};
    end
  end

  // advance the descriptor tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_tail <= '0;
      frame_open <= 1'b0;
      sram_write_select_n <= 1'b1;
    end else begin
      if (desc_push) begin
        desc_tail <= desc_tail + 1'b1;
      end
      if (wr_open & ~wr_commit) begin
        frame_open <= 1'b1;
      end else if (desc_close) begin
        frame_open <= 1'b0;
      end
      sram_write_select_n <= ~store;
    end
  end

  // write register at the SRAM pins
  logic write_clk;

  stpb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_address <= write_ptr[8:0];
    sram_write_data <= wr_data;
  end

  // descriptor entries, one gate each
  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc
    logic load;
    logic entry_clk;

    assign load = (desc_push & (tail_index == entry)) | (desc_update & (open_index == entry));

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [USER_WIDTH-1:0] user_q;
    logic [8:0]            end_q;

    always_ff @(posedge entry_clk) begin
      user_q <= wr_user;
      end_q <= last_address;
    end

    assign desc_user[entry] = user_q;
    assign desc_end[entry] = end_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_closed[entry] <= 1'b0;
        desc_routed[entry] <= 1'b0;
      end else if (load) begin
        desc_closed[entry] <= wr_commit;
        desc_routed[entry] <= wr_route | ~wr_pending;
      end
    end
  end

  // room for the next frames at the write side
  assign wr_room = (held <= 10'(ROOM_LIMIT)) & (desc_count <= (DESC_BITS+1)'(DESC_DEPTH - 3));

  // read issue
  logic [DESC_BITS-1:0]  head_index;
  logic                  head_valid;
  logic                  head_closed;
  logic                  head_routed;
  logic                  route_bypass;
  logic [8:0]            head_end;
  logic [USER_WIDTH-1:0] head_user;
  logic                  available;
  logic [2:0]            pipe_count;
  logic                  credit;
  logic                  issue;
  logic                  last;
  logic                  sof_pending;
  logic                  deliver;

  assign head_index = desc_head[DESC_BITS-1:0];
  assign head_valid = desc_count != '0;
  assign head_closed = desc_closed[head_index];
  assign head_end = desc_end[head_index];
  assign available = read_ptr != commit_ptr;
  assign credit = pipe_count < 3'(SKID_DEPTH);
  assign issue = head_valid & head_routed & available & credit;

  // A frame opened with wr_pending may not be read before its route
  // arrives. The route of the head frame is taken at the same edge as
  // its first read, so that a DMA Setup loses no cycle.
  assign route_bypass = wr_route & frame_open & (head_index == open_index);
  assign head_routed = desc_routed[head_index] | route_bypass;
  assign head_user = route_bypass ? wr_user : desc_user[head_index];
  assign last = head_closed & (read_ptr[8:0] == head_end);

  // read pointer, gated by the issue
  logic read_ptr_clk;

  stpb_clock_gate u_read_ptr_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_ptr_clk)
  );

  always_ff @(posedge read_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_head <= '0;
      sof_pending <= 1'b1;
      pipe_count <= '0;
      sram_read_select_n <= 1'b1;
    end else begin
      if (issue) begin
        sof_pending <= last;
      end
      if (issue & last) begin
        desc_head <= desc_head + 1'b1;
      end
      pipe_count <= pipe_count + {2'd0, issue} - {2'd0, deliver};
      sram_read_select_n <= ~issue;
    end
  end

  // read address register at the SRAM pins
  logic read_clk;

  stpb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    sram_read_address <= read_ptr[8:0];
  end

  // SRAM
  stpb_sram_512x32 u_sram (
    .clk            (clk),
    .write_select_n (sram_write_select_n),
    .write_address  (sram_write_address),
    .write_data     (sram_write_data),
    .read_select_n  (sram_read_select_n),
    .read_address   (sram_read_address),
    .read_data      (sram_read_data)
  );

  // frame marks travel beside the read
  logic                  read_valid;
  logic                  read_sof;
  logic                  read_eof;
  logic [USER_WIDTH-1:0] read_user;
  logic                  array_valid;
  logic                  array_sof;
  logic                  array_eof;
  logic [USER_WIDTH-1:0] array_user;
  logic                  capture_valid;
  logic                  capture_sof;
  logic                  capture_eof;
  logic [USER_WIDTH-1:0] capture_user;
  logic [31:0]           capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      array_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      array_valid <= read_valid;
      capture_valid <= array_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_sof <= sof_pending;
    read_eof <= last;
    read_user <= head_user;
    array_sof <= read_sof;
    array_eof <= read_eof;
    array_user <= read_user;
    capture_sof <= array_sof;
    capture_eof <= array_eof;
    capture_user <= array_user;
  end

  // Capture the read data on every edge without an enable, because the
  // path from the macro output has only half a cycle.
  always_ff @(posedge clk) begin
    capture_data <= sram_read_data;
  end

  // skid entries behind the capture register
  logic [31:0]           skid_data [SKID_DEPTH];
  logic                  skid_sof [SKID_DEPTH];
  logic                  skid_eof [SKID_DEPTH];
  logic [USER_WIDTH-1:0] skid_user [SKID_DEPTH];
  logic [1:0]            skid_head;
  logic [1:0]            skid_tail;
  logic [2:0]            skid_count;
  logic                  from_skid;
  logic                  skid_push;
  logic                  skid_pop;

  assign from_skid = skid_count != 3'd0;
  assign deliver = rd_valid & rd_ready;
  assign skid_pop = deliver & from_skid;
  assign skid_push = capture_valid & ~(deliver & ~from_skid);

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clk;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push & (skid_tail == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0]           data_q;
    logic                  sof_q;
    logic                  eof_q;
    logic [USER_WIDTH-1:0] user_q;

    always_ff @(posedge entry_clk) begin
      data_q <= capture_data;
      sof_q <= capture_sof;
      eof_q <= capture_eof;
      user_q <= capture_user;
    end

    assign skid_data[entry] = data_q;
    assign skid_sof[entry] = sof_q;
    assign skid_eof[entry] = eof_q;
    assign skid_user[entry] = user_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  // output: oldest skid entry, else the capture register
  assign rd_valid = from_skid | capture_valid;
  assign rd_data = from_skid ? skid_data[skid_head] : capture_data;
  assign rd_sof = from_skid ? skid_sof[skid_head] : capture_sof;
  assign rd_eof = from_skid ? skid_eof[skid_head] : capture_eof;
  assign rd_user = from_skid ? skid_user[skid_head] : capture_user;

  // Frames in the buffer, from the first dword written to the last dword
  // delivered: the descriptor queue and the reads on their way out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + {3'd0, desc_push} - {3'd0, deliver & rd_eof};
    end
  end

  // invariants
  frames_fit: assert property (@(posedge clk) disable iff (!rst_n) !(desc_push && frames == 4'hF));
  frames_present: assert property (@(posedge clk) disable iff (!rst_n) !(deliver && rd_eof && frames == '0));
  no_desc_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_push && desc_count == (DESC_BITS+1)'(DESC_DEPTH)));
  no_data_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(store && held == 10'd512));
  no_skid_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(skid_push && skid_count == 3'(SKID_DEPTH)));
  route_while_open: assert property (@(posedge clk) disable iff (!rst_n) !(wr_route && !frame_open));

endmodule
