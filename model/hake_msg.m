-- Hake-SF messages between devices, host, filter and port logic

const
  DEVICES: 2;
  LINES: 2;
  WAYS: 1;
  MATCH_ENTRIES: 2;
  DREQ_DEPTH: 2;
  EAST_DEPTH: 5;

  -- Deliberately broken rules, each turned on alone by make broken
  FAULT_SNOOP_FIRST: false;
  FAULT_NO_GO_ORDER: false;
  FAULT_GO_ORDER_VICTIMS_ONLY: false;
  FAULT_EARLY_GO: false;
  FAULT_NO_DOWNGRADE: false;
  FAULT_HOST_CACHE_ID: false;
  FAULT_VICTIM_KIND: false;
  FAULT_DEVICE_WAITS: false;

  -- Turned off by make broken only, to show the ownership and presence checks behind it
  CHECK_ORDER: true;

type
  Device: scalarset(DEVICES);
  Line: scalarset(LINES);
  Mid: scalarset(MATCH_ENTRIES);
  WayIndex: 0..WAYS - 1;
  Mask: array[Device] of boolean;
  CacheState: enum { INVALID, SHARED, EXCLUSIVE };
  Opcode: enum { RD_SHARED, RD_OWN, EVICT_CLEAN, EVICT_DIRTY, LOOKUP, LOOKUP_INV };
  DreqIndex: 0..DREQ_DEPTH - 1;
  EastIndex: 0..EAST_DEPTH - 1;

  Request: record
    from_host: boolean;
    cache_id: Device;
    opcode: Opcode;
    line: Line;
  end;

  -- A result, or a victim snoop, as the port logic sees it
  EastItem: record
    is_result: boolean;
    go_sent: boolean;
    from_host: boolean;
    cache_id: Device;
    opcode: Opcode;
    line: Line;
    to_snoop: Mask;
    inv: boolean;
    mid: Mid;
  end;

  -- A request is formed once the filter has executed it and its result is queued
  Pending: record
    busy: boolean;
    opcode: Opcode;
    line: Line;
    formed: boolean;
  end;

  Way: record
    valid: boolean;
    line: Line;
    presence: Mask;
    exclusive: boolean;
  end;

  MatchEntry: record
    busy: boolean;
    result_line: Line;
    result_mask: Mask;
    victim_line: Line;
    victim_mask: Mask;
  end;

var
  -- Devices and host
  cache: array[Device] of array[Line] of CacheState;
  pending: array[Device] of Pending;
  host_id: Device;
  host_busy: boolean;

  -- Request queues
  dreq: array[DreqIndex] of Request;
  dreq_count: 0..DREQ_DEPTH;
  hreq: Request;
  hreq_valid: boolean;

  -- Filter: one set, its victim pointer and the match table
  ways: array[WayIndex] of Way;
  bad: array[WayIndex] of boolean;
  pointer: WayIndex;
  table: array[Mid] of MatchEntry;

  -- Results and snoops in the order the port logic takes them
  east: array[EastIndex] of EastItem;
  east_count: 0..EAST_DEPTH;


-- Mask helpers

function empty(mask: Mask): boolean;
begin
  for d: Device do
    if mask[d] then
      return false;
    endif;
  end;
  return true;
end;

procedure clear_mask(var mask: Mask);
begin
  for d: Device do
    mask[d] := false;
  end;
end;


-- What the devices really hold

function go_owed(d: Device; l: Line): boolean;
begin
  if pending[d].busy then
    return pending[d].formed
         & pending[d].line = l
         & (pending[d].opcode = RD_SHARED | pending[d].opcode = RD_OWN);
  endif;
  return false;
end;

function holds(d: Device; l: Line): boolean;
begin
  return cache[d][l] != INVALID | go_owed(d, l);
end;

function holds_exclusive(d: Device; l: Line): boolean;
begin
  if cache[d][l] = EXCLUSIVE then
    return true;
  endif;
  return go_owed(d, l) & pending[d].opcode = RD_OWN;
end;

-- A lost entry may have tracked any line of the set
function set_bad(): boolean;
begin
  return exists w: WayIndex do bad[w] end;
