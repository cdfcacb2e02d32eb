-- ==========================================================================
-- roc_messages.m : link and home-agent messages of one slice
-- ==========================================================================

const
  REGIONS          : 2;
  LINES_PER_REGION : 2;
  LINES            : 4;
  TAGS             : 2;
  TRACKER_ENTRIES  : 1;
  PENDING_ENTRIES  : 2;
  INPUT_DEPTH      : 2;
  ANSWER_DEPTH     : 1;
  HA_REQ_DEPTH     : 2;
  HA_DEPTH         : 1;
  RESETS           : 1;

type
  region_t : 0..REGIONS-1;
  line_t   : 0..LINES-1;
  offset_t : 0..LINES_PER_REGION-1;
  tag_t    : 0..TAGS-1;
  entry_t  : 0..TRACKER_ENTRIES-1;

  way_state_t   : enum { WAY_INVALID, WAY_ACQUIRING, WAY_OWNED };
  status_t      : enum { GRANTED, RETRY, DENIED };
  acc_state_t   : enum { TAG_FREE, TAG_WAITING, TAG_OPEN };
  acq_state_t   : enum { ACQ_WAIT_VICTIM, ACQ_TO_SEND, ACQ_SENT, ACQ_REPLAY };
  recall_kind_t : enum { RECALL_SNOOP, RECALL_VICTIM };
  ha_op_t       : enum { OP_ACQUIRE, OP_RELEASE };
  owner_t       : enum { OWNER_NONE, OWNER_BLOCK, OWNER_HOST };

  answer_t : record
    tag    : tag_t;
    status : status_t;
    entry  : entry_t;
  end;

  parked_t : record
    tag   : tag_t;
    deny  : boolean;
    first : boolean;
    keep  : boolean;
  end;

  ha_req_t : record
    op     : ha_op_t;
    region : region_t;
  end;

  ha_rsp_t : record
    granted : boolean;
    region  : region_t;
  end;

  ha_snp_t : record
    region : region_t;
    tag    : boolean;
  end;

  ha_srsp_t : record
    held   : boolean;
    region : region_t;
    tag    : boolean;
  end;

var
  -- Accelerator
  acc_state : array [tag_t] of acc_state_t;
  acc_line  : array [tag_t] of line_t;
  acc_entry : array [tag_t] of entry_t;
  acc_after : array [tag_t] of boolean;
  acc_held  : array [line_t] of boolean;

  -- Link channels
  input_queue  : array [0..INPUT_DEPTH-1] of tag_t;
  input_count  : 0..INPUT_DEPTH;
  answers      : array [0..ANSWER_DEPTH-1] of answer_t;
  answer_count : 0..ANSWER_DEPTH;
  binv         : array [line_t] of boolean;

  -- Slice
  way_state     : way_state_t;
  way_region    : region_t;
  presence      : array [offset_t] of boolean;
  tracker_valid : array [entry_t] of boolean;
  tracker_line  : array [entry_t] of line_t;
  pending       : array [0..PENDING_ENTRIES-1] of parked_t;
  pending_count : 0..PENDING_ENTRIES;
  acq_valid     : boolean;
  acq_region    : region_t;
  acq_state     : acq_state_t;
  acq_snoop     : boolean;
  acq_tag       : boolean;
  victim_region : region_t;
  recall_active : boolean;
  recall_region : region_t;
  recall_kind   : recall_kind_t;
  recall_tag    : boolean;

  -- Home-agent channels
  ha_req       : array [0..HA_REQ_DEPTH-1] of ha_req_t;
  ha_req_count : 0..HA_REQ_DEPTH;
  ha_rsp       : array [0..HA_DEPTH-1] of ha_rsp_t;
  ha_rsp_count : 0..HA_DEPTH;
  ha_snp       : array [0..HA_DEPTH-1] of ha_snp_t;
  ha_snp_count : 0..HA_DEPTH;
  ha_srsp       : array [0..HA_DEPTH-1] of ha_srsp_t;
  ha_srsp_count : 0..HA_DEPTH;

  -- Home agent and host
  owner        : array [region_t] of owner_t;
  snooping     : array [region_t] of boolean;
  release_owed : array [region_t] of boolean;
  snoop_tag    : array [region_t] of boolean;
  ignoring     : array [region_t] of array [boolean] of boolean;
  resets_left  : 0..RESETS;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function region_of(l : line_t) : region_t;
