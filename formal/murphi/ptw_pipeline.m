-- SIZES

const
  PORTS : 2;
  CONTEXTS : 2;
  PAGES : 2;
  GROUPS : 2;
  WAYS : 2;
  BEATS : 2;        -- stands for the four beats of a group
  CHANGES : 1;      -- table changes the hypervisor makes in one run
  INVALIDATIONS : 2;   -- invalidations sent for one change
  FIRST_STAGE : 2;
  LAST_STAGE : 8;
  SWEEP_SLOTS : 2;  -- primary and secondary group of the victim

-- WRONG VARIANTS

-- The make fragment sets exactly one of these to true and expects the named check to fail.
  BUG_NO_SQUASH : false;             -- the secondary slot resolves although the primary did
  BUG_STALE_MERGE_VECTOR : false;    -- the merge vector is not updated after stage 2
  BUG_ANSWER_BEFORE_MERGE : false;   -- a context answers ahead of a merge in the same cycle
  BUG_NO_ALLOCATION_MATCH : false;   -- the victim is not matched at context allocation
  BUG_ACK_AT_SWEEP_ISSUE : false;    -- the drain starts when the last sweep slot issues
  BUG_ACK_BEFORE_DRAIN : false;      -- the acknowledgement does not wait for queued responses
  BUG_READY_AT_SWEEP_END : false;    -- the next invalidation is taken once the sweep has issued
  BUG_NO_CONTEXT_RESERVE : false;    -- a request issues without a context reserved
  BUG_RESERVATION_LEAK : false;      -- a hit keeps its context reservation

type
  port_t : scalarset(PORTS);
  context_t : scalarset(CONTEXTS);
  way_t : scalarset(WAYS);
  page_t : 0..PAGES-1;
  group_t : 0..GROUPS-1;
  beat_t : 0..BEATS-1;
  role_t : 0..1;                  -- 0 primary, 1 secondary
  version_t : 0..CHANGES;
  number_t : 0..INVALIDATIONS;
  id_t : 0..1;
  stage_t : FIRST_STAGE..LAST_STAGE;

  place_t : enum { ABSENT, PRIMARY, SECONDARY };

  entry_t : record
    place : place_t;
    version : version_t;
  end;

  copy_t : record
    present : boolean;
    version : version_t;          -- undefined when absent
  end;

  way_state_t : record
    valid : boolean;
    reserved : boolean;
    tag : group_t;
    beat : array [beat_t] of copy_t;
  end;

  command_t : record
    page : page_t;
    number : number_t;
    version : version_t;          -- the page's version when sent
  end;

  request_phase_t : enum { IDLE, INPUT, ISSUED };

  request_t : record
    phase : request_phase_t;
    page : page_t;
    id : id_t;
    absent_seen : boolean;        -- the entry was absent at some time while outstanding
    answered : boolean;
  end;

  result_t : enum { TRANSLATION, NO_MATCH };

  response_t : record
    valid : boolean;
    id : id_t;
    page : page_t;
    result : result_t;
    version : version_t;
  end;

  requester_t : record
    member : boolean;
    id : id_t;
    late : boolean;               -- merged after this pass issued a group read
  end;

  slot_kind_t : enum { EMPTY, LOOKUP_PRIMARY, LOOKUP_SECONDARY, SLICE, TAG, SWEEP };

  slot_t : record
    kind : slot_kind_t;
    port : port_t;                -- lookups
    page : page_t;
    merge : array [context_t] of boolean;
    found : boolean;
    version : version_t;
    context : context_t;          -- fills
    way : way_t;
    beat : beat_t;
    data : copy_t;
    cancel : boolean;
    group : group_t;              -- tag writes and sweeps
    last : boolean;               -- last sweep slot
  end;

  fill_t : enum { FILL_UNSET, FILL_ACTIVE, FILL_CLOSING, FILL_OFF };

  phase_t : enum { FREE, GROUP_WALK, HOST_WALK, ANSWER };

  context_state_t : record
    phase : phase_t;
    page : page_t;
    requester : array [port_t] of requester_t;
    restart : boolean;
    role : role_t;
    beats_in : 0..BEATS;
    slices_out : 0..BEATS;
    buffer : array [beat_t] of copy_t;
    fill : fill_t;
    fill_way : way_t;
    found : boolean;
    version : version_t;
    result : result_t;
  end;

  read_kind_t : enum { READ_GROUP, READ_HOST };

  read_t : record
    busy : boolean;
    kind : read_kind_t;
    next_beat : beat_t;
    snapshot : array [beat_t] of copy_t;   -- memory when the read was taken
  end;

  inval_phase_t : enum { INV_IDLE, INV_SWEEP, INV_WAIT, INV_DRAIN, INV_ACK };

  inval_t : record
    phase : inval_phase_t;
    victim : command_t;
    sweeps_left : 0..SWEEP_SLOTS;
    drain : array [port_t] of 0..2;
  end;

