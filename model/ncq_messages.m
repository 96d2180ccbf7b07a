-- NCQ tag protocol of one port

const
  NUM_INIT: 2;
  NUM_CTX: 2;
  NUM_DTAG: 2;
  NUM_ITAG: 2;
  -- Context 0 holds two commands, so that one can wait in its queue while
  -- another is active at the drive. Context 1 holds one.
  DEPTH: 2;
  REJECT_SLOTS: 2;
  H2D_SLOTS: 1;

  -- The drive sends only while fewer than D2H_LIMIT frames wait, and the
  -- buffer keeps room for the answers that the port itself adds.
  D2H_LIMIT: 2;
  D2H_SLOTS: D2H_LIMIT + NUM_CTX + 2;

  -- A release or a reset can rescue a hung port, so together they are
  -- counted, and a hang must show once the budget is spent.
  RESCUES: 1;
  MAX_EPOCH: RESCUES;

  -- Rules removed by the design review, 1 selects the old rule
  OLD_DR1: 0;
  OLD_DR5: 0;
  OLD_DR6: 0;
  OLD_DR7_RELEASE: 0;
  OLD_DR7_RESET: 0;

  -- Rules of the first interface text that this model showed wrong
  OLD_FREE_WITH_FRAMES: 0;
  OLD_RESET_NONQUEUED: 0;
  OLD_REJECT_RELEASE: 0;
  OLD_H2D_DATA: 0;
  OLD_ISSUE_IN_WRITE: 0;
  OLD_RELEASE_WRITE: 0;

  -- Rules of the first interface text, replaced since
  OLD_CLEANUP_SDB: 0;
  OLD_RELEASE_KEEPS_FRAMES: 0;
  OLD_ERROR_KEEPS_QUEUE: 0;

  -- Rules of the plan's second reading
  OLD_RELEASE_KEEPS_SHOWN: 0;
  OLD_LOG_RELEASE: 0;
  OLD_LOG_OWNER_RELEASE: 0;
  OLD_UNPRESENTED_OPEN: 0;
  OLD_FLAGGED_COMMAND: 0;
  OLD_FLAGGED_DATA: 0;

type
  Init: scalarset(NUM_INIT);
  Ctx: 0..NUM_CTX - 1;
  DTag: 0..NUM_DTAG - 1;
  ITag: scalarset(NUM_ITAG);
  Epoch: 0..MAX_EPOCH;
  -- LOG is READ LOG EXT of page 10h, which the port answers itself
  Kind: enum { READ, WRITE, NONQUEUED, LOG };

  -- Truth that travels with a command and every frame it causes
  Ghost: record
    init: Init;
    itag: ITag;
    epoch: Epoch;
  end;

  SlotState: enum { IDLE, SENT, SETUP, DONE };
  Slot: record
    state: SlotState;
    kind: Kind;
  end;

  CtxState: enum { FREE, AFFILIATED, RELEASING };
  Entry: record
    kind: Kind;
    itag: ITag;
    ghost: Ghost;
    aborted: boolean;
  end;
  Context: record
    state: CtxState;
    addr: Init;
    queue: array [0..DEPTH - 1] of Entry;
    count: 0..DEPTH;
    active: 0..DEPTH;
  end;

  MapEntry: record
    valid: boolean;
    ctx: Ctx;
    itag: ITag;
    ghost: Ghost;
  end;

  FrameType: enum { REG_D2H, DMA_SETUP, DATA, SDB, PIO_SETUP };

  -- Frame in the drive-to-host buffer, owner resolved
  Frame: record
    kind: FrameType;
    owner: Ctx;
    resolved: boolean;
    itag: ITag;
    write: boolean;
    abort: boolean;
    ghost: Ghost;
    ghosts: array [ITag] of Ghost;
  end;

  -- Frame as the drive sends it. The log page is a Data FIS that names the
  -- failed tag, and the clean-up SDB has every SActive bit set.
  DriveFrame: record
    kind: FrameType;
    tag: DTag;
    write: boolean;
    err: boolean;
    ghost: Ghost;
    ghosts: array [DTag] of Ghost;
    log: boolean;
    nq: boolean;
    all: boolean;
  end;

  Reject: record
    init: Init;
    ctx: Ctx;
    itag: ITag;
    ghost: Ghost;
  end;

  -- Write Data FIS toward the drive. bad is the truth that the frame was
  -- corrupted on the SAS link, err is sataN_tx_err.
  HostData: record
    ghost: Ghost;
    bad: boolean;
    err: boolean;
  end;

  -- Frame shown on sasN_tx, with its address latched
  Shown: enum { TX_NONE, TX_FRAME, TX_REJECT, TX_LOG };

  -- Owner of the failed tag in the last recovery, for the log answers. The
  -- model keeps no tag in it, only the truth of whose command it names.
  LogOwner: record
    valid: boolean;
    ctx: Ctx;
    ghost: Ghost;
  end;

  DriveMode: enum { DRV_SIGNATURE, DRV_NORMAL, DRV_ERROR };
  TagState: enum { T_EMPTY, T_NEW, T_QUEUED, T_XFER, T_DONE };
  DriveTag: record
    state: TagState;
    kind: Kind;
    ghost: Ghost;
  end;

  Recovery: enum { REC_NONE, REC_SEND_LOG, REC_WAIT };

var
  -- initiators
  slot: array [Init] of array [ITag] of Slot;
  epoch: array [Init] of Epoch;
  lost: array [Init] of boolean;

  -- connection of the fabric, and the port's view of it
  link_open: boolean;
  link_init: Init;
  conn_open: boolean;
  conn_ctx: Ctx;

  -- port
  ctx: array [Ctx] of Context;
  stalled: boolean;
  stalled_entry: Entry;
  rejects: array [0..REJECT_SLOTS - 1] of Reject;
  reject_count: 0..REJECT_SLOTS;
  h2d: array [0..H2D_SLOTS - 1] of HostData;
  h2d_count: 0..H2D_SLOTS;
  d2h: array [0..D2H_SLOTS - 1] of Frame;
  d2h_count: 0..D2H_SLOTS;
  tx: Shown;
  tx_ctx: Ctx;
  tx_init: Init;
  log_wait: array [Ctx] of boolean;
  log_ghost: array [Ctx] of Ghost;
  log_owner: LogOwner;
  tagmap: array [DTag] of MapEntry;
  nq_active: boolean;
  nq_ctx: Ctx;
  nq_ghost: Ghost;
  in_flight: boolean;
  flight_ctx: Ctx;
  drive_ready: boolean;
  recovery: Recovery;
  log_received: boolean;
  cleanup_received: boolean;
  failed_valid: boolean;
  failed_tag: DTag;
  data_owner: Ctx;
  write_expected: array [Ctx] of boolean;
  write_phase: boolean;
  write_ctx: Ctx;

  -- drive
  drive_mode: DriveMode;
  drive_tag: array [DTag] of DriveTag;
  drive_nq: boolean;
  drive_nq_ghost: Ghost;
  drive_failed: DTag;
  drive_log: boolean;
  drive_cleanup: boolean;

  rescues_left: 0..RESCUES;