begin
  return l / LINES_PER_REGION;
end;

function offset_of(l : line_t) : offset_t;
begin
  return l % LINES_PER_REGION;
end;

function line_of(r : region_t; o : offset_t) : line_t;
begin
  return r * LINES_PER_REGION + o;
end;

function cmd_region(t : tag_t) : region_t;
begin
  return region_of(acc_line[t]);
end;

function owned(r : region_t) : boolean;
begin
  return way_state = WAY_OWNED & way_region = r;
end;

function blocked(r : region_t) : boolean;
begin
  return (acq_valid & acq_region = r) | (recall_active & recall_region = r);
end;

function has_parked(r : region_t) : boolean;
begin
  return exists p : 0..PENDING_ENTRIES-1 do
    p < pending_count & cmd_region(pending[p].tag) = r
  endexists;
end;

function first_parked(r : region_t) : 0..PENDING_ENTRIES;
begin
  for p : 0..PENDING_ENTRIES-1 do
    if p < pending_count & cmd_region(pending[p].tag) = r then
      return p;
    endif;
  endfor;
  return PENDING_ENTRIES;
end;

-- A granted way is kept while the commands parked before its grant wait
function way_kept() : boolean;
begin
  if way_state != WAY_OWNED then
    return false;
  endif;
  return exists p : 0..PENDING_ENTRIES-1 do
    p < pending_count & pending[p].keep & cmd_region(pending[p].tag) = way_region
  endexists;
end;

function tracker_hit(l : line_t) : boolean;
begin
  return exists e : entry_t do tracker_valid[e] & tracker_line[e] = l endexists;
end;

function tracker_full() : boolean;
begin
  return forall e : entry_t do tracker_valid[e] endforall;
end;

function tracker_in_region(r : region_t) : boolean;
begin
  return exists e : entry_t do
    tracker_valid[e] & region_of(tracker_line[e]) = r
  endexists;
end;

function presence_clear() : boolean;
begin
  return forall o : offset_t do !presence[o] endforall;
end;

function answered(t : tag_t) : boolean;
begin
  return exists a : 0..ANSWER_DEPTH-1 do
    a < answer_count & answers[a].tag = t
  endexists;
end;

function granted_in_flight(l : line_t) : 0..ANSWER_DEPTH;
var count : 0..ANSWER_DEPTH;
begin
  count := 0;
  for a : 0..ANSWER_DEPTH-1 do
    if a < answer_count then
      if answers[a].status = GRANTED & acc_line[answers[a].tag] = l then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- ==========================================================================
-- Channel operations
-- ==========================================================================

procedure answer(t : tag_t; s : status_t; e : entry_t);
begin
  answers[answer_count].tag := t;
  answers[answer_count].status := s;
  if s = GRANTED then
    answers[answer_count].entry := e;
  else
    undefine answers[answer_count].entry;
  endif;
  answer_count := answer_count + 1;
end;

procedure send_ha_req(op : ha_op_t; r : region_t);
begin
  ha_req[ha_req_count].op := op;
  ha_req[ha_req_count].region := r;
  ha_req_count := ha_req_count + 1;
end;

procedure send_srsp(held : boolean; r : region_t; tag : boolean);
begin
  ha_srsp[ha_srsp_count].held := held;
  ha_srsp[ha_srsp_count].region := r;
  ha_srsp[ha_srsp_count].tag := tag;
  ha_srsp_count := ha_srsp_count + 1;
end;

procedure pop_input();
begin
  for i : 0..INPUT_DEPTH-1 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i+1];
    endif;
  endfor;
  undefine input_queue[input_count-1];
  input_count := input_count - 1;
end;

procedure pop_answer();
begin
  for i : 0..ANSWER_DEPTH-1 do
    if i + 1 < answer_count then
      answers[i] := answers[i+1];
    endif;
  endfor;
  undefine answers[answer_count-1];
  answer_count := answer_count - 1;
