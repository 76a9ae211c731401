-- operand pipeline of embrasure_rf, one rule firing per clock edge

const
  WARPS: 1;
  COLLECTORS: 2;
  SLOTS: 1;
  LANES: 2;
  COMPONENTS: 3;
  BANKS: 2;
  SOURCE1_RANGE: 0;

  -- write-back lane masks on offer, bit m allows mask m
  MASK_SET: 10;

  -- cut of the state space, writes and store operations in flight
  MAX_LIVE: 3;

  CHECK_LIVENESS: false;
  CHECK_COVERS: true;

  -- 0 as planned; 1 no write-after-read stall; 2 no read wait behind the write stage;
  -- 3 source lookup blind to the clears of the same edge; 4 source lookup sees its own set;
  -- 5 no write-after-write stall on a hold entry; 6 no read wait behind a hold entry;
  -- 7 no first-cycle wait of a source cleared at allocation
  MUTATION: 0;

  -- the destination check at allocation sees the pending clears of the same edge
  WAW_SEES_CLEAR: false;

  -- reads are held by a per-slot flag registered one edge late, as the collectors build it
  LATE_BLOCK: false;

type
  comp_t: 0..COMPONENTS-1;
  comp_sel_t: 0..COMPONENTS;
  source1_t: 0..SOURCE1_RANGE;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  coll_t: 0..COLLECTORS-1;
  coll_sel_t: 0..COLLECTORS;
  slot_t: 0..SLOTS-1;
  warp_t: 0..WARPS-1;
  port_t: 0..1;
  entry_t: 0..1;
  bit_t: 0..1;
  mask_t: 0..3;
  age_t: 0..COLLECTORS-1;
  rank_t: 0..COLLECTORS+2;

  lane_bits_t: array [lane_t] of bit_t;
  lane_flags_t: array [lane_t] of boolean;

  op_t: record
    valid: boolean;
    warp: warp_t;
    dst_en: boolean;
    dst: comp_t;
    src_en: array [slot_t] of boolean;
    src: array [slot_t] of comp_t;
    mask: mask_t;
    rank: rank_t;
  end;

  slot_state_t: enum { SLOT_FULL, SLOT_WAIT, SLOT_HELD, SLOT_NEED, SLOT_GRANTED, SLOT_READ };

  slot_t_rec: record
    state: slot_state_t;
    comp: comp_t;
    blocked: boolean;
    filled: lane_flags_t;
    expect: lane_bits_t;
  end;

  coll_rec: record
    busy: boolean;
    warp: warp_t;
    dst_en: boolean;
    dst: comp_t;
    age: age_t;
    rank: rank_t;
    slot: array [slot_t] of slot_t_rec;
  end;

  out_rec: record
    valid: boolean;
    warp: warp_t;
    dst_en: boolean;
    dst: comp_t;
    rank: rank_t;
  end;

  write_state_t: enum { WB_NONE, WB_ALLOC, WB_OUT, WB_PORT };

  write_rec: record
    state: write_state_t;
    mask: mask_t;
    data: lane_bits_t;
  end;

  port_rec: record
    ready: boolean;
    head_valid: boolean;
    head: comp_t;
    hold_valid: boolean;
    hold: comp_t;
    hold_mask: mask_t;
    hold_data: lane_bits_t;
  end;

  stage_phase_t: enum { WS_READ, WS_READ_GRANTED, WS_MERGE, WS_WRITE, WS_WRITE_GRANTED };

  stage_rec: record
    valid: boolean;
    phase: stage_phase_t;
    comp: comp_t;
    mask: mask_t;
    data: lane_bits_t;
  end;

  access_t: enum { ACC_NONE, ACC_READ, ACC_STAGE_READ, ACC_STAGE_WRITE };

  access_rec: record
    kind: access_t;
    comp: comp_t;
  end;

  read_rec: record
    valid: boolean;
    comp: comp_t;
    data: lane_bits_t;
  end;

-- lane values are kept relative to the reference state, so the reference itself is all zero
var
  al: op_t;
  coll: array [coll_t] of coll_rec;
  buf: array [entry_t] of out_rec;
  pending: array [comp_t] of boolean;
  wb: array [comp_t] of write_rec;
  port: array [port_t] of port_rec;
  ls_first: boolean;
  stage: array [bank_t] of stage_rec;
  access: array [bank_t] of access_rec;
  rdout: array [bank_t] of read_rec;
  bank: array [comp_t] of lane_bits_t;