var
  -- MEMORY AND HYPERVISOR
  entry : array [page_t] of entry_t;
  changes_left : 0..CHANGES;
  sent : number_t;
  acked : number_t;
  floor : array [page_t] of version_t;   -- versions below this were removed and acknowledged
  fabric : array [0..INVALIDATIONS-1] of command_t;
  fabric_count : 0..INVALIDATIONS;

  -- CORES AND PORTS
  request : array [port_t] of request_t;
  input_valid : array [port_t] of boolean;   -- stage 0 input register
  out : array [port_t] of response_t;        -- output register, head of the queue

  -- WALKER
  pipe : array [stage_t] of slot_t;
  reserved : 0..CONTEXTS+PORTS;
  way : array [way_t] of way_state_t;
  ctx : array [context_t] of context_state_t;
  inval : inval_t;

  -- L2
  l2 : array [context_t] of read_t;

  -- CHOICES LEFT OPEN
  -- Each is set by a rule of its own in a cycle where it matters, and cleared by the clock.
  lru_way : way_t;              -- victim when every way is valid or reserved
  htc_hit : boolean;            -- host translation cache outcome at stage 7
  port_first : port_t;          -- arbiter preference between two waiting ports
  fill_first : context_t;       -- arbiter preference between two waiting fills

-- TABLE LAYOUT

-- Page p lives in group p as primary and in group p+1 as secondary, and its
-- entry sits in the beat equal to its role. The two pages share both groups.
function group_of(p : page_t; r : role_t) : group_t;
begin
  return (p + r) % GROUPS;
end;

function page_of(g : group_t; b : beat_t) : page_t;
begin
  return (g + b) % PAGES;
end;

function memory_copy(g : group_t; b : beat_t) : copy_t;
var value : copy_t;
var p : page_t;
begin
  p := page_of(g, b);
  if (b = 0 & entry[p].place = PRIMARY) | (b = 1 & entry[p].place = SECONDARY) then
    value.present := true;
    value.version := entry[p].version;
  else
    value.present := false;
    undefine value.version;
  endif;
  return value;
end;

-- VICTIM MATCHING

function inval_registered() : boolean;
begin
  return inval.phase != INV_IDLE;
end;

function covers_page(q : page_t) : boolean;
begin
  return inval.victim.page = q;
end;

function covers_group(g : group_t) : boolean;
begin
  return group_of(inval.victim.page, 0) = g | group_of(inval.victim.page, 1) = g;
end;

-- SLOTS AND WAYS

function empty_slot() : slot_t;
var s : slot_t;
begin
  undefine s;
  s.kind := EMPTY;
  return s;
end;

procedure clear_way(w : way_t);
begin
  way[w].valid := false;
  undefine way[w].tag;
  undefine way[w].beat;
end;

function free_contexts() : 0..CONTEXTS;
var count : 0..CONTEXTS;
begin
  count := 0;
  for c : context_t do
    if ctx[c].phase = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- L2 READS

procedure issue_read(c : context_t; kind : read_kind_t; g : group_t);
begin
  assert !l2[c].busy "a second read outstanding on one ARID";
  l2[c].busy := true;
  l2[c].kind := kind;
  l2[c].next_beat := 0;
  if kind = READ_GROUP then
    for b : beat_t do
      l2[c].snapshot[b] := memory_copy(g, b);
    endfor;
  endif;
end;

-- CONTEXTS

procedure free_context(c : context_t);
begin
  ctx[c].phase := FREE;
  undefine ctx[c].page;
  undefine ctx[c].requester;
  undefine ctx[c].restart;
  undefine ctx[c].role;
  undefine ctx[c].beats_in;
  undefine ctx[c].slices_out;
  undefine ctx[c].buffer;
  undefine ctx[c].fill;
  undefine ctx[c].fill_way;
  undefine ctx[c].found;
  undefine ctx[c].version;
  undefine ctx[c].result;
end;

procedure start_group(c : context_t; r : role_t);
begin
  ctx[c].phase := GROUP_WALK;
  ctx[c].role := r;
  ctx[c].beats_in := 0;
  ctx[c].slices_out := 0;
  undefine ctx[c].buffer;
  ctx[c].fill := FILL_UNSET;
  undefine ctx[c].fill_way;
  ctx[c].found := false;
  undefine ctx[c].version;
  undefine ctx[c].result;
  issue_read(c, READ_GROUP, group_of(ctx[c].page, r));