end;

procedure remove_parked(p : 0..PENDING_ENTRIES-1);
begin
  for i : 0..PENDING_ENTRIES-2 do
    if i >= p & i + 1 < pending_count then
      pending[i] := pending[i+1];
    endif;
  endfor;
  undefine pending[pending_count-1];
  pending_count := pending_count - 1;
end;

-- A command that joins a refused region's list is denied with it
procedure park(t : tag_t);
begin
  pending[pending_count].tag := t;
  pending[pending_count].deny := exists p : 0..PENDING_ENTRIES-1 do
    p < pending_count & cmd_region(pending[p].tag) = cmd_region(t) & pending[p].deny
  endexists;
  pending[pending_count].first := false;
  pending[pending_count].keep := false;
  pending_count := pending_count + 1;
end;

procedure pop_ha_req();
begin
  for i : 0..HA_REQ_DEPTH-2 do
    if i + 1 < ha_req_count then
      ha_req[i] := ha_req[i+1];
    endif;
  endfor;
  undefine ha_req[ha_req_count-1];
  ha_req_count := ha_req_count - 1;
end;

procedure pop_ha_rsp();
begin
  for i : 0..HA_DEPTH-1 do
    if i + 1 < ha_rsp_count then
      ha_rsp[i] := ha_rsp[i+1];
    endif;
  endfor;
  undefine ha_rsp[ha_rsp_count-1];
  ha_rsp_count := ha_rsp_count - 1;
end;

procedure pop_ha_snp();
begin
  for i : 0..HA_DEPTH-1 do
    if i + 1 < ha_snp_count then
      ha_snp[i] := ha_snp[i+1];
    endif;
  endfor;
  undefine ha_snp[ha_snp_count-1];
  ha_snp_count := ha_snp_count - 1;
end;

procedure pop_ha_srsp();
begin
  for i : 0..HA_DEPTH-1 do
    if i + 1 < ha_srsp_count then
      ha_srsp[i] := ha_srsp[i+1];
    endif;
  endfor;
  undefine ha_srsp[ha_srsp_count-1];
  ha_srsp_count := ha_srsp_count - 1;
end;

-- ==========================================================================
-- Slice decisions
-- ==========================================================================

procedure start_recall(r : region_t; k : recall_kind_t; tag : boolean);
begin
  recall_active := true;
  recall_region := r;
  recall_kind := k;
  if k = RECALL_SNOOP then
    recall_tag := tag;
  else
    undefine recall_tag;
  endif;
end;

procedure free_acquire();
begin
  acq_valid := false;
  undefine acq_region;
  undefine acq_state;
  undefine acq_snoop;
  undefine acq_tag;
end;

-- A grant may not overtake an older command for the same line that the
-- slice has not answered yet.
procedure grant(t : tag_t);
var e : entry_t;
begin
  for u : tag_t do
    if u != t & acc_after[t] & acc_state[u] = TAG_WAITING & !answered(u) then
      assert acc_line[u] != acc_line[t] "grant overtakes an older command of its line";
    endif;
  endfor;

  e := 0;
  for i : entry_t do
    if !tracker_valid[i] then
      e := i;
    endif;
  endfor;
  tracker_valid[e] := true;
  tracker_line[e] := acc_line[t];
  presence[offset_of(acc_line[t])] := true;
  answer(t, GRANTED, e);
end;

procedure hit(t : tag_t);
begin
  if tracker_hit(acc_line[t]) | tracker_full() then
    answer(t, RETRY, 0);
  else
    grant(t);
  endif;
end;

-- Miss on the single way of the set
procedure miss(t : tag_t; var parks : boolean);
var r : region_t;
begin
  r := cmd_region(t);
  parks := false;
  if acq_valid | way_state = WAY_ACQUIRING | recall_active | way_kept() then
    answer(t, RETRY, 0);
    return;
  endif;

  parks := true;
  acq_valid := true;
  acq_region := r;
  acq_snoop := false;
  undefine acq_tag;
  if way_state = WAY_INVALID then
    way_state := WAY_ACQUIRING;
    way_region := r;
    acq_state := ACQ_SENT;
    send_ha_req(OP_ACQUIRE, r);
  else
    acq_state := ACQ_WAIT_VICTIM;
    start_recall(way_region, RECALL_VICTIM, false);
  endif;
