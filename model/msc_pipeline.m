-- CONFIGURATION
const
  REQUESTS       : 3;     -- requests the mesh stop sends in one run
  DEPTH          : 2;     -- request queue entries
  CHAN_DEPTH     : 6;
  POOL           : 3;     -- fabric requests in flight
  ERRORS         : 1;     -- tag SRAM errors in one run
  LOSSES         : 1;     -- of those, uncorrectable ones
  WQ_SIZE        : 2;     -- tag write queue entries; one way merges into one

  FIX_REPLACE    : 1;     -- replacement waits for every request that hit or line-missed in the frame
  FIX_VICTIM     : 1;     -- victim chosen, read and written back in the install pass
  FIX_ECC        : 1;     -- an error in a way with a newer pending copy is ignored
  BYPASS_WRITTEN : 1;     -- the loop bypass takes the words written in the last two cycles
  FIX_CONTINUE   : 1;     -- the replacement pass carries on as the mismatching request's access
  FIX_WB_CHECK   : 1;     -- the loop checks the writeback table again
  FIX_REWRITE_WORD : 1;   -- the replacement writes the rewritten word to HBM

  ADDRS          : 3;
  HBM_START      : 0;              -- HBM data never written by the slice
  INIT_HBM       : REQUESTS + 1;   -- data of the line that is dirty at the start
  MEMORY_START   : REQUESTS + 2;   -- line a starts in main memory with MEMORY_START + a

type
  Seq       : 0..REQUESTS - 1;
  Count     : 0..REQUESTS;
  Value     : 0..REQUESTS + ADDRS + 1;     -- k+1 is written by request k
  Addr      : 0..ADDRS - 1;
  Frame     : 0..1;
  Sector    : 0..1;
  Entry     : 0..DEPTH - 1;
  ChanIndex : 0..CHAN_DEPTH - 1;
  ChanCount : 0..CHAN_DEPTH;
  PoolIndex : 0..POOL - 1;
  PoolCount : 0..POOL;
  LastSeq   : -1..REQUESTS - 1;

  Op        : enum { READ, WRITE };

  Meta : record
    sector_valid : boolean;
    sector       : Sector;
    valid        : boolean;
    dirty        : boolean;
  end;

  TagWord : record
    present : boolean;
    frame   : Frame;
    meta    : Meta;
  end;

  SramWord : record
    word  : TagWord;
    upset   : boolean;          -- single-bit error, correctable
    damaged : boolean;          -- double error, the stored tag names a frame outside the model
  end;

  Held : record
    busy : boolean;
    word : TagWord;
  end;

  EntryState : enum { WAITING, IN_PIPE, SLEEPING, COMMAND, FILL_WAIT };

  QueueEntry : record
    busy   : boolean;
    seq    : Seq;
    op     : Op;
    addr   : Addr;
    state  : EntryState;
    expect : Value;
  end;

  PassKind : enum { LOOKUP, INSTALL, REPLACE };

  ReadStage : record
    busy  : boolean;
    kind  : PassKind;
    entry : Entry;
    frame : Frame;
    data  : SramWord;
  end;

  Action : enum { HBM_READ, HBM_WRITE, FABRIC_READ };

  CommandStage : record
    busy   : boolean;
    action : Action;
    entry  : Entry;
  end;

  FrameState : enum { IDLE, FETCH, FETCHED, REPLACE_PENDING };

  FrameRecord : record
    state  : FrameState;
    meta   : Meta;              -- fetched word awaiting install
    sector : Sector;            -- target of a pending replacement
    entry  : Entry;             -- request that found the mismatch
  end;

  WbState : enum { WB_READ, WB_ACK };

  WbEntry : record
    busy  : boolean;
    state : WbState;
    addr  : Addr;
  end;

  CommandKind : enum { READ_DATA, WRITE_DATA, READ_META, WRITE_META, READ_WB };

  Command : record
    kind   : CommandKind;
    frame  : Frame;
    addr   : Addr;              -- line of a data read
    value  : Value;
    meta   : Meta;
    expect : Value;
  end;

  FabKind : enum { FAB_READ, FAB_WRITE };

  FabMessage : record
    kind  : FabKind;
    entry : Entry;
    addr  : Addr;
    value : Value;
  end;

