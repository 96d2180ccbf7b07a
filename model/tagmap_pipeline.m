-- Tag map pipeline with the split engine, cycle by cycle

const
  NUM_CTX: 2;
  NUM_DTAG: 2;
  NUM_ITAG: 2;

  -- The design's queue holds four requests. The model's ready rule lets
  -- the drive start a frame only while the queue has room for every SDB
  -- in the input and dword 1 registers and one more, so the queue fills
  -- to this depth and no further. With two drive tags at most two
  -- releases hold tags at once, so two places behind the running split
  -- already take a release behind a release and an answer behind both.
  QUEUE_DEPTH: 2;

  -- Rules that this model showed wrong, 1 selects the old rule
  OLD_COUNT_PRIORITY: 0;
  OLD_FREE_WHILE_STALLED: 0;
  OLD_ISSUE_AT_CLEAR: 0;
  OLD_NO_LOOKUP_MASK: 0;
  OLD_CLEAR_WITH_WAITING: 0;
  OLD_FREE_AT_REQUEST: 0;
  OLD_HIT_ALLOCATED: 0;

type
  Ctx: 0..NUM_CTX - 1;
  DTag: 0..NUM_DTAG - 1;
  ITag: 0..NUM_ITAG - 1;
  Count: 0..NUM_DTAG;
  Slot: 0..QUEUE_DEPTH - 1;
  Fill: 0..QUEUE_DEPTH;

  Owner: record
    ctx: Ctx;
    itag: ITag;
  end;

  FrameType: enum { ACCEPT, DMA_SETUP, SDB };

  -- Frame in the input or dword 1 register. Dword 1 carries the tag or
  -- the SActive vector; truth holds the drive's owner of each tag at
  -- sending, undefined for a tag that the drive did not hold.
  Token: record
    valid: boolean;
    second: boolean;
    kind: FrameType;
    tag: DTag;
    bits: array [DTag] of boolean;
    truth: array [DTag] of Owner;
  end;

  -- Split request: an SDB's completion (release) or a serializer answer,
  -- with its hit mask and the owner that each hit must reach
  Request: record
    release: boolean;
    hit: array [DTag] of boolean;
    truth: array [DTag] of Owner;
    ahead: Fill;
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
  -- input register, dword 1 register beside the table, lookup register
  -- toward the drive-to-host buffer
  input_reg: Token;
  dword1_reg: Token;
  lookup_full: boolean;

  -- request queue, the engine with its context cycle and the counts it
  -- has formed, and the counts of the split_done cycle
  queue: array [Slot] of Request;
  fill: Fill;
  engine_busy: boolean;
  engine: Request;
  engine_ctx: Ctx;
  engine_count: array [Ctx] of Count;
  done_count: array [Ctx] of Count;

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

function held(r: Token; t: DTag): boolean;
begin
  return !isundefined(r.truth[t].ctx);
end;

function sdb_in(r: Token): boolean;
begin
  return r.valid & r.kind = SDB;
end;

-- completion in a register, not yet a request
function sdb_pending(t: DTag): boolean;
begin
  if sdb_in(input_reg) then
    if input_reg.bits[t] & held(input_reg, t) then return true; endif;
  endif;
  if sdb_in(dword1_reg) then
    if dword1_reg.bits[t] & held(dword1_reg, t) then return true; endif;
  endif;
  return false;
end;

-- tag in the hit mask of a waiting or running release
function release_pending(t: DTag): boolean;
begin
  if engine_busy then
    if engine.release & engine.hit[t] then return true; endif;
  endif;
  for s: Slot do
    if s < fill then
      if queue[s].release & queue[s].hit[t] then return true; endif;
    endif;
  endfor;
  return false;
end;

function room(): boolean;
var n: 0..QUEUE_DEPTH + 2;
begin
  n := fill;
  if sdb_in(input_reg) then n := n + 1; endif;
  if sdb_in(dword1_reg) then n := n + 1; endif;
  return n < QUEUE_DEPTH;
end;