end;

-- ==========================================================================
-- Accelerator rules
-- ==========================================================================

ruleset t : tag_t; l : line_t do
  rule "accelerator sends a command"
    acc_state[t] = TAG_FREE & input_count < INPUT_DEPTH
  ==>
  begin
    acc_state[t] := TAG_WAITING;
    acc_line[t] := l;
    acc_after[t] := exists u : tag_t do
      u != t & acc_state[u] = TAG_WAITING & acc_line[u] = l
    endexists;
    input_queue[input_count] := t;
    input_count := input_count + 1;
  end;
endruleset;

rule "accelerator takes an answer"
  answer_count > 0
==>
var t : tag_t;
begin
  t := answers[0].tag;
  assert acc_state[t] = TAG_WAITING "answer for a command not outstanding";
  if answers[0].status = GRANTED then
    acc_state[t] := TAG_OPEN;
    acc_entry[t] := answers[0].entry;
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
  pop_answer();
end;

ruleset t : tag_t do
  rule "accelerator sends a line done"
    acc_state[t] = TAG_OPEN
  ==>
  var e : entry_t;
  begin
    e := acc_entry[t];
    assert tracker_valid[e] & tracker_line[e] = acc_line[t] "line done names no valid tracker entry";
    tracker_valid[e] := false;
    undefine tracker_line[e];
    acc_state[t] := TAG_FREE;
    undefine acc_line[t];
    undefine acc_entry[t];
    undefine acc_after[t];
  end;
endruleset;

ruleset l : line_t do
  rule "accelerator answers a back-invalidate"
    binv[l]
  ==>
  begin
    for t : tag_t do
      if acc_state[t] = TAG_OPEN then
        assert acc_line[t] != l "back-invalidate for a line in an open transaction";
      endif;
    endfor;
    acc_held[l] := false;
    binv[l] := false;

    assert recall_active & recall_region = region_of(l) & presence[offset_of(l)]
      "back-invalidate done not expected";
    presence[offset_of(l)] := false;
  end;
endruleset;

-- ==========================================================================
-- Slice rules
-- ==========================================================================

rule "slice looks up a new command"
  input_count > 0 & answer_count < ANSWER_DEPTH & ha_req_count < HA_REQ_DEPTH
==>
var t : tag_t;
    r : region_t;
    parks : boolean;
begin
  t := input_queue[0];
  r := cmd_region(t);
  pop_input();

  if blocked(r) | has_parked(r) then
    if pending_count < PENDING_ENTRIES then
      park(t);
    else
      answer(t, RETRY, 0);
    endif;
  elsif owned(r) then
    hit(t);
  elsif pending_count = PENDING_ENTRIES then
    answer(t, RETRY, 0);
  else
    miss(t, parks);
    if parks then
      park(t);
    endif;
  endif;
end;

-- A replayed command that starts a new acquisition keeps its place at the
-- head of its region's list, so the order of the list survives.
function replay_first(r : region_t) : boolean;
begin
  return acq_valid & acq_region = r & acq_state = ACQ_REPLAY
         & pending[first_parked(r)].first;
end;

ruleset r : region_t do
  rule "slice replays a parked command"
    has_parked(r) & (!blocked(r) | replay_first(r))
    & answer_count < ANSWER_DEPTH & ha_req_count < HA_REQ_DEPTH
  ==>
  var p : 0..PENDING_ENTRIES;
      t : tag_t;
      parks : boolean;
  begin
    p := first_parked(r);
    t := pending[p].tag;
    if pending[p].deny then
      answer(t, DENIED, 0);
      remove_parked(p);
    elsif owned(r) then
      hit(t);
      remove_parked(p);
    else
      miss(t, parks);
      if !parks then
        remove_parked(p);
      endif;
    endif;
  end;
endruleset;