var
  next_request : Count;
  last_write   : array [Addr] of Value;
  last_issue   : array [Addr] of LastSeq;
  writer       : array [Seq] of Addr;     -- line of each write
  errors_left  : 0..ERRORS;
  losses_left  : 0..LOSSES;
  lost         : array [Frame] of boolean;   -- a tag entry of the frame was dropped

  queue        : array [Entry] of QueueEntry;
  stage1       : ReadStage;     -- tag SRAM address
  stage2       : ReadStage;     -- tag register, loop cycle
  stage3       : CommandStage;  -- lookup result
  stage4       : CommandStage;  -- lane launch register

  sram         : SramWord;
  write_queue  : Held;
  port_write   : Held;          -- word on the SRAM port in this cycle
  written      : Held;          -- word written in the cycle before

  frames       : array [Frame] of FrameRecord;
  wb           : WbEntry;

  channel      : record count: ChanCount; slot: array [ChanIndex] of Command; end;
  hbm_meta     : array [Frame] of Meta;
  hbm_data     : array [Frame] of Value;
  main_memory  : array [Addr] of Value;
  fabric       : record count: PoolCount; slot: array [PoolIndex] of FabMessage; end;

-- ADDRESS MAP
-- (frame 0, sector 0), (frame 0, sector 1), (frame 1, sector 0), all line 0
function frame_of(a: Addr): Frame;
begin
  if a = 2 then return 1; else return 0; endif;
end;

function sector_of(a: Addr): Sector;
begin
  if a = 1 then return 1; else return 0; endif;
end;

function addr_of(f: Frame; s: Sector): Addr;
begin
  for a: Addr do
    if frame_of(a) = f & sector_of(a) = s then return a; endif;
  endfor;
  error "line outside the address map";
  return 0;
end;

-- HELPERS
procedure clear_meta(var m: Meta);
begin
  m.sector_valid := false;
  m.sector := 0;
  m.valid := false;
  m.dirty := false;
end;

procedure free_entry(e: Entry);
begin
  undefine queue[e];
  queue[e].busy := false;
end;

procedure push_command(cmd: Command);
begin
  assert channel.count < CHAN_DEPTH "channel queue overflow";
  channel.slot[channel.count] := cmd;
  channel.count := channel.count + 1;
end;

procedure pop_command();
begin
  for i: ChanIndex do
    if i < channel.count - 1 then channel.slot[i] := channel.slot[i + 1]; endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure push_fabric(m: FabMessage);
begin
  assert fabric.count < POOL "fabric pool overflow";
  fabric.slot[fabric.count] := m;
  fabric.count := fabric.count + 1;
end;

procedure drop_fabric(i: PoolIndex);
begin
  for j: PoolIndex do
    if j >= i & j < fabric.count - 1 then fabric.slot[j] := fabric.slot[j + 1]; endif;
  endfor;
  fabric.count := fabric.count - 1;
  undefine fabric.slot[fabric.count];
end;

procedure note_issue(a: Addr; s: Seq);
begin
  assert last_issue[a] < s "line commands out of request order";
  last_issue[a] := s;
end;

-- A dropped tag entry loses the updates that HBM has not seen, so the lines
-- of its frame may then hold any older value of their own, but never data of
-- another line.
function own_value(a: Addr; v: Value): boolean;
begin
  if v >= MEMORY_START then return v = MEMORY_START + a; endif;
  if v = INIT_HBM then return a = addr_of(0, 1); endif;
  if v = HBM_START then return false; endif;
  return writer[v - 1] = a;
end;

function read_ok(a: Addr; v: Value; expect: Value): boolean;
begin
  return v = expect | (lost[frame_of(a)] & own_value(a, v));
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

procedure merge_update(w: TagWord);
begin
  write_queue.busy := true;
  write_queue.word := w;
end;

-- Requests that have hit or line-missed in the frame and still hold an entry
function frame_held(f: Frame): boolean;
begin
  return exists e: Entry do
    queue[e].busy & (queue[e].state = COMMAND | queue[e].state = FILL_WAIT)
    & frame_of(queue[e].addr) = f
  endexists;
end;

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
  return (exists o: Entry do
            o != e & queue[o].busy & queue[o].addr = queue[e].addr & queue[o].seq < queue[e].seq
          endexists)
       | (wb.busy & wb.addr = queue[e].addr);
end;

function wb_hit(a: Addr): boolean;
begin
  return wb.busy & wb.addr = a;
end;

function newer_copy(): boolean;
begin
  return write_queue.busy | (BYPASS_WRITTEN = 1 & (port_write.busy | written.busy));
end;