end;

-- Holder in a way, in a waiting entry, or covered by a lost entry
function tracked(d: Device; l: Line): boolean;
begin
  if set_bad() then
    return true;
  endif;
  for w: WayIndex do
    if ways[w].valid then
      if ways[w].line = l & ways[w].presence[d] then
        return true;
      endif;
    endif;
  end;
  for m: Mid do
    if table[m].result_mask[d] then
      if table[m].result_line = l then
        return true;
      endif;
    endif;
    if table[m].victim_mask[d] then
      if table[m].victim_line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;


-- Match table

function line_blocked(l: Line): boolean;
begin
  for m: Mid do
    if !empty(table[m].result_mask) then
      if table[m].result_line = l then
        return true;
      endif;
    endif;
    if !empty(table[m].victim_mask) then
      if table[m].victim_line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure free_entry(m: Mid);
begin
  table[m].busy := false;
  undefine table[m].result_line;
  clear_mask(table[m].result_mask);
  undefine table[m].victim_line;
  clear_mask(table[m].victim_mask);
end;

procedure invalidate_way(w: WayIndex);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  clear_mask(ways[w].presence);
  undefine ways[w].exclusive;
end;

function holder_count(w: WayIndex): 0..DEVICES;
var
  count: 0..DEVICES;
begin
  count := 0;
  for d: Device do
    if ways[w].presence[d] then
      count := count + 1;
    endif;
  end;
  return count;
end;


-- Queue helpers

procedure pop_dreq();
begin
  for i: DreqIndex do
    if i + 1 < dreq_count then
      dreq[i] := dreq[i + 1];
    endif;
  end;
  dreq_count := dreq_count - 1;
  undefine dreq[dreq_count];
end;

procedure remove_east(k: EastIndex);
begin
  for i: EastIndex do
    if i >= k & i + 1 < east_count then
      east[i] := east[i + 1];
    endif;
  end;
  east_count := east_count - 1;
  undefine east[east_count];
end;

procedure push_dreq(d: Device; opcode: Opcode; l: Line);
begin
  assert dreq_count < DREQ_DEPTH "device queue overflow";
  dreq[dreq_count].from_host := false;
  dreq[dreq_count].cache_id := d;
  dreq[dreq_count].opcode := opcode;
  dreq[dreq_count].line := l;
  dreq_count := dreq_count + 1;
  pending[d].busy := true;
  pending[d].opcode := opcode;
  pending[d].line := l;
  pending[d].formed := false;
end;

procedure push_host(opcode: Opcode; l: Line);
begin
  hreq.from_host := true;
  hreq.cache_id := host_id;
  hreq.opcode := opcode;
  hreq.line := l;
  hreq_valid := true;
  host_busy := true;
end;


-- One lookup and update of the filter, with its result and victim snoop

procedure execute(request: Request; m: Mid);
var
  requester: Device;
  l: Line;
  hit: boolean;
  w: WayIndex;
  holders: Mask;
  inv: boolean;
  rsp_due: boolean;
  allocate: boolean;
  exclusive: boolean;
  found: boolean;
  candidate: WayIndex;
  victim: boolean;
  victim_line: Line;
  victim_holders: Mask;
