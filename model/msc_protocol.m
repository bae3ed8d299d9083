-- CONFIGURATION
const
  REQUESTS     : 3;     -- requests the mesh stop sends in one run
  DEPTH        : 2;     -- request queue entries
  WB_SIZE      : 2;     -- writeback table entries
  FAB_TAGS     : 2;     -- fabric read tags
  CHAN_DEPTH   : 4;
  POOL         : 4;     -- fabric messages in flight each way
  RESETS       : 1;     -- core resets allowed in one run
  EPOCHS       : 2;     -- epoch values, the count wraps after this many resets
  META_CHAN    : 0;     -- both frames share one metadata line

  FIX_REPLACE  : 1;     -- replacement waits for every request that hit or line-missed in the frame
  FIX_VICTIM   : 1;     -- victim chosen, read and written back at install
  FIX_EPOCH    : 1;     -- fabric tag epoch
  FABRIC_BOUND : 1;     -- the fabric returns each response within EPOCHS - 1 resets of its request
  LINE_WAIT    : 1;     -- a request waits for older requests to its line
  WAIT_OLDER   : 0;     -- a pending replacement also waits for older requests to the frame

  ADDRS        : 4;
  INIT_HBM     : REQUESTS + 1;   -- data of the line that is dirty at the start

type
  Seq       : 0..REQUESTS - 1;
  Count     : 0..REQUESTS;
  Value     : 0..REQUESTS + 1;   -- 0 is the start value in main memory, k+1 is written by request k
  Addr      : 0..ADDRS - 1;
  Frame     : 0..1;
  Sector    : 0..1;
  Line      : 0..1;
  Entry     : 0..DEPTH - 1;
  WbIndex   : 0..WB_SIZE - 1;
  FabTag    : 0..FAB_TAGS - 1;
  ChanIndex : 0..CHAN_DEPTH - 1;
  ChanCount : 0..CHAN_DEPTH;
  PoolIndex : 0..POOL - 1;
  PoolCount : 0..POOL;
  Epoch     : 0..EPOCHS - 1;
  ResetCount : 0..RESETS;
  LastSeq   : -1..REQUESTS - 1;

  Op        : enum { READ, WRITE };

  Word : record
    sector_valid : boolean;
    sector       : Sector;
    valid        : array [Line] of boolean;
    dirty        : array [Line] of boolean;
  end;

  EntryState : enum { WAITING, SLEEPING, FILL_WAIT };

  QueueEntry : record
    busy   : boolean;
    seq    : Seq;
    op     : Op;
    addr   : Addr;
    state  : EntryState;
    known  : boolean;           -- expected data is known (false after a reset)
    expect : Value;
  end;

  TagWay : record
    present : boolean;
    frame   : Frame;
    word    : Word;
    changed : boolean;          -- differs from the word in HBM
  end;

  FrameState : enum { IDLE, FETCH, FETCHED, REPLACE_PENDING };

  FrameRecord : record
    state   : FrameState;
    word    : Word;             -- fetched word awaiting install
    sector  : Sector;           -- target of a pending replacement
    seq     : Seq;              -- request that found the mismatch
  end;

  WbState : enum { WB_READ, WB_ACK };

  WbEntry : record
    busy  : boolean;
    state : WbState;
    addr  : Addr;
  end;

  FabSlot : record
    busy   : boolean;
    seq    : Seq;
    addr   : Addr;
    fill   : boolean;
    entry  : Entry;
    known  : boolean;
    expect : Value;
  end;

  CommandKind : enum { READ_DATA, WRITE_DATA, READ_META, WRITE_META, READ_WB };

  Command : record
    kind   : CommandKind;
    frame  : Frame;
    line   : Line;
    value  : Value;
    word   : Word;
    wb     : WbIndex;
    known  : boolean;
    expect : Value;
  end;

  Channel : record
    count : ChanCount;
    slot  : array [ChanIndex] of Command;
  end;

  FabKind : enum { FAB_READ, FAB_WRITE };

  FabMessage : record
    kind  : FabKind;
    tag   : 0..FAB_TAGS + WB_SIZE - 1;
    epoch : Epoch;
    addr  : Addr;
    value : Value;
    owner : Seq;                -- request served, for the checker only
    sent  : ResetCount;         -- resets before the request, for the fabric bound only
  end;

  FabPool : record
    count : PoolCount;
    slot  : array [PoolIndex] of FabMessage;
  end;

