-- Tag map pipeline, cycle by cycle

const
  NUM_CTX: 2;
  NUM_DTAG: 2;
  NUM_ITAG: 2;

  -- Rules that this model showed wrong, 1 selects the old rule
  OLD_SPLIT_REREAD: 0;
  OLD_CLEAR_WINS: 0;
  OLD_COUNT_PRIORITY: 0;
  OLD_FREE_WHILE_STALLED: 0;
  OLD_ISSUE_AT_CLEAR: 0;

type
  Ctx: 0..NUM_CTX - 1;
  DTag: 0..NUM_DTAG - 1;
  ITag: 0..NUM_ITAG - 1;
  Count: 0..NUM_DTAG;

  Owner: record
    ctx: Ctx;
    itag: ITag;
  end;

  FrameType: enum { ACCEPT, DMA_SETUP, SDB };

  -- Frame moving through the registers: dword 1 carries the tag or the
  -- SActive vector, truth holds the drive's owner of each tag at sending.
  Token: record
    valid: boolean;
    second: boolean;
    kind: FrameType;
    tag: DTag;
    bits: array [DTag] of boolean;
    truth: array [DTag] of Owner;
    owners: array [DTag] of Owner;
  end;

  MapEntry: record
    valid: boolean;
    owner: Owner;
  end;

  TagState: enum { T_EMPTY, T_NEW, T_HELD };
  DriveTag: record
    state: TagState;
    owner: Owner;
  end;

var
  -- input register, dword 1 register beside the table, lookup result,
  -- SDB split result toward the drive-to-host buffer
  input_reg: Token;
  dword1_reg: Token;
  lookup_reg: Token;
  split_reg: Token;

  tagmap: array [DTag] of MapEntry;
  active: array [Ctx] of Count;
  in_flight: boolean;

  drive: array [DTag] of DriveTag;

procedure empty(var r: Token);
begin
  undefine r;
  r.valid := false;
end;

function entry_count(c: Ctx): Count;
var n: Count;
begin
  n := 0;
  for t: DTag do
    if tagmap[t].valid then
      if tagmap[t].owner.ctx = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function sdb_pending(t: DTag): boolean;
begin
  if input_reg.valid & input_reg.kind = SDB then
    if input_reg.bits[t] then return true; endif;
  endif;
  if dword1_reg.valid & dword1_reg.kind = SDB then
    if dword1_reg.bits[t] then return true; endif;
  endif;
  return false;
end;

function itag_held(c: Ctx; i: ITag): boolean;
begin
  for t: DTag do
    if tagmap[t].valid then
      if tagmap[t].owner.ctx = c & tagmap[t].owner.itag = i then return true; endif;
    endif;
  endfor;
  return false;
end;

startstate
begin
  empty(input_reg);
  empty(dword1_reg);
  empty(lookup_reg);
  empty(split_reg);
  for t: DTag do
    tagmap[t].valid := false;
    undefine tagmap[t].owner;
    drive[t].state := T_EMPTY;
    undefine drive[t].owner;
  endfor;
  for c: Ctx do active[c] := 0; endfor;
  in_flight := false;
end;

