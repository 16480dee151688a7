-- Hake-SF issue and slice pipeline, one rule per clock cycle

const
  -- Scaled sizes
  SETS: 2;
  LINES: SETS + 1;
  SLICE_CREDITS: 2;
  MATCH_ENTRIES: 3;
  WAIT_CAP: 2;
  RESULT_SLOTS: 2;
  CAPPED_ARRIVALS: true;

  -- Deliberately broken rules, each turned on alone by make broken
  FAULT_NO_ISSUE_COMPARE: false;
  FAULT_NO_RECOMPARE: false;
  FAULT_NO_WRITE_SLOT: false;
  FAULT_CAP_WAITING_ONLY: false;
  FAULT_VICTIM_UNBLOCKED: false;
  FAULT_STICKY_BLOCK: false;

  -- Turned off by make broken only, to show the read check behind it
  CHECK_IN_FLIGHT: true;

type
  -- Lines 0 and 1 share set 0, every other line has a set of its own
  Line: 0..LINES - 1;
  Set: 0..SETS - 1;
  Mid: scalarset(MATCH_ENTRIES);
  LineMask: array[Line] of boolean;
  Queue: enum { HOST, DEVICE };

  -- A plain request (LOOKUP, evicts) or a capped one (reads, LOOKUP_INV) to a line
  Arrival: 1..2 * LINES;

  -- At the match table a capped lookup frees its entry or waits on its line, its victim's line or both
  Outcome: enum { FREE, WAIT_LINE, WAIT_VICTIM, WAIT_BOTH };

  Request: record
    valid: boolean;
    capped: boolean;
    line: Line;
  end;

  HeadRegister: record
    valid: boolean;
    capped: boolean;
    line: Line;
    blocked: boolean;
  end;

  Stage: record
    valid: boolean;
    mid: Mid;
  end;

  EntryState: enum { FREE_ENTRY, LOOKUP_ENTRY, WAITING_ENTRY };

  -- A waiting entry waits on the holders of some lines, which it blocks
  MatchEntry: record
    state: EntryState;
    line: Line;
    capped: boolean;
    waits_on: LineMask;
  end;

var
  -- Request queues, from M register to I register
  m_register: array[Queue] of Request;
  i_register: array[Queue] of HeadRegister;

  -- Issue register, driving the slice bus
  issue: Stage;

  -- Match table and credits
  table: array[Mid] of MatchEntry;
  slice_credits: 0..SLICE_CREDITS;
  lk_credit: boolean;
  results_queued: 0..RESULT_SLOTS;

  -- Slice queue and stages R E C O, and the completion register X
  slice_queue: array[0..SLICE_CREDITS - 1] of Stage;
  slice_count: 0..SLICE_CREDITS;
  stage_e: Stage;
  stage_c: Stage;
  stage_o: Stage;
  completion: Stage;


function set_of(l: Line): Set;
begin
  return l < 2 ? 0 : l - 1;
end;

function other_line(l: Line): Line;
begin
  return l = 0 ? 1 : 0;
end;


-- Match compare against the table as it stands

function conflicts(l: Line): boolean;
begin
  for m: Mid do
    switch table[m].state
    case LOOKUP_ENTRY:
      if set_of(table[m].line) = set_of(l) then
        return true;
      endif;
    case WAITING_ENTRY:
      if table[m].waits_on[l] & (l = table[m].line | !FAULT_VICTIM_UNBLOCKED) then
        return true;
      endif;
    else
    endswitch;
  end;
  return false;
end;

function issue_conflicts(l: Line): boolean;
begin
  if FAULT_NO_ISSUE_COMPARE | !issue.valid then
    return false;
  endif;
  return set_of(table[issue.mid].line) = set_of(l);
end;


-- Issue conditions

function lookups(): 0..MATCH_ENTRIES;
var
  count: 0..MATCH_ENTRIES;