end;

procedure begin_pass(c : context_t);
begin
  ctx[c].restart := false;
  for n : port_t do
    if ctx[c].requester[n].member then
      ctx[c].requester[n].late := false;
    endif;
  endfor;
  start_group(c, 0);
end;

function read_or_fill_pending(c : context_t) : boolean;
begin
  return l2[c].busy
    | (ctx[c].phase = GROUP_WALK & (ctx[c].fill = FILL_ACTIVE | ctx[c].fill = FILL_CLOSING));
end;

-- A context keeps its read and its reserved way, and restarts once both are done.
procedure mark_restart(c : context_t);
begin
  if ctx[c].phase = FREE then
    return;
  endif;
  if read_or_fill_pending(c) then
    ctx[c].restart := true;
    if ctx[c].phase = GROUP_WALK & ctx[c].fill = FILL_UNSET then
      ctx[c].fill := FILL_OFF;
    endif;
  else
    begin_pass(c);
  endif;
end;

function pass_started(c : context_t) : boolean;
begin
  return !ctx[c].restart & ctx[c].phase != HOST_WALK;
end;

-- RESPONSES

procedure push_response(n : port_t; page : page_t; result : result_t; version : version_t; id : id_t);
begin
  assert request[n].phase = ISSUED & request[n].id = id & !request[n].answered "a request answered twice";
  assert !out[n].valid "a response without a queue slot";
  request[n].answered := true;
  out[n].valid := true;
  out[n].id := id;
  out[n].page := page;
  out[n].result := result;
  if result = TRANSLATION then
    out[n].version := version;
  else
    undefine out[n].version;
  endif;
end;

-- STAGE 8

-- A committed walk merges onto the context its vector names, else turns the
-- reservation into a context. A carried guest match skips the group reads.
procedure commit_walk(s : slot_t; carried : boolean; var allocated : array [context_t] of boolean);
var done : boolean;
begin
  done := false;
  for c : context_t do
    if !done & s.merge[c] then
      -- a merge onto a context that has been freed is lost
      if ctx[c].phase != FREE then
        assert !ctx[c].requester[s.port].member "a port merged twice onto one context";
        ctx[c].requester[s.port].member := true;
        ctx[c].requester[s.port].id := request[s.port].id;
        ctx[c].requester[s.port].late := pass_started(c);
      endif;
      done := true;
    endif;
  endfor;

  for c : context_t do
    if !done & ctx[c].phase = FREE then
      ctx[c].page := s.page;
      for m : port_t do
        ctx[c].requester[m].member := false;
      endfor;
      ctx[c].requester[s.port].member := true;
      ctx[c].requester[s.port].id := request[s.port].id;
      ctx[c].requester[s.port].late := false;
      ctx[c].restart := false;
      allocated[c] := true;
      if carried & !(inval_registered() & covers_page(s.page) & !BUG_NO_ALLOCATION_MATCH) then
        ctx[c].phase := HOST_WALK;
        ctx[c].version := s.version;
        issue_read(c, READ_HOST, 0);
      else
        start_group(c, 0);
      endif;
      done := true;
    endif;
  endfor;

  assert done "a walk committed without a context";
end;

procedure return_reservation();
begin
  assert reserved > 0 "a reservation returned twice";
  reserved := reserved - 1;
end;

procedure resolve(var allocated : array [context_t] of boolean; var pushed : array [port_t] of boolean);
var s : slot_t;
begin
  s := pipe[LAST_STAGE];
  if s.kind = LOOKUP_PRIMARY | s.kind = LOOKUP_SECONDARY then
    if s.found & htc_hit then
      push_response(s.port, s.page, TRANSLATION, s.version, request[s.port].id);
      pushed[s.port] := true;
      if !BUG_RESERVATION_LEAK then
        return_reservation();
      endif;
    elsif s.found then
      commit_walk(s, true, allocated);
      return_reservation();
    elsif s.kind = LOOKUP_SECONDARY then
      commit_walk(s, false, allocated);
      return_reservation();
    endif;

    -- a resolved primary squashes its secondary
    if s.kind = LOOKUP_PRIMARY & s.found & !BUG_NO_SQUASH then
      assert pipe[LAST_STAGE - 1].kind = LOOKUP_SECONDARY "the secondary slot does not follow its primary";
      pipe[LAST_STAGE - 1] := empty_slot();
    endif;
  endif;