-- Loop bypass: the write queue, then the words written in the last two cycles
function bypass(raw: TagWord): TagWord;
begin
  if write_queue.busy then return write_queue.word; endif;
  if BYPASS_WRITTEN = 1 & port_write.busy then return port_write.word; endif;
  if BYPASS_WRITTEN = 1 & written.busy then return written.word; endif;
  return raw;
end;

-- The old sector's dirty line moves to the writeback table, and its HBM
-- read goes out ahead of any command of the new sector. The rewritten word,
-- with no line valid, follows it to HBM, so that a fetch after a lost entry
-- never finds the old sector there.
procedure replace_sector(var w: TagWord; s: Sector);
var cmd: Command;
begin
  if w.meta.sector_valid & w.meta.valid & w.meta.dirty then
    assert !wb.busy "writeback table overflow";
    wb.busy := true;
    wb.state := WB_READ;
    wb.addr := addr_of(w.frame, w.meta.sector);
    undefine cmd;
    cmd.kind := READ_WB;
    cmd.frame := w.frame;
    push_command(cmd);
  endif;
  clear_meta(w.meta);
  w.meta.sector_valid := true;
  w.meta.sector := s;

  if FIX_REWRITE_WORD = 1 then
    undefine cmd;
    cmd.kind := WRITE_META;
    cmd.frame := w.frame;
    cmd.meta := w.meta;
    push_command(cmd);
  endif;
end;

function quiet(): boolean;
begin
  return next_request = REQUESTS
       & (forall e: Entry do !queue[e].busy endforall)
       & !stage1.busy & !stage2.busy & !stage3.busy & !stage4.busy
       & !write_queue.busy & !port_write.busy
       & (forall f: Frame do frames[f].state = IDLE endforall)
       & !wb.busy & channel.count = 0 & fabric.count = 0;
end;

-- LOOP CYCLE
-- Hit or line miss, with the result going to stage3
procedure access(e: Entry; word: TagWord; changed: boolean);
var w: TagWord;
var c: boolean;
begin
  w := word;
  c := changed;
  stage3.busy := true;
  stage3.entry := e;
  if queue[e].op = WRITE then
    stage3.action := HBM_WRITE;
    queue[e].state := COMMAND;
    w.meta.valid := true;
    w.meta.dirty := true;
    c := true;
  elsif w.meta.valid then
    stage3.action := HBM_READ;
    queue[e].state := COMMAND;
  else
    stage3.action := FABRIC_READ;
    queue[e].state := FILL_WAIT;
    w.meta.valid := true;
    c := true;
  endif;
  if c then merge_update(w); endif;
end;