begin
  requester := request.cache_id;
  l := request.line;
  clear_mask(holders);
  clear_mask(victim_holders);
  inv := false;
  allocate := false;
  exclusive := false;
  victim := false;

  hit := false;
  for v: WayIndex do
    if ways[v].valid then
      if ways[v].line = l then
        hit := true;
        w := v;
      endif;
    endif;
  end;

  -- Outcome table
  switch request.opcode
  case RD_SHARED, RD_OWN:
    if hit then
      if request.opcode = RD_OWN then
        for d: Device do
          holders[d] := ways[w].presence[d] & d != requester;
          ways[w].presence[d] := d = requester;
        end;
        inv := true;
        ways[w].exclusive := true;
      elsif ways[w].exclusive & !ways[w].presence[requester] & !FAULT_NO_DOWNGRADE then
        holders := ways[w].presence;
        ways[w].presence[requester] := true;
        ways[w].exclusive := false;
      else
        ways[w].presence[requester] := true;
      endif;
    else
      if set_bad() then
        for d: Device do
          holders[d] := d != requester;
        end;
        inv := true;
      endif;
      allocate := true;
      exclusive := request.opcode = RD_OWN;
    endif;
  case EVICT_CLEAN, EVICT_DIRTY:
    if hit then
      ways[w].presence[requester] := false;
      if empty(ways[w].presence) then
        invalidate_way(w);
      endif;
    endif;
  case LOOKUP:
    if hit then
      holders := ways[w].presence;
    elsif set_bad() then
      for d: Device do
        holders[d] := true;
      end;
    endif;
  case LOOKUP_INV:
    if hit then
      holders := ways[w].presence;
      inv := true;
      invalidate_way(w);
    elsif set_bad() then
      -- A host request carries cache_id 0, which must not count as a requester here
      for d: Device do
        holders[d] := !(FAULT_HOST_CACHE_ID & d = requester);
      end;
      inv := true;
    endif;
  endswitch;
  rsp_due := !empty(holders) & request.opcode != LOOKUP;

  -- Lowest free way, else the fewest holders from the pointer on.
  -- A set whose every way is lost records nothing.
  if allocate then
    found := false;
    for v: WayIndex do
      if !found & !ways[v].valid & !bad[v] then
        w := v;
        found := true;
      endif;
    end;
    if !found then
      for step: WayIndex do
        candidate := (pointer + step) % WAYS;
        if ways[candidate].valid then
          if !found then
            w := candidate;
            found := true;
          elsif holder_count(candidate) < holder_count(w) then
            w := candidate;
          endif;
        endif;
      end;
      if found then
        victim := true;
        victim_line := ways[w].line;
        victim_holders := ways[w].presence;
        assert !empty(victim_holders) "valid way without holders";
        pointer := (w + 1) % WAYS;
      endif;
    endif;
    if found then
      ways[w].valid := true;
      ways[w].line := l;
      for d: Device do
        ways[w].presence[d] := d = requester;
      end;
      ways[w].exclusive := exclusive;
    endif;
  endif;

  -- Presence: the result names every device that must be snooped
  for d: Device do
    switch request.opcode
    case LOOKUP, LOOKUP_INV:
      assert !holds(d, l) | holders[d] "a result misses a holder";
    case RD_OWN:
      assert d = requester | !holds(d, l) | holders[d] "a result misses a holder";
    case RD_SHARED:
      assert d = requester | !holds_exclusive(d, l) | holders[d] "a result misses the owner";
    else
    endswitch;
  end;
  if !request.from_host then
    pending[requester].formed := true;
  endif;

  -- Match entry waits for holders of the result, of the victim, or both
  if rsp_due | victim then
    table[m].busy := true;
    if rsp_due then
      table[m].result_line := l;
      table[m].result_mask := holders;
    endif;
    if victim then
      table[m].victim_line := victim_line;
      table[m].victim_mask := victim_holders;
    endif;
  endif;

  -- Result
  assert east_count < EAST_DEPTH "east queue overflow";
  alias item: east[east_count] do
    item.is_result := true;
    item.go_sent := false;
    item.from_host := request.from_host;
    item.cache_id := requester;
    item.opcode := request.opcode;
    item.line := l;
    item.inv := inv;
    if rsp_due then
      item.to_snoop := holders;
      item.mid := m;
    else
      clear_mask(item.to_snoop);
    endif;
  end;
  east_count := east_count + 1;

  -- Victim snoop behind every result queued up to now, its own included
  if victim then
    assert east_count < EAST_DEPTH "east queue overflow";
    if FAULT_SNOOP_FIRST then
      for j: EastIndex do
        if j < east_count then
          east[east_count - j] := east[east_count - 1 - j];
        endif;
      end;
    endif;
    alias item: east[FAULT_SNOOP_FIRST ? 0 : east_count] do
      item.is_result := false;
      undefine item.go_sent;
      undefine item.from_host;
      undefine item.cache_id;
      undefine item.opcode;
      item.line := victim_line;
      item.to_snoop := victim_holders;
      item.inv := true;
      item.mid := m;
    end;
    east_count := east_count + 1;
  endif;
