-- ==========================================================================
-- roc_pipeline.m : slice lookup pipeline, one rule per clock cycle
-- ==========================================================================

const
  REGIONS         : 2;
  WAYS            : 2;
  TAGS            : 2;
  TRACKER_ENTRIES : 2;
  PENDING_ENTRIES : 2;
  ACQUIRE_ENTRIES : 2;
  PWQ_ENTRIES     : 3;
  RESPONSE_SLOTS  : 4;
  END_HOLD        : 2;

  -- Environment events, one per cycle
  EV_NONE     : 0;
  EV_COMMAND  : 1;
  EV_LINEDONE : 2;
  EV_BIDONE   : 3;
  EV_GRANTED  : 4;
  EV_REFUSED  : 5;
  EV_SNOOP    : 6;

  -- Arbiter choices
  PICK_NONE   : 0;
  PICK_INPUT  : 1;
  PICK_REPLAY : 2;
  PICK_RECALL : 3;
  PICK_SNOOP  : 4;

type
  region_t : 0..REGIONS-1;
  way_t    : 0..WAYS-1;
  tag_t    : 0..TAGS-1;
  entry_t  : 0..TRACKER_ENTRIES-1;
  slot_t   : 0..PENDING_ENTRIES-1;
  acq_t    : 0..ACQUIRE_ENTRIES-1;

  tag_state_t  : enum { T_INVALID, T_ACQUIRING, T_OWNED };
  status_t     : enum { GRANTED, RETRY, DENIED };
  acc_state_t  : enum { TAG_FREE, TAG_WAITING, TAG_OPEN };
  kind_t       : enum { K_COMMAND, K_REPLAY, K_SNOOP, K_RECALL_READ, K_RECALL_END };
  acq_state_t  : enum { ACQ_WAIT_VICTIM, ACQ_SENT, ACQ_REPLAY };
  recall_kind_t : enum { RECALL_SNOOP, RECALL_VICTIM };
  phase_t      : enum { R_IDLE, R_DRAIN, R_READ, R_READING, R_BINV, R_WAIT,
                        R_END, R_ENDING, R_HOLD };

  way_rec_t : record
    state  : tag_state_t;
    region : region_t;
  end;

  stage_t : record
    valid : boolean;
    kind  : kind_t;
    tag   : tag_t;
    snoop : region_t;
    snap  : array [way_t] of way_rec_t;
    match : boolean;
    bit   : boolean;
    kept  : boolean;
    takes : boolean;
  end;

  answer_t : record
    tag    : tag_t;
    status : status_t;
    entry  : entry_t;
  end;

  parked_t : record
    tag    : tag_t;
    deny   : boolean;
    replay : boolean;
    first  : boolean;
    keep   : boolean;
  end;

  acquire_t : record
    valid  : boolean;
    region : region_t;
    way    : way_t;
    state  : acq_state_t;
    snoop  : boolean;
  end;

  pwq_t : record
    valid : boolean;
    dirty : boolean;
    way   : way_t;
    bit   : boolean;
  end;

  alloc_t : record
    valid  : boolean;
    way    : way_t;
    region : region_t;
  end;

var
  -- Accelerator, one line per region
  acc_state : array [tag_t] of acc_state_t;
  acc_line  : array [tag_t] of region_t;
  acc_entry : array [tag_t] of entry_t;
  acc_after : array [tag_t] of boolean;
  acc_held  : array [region_t] of boolean;

  -- Input and snoop queues
  input_valid : boolean;
  input_tag   : tag_t;
  snoop_valid  : boolean;
  snoop_region : region_t;
  snoop_busy   : boolean;

  -- Pipeline registers after edges 3 and 4
  s3 : stage_t;
  s4 : stage_t;
  alloc   : array [0..1] of alloc_t;
  written : array [0..1] of alloc_t;

  -- Tables
  tags          : array [way_t] of way_rec_t;
  presence      : array [way_t] of boolean;
  pwq           : array [0..PWQ_ENTRIES-1] of pwq_t;
  tracker_valid : array [entry_t] of boolean;
  tracker_line  : array [entry_t] of region_t;
  pending       : array [slot_t] of parked_t;
  pending_count : 0..PENDING_ENTRIES;
  acquire       : array [acq_t] of acquire_t;

  -- Recall engine
  recall_phase  : phase_t;
  recall_region : region_t;
  recall_way    : way_t;
  recall_kind   : recall_kind_t;
  recall_hold   : 0..END_HOLD+1;

  -- Response queue
  responses      : array [0..RESPONSE_SLOTS-1] of answer_t;
  response_count : 0..RESPONSE_SLOTS;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function cmd_region(t : tag_t) : region_t;