ruleset o : offset_t do
  rule "recall sends a back-invalidate"
    recall_active & !tracker_in_region(recall_region) & presence[o]
    & !binv[line_of(recall_region, o)]
  ==>
  begin
    binv[line_of(recall_region, o)] := true;
  end;
endruleset;

rule "recall ends"
  recall_active & !tracker_in_region(recall_region) & presence_clear()
  & (recall_kind = RECALL_SNOOP -> ha_srsp_count < HA_DEPTH)
==>
var r : region_t;
begin
  r := recall_region;
  for o : offset_t do
    assert !binv[line_of(r, o)] "recall ends with a back-invalidate outstanding";
  endfor;
  assert way_state = WAY_OWNED & way_region = r "recall of a way not owned";

  recall_active := false;
  undefine recall_region;
  if recall_kind = RECALL_SNOOP then
    way_state := WAY_INVALID;
    undefine way_region;
    send_srsp(true, r, recall_tag);
  else
    assert acq_valid & acq_state = ACQ_WAIT_VICTIM "victim recall without a waiting acquire";
    way_state := WAY_ACQUIRING;
    way_region := acq_region;
    acq_state := ACQ_TO_SEND;
    victim_region := r;
  endif;
  undefine recall_kind;
  undefine recall_tag;
end;

rule "slice sends a release and its acquire"
  acq_valid & acq_state = ACQ_TO_SEND & ha_req_count + 2 <= HA_REQ_DEPTH
==>
begin
  send_ha_req(OP_RELEASE, victim_region);
  send_ha_req(OP_ACQUIRE, acq_region);
  undefine victim_region;
  acq_state := ACQ_SENT;
end;

-- A second snoop of a region whose acquire still holds one waits at the
-- head of the snoop queue.
rule "slice takes a home-agent snoop"
  ha_snp_count > 0 & ha_srsp_count < HA_DEPTH
  & !(recall_active & recall_region = ha_snp[0].region)
  & !(owned(ha_snp[0].region) & recall_active)
  & !(acq_valid & acq_region = ha_snp[0].region & acq_snoop)
==>
var r : region_t;
    tag : boolean;
begin
  r := ha_snp[0].region;
  tag := ha_snp[0].tag;
  pop_ha_snp();
  if acq_valid & acq_region = r & acq_state = ACQ_SENT then
    acq_snoop := true;
    acq_tag := tag;
  elsif owned(r) then
    start_recall(r, RECALL_SNOOP, tag);
  else
    send_srsp(false, r, tag);
  endif;
end;

rule "slice takes an acquire response"
  ha_rsp_count > 0 & ha_srsp_count < HA_DEPTH
==>
var r : region_t;
begin
  r := ha_rsp[0].region;
  assert acq_valid & acq_region = r & acq_state = ACQ_SENT "acquire response not expected";
  assert way_state = WAY_ACQUIRING & way_region = r "acquire response for a way not allocated";

  if ha_rsp[0].granted then
    way_state := WAY_OWNED;
    for p : 0..PENDING_ENTRIES-1 do
      if p < pending_count then
        if cmd_region(pending[p].tag) = r then
          pending[p].keep := true;
        endif;
      endif;
    endfor;
    if acq_snoop then
      acq_state := ACQ_REPLAY;
      for p : 0..PENDING_ENTRIES-1 do
        if p < pending_count then
          if cmd_region(pending[p].tag) = r then
            pending[p].first := true;
          endif;
        endif;
      endfor;
    else
      acq_valid := false;
    endif;
  else
    way_state := WAY_INVALID;
    undefine way_region;
    for p : 0..PENDING_ENTRIES-1 do
      if p < pending_count then
        if cmd_region(pending[p].tag) = r then
          pending[p].deny := true;
        endif;
      endif;
    endfor;
    if acq_snoop then
      send_srsp(false, r, acq_tag);
    endif;
    acq_valid := false;
  endif;

  if !acq_valid then
    free_acquire();
  endif;
  pop_ha_rsp();
end;

rule "held snoop starts its recall"
  acq_valid & acq_state = ACQ_REPLAY & !recall_active
  & !(exists p : 0..PENDING_ENTRIES-1 do p < pending_count & pending[p].first endexists)