-- Helpers

function allocated_count(): 0..NUM_DTAG;
var n: 0..NUM_DTAG;
begin
  n := 0;
  for d: DTag do
    if tagmap[d].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function buffered(c: Ctx): 0..D2H_SLOTS;
var n: 0..D2H_SLOTS;
begin
  n := 0;
  for k: 0..D2H_SLOTS - 1 do
    if k < d2h_count then
      if d2h[k].resolved then
        if d2h[k].owner = c then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function has_bit(mask: 0..3; d: DTag): boolean;
begin
  return (d = 0 & mask % 2 = 1) | (d = 1 & mask / 2 = 1);
end;

function has_ghosts(f: Frame): boolean;
begin
  return exists t: ITag do !isundefined(f.ghosts[t].init) endexists;
end;

-- The drive has one write data phase at a time, so only the last write
-- DMA Setup in the buffer can belong to the phase that is open.
function write_setups_buffered(): 0..D2H_SLOTS;
var n: 0..D2H_SLOTS;
begin
  n := 0;
  for k: 0..D2H_SLOTS - 1 do
    if k < d2h_count then
      if d2h[k].kind = DMA_SETUP & d2h[k].write then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function depth(c: Ctx): 1..DEPTH;
begin
  return c = 0 ? DEPTH : 1;
end;

-- An initiator that has left the fabric still holds its context until the
-- release.
function stranded(): boolean;
begin
  return exists c: Ctx do
    ctx[c].state = AFFILIATED & lost[ctx[c].addr]
  endexists;
end;

-- The port shows the next frame as soon as sasN_tx is free. A step that
-- leaves one frame ready shows it at its end, and when several are ready
-- every other rule waits until a show rule has chosen one.

function head_ready(): boolean;
begin
  if d2h_count = 0 then return false; endif;
  if d2h[0].resolved then return ctx[d2h[0].owner].state = AFFILIATED; endif;
  if isundefined(data_owner) then return false; endif;
  return ctx[data_owner].state = AFFILIATED;
end;

function log_ready(c: Ctx): boolean;
begin
  return log_wait[c] & ctx[c].state = AFFILIATED;
end;

function show_due(): boolean;
begin
  if tx != TX_NONE then return false; endif;
  return head_ready() | reject_count > 0 | exists c: Ctx do log_ready(c) endexists;
end;

procedure show(kind: Shown; c: Ctx; i: Init);
begin
  tx := kind;
  tx_ctx := c;
  tx_init := i;
end;

procedure show_drive_frame();
begin
  if !d2h[0].resolved then
    d2h[0].owner := data_owner;
    d2h[0].resolved := true;
  endif;
  show(TX_FRAME, d2h[0].owner, ctx[d2h[0].owner].addr);
end;

procedure show_single();
var ready: 0..NUM_CTX + 2;
begin
  if tx != TX_NONE then return; endif;
  ready := 0;
  if head_ready() then ready := ready + 1; endif;
  if reject_count > 0 then ready := ready + 1; endif;
  for c: Ctx do
    if log_ready(c) then ready := ready + 1; endif;
  endfor;
  if ready != 1 then return; endif;
  if head_ready() then
    show_drive_frame();
  elsif reject_count > 0 then
    show(TX_REJECT, rejects[0].ctx, rejects[0].init);
  else
    for c: Ctx do
      if log_ready(c) then show(TX_LOG, c, ctx[c].addr); endif;
    endfor;
  endif;
end;

function linked(i: Init): boolean;
begin
  if !link_open then return false; endif;
  return link_init = i;
end;

function drive_busy(): boolean;
begin
  for d: DTag do
    if drive_tag[d].state = T_NEW | drive_tag[d].state = T_XFER then return true; endif;
  endfor;
  return drive_nq | drive_log;
end;

function drive_has_queued(): boolean;
begin
  for d: DTag do
    if drive_tag[d].state != T_EMPTY then return true; endif;
  endfor;
  return false;
end;

procedure clear_frame(var df: DriveFrame);
begin
  undefine df;
  df.log := false;
  df.nq := false;
  df.all := false;
end;

procedure close_connection();
begin
  conn_open := false;
  undefine conn_ctx;
end;

procedure close_link();
begin
  link_open := false;
  undefine link_init;
end;

-- Open decision on a presented connection request
procedure open_request(i: Init);
var found: boolean;
begin
  close_connection();
  close_link();
  found := false;
  for c: Ctx do
    if !found & ctx[c].state = AFFILIATED & ctx[c].addr = i then
      conn_open := true;
      conn_ctx := c;
      found := true;
    endif;
  endfor;
  for c: Ctx do
    if !found & ctx[c].state = FREE then
      ctx[c].state := AFFILIATED;
      ctx[c].addr := i;
      conn_open := true;
      conn_ctx := c;
      found := true;
    endif;
  endfor;
  if found then
    link_open := true;
    link_init := i;
  endif;
end;

procedure withdraw();
begin
  tx := TX_NONE;
  undefine tx_ctx;
  undefine tx_init;
end;

procedure free_context(c: Ctx);
begin
  ctx[c].state := FREE;
  undefine ctx[c].addr;
  write_expected[c] := false;
  if !isundefined(data_owner) then
    if data_owner = c then undefine data_owner; endif;
  endif;
end;

-- A released context turns FREE after its last command and its last
-- buffered frame, so that a new owner of the context never gets them.
procedure settle(c: Ctx);
begin
  if ctx[c].state = RELEASING & ctx[c].active = 0 then
    if OLD_FREE_WITH_FRAMES = 1 | OLD_RELEASE_KEEPS_FRAMES = 1 | buffered(c) = 0 then
      free_context(c);
    endif;
  endif;