-- One pass of the loop on the tag register. The result goes to stage3.
procedure loop_pass();
var word: TagWord;
var e: Entry;
var f: Frame;
var a: Addr;
var cmd: Command;
var changed: boolean;
begin
  undefine stage3;
  stage3.busy := false;
  if !stage2.busy then return; endif;

  word := bypass(stage2.data.word);
  if stage2.kind = LOOKUP then e := stage2.entry; endif;
  f := stage2.frame;
  undefine cmd;

  -- SECDED on the raw SRAM word
  if (stage2.data.upset | stage2.data.damaged) & !(FIX_ECC = 1 & newer_copy()) then
    if stage2.data.damaged then
      lost[stage2.data.word.frame] := true;
      undefine word;
      word.present := false;
    else
      word := stage2.data.word;
    endif;
    merge_update(word);
    if stage2.kind = LOOKUP then queue[e].state := WAITING; endif;
    return;
  endif;

  switch stage2.kind
  case INSTALL:
    assert frames[f].state = FETCHED "install with no fetched word";
    assert !(word.present & word.frame = f) "frame installed twice";
    if FIX_VICTIM = 1 & word.present then
      if frames[word.frame].state != IDLE | frame_has_fill(word.frame) then
        return;
      endif;
      cmd.kind := WRITE_META;
      cmd.frame := word.frame;
      cmd.meta := word.meta;
      push_command(cmd);
    endif;
    word.present := true;
    word.frame := f;
    word.meta := frames[f].meta;
    merge_update(word);
    undefine frames[f];
    frames[f].state := IDLE;
    wake_frame(f);

  case REPLACE:
    assert frames[f].state = REPLACE_PENDING "replacement pass with no pending replacement";
    e := frames[f].entry;
    if word.present & word.frame = f then
      if frame_held(f) | (wb.busy & word.meta.dirty & word.meta.valid & word.meta.sector_valid)
         | (FIX_CONTINUE = 1 & FIX_WB_CHECK = 1 & wb_hit(queue[e].addr)) then
        return;
      endif;
      replace_sector(word, frames[f].sector);
      if FIX_CONTINUE = 1 then
        access(e, word, true);
      else
        merge_update(word);
      endif;
    elsif FIX_CONTINUE = 1 then
      queue[e].state := WAITING;
    endif;
    undefine frames[f];
    frames[f].state := IDLE;
    wake_frame(f);

  case LOOKUP:
    a := queue[e].addr;
    assert frame_of(a) = f "lookup of another frame";

    if frames[f].state != IDLE then
      queue[e].state := SLEEPING;
      return;
    endif;

    -- A replacement ahead in the loop can put this line in the writeback
    -- table after the request passed its same-line check.
    if FIX_WB_CHECK = 1 & wb_hit(a) then
      queue[e].state := WAITING;
      return;
    endif;

    -- tag-cache miss
    if !(word.present & word.frame = f) then
      frames[f].state := FETCH;
      if FIX_VICTIM = 0 & word.present then
        cmd.kind := WRITE_META;
        cmd.frame := word.frame;
        cmd.meta := word.meta;
        push_command(cmd);
        undefine cmd;
      endif;
      cmd.kind := READ_META;
      cmd.frame := f;
      push_command(cmd);
      queue[e].state := SLEEPING;
      return;
    endif;

    changed := false;

    -- sector mismatch
    if !word.meta.sector_valid | word.meta.sector != sector_of(a) then
      if FIX_REPLACE = 1 then
        frames[f].state := REPLACE_PENDING;
        frames[f].sector := sector_of(a);
        frames[f].entry := e;
        queue[e].state := SLEEPING;
        return;
      endif;
      if older_in_frame(e, f) | (wb.busy & word.meta.dirty & word.meta.valid & word.meta.sector_valid) then
        queue[e].state := WAITING;
        return;
      endif;
      replace_sector(word, sector_of(a));
      changed := true;
    endif;

    access(e, word, changed);
  endswitch;
end;

-- LANE LAUNCH
procedure launch();
var e: Entry;
var cmd: Command;
var m: FabMessage;
begin
  if !stage4.busy then return; endif;
  e := stage4.entry;
  note_issue(queue[e].addr, queue[e].seq);
  undefine cmd;
  switch stage4.action
  case HBM_READ:
    cmd.kind := READ_DATA;
    cmd.frame := frame_of(queue[e].addr);
    cmd.addr := queue[e].addr;
    cmd.expect := queue[e].expect;
    push_command(cmd);
    free_entry(e);
  case HBM_WRITE:
    cmd.kind := WRITE_DATA;
    cmd.frame := frame_of(queue[e].addr);
    cmd.value := queue[e].seq + 1;
    push_command(cmd);
    free_entry(e);
  case FABRIC_READ:
    undefine m;
    m.kind := FAB_READ;
    m.entry := e;
    m.addr := queue[e].addr;
    m.value := 0;
    push_fabric(m);
  endswitch;
end;

-- An install waits while its victim is blocked, so that it does not take
-- every issue slot from the replacement that would unblock it.
function install_ready(): boolean;
var word: TagWord;
begin
  if FIX_VICTIM = 0 then return true; endif;
  if write_queue.busy then
    word := write_queue.word;
  elsif port_write.busy then
    word := port_write.word;
  else
    word := sram.word;
  endif;
  return !word.present | (frames[word.frame].state = IDLE & !frame_has_fill(word.frame));
end;

-- ISSUE INTO STAGE1
-- Miss control passes go first, then the oldest ready request. Issue stalls
-- while free write queue entries are fewer than lookups in flight plus one.
procedure issue();
var picked: boolean;
var best: Entry;
var found: boolean;
begin
  undefine stage1;
  stage1.busy := false;

  if (WQ_SIZE - (write_queue.busy ? 1 : 0)) < (stage2.busy ? 1 : 0) + 1 then
    return;
  endif;

  picked := false;
  for f: Frame do
    if !picked & !(stage2.busy & stage2.kind != LOOKUP & stage2.frame = f) then
      if frames[f].state = FETCHED & install_ready() then
        stage1.busy := true;
        stage1.kind := INSTALL;
        stage1.frame := f;
        picked := true;
      elsif frames[f].state = REPLACE_PENDING & !frame_held(f) then
        stage1.busy := true;
        stage1.kind := REPLACE;
        stage1.frame := f;
        picked := true;
      endif;
    endif;
  endfor;
  if picked then return; endif;

  found := false;
  for e: Entry do
    if queue[e].busy then
      if queue[e].state = WAITING & !line_hazard(e) then
        if !found then
          best := e;
          found := true;
        elsif queue[e].seq < queue[best].seq then
          best := e;
        endif;
      endif;
    endif;
  endfor;
  if found then
    queue[best].state := IN_PIPE;
    stage1.busy := true;
    stage1.kind := LOOKUP;
    stage1.entry := best;
    stage1.frame := frame_of(queue[best].addr);
  endif;
