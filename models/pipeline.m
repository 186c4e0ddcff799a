-- SIZES
const
  REGS: 4;
  BANKS: 2;
  PASSES: 2;
  SOURCES: 2;
  GATHER_UNITS: 2;
  OPERAND_CREDITS: 1;   -- execution pipe depth
  RESULT_CREDITS: 1;
  RETURN_CREDITS: 1;
  RETURN_WAIT: 2;       -- waited cycles before a return goes first

-- TYPES
type
  reg_t: 0..REGS-1;
  bank_t: 0..BANKS-1;
  pass_index_t: 0..PASSES-1;
  source_index_t: 0..SOURCES-1;
  count_t: 0..7;
  wait_t: 0..RETURN_WAIT + 3;   -- one past the bound, so the invariant reports an overrun

  mask_t: enum { FULL, LOW, HIGH };   -- halves a pass-write covers

  data_t: record
    lo: boolean;        -- dword pair holding lane 0
    hi: boolean;        -- the other dwords
  end;

  source_t: record
    reg: reg_t;
    scalar: boolean;    -- replicated region; otherwise pass p reads reg + p
  end;

  instruction_t: record
    passes: 1..PASSES;
    dst: reg_t;
    mask: mask_t;
    sources: 0..SOURCES;
    src: array [source_index_t] of source_t;
  end;

  issue_t: record
    valid: boolean;
    ins: instruction_t;
    pass: pass_index_t;
    started: boolean;                             -- operand credit taken
    read: array [source_index_t] of boolean;
    broadcast: array [source_index_t] of boolean;
    tagged: array [source_index_t] of boolean;    -- decoded tag-uniform flag
    operand: data_t;                              -- source 0 of this pass
    held: data_t;                                 -- pass 0 result, for the reference
  end;

  pass_t: record
    dst: reg_t;
    mask: mask_t;
    data: data_t;
    collapsed: boolean;
    writes: 1..PASSES;
  end;

  pass_fifo_t: record
    count: 0..2;
    entry: array [0..1] of pass_t;
  end;

  rmw_t: record
    valid: boolean;
    reg: reg_t;
    mask: mask_t;
    data: data_t;
    base: data_t;
  end;

  return_t: record
    reg: reg_t;                                   -- writes reg and reg + 1
    data: data_t;
  end;

  return_fifo_t: record
    count: 0..RETURN_CREDITS;
    entry: array [0..RETURN_CREDITS-1] of return_t;
  end;

  phase_t: enum { RUN, PICK };
  part_t: enum { ISSUE_PART, WRITEBACK_PART, RETURN_PART };

-- STATE
var
  part: part_t;
  bank: array [reg_t] of data_t;
  tag: array [reg_t] of boolean;
  ref: array [reg_t] of data_t;                   -- program-order contents
  outstanding: array [reg_t] of count_t;
  issue: issue_t;
  pipe: pass_fifo_t;
  results: pass_fifo_t;
  head_write: pass_index_t;                       -- next pass-write of the head result
  ready: 0..4;                                    -- result passes of fully issued instructions, not started
  m1: rmw_t;                                      -- read claimed, SRAM read
  m2: rmw_t;                                      -- merge, write claim
  returns: return_fifo_t;
  return_wait: wait_t;                            -- cycles the head return has waited for its banks
  phase: phase_t;
  busy: array [reg_t] of boolean;                 -- no tag collapse for the instruction moving up
  draining: boolean;                              -- no new work, execution pipe returns at once

-- HELPERS
function bank_of(r: reg_t): bank_t;
begin
  return r % BANKS;
end;

function next_reg(r: reg_t; step: 0..PASSES): reg_t;
begin
  return (r + step) % REGS;
end;

function uniform(d: data_t): boolean;
begin
  return d.lo = d.hi;
end;

function splat(b: boolean): data_t;
var
  d: data_t;
begin
  d.lo := b;
  d.hi := b;
  return d;
