-- SIZES

const
  PORTS : 2;
  CONTEXTS : 2;
  PAGES : 2;
  GROUPS : 2;
  WAYS : 2;
  BEATS : 2;        -- stands for the four beats of a group
  CHANGES : 2;      -- table changes the hypervisor makes in one run
  COMMANDS : 2;     -- invalidations the hypervisor keeps outstanding

-- WRONG VARIANTS

-- The make fragment sets exactly one of these to true and expects the named check to fail.
  BUG_NO_ACCEPT_RESTART : false;   -- only key matches restart at acceptance
  BUG_NO_PATE_SWEEP : false;       -- nothing is swept when the partition entry is not cached
  BUG_SKIP_KNOWN_GROUPS : false;   -- the walk skips groups that the lookup saw without a match
  BUG_NO_LATE_REREAD : false;      -- no match is answered to requesters that merged late
  BUG_NO_WAY_RESERVE : false;      -- a fill may take a way that another fill reserved
  BUG_ACK_BEFORE_DRAIN : false;    -- the acknowledgement goes out when the sweep ends
  BUG_EARLY_REISSUE : false;       -- a restart drops the outstanding read and reads again
  BUG_READY_AT_DRAIN : false;      -- the next invalidation is taken while the last one drains
  BUG_RESTART_DROPS_MERGED : false;  -- a restart keeps only the first requester
  BUG_HOLD_RESTART : false;        -- restarts wait for the acknowledgement, which waits for them

type
  port_t : scalarset(PORTS);
  context_t : scalarset(CONTEXTS);
  page_t : 0..PAGES-1;
  group_t : 0..GROUPS-1;
  way_t : scalarset(WAYS);
  beat_t : 0..BEATS-1;
  role_t : 0..1;                  -- 0 primary, 1 secondary
  version_t : 0..CHANGES;
  number_t : 0..CHANGES;
  id_t : 0..1;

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

  kind_t : enum { GUEST_PAGE, PARTITION };

  command_t : record
    kind : kind_t;
    page : page_t;                -- guest page only
    number : number_t;            -- order of sending
    version : array [page_t] of version_t;   -- memory when sent, for the pages covered
  end;

  core_phase_t : enum { IDLE, PRESENT, WAITING };

  core_t : record
    phase : core_phase_t;
    page : page_t;
    id : id_t;
    absent_seen : boolean;        -- the entry was absent at some time while outstanding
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

  phase_t : enum { FREE, WALK, PATE_READ, GROUP_READ, ANSWER };

  context_state_t : record
    phase : phase_t;
    page : page_t;
    requester : array [port_t] of requester_t;
    restart : boolean;
    pate_held : boolean;
    role : role_t;
    known_empty : array [role_t] of boolean;
    beats_left : 0..BEATS;
    filling : boolean;
    fill_way : way_t;
    found : boolean;
    version : version_t;
    result : result_t;
  end;

  read_kind_t : enum { READ_PATE, READ_GROUP };

  read_t : record
    busy : boolean;
    kind : read_kind_t;
    group : group_t;
    next_beat : beat_t;
    snapshot : array [beat_t] of copy_t;   -- memory when the read was taken
  end;

  inval_phase_t : enum { INV_IDLE, INV_SWEEP, INV_DRAIN, INV_ACK };

  inval_t : record
    phase : inval_phase_t;
    victim : command_t;
    pate_missing : boolean;       -- partition entry not cached at acceptance
    drain : array [port_t] of boolean;
  end;

var
  -- MEMORY AND HYPERVISOR
  entry : array [page_t] of entry_t;
  changes_left : 0..CHANGES;
  sent : number_t;
  acked : number_t;
  floor : array [page_t] of version_t;   -- versions below this were removed and acknowledged
  fabric : array [0..COMMANDS-1] of command_t;
  fabric_count : 0..COMMANDS;

  -- CORES
  core : array [port_t] of core_t;
  rsp : array [port_t] of response_t;

  -- WALKER
  pate_valid : boolean;
  way : array [way_t] of way_state_t;
  ctx : array [context_t] of context_state_t;
  inval : inval_t;

  -- L2
  l2 : array [context_t] of read_t;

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
  return inval.victim.kind = PARTITION | inval.victim.page = q;
end;

function covers_group(g : group_t) : boolean;
begin
  return inval.victim.kind = PARTITION | inval.pate_missing
    | group_of(inval.victim.page, 0) = g | group_of(inval.victim.page, 1) = g;