end;

-- CONTEXT ANSWERS

-- One response a port each cycle, so a port that stage 8 wrote waits.
procedure answer(var pushed : array [port_t] of boolean; var freed : array [context_t] of boolean);
begin
  for c : context_t do
    if ctx[c].phase = ANSWER & !ctx[c].restart then
      for n : port_t do
        if ctx[c].requester[n].member & !pushed[n] & !out[n].valid
           & (ctx[c].result = TRANSLATION | !ctx[c].requester[n].late) then
          push_response(n, ctx[c].page, ctx[c].result, ctx[c].version, ctx[c].requester[n].id);
          pushed[n] := true;
          ctx[c].requester[n].member := false;
          undefine ctx[c].requester[n].id;
          undefine ctx[c].requester[n].late;
        endif;
      endfor;

      if forall n : port_t do !ctx[c].requester[n].member endforall then
        free_context(c);
        freed[c] := true;
      elsif ctx[c].result = NO_MATCH
            & forall n : port_t do ctx[c].requester[n].member -> ctx[c].requester[n].late endforall then
        -- late requesters get no match only from reads issued after they merged
        begin_pass(c);
      endif;
    endif;
  endfor;
end;

-- CACHE STAGES

-- A lookup compares tag and data together at stage 3 here. The data macros
-- are written only at stage 4, by slices of a reserved way whose valid bit is
-- already clear, so the data read at stage 4 gives the same result.
procedure stage_three();
var s : slot_t;
var g : group_t;
var r : role_t;
begin
  s := pipe[3];
  switch s.kind
  case LOOKUP_PRIMARY, LOOKUP_SECONDARY:
    if s.kind = LOOKUP_PRIMARY then
      r := 0;
    else
      r := 1;
    endif;
    g := group_of(s.page, r);
    pipe[3].found := false;
    for w : way_t do
      if way[w].valid & way[w].tag = g then
        if way[w].beat[r].present then
          pipe[3].found := true;
          pipe[3].version := way[w].beat[r].version;
        endif;
      endif;
    endfor;

  case TAG:
    if s.cancel | ctx[s.context].restart then
      way[s.way].reserved := false;
      clear_way(s.way);
    else
      for w : way_t do
        if way[w].valid & way[w].tag = s.group then
          clear_way(w);
        endif;
      endfor;
      way[s.way].tag := s.group;
      way[s.way].valid := true;
      way[s.way].reserved := false;
    endif;
    assert ctx[s.context].fill = FILL_CLOSING & ctx[s.context].fill_way = s.way "a tag write for a fill that is not closing";
    ctx[s.context].fill := FILL_OFF;
    undefine ctx[s.context].fill_way;

  case SWEEP:
    for w : way_t do
      if way[w].valid & way[w].tag = s.group then
        clear_way(w);
      endif;
    endfor;

  else
  endswitch;
end;

procedure stage_four();
var s : slot_t;
begin
  s := pipe[4];
  if s.kind = SLICE then
    way[s.way].beat[s.beat] := s.data;
  endif;
end;

-- WALK PROGRESS

-- The victim way is taken when the first beat is in, before any slice slot
-- issues: its valid bit clears at once and it stays reserved.
procedure take_victim(c : context_t);
var chosen : boolean;
var w : way_t;
begin
  chosen := false;
  if !(inval_registered() & covers_group(group_of(ctx[c].page, ctx[c].role))) then
    for v : way_t do
      if !chosen & !way[v].reserved & way[v].valid & way[v].tag = group_of(ctx[c].page, ctx[c].role) then
        chosen := true;
        w := v;
      endif;
    endfor;
    for v : way_t do
      if !chosen & !way[v].reserved & !way[v].valid then
        chosen := true;
        w := v;
      endif;
    endfor;
    if !chosen & !isundefined(lru_way) then
      if !way[lru_way].reserved then
        chosen := true;
        w := lru_way;
      endif;
    endif;
    for v : way_t do
      if !chosen & !way[v].reserved then
        chosen := true;
        w := v;
      endif;
    endfor;
  endif;

  if chosen then
    clear_way(w);
    way[w].reserved := true;
    ctx[c].fill := FILL_ACTIVE;
    ctx[c].fill_way := w;
  else
    ctx[c].fill := FILL_OFF;
    undefine ctx[c].buffer;
  endif;
end;

