-- SIZES
const
  EUS: 2;
  RETURN_CREDITS: 2;
  SEND_BUFFER: 2;
  SEND_CREDITS: 2;      -- data-port payload slots
  OPERAND_CREDITS: 2;
  RESULT_CREDITS: 2;
  COUNTER_MAX: 15;
  RESET_EDGES: 3;       -- shortest reset of a domain, in edges of its clock
  LINK_EDGES: 3;
  CORE_PER_CSR_MIN: 4;  -- core_clk edges in one csr_clk period (833 ps against 4000 ps)
  CORE_PER_CSR_MAX: 5;
  HOLD_EDGES: 8;        -- core side of the counter read waits this long after a core reset
  WAIT_LIMIT: 8;        -- csr_clk edges an access may wait once the core domain is out of reset

-- TYPES
type
  part_t: enum { RETURN_PART, SEND_PART, NORTH_PART, REGISTER_PART };
  eu_t: 0..EUS-1;
  seq_t: 0..3;
  entries_t: 0..2;
  edges_t: 0..3;

  message_t: record
    valid: boolean;
    eu: eu_t;
    seq: seq_t;
  end;

  fifo_t: record
    count: entries_t;
    entry: array [0..1] of seq_t;
  end;

  domain_t: record
    reset: boolean;
    edges: edges_t;     -- edges since the domain entered or left reset
  end;

  return_t: record
    up: boolean;                                  -- data port: last sample of ret_link
    credit: array [eu_t] of 0..RETURN_CREDITS;
    send_seq: array [eu_t] of seq_t;
    drive: message_t;                             -- ret_* pins
    input: message_t;                             -- south-centre input register
    relay: message_t;
    port: array [eu_t] of message_t;              -- EU port register
    buffer: array [eu_t] of fifo_t;
    expect: array [eu_t] of seq_t;
    credit_eu: array [eu_t] of boolean;           -- EU ret_credit flop
    credit_relay: array [eu_t] of boolean;
    credit_pin: array [eu_t] of boolean;          -- ret_credit[N]
    stale: boolean;                               -- block reset since the last reload
  end;

  send_t: record
    buffer: array [eu_t] of fifo_t;
    next: array [eu_t] of seq_t;
    request: array [eu_t] of boolean;             -- snd_req
    grant: array [eu_t] of boolean;               -- snd_gnt registered in the EU
    payload: array [eu_t] of message_t;           -- snd_valid at the EU pin
    request_relay: array [eu_t] of boolean;
    requests: array [eu_t] of entries_t;          -- collector counts
    last: eu_t;
    credit: 0..COUNTER_MAX;
    grant_relay: array [eu_t] of boolean;
    payload_relay: array [eu_t] of message_t;
    output: message_t;                            -- snd_* pins
    up: boolean;                                  -- data port: last sample of snd_link
    slots: 0..SEND_CREDITS;
    owed: 0..SEND_CREDITS;                        -- credit pulses still to return
    credit_pin: boolean;                          -- snd_credit
    expect: array [eu_t] of seq_t;
    stale: boolean;
  end;

  north_t: record
    credit: 0..COUNTER_MAX;                       -- operand credits
    operand: message_t;                           -- opnd_valid pins
    issued: seq_t;
    outstanding: 0..OPERAND_CREDITS;              -- passes without a result
    expect: seq_t;
    results: 0..RESULT_CREDITS;                   -- result buffer
    result_credit_pin: boolean;                   -- res_credit
    up: boolean;                                  -- execution pipe: last sample of res_link
    slots: fifo_t;
    owed: 0..OPERAND_CREDITS;
    operand_credit_pin: boolean;                  -- opnd_credit
    result_credit: 0..RESULT_CREDITS;
    result: message_t;                            -- res_valid pins
    stale: boolean;
  end;

  master_t: enum { M_IDLE, M_REQUEST, M_RELEASE };
  access_t: enum { LOCAL, COUNTER };
  port_state_t: enum { P_IDLE, P_CROSS, P_ACK };

  register_t: record
    core_edges: 0..CORE_PER_CSR_MAX;              -- core edges since the last csr edge
    domain: domain_t;                             -- csr domain
    master: master_t;
    kind: access_t;
    wait: 0..WAIT_LIMIT;
    state: port_state_t;
    ack: boolean;                                 -- csr_ack
    request: boolean;                             -- counter-read request level
    ack_sync: array [0..1] of boolean;
    request_sync: array [0..1] of boolean;        -- core domain
    acknowledge: boolean;                         -- core domain
    hold: 0..HOLD_EDGES;
    snap_age: 0..2;                               -- csr edges since the snapshot changed
    snap_fresh: boolean;                          -- snapshot taken during this access
  end;