end;

-- GROUP CACHE

procedure clear_way(w : way_t);
begin
  way[w].valid := false;
  undefine way[w].tag;
  undefine way[w].beat;
end;

procedure release_fill(c : context_t);
begin
  if ctx[c].filling then
    way[ctx[c].fill_way].reserved := false;
    if !way[ctx[c].fill_way].valid then
      clear_way(ctx[c].fill_way);
    endif;
  endif;
  ctx[c].filling := false;
  undefine ctx[c].fill_way;
end;

-- A fill takes the way that already holds its group, else an invalid way,
-- else the way that LRU names (pick, any way here). Reserved ways are never taken.
procedure choose_victim(c : context_t; pick : way_t);
var g : group_t;
var chosen : boolean;
var w : way_t;
begin
  g := l2[c].group;
  chosen := false;
  for v : way_t do
    if !chosen & (!way[v].reserved | BUG_NO_WAY_RESERVE) & way[v].valid & way[v].tag = g then
      chosen := true;
      w := v;
    endif;
  endfor;
  for v : way_t do
    if !chosen & (!way[v].reserved | BUG_NO_WAY_RESERVE) & !way[v].valid then
      chosen := true;
      w := v;
    endif;
  endfor;
  if !chosen & (!way[pick].reserved | BUG_NO_WAY_RESERVE) then
    chosen := true;
    w := pick;
  endif;
  for v : way_t do
    if !chosen & (!way[v].reserved | BUG_NO_WAY_RESERVE) then
      chosen := true;
      w := v;
    endif;
  endfor;

  if chosen then
    clear_way(w);
    way[w].reserved := true;
    ctx[c].filling := true;
    ctx[c].fill_way := w;
  else
    ctx[c].filling := false;
  endif;
end;

procedure write_tag(c : context_t);
var w : way_t;
var g : group_t;
begin
  w := ctx[c].fill_way;
  g := l2[c].group;

  -- fill matched against the victim when it issues
  if inval_registered() & covers_group(g) then
    release_fill(c);
    return;
  endif;

  way[w].tag := g;
  way[w].valid := true;
  for v : way_t do
    if v != w & way[v].valid & way[v].tag = g then
      clear_way(v);
    endif;
  endfor;
  release_fill(c);
end;

-- CONTEXTS

procedure free_context(c : context_t);
begin
  ctx[c].phase := FREE;
  undefine ctx[c].page;
  undefine ctx[c].requester;
  undefine ctx[c].restart;
  undefine ctx[c].pate_held;
  undefine ctx[c].role;
  undefine ctx[c].known_empty;
  undefine ctx[c].beats_left;
  undefine ctx[c].filling;
  undefine ctx[c].fill_way;
  undefine ctx[c].found;
  undefine ctx[c].version;
  undefine ctx[c].result;
end;

procedure begin_pass(c : context_t);
begin
  ctx[c].phase := WALK;
  ctx[c].role := 0;
  undefine ctx[c].beats_left;
  undefine ctx[c].found;
  undefine ctx[c].version;
  undefine ctx[c].result;
  for n : port_t do
    if ctx[c].requester[n].member then
      ctx[c].requester[n].late := false;
    endif;
  endfor;
end;

procedure restart_walk(c : context_t);
var kept : boolean;
begin
  ctx[c].restart := false;
  ctx[c].pate_held := false;
  if BUG_SKIP_KNOWN_GROUPS then
    ctx[c].known_empty[0] := false;
    ctx[c].known_empty[1] := false;
  endif;
  if BUG_RESTART_DROPS_MERGED then
    kept := false;
    for n : port_t do
      if ctx[c].requester[n].member then
        if kept then
          ctx[c].requester[n].member := false;
          undefine ctx[c].requester[n].id;
          undefine ctx[c].requester[n].late;
        endif;
        kept := true;
      endif;
    endfor;
  endif;
  begin_pass(c);
end;

-- A context with a read outstanding keeps the read and restarts after its last beat.
procedure mark_restart(c : context_t);
begin
  switch ctx[c].phase
  case PATE_READ, GROUP_READ:
    if BUG_EARLY_REISSUE then
      release_fill(c);
      restart_walk(c);
    else
      ctx[c].restart := true;
    endif;
  case WALK, ANSWER:
    if BUG_HOLD_RESTART then
      ctx[c].restart := true;
    else
      restart_walk(c);
    endif;
  else
  endswitch;
end;

