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
  logic                       split_done;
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
    .split_done        (split_done),
    .split_vector      (split_vector),
    .split_count       (split_count),
    .split_freed       (split_freed),
    .split_unallocated (split_unallocated)
  );

  // reference table
  logic       model_valid [32];
  logic [2:0] model_ctx [32];
  logic [4:0] model_itag [32];

  // expected splits, in order
  typedef struct {
    logic [NUM_CONTEXTS*32-1:0] vector;
    logic [NUM_CONTEXTS*4-1:0]  count;
    logic                       freed;
    logic                       unallocated;
  } split_t;

  split_t expected_splits[$];
  int     errors = 0;
  int     splits_checked = 0;
  int     cycle = 0;

  function automatic split_t model_split(logic [31:0] mask, logic release_tags);
    split_t result;
    result.vector = '0;
    result.count = '0;
    result.freed = release_tags;
    result.unallocated = 1'b0;
    for (int tag = 0; tag < 32; tag++) begin
      if (mask[tag] && model_valid[tag]) begin
        result.vector[int'(model_ctx[tag])*32 + int'(model_itag[tag])] = 1'b1;
        if (release_tags) begin
          result.count[int'(model_ctx[tag])*4 +: 4] = result.count[int'(model_ctx[tag])*4 +: 4] + 4'd1;
        end
      end else if (mask[tag] && release_tags) begin
        result.unallocated = 1'b1;
      end
    end
    return result;
  endfunction

  // Apply one edge's inputs to the model, in the order the table does:
  // free_all, then the issue, then the SDB frees.
  task automatic model_edge();
    split_t expected;
    if (split_valid) begin
      expected = model_split(split_mask, split_release);
      expected_splits.push_back(expected);
    end
    for (int tag = 0; tag < 32; tag++) begin
      if (free_all) begin
        model_valid[tag] = 1'b0;
      end else if (alloc_valid && alloc_tag == 5'(tag)) begin
        model_valid[tag] = 1'b1;
        model_ctx[tag] = alloc_ctx;
        model_itag[tag] = alloc_itag;
      end else if (split_valid && split_release && split_mask[tag]) begin
        model_valid[tag] = 1'b0;
      end
    end
  endtask

  // checks before each edge
  task automatic check_state();
    logic [31:0] free_expected;
    int          count_expected;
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
    if (lookup_hit !== model_valid[lookup_tag]
        || (model_valid[lookup_tag] && (lookup_ctx !== model_ctx[lookup_tag] || lookup_itag !== model_itag[lookup_tag]))) begin
      $display("ERROR: cycle %0d lookup of tag %0d gave hit %b ctx %0d itag %0d", cycle, lookup_tag, lookup_hit,
               lookup_ctx, lookup_itag);
      errors++;
    end
    if (split_done) begin
      split_t expected;
      if (expected_splits.size() == 0) begin
        $display("ERROR: cycle %0d split_done with no split requested", cycle);
        errors++;
      end else begin
        expected = expected_splits.pop_front();
        splits_checked++;
        if (split_vector !== expected.vector || split_count !== expected.count
            || split_freed !== expected.freed || split_unallocated !== expected.unallocated) begin
          $display("ERROR: cycle %0d split %h count %h freed %b unalloc %b, expected %h %h %b %b", cycle,
                   split_vector, split_count, split_freed, split_unallocated, expected.vector, expected.count,
                   expected.freed, expected.unallocated);
          errors++;
        end
      end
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

  task automatic split(input logic [31:0] mask, input logic release_tags);
    idle();
    split_valid = 1'b1;
    split_mask = mask;
    split_release = release_tags;
    step();
    idle();
  endtask

  task automatic settle();
    idle();
    repeat (4) step();
    if (expected_splits.size() != 0) begin
      $display("ERROR: %0d splits never returned", expected_splits.size());
      errors++;
      expected_splits.delete();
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

    $display("tagmap: SDB split of tags of two contexts, freed at the split edge");
    split(32'h0000_00A4, 1'b1);
    if (tag_free[2] !== 1'b1 || tag_free[5] !== 1'b1 || tag_free[7] !== 1'b1 || tag_free[6] !== 1'b0) begin
      $display("ERROR: tags 2, 5 and 7 not freed at the split edge");
      errors++;
    end
    step();
    #5;
    if (split_done !== 1'b1) begin
      $display("ERROR: split_done not two cycles after the request");
      errors++;
    end
    expect_piece(1, 32'h0000_0040, 1);
    expect_piece(2, 32'h0008_0008, 2);
    expect_piece(0, 32'h0000_0000, 0);
    settle();

    $display("tagmap: the same-edge free and issue on tag 3");
    lookup_tag = 5'd3;
    idle();
    split_valid = 1'b1;
    split_mask = 32'h0000_0008;
    split_release = 1'b1;
    alloc_valid = 1'b1;
    alloc_tag = 5'd3;
    alloc_ctx = 3'd1;
    alloc_itag = 5'd30;
    step();
    idle();
    #5;
    if (!(tag_free[3] === 1'b0 && lookup_hit === 1'b1 && lookup_ctx === 3'd1 && lookup_itag === 5'd30)) begin
      $display("ERROR: the issue on tag 3 lost against the free at the same edge");
      errors++;
    end
    step();
    #5;
    expect_piece(3, 32'h0000_0010, 1);
    expect_piece(1, 32'h0000_0000, 0);
    settle();

    $display("tagmap: abort split frees nothing, unallocated bit flagged on a release");
    split(32'hFFFF_FFFF, 1'b0);
    split(32'h8000_0001, 1'b1);
    settle();

    $display("tagmap: back-to-back splits and free_all");
    for (int tag = 8; tag < 32; tag++) begin
      allocate(tag, (tag * 7) % 4, (tag * 13) % 32);
    end
    split(32'h0000_FF00, 1'b0);
    split(32'h0000_0F00, 1'b1);
    split(32'h00FF_F000, 1'b1);
    idle();
    free_all = 1'b1;
    step();
    idle();
    settle();

    $display("tagmap: random allocations, frees, splits and lookups");
    for (int n = 0; n < 20000; n++) begin
      logic [31:0] free_now;
      idle();
      for (int tag = 0; tag < 32; tag++) begin
        free_now[tag] = ~model_valid[tag];
      end
      lookup_tag = 5'($urandom_range(0, 31));
      if ($urandom_range(0, 2) == 0) begin
        split_valid = 1'b1;
        split_release = $urandom_range(0, 3) != 0;
        split_mask = $urandom() & $urandom();
        if ($urandom_range(0, 3) != 0) begin
          split_mask = split_mask & ~free_now;
        end
      end
      if ($urandom_range(0, 1) == 0) begin
        logic [31:0] choice;
        choice = free_now | (split_valid && split_release ? split_mask : 32'd0);
        if (choice != 0) begin
          int tag;
          do begin
            tag = $urandom_range(0, 31);
          end while (!choice[tag]);
          alloc_valid = 1'b1;
          alloc_tag = 5'(tag);
          alloc_ctx = 3'($urandom_range(0, NUM_CONTEXTS - 1));
          alloc_itag = 5'($urandom_range(0, 31));
        end
      end
      if (!alloc_valid && $urandom_range(0, 499) == 0) begin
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