end;

procedure settle_all();
begin
  for c: Ctx do settle(c); endfor;
end;

procedure push(f: Frame);
begin
  assert d2h_count < D2H_SLOTS "drive-to-host buffer overflow in the model";
  d2h[d2h_count] := f;
  d2h_count := d2h_count + 1;
end;

procedure pop();
begin
  for k: 0..D2H_SLOTS - 2 do
    if k + 1 < d2h_count then d2h[k] := d2h[k + 1]; endif;
  endfor;
  d2h_count := d2h_count - 1;
  undefine d2h[d2h_count];
end;

procedure push_simple(kind: FrameType; owner: Ctx; g: Ghost; abort: boolean);
var f: Frame;
begin
  undefine f;
  f.kind := kind;
  f.owner := owner;
  f.resolved := true;
  f.abort := abort;
  f.ghost := g;
  push(f);
end;

-- Abort SDB pieces for every allocated tag, in ascending context order. A
-- context that gets an SDB with ERR also loses its queued commands, and
-- their tags join its abort SDB.
procedure push_aborts(failed_valid: boolean; failed: DTag);
var f: Frame;
var any: boolean;
var hit: boolean;
begin
  for c: Ctx do
    undefine f;
    any := false;
    hit := false;
    for d: DTag do
      if tagmap[d].valid & tagmap[d].ctx = c then
        hit := true;
        if !(failed_valid & d = failed) then
          f.ghosts[tagmap[d].itag] := tagmap[d].ghost;
          any := true;
        endif;
      endif;
    endfor;

    -- Flush the queue. The initiator takes an SDB with ERR as the abort of
    -- all its queued commands, so the old rule marks those it keeps.
    if hit & ctx[c].state = AFFILIATED then
      for k: 0..DEPTH - 1 do
        if k < ctx[c].count then
          if OLD_ERROR_KEEPS_QUEUE = 1 then
            ctx[c].queue[k].aborted := true;
          elsif ctx[c].queue[k].kind != NONQUEUED then
            f.ghosts[ctx[c].queue[k].itag] := ctx[c].queue[k].ghost;
            any := true;
          endif;
        endif;
      endfor;
      if OLD_ERROR_KEEPS_QUEUE = 0 then
        for k: 0..DEPTH - 1 do undefine ctx[c].queue[k]; endfor;
        ctx[c].count := 0;
      endif;
    endif;

    if any & ctx[c].state = AFFILIATED then
      f.kind := SDB;
      f.owner := c;
      f.resolved := true;
      f.abort := true;
      push(f);
    endif;
  endfor;
end;

procedure clear_tags();
begin
  for d: DTag do
    tagmap[d].valid := false;
    undefine tagmap[d].ctx;
    undefine tagmap[d].itag;
    undefine tagmap[d].ghost;
  endfor;
  for c: Ctx do
    ctx[c].active := 0;
    write_expected[c] := false;
  endfor;
  write_phase := false;
  undefine write_ctx;
  nq_active := false;
  undefine nq_ctx;
  undefine nq_ghost;
  in_flight := false;
  undefine flight_ctx;
  undefine data_owner;
end;

procedure end_recovery();
begin
  recovery := REC_NONE;
  log_received := false;
  cleanup_received := false;
  failed_valid := false;
  undefine failed_tag;
end;

procedure reset_drive();
begin
  drive_mode := DRV_SIGNATURE;
  drive_log := false;
  drive_cleanup := false;
  for d: DTag do
    drive_tag[d].state := T_EMPTY;
    undefine drive_tag[d].kind;
    undefine drive_tag[d].ghost;
  endfor;
  drive_nq := false;
  undefine drive_nq_ghost;
  undefine drive_failed;
end;

procedure drive_reset();
begin
  push_aborts(false, 0);
  if nq_active & OLD_RESET_NONQUEUED = 0 then
    if ctx[nq_ctx].state = AFFILIATED then
      push_simple(REG_D2H, nq_ctx, nq_ghost, true);
    endif;
  endif;
  clear_tags();
  end_recovery();
  drive_ready := false;
  if OLD_H2D_DATA = 0 then
    for k: 0..H2D_SLOTS - 1 do undefine h2d[k]; endfor;
    h2d_count := 0;
  endif;
  settle_all();
  reset_drive();
end;

procedure clear_log_owner();
begin
  log_owner.valid := false;
  undefine log_owner.ctx;
  undefine log_owner.ghost;
end;

-- Only a release can make the record name a command of another
-- affiliation. A record that outlives the last release or reset of the run
-- can no longer be wrong under the rule in force, so the model forgets it
-- then, which keeps the states after recovery few. The old rule keeps it.
procedure spend_rescue();
begin
  rescues_left := rescues_left - 1;
  if rescues_left = 0 & OLD_LOG_OWNER_RELEASE = 0 then clear_log_owner(); endif;
end;

procedure start_recovery();
begin
  recovery := REC_SEND_LOG;
  clear_log_owner();
  in_flight := false;
  undefine flight_ctx;
end;

-- End of recovery: answer the initiators and free every tag
procedure finish_recovery();
var m: MapEntry;
var f: Frame;
begin
  if failed_valid then
    m := tagmap[failed_tag];
    if ctx[m.ctx].state = AFFILIATED then
      undefine f;
      f.kind := SDB;
      f.owner := m.ctx;
      f.resolved := true;
      f.abort := true;
      f.ghosts[m.itag] := m.ghost;
      push(f);
      -- a record that no release can follow is never wrong, so it is not kept
      if rescues_left > 0 then
        log_owner.valid := true;
        log_owner.ctx := m.ctx;
        log_owner.ghost.init := m.ghost.init;
        log_owner.ghost.epoch := m.ghost.epoch;
      endif;
    endif;
    push_aborts(true, failed_tag);
  else
    push_aborts(false, 0);
  endif;
  clear_tags();
  end_recovery();
  settle_all();
end;