begin
  return acc_line[t];
end;

function recall_busy() : boolean;
begin
  return recall_phase != R_IDLE;
end;

function recall_blocks(r : region_t) : boolean;
begin
  return recall_phase != R_IDLE & recall_region = r;
end;

function acquiring(r : region_t) : boolean;
begin
  return exists a : acq_t do acquire[a].valid & acquire[a].region = r endexists;
end;

function acquire_full() : boolean;
begin
  return forall a : acq_t do acquire[a].valid endforall;
end;

function has_parked(r : region_t) : boolean;
begin
  return exists p : slot_t do
    p < pending_count & cmd_region(pending[p].tag) = r
  endexists;
end;

function tracker_full() : boolean;
begin
  return forall e : entry_t do tracker_valid[e] endforall;
end;

function tracker_hit(l : region_t) : boolean;
begin
  return exists e : entry_t do tracker_valid[e] & tracker_line[e] = l endexists;
end;

function in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  if s3.valid & (s3.kind = K_COMMAND | s3.kind = K_REPLAY) then n := n + 1; endif;
  if s4.valid & (s4.kind = K_COMMAND | s4.kind = K_REPLAY) then n := n + 1; endif;
  return n;
end;

function pwq_clean() : 0..PWQ_ENTRIES;
var n : 0..PWQ_ENTRIES;
begin
  n := 0;
  for i : 0..PWQ_ENTRIES-1 do
    if !pwq[i].dirty then n := n + 1; endif;
  endfor;
  return n;
end;

-- A lookup in stage 2 whose row stayed dirty at edge 4 merges into it
function pwq_claims() : 0..2;
var n : 0..2;
begin
  n := 0;
  if s3.valid & (s3.kind = K_COMMAND | s3.kind = K_REPLAY) then n := n + 1; endif;
  if s4.valid & (s4.kind = K_COMMAND | s4.kind = K_REPLAY) then
    if !s4.kept then n := n + 1; endif;
  endif;
  return n;
end;

function pwq_find(w : way_t) : 0..PWQ_ENTRIES;
begin
  for i : 0..PWQ_ENTRIES-1 do
    if pwq[i].valid then
      if pwq[i].way = w then
        return i;
      endif;
    endif;
  endfor;
  return PWQ_ENTRIES;
end;

function pwq_covers(w : way_t) : boolean;
var i : 0..PWQ_ENTRIES;
begin
  i := pwq_find(w);
  if i < PWQ_ENTRIES then
    return pwq[i].bit;
  endif;
  return presence[w];
end;

function answered(t : tag_t) : boolean;
begin
  return exists i : 0..RESPONSE_SLOTS-1 do
    i < response_count & responses[i].tag = t
  endexists;
end;

function granted_in_flight(l : region_t) : 0..RESPONSE_SLOTS;
var n : 0..RESPONSE_SLOTS;
begin
  n := 0;
  for i : 0..RESPONSE_SLOTS-1 do
    if i < response_count then
      if responses[i].status = GRANTED & acc_line[responses[i].tag] = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- A granted way is kept while the commands parked before its tag write wait
function way_kept(w : way_t) : boolean;
begin
  if tags[w].state != T_OWNED then
    return false;
  endif;
  return exists p : slot_t do
    p < pending_count & pending[p].keep & cmd_region(pending[p].tag) = tags[w].region
  endexists;
end;

procedure unkeep(r : region_t);
begin
  for p : slot_t do
    if p < pending_count then
      if cmd_region(pending[p].tag) = r then
        pending[p].keep := false;
      endif;
    endif;
  endfor;
end;

function way_held(w : way_t) : boolean;
begin
  return (exists a : acq_t do acquire[a].valid & acquire[a].way = w endexists)
       | way_kept(w)
       | (recall_phase != R_IDLE & recall_way = w)
       | (exists h : 0..1 do alloc[h].valid & alloc[h].way = w endexists);
end;

-- Tag writes of the two previous edges block their regions
function allocated(r : region_t) : boolean;
begin
  return exists h : 0..1 do
    (alloc[h].valid & alloc[h].region = r) | (written[h].valid & written[h].region = r)
  endexists;
end;


function first_replay(r : region_t) : 0..PENDING_ENTRIES;
begin
  for p : slot_t do
    if p < pending_count then
      if cmd_region(pending[p].tag) = r then
        if pending[p].replay then
          return PENDING_ENTRIES;
        endif;
        return p;
      endif;
    endif;
  endfor;
  return PENDING_ENTRIES;