-- STATE
var
  part: part_t;
  core: domain_t;
  ret: return_t;
  snd: send_t;
  north: north_t;
  csr: register_t;

-- HELPERS
function link(): boolean;
begin
  return !core.reset & core.edges = LINK_EDGES;
end;

function may_toggle(d: domain_t): boolean;
begin
  return !d.reset | d.edges = RESET_EDGES;
end;

procedure step_domain(var d: domain_t; toggle: boolean);
begin
  if toggle then
    d.reset := !d.reset;
    d.edges := 1;
  elsif d.edges < 3 then
    d.edges := d.edges + 1;
  end;
end;

procedure idle(var m: message_t);
begin
  m.valid := false;
  undefine m.eu;
  undefine m.seq;
end;

procedure carry(var m: message_t; e: eu_t; s: seq_t);
begin
  m.valid := true;
  m.eu := e;
  m.seq := s;
end;

procedure clear_fifo(var f: fifo_t);
begin
  f.count := 0;
  undefine f.entry;
end;

procedure push(var f: fifo_t; s: seq_t);
begin
  assert f.count < 2 "buffer overflow";
  f.entry[f.count] := s;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  if f.count = 2 then
    f.entry[0] := f.entry[1];
  else
    undefine f.entry[0];
  end;
  undefine f.entry[1];
  f.count := f.count - 1;
end;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; end;
end;

-- MESSAGE RETURN
procedure clear_return_block(var n: return_t);
begin
  idle(n.input);
  idle(n.relay);
  for e: eu_t do
    idle(n.port[e]);
    clear_fifo(n.buffer[e]);
    n.expect[e] := 0;
    n.credit_eu[e] := false;
    n.credit_relay[e] := false;
    n.credit_pin[e] := false;
  end;
  n.stale := true;
end;

ruleset toggle: boolean; target: 0..EUS; blocked0: boolean; blocked1: boolean do
rule "return edge"
  part = RETURN_PART & (!toggle | may_toggle(core))
==>
var
  n: return_t;
  blocked: array [eu_t] of boolean;
begin
  n := ret;
  blocked[0] := blocked0;
  blocked[1] := blocked1;

  -- data port
  if link() then
    if !ret.up then
      for e: eu_t do
        n.credit[e] := RETURN_CREDITS;
        n.send_seq[e] := 0;
      end;
      n.stale := false;
    else
      for e: eu_t do
        if ret.credit_pin[e] then
          assert ret.credit[e] < RETURN_CREDITS "return credit overflow";
          n.credit[e] := ret.credit[e] + 1;
        end;
      end;
    end;
    n.up := true;
  else
    n.up := false;
  end;
  if target < EUS & n.up & n.credit[target] > 0 then
    carry(n.drive, target, n.send_seq[target]);
    n.credit[target] := n.credit[target] - 1;
    n.send_seq[target] := (n.send_seq[target] + 1) % 4;
  else
    idle(n.drive);
  end;

  -- block
  if core.reset | toggle then
    clear_return_block(n);
  else
    if link() & ret.drive.valid then
      n.input := ret.drive;
    else
      idle(n.input);
    end;
    n.relay := ret.input;
    for e: eu_t do
      if ret.relay.valid & ret.relay.eu = e then
        n.port[e] := ret.relay;
      else
        idle(n.port[e]);
      end;

      -- head write claims its banks unless a result has them
      n.credit_eu[e] := false;
      if ret.buffer[e].count > 0 & !blocked[e] then
        assert ret.buffer[e].entry[0] = ret.expect[e] "return written out of order";
        n.expect[e] := (ret.expect[e] + 1) % 4;
        pop(n.buffer[e]);
        n.credit_eu[e] := true;
      end;
      if ret.port[e].valid then
        assert ret.port[e].eu = e "return at the wrong EU";
        assert ret.buffer[e].count < 2 "return buffer overflow";
        push(n.buffer[e], ret.port[e].seq);
      end;

      n.credit_relay[e] := ret.credit_eu[e];
      n.credit_pin[e] := ret.credit_relay[e];
    end;
  end;

  ret := n;
  step_domain(core, toggle);