end;


-- Port logic ordering of a snoop behind earlier GOs

function go_order_allows(k: EastIndex; d: Device): boolean;
begin
  if FAULT_NO_GO_ORDER then
    return true;
  endif;
  if FAULT_GO_ORDER_VICTIMS_ONLY & east[k].is_result then
    return true;
  endif;
  for j: EastIndex do
    if j < k then
      if east[j].is_result & !east[j].go_sent & !east[j].from_host & east[j].cache_id = d then
        return false;
      endif;
    endif;
  end;
  return true;
end;


-- Start

ruleset c: Device do
  startstate "reset"
    for d: Device do
      for l: Line do
        cache[d][l] := INVALID;
      end;
      pending[d].busy := false;
      undefine pending[d].opcode;
      undefine pending[d].line;
      undefine pending[d].formed;
    end;
    host_id := c;
    host_busy := false;
    undefine dreq;
    dreq_count := 0;
    undefine hreq;
    hreq_valid := false;
    for w: WayIndex do
      invalidate_way(w);
      bad[w] := false;
    end;
    pointer := 0;
    for m: Mid do
      free_entry(m);
    end;
    undefine east;
    east_count := 0;
  end;
end;


-- Devices, one request at a time each

ruleset d: Device; l: Line do
  rule "device reads shared"
    cache[d][l] = INVALID & !pending[d].busy
  ==>
  begin
    push_dreq(d, RD_SHARED, l);
  end;

  rule "device reads owned"
    cache[d][l] != EXCLUSIVE & !pending[d].busy
  ==>
  begin
    push_dreq(d, RD_OWN, l);
  end;

  rule "device evicts clean"
    cache[d][l] != INVALID & !pending[d].busy
  ==>
  begin
    cache[d][l] := INVALID;
    push_dreq(d, EVICT_CLEAN, l);
  end;

  rule "device evicts dirty"
    cache[d][l] = EXCLUSIVE & !pending[d].busy
  ==>
  begin
    cache[d][l] := INVALID;
    push_dreq(d, EVICT_DIRTY, l);
  end;
end;


-- Host, one request at a time

ruleset l: Line do
  rule "host looks up"
    !host_busy
  ==>
  begin
    push_host(LOOKUP, l);
  end;

  rule "host looks up and invalidates"
    !host_busy
  ==>
  begin
    push_host(LOOKUP_INV, l);
  end;
end;


-- Filter

-- Every issued request holds a match entry until it completes
ruleset m: Mid do
  rule "filter issues the device queue head"
    dreq_count > 0 & !table[m].busy & !line_blocked(dreq[0].line)
  ==>
  var
    request: Request;
  begin
    request := dreq[0];
    pop_dreq();
    execute(request, m);
  end;

  rule "filter issues the host queue head"
    hreq_valid & !table[m].busy & !line_blocked(hreq.line)
  ==>
  var
    request: Request;
  begin
    request := hreq;
    undefine hreq;
    hreq_valid := false;
    execute(request, m);
  end;
end;

-- At most one way is lost, which with one way loses the whole set
ruleset w: WayIndex do
  rule "way takes an uncorrectable error"
    !set_bad()
  ==>
  begin
    invalidate_way(w);
    bad[w] := true;
  end;
end;


-- Port logic and devices answering snoops