end;

function replay_first(r : region_t) : boolean;
var p : 0..PENDING_ENTRIES;
begin
  p := first_replay(r);
  return p < PENDING_ENTRIES
         & pending[p].first
         & exists a : acq_t do
             acquire[a].valid & acquire[a].region = r & acquire[a].state = ACQ_REPLAY
           endexists;
end;

function replay_ready(r : region_t) : boolean;
begin
  return first_replay(r) < PENDING_ENTRIES & !recall_blocks(r)
         & (!acquiring(r) | replay_first(r));
end;

-- ==========================================================================
-- Table operations
-- ==========================================================================

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.tag;
  undefine s.snoop;
  undefine s.snap;
  undefine s.match;
  undefine s.bit;
  undefine s.kept;
  undefine s.takes;
end;

procedure respond(t : tag_t; s : status_t; e : entry_t);
begin
  assert response_count < RESPONSE_SLOTS "response queue overflow";
  responses[response_count].tag := t;
  responses[response_count].status := s;
  if s = GRANTED then
    responses[response_count].entry := e;
  else
    undefine responses[response_count].entry;
  endif;
  response_count := response_count + 1;
end;

procedure pwq_clear(i : 0..PWQ_ENTRIES-1);
begin
  pwq[i].valid := false;
  pwq[i].dirty := false;
  undefine pwq[i].way;
  undefine pwq[i].bit;
end;

-- A row merges into its entry, else takes an empty entry, else the lowest
-- clean one. The choice uses the entries from before the edge.
procedure presence_write(w : way_t; b : boolean; var e : 0..PWQ_ENTRIES);
begin
  e := pwq_find(w);
  if e = PWQ_ENTRIES then
    for i : 0..PWQ_ENTRIES-1 do
      if e = PWQ_ENTRIES & !pwq[i].valid then e := i; endif;
    endfor;
    for i : 0..PWQ_ENTRIES-1 do
      if e = PWQ_ENTRIES & !pwq[i].dirty then e := i; endif;
    endfor;
    assert e < PWQ_ENTRIES "presence write queue overflow";
    pwq[e].way := w;
  endif;
  pwq[e].valid := true;
  pwq[e].dirty := true;
  pwq[e].bit := b;
end;

procedure remove_parked(p : slot_t);
begin
  for i : slot_t do
    if i >= p & i + 1 < pending_count then
      pending[i] := pending[i+1];
    endif;
  endfor;
  undefine pending[pending_count-1];
  pending_count := pending_count - 1;
end;

procedure append_parked(t : tag_t);
begin
  if pending_count < PENDING_ENTRIES then
    pending[pending_count].tag := t;
    pending[pending_count].deny := false;
    pending[pending_count].replay := false;
    pending[pending_count].first := false;
    pending[pending_count].keep := false;
    pending[pending_count].deny := exists p : slot_t do
      p < pending_count & cmd_region(pending[p].tag) = cmd_region(t) & pending[p].deny
    endexists;
    pending_count := pending_count + 1;
  else
    respond(t, RETRY, 0);
  endif;
end;

procedure free_acquire(a : acq_t);
begin
  acquire[a].valid := false;
  undefine acquire[a].region;
  undefine acquire[a].way;
  undefine acquire[a].state;
  undefine acquire[a].snoop;
end;

procedure start_recall(r : region_t; w : way_t; k : recall_kind_t);
begin
  assert recall_phase = R_IDLE "second recall started";
  recall_phase := R_DRAIN;
  recall_region := r;
  recall_way := w;
  recall_kind := k;
end;

-- ==========================================================================
-- Decision at edge 5
-- ==========================================================================

procedure grant(t : tag_t; w : way_t; var granted_line : region_t; var any : boolean;
                var filled : 0..PWQ_ENTRIES);
var e : entry_t;
    l : region_t;
begin
  l := cmd_region(t);
  for u : tag_t do
    if u != t & acc_after[t] & acc_state[u] = TAG_WAITING & !answered(u) then
      assert acc_line[u] != l "grant overtakes an older command of its line";
    endif;
  endfor;
  assert tags[w].state = T_OWNED & tags[w].region = l "grant from a stale tag";
  assert !tracker_hit(l) "second grant of a line";

  e := 0;
  for i : entry_t do
    if !tracker_valid[i] then e := i; endif;
  endfor;
  tracker_valid[e] := true;
  tracker_line[e] := l;

  -- Every grant writes its row, which has its one line set
  presence_write(w, true, filled);
  respond(t, GRANTED, e);
  granted_line := l;
  any := true;
