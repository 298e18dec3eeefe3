-- ============================================================================
-- pipeline.m : key queue, issue, recirculation and update bubbles
-- ============================================================================

-- Each rule firing is one core_clk edge. The constants under "variants" are
-- replaced by the Makefile to build the broken variants that must fail.

const
  DEPTH       : 2;      -- key queue entries (8 to 16 in the slice)
  CREDITS     : 3;      -- result credits of the header editor (up to 32)
  DECIDE      : 3;      -- edges from issue to the label decision
  FORCE_WAIT  : 2;      -- cycles before a bubble is forced (32 in the slice)

  -- variants
  RESERVATION : true;   -- labeled passes reserve a queue entry
  FORCE_RULE  : true;   -- a waiting command forces its bubble

type
  kind_t    : enum { IPV4, LABEL, POP_ROUTE, AFTER_POP };
  command_t : enum { NO_COMMAND, WRITE_FIRST, WRITE_LAST, READ_WORD };
  ticket_t  : 0..3;
  version_t : 0..1;
  stage_t   : 1..DECIDE + 1;
  count_t   : 0..DEPTH;
  credit_t  : 0..CREDITS;

  -- a pass, an update bubble, or nothing
  slot_t : record
    valid         : boolean;
    bubble        : boolean;
    kind          : kind_t;
    command       : command_t;
    ticket        : ticket_t;
    first_version : version_t;
    last_version  : version_t;
  end;

var
  -- queue, head at entry 0
  queue          : array [0..DEPTH - 1] of kind_t;
  used           : count_t;
  reserved       : 0..DECIDE;
  key_ready      : boolean;

  -- issue and stages; stage DECIDE + 1 is the result register
  stage          : array [stage_t] of slot_t;
  credits        : credit_t;
  issue_ticket   : ticket_t;
  result_ticket  : ticket_t;

  -- update engine
  command        : command_t;
  command_wait   : 0..FORCE_WAIT;
  command_issued : boolean;

  -- table words: first read at edge 1, last at the result edge
  first_word     : version_t;
  last_word      : version_t;
  first_written  : version_t;
  last_written   : version_t;

  -- header editor and bookkeeping
  editor_owed    : credit_t;
  in_slice       : 0..DEPTH + DECIDE + 1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_slot(var slot : slot_t);
begin
  slot.valid := false;
  slot.bubble := false;
  undefine slot.kind;
  undefine slot.command;
  undefine slot.ticket;
  undefine slot.first_version;
  undefine slot.last_version;
end;

function labeled(kind : kind_t) : boolean;
begin
  return kind = LABEL | kind = POP_ROUTE;
end;

function keys_held() : 0..DEPTH + DECIDE + 1;
var
  count : 0..DEPTH + DECIDE + 1;
begin
  count := used;
  for s : stage_t do
    if stage[s].valid & !stage[s].bubble then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_held() : 0..DECIDE + 1;
var
  count : 0..DECIDE + 1;
begin
  count := 0;
  for s : stage_t do
    if stage[s].valid & !stage[s].bubble then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push(kind : kind_t);
begin
  assert used < DEPTH "queue write while the queue is full";
  queue[used] := kind;
  used := used + 1;
end;

-- ----------------------------------------------------------------------------
-- Start, after a core reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i : 0..DEPTH - 1 do
    undefine queue[i];
  end;
  used := 0;
  reserved := 0;
  key_ready := true;
  for s : stage_t do
    clear_slot(stage[s]);
  end;
  credits := 0;
  issue_ticket := 0;
  result_ticket := 0;
  command := NO_COMMAND;
  undefine command_wait;
  command_issued := false;
  first_word := 0;
  last_word := 0;
  first_written := 0;
  last_written := 0;
  editor_owed := CREDITS;
  in_slice := 0;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

ruleset offer : 0..4; credit_in : boolean; arrival : command_t do
rule "edge"
  (credit_in -> editor_owed > 0)
  & (arrival != NO_COMMAND -> command = NO_COMMAND)
==>
var
  leaving   : slot_t;
  decided   : slot_t;
  issued    : slot_t;
  key_issue : boolean;
