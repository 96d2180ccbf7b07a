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

  // Split request from the drive-to-host side: an SDB completion
  // (split_release 1, the allocated tags of split_mask are freed at this
  // edge) or an abort answer (split_release 0, nothing changes).
  input  logic                        split_valid,
  input  logic [31:0]                 split_mask,
  input  logic                        split_release,

  // One split_done for every split_valid, in order, one or two cycles
  // later. With it, per context c: split_vector[c*32 +: 32] holds the
  // initiator tags of the allocated mask bits owned by c, split_count
  // [c*4 +: 4] the number of tags freed (0 without split_release),
  // split_freed echoes split_release, and split_unallocated flags a mask
  // bit of a free tag on a release.
  output logic                        split_done,
  output logic [NUM_CONTEXTS*32-1:0]  split_vector,
  output logic [NUM_CONTEXTS*4-1:0]   split_count,
  output logic                        split_freed,
  output logic                        split_unallocated
);

  localparam int GROUP = 16;
  localparam int LOOKUP_WIDTH = 32 * 9;
  localparam int SPLIT_WIDTH = NUM_CONTEXTS * 36;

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

  assign alloc_select = tag_decode(alloc_tag) & {32{alloc_valid}};
  assign release_select = split_mask & {32{split_valid & split_release}};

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

    // An issue on a tag that an SDB frees at the same edge keeps it.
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

  // DMA Setup lookup as an AND-OR of the one-hot tag
  logic [31:0] lookup_select;

  assign lookup_select = tag_decode(lookup_tag);

  always_comb begin
    lookup_hit = |(lookup_select & entry_valid);
    lookup_ctx = '0;
    lookup_itag = '0;
    for (int tag = 0; tag < 32; tag++) begin
      lookup_ctx = lookup_ctx | (entry_ctx[tag] & {3{lookup_select[tag]}});
      lookup_itag = lookup_itag | (entry_itag[tag] & {5{lookup_select[tag]}});
    end
  end

  // First split cycle: the allocated mask bits with the owner and
  // initiator tag of each, read from the table at the edge that frees
  // them. The second cycle works only from these registers, because by
  // then a freed entry may hold a new command.
  logic [LOOKUP_WIDTH-1:0] lookup_d;
  logic [LOOKUP_WIDTH-1:0] lookup_q;
  logic                    lookup_valid;
  logic                    lookup_release;
  logic                    lookup_unallocated;
  logic [31:0]             lookup_hits;
  logic [2:0]              lookup_owner [32];
  logic [4:0]              lookup_owner_itag [32];

  always_comb begin
    lookup_d[31:0] = split_mask & entry_valid;
    for (int tag = 0; tag < 32; tag++) begin
      lookup_d[32 + tag*8 +: 3] = entry_ctx[tag];
      lookup_d[35 + tag*8 +: 5] = entry_itag[tag];
    end
  end

  for (genvar group = 0; group < LOOKUP_WIDTH / GROUP; group++) begin : g_lookup
    logic             group_clk;
    logic [GROUP-1:0] bits_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (split_valid),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits_q <= lookup_d[group*GROUP +: GROUP];
    end

    assign lookup_q[group*GROUP +: GROUP] = bits_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_release <= 1'b0;
      lookup_unallocated <= 1'b0;
    end else begin
      lookup_valid <= split_valid;
      lookup_release <= split_valid & split_release;
      lookup_unallocated <= split_valid & split_release & ((split_mask & ~entry_valid) != 32'd0);
    end
  end

  always_comb begin
    lookup_hits = lookup_q[31:0];
    for (int tag = 0; tag < 32; tag++) begin
      lookup_owner[tag] = lookup_q[32 + tag*8 +: 3];
      lookup_owner_itag[tag] = lookup_q[35 + tag*8 +: 5];
    end
  end

  // Second split cycle. Each context keeps its own compare of the upper
  // initiator tag bits, so that no select fans out to more than 16
  // AND-OR inputs; the lower three bits are decoded once per tag.
  logic [7:0]             itag_low [32];
  logic [3:0]             itag_high [32];
  logic [SPLIT_WIDTH-1:0] split_d;
  logic [SPLIT_WIDTH-1:0] split_q;

  always_comb begin
    for (int tag = 0; tag < 32; tag++) begin
      for (int low = 0; low < 8; low++) begin
        itag_low[tag][low] = lookup_owner_itag[tag][2:0] == 3'(low);
      end
      for (int high = 0; high < 4; high++) begin
        itag_high[tag][high] = lookup_owner_itag[tag][4:3] == 2'(high);
      end
    end
  end

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_split
    logic [31:0] owned;
    logic [3:0]  owned_high [32];
    logic [31:0] pieces;
    logic [3:0]  freed;

    always_comb begin
      for (int tag = 0; tag < 32; tag++) begin
        owned[tag] = lookup_hits[tag] & (lookup_owner[tag] == 3'(ctx));
        owned_high[tag] = itag_high[tag] & {4{owned[tag]}};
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
    assign split_d[ctx*32 +: 32] = pieces;
    assign split_d[NUM_CONTEXTS*32 + ctx*4 +: 4] = lookup_release ? freed : 4'd0;
  end

  for (genvar group = 0; group < (SPLIT_WIDTH + GROUP - 1) / GROUP; group++) begin : g_piece
    localparam int LOW = group * GROUP;
    localparam int WIDTH = (SPLIT_WIDTH - LOW < GROUP) ? SPLIT_WIDTH - LOW : GROUP;

    logic             group_clk;
    logic [WIDTH-1:0] bits_q;

    stpb_clock_gate u_gate (
      .clk       (clk),
      .enable    (lookup_valid),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits_q <= split_d[LOW +: WIDTH];
    end

    assign split_q[LOW +: WIDTH] = bits_q;
  end

  assign split_vector = split_q[NUM_CONTEXTS*32-1:0];
  assign split_count = split_q[SPLIT_WIDTH-1:NUM_CONTEXTS*32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_done <= 1'b0;
      split_freed <= 1'b0;
      split_unallocated <= 1'b0;
    end else begin
      split_done <= lookup_valid;
      split_freed <= lookup_release;
      split_unallocated <= lookup_unallocated;
    end
  end

  // invariants
  no_issue_at_clear: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && free_all));
  issue_on_free_tag: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && entry_valid[alloc_tag] && !release_select[alloc_tag]));

endmodule