end;

procedure decide_command(var s : stage_t; slot : slot_t; var parks : boolean;
                         var granted_line : region_t; var any : boolean; var made : alloc_t;
                         var filled : 0..PWQ_ENTRIES);
var r : region_t;
    hit : boolean;
    hit_way : way_t;
    victim : 0..WAYS;
    a : acq_t;
begin
  parks := false;
  r := cmd_region(s.tag);

  if s.kind = K_REPLAY then
    if pending[slot].deny then
      respond(s.tag, DENIED, 0);
      return;
    endif;
  endif;

  -- Commands parked before a granting response go ahead of its snoop
  if (acquiring(r) & !(s.kind = K_REPLAY & pending[slot].first))
     | recall_blocks(r) | allocated(r) | (s.kind = K_COMMAND & has_parked(r)) then
    parks := true;
    return;
  endif;

  hit := false;
  for w : way_t do
    if s.snap[w].state != T_INVALID then
      if s.snap[w].region = r then
        hit := true;
        hit_way := w;
      endif;
    endif;
  endfor;

  if hit then
    if s.snap[hit_way].state = T_ACQUIRING then
      parks := true;
    elsif s.match | tracker_full() then
      respond(s.tag, RETRY, 0);
    else
      -- The row comes from the queue, else from the SRAM read at edge 4
      assert pwq_find(hit_way) < PWQ_ENTRIES | !isundefined(s.bit)
        "presence row neither read nor queued";
      grant(s.tag, hit_way, granted_line, any, filled);
    endif;
    return;
  endif;

  -- Victim choice: invalid first, then owned, never a held way
  victim := WAYS;
  for w : way_t do
    if victim = WAYS & !way_held(w) & s.snap[w].state = T_INVALID then
      victim := w;
    endif;
  endfor;
  for w : way_t do
    if victim = WAYS & !way_held(w) & s.snap[w].state = T_OWNED then
      victim := w;
    endif;
  endfor;

  if victim = WAYS | acquire_full()
     | (s.kind = K_COMMAND & pending_count = PENDING_ENTRIES)
     | (victim < WAYS & s.snap[victim].state = T_OWNED & recall_busy()) then
    respond(s.tag, RETRY, 0);
    return;
  endif;

  assert !(exists a2 : acq_t do acquire[a2].valid & acquire[a2].way = victim endexists)
    "victim way already being acquired";
  assert tags[victim].state = s.snap[victim].state "victim tag changed since it was read";

  a := 0;
  for i : acq_t do
    if !acquire[i].valid then a := i; endif;
  endfor;
  acquire[a].valid := true;
  acquire[a].region := r;
  acquire[a].way := victim;
  acquire[a].snoop := false;
  if s.snap[victim].state = T_INVALID then
    acquire[a].state := ACQ_SENT;
    tags[victim].state := T_ACQUIRING;
    tags[victim].region := r;
  else
    acquire[a].state := ACQ_WAIT_VICTIM;
    start_recall(s.snap[victim].region, victim, RECALL_VICTIM);
  endif;
  made.valid := true;
  made.way := victim;
  made.region := r;
  parks := true;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

function event_ok(ev : EV_NONE..EV_SNOOP; x : tag_t; y : region_t) : boolean;
begin
  switch ev
  case EV_NONE:
    return x = 0 & y = 0;
  case EV_COMMAND:
    return acc_state[x] = TAG_FREE;
  case EV_LINEDONE:
    return y = 0 & acc_state[x] = TAG_OPEN;
  case EV_BIDONE:
    return x = 0 & y = 0 & recall_phase = R_WAIT;
  case EV_GRANTED, EV_REFUSED:
    return y = 0 & x < ACQUIRE_ENTRIES & acquire[x].valid & acquire[x].state = ACQ_SENT;
  case EV_SNOOP:
    return x = 0 & !snoop_valid
         & !(exists a : acq_t do acquire[a].valid & acquire[a].region = y & acquire[a].snoop endexists)
         & !(recall_blocks(y) & recall_kind = RECALL_SNOOP);
  endswitch;
  return false;
end;

function slot_of(t : tag_t) : slot_t;
begin
  for p : slot_t do
    if p < pending_count then
      if pending[p].tag = t then
        return p;
      endif;
    endif;
  endfor;
  error "replayed command not in the pending list";
end;