-- Recovery ends once both the log page and the clean-up SDB are in. The old
-- rule drops the clean-up SDB during recovery and ends at the log page.
procedure recovery_frame(df: DriveFrame);
begin
  assert recovery = REC_WAIT "drive frame before READ LOG EXT";
  if df.kind = DATA & df.log then
    log_received := true;
    failed_valid := !df.nq & tagmap[df.tag].valid;
    if failed_valid then failed_tag := df.tag; endif;
    if cleanup_received | OLD_CLEANUP_SDB = 1 then finish_recovery(); endif;
  elsif df.kind = SDB & df.all & !df.err then
    if OLD_CLEANUP_SDB = 0 then
      cleanup_received := true;
      if log_received then finish_recovery(); endif;
    endif;
  else
    assert false "drive frame during recovery";
  endif;
end;

-- Drive sends a frame: classification at arrival

procedure arrive(df: DriveFrame);
var f: Frame;
var pieces: array [Ctx] of Frame;
var unallocated: boolean;
var m: MapEntry;
begin
  if !drive_ready then
    if df.kind = REG_D2H then drive_ready := true; endif;
    return;
  endif;
  if recovery != REC_NONE then
    recovery_frame(df);
    return;
  endif;

  undefine f;
  f.kind := df.kind;
  f.resolved := true;
  f.abort := false;
  f.ghost := df.ghost;

  switch df.kind
  case REG_D2H:
    if df.err & allocated_count() > 0 then
      start_recovery();
    elsif !in_flight then
      -- Only the old core reset rule leaves the drive answering commands
      -- that the port never issued; the port drops those answers.
      assert OLD_DR7_RESET = 1 "unexpected Register D2H";
    else
      f.owner := flight_ctx;
      push(f);
      if nq_active then
        nq_active := false;
        ctx[nq_ctx].active := ctx[nq_ctx].active - 1;
        settle(nq_ctx);
        undefine nq_ctx;
        undefine nq_ghost;
      endif;
      in_flight := false;
      undefine flight_ctx;
    endif;

  case SDB:
    unallocated := false;
    for c: Ctx do undefine pieces[c]; endfor;
    for d: DTag do
      if df.all | !isundefined(df.ghosts[d].init) then
        if tagmap[d].valid then
          assert !isundefined(df.ghosts[d].init) "SDB bit for a command that the drive did not finish";
          m := tagmap[d];
          pieces[m.ctx].ghosts[m.itag] := df.ghosts[d];
          tagmap[d].valid := false;
          undefine tagmap[d].ctx;
          undefine tagmap[d].itag;
          undefine tagmap[d].ghost;
          ctx[m.ctx].active := ctx[m.ctx].active - 1;
        else
          assert OLD_DR7_RESET = 1 "SDB bit for an unallocated tag";
          unallocated := true;
        endif;
      endif;
    endfor;
    for c: Ctx do
      if has_ghosts(pieces[c]) then
        pieces[c].kind := SDB;
        pieces[c].owner := c;
        pieces[c].resolved := true;
        pieces[c].abort := false;
        push(pieces[c]);
      endif;
    endfor;
    settle_all();
    if unallocated then
      drive_reset();
    elsif df.err then
      start_recovery();
    endif;

  case DMA_SETUP:
    if tagmap[df.tag].valid then
      m := tagmap[df.tag];
      f.owner := m.ctx;
      f.itag := m.itag;
      f.write := df.write;
      data_owner := m.ctx;
      if df.write then
        write_phase := true;
        write_ctx := m.ctx;
      endif;
      if df.write & ctx[m.ctx].state != AFFILIATED & OLD_RELEASE_WRITE = 0 then
        drive_reset();
      else
        push(f);
      endif;
    else
      drive_reset();
    endif;

  case DATA:
    if OLD_DR1 = 1 then
      f.resolved := false;
      push(f);
    elsif nq_active then
      f.owner := nq_ctx;
      push(f);
    elsif isundefined(data_owner) then
      assert OLD_DR7_RESET = 1 "Data with no data owner";
    else
      f.owner := data_owner;
      push(f);
    endif;
    if nq_active then
      nq_active := false;
      ctx[nq_ctx].active := ctx[nq_ctx].active - 1;
      settle(nq_ctx);
      undefine nq_ctx;
      undefine nq_ghost;
      in_flight := false;
      undefine flight_ctx;
    endif;

  case PIO_SETUP:
    if nq_active then
      f.owner := nq_ctx;
      data_owner := nq_ctx;
      push(f);
    else
      assert OLD_DR7_RESET = 1 "PIO Setup with no non-queued command";
    endif;
  endswitch;
end;

-- Initiator receives a frame

procedure check_owner(g: Ghost; i: Init);
begin
  assert g.init = i "ownership: frame of one initiator reaches another";
  assert g.epoch = epoch[i] "ownership: frame of a released command reaches its initiator";
end;

procedure deliver(f: Frame; i: Init);
var t: ITag;
begin
  switch f.kind
  case REG_D2H:
    check_owner(f.ghost, i);
    t := f.ghost.itag;
    if slot[i][t].kind = NONQUEUED then
      assert slot[i][t].state = SENT | (f.abort & slot[i][t].state = SETUP) "Register D2H for no open command";
      slot[i][t].state := IDLE;
      undefine slot[i][t].kind;
    else
      assert slot[i][t].state = SENT "acceptance for no open command";
    endif;

  case DMA_SETUP:
    check_owner(f.ghost, i);
    assert f.itag = f.ghost.itag "DMA Setup carries the wrong initiator tag";
    t := f.itag;
    assert slot[i][t].state = SENT "DMA Setup for no open command";
    assert (slot[i][t].kind = WRITE) = f.write "DMA Setup direction";
    slot[i][t].state := SETUP;

  case DATA:
    check_owner(f.ghost, i);
    t := f.ghost.itag;
    assert slot[i][t].state = SETUP "Data before its setup";
    assert slot[i][t].kind != WRITE "read data for a write";
    if slot[i][t].kind = READ then
      slot[i][t].state := DONE;
    else
      slot[i][t].state := IDLE;
      undefine slot[i][t].kind;
    endif;

  case PIO_SETUP:
    check_owner(f.ghost, i);
    t := f.ghost.itag;
    assert slot[i][t].state = SENT & slot[i][t].kind = NONQUEUED "PIO Setup for no open command";
    slot[i][t].state := SETUP;

  case SDB:
    for u: ITag do
      if !isundefined(f.ghosts[u].init) then
        check_owner(f.ghosts[u], i);
        assert f.ghosts[u].itag = u "SDB bit on the wrong initiator tag";
        assert slot[i][u].state != IDLE "completion of a tag that is not open";
        if !f.abort then
          assert slot[i][u].state = DONE "completion overtakes the data of its tag";
        endif;
        slot[i][u].state := IDLE;
        undefine slot[i][u].kind;
      endif;
    endfor;
  endswitch;