==>
begin
  start_recall(acq_region, RECALL_SNOOP, acq_tag);
  free_acquire();
end;

-- ==========================================================================
-- Home agent and host
-- ==========================================================================

-- An acquire can overtake the snoop answer that gave the region up,
-- because ha_req and ha_srsp keep no mutual order. The acquire ends that
-- snoop, and its late answer is dropped by its tag. An acquire also ends
-- the block's ownership, since a dropped answer may have been held = 1.
ruleset grant_it : boolean do
  rule "home agent takes an acquire"
    ha_req_count > 0 & ha_req[0].op = OP_ACQUIRE & ha_rsp_count < HA_DEPTH
  ==>
  var r : region_t;
  begin
    r := ha_req[0].region;
    if snooping[r] then
      snooping[r] := false;
      ignoring[r][snoop_tag[r]] := true;
    endif;

    -- The block gave the region up in an answer that was dropped
    if owner[r] = OWNER_BLOCK then
      owner[r] := OWNER_NONE;
    endif;
    ha_rsp[ha_rsp_count].region := r;
    if grant_it & owner[r] = OWNER_NONE & !snooping[r] then
      owner[r] := OWNER_BLOCK;
      ha_rsp[ha_rsp_count].granted := true;
    else
      ha_rsp[ha_rsp_count].granted := false;
    endif;
    ha_rsp_count := ha_rsp_count + 1;
    pop_ha_req();
  end;
endruleset;

rule "home agent takes a release"
  ha_req_count > 0 & ha_req[0].op = OP_RELEASE
==>
var r : region_t;
begin
  r := ha_req[0].region;
  if owner[r] = OWNER_BLOCK then
    owner[r] := OWNER_NONE;
  else
    assert release_owed[r] "release for a region the block does not own";
    release_owed[r] := false;
  endif;
  pop_ha_req();
end;

rule "home agent takes a snoop response"
  ha_srsp_count > 0
==>
var r : region_t;
begin
  r := ha_srsp[0].region;
  if ignoring[r][ha_srsp[0].tag] then
    ignoring[r][ha_srsp[0].tag] := false;
    pop_ha_srsp();
    return;
  endif;
  assert snooping[r] & ha_srsp[0].tag = snoop_tag[r] "snoop response without a snoop";
  snooping[r] := false;
  if ha_srsp[0].held then
    assert owner[r] = OWNER_BLOCK "held for a region the block does not own";
  else
    assert owner[r] != OWNER_HOST "snoop response for a host region";
    if owner[r] = OWNER_BLOCK then
      release_owed[r] := true;
    endif;
  endif;
  owner[r] := OWNER_HOST;
  pop_ha_srsp();
end;

ruleset r : region_t do
  rule "host asks for a block region"
    owner[r] = OWNER_BLOCK & !snooping[r] & ha_snp_count < HA_DEPTH
    & !ignoring[r][!snoop_tag[r]]
  ==>
  begin
    snooping[r] := true;
    snoop_tag[r] := !snoop_tag[r];
    ha_snp[ha_snp_count].region := r;
    ha_snp[ha_snp_count].tag := snoop_tag[r];
    ha_snp_count := ha_snp_count + 1;
  end;

  rule "host takes a free region"
    owner[r] = OWNER_NONE & !snooping[r]
  ==>
  begin
    owner[r] := OWNER_HOST;
  end;

  rule "host frees its region"
    owner[r] = OWNER_HOST
  ==>
  begin
    owner[r] := OWNER_NONE;
  end;
endruleset;

ruleset l : line_t do
  rule "host reads a line"
    owner[region_of(l)] = OWNER_HOST
  ==>
  begin
    assert !acc_held[l] "host reads stale data";
  end;
endruleset;

-- ==========================================================================
-- Core reset
-- ==========================================================================