end;

-- START
procedure start_common();
begin
  next_request := 0;
  undefine writer;
  errors_left := ERRORS;
  losses_left := LOSSES;
  for a: Addr do
    last_write[a] := MEMORY_START + a;
    last_issue[a] := -1;
    main_memory[a] := MEMORY_START + a;
  endfor;
  for e: Entry do free_entry(e); endfor;
  undefine stage1; stage1.busy := false;
  undefine stage2; stage2.busy := false;
  undefine stage3; stage3.busy := false;
  undefine stage4; stage4.busy := false;
  undefine sram;
  sram.word.present := false;
  sram.upset := false;
  sram.damaged := false;
  undefine write_queue; write_queue.busy := false;
  undefine port_write; port_write.busy := false;
  undefine written; written.busy := false;
  for f: Frame do
    undefine frames[f];
    frames[f].state := IDLE;
    lost[f] := false;
    clear_meta(hbm_meta[f]);
    hbm_data[f] := HBM_START;
  endfor;
  undefine wb; wb.busy := false;
  undefine channel; channel.count := 0;
  undefine fabric; fabric.count := 0;
end;

startstate "metadata initialized"
begin
  start_common();
end;

-- Frame 0 holds sector 1 with its line dirty, and its word is cached.
startstate "dirty line cached"
begin
  start_common();
  hbm_meta[0].sector_valid := true;
  hbm_meta[0].sector := 1;
  hbm_meta[0].valid := true;
  hbm_meta[0].dirty := true;
  hbm_data[0] := INIT_HBM;
  last_write[1] := INIT_HBM;
  sram.word.present := true;
  sram.word.frame := 0;
  sram.word.meta := hbm_meta[0];
end;