procedure progress();
begin
  for c : context_t do
    if ctx[c].phase = GROUP_WALK then
      if ctx[c].fill = FILL_UNSET & ctx[c].beats_in > 0 then
        take_victim(c);
      endif;
      if ctx[c].beats_in = BEATS & ctx[c].fill = FILL_OFF then
        if ctx[c].restart then
          begin_pass(c);
        elsif ctx[c].found then
          ctx[c].phase := ANSWER;
          ctx[c].result := TRANSLATION;
          undefine ctx[c].role;
          undefine ctx[c].beats_in;
          undefine ctx[c].slices_out;
          undefine ctx[c].fill;
          undefine ctx[c].found;
        elsif ctx[c].role = 0 then
          start_group(c, 1);
        else
          ctx[c].phase := ANSWER;
          ctx[c].result := NO_MATCH;
          undefine ctx[c].role;
          undefine ctx[c].beats_in;
          undefine ctx[c].slices_out;
          undefine ctx[c].fill;
          undefine ctx[c].found;
        endif;
      endif;
    elsif ctx[c].phase = HOST_WALK & !l2[c].busy & ctx[c].restart then
      begin_pass(c);
    endif;
  endfor;
end;

-- INVALIDATION

procedure take_invalidation();
begin
  inval.victim := fabric[0];
  for i : 0..INVALIDATIONS-1 do
    if i < INVALIDATIONS - 1 then
      fabric[i] := fabric[i + 1];
    endif;
  endfor;
  fabric_count := fabric_count - 1;
  undefine fabric[fabric_count];
  inval.phase := INV_SWEEP;
  inval.sweeps_left := SWEEP_SLOTS;
  undefine inval.drain;

  -- restart at acceptance
  for c : context_t do
    if ctx[c].phase != FREE then
      if covers_page(ctx[c].page) | read_or_fill_pending(c) then
        mark_restart(c);
      endif;
    endif;
  endfor;
end;

procedure start_drain();
begin
  inval.phase := INV_DRAIN;
  for n : port_t do
    if out[n].valid & !BUG_ACK_BEFORE_DRAIN then
      inval.drain[n] := 1;
    else
      inval.drain[n] := 0;
    endif;
  endfor;
end;

-- ISSUE

function fill_waiting(c : context_t) : boolean;
begin
  return ctx[c].phase = GROUP_WALK & ctx[c].fill = FILL_ACTIVE
    & (ctx[c].restart | ctx[c].slices_out < ctx[c].beats_in | ctx[c].slices_out = BEATS);
end;

-- Order: the secondary slot due this cycle, sweeps, fills, new requests.
procedure issue(var next : slot_t);
var done : boolean;
begin
  next := empty_slot();
  done := false;

  if pipe[FIRST_STAGE].kind = LOOKUP_PRIMARY then
    next.kind := LOOKUP_SECONDARY;
    next.port := pipe[FIRST_STAGE].port;
    next.page := pipe[FIRST_STAGE].page;
    input_valid[next.port] := false;
    done := true;
  endif;

  if !done & inval.phase = INV_SWEEP then
    next.kind := SWEEP;
    next.group := group_of(inval.victim.page, SWEEP_SLOTS - inval.sweeps_left);
    next.last := inval.sweeps_left = 1;
    inval.sweeps_left := inval.sweeps_left - 1;
    if inval.sweeps_left = 0 then
      if BUG_ACK_AT_SWEEP_ISSUE then
        start_drain();
      else
        inval.phase := INV_WAIT;
      endif;
    endif;
    done := true;
  endif;

  for c : context_t do
    if !done & fill_waiting(c) & (isundefined(fill_first) | c = fill_first) then
      if ctx[c].restart then
        next.kind := TAG;
        next.context := c;
        next.way := ctx[c].fill_way;
        next.cancel := true;
        ctx[c].fill := FILL_CLOSING;
        undefine ctx[c].buffer;
        done := true;
      elsif ctx[c].slices_out < ctx[c].beats_in then
        next.kind := SLICE;
        next.context := c;
        next.way := ctx[c].fill_way;
        next.beat := ctx[c].slices_out;
        next.data := ctx[c].buffer[ctx[c].slices_out];
        undefine ctx[c].buffer[ctx[c].slices_out];
        ctx[c].slices_out := ctx[c].slices_out + 1;
        done := true;
      elsif ctx[c].slices_out = BEATS then
        next.kind := TAG;
        next.context := c;
        next.way := ctx[c].fill_way;
        next.group := group_of(ctx[c].page, ctx[c].role);
        -- fill matched against the victim when it issues
        next.cancel := inval_registered() & covers_group(next.group);
        ctx[c].fill := FILL_CLOSING;
        done := true;
      endif;
    endif;
  endfor;

  if !done then
    for n : port_t do
      if !done & input_valid[n] & (isundefined(port_first) | n = port_first)
         & (free_contexts() > reserved | BUG_NO_CONTEXT_RESERVE) then
        next.kind := LOOKUP_PRIMARY;
        next.port := n;
        next.page := request[n].page;
        reserved := reserved + 1;
        request[n].phase := ISSUED;
        done := true;
      endif;
    endfor;
  endif;