-- register layout

function bank_of(x: comp_t): bank_t;
begin
  return ((x / 2) + (x % 2)) % BANKS;
end;

function warp_of(x: comp_t): warp_t;
begin
  if WARPS = 2 then
    return x / 2;
  end;
  return 0;
end;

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

-- slot and collector functions

procedure clear_slot(var s: slot_t_rec);
begin
  undefine s;
  s.state := SLOT_FULL;
end;

procedure clear_coll(var c: coll_rec);
begin
  undefine c;
  c.busy := false;
end;

procedure clear_out(var e: out_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stage(var s: stage_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_read(var r: read_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w: write_rec);
begin
  undefine w;
  w.state := WB_NONE;
end;

function complete(i: coll_t): boolean;
begin
  return forall s: slot_t do coll[i].slot[s].state = SLOT_FULL end;
end;

function busy_count(): coll_sel_t;
var n: coll_sel_t;
begin
  n := 0;
  for i: coll_t do
    if coll[i].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

-- decisions taken on the registered state of one edge

function stage_free(b: bank_t): boolean;
begin
  return !stage[b].valid | stage[b].phase = WS_WRITE_GRANTED;
end;

-- a port claims the bank of its hold entry, else that of its head when the head writes
function claims(p: port_t; b: bank_t): boolean;
begin
  if port[p].hold_valid then
    return bank_of(port[p].hold) = b;
  end;
  return port[p].head_valid & wb[port[p].head].mask != 0 & bank_of(port[p].head) = b;
end;

-- the alu port goes first, unless the load/store port lost a write stage and has not handed off since
function stage_open(p: port_t; b: bank_t): boolean;
begin
  if ls_first then
    return stage_free(b) & !(p = 0 & claims(1, b));
  end;
  return stage_free(b) & !(p = 1 & claims(0, b));
end;

function ls_loses(): boolean;
begin
  return !ls_first & exists b: bank_t do stage_free(b) & claims(0, b) & claims(1, b) end;
end;

function hold_leaves(p: port_t): boolean;
begin
  return port[p].hold_valid & stage_open(p, bank_of(port[p].hold));
end;

function head_leaves(p: port_t): boolean;
begin
  return port[p].head_valid & (!port[p].hold_valid | hold_leaves(p));
end;

function head_to_stage(p: port_t): boolean;
var x: comp_t;
begin
  x := port[p].head;
  return !port[p].hold_valid & stage_open(p, bank_of(x));
end;

function cleared(x: comp_t): boolean;
begin
  return exists p: port_t do port[p].head_valid & port[p].head = x & head_leaves(p) end;
end;

function in_hold(x: comp_t): boolean;
begin
  return exists p: port_t do port[p].hold_valid & port[p].hold = x end;
end;

function held(x: comp_t): boolean;
var b: bank_t;
begin
  b := bank_of(x);
  return (MUTATION != 2 & stage[b].valid & stage[b].comp = x) | (MUTATION != 6 & in_hold(x));
end;

function dispatch_choice(): coll_sel_t;
var best: coll_sel_t; older: boolean;
begin
  if buf[1].valid then
    return COLLECTORS;
  end;
  best := COLLECTORS;
  for i: coll_t do
    if coll[i].busy & complete(i) then
      older := exists j: coll_t do
        coll[j].busy & j != i & coll[j].warp = coll[i].warp & coll[j].age < coll[i].age
      end;
      if !older then
        if best = COLLECTORS then
          best := i;
        elsif coll[i].age < coll[best].age then
          best := i;
        end;
      end;
    end;
  end;
  return best;
end;

function waw_stall(): boolean;
begin
  if !al.dst_en then
    return false;
  end;
  if MUTATION != 5 & in_hold(al.dst) then
    return true;
  end;
  if !pending[al.dst] then
    return false;
  end;
  return !(WAW_SEES_CLEAR & cleared(al.dst));
end;

function war_stall(): boolean;
begin
  if !al.dst_en | MUTATION = 1 then
    return false;
  end;
  return exists i: coll_t do exists s: slot_t do
    coll[i].busy & coll[i].slot[s].state != SLOT_FULL & coll[i].slot[s].comp = al.dst
  end end;
end;

function can_allocate(): boolean;
begin
  if !al.valid then
    return false;
  end;
  if busy_count() = COLLECTORS & dispatch_choice() = COLLECTORS then
    return false;
  end;
  return !waw_stall() & !war_stall();
end;

-- operation choice of the sequencer

function op_legal(d: comp_sel_t; s0: comp_sel_t; s1: source1_t; m: mask_t): boolean;
var w: warp_t; k: 0..15;
begin
  k := MASK_SET;
  for j: mask_t do
    if j < m then
      k := k / 2;
    end;
  end;
  if k % 2 = 0 & d != COMPONENTS then
    return false;
  end;
  if SLOTS = 1 then
    return d != COMPONENTS & (s1 = 0) & (s0 = COMPONENTS | warp_of(s0) = warp_of(d));
  end;
  if s0 = COMPONENTS & s1 != COMPONENTS then
    return false;
  end;
  if s0 != COMPONENTS & s1 != COMPONENTS & s1 < s0 then
    return false;
  end;
  if d = COMPONENTS & m != 0 then
    return false;
  end;
  if d = COMPONENTS & s0 = COMPONENTS then
    return false;
  end;
  if d != COMPONENTS then
    w := warp_of(d);
  else
    w := warp_of(s0);
  end;
  if s0 != COMPONENTS & warp_of(s0) != w then
    return false;
  end;
  if s1 != COMPONENTS & warp_of(s1) != w then
    return false;
  end;
  return true;
end;

function in_flight(w: warp_t): rank_t;
var n: rank_t;
begin
  n := 0;
  for i: coll_t do
    if coll[i].busy & coll[i].warp = w then
      n := n + 1;
    end;
  end;
  for e: entry_t do
    if buf[e].valid & buf[e].warp = w then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_count(): 0..COMPONENTS+COLLECTORS+5;
var n: 0..COMPONENTS+COLLECTORS+5;
begin
  n := 0;
  for i: coll_t do
    if coll[i].busy & !coll[i].dst_en then
      n := n + 1;
    end;
  end;
  for e: entry_t do
    if buf[e].valid & !buf[e].dst_en then
      n := n + 1;
    end;
  end;
  for x: comp_t do
    if wb[x].state != WB_NONE then
      n := n + 1;
    end;
  end;
  for p: port_t do
    if port[p].hold_valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a new write of x flips the reference in the written lanes, so every stored copy of x flips

procedure flip(x: comp_t; m: mask_t);
var b: bank_t;
begin
  b := bank_of(x);
  for l: lane_t do
    if in_mask(m, l) then
      bank[x][l] := 1 - bank[x][l];
      if rdout[b].valid & rdout[b].comp = x then
        rdout[b].data[l] := 1 - rdout[b].data[l];
      end;
      if stage[b].valid & stage[b].comp = x then
        if !isundefined(stage[b].data[l]) then
          stage[b].data[l] := 1 - stage[b].data[l];
        end;
      end;
      for p: port_t do
        if port[p].hold_valid & port[p].hold = x then
          if !isundefined(port[p].hold_data[l]) then
            port[p].hold_data[l] := 1 - port[p].hold_data[l];
          end;
        end;
      end;
      for i: coll_t do
        for s: slot_t do
          if coll[i].busy & coll[i].slot[s].state != SLOT_FULL & coll[i].slot[s].comp = x then
            coll[i].slot[s].expect[l] := 1 - coll[i].slot[s].expect[l];
          end;
        end;
      end;
      if wb[x].state != WB_NONE then
        wb[x].data[l] := 1 - wb[x].data[l];
      end;
    end;
  end;
end;

procedure settle_slot(var s: slot_t_rec);
begin
  if forall l: lane_t do s.filled[l] end then
    clear_slot(s);
  end;
end;

procedure load_stage(b: bank_t; x: comp_t; m: mask_t; d: lane_bits_t);
begin
  assert !stage[b].valid "write stage taken twice";
  stage[b].valid := true;
  stage[b].comp := x;
  stage[b].mask := m;
  for l: lane_t do
    if in_mask(m, l) then
      stage[b].data[l] := d[l];
    end;
  end;
  if m = 3 then
    stage[b].phase := WS_WRITE;
  else
    stage[b].phase := WS_READ;
  end;
end;

function eligible(s: slot_t_rec; now_held: boolean): boolean;
begin
  if LATE_BLOCK then
    return !s.blocked;
  end;
  return !now_held;
end;

-- one clock edge

ruleset a0: comp_sel_t; a1: comp_sel_t; rdy: boolean do
rule "edge"
  (a0 = COMPONENTS | (port[0].ready & wb[a0].state = WB_OUT))
  & (a1 = COMPONENTS | (port[1].ready & wb[a1].state = WB_OUT & a1 != a0))
==>
var
  hold_go: array [port_t] of boolean;
  leave: array [port_t] of boolean;
  direct: array [port_t] of boolean;
  ls_lost: boolean;
  ls_hand_off: boolean;
  clears: array [comp_t] of boolean;
  was_held: array [comp_t] of boolean;
  disp: coll_sel_t;
  alloc: boolean;
  old_coll: array [coll_t] of coll_rec;
  old_port: array [port_t] of port_rec;
  old_stage: array [bank_t] of stage_rec;
  old_access: array [bank_t] of access_rec;
  old_rdout: array [bank_t] of read_rec;
  old_pending: array [comp_t] of boolean;
  old_buf: array [entry_t] of out_rec;
  x: comp_t;
  b: bank_t;
  best_coll: coll_sel_t;
  best_slot: slot_t;
  free_coll: coll_sel_t;
  arrive: comp_sel_t;
  e: entry_t;
  w: warp_t;
  n: coll_sel_t;
begin
  for p: port_t do
    hold_go[p] := hold_leaves(p);
    leave[p] := head_leaves(p);
    direct[p] := leave[p] & head_to_stage(p);
  end;
  ls_lost := ls_loses();
  ls_hand_off := hold_go[1] | (direct[1] & wb[port[1].head].mask != 0);
  for y: comp_t do
    clears[y] := cleared(y);
    was_held[y] := held(y);
  end;
  disp := dispatch_choice();
  alloc := can_allocate();

  old_coll := coll;
  old_port := port;
  old_stage := stage;
  old_access := access;
  old_rdout := rdout;
  old_pending := pending;
  old_buf := buf;

  -- slots take forwarded lanes and read rows
  for i: coll_t do
    if old_coll[i].busy then
      for s: slot_t do
        alias slot: coll[i].slot[s] do
        if LATE_BLOCK & slot.state != SLOT_FULL then
          slot.blocked := was_held[slot.comp];
        end;
        switch old_coll[i].slot[s].state
        case SLOT_WAIT:
          x := slot.comp;
          for p: port_t do
            if old_port[p].head_valid & old_port[p].head = x then
              for l: lane_t do
                if in_mask(wb[x].mask, l) then
                  assert wb[x].data[l] = slot.expect[l] "data: forwarded lane differs from the reference";
                  slot.filled[l] := true;
                end;
              end;
              slot.state := SLOT_NEED;
            end;
          end;
          assert slot.state != SLOT_WAIT | wb[x].state != WB_PORT
            "latency: a waiting slot missed a transferred write-back in the next cycle";
          if slot.state = SLOT_NEED then
            settle_slot(slot);
          end;
        case SLOT_HELD:
          slot.state := SLOT_NEED;
        case SLOT_GRANTED:
          slot.state := SLOT_READ;
        case SLOT_READ:
          x := slot.comp;
          b := bank_of(x);
          assert old_rdout[b].valid & old_rdout[b].comp = x "bank read data missing";
          for l: lane_t do
            if !slot.filled[l] then
              assert old_rdout[b].data[l] = slot.expect[l] "data: bank lane differs from the reference";
              slot.filled[l] := true;
            end;
          end;
          settle_slot(slot);
        else
        end;
        end;
      end;
    end;
  end;

  -- macros and write stages
  for bk: bank_t do
    clear_read(rdout[bk]);
    switch old_access[bk].kind
    case ACC_READ, ACC_STAGE_READ:
      x := old_access[bk].comp;
      rdout[bk].valid := true;
      rdout[bk].comp := x;
      rdout[bk].data := bank[x];
    case ACC_STAGE_WRITE:
      x := old_access[bk].comp;
      assert old_stage[bk].valid & old_stage[bk].comp = x "write stage lost its entry";
      bank[x] := old_stage[bk].data;
    else
    end;

    if old_stage[bk].valid then
      switch old_stage[bk].phase
      case WS_READ_GRANTED:
        stage[bk].phase := WS_MERGE;
      case WS_MERGE:
        assert old_rdout[bk].valid & old_rdout[bk].comp = old_stage[bk].comp "merge read data missing";
        for l: lane_t do
          if !in_mask(old_stage[bk].mask, l) then
            stage[bk].data[l] := old_rdout[bk].data[l];
          end;
        end;
        stage[bk].phase := WS_WRITE;
      case WS_WRITE_GRANTED:
        clear_stage(stage[bk]);
      else
      end;
    end;
  end;

  -- arbiter, one access per bank
  for bk: bank_t do
    undefine access[bk];
    access[bk].kind := ACC_NONE;
    if old_stage[bk].valid & (old_stage[bk].phase = WS_READ | old_stage[bk].phase = WS_WRITE) then
      access[bk].comp := old_stage[bk].comp;
      if old_stage[bk].phase = WS_READ then
        access[bk].kind := ACC_STAGE_READ;
        stage[bk].phase := WS_READ_GRANTED;
      else
        access[bk].kind := ACC_STAGE_WRITE;
        stage[bk].phase := WS_WRITE_GRANTED;
      end;
    else
      best_coll := COLLECTORS;
      best_slot := 0;
      for i: coll_t do
        if old_coll[i].busy then
          for s: slot_t do
            if old_coll[i].slot[s].state = SLOT_NEED then
              x := old_coll[i].slot[s].comp;
              if bank_of(x) = bk & eligible(old_coll[i].slot[s], was_held[x]) then
                if best_coll = COLLECTORS then
                  best_coll := i;
                  best_slot := s;
                elsif old_coll[i].age < old_coll[best_coll].age then
                  best_coll := i;
                  best_slot := s;
                end;
              end;
            end;
          end;
        end;
      end;
      if best_coll != COLLECTORS then
        x := old_coll[best_coll].slot[best_slot].comp;
        access[bk].kind := ACC_READ;
        access[bk].comp := x;
        for i: coll_t do
          for s: slot_t do
            if old_coll[i].busy & old_coll[i].slot[s].state = SLOT_NEED then
              if old_coll[i].slot[s].comp = x & eligible(old_coll[i].slot[s], was_held[x]) then
                coll[i].slot[s].state := SLOT_GRANTED;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- hold entries hand off first, then the heads leave
  for p: port_t do
    if hold_go[p] then
      x := old_port[p].hold;
      load_stage(bank_of(x), x, old_port[p].hold_mask, old_port[p].hold_data);
      port[p].hold_valid := false;
      undefine port[p].hold;
      undefine port[p].hold_mask;
      undefine port[p].hold_data;
    end;
    if leave[p] then
      x := old_port[p].head;
      assert old_pending[x] "ownership: a returned write found its pending bit clear";
      pending[x] := false;
      if wb[x].mask != 0 then
        if direct[p] then
          load_stage(bank_of(x), x, wb[x].mask, wb[x].data);
        else
          assert !port[p].hold_valid "hold entry overwritten";
          port[p].hold_valid := true;
          port[p].hold := x;
          port[p].hold_mask := wb[x].mask;
          for l: lane_t do
            if in_mask(wb[x].mask, l) then
              port[p].hold_data[l] := wb[x].data[l];
            end;
          end;
        end;
      end;
      clear_write(wb[x]);
      port[p].head_valid := false;
      undefine port[p].head;
    end;
  end;

  if ls_first then
    ls_first := !ls_hand_off;
  else
    ls_first := ls_lost;
  end;

  -- write-back arrivals, ready sees the arrival of this edge
  for p: port_t do
    if p = 0 then
      arrive := a0;
    else
      arrive := a1;
    end;
    port[p].ready := !((port[p].head_valid | arrive != COMPONENTS) & port[p].hold_valid);
    if arrive != COMPONENTS then
      assert !port[p].head_valid "write-back lost: port register overwritten";
      wb[arrive].state := WB_PORT;
      port[p].head_valid := true;
      port[p].head := arrive;
    end;
  end;

  -- operand port
  if rdy & old_buf[0].valid then
    w := buf[0].warp;
    assert buf[0].rank = 0 "order: operation delivered ahead of an older one of its warp";
    if buf[0].dst_en then
      assert wb[buf[0].dst].state = WB_ALLOC "ownership: delivered write has no allocation";
      wb[buf[0].dst].state := WB_OUT;
    end;
    buf[0] := buf[1];
    clear_out(buf[1]);
    for i: coll_t do
      if coll[i].busy & coll[i].warp = w then
        coll[i].rank := coll[i].rank - 1;
      end;
    end;
    if buf[0].valid & buf[0].warp = w then
      buf[0].rank := buf[0].rank - 1;
    end;
    if al.valid & al.warp = w then
      al.rank := al.rank - 1;
    end;
  end;

  -- dispatch
  if disp != COLLECTORS then
    if buf[0].valid then
      e := 1;
    else
      e := 0;
    end;
    assert !buf[e].valid "output buffer overflow";
    buf[e].valid := true;
    buf[e].warp := coll[disp].warp;
    buf[e].dst_en := coll[disp].dst_en;
    if coll[disp].dst_en then
      buf[e].dst := coll[disp].dst;
    end;
    buf[e].rank := coll[disp].rank;
    for i: coll_t do
      if coll[i].busy & coll[i].age > coll[disp].age then
        coll[i].age := coll[i].age - 1;
      end;
    end;
    clear_coll(coll[disp]);
  end;

  -- allocation
  -- a source cleared at this edge waits for its first cycle, because its write may have just entered a hold
  -- entry, which a read flag registered at this edge does not see
  if alloc then
    free_coll := COLLECTORS;
    for i: coll_t do
      if !coll[i].busy & free_coll = COLLECTORS then
        free_coll := i;
      end;
    end;
    assert free_coll != COLLECTORS "no free collector";
    n := busy_count();
    alias c: coll[free_coll] do
      c.busy := true;
      c.warp := al.warp;
      c.dst_en := al.dst_en;
      if al.dst_en then
        c.dst := al.dst;
      end;
      c.age := n;
      c.rank := al.rank;
      for s: slot_t do
        clear_slot(c.slot[s]);
        if al.src_en[s] then
          x := al.src[s];
          c.slot[s].comp := x;
          if (old_pending[x] & !(clears[x] & MUTATION != 3)) | (MUTATION = 4 & al.dst_en & al.dst = x) then
            c.slot[s].state := SLOT_WAIT;
          elsif clears[x] & MUTATION != 7 & !LATE_BLOCK then
            c.slot[s].state := SLOT_HELD;
          else
            c.slot[s].state := SLOT_NEED;
          end;
          if LATE_BLOCK then
            c.slot[s].blocked := was_held[x] | (clears[x] & MUTATION != 7);
          end;
          for l: lane_t do
            c.slot[s].filled[l] := false;
            c.slot[s].expect[l] := 0;
          end;
        end;
      end;
    end;
    if al.dst_en then
      x := al.dst;
      assert wb[x].state = WB_NONE "ownership: second write in flight to one register component";
      flip(x, al.mask);
      wb[x].state := WB_ALLOC;
      wb[x].mask := al.mask;
      for l: lane_t do
        wb[x].data[l] := 0;
      end;
      pending[x] := true;
    end;
    undefine al;
    al.valid := false;
  end;
end;
end;

-- the sequencer output register takes a new component operation between edges

ruleset d: comp_sel_t; s0: comp_sel_t; s1: source1_t; m: mask_t do
rule "sequence"
  !al.valid & live_count() < MAX_LIVE & op_legal(d, s0, s1, m)
==>
begin
  undefine al;
  al.valid := true;
  al.dst_en := d != COMPONENTS;
  if d != COMPONENTS then
    al.dst := d;
    al.warp := warp_of(d);
  else
    al.warp := warp_of(s0);
  end;
  al.mask := m;
  for s: slot_t do
    al.src_en[s] := false;
  end;
  if s0 != COMPONENTS then
    al.src_en[0] := true;
    al.src[0] := s0;
  end;
  if SLOTS > 1 & s1 != COMPONENTS then
    al.src_en[SLOTS - 1] := true;
    al.src[SLOTS - 1] := s1;
  end;
  al.rank := in_flight(al.warp);
end;
end;

startstate
begin
  undefine al;
  al.valid := false;
  for i: coll_t do
    clear_coll(coll[i]);
  end;
  for e: entry_t do
    clear_out(buf[e]);
  end;
  for x: comp_t do
    pending[x] := false;
    clear_write(wb[x]);
    for l: lane_t do
      bank[x][l] := 0;
    end;
  end;
  for p: port_t do
    undefine port[p];
    port[p].ready := true;
    port[p].head_valid := false;
    port[p].hold_valid := false;
  end;
  ls_first := false;
  for b: bank_t do
    clear_stage(stage[b]);
    undefine access[b];
    access[b].kind := ACC_NONE;
    clear_read(rdout[b]);
  end;
end;

invariant "ownership: pending bit and write record agree"
  forall x: comp_t do pending[x] = (wb[x].state != WB_NONE) end;

invariant "write-back port: every returned write sits in one port register"
  forall x: comp_t do
    (wb[x].state = WB_PORT) = (exists p: port_t do port[p].head_valid & port[p].head = x end)
  end;

invariant "write-back port: ready only while the port register can be loaded"
  forall p: port_t do
    port[p].ready -> (!port[p].head_valid | !port[p].hold_valid)
  end;

liveness "drains"
  !CHECK_LIVENESS
  | !al.valid
  & (forall i: coll_t do !coll[i].busy end)
  & !buf[0].valid
  & (forall x: comp_t do wb[x].state = WB_NONE end)
  & (forall p: port_t do !port[p].hold_valid end)
  & (forall b: bank_t do !stage[b].valid end);

cover "write-after-read stall"
  !CHECK_COVERS
  | (al.valid & war_stall());

cover "write-after-write stall"
  !CHECK_COVERS
  | (al.valid & waw_stall());

cover "read held behind the write stage"
  !CHECK_COVERS
  | (exists i: coll_t do exists s: slot_t do
      coll[i].busy & coll[i].slot[s].state = SLOT_NEED
      & stage[bank_of(coll[i].slot[s].comp)].valid
      & stage[bank_of(coll[i].slot[s].comp)].comp = coll[i].slot[s].comp
    end end);

cover "partial forward then bank read"
  !CHECK_COVERS
  | (exists i: coll_t do exists s: slot_t do
      coll[i].busy & coll[i].slot[s].state = SLOT_NEED & exists l: lane_t do coll[i].slot[s].filled[l] end
    end end);

cover "both heads wait for one write stage"
  !CHECK_COVERS
  | (port[0].head_valid & port[1].head_valid
    & wb[port[0].head].mask != 0 & wb[port[1].head].mask != 0
    & bank_of(port[0].head) = bank_of(port[1].head));

cover "load/store write goes first over an alu claim"
  !CHECK_COVERS
  | (ls_first & exists b: bank_t do stage_free(b) & claims(0, b) & claims(1, b) end);

cover "hold entry in use"
  !CHECK_COVERS
  | (port[0].hold_valid | port[1].hold_valid);

cover "port register forwards while its hold entry waits"
  !CHECK_COVERS
  | (exists p: port_t do exists i: coll_t do exists s: slot_t do
      port[p].hold_valid & port[p].head_valid & !hold_leaves(p)
      & coll[i].busy & coll[i].slot[s].state = SLOT_WAIT & coll[i].slot[s].comp = port[p].head
    end end end);

-- reachable only with three register components in one bank, so it is checked in the one-bank run
cover "both hold entries hold writes for one bank"
  !CHECK_COVERS
  | BANKS > 1
  | (port[0].hold_valid & port[1].hold_valid & bank_of(port[0].hold) = bank_of(port[1].hold));

cover "write-after-write stall on a hold entry"
  !CHECK_COVERS
  | (al.valid & al.dst_en & !pending[al.dst] & in_hold(al.dst));

cover "read held behind a hold entry"
  !CHECK_COVERS
  | (exists i: coll_t do exists s: slot_t do
      coll[i].busy & coll[i].slot[s].state = SLOT_NEED & in_hold(coll[i].slot[s].comp)
    end end);

cover "source held for its first cycle"
  !CHECK_COVERS
  | (exists i: coll_t do exists s: slot_t do coll[i].busy & coll[i].slot[s].state = SLOT_HELD end end);

cover "read-merge-write"
  !CHECK_COVERS
  | (exists b: bank_t do stage[b].valid & stage[b].phase = WS_MERGE end);

cover "read granted to two slots"
  !CHECK_COVERS
  | (exists i: coll_t do exists j: coll_t do exists s: slot_t do exists t: slot_t do
      (i != j | s != t) & coll[i].busy & coll[j].busy
      & coll[i].slot[s].state = SLOT_GRANTED & coll[j].slot[t].state = SLOT_GRANTED
      & coll[i].slot[s].comp = coll[j].slot[t].comp
    end end end end);

cover "output buffer full"
  !CHECK_COVERS
  | (buf[1].valid);