begin
  count := 0;
  for m: Mid do
    if table[m].state = LOOKUP_ENTRY then
      count := count + 1;
    endif;
  end;
  return count;
end;

function waiting(include_on_way: boolean): 0..MATCH_ENTRIES;
var
  count: 0..MATCH_ENTRIES;
begin
  count := 0;
  for m: Mid do
    if table[m].state = WAITING_ENTRY then
      count := count + 1;
    elsif include_on_way & table[m].state = LOOKUP_ENTRY & table[m].capped then
      count := count + 1;
    endif;
  end;
  return count;
end;

function entry_free(): boolean;
begin
  return exists m: Mid do table[m].state = FREE_ENTRY end;
end;

function can_issue(q: Queue): boolean;
begin
  if !i_register[q].valid then
    return false;
  endif;
  if i_register[q].blocked | issue_conflicts(i_register[q].line) then
    return false;
  endif;
  if slice_credits = 0 | lookups() + results_queued >= RESULT_SLOTS | !entry_free() then
    return false;
  endif;
  if i_register[q].capped & waiting(!FAULT_CAP_WAITING_ONLY) >= WAIT_CAP then
    return false;
  endif;
  return true;
end;

function issuing(q: Queue; prefer: Queue): boolean;
var
  other: Queue;
begin
  other := q = HOST ? DEVICE : HOST;
  return can_issue(q) & (q = prefer | !can_issue(other));
end;

function reading(): boolean;
begin
  return slice_count > 0 & !stage_e.valid & (FAULT_NO_WRITE_SLOT | !stage_o.valid);
end;


-- Lookups in flight between issue and completion

function holds_set(stage: Stage; s: Set): boolean;
begin
  if stage.valid then
    return set_of(table[stage.mid].line) = s;
  endif;
  return false;
end;

function in_flight(s: Set): 0..7;
var
  count: 0..7;
begin
  count := 0;
  if holds_set(issue, s) then count := count + 1; endif;
  for i: 0..SLICE_CREDITS - 1 do
    if i < slice_count then
      if holds_set(slice_queue[i], s) then count := count + 1; endif;
    endif;
  end;
  if holds_set(stage_e, s) then count := count + 1; endif;
  if holds_set(stage_c, s) then count := count + 1; endif;
  if holds_set(stage_o, s) then count := count + 1; endif;
  if holds_set(completion, s) then count := count + 1; endif;
  return count;
end;

function runs_blocked_line(stage: Stage): boolean;
begin
  if stage.valid then
    return exists m: Mid do
      table[m].state = WAITING_ENTRY & table[m].waits_on[table[stage.mid].line]
    end;
  endif;
  return false;
end;


-- Start

startstate "reset"
  for q: Queue do
    m_register[q].valid := false;
    undefine m_register[q].capped;
    undefine m_register[q].line;
    i_register[q].valid := false;
    undefine i_register[q].capped;
    undefine i_register[q].line;
    undefine i_register[q].blocked;
  end;
  issue.valid := false;
  undefine issue.mid;
  for m: Mid do
    table[m].state := FREE_ENTRY;
    undefine table[m].line;
    undefine table[m].capped;
    undefine table[m].waits_on;
  end;
  slice_credits := SLICE_CREDITS;
  lk_credit := false;
  results_queued := 0;
  undefine slice_queue;
  slice_count := 0;
  stage_e.valid := false;
  undefine stage_e.mid;
  stage_c.valid := false;
  undefine stage_c.mid;
  stage_o.valid := false;
  undefine stage_o.mid;
  completion.valid := false;
  undefine completion.mid;
end;


-- Arrivals, snoop responses and east credits land between two clock edges,
-- so they take effect at the edge that ends the cycle before.

ruleset q: Queue; arrival: Arrival do
  rule "request arrives in the M register"
    !m_register[q].valid & (arrival <= LINES | CAPPED_ARRIVALS)
  ==>
  begin
    m_register[q].valid := true;
    m_register[q].capped := arrival > LINES;
    m_register[q].line := (arrival - 1) % LINES;
  end;
