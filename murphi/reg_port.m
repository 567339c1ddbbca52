-- Register port handshake across reg_clk and clk

const
  -- clk edges between two reg_clk edges
  CLK_MIN: 2;
  CLK_MAX: 12;

  -- shortest reset pulses, in edges of the synchronizing clock
  REG_RESET_MIN: 5;
  CORE_RESET_MIN: 2;

  -- most reg_clk edges one handshake phase waits on the block
  STALL_LIMIT: 9;

  -- input registers load only as req_q rises
  HOLD_COMMAND: true;

type
  -- a high level names the transfer it belongs to
  level_t: enum { LOW, HIGH, HIGH_STALE };
  command_t: enum { NONE, READ, WRITE_0, WRITE_1 };
  read_t: enum { READ_STALE, READ_0, READ_1, READ_UNKNOWN };
  phase_t: enum { IDLE, WAIT_ACK, WAIT_RELEASE };
  value_t: 0..1;

var
  -- requester reset by reg_rst_n or not
  requester_reset: boolean;

  -- requester and pins
  phase: phase_t;
  reg_req: boolean;
  reg_command: command_t;

  -- reg_clk half
  reg_reset_stage1: boolean;
  reg_reset_stage2: boolean;
  req_q: level_t;
  command_q: command_t;
  ack_stage1: level_t;
  ack_stage2: level_t;
  reg_ack_q: level_t;
  rdata_q: read_t;

  -- core half
  core_reset_stage1: boolean;
  core_reset_stage2: boolean;
  req_stage1: level_t;
  req_stage2: level_t;
  ack_core: level_t;
  rdata_hold: read_t;

  -- control_regs
  regs_reset_stage1: boolean;
  regs_reset_stage2: boolean;
  register: value_t;

  -- crossings
  req_changed: boolean;
  req_before: level_t;
  command_changed: boolean;
  ack_changed_to: level_t;
  hold_changed: boolean;

  -- clocks and reset pins
  clk_edges: 0..CLK_MAX;
  reg_rst_pin: boolean;
  rst_pin: boolean;
  reg_rst_changed_reg: boolean;
  reg_rst_changed_clk: boolean;
  rst_changed_clk: boolean;
  reg_rst_low_edges: 0..REG_RESET_MIN;
  rst_low_edges: 0..CORE_RESET_MIN;

  -- checks
  command_current: boolean;
  accesses: 0..2;
  reset_in_transfer: boolean;
  stall: 0..STALL_LIMIT;
  reg_rst_caught_reg: boolean;
  reg_rst_caught_clk: boolean;
  rst_caught: boolean;

function stale(level: level_t): level_t;
begin
  if level = LOW then
    return LOW;
  end;
  return HIGH_STALE;
end;

function stale_read(data: read_t): read_t;
begin
  if data = READ_UNKNOWN then
    return READ_UNKNOWN;
  end;
  return READ_STALE;
end;

-- mark everything in flight as belonging to an earlier transfer
procedure start_transfer(action: 1..3);
begin
  req_q := stale(req_q);
  if req_changed then
    req_before := stale(req_before);
  end;
  req_stage1 := stale(req_stage1);
  req_stage2 := stale(req_stage2);
  ack_core := stale(ack_core);
  ack_changed_to := stale(ack_changed_to);
  ack_stage1 := stale(ack_stage1);
  ack_stage2 := stale(ack_stage2);
  reg_ack_q := stale(reg_ack_q);
  rdata_hold := stale_read(rdata_hold);
  rdata_q := stale_read(rdata_q);
  command_current := false;
  accesses := 0;
  reset_in_transfer := !(reg_rst_pin & reg_reset_stage1 & reg_reset_stage2 & core_reset_stage1 & core_reset_stage2);

  -- raise the request
  reg_req := true;
  switch action
  case 1:
    reg_command := READ;
  case 2:
    reg_command := WRITE_0;
  else
    reg_command := WRITE_1;
  end;
  phase := WAIT_ACK;
end;

