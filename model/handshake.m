-- ============================================================================
-- handshake.m : APB to core command handshake with both resets
-- ============================================================================

-- The constants under "variants" are replaced by the Makefile to build the
-- broken variants that must fail.

const
  COMMANDS        : 3;      -- commands issued by the APB master
  BUBBLE_WAIT_MAX : 2;      -- core cycles waiting for a bubble (32 in the slice)
  APPLY_CYCLES    : 2;      -- core cycles from bubble grant to the table (15 in the slice)
  RESETS          : 3;      -- resets after power-up, either kind

  -- variants
  APB_RESET_MIN   : 5;      -- apb cycles
  CORE_RESET_MIN  : 4;      -- core cycles in effect
  ABORT_QUIET     : 5;      -- apb cycles after a pslverr abort
  WAIT_ACK_LOW    : true;   -- APB side waits for ack low after its reset
  CORE_REARM      : true;   -- core waits for req low after its reset

type
  command_t    : 0..COMMANDS;
  next_t       : 1..COMMANDS + 1;
  outcome_t    : enum { PENDING, OKAY, SLVERR, ABANDONED };
  apb_state_t  : enum { A_IDLE, A_STAGED, A_REQUEST, A_QUIET, A_RELEASE, A_WAIT_ACK_LOW };
  core_state_t : enum { C_DISARMED, C_IDLE, C_WAIT_BUBBLE, C_ACK };

var
  -- clock ratio
  core_edges       : 0..3;
  resets_left      : 0..RESETS;

  -- APB master
  next_command     : next_t;
  outcome          : array [1..COMMANDS] of outcome_t;
  expected_data    : array [1..COMMANDS] of command_t;

  -- APB side
  apb_in_reset     : boolean;
  apb_reset_count  : 0..APB_RESET_MIN;
  apb_state        : apb_state_t;
  quiet_count      : 0..ABORT_QUIET;
  request          : boolean;
  current          : command_t;
  command_field    : command_t;
  data_field       : command_t;
  ack_sync1        : boolean;
  ack_sync2        : boolean;
  reset_sync1      : boolean;
  reset_sync2      : boolean;

  -- core side
  core_in_reset    : boolean;
  core_reset_count : 0..CORE_RESET_MIN;
  request_sync1    : boolean;
  request_sync2    : boolean;
  core_state       : core_state_t;
  ack              : boolean;
  held_command     : command_t;
  held_data        : command_t;
  countdown        : 0..BUBBLE_WAIT_MAX + APPLY_CYCLES;

  -- observation
  applied          : array [1..COMMANDS] of 0..2;
  last_applied     : command_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure finish_command(result : outcome_t);
begin
  outcome[current] := result;
  if next_command <= COMMANDS then
    next_command := next_command + 1;
  end;
  undefine current;
end;

procedure start_command(reset_seen : boolean);
begin
  current := next_command;
  command_field := current;
  expected_data[current] := data_field;
  if reset_seen then
    finish_command(SLVERR);
    apb_state := A_IDLE;
  else
    request := true;
    apb_state := A_REQUEST;
  end;
end;

procedure clear_core();
begin
  ack := false;
  undefine held_command;
  undefine held_data;
  undefine countdown;
  if CORE_REARM then
    core_state := C_DISARMED;
  else
    core_state := C_IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Both resets are asserted at power-up with both clocks running.
startstate "power up"
begin
  core_edges := 0;
  resets_left := RESETS;
  next_command := 1;
  for i : 1..COMMANDS do
    outcome[i] := PENDING;
    undefine expected_data[i];
    applied[i] := 0;
  end;
  apb_in_reset := true;
  apb_reset_count := 0;
  apb_state := A_IDLE;
  undefine quiet_count;
  request := false;
  undefine current;
  command_field := 0;
  data_field := 0;
  ack_sync1 := false;
  ack_sync2 := false;
  reset_sync1 := true;
  reset_sync2 := true;
  core_in_reset := true;
  core_reset_count := 0;
  request_sync1 := false;
  request_sync2 := false;
  clear_core();
  last_applied := 0;
end;

-- ----------------------------------------------------------------------------
-- Resets, asserted and released between clock edges
-- ----------------------------------------------------------------------------

rule "apb reset asserted"
  !apb_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  apb_in_reset := true;
  apb_reset_count := 0;
  request := false;
  if apb_state = A_STAGED | apb_state = A_REQUEST then
    finish_command(ABANDONED);
  end;
  undefine quiet_count;
  apb_state := A_IDLE;
end;