ruleset k: EastIndex; d: Device do
  rule "port logic snoops a device"
    k < east_count & east[k].to_snoop[d] & go_order_allows(k, d)
    & !(FAULT_DEVICE_WAITS & pending[d].busy)
  ==>
  var
    l: Line;
    m: Mid;
  begin
    l := east[k].line;
    m := east[k].mid;

    -- Order: the device has no GO owed for the line, since the line is blocked from here on
    assert !CHECK_ORDER | !go_owed(d, l) "a snoop overtook an earlier GO";

    -- Device answers at once, holding the line or not
    if east[k].inv then
      cache[d][l] := INVALID;
    elsif cache[d][l] = EXCLUSIVE then
      cache[d][l] := SHARED;
    endif;

    -- Response reaches the match entry
    assert table[m].busy "response to a free match entry";
    if east[k].is_result | FAULT_VICTIM_KIND then
      assert table[m].result_mask[d] "unexpected result response";
      table[m].result_mask[d] := false;
      if empty(table[m].result_mask) then
        undefine table[m].result_line;
      endif;
    else
      assert table[m].victim_mask[d] "unexpected victim response";
      table[m].victim_mask[d] := false;
      if empty(table[m].victim_mask) then
        undefine table[m].victim_line;
      endif;
    endif;
    if empty(table[m].result_mask) & empty(table[m].victim_mask) then
      free_entry(m);
    endif;

    east[k].to_snoop[d] := false;
    if empty(east[k].to_snoop) then
      undefine east[k].mid;
      if !east[k].is_result | east[k].go_sent then
        remove_east(k);
      endif;
    endif;
  end;
end;

-- GO only once every holder of the result has answered
ruleset k: EastIndex do
  rule "port logic sends a GO"
    k < east_count & east[k].is_result & !east[k].go_sent
    & (empty(east[k].to_snoop) | FAULT_EARLY_GO)
  ==>
  var
    d: Device;
  begin
    if east[k].from_host then
      assert host_busy "GO without a host request";
      host_busy := false;
    else
      d := east[k].cache_id;
      assert pending[d].busy "GO without a request";
      assert pending[d].formed & pending[d].opcode = east[k].opcode & pending[d].line = east[k].line
        "GO for another request";
      switch east[k].opcode
      case RD_SHARED:
        assert cache[d][east[k].line] = INVALID "shared GO to a holder";
        cache[d][east[k].line] := SHARED;
      case RD_OWN:
        assert cache[d][east[k].line] != EXCLUSIVE "owned GO to the owner";
        cache[d][east[k].line] := EXCLUSIVE;
      else
      endswitch;
      pending[d].busy := false;
      undefine pending[d].opcode;
      undefine pending[d].line;
      undefine pending[d].formed;
    endif;
    if empty(east[k].to_snoop) then
      remove_east(k);
    else
      east[k].go_sent := true;
    endif;
  end;
end;


-- Checks

invariant "at most one owner, and no sharer beside it"
  forall l: Line do
    forall d: Device do
      cache[d][l] = EXCLUSIVE
      -> forall e: Device do e = d | cache[e][l] = INVALID end
    end
  end;

invariant "every device that holds a line is in the filter"
  forall d: Device do
    forall l: Line do
      cache[d][l] = INVALID | tracked(d, l)
    end
  end;

liveness "every request completes"
  dreq_count = 0 & !hreq_valid & !host_busy & east_count = 0
  & forall d: Device do !pending[d].busy end
  & forall m: Mid do !table[m].busy end;


-- Collisions that the run must reach

cover "a victim snoop waits behind a result to a device that it snoops"
  exists j: EastIndex do
    exists i: EastIndex do
      i < j & j < east_count & !east[j].is_result & east[i].is_result
      & !east[i].from_host & east[j].to_snoop[east[i].cache_id]
    end
  end;

cover "a result snoop waits behind a GO to the same device"
  exists j: EastIndex do
    exists i: EastIndex do
      i < j & j < east_count & east[j].is_result & east[i].is_result
      & !east[i].from_host & east[j].to_snoop[east[i].cache_id]
    end
  end;

cover "an evict waits on a line whose holders are being snooped"
  dreq_count > 0
  & (dreq[0].opcode = EVICT_CLEAN | dreq[0].opcode = EVICT_DIRTY)
  & line_blocked(dreq[0].line);

cover "a device holds a line after its entry was lost"
  set_bad() & exists d: Device do exists l: Line do cache[d][l] != INVALID end end;

-- Needs two ways, since a read in a set whose only way is lost allocates nothing
cover "a match entry waits on a result and a victim together"
  WAYS = 1
  | exists m: Mid do !empty(table[m].result_mask) & !empty(table[m].victim_mask) end;