var
  next_request : Count;
  last_write   : array [Addr] of Value;
  known        : array [Addr] of boolean;
  last_issue   : array [Addr] of LastSeq;

  queue        : array [Entry] of QueueEntry;
  way          : TagWay;
  frames       : array [Frame] of FrameRecord;
  wb_table     : array [WbIndex] of WbEntry;
  fab_slots    : array [FabTag] of FabSlot;
  epoch        : Epoch;
  resets       : ResetCount;

  channel      : array [Line] of Channel;
  hbm_meta     : array [Frame] of Word;
  hbm_data     : array [Frame] of array [Line] of Value;
  main_memory  : array [Addr] of Value;
  fab_request  : FabPool;
  fab_response : FabPool;

-- ADDRESS MAP
-- (frame 0, sector 0, line 0), (frame 0, sector 1, line 0),
-- (frame 0, sector 0, line 1), (frame 1, sector 0, line 0)
function frame_of(a: Addr): Frame;
begin
  if a = 3 then return 1; else return 0; endif;
end;

function sector_of(a: Addr): Sector;
begin
  if a = 1 then return 1; else return 0; endif;
end;

function line_of(a: Addr): Line;
begin
  if a = 2 then return 1; else return 0; endif;
end;

function addr_of(f: Frame; s: Sector; l: Line): Addr;
begin
  for a: Addr do
    if frame_of(a) = f & sector_of(a) = s & line_of(a) = l then return a; endif;
  endfor;
  error "line outside the address map";
  return 0;
end;

-- HELPERS
procedure clear_word(var w: Word);
begin
  w.sector_valid := false;
  w.sector := 0;
  for l: Line do
    w.valid[l] := false;
    w.dirty[l] := false;
  endfor;
end;

procedure free_entry(e: Entry);
begin
  undefine queue[e];
  queue[e].busy := false;
end;

procedure push_command(c: Line; cmd: Command);
begin
  assert channel[c].count < CHAN_DEPTH "channel queue overflow";
  channel[c].slot[channel[c].count] := cmd;
  channel[c].count := channel[c].count + 1;
end;

procedure pop_command(c: Line);
begin
  for i: ChanIndex do
    if i < channel[c].count - 1 then
      channel[c].slot[i] := channel[c].slot[i + 1];
    endif;
  endfor;
  channel[c].count := channel[c].count - 1;
  undefine channel[c].slot[channel[c].count];
end;

procedure push_fabric(var pool: FabPool; m: FabMessage);
begin
  assert pool.count < POOL "fabric pool overflow";
  pool.slot[pool.count] := m;
  pool.count := pool.count + 1;
end;

procedure drop_fabric(var pool: FabPool; i: PoolIndex);
begin
  for j: PoolIndex do
    if j >= i & j < pool.count - 1 then
      pool.slot[j] := pool.slot[j + 1];
    endif;
  endfor;
  pool.count := pool.count - 1;
  undefine pool.slot[pool.count];
end;

procedure send_read(t: FabTag; a: Addr; s: Seq);
var m: FabMessage;
begin
  undefine m;
  m.kind := FAB_READ;
  m.tag := t;
  m.epoch := epoch;
  m.addr := a;
  m.value := 0;
  m.owner := s;
  m.sent := resets;
  push_fabric(fab_request, m);
end;

-- Commands and fabric reads of one line must leave in request order.
procedure note_issue(a: Addr; s: Seq);
begin
  assert last_issue[a] < s "line commands out of request order";
  last_issue[a] := s;
end;

procedure check_data(k: boolean; expect: Value; v: Value);
begin
  if k then
    assert v = expect "read returned stale or foreign data";
  endif;
end;

procedure wake_frame(f: Frame);
begin
  for e: Entry do
    if queue[e].busy then
      if queue[e].state = SLEEPING & frame_of(queue[e].addr) = f then
        queue[e].state := WAITING;
      endif;
    endif;
  endfor;
end;

function wb_free(): 0..WB_SIZE;
var n: 0..WB_SIZE;
begin
  n := 0;
  for w: WbIndex do
    if !wb_table[w].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function dirty_lines(w: Word): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: Line do
    if w.sector_valid & w.valid[l] & w.dirty[l] then n := n + 1; endif;
  endfor;
  return n;
end;

function channels_have_room(): boolean;
begin
  return forall c: Line do channel[c].count + 1 < CHAN_DEPTH endforall;
end;

-- Requests that have hit or line-missed in the frame and still hold an entry
function frame_has_fill(f: Frame): boolean;
begin
  return exists e: Entry do
    queue[e].busy & queue[e].state = FILL_WAIT & frame_of(queue[e].addr) = f
  endexists;