-- The reset, the link layer's flush and the rise of lnk_active and
-- ha_active are one step. Both partners drop this block's messages.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for t : tag_t do
    acc_state[t] := TAG_FREE;
    undefine acc_line[t];
    undefine acc_entry[t];
    undefine acc_after[t];
  endfor;
  for l : line_t do
    acc_held[l] := false;
    binv[l] := false;
  endfor;

  undefine input_queue;
  input_count := 0;
  undefine answers;
  answer_count := 0;

  way_state := WAY_INVALID;
  undefine way_region;
  for o : offset_t do
    presence[o] := false;
  endfor;
  for e : entry_t do
    tracker_valid[e] := false;
  endfor;
  undefine tracker_line;
  undefine pending;
  pending_count := 0;
  acq_valid := false;
  undefine acq_region;
  undefine acq_state;
  undefine acq_snoop;
  undefine acq_tag;
  undefine victim_region;
  recall_active := false;
  undefine recall_region;
  undefine recall_kind;
  undefine recall_tag;

  undefine ha_req;
  ha_req_count := 0;
  undefine ha_rsp;
  ha_rsp_count := 0;
  undefine ha_snp;
  ha_snp_count := 0;
  undefine ha_srsp;
  ha_srsp_count := 0;

  for r : region_t do
    if owner[r] = OWNER_BLOCK then
      owner[r] := OWNER_NONE;
    endif;
    snooping[r] := false;
    release_owed[r] := false;
    ignoring[r][false] := false;
    ignoring[r][true] := false;
  endfor;
end;

-- ==========================================================================
-- Start state
-- ==========================================================================

startstate "idle"
begin
  for t : tag_t do
    acc_state[t] := TAG_FREE;
    undefine acc_line[t];
    undefine acc_entry[t];
    undefine acc_after[t];
  endfor;
  for l : line_t do
    acc_held[l] := false;
    binv[l] := false;
  endfor;

  undefine input_queue;
  input_count := 0;
  undefine answers;
  answer_count := 0;

  way_state := WAY_INVALID;
  undefine way_region;
  for o : offset_t do
    presence[o] := false;
  endfor;
  for e : entry_t do
    tracker_valid[e] := false;
  endfor;
  undefine tracker_line;
  undefine pending;
  pending_count := 0;
  acq_valid := false;
  undefine acq_region;
  undefine acq_state;
  undefine acq_snoop;
  undefine acq_tag;
  undefine victim_region;
  recall_active := false;
  undefine recall_region;
  undefine recall_kind;
  undefine recall_tag;

  undefine ha_req;
  ha_req_count := 0;
  undefine ha_rsp;
  ha_rsp_count := 0;
  undefine ha_snp;
  ha_snp_count := 0;
  undefine ha_srsp;
  ha_srsp_count := 0;

  for r : region_t do
    owner[r] := OWNER_NONE;
    snooping[r] := false;
    release_owed[r] := false;
    snoop_tag[r] := false;
    ignoring[r][false] := false;
    ignoring[r][true] := false;
  endfor;
  resets_left := RESETS;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "ownership: host region not held by the block"
  forall r : region_t do
    owner[r] = OWNER_HOST ->
      (!owned(r)
       & !tracker_in_region(r)
       & forall t : tag_t do
           acc_state[t] = TAG_OPEN -> cmd_region(t) != r
         endforall
       & forall a : 0..ANSWER_DEPTH-1 do
           (a < answer_count & answers[a].status = GRANTED) -> cmd_region(answers[a].tag) != r
         endforall)
  endforall;

invariant "data: no modified accelerator copy in a host region"
  forall l : line_t do
    owner[region_of(l)] = OWNER_HOST -> !acc_held[l]
  endforall;

invariant "one outstanding grant per line"
  forall l : line_t do
    (exists t : tag_t do acc_state[t] = TAG_OPEN & acc_line[t] = l endexists)
      -> granted_in_flight(l) = 0
  endforall
  & forall l : line_t do granted_in_flight(l) <= 1 endforall;

invariant "presence covers every line the accelerator holds"
  forall l : line_t do
    acc_held[l] -> (owned(region_of(l)) & presence[offset_of(l)])
  endforall;

liveness "slice can always drain"
  input_count = 0 & answer_count = 0 & pending_count = 0
  & !acq_valid & !recall_active
  & ha_req_count = 0 & ha_rsp_count = 0 & ha_snp_count = 0 & ha_srsp_count = 0;