end;

procedure deliver_reject(r: Reject; i: Init);
begin
  check_owner(r.ghost, i);
  assert slot[i][r.itag].state = SENT "reject answer for no open command";
  slot[i][r.itag].state := IDLE;
  undefine slot[i][r.itag].kind;
end;

-- With NQ = 0 the answer names the initiator tag of the failed command,
-- which must be this initiator's own.
procedure deliver_log(g: Ghost; c: Ctx; i: Init);
var t: ITag;
begin
  check_owner(g, i);
  t := g.itag;
  assert slot[i][t].state = SENT & slot[i][t].kind = LOG "log answer for no open command";
  if log_owner.valid & log_owner.ctx = c then
    assert log_owner.ghost.init = i "ownership: log answer names another initiator's command";
    assert log_owner.ghost.epoch = epoch[i] "ownership: log answer names a released command";
  endif;
  slot[i][t].state := IDLE;
  undefine slot[i][t].kind;
end;

-- Drive receives a frame

procedure drive_command(d: DTag; e: Entry);
begin
  assert !e.aborted "aborted command reaches the drive";
  assert drive_mode = DRV_NORMAL "command while the drive is not ready";
  if e.kind != NONQUEUED then
    assert drive_tag[d].state = T_EMPTY "command on a live drive tag";
  endif;
  assert !drive_busy() "command while the drive answers another";
  if e.kind = NONQUEUED then
    assert !drive_has_queued() "non-queued command with queued commands active";
    drive_nq := true;
    drive_nq_ghost := e.ghost;
  else
    assert drive_tag[d].state = T_EMPTY "command on a live drive tag";
    drive_tag[d].state := T_NEW;
    drive_tag[d].kind := e.kind;
    drive_tag[d].ghost := e.ghost;
  endif;
end;

procedure drive_data(h: HostData);
var found: boolean;
begin
  assert !h.bad | h.err "corrupted write data reaches the drive as good";
  found := false;
  for d: DTag do
    if drive_tag[d].state = T_XFER then
      assert drive_tag[d].ghost = h.ghost "write data of another command";
      drive_tag[d].state := T_DONE;
      found := true;
    endif;
  endfor;
  assert found "write data that the drive does not expect";
end;

-- Release of a context

procedure discard_frames(c: Ctx; keep_head: boolean);
var n: 0..D2H_SLOTS;
begin
  n := 0;
  for k: 0..D2H_SLOTS - 1 do
    if k < d2h_count then
      if !(d2h[k].resolved & d2h[k].owner = c) | (k = 0 & keep_head) then
        if n < k then d2h[n] := d2h[k]; endif;
        n := n + 1;
      endif;
    endif;
  endfor;
  for k: 0..D2H_SLOTS - 1 do
    if k >= n then undefine d2h[k]; endif;
  endfor;
  d2h_count := n;
end;

procedure discard_rejects(c: Ctx; keep_head: boolean);
var n: 0..REJECT_SLOTS;
begin
  n := 0;
  for k: 0..REJECT_SLOTS - 1 do
    if k < reject_count then
      if rejects[k].ctx != c | (k = 0 & keep_head) then
        if n < k then rejects[n] := rejects[k]; endif;
        n := n + 1;
      endif;
    endif;
  endfor;
  for k: 0..REJECT_SLOTS - 1 do
    if k >= n then undefine rejects[k]; endif;
  endfor;
  reject_count := n;
end;

procedure discard_head_reject();
begin
  for k: 0..REJECT_SLOTS - 2 do
    if k + 1 < reject_count then rejects[k] := rejects[k + 1]; endif;
  endfor;
  reject_count := reject_count - 1;
  undefine rejects[reject_count];
end;

procedure release(c: Ctx);
var i: Init;
var keep: boolean;
begin
  i := ctx[c].addr;
  if conn_open then
    if conn_ctx = c then close_connection(); endif;
  endif;
  if linked(i) then close_link(); endif;
  for k: 0..DEPTH - 1 do undefine ctx[c].queue[k]; endfor;
  ctx[c].count := 0;

  -- withdraw its shown frame, whose first dword has not been taken
  keep := false;
  if tx != TX_NONE then
    if tx_ctx = c then
      if OLD_RELEASE_KEEPS_SHOWN = 1 then
        keep := true;
      else
        withdraw();
      endif;
    endif;
  endif;

  -- drop its frames, the one at the head included
  if OLD_RELEASE_KEEPS_FRAMES = 0 then
    discard_frames(c, keep & tx = TX_FRAME);
  endif;

  -- drop its log answer and its record as the failed tag's owner
  if OLD_LOG_RELEASE = 0 & !(keep & tx = TX_LOG) then
    log_wait[c] := false;
    undefine log_ghost[c];
  endif;
  if OLD_LOG_OWNER_RELEASE = 0 & log_owner.valid then
    if log_owner.ctx = c then clear_log_owner(); endif;
  endif;

  if OLD_DR7_RELEASE = 1 then
    free_context(c);
  else
    ctx[c].state := RELEASING;
    settle(c);
  endif;

  -- The drive would wait for ever for the write data of a released
  -- context, so reset it.
  if write_phase & OLD_RELEASE_WRITE = 0 then
    if write_ctx = c then drive_reset(); endif;
  endif;

  -- drop the reject answers of the released context
  if OLD_REJECT_RELEASE = 0 then
    discard_rejects(c, keep & tx = TX_REJECT);
  endif;

  -- the initiator gives up its open commands
  for t: ITag do
    slot[i][t].state := IDLE;
    undefine slot[i][t].kind;
  endfor;
  epoch[i] := epoch[i] + 1;
  spend_rescue();
end;

-- Port receives a command on the open connection

procedure enqueue(c: Ctx; e: Entry);
begin
  ctx[c].queue[ctx[c].count] := e;
  ctx[c].count := ctx[c].count + 1;
end;