end;

function merge(base: data_t; data: data_t; mask: mask_t): data_t;
var
  d: data_t;
begin
  d := data;
  if mask = LOW then
    d.hi := base.hi;
  elsif mask = HIGH then
    d.lo := base.lo;
  end;
  return d;
end;

function source_reg(s: source_t; pass: pass_index_t): reg_t;
begin
  if s.scalar then
    return s.reg;
  end;
  return next_reg(s.reg, pass);
end;

function issue_source(reg: reg_t; scalar: boolean): source_t;
var
  s: source_t;
begin
  s.reg := reg;
  s.scalar := scalar;
  return s;
end;

function in_rmw(r: reg_t): boolean;
begin
  return (m1.valid & m1.reg = r) | (m2.valid & m2.reg = r);
end;

function result_pending(r: reg_t): boolean;
begin
  if issue.valid then
    for p := 0 to issue.ins.passes - 1 do
      if next_reg(issue.ins.dst, p) = r then return true; end;
    end;
  end;
  for i := 0 to 1 do
    if i < pipe.count then
      for p := 0 to pipe.entry[i].writes - 1 do
        if next_reg(pipe.entry[i].dst, p) = r then return true; end;
      end;
    end;
    if i < results.count then
      for p := 0 to results.entry[i].writes - 1 do
        if next_reg(results.entry[i].dst, p) = r then return true; end;
      end;
    end;
  end;
  return in_rmw(r);
end;

function return_pending(r: reg_t): boolean;
begin
  for i := 0 to RETURN_CREDITS - 1 do
    if i < returns.count then
      if returns.entry[i].reg = r | next_reg(returns.entry[i].reg, 1) = r then return true; end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return !issue.valid & pipe.count = 0 & results.count = 0 & !m1.valid & !m2.valid
         & returns.count = 0 & phase = RUN;
end;

procedure clear_issue();
begin
  undefine issue;
  issue.valid := false;
end;

procedure clear_rmw(var m: rmw_t);
begin
  undefine m;
  m.valid := false;
end;

procedure write_reg(r: reg_t; d: data_t);
begin
  bank[r] := d;
  tag[r] := uniform(d);
  assert outstanding[r] > 0 "write without an outstanding record";
  outstanding[r] := outstanding[r] - 1;
end;

procedure pop_pass(var f: pass_fifo_t);
begin
  if f.count = 2 then
    f.entry[0] := f.entry[1];
  else
    undefine f.entry[0];
  end;
  undefine f.entry[1];
  f.count := f.count - 1;
end;

-- DECODE TO ISSUE
-- The encoding is chosen as the instruction moves up, one field group at a time, from the tags and
-- the busy set of its last decode cycle. Nothing before that cycle depends on the encoding.
ruleset passes: 1..PASSES; dst: reg_t; mask: mask_t; sources: 0..SOURCES do
rule "move up"
  phase = PICK & !issue.valid
  & !return_pending(dst) & (passes = 1 | !return_pending(next_reg(dst, 1)))
  & (part = ISSUE_PART -> mask = FULL & (passes = 1 | sources <= 1))   -- no read-modify-write
  & (part = WRITEBACK_PART -> sources <= 1 & dst <= 1 & next_reg(dst, passes - 1) <= 1)   -- r0 and r1
  & (part = RETURN_PART -> sources = 0 & dst <= 1 & next_reg(dst, passes - 1) <= 1)   -- a result each cycle
==>
begin
  issue.valid := true;
  issue.ins.passes := passes;
  issue.ins.dst := dst;
  issue.ins.mask := mask;
  issue.ins.sources := sources;
  issue.pass := 0;
  issue.started := false;
  for s: source_index_t do
    issue.read[s] := false;
    issue.broadcast[s] := false;
  end;
  if sources = 0 then
    undefine busy;
    phase := RUN;
  end;
end;
end;