end;

function older_in_frame(e: Entry; f: Frame): boolean;
begin
  return exists o: Entry do
    o != e & queue[o].busy & frame_of(queue[o].addr) = f & queue[o].seq < queue[e].seq
  endexists;
end;

function line_hazard(e: Entry): boolean;
begin
  return (LINE_WAIT = 1 & exists o: Entry do
            o != e & queue[o].busy & queue[o].addr = queue[e].addr & queue[o].seq < queue[e].seq
          endexists)
       | (exists w: WbIndex do
            wb_table[w].busy & wb_table[w].addr = queue[e].addr
          endexists);
end;

-- The frame's dirty lines move to the writeback table, and their HBM reads
-- go out ahead of any command of the new sector.
procedure replace_sector(f: Frame; s: Sector);
var cmd: Command;
var placed: boolean;
begin
  assert way.present & way.frame = f "replacement of a frame not in the tag cache";
  for l: Line do
    if way.word.sector_valid & way.word.valid[l] & way.word.dirty[l] then
      placed := false;
      for w: WbIndex do
        if !placed & !wb_table[w].busy then
          wb_table[w].busy := true;
          wb_table[w].state := WB_READ;
          wb_table[w].addr := addr_of(f, way.word.sector, l);
          undefine cmd;
          cmd.kind := READ_WB;
          cmd.frame := f;
          cmd.line := l;
          cmd.wb := w;
          push_command(l, cmd);
          placed := true;
        endif;
      endfor;
      assert placed "writeback table overflow";
    endif;
  endfor;
  clear_word(way.word);
  way.word.sector_valid := true;
  way.word.sector := s;
  way.changed := true;
end;

function quiet(): boolean;
begin
  return next_request = REQUESTS
       & (forall e: Entry do !queue[e].busy endforall)
       & (forall w: WbIndex do !wb_table[w].busy endforall)
       & (forall t: FabTag do !fab_slots[t].busy endforall)
       & (forall f: Frame do frames[f].state = IDLE endforall)
       & (forall c: Line do channel[c].count = 0 endforall)
       & fab_request.count = 0;
end;

-- START
procedure start_common();
begin
  next_request := 0;
  epoch := 0;
  resets := 0;
  for a: Addr do
    last_write[a] := 0;
    known[a] := true;
    last_issue[a] := -1;
    main_memory[a] := 0;
  endfor;
  for e: Entry do free_entry(e); endfor;
  undefine way;
  way.present := false;
  for f: Frame do
    undefine frames[f];
    frames[f].state := IDLE;
    clear_word(hbm_meta[f]);
    for l: Line do hbm_data[f][l] := 0; endfor;
  endfor;
  for w: WbIndex do
    undefine wb_table[w];
    wb_table[w].busy := false;
  endfor;
  for t: FabTag do
    undefine fab_slots[t];
    fab_slots[t].busy := false;
  endfor;
  for c: Line do
    undefine channel[c];
    channel[c].count := 0;
  endfor;
  undefine fab_request;
  fab_request.count := 0;
  undefine fab_response;
  fab_response.count := 0;
end;

startstate "metadata initialized"
begin
  start_common();
end;

-- Frame 0 holds sector 1 with line 0 dirty, and its word is cached.
startstate "dirty line cached"
begin
  start_common();
  hbm_meta[0].sector_valid := true;
  hbm_meta[0].sector := 1;
  hbm_meta[0].valid[0] := true;
  hbm_meta[0].dirty[0] := true;
  hbm_data[0][0] := INIT_HBM;
  last_write[1] := INIT_HBM;
  way.present := true;
  way.frame := 0;
  way.word := hbm_meta[0];
  way.changed := false;
end;

-- MESH STOP
ruleset op: Op; a: Addr do
  rule "mesh request"
    next_request < REQUESTS & exists e: Entry do !queue[e].busy endexists
  ==>
  var placed: boolean;
  begin
    placed := false;
    for e: Entry do
      if !placed & !queue[e].busy then
        queue[e].busy := true;
        queue[e].seq := next_request;
        queue[e].op := op;
        queue[e].addr := a;
        queue[e].state := WAITING;
        if op = WRITE then
          last_write[a] := next_request + 1;
          known[a] := true;
        else
          queue[e].known := known[a];
          queue[e].expect := last_write[a];
        endif;
        placed := true;
      endif;
    endfor;
    next_request := next_request + 1;
  end;
