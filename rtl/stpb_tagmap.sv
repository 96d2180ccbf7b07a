// Drive tag map

module stpb_tagmap
  import stpb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Allocation by the serializer. An entry written at this edge belongs
  // to alloc_ctx with initiator tag alloc_itag. Only tags shown free in
  // tag_free are allocated.
  input  logic                        alloc_valid,
  input  logic [4:0]                  alloc_tag,
  input  logic [2:0]                  alloc_ctx,
  input  logic [4:0]                  alloc_itag,

  // Every entry becomes free at this edge (end of recovery, drive reset).
  input  logic                        free_all,

  // Registered: bit t is set while drive tag t is free, and their count.
  output logic [31:0]                 tag_free,
  output logic [5:0]                  free_count,

  // DMA Setup lookup, combinational in the cycle that lookup_tag is
  // driven from the registered dword 1.
  input  logic [4:0]                  lookup_tag,
  output logic                        lookup_hit,
  output logic [2:0]                  lookup_ctx,
  output logic [4:0]                  lookup_itag,

  // Split request from the drive-to-host side, at most SDB_QUEUE_DEPTH
  // waiting or running: an SDB completion (split_release 1, its hit tags
  // are freed at the split's last cycle) or an answer of the serializer
  // (split_release 0, nothing changes), with the answer's mark.
  input  logic                        split_valid,
  input  logic [31:0]                 split_mask,
  input  logic                        split_release,
  input  logic [1:0]                  split_mark,

  // One split_done for every split_valid, in order. With it, per context
  // c: split_vector[c*32 +: 32] holds the initiator tags of the hit tags
  // owned by c, split_count[c*4 +: 4] the number of tags freed (0 without
  // split_release), split_freed echoes split_release, split_unallocated
  // flags a completion's bit outside its hit mask, and split_done_mark
  // returns the mark.
  output logic                        split_done,
  output logic [NUM_CONTEXTS*32-1:0]  split_vector,
  output logic [NUM_CONTEXTS*4-1:0]   split_count,
  output logic                        split_freed,
  output logic                        split_unallocated,
  output logic [1:0]                  split_done_mark
);

  localparam int DEPTH = SDB_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ones in a 32-bit vector, added as a tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  // one-hot of a tag, from a 2-bit and a 3-bit predecode
  function automatic logic [31:0] tag_decode(input logic [4:0] tag);
    logic [3:0] high;
    logic [7:0] low;
    for (int i = 0; i < 4; i++) begin
      high[i] = tag[4:3] == 2'(i);
    end
    for (int i = 0; i < 8; i++) begin
      low[i] = tag[2:0] == 3'(i);
    end
    for (int i = 0; i < 32; i++) begin
      tag_decode[i] = high[i/8] & low[i%8];
    end
  endfunction

  // table
  logic [31:0] entry_valid;
  logic [2:0]  entry_ctx [32];
  logic [4:0]  entry_itag [32];
  logic [31:0] alloc_select;
  logic [31:0] release_select;
  logic        release_now;
  logic [31:0] head_hit;

  assign alloc_select = tag_decode(alloc_tag) & {32{alloc_valid}};
  assign release_select = head_hit & {32{release_now}};

  for (genvar tag = 0; tag < 32; tag++) begin : g_entry
    logic       entry_clk;
    logic [2:0] ctx_q;
    logic [4:0] itag_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_select[tag]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx_q <= alloc_ctx;
      itag_q <= alloc_itag;
    end

    assign entry_ctx[tag] = ctx_q;
    assign entry_itag[tag] = itag_q;

    // An issue would win over a free of its tag at the same edge.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[tag] <= 1'b0;
      end else if (free_all) begin
        entry_valid[tag] <= 1'b0;
      end else if (alloc_select[tag]) begin
        entry_valid[tag] <= 1'b1;
      end else if (release_select[tag]) begin
        entry_valid[tag] <= 1'b0;
      end
    end
  end

  assign tag_free = ~entry_valid;
  assign free_count = count_ones(tag_free);

  // Request queue. A request's hit mask is fixed as it enters; an entry
  // made stale by free_all names no tag from then on.
  logic [31:0]           request_hit [DEPTH];
  logic [DEPTH-1:0]      request_release;
  logic [DEPTH-1:0]      request_unallocated;
  logic [1:0]            request_mark [DEPTH];
  logic [DEPTH-1:0]      request_valid;
  logic [DEPTH-1:0]      request_stale;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [31:0]           pending_free;
  logic [31:0]           live;
  logic                  pop;

  always_comb begin
    pending_free = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pending_free = pending_free
                   | (request_hit[entry] & {32{request_valid[entry] & request_release[entry] & ~request_stale[entry]}});
    end
  end

  assign live = entry_valid & ~pending_free;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_request
    logic        write;
    logic        request_clk;
    logic [31:0] hit_q;
    logic [1:0]  mark_q;
    logic        release_q;
    logic        unallocated_q;

    assign write = split_valid & (tail == INDEX_BITS'(entry));

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      hit_q <= split_mask & live;
      mark_q <= split_mark;
      release_q <= split_release;
      unallocated_q <= split_release & ((split_mask & ~live) != 32'd0);
    end

    assign request_hit[entry] = hit_q;
    assign request_mark[entry] = mark_q;
    assign request_release[entry] = release_q;
    assign request_unallocated[entry] = unallocated_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[entry] <= 1'b0;
        request_stale[entry] <= 1'b0;
      end else begin
        if (write) begin
          request_valid[entry] <= 1'b1;
        end else if (pop & (head == INDEX_BITS'(entry))) begin
          request_valid[entry] <= 1'b0;
        end
        if (write) begin
          request_stale[entry] <= free_all;
        end else if (free_all) begin
          request_stale[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (split_valid) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  // head request
  logic       busy;
  logic       head_release;
  logic       head_unallocated;
  logic [1:0] head_mark;
  logic [DEPTH-1:0] head_select;

  always_comb begin
    head_hit = '0;
    head_release = 1'b0;
    head_unallocated = 1'b0;
    head_mark = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_select[entry] = head == INDEX_BITS'(entry);
      head_hit = head_hit | (request_hit[entry] & {32{head_select[entry] & ~request_stale[entry]}});
      head_release = head_release | (request_release[entry] & head_select[entry]);
      head_unallocated = head_unallocated | (request_unallocated[entry] & head_select[entry]);
      head_mark = head_mark | (request_mark[entry] & {2{head_select[entry]}});
    end
  end

  assign busy = (request_valid & head_select) != '0;

  // DMA Setup lookup as an AND-OR of the one-hot tag, blind to the tags
  // that a completion in the queue will free
  logic [31:0] lookup_select;

  assign lookup_select = tag_decode(lookup_tag);

  always_comb begin
    lookup_hit = |(lookup_select & live);
    lookup_ctx = '0;
    lookup_itag = '0;
    for (int tag = 0; tag < 32; tag++) begin
      lookup_ctx = lookup_ctx | (entry_ctx[tag] & {3{lookup_select[tag]}});
      lookup_itag = lookup_itag | (entry_itag[tag] & {5{lookup_select[tag]}});
    end
  end

  // Split engine: one cycle for each context that owns a hit tag, lowest
  // first, and one cycle for an empty hit mask. Owner and initiator tag
  // are read from the table, since a hit tag stays allocated until the
  // engine's last cycle on it.
  logic [NUM_CONTEXTS-1:0] owner_is [32];
  logic [NUM_CONTEXTS-1:0] owners;
  logic [NUM_CONTEXTS-1:0] served;
  logic [NUM_CONTEXTS-1:0] remaining;
  logic [NUM_CONTEXTS-1:0] current;
  logic                    last;
  logic [31:0]             owned;
  logic [7:0]              itag_low [32];
  logic [3:0]              owned_high [32];
  logic [31:0]             pieces;
  logic [3:0]              freed;

  always_comb begin
    owners = '0;
    for (int tag = 0; tag < 32; tag++) begin
      for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
        owner_is[tag][ctx] = entry_ctx[tag] == 3'(ctx);
      end
      owners = owners | (owner_is[tag] & {NUM_CONTEXTS{head_hit[tag]}});
    end
    remaining = owners & ~served;
    current = remaining & ~(remaining - 1'b1);
    last = (remaining & ~current) == '0;
  end

  always_comb begin
    for (int tag = 0; tag < 32; tag++) begin
      owned[tag] = head_hit[tag] & ((owner_is[tag] & current) != '0);
      for (int low = 0; low < 8; low++) begin
        itag_low[tag][low] = entry_itag[tag][2:0] == 3'(low);
      end
      for (int high = 0; high < 4; high++) begin
        owned_high[tag][high] = owned[tag] & (entry_itag[tag][4:3] == 2'(high));
      end
    end
  end

  // initiator tag i collects every owned drive tag that holds it
  always_comb begin
    pieces = '0;
    for (int itag = 0; itag < 32; itag++) begin
      for (int tag = 0; tag < 32; tag++) begin
        pieces[itag] = pieces[itag] | (owned_high[tag][itag/8] & itag_low[tag][itag%8]);
      end
    end
  end

  assign freed = 4'(count_ones(owned));
  assign pop = busy & last;
  assign release_now = pop & head_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
    end else if (pop) begin
      served <= '0;
    end else if (busy) begin
      served <= served | current;
    end
  end

  // Each context's vector and count, written in its cycle. At free_all the
  // vector formed in that cycle is dropped.
  logic                    first;
  logic [NUM_CONTEXTS-1:0] present;
  logic [NUM_CONTEXTS-1:0] formed;

  assign first = busy & (served == '0);
  assign formed = current & {NUM_CONTEXTS{busy & ~free_all}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else if (first) begin
      present <= formed;
    end else begin
      present <= present | formed;
    end
  end

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_split
    logic        piece_clk;
    logic [31:0] vector_q;
    logic [3:0]  count_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (formed[ctx]),
      .scan_en   (scan_en),
      .gated_clk (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      vector_q <= pieces;
      count_q <= head_release ? freed : 4'd0;
    end

    assign split_vector[ctx*32 +: 32] = vector_q & {32{present[ctx]}};
    assign split_count[ctx*4 +: 4] = count_q & {4{present[ctx]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_done <= 1'b0;
      split_freed <= 1'b0;
      split_unallocated <= 1'b0;
      split_done_mark <= '0;
    end else begin
      split_done <= pop;
      if (pop) begin
        split_freed <= head_release;
        split_unallocated <= head_unallocated;
        split_done_mark <= head_mark;
      end
    end
  end

  // invariants
  no_issue_at_clear: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && free_all));
  issue_on_free_tag: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && entry_valid[alloc_tag]));
  clear_before_any_piece: assert property (@(posedge clk) disable iff (!rst_n) !(free_all && busy && served != '0));
  request_room: assert property (@(posedge clk) disable iff (!rst_n) !(split_valid && request_valid[tail]));

endmodule