-- Thread control may hold an instruction back for a cycle. It must do so while a return to the
-- instruction's destination is pending.
rule "hold in decode"
  phase = PICK & !issue.valid
==>
begin
  undefine busy;
  phase := RUN;
end;

ruleset reg: reg_t; scalar: boolean do
rule "pick source"
  phase = PICK & issue.valid
  & (part = WRITEBACK_PART -> source_reg(issue_source(reg, scalar), issue.ins.passes - 1) <= 1)
==>
var
  s: source_index_t;
begin
  s := 0;
  if !isundefined(issue.ins.src[0].reg) then
    s := 1;
  end;
  issue.ins.src[s].reg := reg;
  issue.ins.src[s].scalar := scalar;
  -- tagged only when every element lies in one register
  issue.tagged[s] := !scalar & issue.ins.passes = 1 & tag[reg] & !busy[reg];
  if s + 1 = issue.ins.sources then
    undefine busy;
    phase := RUN;
  end;
end;
end;

-- ONE CORE CYCLE
rule "cycle"
  phase = RUN
==>
var
  claimed: array [bank_t] of boolean;
  reserved: array [bank_t] of boolean;
  was_outstanding: array [reg_t] of boolean;
  marked: array [reg_t] of boolean;
  merged: data_t;
  head: pass_t;
  head_claimed: boolean;
  write_reg_index: reg_t;
  write_data: data_t;
  direct: boolean;
  new_m1: rmw_t;
  return_commit: boolean;
  ret: return_t;
  r: reg_t;
  d: data_t;
  taken: array [bank_t] of reg_t;
  taken_valid: array [bank_t] of boolean;
  gathers: 0..SOURCES;
  uniform_path: boolean;
  expected: data_t;
  value: data_t;
  complete: boolean;
  collapsed: boolean;
  last: boolean;
  pass: pass_t;
  move_up: boolean;