function pass_started(c : context_t) : boolean;
begin
  return !ctx[c].restart
    & (ctx[c].phase = GROUP_READ | ctx[c].phase = ANSWER | (ctx[c].phase = WALK & ctx[c].role = 1));
end;

procedure commit_walk(n : port_t; p : page_t; empty0 : boolean; empty1 : boolean);
var done : boolean;
begin
  done := false;

  -- merge onto a live context of the same key
  for c : context_t do
    if !done & ctx[c].phase != FREE & ctx[c].page = p then
      assert !ctx[c].requester[n].member "a port merged twice onto one context";
      ctx[c].requester[n].member := true;
      ctx[c].requester[n].id := core[n].id;
      ctx[c].requester[n].late := pass_started(c);
      done := true;
    endif;
  endfor;

  -- else allocate the reserved context
  for c : context_t do
    if !done & ctx[c].phase = FREE then
      ctx[c].page := p;
      for m : port_t do
        ctx[c].requester[m].member := false;
      endfor;
      ctx[c].requester[n].member := true;
      ctx[c].requester[n].id := core[n].id;
      ctx[c].requester[n].late := false;
      ctx[c].restart := false;
      ctx[c].pate_held := false;
      ctx[c].filling := false;
      if BUG_SKIP_KNOWN_GROUPS then
        ctx[c].known_empty[0] := empty0;
        ctx[c].known_empty[1] := empty1;
      endif;
      begin_pass(c);
      if inval_registered() & covers_page(p) then
        mark_restart(c);
      endif;
      done := true;
    endif;
  endfor;

  assert done "a request issued without a context reserved";
end;

procedure issue_read(c : context_t; kind : read_kind_t; g : group_t);
begin
  assert !l2[c].busy "a second read outstanding on one ARID";
  l2[c].busy := true;
  l2[c].kind := kind;
  l2[c].next_beat := 0;
  if kind = READ_GROUP then
    l2[c].group := g;
    for b : beat_t do
      l2[c].snapshot[b] := memory_copy(g, b);
    endfor;
    ctx[c].phase := GROUP_READ;
    ctx[c].beats_left := BEATS;
    ctx[c].found := false;
  else
    ctx[c].phase := PATE_READ;
    ctx[c].beats_left := 1;
  endif;
end;

procedure group_done(c : context_t);
begin
  if ctx[c].found then
    ctx[c].phase := ANSWER;
    ctx[c].result := TRANSLATION;
  elsif ctx[c].role = 0 then
    ctx[c].phase := WALK;
    ctx[c].role := 1;
    undefine ctx[c].found;
  else
    ctx[c].phase := ANSWER;
    ctx[c].result := NO_MATCH;
    undefine ctx[c].found;
  endif;
  undefine ctx[c].beats_left;
end;

procedure take_beat(c : context_t; kind : read_kind_t; b : beat_t; data : copy_t);
begin
  if ctx[c].phase = PATE_READ & kind = READ_PATE then
    if ctx[c].restart then
      restart_walk(c);
    else
      pate_valid := true;
      ctx[c].pate_held := true;
      ctx[c].phase := WALK;
      undefine ctx[c].beats_left;
    endif;

  elsif ctx[c].phase = GROUP_READ & kind = READ_GROUP then
    -- own compare
    if b = ctx[c].role & data.present then
      ctx[c].found := true;
      ctx[c].version := data.version;
    endif;

    -- slice write into the reserved way
    if !ctx[c].restart then
      if ctx[c].filling then
        way[ctx[c].fill_way].beat[b] := data;
      endif;
    endif;

    ctx[c].beats_left := ctx[c].beats_left - 1;
    if ctx[c].beats_left = 0 then
      if ctx[c].restart then
        release_fill(c);
        if BUG_HOLD_RESTART then
          ctx[c].phase := WALK;
          undefine ctx[c].beats_left;
          undefine ctx[c].found;
          undefine ctx[c].version;
        else
          restart_walk(c);
        endif;
      else
        if ctx[c].filling then
          write_tag(c);
        endif;
        group_done(c);
      endif;
    endif;

  else
    error "a beat without a read outstanding";
  endif;
end;

-- HYPERVISOR

procedure send_command(k : kind_t; p : page_t);
var cmd : command_t;
begin
  cmd.kind := k;
  cmd.number := sent;
  if k = GUEST_PAGE then
    cmd.page := p;
    cmd.version[p] := entry[p].version;
  else
    undefine cmd.page;
    for q : page_t do
      cmd.version[q] := entry[q].version;
    endfor;
  endif;
  fabric[fabric_count] := cmd;
  fabric_count := fabric_count + 1;
  sent := sent + 1;