ruleset mode: boolean do
  startstate "after reset"
  begin
    requester_reset := mode;
    phase := IDLE;
    reg_req := false;
    reg_command := NONE;
    reg_reset_stage1 := true;
    reg_reset_stage2 := true;
    req_q := LOW;
    command_q := NONE;
    ack_stage1 := LOW;
    ack_stage2 := LOW;
    reg_ack_q := LOW;
    rdata_q := READ_STALE;
    core_reset_stage1 := true;
    core_reset_stage2 := true;
    req_stage1 := LOW;
    req_stage2 := LOW;
    ack_core := LOW;
    rdata_hold := READ_STALE;
    regs_reset_stage1 := true;
    regs_reset_stage2 := true;
    register := 0;
    req_changed := false;
    undefine req_before;
    command_changed := false;
    ack_changed_to := LOW;
    hold_changed := false;
    clk_edges := 0;
    reg_rst_pin := true;
    rst_pin := true;
    reg_rst_changed_reg := false;
    reg_rst_changed_clk := false;
    rst_changed_clk := false;
    reg_rst_low_edges := REG_RESET_MIN;
    rst_low_edges := CORE_RESET_MIN;
    command_current := false;
    accesses := 0;
    reset_in_transfer := false;
    stall := 0;
    reg_rst_caught_reg := true;
    reg_rst_caught_clk := true;
    rst_caught := true;
  end;
end;

ruleset ack_pick: boolean; reset_pick: boolean; action: 0..3 do
  rule "reg_clk edge"
    clk_edges >= CLK_MIN
  ==>
  var
    in_reset: boolean;
    ack_seen: level_t;
    rdata_seen: read_t;
    command_seen: command_t;
    old_phase: phase_t;
    old_req_q: level_t;
  begin
    in_reset := !reg_reset_stage2;
    ack_seen := reg_ack_q;
    rdata_seen := rdata_q;
    command_seen := reg_command;
    old_phase := phase;
    old_req_q := req_q;

    -- clock the reset synchronizer
    reg_reset_stage2 := reg_reset_stage1;
    if reg_rst_changed_reg then
      reg_reset_stage1 := reset_pick;
    else
      reg_reset_stage1 := reg_rst_pin;
    end;
    if !reg_reset_stage1 then
      reg_rst_caught_reg := true;
    end;
    reg_rst_changed_reg := false;
    if !reg_rst_pin & reg_rst_low_edges < REG_RESET_MIN then
      reg_rst_low_edges := reg_rst_low_edges + 1;
    end;

    -- capture read data on the rising acknowledge
    if ack_stage2 != LOW & reg_ack_q = LOW then
      if hold_changed then
        rdata_q := READ_UNKNOWN;
      else
        rdata_q := rdata_hold;
      end;
    end;

    -- clock the acknowledge synchronizer
    if in_reset then
      reg_ack_q := LOW;
    else
      reg_ack_q := ack_stage2;
    end;
    ack_stage2 := ack_stage1;
    if ack_changed_to != LOW & !ack_pick then
      ack_stage1 := LOW;
    elsif ack_changed_to != LOW then
      ack_stage1 := ack_changed_to;
    else
      ack_stage1 := ack_core;
    end;
    ack_changed_to := LOW;
    hold_changed := false;

    -- sample request and command
    -- Load the command only as req_q rises. Sampled every edge, it can change under an access
    -- that rst_n held off after the requester dropped reg_req in its own reset.
    if in_reset | !reg_req then
      req_q := LOW;
    else
      req_q := HIGH;
    end;
    if req_q != old_req_q then
      req_changed := true;
      req_before := old_req_q;
    end;
    if !HOLD_COMMAND | (req_q = HIGH & old_req_q = LOW) then
      if command_q != reg_command then
        command_changed := true;
      end;
      command_q := reg_command;
      command_current := reg_command != NONE;
    end;
    clk_edges := 0;

    -- run the requester
    switch phase
    case IDLE:
      if ack_seen = LOW & action != 0 & (reg_rst_pin | !requester_reset) then
        start_transfer(action);
      end;
    case WAIT_ACK:
      if ack_seen != LOW & action != 0 then
        assert ack_seen = HIGH "acknowledge of an earlier transfer";
        if command_seen = READ then
          assert rdata_seen = READ_0 | rdata_seen = READ_1 "read data not from this transfer";
          cover "read completes" true;
        else
          cover "write completes" true;
        end;
        if reset_in_transfer then
          cover "transfer completes across reg_rst_n" true;
        end;
        reg_req := false;
        reg_command := NONE;
        phase := WAIT_RELEASE;
      end;
    case WAIT_RELEASE:
      if ack_seen = LOW then
        phase := IDLE;
        if action != 0 then
          start_transfer(action);
        end;
      end;
    end;

    -- check the acknowledge against the requester
    -- A requester held in reset ignores reg_ack, so a late acknowledge may still rise then.
    if reg_ack_q != LOW & ack_seen = LOW then
      assert old_phase = WAIT_ACK | (requester_reset & !reg_rst_pin) "reg_ack rises with no transfer pending";
      cover "reg_ack rises during reg_rst_n" old_phase != WAIT_ACK;
    end;
    if reg_ack_q = LOW & ack_seen != LOW & phase = WAIT_ACK then
      assert !requester_reset "reg_ack falls while reg_req is high";
      cover "reg_ack pulse while reg_req is high" true;
    end;

    -- count edges spent waiting on the block
    if !reg_rst_pin | !rst_pin then
      stall := 0;
    elsif (old_phase = WAIT_ACK & ack_seen = LOW) | (old_phase != WAIT_ACK & ack_seen != LOW) then
      assert stall < STALL_LIMIT "transfer stalls";
      stall := stall + 1;
    else
      stall := 0;
    end;
  end;
