-- hazard protocol of embrasure_rf as messages between allocation, collectors, write-back ports and banks

const
  COMPONENTS: 2;
  LANES: 2;
  COLLECTORS: 2;
  OPERATIONS: 4;

  -- write-back lane masks on offer, bit m allows mask m
  MASK_SET: 11;

  -- pending clear and write stage load happen in one step
  ATOMIC_HANDOFF: true;
  -- the collector is loaded in the step that reads and sets the pending bits
  ATOMIC_ALLOC: true;

  -- configuration packets, which map the registers of each warp onto the register components
  WARPS: 1;
  CONFIGS: 0;
  -- a packet waits while a write of its warp is outstanding, and while a hold entry holds one
  WAIT_WRITES: true;
  WAIT_HOLD: true;

  CHECK_LIVENESS: true;
  CHECK_COVERS: true;

type
  comp_t: 0..COMPONENTS-1;
  comp_sel_t: 0..COMPONENTS;
  bank_t: 0..COMPONENTS-1;
  lane_t: 0..LANES-1;
  coll_t: 0..COLLECTORS-1;
  coll_sel_t: 0..COLLECTORS;
  port_t: 0..1;
  entry_t: 0..1;
  bit_t: 0..1;
  mask_t: 0..3;
  count_t: 0..OPERATIONS;
  warp_t: 0..WARPS-1;
  size_t: 0..COMPONENTS;
  config_t: 0..CONFIGS;
  rank_t: 0..COLLECTORS+2;

  lane_bits_t: array [lane_t] of bit_t;
  lane_flags_t: array [lane_t] of boolean;

  slot_state_t: enum { SLOT_FULL, SLOT_WAIT, SLOT_NEED, SLOT_GRANTED };

  coll_rec: record
    state: enum { COLL_IDLE, COLL_LOADING, COLL_BUSY };
    age: rank_t;
    rank: rank_t;
    dst_en: boolean;
    dst: comp_t;
    warp: warp_t;
    slot: slot_state_t;
    reg: comp_t;
    comp: comp_t;
    filled: lane_flags_t;
    expect: lane_bits_t;
  end;

  out_rec: record
    valid: boolean;
    rank: rank_t;
    dst_en: boolean;
    dst: comp_t;
  end;

  write_rec: record
    state: enum { WB_NONE, WB_ALLOC, WB_OUT, WB_PORT };
    warp: warp_t;
    reg: comp_t;
    mask: mask_t;
    data: lane_bits_t;
  end;

  port_rec: record
    head_valid: boolean;
    head: comp_t;
    hold_valid: boolean;
    hold: comp_t;
    hold_warp: warp_t;
    hold_mask: mask_t;
    hold_data: lane_bits_t;
  end;

  stage_rec: record
    state: enum { WS_EMPTY, WS_READ, WS_READING, WS_WRITE, WS_WRITING };
    comp: comp_t;
    mask: mask_t;
    data: lane_bits_t;
  end;

  access_rec: record
    kind: enum { ACC_NONE, ACC_READ, ACC_STAGE_READ, ACC_STAGE_WRITE };
    readers: array [coll_t] of boolean;
  end;

  data_msg_t: record
    valid: boolean;
    mask: mask_t;
    data: lane_bits_t;
  end;

  arrive_msg_t: record
    valid: boolean;
    port: port_t;
  end;

-- lane values are kept relative to the reference state, as in the pipeline model
var
  issued: count_t;
  pending: array [comp_t] of boolean;
  coll: array [coll_t] of coll_rec;
  buf: array [entry_t] of out_rec;
  wb: array [comp_t] of write_rec;
  port: array [port_t] of port_rec;
  stage: array [bank_t] of stage_rec;
  access: array [bank_t] of access_rec;
  bank: array [comp_t] of lane_bits_t;

  -- configuration table, packets applied, and the writes of each warp from allocation to retire
  base: array [warp_t] of comp_t;
  size: array [warp_t] of size_t;
  configured: config_t;
  outstanding: array [warp_t] of count_t;
  retiring: array [warp_t] of count_t;

  -- messages in flight, at most one of a kind per receiver
  alloc_msg: array [coll_t] of boolean;
  read_msg: array [coll_t] of data_msg_t;
  forward_msg: array [coll_t] of data_msg_t;
  arrive_msg: array [comp_t] of arrive_msg_t;
  handoff_msg: array [bank_t] of data_msg_t;
  clear_msg: array [comp_t] of boolean;
  merge_msg: array [bank_t] of data_msg_t;
  done_msg: array [bank_t] of boolean;