function can_select(pick : PICK_NONE..PICK_SNOOP; q : region_t) : boolean;
var slot_ok : boolean;
    pwq_ok  : boolean;
begin
  slot_ok := response_count + in_flight() < RESPONSE_SLOTS;
  pwq_ok := pwq_clean() > pwq_claims();
  switch pick
  case PICK_INPUT:
    return q = 0 & input_valid & slot_ok & pwq_ok;
  case PICK_REPLAY:
    return replay_ready(q) & slot_ok & pwq_ok;
  case PICK_RECALL:
    return q = 0 & (recall_phase = R_READ | recall_phase = R_END);
  case PICK_SNOOP:
    return q = 0 & snoop_valid & !snoop_busy;
  endswitch;
  return false;
end;

-- The arbiter is idle only when nothing can be selected.
ruleset ev : EV_NONE..EV_SNOOP; x : tag_t; y : region_t;
        pick : PICK_NONE..PICK_SNOOP; q : region_t do
  rule "cycle"
    event_ok(ev, x, y)
    & (ev = EV_COMMAND -> (!input_valid | (pick = PICK_INPUT & can_select(PICK_INPUT, 0))))
    & (pick = PICK_NONE ->
         (q = 0 & forall p : PICK_INPUT..PICK_SNOOP do forall z : region_t do !can_select(p, z) endforall endforall))
    & (pick = PICK_REPLAY -> replay_ready(q))
    & (pick != PICK_REPLAY -> q = 0)
  ==>
  var old_s3    : stage_t;
      old_s4    : stage_t;
      old_tags  : array [way_t] of way_rec_t;
      made      : alloc_t;
      parks     : boolean;
      line      : region_t;
      granted   : boolean;
      read_way  : 0..WAYS;
      reads     : boolean;
      read_bit  : boolean;
      may_fill  : boolean;
      takes     : boolean;
      kept      : boolean;
      zero_way  : 0..WAYS;
      drained   : array [0..PWQ_ENTRIES-1] of boolean;
      dropped   : 0..PWQ_ENTRIES;
      filled    : 0..PWQ_ENTRIES;
      bit       : boolean;
      i         : 0..PWQ_ENTRIES;
      slot_ok   : boolean;
      pwq_ok    : boolean;
      candidate : boolean;
      found     : boolean;
      slot      : slot_t;
      t         : tag_t;
      r         : region_t;
      w         : way_t;
  begin
    old_s3 := s3;
    old_s4 := s4;
    old_tags := tags;
    granted := false;
    undefine line;
    made.valid := false;
    undefine made.way;
    undefine made.region;
    filled := PWQ_ENTRIES;

    -- Arbiter conditions from the state before the edge
    slot_ok := response_count + in_flight() < RESPONSE_SLOTS;
    pwq_ok := pwq_clean() > pwq_claims();

    -- Presence SRAM read at edge 4
    read_way := WAYS;
    reads := false;
    takes := false;
    kept := false;
    undefine read_bit;
    i := PWQ_ENTRIES;
    if old_s3.valid then
      if old_s3.kind = K_RECALL_READ then
        read_way := recall_way;
        reads := true;
      elsif old_s3.kind = K_COMMAND | old_s3.kind = K_REPLAY then
        for v : way_t do
          if old_s3.snap[v].state = T_OWNED & old_s3.snap[v].region = cmd_region(old_s3.tag) then
            read_way := v;
          endif;
        endfor;

        -- A clean row can give way at this edge to a new row of the lookup
        -- being decided, so it stands in for the read only when that lookup
        -- cannot bring one. A dirty row cannot give way.
        if read_way < WAYS then
          may_fill := old_s4.valid & (old_s4.kind = K_COMMAND | old_s4.kind = K_REPLAY) & !old_s4.takes;
          i := pwq_find(read_way);
          if i < PWQ_ENTRIES then
            takes := pwq[i].dirty | !may_fill;
          endif;
          reads := !takes;
        endif;
      endif;
      if reads then
        read_bit := presence[read_way];
      endif;
    endif;

    -- One dirty entry per way drains when its SRAM is neither read nor zeroed
    zero_way := WAYS;
    if old_s3.valid & old_s3.kind = K_RECALL_END then
      zero_way := recall_way;
    endif;
    for j : 0..PWQ_ENTRIES-1 do
      drained[j] := false;
      if pwq[j].dirty then
        if !(reads & pwq[j].way = read_way) & pwq[j].way != zero_way then
          presence[pwq[j].way] := pwq[j].bit;
          drained[j] := true;
        endif;
      endif;
    endfor;
    if i < PWQ_ENTRIES then
      kept := pwq[i].dirty & !drained[i];
    endif;

    -- The recall end zeroes its row in its own slot and drops the queued row
    dropped := PWQ_ENTRIES;
    if zero_way < WAYS then
      presence[zero_way] := false;
      dropped := pwq_find(zero_way);
    endif;

    -- Gather takes the oldest answer
    if response_count > 0 then
      t := responses[0].tag;
      assert acc_state[t] = TAG_WAITING "answer for a command not outstanding";
      if responses[0].status = GRANTED then
        acc_state[t] := TAG_OPEN;
        acc_entry[t] := responses[0].entry;
        acc_held[acc_line[t]] := true;
      else
        acc_state[t] := TAG_FREE;
        undefine acc_line[t];
        undefine acc_after[t];
      endif;
      for u : tag_t do
        if u != t & acc_state[u] != TAG_FREE then
          acc_after[u] := false;
        endif;
      endfor;
      for i : 0..RESPONSE_SLOTS-2 do
        if i + 1 < response_count then
          responses[i] := responses[i+1];
        endif;
      endfor;
      undefine responses[response_count-1];
      response_count := response_count - 1;
    endif;

    -- Edge 5: decision
    clear_stage(s4);
    if old_s4.valid then
      switch old_s4.kind
      case K_COMMAND:
        decide_command(old_s4, 0, parks, line, granted, made, filled);
        if parks then
          append_parked(old_s4.tag);
        endif;

      case K_REPLAY:
        slot := slot_of(old_s4.tag);
        decide_command(old_s4, slot, parks, line, granted, made, filled);
        if parks then
          pending[slot].replay := false;
          unkeep(cmd_region(old_s4.tag));
        else
          remove_parked(slot);
        endif;

      case K_SNOOP:
        r := old_s4.snoop;
        found := false;
        for a : acq_t do
          if acquire[a].valid & acquire[a].region = r then
            assert !acquire[a].snoop "second snoop for a region being acquired";
            if acquire[a].state = ACQ_SENT then
              acquire[a].snoop := true;
            endif;
            found := true;
          endif;
        endfor;
        if found then
          snoop_valid := false;
          undefine snoop_region;
        elsif recall_blocks(r) | allocated(r)
              | (exists v : way_t do old_s4.snap[v].state = T_ACQUIRING & old_s4.snap[v].region = r endexists) then
          -- Busy or stale, so the snoop is looked up again
        elsif exists v : way_t do old_s4.snap[v].state = T_OWNED & old_s4.snap[v].region = r endexists then
          if !recall_busy() then
            for v : way_t do
              if old_s4.snap[v].state = T_OWNED & old_s4.snap[v].region = r then
                w := v;
              endif;
            endfor;
            start_recall(r, w, RECALL_SNOOP);
            unkeep(r);
            snoop_valid := false;
            undefine snoop_region;
          endif;
        else
          assert !(exists v : way_t do tags[v].state = T_OWNED & tags[v].region = r endexists)
            "snoop answered not held for an owned region";
          snoop_valid := false;
          undefine snoop_region;
        endif;
        snoop_busy := false;

      case K_RECALL_READ:
        i := pwq_find(recall_way);
        if i < PWQ_ENTRIES then
          bit := pwq[i].bit;
        else
          bit := old_s4.bit;
        endif;
        if bit then
          recall_phase := R_BINV;
        else
          recall_phase := R_END;
        endif;

      case K_RECALL_END:
        if recall_kind = RECALL_SNOOP then
          tags[recall_way].state := T_INVALID;
          undefine tags[recall_way].region;
        else
          for a : acq_t do
            if acquire[a].valid & acquire[a].way = recall_way then
              assert acquire[a].state = ACQ_WAIT_VICTIM "victim recall without a waiting acquire";
              tags[recall_way].state := T_ACQUIRING;
              tags[recall_way].region := acquire[a].region;
              acquire[a].state := ACQ_SENT;
              made.valid := true;
              made.way := recall_way;
              made.region := acquire[a].region;
            endif;
          endfor;
        endif;
        recall_phase := R_HOLD;
        recall_hold := END_HOLD + 1;
      endswitch;
    endif;

    -- Drained rows stay as clean copies and the dropped row leaves, except
    -- in an entry that the decision wrote at this edge
    for j : 0..PWQ_ENTRIES-1 do
      if drained[j] & j != filled then
        pwq[j].dirty := false;
      endif;
    endfor;
    if dropped < PWQ_ENTRIES & dropped != filled then
      pwq_clear(dropped);
    endif;

    -- Edge 4: tag compare, presence read, and the match of a grant just decided
    if old_s3.valid then
      s4 := old_s3;
      if reads then
        s4.bit := read_bit;
      endif;
      if old_s3.kind = K_COMMAND | old_s3.kind = K_REPLAY then
        s4.kept := kept;
        s4.takes := takes;
      endif;
      if granted & (old_s3.kind = K_COMMAND | old_s3.kind = K_REPLAY) then
        if cmd_region(old_s3.tag) = line then
          s4.match := true;
        endif;
      endif;
    endif;

    -- Edge 3: arbiter selection, tag read and tracker match
    clear_stage(s3);
    switch pick
    case PICK_INPUT:
      candidate := input_valid;
      if candidate & slot_ok & pwq_ok then
        s3.valid := true;
        s3.kind := K_COMMAND;
        s3.tag := input_tag;
        input_valid := false;
        undefine input_tag;
      endif;
    case PICK_REPLAY:
      candidate := true;
      if slot_ok & pwq_ok then
        slot := first_replay(q);
        s3.valid := true;
        s3.kind := K_REPLAY;
        s3.tag := pending[slot].tag;
        pending[slot].replay := true;
      endif;
    case PICK_RECALL:
      candidate := false;
      if recall_phase = R_READ then
        s3.valid := true;
        s3.kind := K_RECALL_READ;
        recall_phase := R_READING;
      elsif recall_phase = R_END then
        s3.valid := true;
        s3.kind := K_RECALL_END;
        recall_phase := R_ENDING;
      endif;
    case PICK_SNOOP:
      candidate := false;
      if snoop_valid & !snoop_busy then
        s3.valid := true;
        s3.kind := K_SNOOP;
        s3.snoop := snoop_region;
        snoop_busy := true;
      endif;
    else
      candidate := false;
    endswitch;

    -- A stream with the gather always ready must never wait for a slot
    assert !candidate | slot_ok "response slots throttle a stream";

    -- The tag SRAM returns the contents from before this edge's writes
    if s3.valid then
      s3.snap := old_tags;
      if s3.kind = K_COMMAND | s3.kind = K_REPLAY then
        s3.match := tracker_hit(cmd_region(s3.tag)) | (granted & line = cmd_region(s3.tag));
      endif;
    endif;

    -- Allocation history
    alloc[1] := alloc[0];
    alloc[0] := made;

    -- Recall engine
    switch recall_phase
    case R_DRAIN:
      if !tracker_hit(recall_region) then
        recall_phase := R_READ;
      endif;
    case R_BINV:
      recall_phase := R_WAIT;
    case R_HOLD:
      if recall_hold > 1 then
        recall_hold := recall_hold - 1;
      else
        recall_phase := R_IDLE;
        undefine recall_region;
        undefine recall_way;
        undefine recall_kind;
        recall_hold := 0;
      endif;
    endswitch;

    -- Held snoop starts its recall once the earlier commands are decided
    for a : acq_t do
      if acquire[a].valid & recall_phase = R_IDLE then
        if acquire[a].state = ACQ_REPLAY then
          if !(exists p : slot_t do p < pending_count & pending[p].first endexists) then
            start_recall(acquire[a].region, acquire[a].way, RECALL_SNOOP);
            free_acquire(a);
          endif;
        endif;
      endif;
    endfor;

    written[1] := written[0];
    written[0].valid := false;
    undefine written[0].way;
    undefine written[0].region;

    -- Environment
    switch ev
    case EV_COMMAND:
      acc_state[x] := TAG_WAITING;
      acc_line[x] := y;
      acc_after[x] := exists u : tag_t do
        u != x & acc_state[u] = TAG_WAITING & acc_line[u] = y
      endexists;
      input_valid := true;
      input_tag := x;

    case EV_LINEDONE:
      assert tracker_valid[acc_entry[x]] & tracker_line[acc_entry[x]] = acc_line[x]
        "line done names no valid tracker entry";
      tracker_valid[acc_entry[x]] := false;
      undefine tracker_line[acc_entry[x]];
      acc_state[x] := TAG_FREE;
      undefine acc_line[x];
      undefine acc_entry[x];
      undefine acc_after[x];

    case EV_BIDONE:
      for u : tag_t do
        if acc_state[u] = TAG_OPEN then
          assert acc_line[u] != recall_region "back-invalidate for a line in an open transaction";
        endif;
      endfor;
      acc_held[recall_region] := false;
      recall_phase := R_END;

    case EV_GRANTED:
      w := acquire[x].way;
      r := acquire[x].region;
      tags[w].state := T_OWNED;
      written[0].valid := true;
      written[0].way := w;
      written[0].region := r;
      for p : slot_t do
        if p < pending_count then
          if cmd_region(pending[p].tag) = r then
            pending[p].keep := true;
          endif;
        endif;
      endfor;
      if acquire[x].snoop then
        acquire[x].state := ACQ_REPLAY;
        for p : slot_t do
          if p < pending_count then
            if cmd_region(pending[p].tag) = r then
              pending[p].first := true;
            endif;
          endif;
        endfor;
      else
        free_acquire(x);
      endif;

    case EV_REFUSED:
      w := acquire[x].way;
      r := acquire[x].region;
      tags[w].state := T_INVALID;
      undefine tags[w].region;
      written[0].valid := true;
      written[0].way := w;
      written[0].region := r;
      for p : slot_t do
        if p < pending_count then
          if cmd_region(pending[p].tag) = r then
            pending[p].deny := true;
          endif;
        endif;
      endfor;
      free_acquire(x);

    case EV_SNOOP:
      snoop_valid := true;
      snoop_region := y;
    endswitch;
  end;