end;

ruleset req_pick: boolean; core_pick: boolean; regs_pick: boolean do
  rule "clk edge"
    clk_edges < CLK_MAX
  ==>
  var
    core_in_reset: boolean;
    regs_in_reset: boolean;
    old_ack: level_t;
  begin
    core_in_reset := !core_reset_stage2;
    regs_in_reset := !regs_reset_stage2;
    old_ack := ack_core;

    -- make the access or release the acknowledge
    if core_in_reset then
      ack_core := LOW;
    elsif ack_core = LOW & req_stage2 != LOW & !regs_in_reset then
      assert req_stage2 = HIGH "access for an earlier transfer";
      assert command_current & !command_changed "access with unstable command";
      assert accesses = 0 | (!requester_reset & reset_in_transfer) "access made twice";
      cover "access made twice" accesses = 1;
      if accesses < 2 then
        accesses := accesses + 1;
      end;
      switch command_q
      case READ:
        if register = 0 then
          rdata_hold := READ_0;
        else
          rdata_hold := READ_1;
        end;
        hold_changed := true;
      case WRITE_0:
        register := 0;
      else
        register := 1;
      end;
      ack_core := HIGH;
    elsif ack_core != LOW & req_stage2 = LOW then
      ack_core := LOW;
    end;
    if ack_core != old_ack then
      if ack_core != LOW then
        ack_changed_to := ack_core;
      else
        ack_changed_to := old_ack;
      end;
    end;

    -- reset control_regs
    if regs_in_reset then
      register := 0;
    end;

    -- clock the request synchronizer
    req_stage2 := req_stage1;
    if req_changed & !req_pick then
      req_stage1 := req_before;
    else
      req_stage1 := req_q;
    end;
    req_changed := false;
    undefine req_before;
    command_changed := false;

    -- clock the reset synchronizers
    core_reset_stage2 := core_reset_stage1;
    if reg_rst_changed_clk then
      core_reset_stage1 := core_pick;
    else
      core_reset_stage1 := reg_rst_pin;
    end;
    if !core_reset_stage1 then
      reg_rst_caught_clk := true;
    end;
    reg_rst_changed_clk := false;
    regs_reset_stage2 := regs_reset_stage1;
    if rst_changed_clk then
      regs_reset_stage1 := regs_pick;
    else
      regs_reset_stage1 := rst_pin;
    end;
    if !regs_reset_stage1 then
      rst_caught := true;
    end;
    rst_changed_clk := false;
    if !rst_pin & rst_low_edges < CORE_RESET_MIN then
      rst_low_edges := rst_low_edges + 1;
    end;

    clk_edges := clk_edges + 1;
  end;
end;

rule "reg_rst_n falls"
  reg_rst_pin
==>
begin
  reg_rst_pin := false;
  reg_rst_changed_reg := true;
  reg_rst_changed_clk := true;
  reg_rst_low_edges := 0;
  reg_rst_caught_reg := false;
  reg_rst_caught_clk := false;
  reset_in_transfer := true;
  stall := 0;
  if requester_reset then
    reg_req := false;
    reg_command := NONE;
    phase := IDLE;
  end;
end;

rule "reg_rst_n rises"
  !reg_rst_pin & reg_rst_low_edges >= REG_RESET_MIN
==>
begin
  assert reg_rst_caught_reg & reg_rst_caught_clk "reg_rst_n pulse missed";
  reg_rst_pin := true;
  reg_rst_changed_reg := true;
  reg_rst_changed_clk := true;
end;

rule "rst_n falls"
  rst_pin
==>
begin
  rst_pin := false;
  rst_changed_clk := true;
  rst_low_edges := 0;
  rst_caught := false;
  stall := 0;
end;

rule "rst_n rises"
  !rst_pin & rst_low_edges >= CORE_RESET_MIN
==>
begin
  assert rst_caught "rst_n pulse missed";
  rst_pin := true;
  rst_changed_clk := true;
end;