endruleset;

-- LOOKUP
ruleset e: Entry; steer_away: boolean do
  rule "lookup"
    queue[e].busy & queue[e].state = WAITING & !line_hazard(e)
    & channels_have_room()
    & (exists t: FabTag do !fab_slots[t].busy endexists)
  ==>
  var f: Frame;
  var s: Sector;
  var l: Line;
  var a: Addr;
  var cmd: Command;
  var placed: boolean;
  begin
    a := queue[e].addr;
    f := frame_of(a);
    s := sector_of(a);
    l := line_of(a);
    undefine cmd;

    if frames[f].state != IDLE then
      queue[e].state := SLEEPING;
      return;
    endif;

    -- tag-cache miss
    if !(way.present & way.frame = f) then
      frames[f].state := FETCH;
      cmd.kind := READ_META;
      cmd.frame := f;
      push_command(META_CHAN, cmd);
      queue[e].state := SLEEPING;
      if FIX_VICTIM = 0 & way.present & way.changed then
        undefine cmd;
        cmd.kind := WRITE_META;
        cmd.frame := way.frame;
        cmd.word := way.word;
        push_command(META_CHAN, cmd);
        way.changed := false;
      endif;
      return;
    endif;

    -- sector mismatch
    if !way.word.sector_valid | way.word.sector != s then
      if FIX_REPLACE = 1 then
        frames[f].state := REPLACE_PENDING;
        frames[f].sector := s;
        frames[f].seq := queue[e].seq;
        queue[e].state := SLEEPING;
        return;
      endif;
      if older_in_frame(e, f) | wb_free() < dirty_lines(way.word) then
        return;
      endif;
      replace_sector(f, s);
    endif;

    -- hit or line miss
    if way.word.valid[l] then
      if queue[e].op = WRITE then
        note_issue(a, queue[e].seq);
        cmd.kind := WRITE_DATA;
        cmd.frame := f;
        cmd.line := l;
        cmd.value := queue[e].seq + 1;
        push_command(l, cmd);
        way.word.dirty[l] := true;
        way.changed := true;
        free_entry(e);
      elsif steer_away & !way.word.dirty[l] then
        note_issue(a, queue[e].seq);
        placed := false;
        for t: FabTag do
          if !placed & !fab_slots[t].busy then
            fab_slots[t].busy := true;
            fab_slots[t].seq := queue[e].seq;
            fab_slots[t].addr := a;
            fab_slots[t].fill := false;
            fab_slots[t].known := queue[e].known;
            fab_slots[t].expect := queue[e].expect;
            send_read(t, a, queue[e].seq);
            placed := true;
          endif;
        endfor;
        free_entry(e);
      else
        note_issue(a, queue[e].seq);
        cmd.kind := READ_DATA;
        cmd.frame := f;
        cmd.line := l;
        cmd.known := queue[e].known;
        cmd.expect := queue[e].expect;
        push_command(l, cmd);
        free_entry(e);
      endif;
    else
      if queue[e].op = WRITE then
        note_issue(a, queue[e].seq);
        cmd.kind := WRITE_DATA;
        cmd.frame := f;
        cmd.line := l;
        cmd.value := queue[e].seq + 1;
        push_command(l, cmd);
        way.word.valid[l] := true;
        way.word.dirty[l] := true;
        way.changed := true;
        free_entry(e);
      else
        note_issue(a, queue[e].seq);
        placed := false;
        for t: FabTag do
          if !placed & !fab_slots[t].busy then
            fab_slots[t].busy := true;
            fab_slots[t].seq := queue[e].seq;
            fab_slots[t].addr := a;
            fab_slots[t].fill := !steer_away;
            fab_slots[t].known := queue[e].known;
            fab_slots[t].expect := queue[e].expect;
            if !steer_away then fab_slots[t].entry := e; endif;
            send_read(t, a, queue[e].seq);
            placed := true;
          endif;
        endfor;
        if steer_away then
          free_entry(e);
        else
          way.word.valid[l] := true;
          way.changed := true;
          queue[e].state := FILL_WAIT;
        endif;
      endif;
    endif;
  end;
endruleset;