end;
end;

function return_units(e: eu_t): 0..20;
var
  units: 0..20;
begin
  units := ret.credit[e] + ret.buffer[e].count
         + bit(ret.credit_eu[e]) + bit(ret.credit_relay[e]) + bit(ret.credit_pin[e])
         + bit(ret.port[e].valid);
  if ret.drive.valid & ret.drive.eu = e then units := units + 1; end;
  if ret.input.valid & ret.input.eu = e then units := units + 1; end;
  if ret.relay.valid & ret.relay.eu = e then units := units + 1; end;
  return units;
end;

invariant "return credits conserved"
  part != RETURN_PART
  | forall e: eu_t do
      return_units(e) <= RETURN_CREDITS & (ret.stale | return_units(e) = RETURN_CREDITS)
    end;

liveness "return credits come back"
  part != RETURN_PART
  | (!ret.stale & forall e: eu_t do ret.credit[e] = RETURN_CREDITS end);

-- SEND PAYLOAD
procedure clear_send_block(var n: send_t);
begin
  for e: eu_t do
    clear_fifo(n.buffer[e]);
    n.next[e] := 0;
    n.request[e] := false;
    n.grant[e] := false;
    idle(n.payload[e]);
    n.request_relay[e] := false;
    n.requests[e] := 0;
    n.grant_relay[e] := false;
    idle(n.payload_relay[e]);
  end;
  n.last := EUS - 1;
  n.credit := 0;
  idle(n.output);
  n.stale := true;
end;

ruleset toggle: boolean; place0: boolean; place1: boolean; consume: boolean do
rule "send edge"
  part = SEND_PART & (!toggle | may_toggle(core))
==>
var
  n: send_t;
  place: array [eu_t] of boolean;
  granted: 0..EUS;
  merged: 0..EUS;
  e: eu_t;