end;

-- MERGE VECTORS

procedure update_vectors(var allocated : array [context_t] of boolean; var freed : array [context_t] of boolean);
begin
  for k : stage_t do
    if pipe[k].kind = LOOKUP_PRIMARY | pipe[k].kind = LOOKUP_SECONDARY then
      if k = FIRST_STAGE then
        for c : context_t do
          pipe[k].merge[c] := ctx[c].phase != FREE & ctx[c].page = pipe[k].page;
        endfor;
      elsif !BUG_STALE_MERGE_VECTOR then
        for c : context_t do
          if freed[c] then
            pipe[k].merge[c] := false;
          endif;
          if allocated[c] & ctx[c].page = pipe[k].page then
            pipe[k].merge[c] := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

-- START

startstate "reset"
begin
  entry[0].place := PRIMARY;
  entry[0].version := 0;
  entry[1].place := SECONDARY;
  entry[1].version := 0;
  changes_left := CHANGES;
  sent := 0;
  acked := 0;
  for p : page_t do
    floor[p] := 0;
  endfor;
  undefine fabric;
  fabric_count := 0;

  for n : port_t do
    request[n].phase := IDLE;
    undefine request[n].page;
    request[n].id := 0;
    undefine request[n].absent_seen;
    undefine request[n].answered;
    input_valid[n] := false;
    undefine out[n];
    out[n].valid := false;
  endfor;

  for k : stage_t do
    pipe[k] := empty_slot();
  endfor;
  reserved := 0;
  for w : way_t do
    way[w].reserved := false;
    clear_way(w);
  endfor;
  for c : context_t do
    free_context(c);
    undefine l2[c];
    l2[c].busy := false;
  endfor;

  inval.phase := INV_IDLE;
  undefine inval.victim;
  undefine inval.sweeps_left;
  undefine inval.drain;

  undefine lru_way;
  undefine htc_hit;
  undefine port_first;
  undefine fill_first;
end;

-- OPEN CHOICES

function victim_open() : boolean;
begin
  return exists c : context_t do
      ctx[c].phase = GROUP_WALK & ctx[c].fill = FILL_UNSET & ctx[c].beats_in > 0
    endexists;
end;

function htc_open() : boolean;
begin
  return (pipe[LAST_STAGE].kind = LOOKUP_PRIMARY | pipe[LAST_STAGE].kind = LOOKUP_SECONDARY)
    & pipe[LAST_STAGE].found;
end;

function port_open() : boolean;
begin
  return forall n : port_t do input_valid[n] endforall
    & pipe[FIRST_STAGE].kind != LOOKUP_PRIMARY
    & (free_contexts() > reserved | BUG_NO_CONTEXT_RESERVE);
end;

function fill_open() : boolean;
begin
  return forall c : context_t do fill_waiting(c) endforall;
end;

ruleset w : way_t do
  rule "LRU names a victim way"
    isundefined(lru_way) & victim_open()
  ==>
  begin
    lru_way := w;
  end;
end;

ruleset hit : boolean do
  rule "host translation cache answers"
    isundefined(htc_hit) & htc_open()
  ==>
  begin
    htc_hit := hit;
  end;
end;

ruleset n : port_t do
  rule "arbiter prefers a port"
    isundefined(port_first) & port_open()
  ==>
  begin
    port_first := n;
  end;
end;

ruleset c : context_t do
  rule "arbiter prefers a fill"
    isundefined(fill_first) & fill_open()
  ==>
  begin
    fill_first := c;
  end;
end;

-- CLOCK

-- One rule is one clk cycle of the walker.
rule "clock"
  (isundefined(lru_way) -> !victim_open())
  & (isundefined(htc_hit) -> !htc_open())
  & (isundefined(port_first) -> !port_open())
  & (isundefined(fill_first) -> !fill_open())