endruleset;

-- ==========================================================================
-- Start state
-- ==========================================================================

startstate "after initialization"
begin
  for t : tag_t do
    acc_state[t] := TAG_FREE;
    undefine acc_line[t];
    undefine acc_entry[t];
    undefine acc_after[t];
  endfor;
  for l : region_t do
    acc_held[l] := false;
  endfor;

  input_valid := false;
  undefine input_tag;
  snoop_valid := false;
  undefine snoop_region;
  snoop_busy := false;

  clear_stage(s3);
  clear_stage(s4);
  for h : 0..1 do
    alloc[h].valid := false;
    undefine alloc[h].way;
    undefine alloc[h].region;
    written[h].valid := false;
    undefine written[h].way;
    undefine written[h].region;
  endfor;

  for w : way_t do
    tags[w].state := T_INVALID;
    undefine tags[w].region;
    presence[w] := false;
  endfor;
  for i : 0..PWQ_ENTRIES-1 do
    pwq_clear(i);
  endfor;
  for e : entry_t do
    tracker_valid[e] := false;
  endfor;
  undefine tracker_line;
  undefine pending;
  pending_count := 0;
  for a : acq_t do
    free_acquire(a);
  endfor;

  recall_phase := R_IDLE;
  undefine recall_region;
  undefine recall_way;
  undefine recall_kind;
  recall_hold := 0;

  undefine responses;
  response_count := 0;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "a region holds at most one way"
  forall v : way_t do forall u : way_t do
    (v < u & tags[v].state != T_INVALID & tags[u].state != T_INVALID)
      -> tags[v].region != tags[u].region
  endforall endforall;