begin
  n := snd;
  place[0] := place0;
  place[1] := place1;

  -- data port
  if link() then
    if !snd.up then
      assert !snd.output.valid "payload before snd_link rose";
      n.slots := 0;
      n.owed := SEND_CREDITS;
      for i: eu_t do n.expect[i] := 0; end;
      n.stale := false;
    elsif snd.output.valid then
      assert snd.slots < SEND_CREDITS "data port overflow";
      assert snd.output.seq = snd.expect[snd.output.eu] "payload lost, repeated or out of order";
      n.expect[snd.output.eu] := (snd.expect[snd.output.eu] + 1) % 4;
      n.slots := snd.slots + 1;
    end;
    if consume & n.slots > 0 then
      n.slots := n.slots - 1;
      n.owed := n.owed + 1;
    end;
    n.credit_pin := n.owed > 0;
    if n.owed > 0 then n.owed := n.owed - 1; end;
    n.up := true;
  else
    assert !snd.output.valid "payload while snd_link is 0";
    n.credit_pin := false;
    n.up := false;
  end;

  -- block
  if core.reset | toggle then
    clear_send_block(n);
  else
    -- collector
    if link() & snd.credit_pin & snd.credit < COUNTER_MAX then
      n.credit := snd.credit + 1;
    end;
    granted := EUS;
    if snd.credit > 0 then
      for i := 1 to EUS do
        e := (snd.last + i) % EUS;
        if granted = EUS & snd.requests[e] > 0 then
          granted := e;
        end;
      end;
    end;
    if granted < EUS then
      n.credit := n.credit - 1;
      n.last := granted;
    end;
    for i: eu_t do
      n.requests[i] := snd.requests[i] + bit(snd.request_relay[i]) - bit(granted = i);
      n.grant_relay[i] := granted = i;
      n.request_relay[i] := snd.request[i];
    end;

    -- EUs
    for i: eu_t do
      n.grant[i] := snd.grant_relay[i];
      if snd.grant[i] then
        assert snd.buffer[i].count > 0 "grant without a payload";
        carry(n.payload[i], i, snd.buffer[i].entry[0]);
        pop(n.buffer[i]);
      else
        idle(n.payload[i]);
      end;
      n.request[i] := false;
      if place[i] & snd.buffer[i].count < SEND_BUFFER then
        push(n.buffer[i], snd.next[i]);
        n.next[i] := (snd.next[i] + 1) % 4;
        n.request[i] := true;
      end;
      n.payload_relay[i] := snd.payload[i];
    end;

    -- merge at the centre
    merged := EUS;
    for i: eu_t do
      if snd.payload_relay[i].valid then
        assert merged = EUS "payloads collide";
        merged := i;
      end;
    end;
    if merged < EUS then
      n.output := snd.payload_relay[merged];
    else
      idle(n.output);
    end;
  end;

  snd := n;
  step_domain(core, toggle);
end;
end;

function send_units(): 0..40;
var
  units: 0..40;
begin
  units := snd.credit + bit(snd.credit_pin) + snd.owed + snd.slots + bit(snd.output.valid);
  for e: eu_t do
    units := units + bit(snd.grant_relay[e]) + bit(snd.grant[e])
           + bit(snd.payload[e].valid) + bit(snd.payload_relay[e].valid);
  end;
  return units;
end;

invariant "send credits conserved"
  part != SEND_PART
  | (send_units() <= SEND_CREDITS & (snd.stale | send_units() = SEND_CREDITS));

invariant "send requests match the send buffer"
  part != SEND_PART
  | forall e: eu_t do
      snd.buffer[e].count = snd.requests[e] + bit(snd.request[e]) + bit(snd.request_relay[e])
                          + bit(snd.grant_relay[e]) + bit(snd.grant[e])
    end;

liveness "send credits come back"
  part != SEND_PART
  | (!snd.stale & snd.credit = SEND_CREDITS
     & forall e: eu_t do snd.buffer[e].count = 0 end);

-- OPERANDS AND RESULTS
procedure clear_north_block(var n: north_t);
begin
  n.credit := 0;
  idle(n.operand);
  n.issued := 0;
  n.outstanding := 0;
  n.expect := 0;
  n.results := 0;
  n.result_credit_pin := false;
  n.stale := true;
end;

ruleset toggle: boolean; issue: boolean; emit: boolean; commit: boolean do
rule "north edge"
  part = NORTH_PART & (!toggle | may_toggle(core))
==>
var
  n: north_t;