-- MISS CONTROL
ruleset f: Frame do
  rule "replacement start"
    frames[f].state = REPLACE_PENDING & !frame_has_fill(f)
    & (WAIT_OLDER = 0 | !(exists e: Entry do queue[e].busy & frame_of(queue[e].addr) = f
                            & queue[e].seq < frames[f].seq endexists))
    & wb_free() >= dirty_lines(way.word) & channels_have_room()
  ==>
  begin
    if way.present & way.frame = f then
      replace_sector(f, frames[f].sector);
    endif;
    undefine frames[f];
    frames[f].state := IDLE;
    wake_frame(f);
  end;

  -- With the fix, a way whose frame has a fill or replacement pending is
  -- never the victim, so the install waits for it.
  rule "install"
    frames[f].state = FETCHED & channels_have_room()
    & (FIX_VICTIM = 0 | !way.present
       | (frames[way.frame].state = IDLE & !frame_has_fill(way.frame)))
  ==>
  var cmd: Command;
  begin
    assert !(way.present & way.frame = f) "frame installed twice";
    if FIX_VICTIM = 1 & way.present & way.changed then
      undefine cmd;
      cmd.kind := WRITE_META;
      cmd.frame := way.frame;
      cmd.word := way.word;
      push_command(META_CHAN, cmd);
    endif;
    way.present := true;
    way.frame := f;
    way.word := frames[f].word;
    way.changed := false;
    undefine frames[f];
    frames[f].state := IDLE;
    wake_frame(f);
  end;
endruleset;

-- HBM PSEUDO-CHANNELS
ruleset c: Line do
  rule "hbm command"
    channel[c].count > 0
  ==>
  var cmd: Command;
  var m: FabMessage;
  begin
    cmd := channel[c].slot[0];
    pop_command(c);
    switch cmd.kind
    case READ_DATA:
      check_data(cmd.known, cmd.expect, hbm_data[cmd.frame][cmd.line]);
    case WRITE_DATA:
      hbm_data[cmd.frame][cmd.line] := cmd.value;
    case WRITE_META:
      hbm_meta[cmd.frame] := cmd.word;
    case READ_META:
      if frames[cmd.frame].state != FETCH then
        error "metadata returned for a frame with no fetch";
      endif;
      frames[cmd.frame].state := FETCHED;
      frames[cmd.frame].word := hbm_meta[cmd.frame];
    case READ_WB:
      if !wb_table[cmd.wb].busy | wb_table[cmd.wb].state != WB_READ then
        error "writeback data for an idle writeback entry";
      endif;
      wb_table[cmd.wb].state := WB_ACK;
      undefine m;
      m.kind := FAB_WRITE;
      m.tag := FAB_TAGS + cmd.wb;
      m.epoch := epoch;
      m.addr := wb_table[cmd.wb].addr;
      m.value := hbm_data[cmd.frame][cmd.line];
      m.sent := resets;
      push_fabric(fab_request, m);
    endswitch;
  end;
endruleset;

-- FABRIC
-- With the epoch and the fabric bound, no return from before a reset can
-- carry the current epoch, so a return for an idle tag is an error. Without
-- either, such a return is dropped as the slice does.
function epoch_sound(): boolean;
begin
  return resets = 0 | (FIX_EPOCH = 1 & FABRIC_BOUND = 1);
end;

-- The fabric keeps the order of requests to one line, and its responses
-- return in any order.
ruleset i: PoolIndex do
  rule "fabric serve"
    i < fab_request.count
    & !(exists j: PoolIndex do j < i & fab_request.slot[j].addr = fab_request.slot[i].addr endexists)
  ==>
  var m: FabMessage;
  begin
    m := fab_request.slot[i];
    drop_fabric(fab_request, i);
    if m.kind = FAB_READ then
      m.value := main_memory[m.addr];
    else
      main_memory[m.addr] := m.value;
      m.value := 0;
    endif;
    push_fabric(fab_response, m);
  end;

  rule "fabric response"
    i < fab_response.count & channels_have_room()
  ==>
  var m: FabMessage;
  var t: FabTag;
  var w: WbIndex;
  var e: Entry;
  var cmd: Command;
  begin
    m := fab_response.slot[i];
    drop_fabric(fab_response, i);

    if FIX_EPOCH = 1 & m.epoch != epoch then
      return;
    endif;

    if m.kind = FAB_READ then
      t := m.tag;
      if !fab_slots[t].busy then
        if epoch_sound() then error "fabric data for an idle tag"; endif;
        return;
      endif;
      assert m.owner = fab_slots[t].seq "fabric data delivered to another request";
      check_data(fab_slots[t].known, fab_slots[t].expect, m.value);
      if fab_slots[t].fill then
        e := fab_slots[t].entry;
        assert queue[e].busy & queue[e].state = FILL_WAIT "fill with no waiting entry";
        if way.present & way.frame = frame_of(m.addr) then
          assert way.word.sector_valid & way.word.sector = sector_of(m.addr)
                 & way.word.valid[line_of(m.addr)]
                 "fill into a frame that holds another sector";
        endif;
        undefine cmd;
        cmd.kind := WRITE_DATA;
        cmd.frame := frame_of(m.addr);
        cmd.line := line_of(m.addr);
        cmd.value := m.value;
        push_command(line_of(m.addr), cmd);
        free_entry(e);
      endif;
      undefine fab_slots[t];
      fab_slots[t].busy := false;
    else
      w := m.tag - FAB_TAGS;
      if !wb_table[w].busy | wb_table[w].state != WB_ACK then
        if epoch_sound() then error "write acknowledge for an idle writeback entry"; endif;
        return;
      endif;
      assert wb_table[w].addr = m.addr "write acknowledge released another line";
      undefine wb_table[w];
      wb_table[w].busy := false;
    endif;
  end;