-- A drive sends a DMA Setup for a tag that it holds, or, as a fault, for
-- one that it has completed while the port still holds that completion.
function setup_allowed(t: DTag): boolean;
begin
  return drive[t].state = T_HELD | (drive[t].state = T_EMPTY & tagmap[t].valid);
end;

-- the input register can take a new frame at this edge
function input_free(ready: boolean): boolean;
begin
  return !input_reg.valid
         | (input_reg.second & (!dword1_reg.valid | !lookup_full | ready));
end;

-- an SDB request enters from dword 1 at this edge
function sdb_leaves(ready: boolean): boolean;
begin
  return sdb_in(dword1_reg) & (!lookup_full | ready | OLD_FREE_WHILE_STALLED = 1);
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

function bit_of(mask: 0..3; t: DTag): boolean;
begin
  return (t = 0 & mask % 2 = 1) | (t = 1 & mask / 2 = 1);
end;

startstate
begin
  empty(input_reg);
  empty(dword1_reg);
  lookup_full := false;
  undefine queue;
  fill := 0;
  engine_busy := false;
  undefine engine;
  engine_ctx := 0;
  for c: Ctx do
    engine_count[c] := 0;
    done_count[c] := 0;
    active[c] := 0;
  endfor;
  for t: DTag do
    tagmap[t].valid := false;
    undefine tagmap[t].owner;
    drive[t].state := T_EMPTY;
    undefine drive[t].owner;
  endfor;
  in_flight := false;
end;