begin
  -- issue from the state before the edge: a key needs a credit, a bubble
  -- takes a cycle with no key or is forced after FORCE_WAIT cycles
  clear_slot(issued);
  key_issue := used > 0 & credits > 0;
  if command != NO_COMMAND & !command_issued
     & (!key_issue | (FORCE_RULE & command_wait = FORCE_WAIT)) then
    issued.valid := true;
    issued.bubble := true;
    issued.command := command;
    if command = WRITE_FIRST then
      first_written := 1 - first_written;
    elsif command = WRITE_LAST then
      last_written := 1 - last_written;
    end;
    issued.first_version := first_written;
    issued.last_version := last_written;
    command_issued := true;
    undefine command_wait;
  elsif key_issue then
    issued.valid := true;
    issued.kind := queue[0];
    issued.first_version := first_written;
    issued.last_version := last_written;
    if queue[0] != POP_ROUTE then
      issued.ticket := issue_ticket;
      issue_ticket := (issue_ticket + 1) % 4;
    end;
    if RESERVATION & labeled(queue[0]) then
      reserved := reserved + 1;
    end;
    for i := 0 to DEPTH - 2 do
      if i + 1 < used then
        queue[i] := queue[i + 1];
      end;
    end;
    used := used - 1;
    undefine queue[used];
    credits := credits - 1;
  end;

  -- result register to the header editor, last table word read here
  leaving := stage[DECIDE + 1];
  if leaving.valid then
    if leaving.bubble then
      if leaving.command = WRITE_LAST then
        last_word := leaving.last_version;
        command := NO_COMMAND;
        command_issued := false;
      end;
    else
      assert leaving.last_version = last_word "pass saw the wrong last word";
      assert leaving.ticket = result_ticket "result out of issue order";
      result_ticket := (result_ticket + 1) % 4;
      editor_owed := editor_owed + 1;
      in_slice := in_slice - 1;
    end;
  end;

  -- credit returned by the header editor
  if credit_in then
    editor_owed := editor_owed - 1;
    credits := credits + 1;
  end;

  -- label decision: reservation released, pop and route goes back
  decided := stage[DECIDE];
  for s := DECIDE to 2 by -1 do
    stage[s] := stage[s - 1];
  end;
  stage[1] := issued;
  stage[DECIDE + 1] := decided;
  if decided.valid & !decided.bubble & labeled(decided.kind) then
    if RESERVATION then
      reserved := reserved - 1;
    end;
    if decided.kind = POP_ROUTE then
      push(AFTER_POP);
      credits := credits + 1;
      clear_slot(stage[DECIDE + 1]);
    end;
  end;

  -- parser key, written after the recirculated key
  if offer > 0 & key_ready then
    switch offer
    case 1: push(IPV4);
    case 2: push(LABEL);
    case 3: push(POP_ROUTE);
    else    push(AFTER_POP);
    endswitch;
    in_slice := in_slice + 1;
  end;

  -- first table word at edge 1
  if stage[2].valid then
    if stage[2].bubble then
      if stage[2].command = WRITE_FIRST then
        first_word := stage[2].first_version;
        command := NO_COMMAND;
        command_issued := false;
      elsif stage[2].command = READ_WORD then
        assert stage[2].first_version = first_word "read returned the wrong word";
        command := NO_COMMAND;
        command_issued := false;
      end;
    else
      assert stage[2].first_version = first_word "pass saw the wrong first word";
    end;
  end;

  -- update engine: one more cycle of waiting, or a new command
  if command != NO_COMMAND & !command_issued then
    assert command_wait < FORCE_WAIT "command starved";
    command_wait := command_wait + 1;
  end;
  if arrival != NO_COMMAND then
    command := arrival;
    command_wait := 0;
  end;

  -- key_ready for the next edge
  if RESERVATION then
    key_ready := used + reserved < DEPTH;
  else
    key_ready := used < DEPTH;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no key lost or duplicated"
  keys_held() = in_slice;

invariant "credits conserved"
  credits + credits_held() + editor_owed = CREDITS;

invariant "reservations cover labeled passes in flight"
  RESERVATION -> used + reserved <= DEPTH;

liveness "slice drains"
  used = 0 & in_slice = 0 & command = NO_COMMAND;