begin
  n := north;

  -- execution pipe
  if link() then
    if !north.up then
      assert !north.operand.valid "operand pass before res_link rose";
      clear_fifo(n.slots);
      n.owed := OPERAND_CREDITS;
      n.result_credit := RESULT_CREDITS;
      n.stale := false;
    else
      if north.result_credit_pin then
        assert north.result_credit < RESULT_CREDITS "result credit overflow";
        n.result_credit := north.result_credit + 1;
      end;
      if north.operand.valid then
        assert north.slots.count < OPERAND_CREDITS "execution pipe overflow";
        push(n.slots, north.operand.seq);
      end;
    end;
    if emit & north.up & north.slots.count > 0 & n.result_credit > 0 then
      carry(n.result, 0, n.slots.entry[0]);
      pop(n.slots);
      n.result_credit := n.result_credit - 1;
      n.owed := n.owed + 1;
    else
      idle(n.result);
    end;
    n.operand_credit_pin := n.owed > 0;
    if n.owed > 0 then n.owed := n.owed - 1; end;
    n.up := true;
  else
    assert !north.operand.valid "operand pass while res_link is 0";
    idle(n.result);
    n.operand_credit_pin := false;
    n.up := false;
  end;

  -- block
  if core.reset | toggle then
    clear_north_block(n);
  else
    if link() & north.operand_credit_pin & north.credit < COUNTER_MAX then
      n.credit := north.credit + 1;
    end;
    if issue & north.credit > 0 then
      carry(n.operand, 0, north.issued);
      n.issued := (north.issued + 1) % 4;
      n.credit := n.credit - 1;
      n.outstanding := north.outstanding + 1;
    else
      idle(n.operand);
    end;
    n.result_credit_pin := false;
    if commit & north.results > 0 then
      n.results := north.results - 1;
      n.result_credit_pin := true;
    end;
    if link() & north.result.valid then
      assert north.outstanding > 0 "result without a pass";
      assert north.result.seq = north.expect "result lost, repeated or out of order";
      assert north.results < RESULT_CREDITS "result buffer overflow";
      n.expect := (north.expect + 1) % 4;
      n.outstanding := n.outstanding - 1;
      n.results := n.results + 1;
    end;
  end;

  north := n;
  step_domain(core, toggle);
end;
end;

invariant "operand credits conserved"
  part != NORTH_PART
  | (north.stale
     | north.credit + bit(north.operand.valid) + north.slots.count + north.owed
       + bit(north.operand_credit_pin) = OPERAND_CREDITS);

invariant "result credits conserved"
  part != NORTH_PART
  | (north.stale
     | north.result_credit + bit(north.result.valid) + north.results
       + bit(north.result_credit_pin) = RESULT_CREDITS);

liveness "operand and result credits come back"
  part != NORTH_PART
  | (!north.stale & north.credit = OPERAND_CREDITS & north.result_credit = RESULT_CREDITS);

-- REGISTER PORT
ruleset toggle: boolean do
rule "register core edge"
  part = REGISTER_PART & csr.core_edges < CORE_PER_CSR_MAX & (!toggle | may_toggle(core))
==>
begin
  csr.core_edges := csr.core_edges + 1;
  -- The snapshot register has no reset, and no snapshot is taken for HOLD_EDGES after a core reset.
  -- An acknowledge raised before the reset may still be crossing, and the register side will take
  -- the snapshot on it.
  if core.reset | toggle then
    csr.request_sync[0] := false;
    csr.request_sync[1] := false;
    csr.acknowledge := false;
    csr.hold := 0;
    csr.wait := 0;
  else
    if csr.request_sync[1] & !csr.acknowledge & csr.hold = HOLD_EDGES then
      -- snapshot taken
      csr.snap_age := 0;
      csr.snap_fresh := true;
      csr.acknowledge := true;
    elsif !csr.request_sync[1] then
      csr.acknowledge := false;
    end;
    csr.request_sync[1] := csr.request_sync[0];
    csr.request_sync[0] := csr.request;
    if csr.hold < HOLD_EDGES then
      csr.hold := csr.hold + 1;
    end;
  end;
  step_domain(core, toggle);
end;
end;

ruleset toggle: boolean; start: 0..2 do
rule "register csr edge"
  part = REGISTER_PART & csr.core_edges >= CORE_PER_CSR_MIN & (!toggle | may_toggle(csr.domain))
  & (start = 0 | csr.master = M_IDLE)
==>
var
  request: boolean;