begin
  for b: bank_t do
    claimed[b] := false;
    reserved[b] := false;
    taken_valid[b] := false;
  end;
  for x: reg_t do
    was_outstanding[x] := outstanding[x] > 0;
    marked[x] := false;
  end;
  gathers := 0;
  head_claimed := false;
  direct := false;
  return_commit := false;
  clear_rmw(new_m1);

  -- WRITEBACK CLAIMS FOR THE NEXT CYCLE
  -- write half of a read-modify-write, never delayed
  if m2.valid then
    claimed[bank_of(m2.reg)] := true;
    merged := merge(m2.base, m2.data, m2.mask);
  end;

  -- A return that goes first holds both its banks against the head result, even while m2
  -- still writes one of them.
  if returns.count > 0 & return_wait >= RETURN_WAIT then
    reserved[bank_of(returns.entry[0].reg)] := true;
    reserved[bank_of(next_reg(returns.entry[0].reg, 1))] := true;
  end;

  -- head result, held until its instruction has issued its last pass
  if results.count > 0 & (head_write > 0 | ready > 0) then
    head := results.entry[0];
    write_reg_index := next_reg(head.dst, head_write);
    if head.collapsed then
      write_data := splat(head.data.lo);
    else
      write_data := head.data;
    end;
    if !claimed[bank_of(write_reg_index)] & !reserved[bank_of(write_reg_index)] then
      claimed[bank_of(write_reg_index)] := true;
      head_claimed := true;
      if head_write = 0 then
        ready := ready - 1;
      end;
      -- a later write to a register in the read-modify-write pipeline follows it
      if head.mask = FULL & !in_rmw(write_reg_index) then
        direct := true;
      else
        new_m1.valid := true;
        new_m1.reg := write_reg_index;
        new_m1.mask := head.mask;
        new_m1.data := write_data;
        new_m1.base := bank[write_reg_index];
      end;
    end;
  end;

  -- head return, both banks of its pair
  if returns.count > 0 then
    ret := returns.entry[0];
    if !claimed[bank_of(ret.reg)] & !claimed[bank_of(next_reg(ret.reg, 1))] then
      claimed[bank_of(ret.reg)] := true;
      claimed[bank_of(next_reg(ret.reg, 1))] := true;
      return_commit := true;
      return_wait := 0;
    else
      return_wait := return_wait + 1;
    end;
  end;

  -- ISSUE DECISION
  move_up := false;
  if issue.valid then
    if !issue.started & pipe.count < OPERAND_CREDITS then
      issue.started := true;
    end;
    if issue.started then
      for s: source_index_t do
        if s < issue.ins.sources & !issue.read[s] then
          r := source_reg(issue.ins.src[s], issue.pass);
          uniform_path := issue.ins.src[s].scalar | issue.tagged[s];
          if !claimed[bank_of(r)] & outstanding[r] = 0
             & (!taken_valid[bank_of(r)] | taken[bank_of(r)] = r)
             & (uniform_path | gathers < GATHER_UNITS) then
            if !uniform_path then
              gathers := gathers + 1;
            end;
            taken_valid[bank_of(r)] := true;
            taken[bank_of(r)] := r;
            issue.read[s] := true;
            issue.broadcast[s] := uniform_path;
            if uniform_path then
              value := splat(bank[r].lo);
            else
              value := bank[r];
            end;
            if issue.ins.src[s].scalar then
              expected := splat(ref[r].lo);
            else
              expected := ref[r];
            end;
            assert value = expected "source read returns wrong data";
            if s = 0 then
              issue.operand := value;
            end;
          end;
        end;
      end;

      complete := true;
      for s: source_index_t do
        if s < issue.ins.sources & !issue.read[s] then
          complete := false;
        end;
      end;

      if complete then
        collapsed := issue.pass = 0;
        for s: source_index_t do
          if s < issue.ins.sources & !issue.broadcast[s] then
            collapsed := false;
          end;
        end;
        last := collapsed | issue.pass + 1 = issue.ins.passes;

        pass.dst := next_reg(issue.ins.dst, issue.pass);
        pass.mask := issue.ins.mask;
        if issue.ins.sources = 0 then
          pass.data := splat(false);
        else
          pass.data := issue.operand;
        end;
        pass.collapsed := collapsed;
        if collapsed then
          pass.writes := issue.ins.passes;
        else
          pass.writes := 1;
        end;
        assert pipe.count < OPERAND_CREDITS "execution pipe overflow";
        pipe.entry[pipe.count] := pass;
        pipe.count := pipe.count + 1;

        if last then
          -- destination becomes outstanding, reference moves on
          for p := 0 to issue.ins.passes - 1 do
            r := next_reg(issue.ins.dst, p);
            outstanding[r] := outstanding[r] + 1;
            marked[r] := true;
            if collapsed then
              d := splat(pass.data.lo);
            elsif p = issue.pass then
              d := pass.data;
            else
              d := issue.held;
            end;
            ref[r] := merge(ref[r], d, issue.ins.mask);
          end;
          if collapsed then
            ready := ready + 1;
          else
            ready := ready + issue.ins.passes;
          end;
          clear_issue();
          move_up := true;
        else
          issue.held := pass.data;
          issue.pass := issue.pass + 1;
          issue.started := false;
          for s: source_index_t do
            issue.read[s] := false;
            issue.broadcast[s] := false;
          end;
          undefine issue.operand;
        end;
      end;
    end;
  else
    move_up := true;
  end;

  -- COMMITS AT THE EDGE
  if m2.valid then
    write_reg(m2.reg, merged);
  end;
  if direct then
    write_reg(write_reg_index, write_data);
  end;
  if return_commit then
    write_reg(ret.reg, ret.data);
    write_reg(next_reg(ret.reg, 1), ret.data);
    for i := 0 to RETURN_CREDITS - 1 do
      if i + 1 < RETURN_CREDITS then
        returns.entry[i] := returns.entry[i + 1];
      end;
    end;
    undefine returns.entry[RETURN_CREDITS - 1];
    returns.count := returns.count - 1;
  end;

  -- read-modify-write pipeline, forwarding the merge that commits now
  if m1.valid & m2.valid & m2.reg = m1.reg then
    m1.base := merged;
  end;
  m2 := m1;
  m1 := new_m1;

  if head_claimed then
    if head_write + 1 = head.writes then
      pop_pass(results);
      head_write := 0;
    else
      head_write := head_write + 1;
    end;
  end;

  if move_up & !draining then
    phase := PICK;
    for x: reg_t do
      busy[x] := was_outstanding[x] | marked[x];
    end;
  end;