invariant "acquisitions hold distinct ways and regions"
  forall a : acq_t do forall b : acq_t do
    (a < b & acquire[a].valid & acquire[b].valid)
      -> (acquire[a].way != acquire[b].way & acquire[a].region != acquire[b].region)
  endforall endforall;

invariant "presence covers every line the accelerator holds"
  forall l : region_t do
    acc_held[l] ->
      exists w : way_t do
        tags[w].state = T_OWNED & tags[w].region = l
        & pwq_covers(w)
      endexists
  endforall;

invariant "a queued row has one entry"
  forall j : 0..PWQ_ENTRIES-1 do forall k : 0..PWQ_ENTRIES-1 do
    (j < k & pwq[j].valid & pwq[k].valid) -> pwq[j].way != pwq[k].way
  endforall endforall;

invariant "a clean queue entry equals its SRAM row"
  forall j : 0..PWQ_ENTRIES-1 do
    (pwq[j].valid & !pwq[j].dirty) -> pwq[j].bit = presence[pwq[j].way]
  endforall;

invariant "one outstanding grant per line"
  forall l : region_t do
    granted_in_flight(l)
      + (exists t : tag_t do acc_state[t] = TAG_OPEN & acc_line[t] = l endexists ? 1 : 0)
      <= 1
  endforall;

liveness "slice can always drain"
  !input_valid & !snoop_valid & !s3.valid & !s4.valid & pending_count = 0
  & response_count = 0 & recall_phase = R_IDLE
  & forall a : acq_t do !acquire[a].valid endforall;