function tag_held(c: Ctx; t: ITag): boolean;
begin
  for k: 0..DEPTH - 1 do
    if k < ctx[c].count then
      if ctx[c].queue[k].kind != NONQUEUED & ctx[c].queue[k].itag = t then return true; endif;
    endif;
  endfor;
  for d: DTag do
    if tagmap[d].valid & tagmap[d].ctx = c & tagmap[d].itag = t then return true; endif;
  endfor;
  return false;
end;

procedure receive_command(e: Entry);
var c: Ctx;
begin
  -- Only a connection that was not presented leaves the port without one
  if !conn_open then return; endif;
  c := conn_ctx;

  -- A log read is neither queued nor checked, and a context keeps one answer
  if e.kind = LOG then
    if !log_wait[c] then
      log_wait[c] := true;
      log_ghost[c] := e.ghost;
    endif;
    return;
  endif;

  if ctx[c].count + ctx[c].active >= depth(c) | (e.kind != NONQUEUED & tag_held(c, e.itag)) then
    if OLD_DR6 = 1 & ctx[c].count + ctx[c].active >= depth(c) then
      stalled := true;
      stalled_entry := e;
    elsif reject_count < REJECT_SLOTS then
      rejects[reject_count].init := ctx[c].addr;
      rejects[reject_count].ctx := c;
      rejects[reject_count].itag := e.itag;
      rejects[reject_count].ghost := e.ghost;
      reject_count := reject_count + 1;
    endif;
  else
    enqueue(c, e);
  endif;
end;

-- Start state

procedure reset_port();
begin
  for c: Ctx do
    ctx[c].state := FREE;
    undefine ctx[c].addr;
    for k: 0..DEPTH - 1 do undefine ctx[c].queue[k]; endfor;
    ctx[c].count := 0;
    ctx[c].active := 0;
  endfor;
  close_connection();
  close_link();
  stalled := false;
  undefine stalled_entry;
  for k: 0..REJECT_SLOTS - 1 do undefine rejects[k]; endfor;
  reject_count := 0;
  for k: 0..H2D_SLOTS - 1 do undefine h2d[k]; endfor;
  h2d_count := 0;
  for k: 0..D2H_SLOTS - 1 do undefine d2h[k]; endfor;
  d2h_count := 0;
  withdraw();
  for c: Ctx do
    log_wait[c] := false;
    undefine log_ghost[c];
  endfor;
  clear_log_owner();
  clear_tags();
  end_recovery();
end;

startstate
begin
  for i: Init do
    for t: ITag do
      slot[i][t].state := IDLE;
      undefine slot[i][t].kind;
    endfor;
    epoch[i] := 0;
    lost[i] := false;
  endfor;
  reset_port();
  reset_drive();
  drive_ready := false;
  rescues_left := RESCUES;
end;

-- Connections

-- Every connection is presented, also one that the connection manager
-- opens toward an initiator to deliver its frames.
ruleset i: Init do
  rule "open request"
    !show_due() & !stalled & !linked(i) & !lost[i]
  ==>
  begin
    open_request(i);
    show_single();
  endrule;
endruleset;

-- The old rule opens the connection toward the shown frame's initiator
-- without a request, so the port keeps the last accepted one.
rule "connection manager opens toward the shown frame's initiator"
  !show_due() & OLD_UNPRESENTED_OPEN = 1 & tx != TX_NONE & !stalled & !linked(tx_init) & !lost[tx_init]
==>
begin
  close_link();
  link_open := true;
  link_init := tx_init;
  show_single();
endrule;

rule "close"
  !show_due() & conn_open & !stalled & rescues_left > 0 & d2h_count < D2H_LIMIT & !stranded()
==>
begin
  release(conn_ctx);
  show_single();
endrule;

ruleset c: Ctx do
  rule "register release"
    !show_due() & ctx[c].state = AFFILIATED & rescues_left > 0 & !(stalled & conn_ctx = c)
    & (lost[ctx[c].addr] | (d2h_count < D2H_LIMIT & !stranded()))
  ==>
  begin
    release(c);
    show_single();
  endrule;
endruleset;

-- The initiator never opens again, so only the release of its context can
-- clear its frames from the buffer. One initiator leaves in a run, while a
-- frame for it waits, and no other rescue happens before that release.
ruleset i: Init do
  rule "initiator leaves the fabric"
    !show_due() & !stalled & rescues_left > 0 & forall j: Init do !lost[j] endforall
    & exists c: Ctx do
        ctx[c].state = AFFILIATED & ctx[c].addr = i & buffered(c) > 0
      endexists
  ==>
  begin
    lost[i] := true;
    if linked(i) then
      close_link();
      close_connection();
    endif;
    show_single();
  endrule;
endruleset;

-- Initiator frames

-- A log read is non-queued like any other command that is not NCQ
function may_send(i: Init; t: ITag; k: Kind): boolean;
begin
  if !linked(i) | stalled | slot[i][t].state != IDLE then return false; endif;
  if k = NONQUEUED | k = LOG then
    return forall u: ITag do slot[i][u].state = IDLE endforall;
  endif;
  return forall u: ITag do
    slot[i][u].state = IDLE | (slot[i][u].kind != NONQUEUED & slot[i][u].kind != LOG)
  endforall;
end;

function command(i: Init; t: ITag; k: Kind): Entry;
var e: Entry;
begin
  e.kind := k;
  e.itag := t;
  e.aborted := false;
  e.ghost.init := i;
  e.ghost.itag := t;
  e.ghost.epoch := epoch[i];
  return e;
end;

ruleset i: Init; t: ITag; k: Kind do
  rule "initiator sends command"
    !show_due() & may_send(i, t, k)
  ==>
  begin
    slot[i][t].state := SENT;
    slot[i][t].kind := k;
    receive_command(command(i, t, k));
    show_single();
  endrule;
endruleset;

-- The initiator's link reports a frame that ends with sasN_rx_err, so the
-- command is not open. The port drops it, which changes nothing that the
-- model holds, so the rule runs only for the old form.
ruleset i: Init; t: ITag; k: Kind do
  rule "initiator sends a flagged command"
    !show_due() & OLD_FLAGGED_COMMAND = 1 & may_send(i, t, k)
  ==>
  begin
    receive_command(command(i, t, k));
    show_single();
  endrule;
endruleset;