begin
  csr.core_edges := 0;
  if csr.domain.reset | toggle then
    csr.master := M_IDLE;
    undefine csr.kind;
    csr.wait := 0;
    csr.state := P_IDLE;
    csr.ack := false;
    csr.request := false;
    csr.ack_sync[0] := false;
    csr.ack_sync[1] := false;
  else
    request := csr.master = M_REQUEST;

    -- master
    switch csr.master
    case M_IDLE:
      assert !csr.ack "acknowledge without a request";
      if start > 0 then
        csr.master := M_REQUEST;
        if start = 1 then
          csr.kind := LOCAL;
        else
          csr.kind := COUNTER;
          csr.snap_fresh := false;
        end;
      end;
    case M_REQUEST:
      if csr.ack then
        csr.master := M_RELEASE;
      end;
    case M_RELEASE:
      if !csr.ack then
        csr.master := M_IDLE;
        undefine csr.kind;
      end;
    end;
    if csr.master = M_IDLE then
      csr.wait := 0;
    else
      assert csr.wait < WAIT_LIMIT "register access does not complete";
      csr.wait := csr.wait + 1;
    end;

    -- register side
    switch csr.state
    case P_IDLE:
      if request then
        if csr.kind = LOCAL then
          csr.ack := true;
          csr.state := P_ACK;
        elsif !csr.ack_sync[1] then
          csr.request := true;
          csr.state := P_CROSS;
        end;
      end;
    case P_CROSS:
      assert request "counter read without a request";
      if csr.ack_sync[1] then
        assert csr.snap_age >= 2 "snapshot not stable when taken";
        assert csr.snap_fresh "snapshot older than the access";
        csr.request := false;
        csr.ack := true;
        csr.state := P_ACK;
      end;
    case P_ACK:
      if !request then
        csr.ack := false;
        csr.state := P_IDLE;
      end;
    end;
    csr.ack_sync[1] := csr.ack_sync[0];
    csr.ack_sync[0] := csr.acknowledge;
  end;
  if csr.snap_age < 2 then
    csr.snap_age := csr.snap_age + 1;
  end;
  step_domain(csr.domain, toggle);
end;
end;

liveness "register port returns to idle"
  part != REGISTER_PART
  | (csr.master = M_IDLE & csr.state = P_IDLE & !csr.request & !csr.acknowledge);

-- START STATES
procedure power_on(p: part_t);
begin
  part := p;
  core.reset := true;
  core.edges := RESET_EDGES;
  undefine ret;
  undefine snd;
  undefine north;
  undefine csr;
end;

startstate "return"
begin
  power_on(RETURN_PART);
  ret.up := false;
  for e: eu_t do
    ret.credit[e] := 0;
    ret.send_seq[e] := 0;
  end;
  idle(ret.drive);
  clear_return_block(ret);
end;

startstate "send"
begin
  power_on(SEND_PART);
  snd.up := false;
  snd.slots := 0;
  snd.owed := 0;
  snd.credit_pin := false;
  for e: eu_t do snd.expect[e] := 0; end;
  clear_send_block(snd);
end;

startstate "north"
begin
  power_on(NORTH_PART);
  north.up := false;
  clear_fifo(north.slots);
  north.owed := 0;
  north.operand_credit_pin := false;
  north.result_credit := 0;
  idle(north.result);
  clear_north_block(north);
end;

startstate "register port"
begin
  power_on(REGISTER_PART);
  csr.core_edges := 0;
  csr.domain.reset := true;
  csr.domain.edges := RESET_EDGES;
  csr.master := M_IDLE;
  csr.wait := 0;
  csr.state := P_IDLE;
  csr.ack := false;
  csr.request := false;
  csr.ack_sync[0] := false;
  csr.ack_sync[1] := false;
  csr.request_sync[0] := false;
  csr.request_sync[1] := false;
  csr.acknowledge := false;
  csr.hold := 0;
  csr.snap_age := 2;
  csr.snap_fresh := false;
end;