end;

ruleset m: Mid do
  rule "last snoop response of a waiting entry"
    table[m].state = WAITING_ENTRY
  ==>
  begin
    table[m].state := FREE_ENTRY;
    undefine table[m].line;
    undefine table[m].capped;
    undefine table[m].waits_on;
  end;
end;

rule "result leaves on the east edge"
  results_queued > 0
==>
begin
  results_queued := results_queued - 1;
end;


-- One clock cycle, with the arbiter's pick when both heads can go and the
-- outcome of the completion at X

ruleset prefer: Queue; outcome: Outcome do
  rule "clock"
    (outcome = FREE | (completion.valid & table[completion.mid].capped))
    & (prefer = HOST | (can_issue(HOST) & can_issue(DEVICE)))
  ==>
  var
    issued: Queue;
    issued_any: boolean;
    read: boolean;
    read_mid: Mid;
    new_mid: Mid;
    found: boolean;
    flag_m: array[Queue] of boolean;
    flag_i: array[Queue] of boolean;
    moves: array[Queue] of boolean;
    l: Line;
  begin
    -- Issue decision at I
    issued_any := false;
    for q: Queue do
      if issuing(q, prefer) then
        issued := q;
        issued_any := true;
      endif;
    end;

    -- Compare of M and I registers, registered at the end of the cycle
    for q: Queue do
      flag_m[q] := m_register[q].valid & conflicts(m_register[q].line);
      flag_i[q] := i_register[q].valid & conflicts(i_register[q].line);
      moves[q] := !i_register[q].valid | (issued_any & issued = q);
    end;

    -- Read slot, with the checks on what the read sees
    read := reading();
    if read then
      read_mid := slice_queue[0].mid;
      assert !stage_o.valid "a way sees a read and a write in one cycle";
      assert !(holds_set(stage_e, set_of(table[read_mid].line))
               | holds_set(stage_c, set_of(table[read_mid].line))
               | holds_set(stage_o, set_of(table[read_mid].line)))
        "a read sees a set before an earlier lookup wrote it";
    endif;

    -- Completion at X: free the entry or keep it waiting on exact lines
    if completion.valid then
      alias entry: table[completion.mid] do
        l := entry.line;
        if outcome = FREE then
          entry.state := FREE_ENTRY;
          undefine entry.line;
          undefine entry.capped;
          undefine entry.waits_on;
        else
          entry.state := WAITING_ENTRY;
          for other: Line do
            entry.waits_on[other] := false;
          end;
          if outcome != WAIT_VICTIM then
            entry.waits_on[l] := true;
          endif;
          if outcome != WAIT_LINE & set_of(l) = 0 then
            entry.waits_on[other_line(l)] := true;
          endif;
        endif;
      end;
      assert results_queued < RESULT_SLOTS "result queue overflow";
      results_queued := results_queued + 1;
    endif;

    -- Slice stages shift; the completion register takes O
    completion := stage_o;
    stage_o := stage_c;
    stage_c := stage_e;
    if read then
      stage_e.valid := true;
      stage_e.mid := read_mid;
      for i: 0..SLICE_CREDITS - 2 do
        slice_queue[i] := slice_queue[i + 1];
      end;
      slice_count := slice_count - 1;
      undefine slice_queue[slice_count];
    else
      stage_e.valid := false;
      undefine stage_e.mid;
    endif;

    -- Slice bus: the issue register of the last cycle enters the slice queue
    if issue.valid then
      assert slice_count < SLICE_CREDITS "slice queue overflow";
      slice_queue[slice_count] := issue;
      slice_count := slice_count + 1;
    endif;

    -- Credit back from the slice, one cycle after the read starts
    if lk_credit then
      slice_credits := slice_credits + 1;
    endif;
    lk_credit := read;

    -- Issue: match entry, credit and issue register
    if issued_any then
      found := false;
      for m: Mid do
        if !found & table[m].state = FREE_ENTRY then
          new_mid := m;
          found := true;
        endif;
      end;
      assert found "no free match entry at issue";
      table[new_mid].state := LOOKUP_ENTRY;
      table[new_mid].line := i_register[issued].line;
      table[new_mid].capped := i_register[issued].capped;
      undefine table[new_mid].waits_on;
      slice_credits := slice_credits - 1;
      issue.valid := true;
      issue.mid := new_mid;
    else
      issue.valid := false;
      undefine issue.mid;
    endif;

    -- Request queues: M moves up to I when I is empty or issues
    for q: Queue do
      if moves[q] then
        i_register[q].valid := m_register[q].valid;
        if m_register[q].valid then
          i_register[q].capped := m_register[q].capped;
          i_register[q].line := m_register[q].line;
          i_register[q].blocked := flag_m[q];
        else
          undefine i_register[q].capped;
          undefine i_register[q].line;
          undefine i_register[q].blocked;
        endif;
        m_register[q].valid := false;
        undefine m_register[q].capped;
        undefine m_register[q].line;
      elsif !FAULT_NO_RECOMPARE then
        i_register[q].blocked := flag_i[q] | (FAULT_STICKY_BLOCK & i_register[q].blocked);
      endif;
    end;
  end;