-- One core cycle. The parameters are this cycle's inputs: the frame that
-- the drive starts (0 none, 1 acceptance, 2 and 3 DMA Setup of tag 0 or
-- 1, 4 to 6 SDB of mask 1 to 3), the buffer's ready, a command for
-- context c with initiator tag i (0 none, 1 to 4), the acknowledge of a
-- serializer answer that names the tags of answer, and a clear of every
-- tag (end of NCQ error recovery or of a drive reset).
ruleset frame: 0..6; ready: boolean; command: 0..4; answer: 0..3;
        clear_all: boolean do
  alias tag: frame % 2 do
  alias mask: (frame + 1) % 4 do
  alias issue: command != 0 do
  alias c: (command + 3) / 2 % 2 do
  alias i: (command + 1) % 2 do
  rule "core cycle"
    (frame = 1 -> exists t: DTag do drive[t].state = T_NEW endexists)
    & ((frame = 2 | frame = 3) -> setup_allowed(tag))
    & (frame >= 4 -> forall t: DTag do bit_of(mask, t) -> drive[t].state = T_HELD endforall)
    & (frame != 0 -> room() & input_free(ready) & !clear_all)
    & (!lookup_full -> ready)
    & (issue -> !in_flight & !itag_held(c, i)
                & exists t: DTag do !tagmap[t].valid endexists)
    & (issue & clear_all -> OLD_ISSUE_AT_CLEAR = 1)
    & (answer != 0 -> room() & !clear_all & !sdb_leaves(ready))
  ==>
  var lookup_moves: boolean;
  var dword1_moves: boolean;
  var input_moves: boolean;
  var next_dword1: Token;
  var next_input: Token;
  var masked: array [DTag] of boolean;
  var request: Request;
  var requested: boolean;
  var last: boolean;
  var hit: boolean;
  var freed: array [DTag] of boolean;
  var freed_count: array [Ctx] of Count;
  var counts: array [Ctx] of Count;
  var free_tag: DTag;
  var found: boolean;
  begin
    for t: DTag do
      freed[t] := false;
      masked[t] := release_pending(t);
    endfor;
    for x: Ctx do
      freed_count[x] := done_count[x];
      counts[x] := engine_count[x];
    endfor;

    -- Decide which registers move: a register moves when the next one
    -- is empty or moves too; ready back-pressure is the only stall.
    lookup_moves := lookup_full & ready;
    dword1_moves := dword1_reg.valid & (!lookup_full | lookup_moves);
    input_moves := input_reg.valid & (!input_reg.second | !dword1_reg.valid | dword1_moves);

    -- Run the engine's context cycle on the live table
    last := false;
    if engine_busy then
      for t: DTag do
        if engine.hit[t] then
          assert tagmap[t].valid "split reads a freed tag map entry";
          if tagmap[t].owner.ctx = engine_ctx | engine.truth[t].ctx = engine_ctx then
            assert tagmap[t].owner = engine.truth[t]
              "completion reaches an initiator that does not own the tag";
            if engine.release then
              counts[engine_ctx] := counts[engine_ctx] + 1;
            endif;
          endif;
        endif;
      endfor;
      last := engine_ctx = NUM_CTX - 1;
    endif;

    -- Free the hit mask at the edge of the last context cycle
    if last & engine.release & OLD_FREE_AT_REQUEST = 0 then
      for t: DTag do
        if engine.hit[t] then
          assert drive[t].state = T_EMPTY "tag freed while a newer command holds it";
          freed[t] := true;
        endif;
      endfor;
    endif;

    -- Look up the DMA Setup, masking the tags of waiting releases
    if dword1_moves then
      switch dword1_reg.kind
      case ACCEPT:
        in_flight := false;
      case DMA_SETUP:
        hit := tagmap[dword1_reg.tag].valid
               & (OLD_NO_LOOKUP_MASK = 1 | !masked[dword1_reg.tag]);
        if held(dword1_reg, dword1_reg.tag) then
          assert hit "DMA Setup for an unallocated tag";
          assert tagmap[dword1_reg.tag].owner = dword1_reg.truth[dword1_reg.tag]
            "stale tag map entry";
        else
          assert !(hit & masked[dword1_reg.tag]) "DMA Setup for a completed tag finds an owner";
        endif;
      else
      endswitch;
    endif;

    -- Form the request and fix its hit mask. An SDB whose dword 1 leaves
    -- at a clear's edge still asks for its split, which the clear empties.
    requested := false;
    undefine request;
    if sdb_in(dword1_reg) & (dword1_moves | OLD_FREE_WHILE_STALLED = 1) then
      requested := true;
      request.release := true;
      for t: DTag do
        hit := dword1_reg.bits[t] & tagmap[t].valid
               & (OLD_HIT_ALLOCATED = 1 | !masked[t]);
        if dword1_reg.bits[t] then
          assert hit "SDB bit for an unallocated tag";
        endif;
        request.hit[t] := hit;
        if hit then request.truth[t] := dword1_reg.truth[t]; endif;
      endfor;
    elsif answer != 0 then
      requested := true;
      request.release := false;
      for t: DTag do
        hit := bit_of(answer, t) & tagmap[t].valid
               & (OLD_HIT_ALLOCATED = 1 | !masked[t]);
        request.hit[t] := hit;
        if hit then request.truth[t] := tagmap[t].owner; endif;
      endfor;
    endif;
    if requested & request.release & OLD_FREE_AT_REQUEST = 1 then
      for t: DTag do
        if request.hit[t] then
          freed[t] := true;
          freed_count[tagmap[t].owner.ctx] := freed_count[tagmap[t].owner.ctx] + 1;
        endif;
      endfor;
    endif;

    -- Hand the counts to split_done and take the oldest request
    for x: Ctx do done_count[x] := 0; endfor;
    if last & OLD_FREE_AT_REQUEST = 0 then
      for x: Ctx do done_count[x] := counts[x]; endfor;
    endif;
    if requested then
      request.ahead := fill;
    endif;
    if engine_busy & !last then
      engine_ctx := engine_ctx + 1;
      for x: Ctx do engine_count[x] := counts[x]; endfor;
    else
      undefine engine;
      engine_busy := false;
      engine_ctx := 0;
      for x: Ctx do engine_count[x] := 0; endfor;
      if fill > 0 then
        engine := queue[0];
        engine_busy := true;
        for s: Slot do
          if s + 1 < fill then
            queue[s] := queue[s + 1];
            queue[s].ahead := queue[s].ahead - 1;
          endif;
        endfor;
        undefine queue[fill - 1];
        fill := fill - 1;
        if requested then request.ahead := request.ahead - 1; endif;
      elsif requested then
        engine := request;
        engine_busy := true;
        requested := false;
      endif;
      if engine_busy then
        assert engine.ahead = 0 "split out of request order";
      endif;
    endif;
    if requested then
      assert fill < QUEUE_DEPTH "request queue overflow";
      queue[fill] := request;
      fill := fill + 1;
    endif;

    -- Register dword 1 beside the table; dword 0 goes to the buffer
    empty(next_dword1);
    if input_moves & input_reg.second then
      next_dword1 := input_reg;
    elsif dword1_reg.valid & !dword1_moves then
      next_dword1 := dword1_reg;
    endif;
    lookup_full := dword1_moves | (lookup_full & !lookup_moves);

    -- Input register: dword 0, then dword 1 of the frame
    empty(next_input);
    if input_reg.valid & !input_moves then
      next_input := input_reg;
    elsif input_reg.valid & !input_reg.second then
      next_input := input_reg;
      next_input.second := true;
    elsif frame != 0 then
      next_input.valid := true;
      next_input.second := false;
      for t: DTag do next_input.bits[t] := false; endfor;
      switch frame
      case 1:
        next_input.kind := ACCEPT;
        for t: DTag do
          if drive[t].state = T_NEW then drive[t].state := T_HELD; endif;
        endfor;
      case 2, 3:
        next_input.kind := DMA_SETUP;
        next_input.tag := tag;
        if drive[tag].state = T_HELD then
          next_input.truth[tag] := drive[tag].owner;
        endif;
      else
        next_input.kind := SDB;
        for t: DTag do
          if bit_of(mask, t) then
            next_input.bits[t] := true;
            next_input.truth[t] := drive[t].owner;
            drive[t].state := T_EMPTY;
            undefine drive[t].owner;
          endif;
        endfor;
      endswitch;
    endif;

    -- Issue on the lowest tag that is free before this edge
    found := false;
    if issue then
      for t: DTag do
        if !found & !tagmap[t].valid then
          free_tag := t;
          found := true;
        endif;
      endfor;
    endif;

    -- Apply the frees, the issue and the counts at the edge
    for t: DTag do
      if freed[t] then
        tagmap[t].valid := false;
        undefine tagmap[t].owner;
      endif;
    endfor;
    if found then
      tagmap[free_tag].valid := true;
      tagmap[free_tag].owner.ctx := c;
      tagmap[free_tag].owner.itag := i;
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

    -- Clear every tag: the drive is reset or has aborted its queue, and
    -- the frames not yet looked up are consumed. Every split that waits or
    -- runs loses its hit mask, and the counts not yet handed over are
    -- dropped, since the clear answers for them.
    if clear_all then
      if OLD_CLEAR_WITH_WAITING = 0 then
        for t: DTag do
          if engine_busy then engine.hit[t] := false; endif;
          for s: Slot do
            if s < fill then queue[s].hit[t] := false; endif;
          endfor;
        endfor;
        for x: Ctx do
          engine_count[x] := 0;
          done_count[x] := 0;
        endfor;
      endif;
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

    dword1_reg := next_dword1;
    input_reg := next_input;
  endrule; endalias; endalias; endalias; endalias; endalias;
endruleset;

invariant "active count matches the tag map"
  forall c: Ctx do active[c] = entry_count(c) + done_count[c] endforall;

invariant "every tag at the drive is allocated"
  forall t: DTag do drive[t].state != T_EMPTY -> tagmap[t].valid endforall;

invariant "every allocated tag is at the drive or completing"
  forall t: DTag do
    tagmap[t].valid -> drive[t].state != T_EMPTY | sdb_pending(t) | release_pending(t)
  endforall;

invariant "one command in flight at most"
  (exists t: DTag do drive[t].state = T_NEW endexists) -> in_flight;

-- Nothing may hold a split for ever: from every state the queue and the
-- engine can become empty.
liveness "every split ends"
  fill = 0 & !engine_busy;