end;

-- START

startstate "reset"
begin
  entry[0].place := PRIMARY;
  entry[0].version := 0;
  entry[1].place := ABSENT;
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
    core[n].phase := IDLE;
    undefine core[n].page;
    core[n].id := 0;
    undefine core[n].absent_seen;
    rsp[n].valid := false;
    undefine rsp[n].id;
    undefine rsp[n].page;
    undefine rsp[n].result;
    undefine rsp[n].version;
  endfor;

  pate_valid := true;
  for w : way_t do
    way[w].reserved := false;
    clear_way(w);
  endfor;
  for c : context_t do
    free_context(c);
    l2[c].busy := false;
    undefine l2[c].kind;
    undefine l2[c].group;
    undefine l2[c].next_beat;
    undefine l2[c].snapshot;
  endfor;

  inval.phase := INV_IDLE;
  undefine inval.victim;
  undefine inval.pate_missing;
  undefine inval.drain;
end;

-- CORES

ruleset n : port_t; p : page_t do
  rule "core sends a request"
    core[n].phase = IDLE
  ==>
  begin
    core[n].phase := PRESENT;
    core[n].page := p;
    core[n].id := 1 - core[n].id;
  end;
end;

ruleset n : port_t do
  rule "core takes a response"
    rsp[n].valid
  ==>
  begin
    if core[n].phase != WAITING | rsp[n].id != core[n].id then
      error "a response for a request not outstanding";
    endif;
    assert rsp[n].page = core[n].page "a response for another page";
    if rsp[n].result = TRANSLATION then
      assert rsp[n].version >= floor[rsp[n].page] "a removed translation delivered after the acknowledgement";
    else
      assert core[n].absent_seen "no match while the entry was present";
    endif;

    if inval.phase = INV_DRAIN then
      inval.drain[n] := false;
    endif;

    rsp[n].valid := false;
    undefine rsp[n].id;
    undefine rsp[n].page;
    undefine rsp[n].result;
    undefine rsp[n].version;
    core[n].phase := IDLE;
    undefine core[n].page;
    undefine core[n].absent_seen;
  end;
end;

-- LOOKUP

-- The pipeline is taken as one step here. Both cached groups are looked at,
-- and a match in either answers.
ruleset n : port_t do
  rule "walker takes a request"
    core[n].phase = PRESENT
    & exists c : context_t do ctx[c].phase = FREE endexists
  ==>
  var p : page_t;
  var cached : array [role_t] of boolean;
  var found : boolean;
  var version : version_t;
  begin
    p := core[n].page;
    core[n].phase := WAITING;
    core[n].absent_seen := entry[p].place = ABSENT;

    found := false;
    for r : role_t do
      cached[r] := false;
      if pate_valid then
        for w : way_t do
          if way[w].valid & way[w].tag = group_of(p, r) then
            cached[r] := true;
            if !found & way[w].beat[r].present then
              found := true;
              version := way[w].beat[r].version;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    if found then
      assert !rsp[n].valid "a response without a queue slot";
      rsp[n].valid := true;
      rsp[n].id := core[n].id;
      rsp[n].page := p;
      rsp[n].result := TRANSLATION;
      rsp[n].version := version;
    else
      commit_walk(n, p, cached[0], cached[1]);
    endif;
  end;
end;

-- WALKS

ruleset c : context_t do
  rule "context issues its next read"
    ctx[c].phase = WALK & !ctx[c].restart
  ==>
  begin
    if !ctx[c].pate_held & !pate_valid then
      issue_read(c, READ_PATE, 0);
    else
      ctx[c].pate_held := true;
      if BUG_SKIP_KNOWN_GROUPS & ctx[c].known_empty[ctx[c].role] then
        ctx[c].found := false;
        group_done(c);
      else
        issue_read(c, READ_GROUP, group_of(ctx[c].page, ctx[c].role));
      endif;
    endif;
  end;

  rule "context restarts after the acknowledgement"
    BUG_HOLD_RESTART & (ctx[c].phase = WALK | ctx[c].phase = ANSWER) & ctx[c].restart
    & !inval_registered()
  ==>
  begin
    restart_walk(c);
  end;

  rule "context reads both groups again for late requesters"
    !BUG_NO_LATE_REREAD
    & ctx[c].phase = ANSWER & !ctx[c].restart & ctx[c].result = NO_MATCH
    & forall n : port_t do ctx[c].requester[n].member -> ctx[c].requester[n].late endforall
    & exists n : port_t do ctx[c].requester[n].member endexists
  ==>
  begin
    begin_pass(c);
  end;