-- CLOCK
-- arrival: 0 is no request, else op and address. hbm_step: the channel
-- executes its oldest command. fabric_step: 0 is none, else the fabric serves
-- that request and its response arrives. flip: 0 is none, 1 flips a bit of
-- the SRAM word, 2 makes it uncorrectable. A double error is made only in a
-- cycle in which a pass reads the word, because until then it changes
-- nothing and would only multiply the states.
ruleset arrival: 0..2 * ADDRS; hbm_step: boolean; fabric_step: 0..POOL; flip: 0..2 do
  rule "cycle"
    (arrival = 0 | (next_request < REQUESTS & exists e: Entry do !queue[e].busy endexists))
    & (!hbm_step | channel.count > 0)
    & (fabric_step = 0 | fabric_step <= fabric.count)
    & (flip = 0 | (errors_left > 0 & sram.word.present & !sram.upset & !sram.damaged))
    & (flip != 2 | (losses_left > 0 & stage1.busy))
    & (channel.count + 4 <= CHAN_DEPTH | hbm_step)
  ==>
  var placed: boolean;
  var a: Addr;
  var cmd: Command;
  var m: FabMessage;
  var i: PoolIndex;
  var e: Entry;
  begin
    -- mesh request
    if arrival > 0 then
      a := (arrival - 1) % ADDRS;
      placed := false;
      for q: Entry do
        if !placed & !queue[q].busy then
          queue[q].busy := true;
          queue[q].seq := next_request;
          queue[q].addr := a;
          queue[q].state := WAITING;
          if arrival > ADDRS then
            queue[q].op := WRITE;
            last_write[a] := next_request + 1;
            writer[next_request] := a;
          else
            queue[q].op := READ;
            queue[q].expect := last_write[a];
          endif;
          placed := true;
        endif;
      endfor;
      next_request := next_request + 1;
    endif;

    -- tag SRAM errors
    if flip = 1 then
      sram.upset := true;
      errors_left := errors_left - 1;
    elsif flip = 2 then
      sram.damaged := true;
      errors_left := errors_left - 1;
      losses_left := losses_left - 1;
    endif;

    -- HBM channel
    if hbm_step then
      cmd := channel.slot[0];
      pop_command();
      switch cmd.kind
      case READ_DATA:
        assert read_ok(cmd.addr, hbm_data[cmd.frame], cmd.expect) "read returned stale or foreign data";
      case WRITE_DATA:
        hbm_data[cmd.frame] := cmd.value;
      case WRITE_META:
        hbm_meta[cmd.frame] := cmd.meta;
      case READ_META:
        if frames[cmd.frame].state != FETCH then
          error "metadata returned for a frame with no fetch";
        endif;
        frames[cmd.frame].state := FETCHED;
        frames[cmd.frame].meta := hbm_meta[cmd.frame];
      case READ_WB:
        if !wb.busy | wb.state != WB_READ then
          error "writeback data for an idle writeback entry";
        endif;
        wb.state := WB_ACK;
        undefine m;
        m.kind := FAB_WRITE;
        m.addr := wb.addr;
        m.value := hbm_data[cmd.frame];
        push_fabric(m);
      endswitch;
    endif;

    -- fabric, which keeps the order of requests to one line
    if fabric_step > 0 then
      i := fabric_step - 1;
      m := fabric.slot[i];
      if !(exists j: PoolIndex do j < i & fabric.slot[j].addr = m.addr endexists) then
        drop_fabric(i);
        if m.kind = FAB_READ then
          e := m.entry;
          if !queue[e].busy | queue[e].state != FILL_WAIT then
            error "fabric data for an idle tag";
          endif;
          assert read_ok(m.addr, main_memory[m.addr], queue[e].expect) "read returned stale or foreign data";
          if sram.word.present & sram.word.frame = frame_of(m.addr) & !write_queue.busy & !port_write.busy then
            -- A word fetched again after a lost entry can show the line invalid.
            assert sram.word.meta.sector_valid & sram.word.meta.sector = sector_of(m.addr)
                   & (sram.word.meta.valid | lost[frame_of(m.addr)]) "fill into a frame that holds another sector";
          endif;
          undefine cmd;
          cmd.kind := WRITE_DATA;
          cmd.frame := frame_of(m.addr);
          cmd.value := main_memory[m.addr];
          push_command(cmd);
          free_entry(e);
        else
          if !wb.busy | wb.state != WB_ACK then
            error "write acknowledge for an idle writeback entry";
          endif;
          main_memory[m.addr] := m.value;
          undefine wb;
          wb.busy := false;
        endif;
      endif;
    endif;

    -- pipeline, from the last stage back
    launch();
    stage4 := stage3;
    loop_pass();

    -- SRAM port: a read of stage1 or a write from the queue
    written := port_write;
    if port_write.busy then
      sram.word := port_write.word;
      sram.upset := false;
      sram.damaged := false;
    endif;
    undefine port_write;
    port_write.busy := false;
    if stage1.busy then
      stage2 := stage1;
      stage2.data := sram;
    else
      undefine stage2;
      stage2.busy := false;
    endif;

    issue();
    if !stage1.busy & write_queue.busy then
      port_write := write_queue;
      undefine write_queue;
      write_queue.busy := false;
    endif;
  end;
endruleset;

-- PROPERTIES
-- Every line ends with the data of its last write, where the metadata says
-- it is, and a clean line in HBM matches main memory.
function at_rest(a: Addr): boolean;
var f: Frame;
var m: Meta;
var in_hbm: boolean;
begin
  f := frame_of(a);
  if sram.word.present & sram.word.frame = f then
    m := sram.word.meta;
  else
    m := hbm_meta[f];
  endif;
  in_hbm := m.sector_valid & m.sector = sector_of(a) & m.valid;

  if lost[f] then
    return own_value(a, main_memory[a]) & (!in_hbm | own_value(a, hbm_data[f]));
  endif;
  if in_hbm then
    return hbm_data[f] = last_write[a] & (m.dirty | main_memory[a] = last_write[a]);
  endif;
  return main_memory[a] = last_write[a];
end;

invariant "data at rest"
  !quiet() | forall a: Addr do at_rest(a) endforall;

invariant "written line not in writeback"
  forall e: Entry do
    !(queue[e].busy & (queue[e].state = COMMAND | queue[e].state = FILL_WAIT)
      & wb.busy & wb.addr = queue[e].addr)
  endforall;

liveness "work drains" quiet();