-- One core cycle. The parameters are this cycle's inputs: what the drive
-- starts (0 nothing, 1 acceptance, 2 DMA Setup of tag, 3 SDB of mask),
-- the buffer's ready, a command for context c with initiator tag i, and a
-- clear of every tag (NCQ error recovery or drive reset).
ruleset start: 0..3; tag: DTag; mask: 1..3; ready: boolean;
        issue: boolean; c: Ctx; i: ITag; clear_all: boolean do
  rule "core cycle"
    -- drive sends only what it can
    (start = 1 -> exists t: DTag do drive[t].state = T_NEW endexists)
    & (start = 2 -> drive[tag].state = T_HELD)
    & (start = 3 -> forall t: DTag do (t = 0 & mask % 2 = 1) | (t = 1 & mask / 2 = 1) -> drive[t].state = T_HELD endforall)
    & (start != 2 -> tag = 0)
    & (start != 3 -> mask = 1)
    & (!issue -> c = 0 & i = 0)
    & (issue -> !in_flight & !itag_held(c, i) & active[c] < NUM_DTAG)
    & (issue & clear_all -> OLD_ISSUE_AT_CLEAR = 1)
  ==>
  var split_moves: boolean;
  var lookup_moves: boolean;
  var dword1_moves: boolean;
  var input_moves: boolean;
  var next_split: Token;
  var next_lookup: Token;
  var next_dword1: Token;
  var next_input: Token;
  var freed: array [DTag] of boolean;
  var freed_count: array [Ctx] of Count;
  var free_tag: DTag;
  var found: boolean;
  var sdb_bit: boolean;
  begin
    for t: DTag do freed[t] := false; endfor;
    for x: Ctx do freed_count[x] := 0; endfor;

    -- Decide which registers move: a register moves when the next one
    -- is empty or moves too; ready back-pressure is the only stall.
    split_moves := split_reg.valid & ready;
    lookup_moves := lookup_reg.valid & (!split_reg.valid | split_moves);
    dword1_moves := dword1_reg.valid & (!lookup_reg.valid | lookup_moves);
    input_moves := input_reg.valid & (!input_reg.second | !dword1_reg.valid | dword1_moves);

    -- Split the SDB, from the owners read in the lookup cycle
    empty(next_split);
    if lookup_moves then
      next_split := lookup_reg;
      if lookup_reg.kind = SDB then
        for t: DTag do
          if lookup_reg.bits[t] then
            if OLD_SPLIT_REREAD = 1 then
              if tagmap[t].valid then
                next_split.owners[t] := tagmap[t].owner;
              else
                undefine next_split.owners[t];
              endif;
            endif;
            assert !isundefined(next_split.owners[t].ctx)
              & next_split.owners[t] = lookup_reg.truth[t] "stale tag map entry";
          endif;
        endfor;
      endif;
    elsif split_reg.valid & !split_moves then
      next_split := split_reg;
    endif;

    -- Read the table, check the owner, free completed tags
    empty(next_lookup);
    if dword1_moves | (OLD_FREE_WHILE_STALLED = 1 & dword1_reg.valid) then
      switch dword1_reg.kind
      case ACCEPT:
        if dword1_moves then in_flight := false; endif;
      case DMA_SETUP:
        assert tagmap[dword1_reg.tag].valid "DMA Setup for an unallocated tag";
        assert tagmap[dword1_reg.tag].owner = dword1_reg.truth[dword1_reg.tag] "stale tag map entry";
      case SDB:
        for t: DTag do
          if dword1_reg.bits[t] then
            assert tagmap[t].valid "SDB bit for an unallocated tag";
            assert tagmap[t].owner = dword1_reg.truth[t] "stale tag map entry";
            freed[t] := true;
            freed_count[tagmap[t].owner.ctx] := freed_count[tagmap[t].owner.ctx] + 1;
          endif;
        endfor;
      endswitch;
    endif;
    if dword1_moves then
      next_lookup := dword1_reg;
      for t: DTag do
        if dword1_reg.kind = SDB & dword1_reg.bits[t] then
          next_lookup.owners[t] := tagmap[t].owner;
        endif;
      endfor;
      if dword1_reg.kind = DMA_SETUP then
        next_lookup.owners[dword1_reg.tag] := tagmap[dword1_reg.tag].owner;
      endif;
    elsif lookup_reg.valid & !lookup_moves then
      next_lookup := lookup_reg;
    endif;

    -- Register dword 1 beside the table; dword 0 goes to the hold register
    empty(next_dword1);
    if input_moves & input_reg.second then
      next_dword1 := input_reg;
    elsif dword1_reg.valid & !dword1_moves then
      next_dword1 := dword1_reg;
    endif;

    -- Input register: dword 0, then dword 1 of the frame
    empty(next_input);
    if input_reg.valid & !input_moves then
      next_input := input_reg;
    elsif input_reg.valid & !input_reg.second then
      next_input := input_reg;
      next_input.second := true;
    elsif start != 0 then
      next_input.valid := true;
      next_input.second := false;
      for t: DTag do next_input.bits[t] := false; endfor;
      switch start
      case 1:
        next_input.kind := ACCEPT;
        for t: DTag do
          if drive[t].state = T_NEW then drive[t].state := T_HELD; endif;
        endfor;
      case 2:
        next_input.kind := DMA_SETUP;
        next_input.tag := tag;
        next_input.truth[tag] := drive[tag].owner;
      case 3:
        next_input.kind := SDB;
        for t: DTag do
          sdb_bit := (t = 0 & mask % 2 = 1) | (t = 1 & mask / 2 = 1);
          if sdb_bit then
            next_input.bits[t] := true;
            next_input.truth[t] := drive[t].owner;
            drive[t].state := T_EMPTY;
            undefine drive[t].owner;
          endif;
        endfor;
      endswitch;
    endif;

    -- Issue: the lowest tag that is free, or freed at this edge
    found := false;
    if issue then
      for t: DTag do
        if !found & (!tagmap[t].valid | freed[t]) then
          free_tag := t;
          found := true;
        endif;
      endfor;
    endif;

    -- Apply the frees and the issue at the edge
    for t: DTag do
      if freed[t] then
        tagmap[t].valid := false;
        undefine tagmap[t].owner;
      endif;
    endfor;
    if found then
      assert !tagmap[free_tag].valid "tag allocated twice";
      if OLD_CLEAR_WINS = 0 | !freed[free_tag] then
        tagmap[free_tag].valid := true;
        tagmap[free_tag].owner.ctx := c;
        tagmap[free_tag].owner.itag := i;
      endif;
      in_flight := true;
    endif;
    for x: Ctx do
      if OLD_COUNT_PRIORITY = 1 & freed_count[x] > 0 then
        active[x] := active[x] - freed_count[x];
      else
        assert active[x] + (found & c = x ? 1 : 0) >= freed_count[x] "active count underflow";
        active[x] := active[x] + (found & c = x ? 1 : 0) - freed_count[x];
      endif;
    endfor;

    -- Clear every tag: the drive is reset and the frames not yet looked
    -- up are consumed while its signature is awaited.
    if clear_all then
      for t: DTag do
        tagmap[t].valid := false;
        undefine tagmap[t].owner;
        drive[t].state := T_EMPTY;
        undefine drive[t].owner;
      endfor;
      for x: Ctx do active[x] := 0; endfor;
      empty(next_input);
      empty(next_dword1);
      in_flight := false;
    endif;

    -- The drive takes the command at once, the fastest it can answer
    if found then
      assert drive[free_tag].state = T_EMPTY "command on a live drive tag";
      drive[free_tag].state := T_NEW;
      drive[free_tag].owner.ctx := c;
      drive[free_tag].owner.itag := i;
    endif;

    split_reg := next_split;
    lookup_reg := next_lookup;
    dword1_reg := next_dword1;
    input_reg := next_input;
  endrule;
endruleset;

invariant "active count matches the tag map"
  forall c: Ctx do active[c] = entry_count(c) endforall;

invariant "every tag at the drive is allocated"
  forall t: DTag do drive[t].state != T_EMPTY -> tagmap[t].valid endforall;

invariant "every allocated tag is at the drive or completing"
  forall t: DTag do
    tagmap[t].valid -> drive[t].state != T_EMPTY | sdb_pending(t)
  endforall;

invariant "one command in flight at most"
  (exists t: DTag do drive[t].state = T_NEW endexists) -> in_flight;