end;

ruleset c : context_t; n : port_t do
  rule "context answers a requester"
    ctx[c].phase = ANSWER & !ctx[c].restart & ctx[c].requester[n].member
    & (ctx[c].result = TRANSLATION | !ctx[c].requester[n].late | BUG_NO_LATE_REREAD)
  ==>
  begin
    assert !rsp[n].valid "a response without a queue slot";
    rsp[n].valid := true;
    rsp[n].id := ctx[c].requester[n].id;
    rsp[n].page := ctx[c].page;
    rsp[n].result := ctx[c].result;
    if ctx[c].result = TRANSLATION then
      rsp[n].version := ctx[c].version;
    endif;

    ctx[c].requester[n].member := false;
    undefine ctx[c].requester[n].id;
    undefine ctx[c].requester[n].late;
    if forall m : port_t do !ctx[c].requester[m].member endforall then
      free_context(c);
    endif;
  end;
end;

-- L2

-- Beats of different reads interleave in any order, and each beat carries
-- memory either as it was when the read was taken or as it is now.
procedure deliver_beat(c : context_t; fresh : boolean);
var b : beat_t;
var kind : read_kind_t;
var data : copy_t;
begin
  b := l2[c].next_beat;
  kind := l2[c].kind;
  if kind = READ_GROUP then
    if fresh then
      data := memory_copy(l2[c].group, b);
    else
      data := l2[c].snapshot[b];
    endif;
  else
    undefine data;
  endif;

  take_beat(c, kind, b, data);

  if kind = READ_PATE | b = BEATS - 1 then
    l2[c].busy := false;
    undefine l2[c].kind;
    undefine l2[c].group;
    undefine l2[c].next_beat;
    undefine l2[c].snapshot;
  else
    l2[c].next_beat := b + 1;
  endif;
end;

-- The first beat of a group read also picks the fill's victim way.
ruleset c : context_t; fresh : boolean; pick : way_t do
  rule "memory returns the first beat of a group"
    l2[c].busy & l2[c].kind = READ_GROUP & l2[c].next_beat = 0
  ==>
  begin
    if ctx[c].phase = GROUP_READ & !ctx[c].restart then
      choose_victim(c, pick);
    endif;
    deliver_beat(c, fresh);
  end;
end;

ruleset c : context_t; fresh : boolean do
  rule "memory returns a beat"
    l2[c].busy & (l2[c].kind = READ_PATE | l2[c].next_beat != 0)
    & (!fresh | l2[c].kind = READ_GROUP)
  ==>
  begin
    deliver_beat(c, fresh);
  end;
end;

-- PARTITION ENTRY CACHE

rule "partition entry evicted by another partition"
  pate_valid
==>
begin
  pate_valid := false;
end;

-- INVALIDATION

rule "walker takes an invalidation"
  fabric_count > 0
  & (inval.phase = INV_IDLE | (BUG_READY_AT_DRAIN & inval.phase = INV_DRAIN))
==>
var reading : boolean;
begin
  inval.victim := fabric[0];
  for i : 0..COMMANDS-1 do
    if i < COMMANDS - 1 then
      fabric[i] := fabric[i + 1];
    endif;
  endfor;
  fabric_count := fabric_count - 1;
  undefine fabric[fabric_count];

  inval.phase := INV_SWEEP;
  undefine inval.drain;
  inval.pate_missing := inval.victim.kind = GUEST_PAGE & !pate_valid;

  -- restart at acceptance
  for c : context_t do
    if ctx[c].phase != FREE then
      reading := ctx[c].phase = PATE_READ | ctx[c].phase = GROUP_READ;
      if covers_page(ctx[c].page)
         | (reading & !BUG_NO_ACCEPT_RESTART)
         | (inval.pate_missing & !BUG_NO_PATE_SWEEP) then
        mark_restart(c);
      endif;
    endif;
  endfor;

  if inval.victim.kind = PARTITION then
    pate_valid := false;
  endif;
end;

rule "invalidation sweeps the group cache"
  inval.phase = INV_SWEEP