endruleset;

-- CORE RESET
-- The slice, the HBM macro and the link ends are reset. Messages already on
-- the fabric are delivered later. Software initializes the metadata again.
-- The fabric bound is kept by holding the reset back while a message on the
-- fabric would outlive it, which is the same as the fabric delivering that
-- message first.
function outlives_reset(pool: FabPool): boolean;
begin
  return exists i: PoolIndex do
    i < pool.count & resets + 1 - pool.slot[i].sent >= EPOCHS
  endexists;
end;

rule "core reset"
  resets < RESETS
  & (FABRIC_BOUND = 0 | !(outlives_reset(fab_request) | outlives_reset(fab_response)))
==>
begin
  resets := resets + 1;
  epoch := (epoch + 1) % EPOCHS;
  for e: Entry do free_entry(e); endfor;
  undefine way;
  way.present := false;
  for f: Frame do
    undefine frames[f];
    frames[f].state := IDLE;
    clear_word(hbm_meta[f]);
  endfor;
  for w: WbIndex do
    undefine wb_table[w];
    wb_table[w].busy := false;
  endfor;
  for t: FabTag do
    undefine fab_slots[t];
    fab_slots[t].busy := false;
  endfor;
  for c: Line do
    undefine channel[c];
    channel[c].count := 0;
  endfor;
  for a: Addr do
    known[a] := false;
    last_issue[a] := -1;
  endfor;
end;

rule "idle"
  quiet() & fab_response.count = 0
==>
begin
end;

-- PROPERTIES
invariant "one writeback per line"
  forall v: WbIndex do forall w: WbIndex do
    v = w | !wb_table[v].busy | !wb_table[w].busy | wb_table[v].addr != wb_table[w].addr
  endforall endforall;

invariant "written line not in writeback"
  forall e: Entry do forall w: WbIndex do
    !(queue[e].busy & queue[e].state = FILL_WAIT & wb_table[w].busy & wb_table[w].addr = queue[e].addr)
  endforall endforall;

-- Every line ends with the data of its last write, where the metadata says
-- it is, and a clean line in HBM matches main memory.
invariant "data at rest"
  resets > 0 | !quiet() |
  forall a: Addr do
    ((way.present & way.frame = frame_of(a)
      & way.word.sector_valid & way.word.sector = sector_of(a) & way.word.valid[line_of(a)])
       -> (hbm_data[frame_of(a)][line_of(a)] = last_write[a]
           & (way.word.dirty[line_of(a)] | main_memory[a] = last_write[a])))
    & ((!(way.present & way.frame = frame_of(a))
        & hbm_meta[frame_of(a)].sector_valid & hbm_meta[frame_of(a)].sector = sector_of(a)
        & hbm_meta[frame_of(a)].valid[line_of(a)])
       -> (hbm_data[frame_of(a)][line_of(a)] = last_write[a]
           & (hbm_meta[frame_of(a)].dirty[line_of(a)] | main_memory[a] = last_write[a])))
    & (!((way.present & way.frame = frame_of(a)
          & way.word.sector_valid & way.word.sector = sector_of(a) & way.word.valid[line_of(a)])
         | (!(way.present & way.frame = frame_of(a))
            & hbm_meta[frame_of(a)].sector_valid & hbm_meta[frame_of(a)].sector = sector_of(a)
            & hbm_meta[frame_of(a)].valid[line_of(a)]))
       -> main_memory[a] = last_write[a])
  endforall;

liveness "work drains" quiet();