function in_mask(m: mask_t; l: lane_t): boolean;
var v: mask_t;
begin
  v := m;
  for k: lane_t do
    if k < l then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function mask_allowed(m: mask_t): boolean;
var v: 0..15;
begin
  v := MASK_SET;
  for k: mask_t do
    if k < m then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function port_load(p: port_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for x: comp_t do
    if arrive_msg[x].valid & arrive_msg[x].port = p then
      n := n + 1;
    end;
  end;
  if port[p].head_valid then
    n := n + 1;
  end;
  if port[p].hold_valid then
    n := n + 1;
  end;
  return n;
end;

function in_hold(x: comp_t): boolean;
begin
  return exists p: port_t do port[p].hold_valid & port[p].hold = x end;
end;

-- register r of warp w is register component base + r, when r is below the size
function in_range(w: warp_t; r: comp_sel_t): boolean;
begin
  return r < size[w];
end;

function component_of(w: warp_t; r: comp_sel_t): comp_t;
begin
  if r < size[w] then
    return base[w] + r;
  end;
  return 0;
end;

-- the port register finds its register component through the table of the current step
function mapped(x: comp_t): boolean;
begin
  return in_range(wb[x].warp, wb[x].reg) & component_of(wb[x].warp, wb[x].reg) = x;
end;

function warp_idle(w: warp_t): boolean;
begin
  return !(WAIT_WRITES & outstanding[w] != 0)
    & !(exists c: coll_t do coll[c].state != COLL_IDLE & coll[c].warp = w end)
    & !(WAIT_HOLD & exists p: port_t do port[p].hold_valid & port[p].hold_warp = w end);
end;

function stage_takes(b: bank_t): boolean;
begin
  return stage[b].state = WS_EMPTY & !handoff_msg[b].valid;
end;

-- the alu port claims the bank of its hold entry, else that of its head when the head writes
function alu_claims(b: bank_t): boolean;
begin
  if port[0].hold_valid then
    return port[0].hold = b;
  end;
  return port[0].head_valid & wb[port[0].head].mask != 0 & port[0].head = b;
end;

function stage_open(p: port_t; b: bank_t): boolean;
begin
  return stage_takes(b) & !(p = 1 & alu_claims(b));
end;

procedure post(var box: data_msg_t; m: mask_t; d: lane_bits_t);
begin
  assert !box.valid "message lost: receiver mailbox occupied";
  box.valid := true;
  box.mask := m;
  box.data := d;
end;

procedure drop(var box: data_msg_t);
begin
  undefine box;
  box.valid := false;
end;

procedure flip_box(var box: data_msg_t; m: mask_t);
begin
  if box.valid then
    for l: lane_t do
      if in_mask(m, l) & !isundefined(box.data[l]) then
        box.data[l] := 1 - box.data[l];
      end;
    end;
  end;
end;

function busy_count(): rank_t;
var n: rank_t;
begin
  n := 0;
  for c: coll_t do
    if coll[c].state != COLL_IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued(): rank_t;
var n: rank_t;
begin
  n := busy_count();
  for e: entry_t do
    if buf[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure flip(x: comp_t; m: mask_t);
begin
  for l: lane_t do
    if in_mask(m, l) then
      bank[x][l] := 1 - bank[x][l];
      if stage[x].state != WS_EMPTY & stage[x].comp = x & !isundefined(stage[x].data[l]) then
        stage[x].data[l] := 1 - stage[x].data[l];
      end;
      for c: coll_t do
        if coll[c].state = COLL_BUSY & coll[c].slot != SLOT_FULL & coll[c].comp = x then
          coll[c].expect[l] := 1 - coll[c].expect[l];
        end;
      end;
      if wb[x].state != WB_NONE then
        wb[x].data[l] := 1 - wb[x].data[l];
      end;
    end;
  end;
  -- data already on its way is relative to the reference as well
  for c: coll_t do
    if coll[c].state != COLL_IDLE & coll[c].slot != SLOT_FULL & coll[c].comp = x then
      flip_box(read_msg[c], m);
      flip_box(forward_msg[c], m);
    end;
  end;
  flip_box(handoff_msg[x], m);
  flip_box(merge_msg[x], m);
  for p: port_t do
    if port[p].hold_valid & port[p].hold = x then
      for l: lane_t do
        if in_mask(m, l) & !isundefined(port[p].hold_data[l]) then
          port[p].hold_data[l] := 1 - port[p].hold_data[l];
        end;
      end;
    end;
  end;
  for c: coll_t do
    if coll[c].state = COLL_LOADING & coll[c].slot != SLOT_FULL & coll[c].comp = x then
      for l: lane_t do
        if in_mask(m, l) then
          coll[c].expect[l] := 1 - coll[c].expect[l];
        end;
      end;
    end;
  end;
end;

procedure settle(c: coll_t);
begin
  if forall l: lane_t do coll[c].filled[l] end then
    coll[c].slot := SLOT_FULL;
    undefine coll[c].reg;
    undefine coll[c].comp;
    undefine coll[c].filled;
    undefine coll[c].expect;
  end;
end;

procedure take_handoff(x: comp_t);
begin
  if handoff_msg[x].valid then
    assert stage[x].state = WS_EMPTY "unexpected hand-off: write stage busy";
    stage[x].comp := x;
    stage[x].mask := handoff_msg[x].mask;
    stage[x].data := handoff_msg[x].data;
    if handoff_msg[x].mask = 3 then
      stage[x].state := WS_WRITE;
    else
      stage[x].state := WS_READ;
    end;
    drop(handoff_msg[x]);
  end;
end;

procedure take_clear(x: comp_t);
begin
  clear_msg[x] := false;
  assert pending[x] "unexpected pending clear";
  pending[x] := false;
end;

procedure post_handoff(x: comp_t; m: mask_t; d: lane_bits_t);
begin
  post(handoff_msg[x], m, d);
  if ATOMIC_HANDOFF then
    take_handoff(x);
  end;
end;

-- the port register forwards to every waiting slot that has no forward yet, as it does at its last edge, clears
-- pending and hands off to the write stage, or to the hold entry when that is busy or the stage cannot take it
procedure head_leave(p: port_t);
var x: comp_t; d: lane_bits_t;
begin
  x := port[p].head;
  assert mapped(x) "configuration: a port register maps its write to another register component";
  undefine d;
  for l: lane_t do
    if in_mask(wb[x].mask, l) then
      d[l] := wb[x].data[l];
    end;
  end;
  for c: coll_t do
    if coll[c].state = COLL_BUSY & coll[c].slot = SLOT_WAIT & coll[c].warp = wb[x].warp & coll[c].reg = wb[x].reg
       & !forward_msg[c].valid then
      assert coll[c].comp = x "configuration: forward to another register component";
      post(forward_msg[c], wb[x].mask, d);
    end;
  end;
  if wb[x].mask != 0 then
    if !port[p].hold_valid & stage_open(p, x) then
      post_handoff(x, wb[x].mask, d);
    else
      assert !port[p].hold_valid "hold entry overwritten";
      port[p].hold_valid := true;
      port[p].hold := x;
      port[p].hold_warp := wb[x].warp;
      port[p].hold_mask := wb[x].mask;
      port[p].hold_data := d;
    end;
  end;
  assert !clear_msg[x] "message lost: pending clear";
  clear_msg[x] := true;
  if ATOMIC_HANDOFF then
    take_clear(x);
  end;
  if CONFIGS > 0 then
    retiring[wb[x].warp] := retiring[wb[x].warp] + 1;
  end;
  undefine wb[x];
  wb[x].state := WB_NONE;
  port[p].head_valid := false;
  undefine port[p].head;
end;

-- allocation: scoreboard lookup and set, then the collector load

-- d and s are registers of warp w, which reach the collector as register components x and y

ruleset w: warp_t; d: comp_sel_t; s: comp_sel_t; m: mask_t do
rule "allocate"
  issued < OPERATIONS
  & (d != COMPONENTS | s != COMPONENTS)
  & (d != COMPONENTS | m = 0)
  & (d = COMPONENTS | mask_allowed(m))
  & (d = COMPONENTS | in_range(w, d))
  & (s = COMPONENTS | in_range(w, s))
  & (exists c: coll_t do coll[c].state = COLL_IDLE end)
  & !(d != COMPONENTS & (pending[component_of(w, d)] | in_hold(component_of(w, d))))
  & !(d != COMPONENTS & exists c: coll_t do
        coll[c].state != COLL_IDLE & coll[c].slot != SLOT_FULL & coll[c].comp = component_of(w, d)
      end)
==>
var c: coll_sel_t; x: comp_t; y: comp_t;
begin
  x := component_of(w, d);
  y := component_of(w, s);
  c := COLLECTORS;
  for k: coll_t do
    if c = COLLECTORS & coll[k].state = COLL_IDLE then
      c := k;
    end;
  end;
  undefine coll[c];
  coll[c].state := COLL_LOADING;
  coll[c].age := busy_count() - 1;
  coll[c].rank := queued() - 1;
  coll[c].dst_en := d != COMPONENTS;
  coll[c].warp := w;
  if d != COMPONENTS then
    coll[c].dst := x;
  end;
  if s = COMPONENTS then
    coll[c].slot := SLOT_FULL;
  else
    coll[c].reg := s;
    coll[c].comp := y;
    for l: lane_t do
      coll[c].filled[l] := false;
      coll[c].expect[l] := 0;
    end;
    if pending[y] then
      coll[c].slot := SLOT_WAIT;
    else
      coll[c].slot := SLOT_NEED;
    end;
  end;
  if d != COMPONENTS then
    assert wb[x].state = WB_NONE "ownership: second write in flight to one register component";
    flip(x, m);
    wb[x].state := WB_ALLOC;
    wb[x].warp := w;
    wb[x].reg := d;
    wb[x].mask := m;
    for l: lane_t do
      wb[x].data[l] := 0;
    end;
    pending[x] := true;
    if CONFIGS > 0 then
      outstanding[w] := outstanding[w] + 1;
    end;
  end;
  issued := issued + 1;
  if ATOMIC_ALLOC then
    coll[c].state := COLL_BUSY;
  else
    assert !alloc_msg[c] "message lost: allocation";
    alloc_msg[c] := true;
  end;
end;
end;

-- arbiter, the write stage first, else any requesting slot whose row the write stage does not hold

ruleset b: bank_t do
rule "grant write stage"
  access[b].kind = ACC_NONE & (stage[b].state = WS_READ | stage[b].state = WS_WRITE)
==>
begin
  if stage[b].state = WS_READ then
    access[b].kind := ACC_STAGE_READ;
    stage[b].state := WS_READING;
  else
    access[b].kind := ACC_STAGE_WRITE;
    stage[b].state := WS_WRITING;
  end;
end;
end;

ruleset c: coll_t do
rule "grant read"
  coll[c].state = COLL_BUSY & coll[c].slot = SLOT_NEED
  & access[coll[c].comp].kind = ACC_NONE
  & stage[coll[c].comp].state != WS_READ & stage[coll[c].comp].state != WS_WRITE
  & !(stage[coll[c].comp].state != WS_EMPTY & stage[coll[c].comp].comp = coll[c].comp)
  & !in_hold(coll[c].comp)
==>
var x: comp_t;
begin
  x := coll[c].comp;
  access[x].kind := ACC_READ;
  for k: coll_t do
    access[x].readers[k] := false;
    if coll[k].state = COLL_BUSY & coll[k].slot = SLOT_NEED then
      if coll[k].comp = x then
        coll[k].slot := SLOT_GRANTED;
        access[x].readers[k] := true;
      end;
    end;
  end;
end;
end;

-- macro access

ruleset b: bank_t do
rule "macro"
  access[b].kind != ACC_NONE
==>
begin
  switch access[b].kind
  case ACC_READ:
    for k: coll_t do
      if access[b].readers[k] then
        post(read_msg[k], 3, bank[b]);
      end;
    end;
  case ACC_STAGE_READ:
    post(merge_msg[b], 3, bank[b]);
  case ACC_STAGE_WRITE:
    bank[b] := stage[b].data;
    assert !done_msg[b] "message lost: write completion";
    done_msg[b] := true;
  else
  end;
  undefine access[b];
  access[b].kind := ACC_NONE;
end;
end;

-- dispatch into the output buffer and delivery at the operand port

ruleset c: coll_t do
rule "dispatch"
  coll[c].state = COLL_BUSY & coll[c].slot = SLOT_FULL & coll[c].age = 0 & !buf[1].valid
==>
var e: entry_t;
begin
  if buf[0].valid then
    e := 1;
  else
    e := 0;
  end;
  buf[e].valid := true;
  buf[e].rank := coll[c].rank;
  buf[e].dst_en := coll[c].dst_en;
  if coll[c].dst_en then
    buf[e].dst := coll[c].dst;
  end;
  for k: coll_t do
    if coll[k].state != COLL_IDLE & k != c then
      coll[k].age := coll[k].age - 1;
    end;
  end;
  undefine coll[c];
  coll[c].state := COLL_IDLE;
end;
end;

rule "deliver"
  buf[0].valid
==>
begin
  assert buf[0].rank = 0 "order: operation delivered ahead of an older one";
  if buf[0].dst_en then
    assert wb[buf[0].dst].state = WB_ALLOC "ownership: delivered write has no allocation";
    wb[buf[0].dst].state := WB_OUT;
  end;
  buf[0] := buf[1];
  undefine buf[1];
  buf[1].valid := false;
  for k: coll_t do
    if coll[k].state != COLL_IDLE then
      coll[k].rank := coll[k].rank - 1;
    end;
  end;
  if buf[0].valid then
    buf[0].rank := buf[0].rank - 1;
  end;
end;

-- execution side returns each delivered write on either port

ruleset x: comp_t; p: port_t do
rule "return write"
  wb[x].state = WB_OUT & !arrive_msg[x].valid & port_load(p) < 2
==>
begin
  arrive_msg[x].valid := true;
  arrive_msg[x].port := p;
end;
end;

-- the port head forwards to every waiting slot, then hands off and clears pending

ruleset p: port_t; c: coll_t do
rule "forward"
  port[p].head_valid & coll[c].state = COLL_BUSY & coll[c].slot = SLOT_WAIT
  & coll[c].warp = wb[port[p].head].warp & coll[c].reg = wb[port[p].head].reg & !forward_msg[c].valid
==>
var x: comp_t; d: lane_bits_t;
begin
  x := port[p].head;
  assert mapped(x) "configuration: a port register maps its write to another register component";
  assert coll[c].comp = x "configuration: forward to another register component";
  undefine d;
  for l: lane_t do
    if in_mask(wb[x].mask, l) then
      d[l] := wb[x].data[l];
    end;
  end;
  post(forward_msg[c], wb[x].mask, d);
end;
end;

ruleset p: port_t do
rule "head leaves"
  port[p].head_valid & !port[p].hold_valid
==>
begin
  head_leave(p);
end;

rule "hold hands off"
  port[p].hold_valid & stage_open(p, port[p].hold)
==>
var x: comp_t;
begin
  x := port[p].hold;
  post_handoff(x, port[p].hold_mask, port[p].hold_data);
  port[p].hold_valid := false;
  undefine port[p].hold;
  undefine port[p].hold_warp;
  undefine port[p].hold_mask;
  undefine port[p].hold_data;
end;
end;

-- configuration packets, each a change that the rules accept, applied once the warp is idle

ruleset w: warp_t; b: comp_t; n: size_t do
rule "configure"
  configured < CONFIGS
  & b + n <= COMPONENTS
  & (n != 0 | b = 0)
  & !(size[w] = n & (n = 0 | base[w] = b))
  & !(n != 0 & exists v: warp_t do v != w & size[v] != 0 & b < base[v] + size[v] & base[v] < b + n end)
  & warp_idle(w)
==>
begin
  base[w] := b;
  size[w] := n;
  configured := configured + 1;
end;
end;

-- the retire of a write reaches the count of its warp after the write has left its port register

ruleset w: warp_t do
rule "retire"
  retiring[w] != 0
==>
begin
  retiring[w] := retiring[w] - 1;
  outstanding[w] := outstanding[w] - 1;
end;
end;

-- deliveries, a message that its receiver does not expect is an error

ruleset c: coll_t do
rule "receive allocation"
  alloc_msg[c]
==>
begin
  alloc_msg[c] := false;
  assert coll[c].state = COLL_LOADING "unexpected allocation";
  coll[c].state := COLL_BUSY;
end;

rule "receive read data"
  read_msg[c].valid
==>
begin
  assert coll[c].state = COLL_BUSY & coll[c].slot = SLOT_GRANTED "unexpected read data";
  for l: lane_t do
    if !coll[c].filled[l] then
      assert read_msg[c].data[l] = coll[c].expect[l] "data: bank lane differs from the reference";
      coll[c].filled[l] := true;
    end;
  end;
  drop(read_msg[c]);
  coll[c].slot := SLOT_NEED;
  settle(c);
end;

rule "receive forward"
  forward_msg[c].valid
==>
begin
  assert coll[c].state = COLL_BUSY & coll[c].slot = SLOT_WAIT "unexpected forward";
  for l: lane_t do
    if in_mask(forward_msg[c].mask, l) then
      assert forward_msg[c].data[l] = coll[c].expect[l] "data: forwarded lane differs from the reference";
      coll[c].filled[l] := true;
    end;
  end;
  drop(forward_msg[c]);
  coll[c].slot := SLOT_NEED;
  settle(c);
end;
end;

ruleset x: comp_t do
rule "receive write-back"
  arrive_msg[x].valid
==>
var p: port_t;
begin
  p := arrive_msg[x].port;
  undefine arrive_msg[x];
  arrive_msg[x].valid := false;
  assert wb[x].state = WB_OUT "unexpected write-back";
  assert pending[x] "ownership: write-back for a register component that is not pending";
  assert !(port[p].head_valid & port[p].hold_valid) "unexpected write-back: port full";
  if port[p].head_valid then
    head_leave(p);
  end;
  wb[x].state := WB_PORT;
  port[p].head_valid := true;
  port[p].head := x;
end;

rule "receive hand-off"
  handoff_msg[x].valid
==>
begin
  take_handoff(x);
end;

rule "receive pending clear"
  clear_msg[x]
==>
begin
  take_clear(x);
end;

rule "receive merge data"
  merge_msg[x].valid
==>
begin
  assert stage[x].state = WS_READING "unexpected merge data";
  for l: lane_t do
    if !in_mask(stage[x].mask, l) then
      stage[x].data[l] := merge_msg[x].data[l];
    end;
  end;
  drop(merge_msg[x]);
  stage[x].state := WS_WRITE;
end;

rule "receive write completion"
  done_msg[x]
==>
begin
  done_msg[x] := false;
  assert stage[x].state = WS_WRITING "unexpected write completion";
  undefine stage[x];
  stage[x].state := WS_EMPTY;
end;
end;

startstate
begin
  issued := 0;
  for x: comp_t do
    pending[x] := false;
    undefine wb[x];
    wb[x].state := WB_NONE;
    for l: lane_t do
      bank[x][l] := 0;
    end;
    undefine stage[x];
    stage[x].state := WS_EMPTY;
    undefine access[x];
    access[x].kind := ACC_NONE;
    undefine arrive_msg[x];
    arrive_msg[x].valid := false;
    drop(handoff_msg[x]);
    drop(merge_msg[x]);
    clear_msg[x] := false;
    done_msg[x] := false;
  end;
  for c: coll_t do
    undefine coll[c];
    coll[c].state := COLL_IDLE;
    alloc_msg[c] := false;
    drop(read_msg[c]);
    drop(forward_msg[c]);
  end;
  for e: entry_t do
    undefine buf[e];
    buf[e].valid := false;
  end;
  for p: port_t do
    undefine port[p];
    port[p].head_valid := false;
    port[p].hold_valid := false;
  end;
  for w: warp_t do
    base[w] := 0;
    size[w] := 0;
    outstanding[w] := 0;
    retiring[w] := 0;
  end;
  size[0] := COMPONENTS;
  configured := 0;
end;

invariant "ownership: at most one write in flight per register component"
  forall x: comp_t do
    (wb[x].state != WB_NONE) -> pending[x]
  end;

invariant "ownership: no write of a register component in flight beside its hold entry"
  forall p: port_t do
    port[p].hold_valid
    -> (wb[port[p].hold].state = WB_NONE & (!port[1 - p].hold_valid | port[1 - p].hold != port[p].hold))
  end;

invariant "write-back port: every returned write sits in one port register"
  forall x: comp_t do
    (wb[x].state = WB_PORT) = (exists p: port_t do port[p].head_valid & port[p].head = x end)
  end;

-- operations need a register in range, so none can be issued once the packets have left every warp without one
liveness "every operation completes"
  !CHECK_LIVENESS
  | (issued = OPERATIONS | forall w: warp_t do size[w] = 0 end)
  & configured = CONFIGS
  & (forall c: coll_t do coll[c].state = COLL_IDLE end)
  & !buf[0].valid
  & (forall x: comp_t do
       wb[x].state = WB_NONE & !pending[x] & stage[x].state = WS_EMPTY & !clear_msg[x]
       & !handoff_msg[x].valid & !done_msg[x]
     end)
  & (forall p: port_t do !port[p].head_valid & !port[p].hold_valid end);

cover "hold entry in use"
  !CHECK_COVERS | port[0].hold_valid | port[1].hold_valid;

cover "port register forwards while its hold entry waits"
  !CHECK_COVERS
  | exists p: port_t do exists c: coll_t do
    port[p].hold_valid & port[p].head_valid & coll[c].state = COLL_BUSY & coll[c].slot = SLOT_WAIT
    & coll[c].comp = port[p].head & !forward_msg[c].valid
  end end;

cover "configuration waits for a hold entry alone"
  CONFIGS = 0 | !WAIT_HOLD
  | exists w: warp_t do
      configured < CONFIGS & outstanding[w] = 0
      & !(exists c: coll_t do coll[c].state != COLL_IDLE & coll[c].warp = w end)
      & (exists p: port_t do port[p].hold_valid & port[p].hold_warp = w end)
    end;

cover "hold entry holds a register component that its warp no longer maps"
  CONFIGS = 0 | WAIT_HOLD
  | exists p: port_t do
      port[p].hold_valid
      & !(size[port[p].hold_warp] != 0 & base[port[p].hold_warp] <= port[p].hold
          & port[p].hold < base[port[p].hold_warp] + size[port[p].hold_warp])
    end;

cover "hold entry holds a register component of another warp"
  CONFIGS = 0 | WAIT_HOLD
  | exists p: port_t do exists v: warp_t do
      port[p].hold_valid & v != port[p].hold_warp & size[v] != 0 & base[v] <= port[p].hold
      & port[p].hold < base[v] + size[v]
    end end;

cover "another warp reads a register component that a hold entry holds"
  CONFIGS = 0 | WAIT_HOLD
  | exists p: port_t do exists c: coll_t do
      port[p].hold_valid & coll[c].state = COLL_BUSY & coll[c].slot = SLOT_NEED & coll[c].comp = port[p].hold
      & coll[c].warp != port[p].hold_warp
    end end;
