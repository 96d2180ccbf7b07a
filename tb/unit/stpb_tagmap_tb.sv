// Tag map unit testbench

`timescale 1ns/1ps

module stpb_tagmap_tb;
  import stpb_pkg::*;

  localparam int NUM_CONTEXTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  logic                       alloc_valid = 1'b0;
  logic [4:0]                 alloc_tag = '0;
  logic [2:0]                 alloc_ctx = '0;
  logic [4:0]                 alloc_itag = '0;
  logic                       free_all = 1'b0;
  logic [31:0]                tag_free;
  logic [5:0]                 free_count;
  logic [4:0]                 lookup_tag = '0;
  logic                       lookup_hit;
  logic [2:0]                 lookup_ctx;
  logic [4:0]                 lookup_itag;
  logic                       split_valid = 1'b0;
  logic [31:0]                split_mask = '0;
  logic                       split_release = 1'b0;
  logic [1:0]                 split_mark = '0;
  logic                       split_done;
  logic [1:0]                 split_done_mark;
  logic [NUM_CONTEXTS*32-1:0] split_vector;
  logic [NUM_CONTEXTS*4-1:0]  split_count;
  logic                       split_freed;
  logic                       split_unallocated;

  stpb_tagmap #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_tagmap (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_ctx         (alloc_ctx),
    .alloc_itag        (alloc_itag),
    .free_all          (free_all),
    .tag_free          (tag_free),
    .free_count        (free_count),
    .lookup_tag        (lookup_tag),
    .lookup_hit        (lookup_hit),
    .lookup_ctx        (lookup_ctx),
    .lookup_itag       (lookup_itag),
    .split_valid       (split_valid),
    .split_mask        (split_mask),
    .split_release     (split_release),
    .split_mark        (split_mark),
    .split_done        (split_done),
    .split_done_mark   (split_done_mark),
    .split_vector      (split_vector),
    .split_count       (split_count),
    .split_freed       (split_freed),
    .split_unallocated (split_unallocated)
  );

  // reference table
  logic       model_valid [32];
  logic [2:0] model_ctx [32];
  logic [4:0] model_itag [32];

  // requests in order, with the split each must give
  typedef struct {
    logic [31:0]                hit;
    logic                       release_tags;
    logic [1:0]                 mark;
    int                         entry_cycle;
    int                         first_cycle;
    int                         last_cycle;
    int                         done_cycle;
    logic [NUM_CONTEXTS*32-1:0] vector;
    logic [NUM_CONTEXTS*4-1:0]  count;
    logic                       unallocated;
  } request_t;

  request_t requests[$];
  int       errors = 0;
  int       splits_checked = 0;
  int       cycle = 0;
  int       engine_last = -100;

  // tags that a waiting or running request will free
  function automatic logic [31:0] pending_free();
    logic [31:0] mask;
    mask = '0;
    foreach (requests[n]) begin
      if (requests[n].release_tags) begin
        mask = mask | requests[n].hit;
      end
    end
    return mask;
  endfunction

  // The hit mask is fixed at the request edge. Owner and initiator tag of a
  // hit tag cannot change before its split ends, so the split is known now.
  function automatic request_t model_request(logic [31:0] mask, logic release_tags, logic [1:0] mark);
    request_t    result;
    logic [31:0] live;
    logic [NUM_CONTEXTS-1:0] owners;
    int          cycles;
    live = '0;
    for (int tag = 0; tag < 32; tag++) begin
      live[tag] = model_valid[tag];
    end
    live = live & ~pending_free();
    result.hit = mask & live;
    result.release_tags = release_tags;
    result.mark = mark;
    result.unallocated = release_tags && ((mask & ~live) != 32'd0);
    result.vector = '0;
    result.count = '0;
    owners = '0;
    for (int tag = 0; tag < 32; tag++) begin
      if (result.hit[tag]) begin
        owners[model_ctx[tag]] = 1'b1;
        result.vector[int'(model_ctx[tag])*32 + int'(model_itag[tag])] = 1'b1;
        if (release_tags) begin
          result.count[int'(model_ctx[tag])*4 +: 4] = result.count[int'(model_ctx[tag])*4 +: 4] + 4'd1;
        end
      end
    end
    // one engine cycle for each owning context, at least one
    cycles = $countones(owners);
    if (cycles == 0) begin
      cycles = 1;
    end
    result.entry_cycle = cycle;
    result.first_cycle = (cycle + 1 > engine_last + 1) ? cycle + 1 : engine_last + 1;
    result.last_cycle = result.first_cycle + cycles - 1;
    result.done_cycle = result.last_cycle + 1;
    engine_last = result.last_cycle;
    return result;
  endfunction

  // At free_all every request that waits, runs or enters names no tag. A
  // running one ends in its next cycle, a waiting one takes one cycle.
  task automatic model_free_all();
    int previous;
    previous = cycle;
    foreach (requests[n]) begin
      requests[n].hit = '0;
      requests[n].vector = '0;
      requests[n].count = '0;
      if (requests[n].first_cycle <= cycle) begin
        if (requests[n].last_cycle > cycle) begin
          requests[n].last_cycle = cycle + 1;
        end
      end else begin
        requests[n].first_cycle = (requests[n].entry_cycle + 1 > previous + 1) ? requests[n].entry_cycle + 1 : previous + 1;
        requests[n].last_cycle = requests[n].first_cycle;
      end
      requests[n].done_cycle = requests[n].last_cycle + 1;
      previous = requests[n].last_cycle;
    end
    engine_last = previous;
  endtask

  // Apply one edge's inputs to the model: the request, free_all, the issue.
  task automatic model_edge();
    if (split_valid) begin
      requests.push_back(model_request(split_mask, split_release, split_mark));
    end
    if (free_all) begin
      model_free_all();
    end
    for (int tag = 0; tag < 32; tag++) begin
      if (free_all) begin
        model_valid[tag] = 1'b0;
      end else if (alloc_valid && alloc_tag == 5'(tag)) begin
        model_valid[tag] = 1'b1;
        model_ctx[tag] = alloc_ctx;
        model_itag[tag] = alloc_itag;
      end
    end
  endtask

  // checks before each edge; a split's tags were freed at the edge before its split_done
  task automatic check_state();
    logic [31:0] free_expected;
    logic [31:0] pending;
    logic        hit_expected;
    int          count_expected;
    if (split_done) begin
      request_t expected;
      if (requests.size() == 0) begin
        $display("ERROR: cycle %0d split_done with no split requested", cycle);
        errors++;
      end else begin
        expected = requests.pop_front();
        splits_checked++;
        if (cycle != expected.done_cycle) begin
          $display("ERROR: cycle %0d split_done, expected at cycle %0d", cycle, expected.done_cycle);
          errors++;
        end
        if (split_vector !== expected.vector || split_count !== expected.count
            || split_freed !== expected.release_tags || split_unallocated !== expected.unallocated
            || split_done_mark !== expected.mark) begin
          $display("ERROR: cycle %0d split %h count %h freed %b unalloc %b mark %0d, expected %h %h %b %b %0d", cycle,
                   split_vector, split_count, split_freed, split_unallocated, split_done_mark, expected.vector,
                   expected.count, expected.release_tags, expected.unallocated, expected.mark);
          errors++;
        end
        if (expected.release_tags) begin
          for (int tag = 0; tag < 32; tag++) begin
            if (expected.hit[tag]) begin
              model_valid[tag] = 1'b0;
            end
          end
        end
      end
    end else if (requests.size() != 0 && cycle >= requests[0].done_cycle) begin
      $display("ERROR: cycle %0d no split_done, expected at cycle %0d", cycle, requests[0].done_cycle);
      errors++;
      void'(requests.pop_front());
    end
    free_expected = '0;
    count_expected = 0;
    for (int tag = 0; tag < 32; tag++) begin
      free_expected[tag] = ~model_valid[tag];
      count_expected += model_valid[tag] ? 0 : 1;
    end
    if (tag_free !== free_expected || free_count !== 6'(count_expected)) begin
      $display("ERROR: cycle %0d tag_free %h count %0d, expected %h %0d", cycle, tag_free, free_count,
               free_expected, count_expected);
      errors++;
    end
    pending = pending_free();
    hit_expected = model_valid[lookup_tag] & ~pending[lookup_tag];
    if (lookup_hit !== hit_expected
        || (hit_expected && (lookup_ctx !== model_ctx[lookup_tag] || lookup_itag !== model_itag[lookup_tag]))) begin
      $display("ERROR: cycle %0d lookup of tag %0d gave hit %b ctx %0d itag %0d", cycle, lookup_tag, lookup_hit,
               lookup_ctx, lookup_itag);
      errors++;
    end
  endtask

  // one cycle: check, then take the edge in the model and the design
  task automatic step();
    #5;
    check_state();
    @(posedge clk);
    model_edge();
    cycle++;
    #1;
  endtask

  task automatic idle();
    alloc_valid = 1'b0;
    free_all = 1'b0;
    split_valid = 1'b0;
    split_mask = '0;
    split_release = 1'b0;
    split_mark = '0;
  endtask

  task automatic allocate(input int tag, input int ctx, input int itag);
    idle();
    alloc_valid = 1'b1;
    alloc_tag = 5'(tag);
    alloc_ctx = 3'(ctx);
    alloc_itag = 5'(itag);
    step();
    idle();
  endtask

  task automatic split(input logic [31:0] mask, input logic release_tags, input logic [1:0] mark = 2'd0);
    idle();
    split_valid = 1'b1;
    split_mask = mask;
    split_release = release_tags;
    split_mark = mark;
    step();
    idle();
  endtask

  task automatic settle();
    idle();
    repeat (5 * NUM_CONTEXTS * SDB_QUEUE_DEPTH) step();
    if (requests.size() != 0) begin
      $display("ERROR: %0d splits never returned", requests.size());
      errors++;
      requests.delete();
    end
  endtask

  task automatic expect_piece(input int ctx, input logic [31:0] vector, input int count);
    if (split_vector[ctx*32 +: 32] !== vector || split_count[ctx*4 +: 4] !== 4'(count)) begin
      $display("ERROR: piece of context %0d is %h count %0d, expected %h %0d", ctx, split_vector[ctx*32 +: 32],
               split_count[ctx*4 +: 4], vector, count);
      errors++;
    end
  endtask

  initial begin
    for (int tag = 0; tag < 32; tag++) begin
      model_valid[tag] = 1'b0;
      model_ctx[tag] = '0;
      model_itag[tag] = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    step();

    $display("tagmap: DMA Setup lookup of drive tag 7 owned by context 2 with initiator tag 19");
    for (int tag = 0; tag < 7; tag++) begin
      allocate(tag, tag % 4, tag + 1);
    end
    allocate(7, 2, 19);
    lookup_tag = 5'd7;
    #5;
    if (!(lookup_hit === 1'b1 && lookup_ctx === 3'd2 && lookup_itag === 5'd19)) begin
      $display("ERROR: tag 7 lookup gave hit %b ctx %0d itag %0d", lookup_hit, lookup_ctx, lookup_itag);
      errors++;
    end
    step();
    lookup_tag = 5'd9;
    #5;
    if (lookup_hit !== 1'b0) begin
      $display("ERROR: free tag 9 looked up as allocated");
      errors++;
    end
    step();

    $display("tagmap: SDB split of tags of two contexts, lookup masked while it runs, freed at its last context");
    lookup_tag = 5'd5;
    split(32'h0000_00A4, 1'b1);
    #5;
    if (lookup_hit !== 1'b0 || tag_free[5] !== 1'b0) begin
      $display("ERROR: tag 5 looked up as allocated, or freed, while its split runs");
      errors++;
    end
    repeat (2) step();
    #5;
    if (split_done !== 1'b1 || tag_free[2] !== 1'b1 || tag_free[5] !== 1'b1 || tag_free[7] !== 1'b1
        || tag_free[6] !== 1'b0) begin
      $display("ERROR: split_done of two owners not three cycles after the request, or tags 2, 5 and 7 not freed before it");
      errors++;
    end
    expect_piece(1, 32'h0000_0040, 1);
    expect_piece(2, 32'h0008_0008, 2);
    expect_piece(0, 32'h0000_0000, 0);
    settle();

    $display("tagmap: a second SDB naming a tag that a waiting split frees flags it unallocated");
    allocate(2, 1, 4);
    allocate(5, 3, 9);
    split(32'h0000_0024, 1'b1);
    split(32'h0000_0004, 1'b1);
    split(32'hFFFF_FFFF, 1'b0, 2'd2);
    settle();

    $display("tagmap: abort split frees nothing, unallocated bit flagged on a release, marks returned");
    split(32'hFFFF_FFFF, 1'b0, 2'd1);
    split(32'h8000_0001, 1'b1);
    split(32'hFFFF_FFFF, 1'b0, 2'd2);
    settle();

    $display("tagmap: one-owner SDB ends two cycles after its request, as in release 1.0");
    allocate(0, 1, 17);
    allocate(16, 1, 18);
    split(32'h0001_0001, 1'b1);
    step();
    #5;
    if (split_done !== 1'b1) begin
      $display("ERROR: split_done of one owner not two cycles after the request");
      errors++;
    end
    expect_piece(1, 32'h0006_0000, 2);
    settle();

    $display("tagmap: abort then three completions back to back, free_all at the abort's split_done");
    for (int tag = 8; tag < 32; tag++) begin
      allocate(tag, (tag * 7) % 4, (tag * 13) % 32);
    end
    split(32'h0000_0F00, 1'b1);
    split(32'hFFFF_FFFF, 1'b0, 2'd2);
    split(32'h00FF_F000, 1'b1);
    split(32'hFF00_0000, 1'b1);
    idle();
    while (!(split_done === 1'b1 && split_done_mark === 2'd2)) begin
      step();
    end
    free_all = 1'b1;
    step();
    idle();
    settle();

    $display("tagmap: random allocations, splits, lookups and free_all");
    for (int n = 0; n < 20000; n++) begin
      logic [31:0] free_now;
      idle();
      for (int tag = 0; tag < 32; tag++) begin
        free_now[tag] = ~model_valid[tag];
      end
      lookup_tag = 5'($urandom_range(0, 31));
      if ($urandom_range(0, 2) == 0 && requests.size() < SDB_QUEUE_DEPTH) begin
        split_valid = 1'b1;
        split_release = $urandom_range(0, 3) != 0;
        split_mark = split_release ? 2'd0 : 2'($urandom_range(0, 2));
        split_mask = $urandom() & $urandom();
        if ($urandom_range(0, 3) != 0) begin
          split_mask = split_mask & ~free_now;
        end
      end
      if ($urandom_range(0, 1) == 0 && free_now != 0) begin
        int tag;
        do begin
          tag = $urandom_range(0, 31);
        end while (!free_now[tag]);
        alloc_valid = 1'b1;
        alloc_tag = 5'(tag);
        alloc_ctx = 3'($urandom_range(0, NUM_CONTEXTS - 1));
        alloc_itag = 5'($urandom_range(0, 31));
      end
      if (split_done === 1'b1 && split_done_mark === 2'd2) begin
        alloc_valid = 1'b0;
        free_all = 1'b1;
      end
      step();
    end
    settle();

    $display("tagmap: %0d splits checked", splits_checked);
    if (errors == 0) begin
      $display("UNIT PASS tag map");
    end else begin
      $display("UNIT FAIL tag map: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("UNIT FAIL tag map: watchdog");
    $finish;
  end

endmodule