end;


-- Checks

invariant "no slice holds two lookups to one set in flight"
  !CHECK_IN_FLIGHT | forall s: Set do in_flight(s) <= 1 end;

invariant "no lookup runs on a line that waits for snoop responses"
  !runs_blocked_line(issue)
  & !runs_blocked_line(stage_e) & !runs_blocked_line(stage_c)
  & !runs_blocked_line(stage_o) & !runs_blocked_line(completion)
  & forall i: 0..SLICE_CREDITS - 1 do i >= slice_count | !runs_blocked_line(slice_queue[i]) end;

invariant "waiting entries stay within the cap"
  waiting(false) <= WAIT_CAP;

liveness "every request completes"
  !m_register[HOST].valid & !m_register[DEVICE].valid
  & !i_register[HOST].valid & !i_register[DEVICE].valid
  & !issue.valid & slice_count = 0
  & !stage_e.valid & !stage_c.valid & !stage_o.valid & !completion.valid
  & results_queued = 0
  & forall m: Mid do table[m].state = FREE_ENTRY end;


-- Collisions that the run must reach

cover "both heads wait on one set"
  i_register[HOST].valid & i_register[DEVICE].valid
  & set_of(i_register[HOST].line) = set_of(i_register[DEVICE].line);

cover "a head clear in the table waits on the issue register"
  exists q: Queue do
    i_register[q].valid & !i_register[q].blocked & issue_conflicts(i_register[q].line)
  end;

-- Waiting entries and the cap need capped requests
cover "a head waits on a line whose holders are being snooped"
  !CAPPED_ARRIVALS
  | exists q: Queue do
      i_register[q].valid
      & exists m: Mid do
          table[m].state = WAITING_ENTRY & table[m].waits_on[i_register[q].line]
        end
    end;

cover "a read waits for the write slot of the read three cycles before"
  slice_count > 0 & !stage_e.valid & stage_o.valid;

cover "a capped head waits on the cap"
  !CAPPED_ARRIVALS
  | exists q: Queue do
      i_register[q].valid & i_register[q].capped & !i_register[q].blocked
      & waiting(true) >= WAIT_CAP
    end;

cover "a plain lookup issues while the cap is reached"
  !CAPPED_ARRIVALS
  | issue.valid & !table[issue.mid].capped & waiting(true) >= WAIT_CAP;

cover "every match entry is taken"
  forall m: Mid do table[m].state != FREE_ENTRY end;

-- A full slice queue comes with a third lookup in the stages, so it needs three sets
cover "the slice queue is full"
  SETS < 3 | slice_count = SLICE_CREDITS;