==>
var allocated : array [context_t] of boolean;
var freed : array [context_t] of boolean;
var pushed : array [port_t] of boolean;
var next : slot_t;
begin
  for c : context_t do
    allocated[c] := false;
    freed[c] := false;
  endfor;
  for n : port_t do
    pushed[n] := false;
  endfor;

  if BUG_ANSWER_BEFORE_MERGE then
    answer(pushed, freed);
    resolve(allocated, pushed);
  else
    resolve(allocated, pushed);
    answer(pushed, freed);
  endif;

  stage_four();
  stage_three();
  progress();

  -- drain starts once the last sweep slot has left stage 8
  if inval.phase = INV_WAIT & pipe[LAST_STAGE].kind = SWEEP & pipe[LAST_STAGE].last then
    start_drain();
  endif;
  if inval.phase = INV_DRAIN & forall n : port_t do inval.drain[n] = 0 endforall then
    inval.phase := INV_ACK;
    undefine inval.drain;
  endif;

  issue(next);

  if fabric_count > 0
     & (inval.phase = INV_IDLE | (BUG_READY_AT_SWEEP_END & (inval.phase = INV_WAIT | inval.phase = INV_DRAIN))) then
    take_invalidation();
  endif;

  -- advance
  for k : stage_t do
    if k < LAST_STAGE then
      pipe[LAST_STAGE + FIRST_STAGE - k] := pipe[LAST_STAGE + FIRST_STAGE - k - 1];
    endif;
  endfor;
  pipe[FIRST_STAGE] := next;
  update_vectors(allocated, freed);

  undefine lru_way;
  undefine htc_hit;
  undefine port_first;
  undefine fill_first;
end;

-- CORES

ruleset n : port_t; p : page_t do
  rule "core sends a request"
    request[n].phase = IDLE & !input_valid[n]
  ==>
  begin
    request[n].phase := INPUT;
    request[n].page := p;
    request[n].id := 1 - request[n].id;
    request[n].absent_seen := entry[p].place = ABSENT;
    request[n].answered := false;
    input_valid[n] := true;
  end;
end;

ruleset n : port_t do
  rule "core takes a response"
    out[n].valid
  ==>
  begin
    if request[n].phase != ISSUED | out[n].id != request[n].id then
      error "a response for a request not outstanding";
    endif;
    assert out[n].page = request[n].page "a response for another page";
    if out[n].result = TRANSLATION then
      assert out[n].version >= floor[out[n].page] "a removed translation delivered after the acknowledgement";
    else
      assert request[n].absent_seen "no match while the entry was present";
    endif;

    if inval.phase = INV_DRAIN & inval.drain[n] > 0 then
      inval.drain[n] := inval.drain[n] - 1;
    endif;

    undefine out[n];
    out[n].valid := false;
    request[n].phase := IDLE;
    undefine request[n].page;
    undefine request[n].absent_seen;
    undefine request[n].answered;
  end;
end;

-- L2

-- Beats of different reads interleave in any order and may be delayed.
ruleset c : context_t do
  rule "memory returns a beat"
    l2[c].busy
  ==>
  var b : beat_t;
  begin
    b := l2[c].next_beat;
    if l2[c].kind = READ_HOST then
      assert ctx[c].phase = HOST_WALK "a beat without a read outstanding";
      if !ctx[c].restart then
        ctx[c].phase := ANSWER;
        ctx[c].result := TRANSLATION;
      endif;
      undefine l2[c];
      l2[c].busy := false;
    else
      assert ctx[c].phase = GROUP_WALK & ctx[c].beats_in = b "a beat without a read outstanding";
      if b = ctx[c].role & l2[c].snapshot[b].present then
        ctx[c].found := true;
        ctx[c].version := l2[c].snapshot[b].version;
      endif;
      if ctx[c].fill = FILL_UNSET | ctx[c].fill = FILL_ACTIVE then
        ctx[c].buffer[b] := l2[c].snapshot[b];
      endif;
      ctx[c].beats_in := b + 1;
      if b = BEATS - 1 then
        undefine l2[c];
        l2[c].busy := false;
      else
        l2[c].next_beat := b + 1;
      endif;
    endif;
  end;
end;

-- HYPERVISOR

procedure send_command(p : page_t);
begin
  fabric[fabric_count].page := p;
  fabric[fabric_count].number := sent;
  fabric[fabric_count].version := entry[p].version;
  fabric_count := fabric_count + 1;
  sent := sent + 1;
end;

-- A change is followed by one invalidation, or by two back to back when the
-- hypervisor repeats it.
procedure invalidate(p : page_t; repeat : boolean);
begin
  send_command(p);
  if repeat then
    send_command(p);
  endif;
end;