-- bad selects a frame corrupted on the SAS link, which ends with
-- sasN_rx_err high
ruleset i: Init; t: ITag; bad: boolean do
  rule "initiator sends write data"
    !show_due() & linked(i) & !stalled & slot[i][t].state = SETUP & slot[i][t].kind = WRITE
    & h2d_count < H2D_SLOTS
  ==>
  var h: HostData;
  begin
    slot[i][t].state := DONE;
    h.ghost.init := i;
    h.ghost.itag := t;
    h.ghost.epoch := epoch[i];
    h.bad := bad;
    h.err := bad & OLD_FLAGGED_DATA = 0;
    if conn_open then
      if OLD_H2D_DATA = 1 | write_expected[conn_ctx] then
        write_expected[conn_ctx] := false;
        h2d[h2d_count] := h;
        h2d_count := h2d_count + 1;
      endif;
    endif;
    show_single();
  endrule;
endruleset;

rule "stalled command enters its queue"
  !show_due() & stalled & ctx[conn_ctx].count + ctx[conn_ctx].active < depth(conn_ctx)
==>
begin
  enqueue(conn_ctx, stalled_entry);
  stalled := false;
  undefine stalled_entry;
  show_single();
endrule;

-- Serializer

ruleset c: Ctx do
  rule "issue"
    !show_due() & drive_ready & recovery = REC_NONE & !in_flight & h2d_count = 0
    & (OLD_ISSUE_IN_WRITE = 1 | !write_phase)
    & ctx[c].count > 0
    & (ctx[c].queue[0].kind = NONQUEUED
       ? allocated_count() = 0
       : exists d: DTag do !tagmap[d].valid endexists
         & !nq_active
         & forall x: Ctx do ctx[x].count = 0 | ctx[x].queue[0].kind != NONQUEUED endforall)
  ==>
  var e: Entry;
  var d: DTag;
  var found: boolean;
  begin
    e := ctx[c].queue[0];
    for k: 0..DEPTH - 1 do
      if k + 1 < ctx[c].count then ctx[c].queue[k] := ctx[c].queue[k + 1]; endif;
    endfor;
    ctx[c].count := ctx[c].count - 1;
    undefine ctx[c].queue[ctx[c].count];
    ctx[c].active := ctx[c].active + 1;
    in_flight := true;
    flight_ctx := c;
    if e.kind = NONQUEUED then
      nq_active := true;
      nq_ctx := c;
      nq_ghost := e.ghost;
      d := 0;
    else
      found := false;
      for x: DTag do
        if !found & !tagmap[x].valid then d := x; found := true; endif;
      endfor;
      tagmap[d].valid := true;
      tagmap[d].ctx := c;
      tagmap[d].itag := e.itag;
      tagmap[d].ghost := e.ghost;
    endif;
    drive_command(d, e);
    show_single();
  endrule;
endruleset;

rule "write data to the drive"
  !show_due() & drive_ready & recovery = REC_NONE & h2d_count > 0
==>
var h: HostData;
begin
  h := h2d[0];
  for k: 0..H2D_SLOTS - 1 do
    if k + 1 < h2d_count then h2d[k] := h2d[k + 1]; endif;
  endfor;
  h2d_count := h2d_count - 1;
  undefine h2d[h2d_count];
  write_phase := false;
  undefine write_ctx;
  drive_data(h);
  show_single();
endrule;

-- NCQ error recovery: READ LOG EXT. The drive aborts its queue, then sends
-- the log page (PIO Setup and Data) and the clean-up SDB in either order.
rule "recovery sends READ LOG EXT"
  !show_due() & recovery = REC_SEND_LOG & (OLD_DR5 = 0 | allocated_count() = 0)
==>
begin
  assert drive_mode = DRV_ERROR "READ LOG EXT while the drive has no error";
  for d: DTag do
    drive_tag[d].state := T_EMPTY;
    undefine drive_tag[d].kind;
    undefine drive_tag[d].ghost;
  endfor;
  drive_mode := DRV_NORMAL;
  drive_log := true;
  drive_cleanup := true;
  recovery := REC_WAIT;
  show_single();
endrule;

-- Drive-to-host buffer toward the initiators

rule "discard frame of a context that is not affiliated"
  !show_due() & tx != TX_FRAME & d2h_count > 0 & d2h[0].resolved & ctx[d2h[0].owner].state != AFFILIATED
==>
var c: Ctx;
begin
  c := d2h[0].owner;
  pop();
  settle(c);
  show_single();
endrule;

-- A frame is shown with its initiator's address and stays until its first
-- dword is taken or its context is released. The drive's frames, the
-- reject answers and the log answers take turns in any order.

procedure take_shown();
var f: Frame;
var r: Reject;
var g: Ghost;
var c: Ctx;
var i: Init;
var kind: Shown;
begin
  kind := tx;
  c := tx_ctx;
  i := tx_init;
  withdraw();
  switch kind
  case TX_FRAME:
    f := d2h[0];
    pop();
    if f.kind = DMA_SETUP & f.write & write_phase & write_setups_buffered() = 0 then
      write_expected[c] := true;
    endif;
    deliver(f, i);
    settle(c);
  case TX_REJECT:
    r := rejects[0];
    discard_head_reject();
    deliver_reject(r, i);
  case TX_LOG:
    g := log_ghost[c];
    log_wait[c] := false;
    undefine log_ghost[c];
    deliver_log(g, c, i);
  endswitch;
end;

rule "show drive frame"
  tx = TX_NONE & head_ready()
==>
begin
  show_drive_frame();
endrule;

rule "show reject answer"
  tx = TX_NONE & reject_count > 0
==>
begin
  show(TX_REJECT, rejects[0].ctx, rejects[0].init);
endrule;

ruleset c: Ctx do
  rule "show log answer"
    tx = TX_NONE & log_ready(c)
  ==>
  begin
    show(TX_LOG, c, ctx[c].addr);
  endrule;
endruleset;

-- The connection manager holds sasN_tx_ready low until the connection to
-- the shown address is open. A frame whose first dword is taken is
-- delivered whole.
rule "initiator takes the shown frame"
  !show_due() & tx != TX_NONE & linked(tx_init)
==>
begin
  take_shown();
  show_single();
endrule;

-- Drive

rule "drive sends its signature"
  !show_due() & drive_mode = DRV_SIGNATURE
==>
var df: DriveFrame;
begin
  clear_frame(df);
  df.kind := REG_D2H;
  df.err := false;
  drive_mode := DRV_NORMAL;
  arrive(df);
  show_single();