end;

-- INPUTS AT THE EDGE
-- These fire between two cycle rules and act at the edge that ended the last cycle.
rule "result arrives"
  phase = RUN & pipe.count > 0 & results.count < RESULT_CREDITS
==>
begin
  results.entry[results.count] := pipe.entry[0];
  results.count := results.count + 1;
  pop_pass(pipe);
end;

-- Returns carry a uniform and a non-uniform value, both new against the zero start. Thread control
-- keeps a return and a result to one register apart, so their order is never in question here.
ruleset base: reg_t; lo: boolean do
rule "return arrives"
  phase = RUN & !draining & returns.count < RETURN_CREDITS
  & !result_pending(base) & !result_pending(next_reg(base, 1))
  & (part = WRITEBACK_PART -> base = 0)
  & (part = RETURN_PART -> base = 2)   -- waits on results to r0 and r1
==>
var
  r: reg_t;
begin
  returns.entry[returns.count].reg := base;
  returns.entry[returns.count].data.lo := lo;
  returns.entry[returns.count].data.hi := true;
  returns.count := returns.count + 1;
  for p := 0 to 1 do
    r := next_reg(base, p);
    outstanding[r] := outstanding[r] + 1;
    ref[r] := returns.entry[returns.count - 1].data;
  end;

  -- tag flags cleared for a register that became outstanding at this edge
  if issue.valid then
    for s: source_index_t do
      if s < issue.ins.sources then
        if source_reg(issue.ins.src[s], 0) = base | source_reg(issue.ins.src[s], 0) = next_reg(base, 1) then
          issue.tagged[s] := false;
        end;
      end;
    end;
  end;
end;
end;

-- PROPERTIES
invariant "tag describes the committed data"
  forall x: reg_t do !tag[x] | uniform(bank[x]) end;

invariant "no lost update"
  !drained() | forall x: reg_t do bank[x] = ref[x] & outstanding[x] = 0 end;

-- two cycles to go first, then m1 and m2 drain
invariant "head return claims its banks within four waited cycles"
  return_wait <= RETURN_WAIT + 2;

-- Once the inputs stop, every state must drain. A state that cannot is reported as a deadlock.
rule "stop inputs"
  !draining & phase = RUN
==>
begin
  draining := true;
end;

rule "restart inputs"
  draining & drained()
==>
begin
  draining := false;
end;

-- START
procedure power_on(p: part_t);
begin
  part := p;
  for x: reg_t do
    bank[x] := splat(false);
    tag[x] := true;
    ref[x] := splat(false);
    outstanding[x] := 0;
  end;
  clear_issue();
  pipe.count := 0;
  undefine pipe.entry;
  results.count := 0;
  undefine results.entry;
  head_write := 0;
  ready := 0;
  clear_rmw(m1);
  clear_rmw(m2);
  returns.count := 0;
  undefine returns.entry;
  return_wait := 0;
  phase := RUN;
  undefine busy;
  draining := false;
end;

startstate "issue"
begin
  power_on(ISSUE_PART);
end;

startstate "writeback"
begin
  power_on(WRITEBACK_PART);
end;

startstate "return"
begin
  power_on(RETURN_PART);
end;