ruleset p : page_t; repeat : boolean do
  rule "hypervisor remaps a page and invalidates"
    changes_left > 0 & entry[p].place != ABSENT & (!repeat | INVALIDATIONS > 1)
  ==>
  begin
    changes_left := changes_left - 1;
    entry[p].version := entry[p].version + 1;
    invalidate(p, repeat);
  end;

  rule "hypervisor removes a page and invalidates"
    changes_left > 0 & entry[p].place != ABSENT & (!repeat | INVALIDATIONS > 1)
  ==>
  begin
    changes_left := changes_left - 1;
    entry[p].place := ABSENT;
    entry[p].version := entry[p].version + 1;
    for n : port_t do
      if request[n].phase != IDLE & request[n].page = p then
        request[n].absent_seen := true;
      endif;
    endfor;
    invalidate(p, repeat);
  end;
end;

rule "hypervisor takes the acknowledgement"
  inval.phase = INV_ACK
==>
begin
  if sent = acked then
    error "an acknowledgement with no invalidation outstanding";
  endif;
  assert inval.victim.number = acked "an acknowledgement out of order";
  floor[inval.victim.page] := inval.victim.version;
  acked := acked + 1;
  inval.phase := INV_IDLE;
  undefine inval.victim;
  undefine inval.sweeps_left;
end;

-- CHECKS

invariant "two fills never take one way"
  forall c : context_t do forall d : context_t do
    (c != d & ctx[c].phase = GROUP_WALK & ctx[d].phase = GROUP_WALK
     & (ctx[c].fill = FILL_ACTIVE | ctx[c].fill = FILL_CLOSING)
     & (ctx[d].fill = FILL_ACTIVE | ctx[d].fill = FILL_CLOSING)) -> ctx[c].fill_way != ctx[d].fill_way
  endforall endforall;

invariant "one fill per context"
  forall c : context_t do
    (ctx[c].phase = GROUP_WALK & (ctx[c].fill = FILL_ACTIVE | ctx[c].fill = FILL_CLOSING))
      -> (way[ctx[c].fill_way].reserved & !way[ctx[c].fill_way].valid)
  endforall;

invariant "one context per key"
  forall c : context_t do forall d : context_t do
    (c != d & ctx[c].phase != FREE & ctx[d].phase != FREE) -> ctx[c].page != ctx[d].page
  endforall endforall;

invariant "one copy of a group"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].tag != way[w].tag
  endforall endforall;

invariant "no cache holds a removed translation"
  forall w : way_t do forall b : beat_t do
    (way[w].valid & way[w].beat[b].present) -> way[w].beat[b].version >= floor[page_of(way[w].tag, b)]
  endforall endforall;

invariant "reservations cover the lookups in flight"
  BUG_NO_CONTEXT_RESERVE | BUG_RESERVATION_LEAK | reserved <= free_contexts();

-- COVERAGE

cover "a context with two requesters"
  exists c : context_t do
    ctx[c].phase != FREE & forall n : port_t do ctx[c].requester[n].member endforall
  endexists;

cover "a merge onto an answering context"
  exists c : context_t do
    ctx[c].phase = ANSWER & exists n : port_t do ctx[c].requester[n].member & ctx[c].requester[n].late endexists
  endexists;

cover "a walk with a carried match"
  exists c : context_t do ctx[c].phase = HOST_WALK endexists;

cover "a restart with a read outstanding"
  exists c : context_t do ctx[c].phase != FREE & ctx[c].restart & l2[c].busy endexists;

cover "a cancelled fill"
  exists k : stage_t do pipe[k].kind = TAG & pipe[k].cancel endexists;

cover "a lookup behind a slice"
  exists k : stage_t do exists j : stage_t do
    k < j & (pipe[k].kind = LOOKUP_PRIMARY | pipe[k].kind = LOOKUP_SECONDARY) & pipe[j].kind = SLICE
  endexists endexists;

cover "a lookup ahead of a sweep slot"
  exists k : stage_t do exists j : stage_t do
    k < j & pipe[k].kind = SWEEP & (pipe[j].kind = LOOKUP_PRIMARY | pipe[j].kind = LOOKUP_SECONDARY)
  endexists endexists;

cover "back-to-back invalidations"
  fabric_count > 0 & inval.phase != INV_IDLE;

cover "a response held at the start of the drain"
  inval.phase = INV_DRAIN & exists n : port_t do inval.drain[n] > 0 endexists;

-- PROGRESS

ruleset n : port_t do
  liveness "every request is answered"
    request[n].phase = IDLE;
end;

liveness "every invalidation is acknowledged"
  sent = acked;