==>
begin
  for w : way_t do
    if way[w].valid & !(BUG_NO_PATE_SWEEP & inval.pate_missing) & covers_group(way[w].tag) then
      clear_way(w);
    endif;
  endfor;
  inval.phase := INV_DRAIN;
  for n : port_t do
    inval.drain[n] := rsp[n].valid;
  endfor;
end;

rule "invalidation acknowledges"
  inval.phase = INV_DRAIN
  & (BUG_ACK_BEFORE_DRAIN | forall n : port_t do !inval.drain[n] endforall)
  & (!BUG_HOLD_RESTART | forall c : context_t do ctx[c].phase = FREE | !ctx[c].restart endforall)
==>
begin
  inval.phase := INV_ACK;
  undefine inval.drain;
end;

rule "hypervisor takes the acknowledgement"
  inval.phase = INV_ACK
==>
begin
  if sent = acked then
    error "an acknowledgement with no invalidation outstanding";
  endif;
  assert inval.victim.number = acked "an acknowledgement out of order";
  for q : page_t do
    if inval.victim.kind = PARTITION | inval.victim.page = q then
      floor[q] := inval.victim.version[q];
    endif;
  endfor;
  acked := acked + 1;
  inval.phase := INV_IDLE;
  undefine inval.victim;
  undefine inval.pate_missing;
end;

-- HYPERVISOR

ruleset p : page_t; k : kind_t do
  rule "hypervisor remaps a page and invalidates"
    changes_left > 0 & sent - acked < COMMANDS & entry[p].place != ABSENT
  ==>
  begin
    changes_left := changes_left - 1;
    entry[p].version := entry[p].version + 1;
    send_command(k, p);
  end;

  rule "hypervisor removes a page and invalidates"
    changes_left > 0 & sent - acked < COMMANDS & entry[p].place != ABSENT
  ==>
  begin
    changes_left := changes_left - 1;
    entry[p].place := ABSENT;
    entry[p].version := entry[p].version + 1;
    for n : port_t do
      if core[n].phase = WAITING & core[n].page = p then
        core[n].absent_seen := true;
      endif;
    endfor;
    send_command(k, p);
  end;
end;

-- An entry is added without an invalidation, so no cached group may stand for its absence.
ruleset p : page_t; r : role_t do
  rule "hypervisor adds a page"
    changes_left > 0 & entry[p].place = ABSENT
  ==>
  begin
    changes_left := changes_left - 1;
    entry[p].version := entry[p].version + 1;
    if r = 0 then
      entry[p].place := PRIMARY;
    else
      entry[p].place := SECONDARY;
    endif;
  end;
end;

-- CHECKS

invariant "two fills never take one way"
  forall c : context_t do forall d : context_t do
    (c != d & ctx[c].phase = GROUP_READ & ctx[d].phase = GROUP_READ
     & ctx[c].filling & ctx[d].filling) -> ctx[c].fill_way != ctx[d].fill_way
  endforall endforall;

invariant "one fill per context"
  forall c : context_t do
    (ctx[c].phase != FREE & ctx[c].filling) -> (ctx[c].phase = GROUP_READ & way[ctx[c].fill_way].reserved & !way[ctx[c].fill_way].valid)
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

-- COVERAGE

cover "a context with two requesters"
  exists c : context_t do
    ctx[c].phase != FREE & forall n : port_t do ctx[c].requester[n].member endforall
  endexists;

cover "a late requester on a context without a match"
  exists c : context_t do
    ctx[c].phase = ANSWER & ctx[c].result = NO_MATCH
    & exists n : port_t do ctx[c].requester[n].member & ctx[c].requester[n].late endexists
  endexists;

cover "a restart with a read outstanding"
  exists c : context_t do
    (ctx[c].phase = PATE_READ | ctx[c].phase = GROUP_READ) & ctx[c].restart
  endexists;

cover "an invalidation without the partition entry"
  inval.phase != INV_IDLE & inval.pate_missing;

cover "two fills at once"
  forall c : context_t do ctx[c].phase = GROUP_READ & ctx[c].filling endforall;

cover "two invalidations outstanding"
  sent - acked = COMMANDS;

cover "a response held at the end of the sweep"
  inval.phase = INV_DRAIN & exists n : port_t do inval.drain[n] endexists;

-- PROGRESS

ruleset n : port_t do
  liveness "every request is answered"
    core[n].phase = IDLE;
end;

liveness "every invalidation is acknowledged"
  sent = acked;