endrule;

ruleset d: DTag; err: boolean do
  rule "drive answers a queued command"
    !show_due() & drive_mode = DRV_NORMAL & drive_tag[d].state = T_NEW & d2h_count < D2H_LIMIT
  ==>
  var df: DriveFrame;
  begin
    clear_frame(df);
    df.kind := REG_D2H;
    df.err := err;
    df.ghost := drive_tag[d].ghost;
    if err then
      drive_mode := DRV_ERROR;
      drive_failed := d;
    else
      drive_tag[d].state := T_QUEUED;
    endif;
    arrive(df);
    show_single();
  endrule;
endruleset;

ruleset d: DTag do
  rule "drive starts a data phase"
    !show_due() & drive_mode = DRV_NORMAL & !drive_busy() & drive_tag[d].state = T_QUEUED
    & d2h_count < D2H_LIMIT
  ==>
  var df: DriveFrame;
  begin
    clear_frame(df);
    df.kind := DMA_SETUP;
    df.tag := d;
    df.write := drive_tag[d].kind = WRITE;
    df.ghost := drive_tag[d].ghost;
    if df.write then
      drive_tag[d].state := T_XFER;
      arrive(df);
    else
      drive_tag[d].state := T_DONE;
      arrive(df);
      clear_frame(df);
      df.kind := DATA;
      df.ghost := drive_tag[d].ghost;
      arrive(df);
    endif;
    show_single();
  endrule;
endruleset;

-- mask selects the completed tags, failed the tag in error (NUM_DTAG for none)
ruleset mask: 0..3; failed: 0..NUM_DTAG do
  rule "drive sends SDB"
    !show_due() & drive_mode = DRV_NORMAL & !drive_busy() & d2h_count < D2H_LIMIT
    & (mask > 0 | failed < NUM_DTAG)
    & forall d: DTag do
        (has_bit(mask, d) -> drive_tag[d].state = T_DONE & d != failed)
      endforall
    & (failed < NUM_DTAG -> drive_tag[failed].state = T_QUEUED | drive_tag[failed].state = T_DONE)
  ==>
  var df: DriveFrame;
  begin
    clear_frame(df);
    df.kind := SDB;
    df.err := failed < NUM_DTAG;
    for d: DTag do
      if has_bit(mask, d) then
        df.ghosts[d] := drive_tag[d].ghost;
        drive_tag[d].state := T_EMPTY;
        undefine drive_tag[d].kind;
        undefine drive_tag[d].ghost;
      endif;
    endfor;
    if failed < NUM_DTAG then
      drive_mode := DRV_ERROR;
      drive_failed := failed;
    endif;
    arrive(df);
    show_single();
  endrule;
endruleset;

ruleset pio: boolean do
  rule "drive answers a non-queued command"
    !show_due() & drive_mode = DRV_NORMAL & drive_nq & d2h_count < D2H_LIMIT
  ==>
  var df: DriveFrame;
  var g: Ghost;
  begin
    g := drive_nq_ghost;
    drive_nq := false;
    undefine drive_nq_ghost;
    clear_frame(df);
    df.ghost := g;
    if pio then
      df.kind := PIO_SETUP;
      arrive(df);
      clear_frame(df);
      df.ghost := g;
      df.kind := DATA;
      arrive(df);
    else
      df.kind := REG_D2H;
      df.err := false;
      arrive(df);
    endif;
    show_single();
  endrule;
endruleset;

-- NQ selects a log page that names no queued tag
ruleset nq: boolean do
  rule "drive sends the log page"
    !show_due() & drive_log & d2h_count < D2H_LIMIT
  ==>
  var df: DriveFrame;
  begin
    clear_frame(df);
    df.kind := DATA;
    df.log := true;
    df.nq := nq;
    df.tag := drive_failed;
    drive_log := false;
    undefine drive_failed;
    arrive(df);
    show_single();
  endrule;
endruleset;

rule "drive sends the clean-up SDB"
  !show_due() & drive_cleanup & d2h_count < D2H_LIMIT
==>
var df: DriveFrame;
begin
  clear_frame(df);
  df.kind := SDB;
  df.err := false;
  df.all := true;
  drive_cleanup := false;
  arrive(df);
  show_single();
endrule;

-- Resets

rule "register drive reset"
  !show_due() & rescues_left > 0 & d2h_count < D2H_LIMIT & !stranded()
==>
begin
  spend_rescue();
  drive_reset();
  show_single();
endrule;

rule "core reset"
  !show_due() & rescues_left > 0 & !stranded()
==>
begin
  spend_rescue();
  for i: Init do
    for t: ITag do
      slot[i][t].state := IDLE;
      undefine slot[i][t].kind;
    endfor;
    epoch[i] := epoch[i] + 1;
  endfor;
  reset_port();
  if OLD_DR7_RESET = 1 then
    drive_ready := drive_mode != DRV_SIGNATURE;
  else
    drive_ready := false;
    reset_drive();
  endif;
  show_single();
endrule;

-- Properties

invariant "active count matches the tag map"
  forall c: Ctx do
    ctx[c].active = (nq_active & nq_ctx = c ? 1 : 0)
      + (tagmap[0].valid & tagmap[0].ctx = c ? 1 : 0)
      + (tagmap[1].valid & tagmap[1].ctx = c ? 1 : 0)
  endforall;

invariant "every connection is presented"
  OLD_UNPRESENTED_OPEN = 1
  | (link_open = conn_open & (link_open ? link_init = ctx[conn_ctx].addr : true));

invariant "one context per initiator"
  forall a: Ctx do forall b: Ctx do
    (a != b & ctx[a].state = AFFILIATED & ctx[b].state = AFFILIATED)
      -> ctx[a].addr != ctx[b].addr
  endforall endforall;

-- The old release rule breaks this at once, so it is left to the ownership
-- checks to show what the old rule does.
invariant "tags only for live contexts"
  OLD_DR7_RELEASE = 1
  | forall d: DTag do
      tagmap[d].valid -> ctx[tagmap[d].ctx].state != FREE
    endforall;

-- Symmetry reduction swaps initiators and initiator tags, so the property
-- must not name one of them. It asks that every state can reach one in
-- which no command is open, which implies that each command is answered.
liveness "every command is answered"
  forall i: Init do forall t: ITag do slot[i][t].state = IDLE endforall endforall;