rule "apb reset released"
  apb_in_reset & apb_reset_count = APB_RESET_MIN
==>
begin
  apb_in_reset := false;
  if WAIT_ACK_LOW then
    apb_state := A_WAIT_ACK_LOW;
  else
    apb_state := A_IDLE;
  end;
end;

-- A table write is applied at one core edge, so a reset between edges finds
-- it either done or not started.
rule "core reset asserted"
  !core_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_in_reset := true;
  core_reset_count := 0;
  clear_core();
end;

rule "core reset released"
  core_in_reset & core_reset_count = CORE_RESET_MIN
==>
begin
  core_in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- APB clock edge
-- ----------------------------------------------------------------------------

-- A command may start with new staging data or reuse what is there (a
-- register write or a repeated table write).
ruleset stage : boolean do
rule "apb edge"
  core_edges >= 2
==>
var
  ack_seen   : boolean;
  reset_seen : boolean;
begin
  core_edges := 0;
  ack_seen := ack_sync2;
  reset_seen := reset_sync2;
  ack_sync2 := ack_sync1;
  ack_sync1 := ack;
  reset_sync2 := reset_sync1;
  reset_sync1 := core_in_reset;

  if apb_in_reset then
    if apb_reset_count < APB_RESET_MIN then
      apb_reset_count := apb_reset_count + 1;
    end;
  else
    switch apb_state
    case A_WAIT_ACK_LOW:
      if !ack_seen then
        apb_state := A_IDLE;
      end;

    -- staging registers, then TABLE_CMD
    case A_IDLE:
      if next_command <= COMMANDS then
        if stage then
          data_field := next_command;
          current := next_command;
          apb_state := A_STAGED;
        else
          start_command(reset_seen);
        end;
      end;

    case A_STAGED:
      start_command(reset_seen);

    -- an acknowledgement wins over a core reset seen at the same edge
    case A_REQUEST:
      if ack_seen then
        assert applied[current] = 1 "command completed without being applied exactly once";
        finish_command(OKAY);
        request := false;
        apb_state := A_RELEASE;
      elsif reset_seen then
        finish_command(SLVERR);
        request := false;
        if ABORT_QUIET = 0 then
          apb_state := A_RELEASE;
        else
          quiet_count := 0;
          apb_state := A_QUIET;
        end;
      end;

    -- The core may have taken the command just after its reset ended, before
    -- this side saw the reset, so its acknowledgement can still be on the way.
    case A_QUIET:
      if quiet_count < ABORT_QUIET then
        quiet_count := quiet_count + 1;
      end;
      if quiet_count = ABORT_QUIET then
        undefine quiet_count;
        apb_state := A_RELEASE;
      end;

    case A_RELEASE:
      if !ack_seen then
        apb_state := A_IDLE;
      end;
    endswitch;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

ruleset wait : 0..BUBBLE_WAIT_MAX do
rule "core edge"
  core_edges < 3
==>
var
  request_seen : boolean;
begin
  core_edges := core_edges + 1;
  request_seen := request_sync2;
  request_sync2 := request_sync1;
  request_sync1 := request;

  if core_in_reset then
    if core_reset_count < CORE_RESET_MIN then
      core_reset_count := core_reset_count + 1;
    end;
  else
    switch core_state
    case C_DISARMED:
      if !request_seen then
        core_state := C_IDLE;
      end;

    -- capture into the write bus registers
    case C_IDLE:
      if request_seen then
        held_command := command_field;
        held_data := data_field;
        assert held_command != 0 "request without a command";
        assert held_data = expected_data[held_command] "captured data belongs to another command";
        countdown := wait + APPLY_CYCLES;
        core_state := C_WAIT_BUBBLE;
      end;

    case C_WAIT_BUBBLE:
      if countdown > 0 then
        countdown := countdown - 1;
      end;
      if countdown = 0 then
        applied[held_command] := applied[held_command] + 1;
        assert applied[held_command] = 1 "command applied twice";
        assert held_command > last_applied "commands applied out of order";
        last_applied := held_command;
        ack := true;
        undefine countdown;
        core_state := C_ACK;
      end;

    case C_ACK:
      if !request_seen then
        ack := false;
        undefine held_command;
        undefine held_data;
        core_state := C_IDLE;
      end;
    endswitch;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no command applied twice"
  forall i : 1..COMMANDS do applied[i] <= 1 end;

invariant "success only when applied once"
  forall i : 1..COMMANDS do outcome[i] = OKAY -> applied[i] = 1 end;

liveness "every command completes"
  next_command > COMMANDS & apb_state = A_IDLE & !apb_in_reset;
