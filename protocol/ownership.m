-- Bank ownership model

const
  -- size
  BANKS: 1;
  ROWS: 2;
  UOPS: 2;
  CANDIDATES: 1;
  LEND_VALUES: 2;

  -- timing
  -- The delay line and the lend-start wait stand for 12 cycles. GAP is
  -- 2*tRREFD + 2, and the refresh pointer steps every REFI cycles.
  HOST_DELAY: 3;
  LEND_WAIT: 3;
  T_RP: 2;
  T_RFC: 3;
  GAP: 4;
  REFI: 8;
  FAR_PARTITION: true;

  -- checks
  PROGRESS: true;

  -- environment
  HOST_ACTIVE: 1;
  HOST_OWN: 1;
  HOST_COLUMN: 1;
  HOST_OTHER_PC: 0;
  POSTS: 1;
  ABSTRACT_ACT: 0;
  FLUSH_ON: 1;
  REFRESH_ON: 0;
  HOST_MAY_BREAK: false;
  FIRST_LENDABLE: 0;
  RECLAIMS: 1;
  QUICK_RELEND: true;

  -- proposed specification changes
  FIX_FLUSH_RESTART: false;
  FIX_RECLAIM_DROP: false;
  FIX_GAP_ROW: false;
  FIX_REFRESH_FIRST: false;
  FIX_OWNED_AFTER_LEND: false;

type
  Bank: 0..BANKS-1;
  BankOrNone: 0..BANKS;
  Uop: 1..UOPS;
  UopOrNone: 0..UOPS;
  Age: 0..UOPS-1;
  Row: 0..ROWS-1;
  RowTag: 0..ROWS;
  Wait: 0..T_RFC-1;
  Own: enum { HOST, LENDING, LENT, RECLAIMING };
  HostOp: enum { H_NONE, H_ACT, H_PRE, H_REFPB, H_RD, H_ALL, H_OTHER };
  Cmd: enum { C_NONE, C_ACT, C_PRE, C_REFPB, C_RD };
  Place: enum { FREE, LINK, INGRESS, LANE1, LANE2, INREG, STAGED, WINDOW };
  Task: enum { T_NONE, T_LEND, T_RECLAIM, T_REFRESH };
  Flush: enum { F_IDLE, F_ARMING, F_WAIT, F_COUNT };
  View: enum { SW_HOST, SW_LENT, SW_RECLAIM };
  WriteKind: enum { W_NONE, W_LEND, W_CLEAR };
  Mask: array[Bank] of boolean;

  HostSlot: record
    op: HostOp;
    bank: Bank;
  end;

  Write: record
    kind: WriteKind;
    value: Mask;
  end;

  MicroOp: record
    place: Place;
    bank: Bank;
    row: Row;
    age: Age;
    covered: boolean;
    awaited: boolean;
    stale: boolean;
    relent: boolean;
    idled: boolean;
  end;

  HostChoice: 0..HOST_ACTIVE*(HOST_OWN*((3+HOST_COLUMN)*BANKS+1)+HOST_OTHER_PC);
  SoftChoice: 0..LEND_VALUES+2;
  PostChoice: 0..POSTS*ROWS*BANKS;
  TickChoice: 0..REFRESH_ON;
  LandChoice: 0..1;
  ActChoice: 0..ABSTRACT_ACT;

var
  -- ownership and bank state
  own: array[Bank] of Own;
  closing_done: array[Bank] of boolean;
  bank_open: array[Bank] of boolean;
  open_row: array[Bank] of RowTag;
  act_wait: array[Bank] of Wait;
  wait_from_interleaver: array[Bank] of boolean;
  interleaver_holds: array[Bank] of boolean;

  -- registers
  lend_top: Mask;
  lend_part: Mask;
  write_pipe: array[1..2] of Write;
  contract_error: boolean;
  accepting_port: boolean;

  -- ingress flush
  marked: boolean;
  pulse: array[1..3] of boolean;
  flush: Flush;

  -- maintenance
  task: Task;
  task_bank: Bank;
  task_pre_done: boolean;
  due: Mask;
  refresh_ptr: Bank;
  lend_age: 0..LEND_WAIT;

  -- host
  stage: array[1..HOST_DELAY-1] of HostSlot;
  host_open: Mask;
  quiet: 0..GAP-1;
  gaps: 0..1;
  tick_age: 0..REFI-1;
  broken: boolean;

  -- software and compute units
  view: array[Bank] of View;
  uop: array[Uop] of MicroOp;


-- Choice decoding

function HostOpOf(h: HostChoice): HostOp;
begin
  if h = 0 then return H_NONE; end;
  if HOST_OTHER_PC = 1 & h = HOST_OWN * ((3 + HOST_COLUMN) * BANKS + 1) + 1 then
    return H_OTHER;
  end;
  if h = 1 then return H_ALL; end;
  switch (h - 2) / BANKS
  case 0: return H_ACT;
  case 1: return H_PRE;
  case 2: return H_REFPB;
  else return H_RD;
  end;
end;

function HostBankOf(h: HostChoice): Bank;
begin
  if h < 2 then return 0; end;
  return (h - 2) % BANKS;
end;

function Bit(v: 0..LEND_VALUES-1; b: Bank): boolean;
var rest: 0..LEND_VALUES-1;
begin
  rest := v;
  for k: Bank do
    if k = b then return rest % 2 = 1; end;
    rest := rest / 2;
  end;
  return false;
end;

function IsRowOp(op: HostOp): boolean;
begin
  return op = H_ACT | op = H_PRE | op = H_REFPB | op = H_ALL | op = H_OTHER;
end;


-- Ownership and micro-op helpers

function Live(i: Uop): boolean;
begin
  return uop[i].place != FREE;
end;

function Older(j: Uop; i: Uop): boolean;
begin
  return j != i & Live(j) & Live(i) & uop[j].age < uop[i].age;
end;

function InIngress(i: Uop): boolean;
begin
  return uop[i].place = LINK | uop[i].place = INGRESS;
end;

function InPartition(i: Uop): boolean;
begin
  return uop[i].place = INREG | uop[i].place = STAGED;
end;

function OwnedByInterface(b: Bank): boolean;
begin
  if FIX_OWNED_AFTER_LEND then return own[b] != HOST; end;
  return lend_part[b] | own[b] != HOST;
end;

function Shared(): boolean;
begin
  return exists b: Bank do OwnedByInterface(b) end;
end;

function HostMayUse(b: Bank): boolean;
begin
  if lend_part[b] | own[b] != HOST then return false; end;
  return !(write_pipe[2].kind = W_LEND & write_pipe[2].value[b]);
end;

function Dropping(b: Bank): boolean;
begin
  return !lend_part[b] | contract_error | (FIX_RECLAIM_DROP & own[b] = RECLAIMING);
end;

function FlushDone(): boolean;
begin
  if FLUSH_ON = 0 | flush = F_IDLE then return true; end;
  if flush != F_COUNT then return false; end;
  return !exists i: Uop do InPartition(i) & uop[i].awaited end;
end;


-- Maintenance task selection

function LendStartBank(): BankOrNone;
begin
  if lend_age >= LEND_WAIT then
    for b: Bank do
      if own[b] = LENDING then return b; end;
    end;
  end;
  return BANKS;
end;

function ReclaimBank(): BankOrNone;
begin
  for b: Bank do
    if own[b] = RECLAIMING & !closing_done[b] then return b; end;
  end;
  return BANKS;
end;

function RefreshBank(): BankOrNone;
begin
  for b: Bank do
    if own[b] = LENT & due[b] then return b; end;
  end;
  return BANKS;
end;

function Pending(): boolean;
begin
  return task != T_NONE | LendStartBank() < BANKS | ReclaimBank() < BANKS
         | RefreshBank() < BANKS;
end;

function MaintenanceCmd(): Cmd;
begin
  if task = T_NONE then return C_NONE; end;
  if bank_open[task_bank] | (!task_pre_done & task != T_REFRESH) then
    return C_PRE;
  end;
  return C_REFPB;
end;


-- Legality at the output slot

function RowFree(): boolean;
begin
  return !IsRowOp(stage[HOST_DELAY-1].op);
end;

function ColumnFree(): boolean;
begin
  return stage[HOST_DELAY-1].op != H_RD;
end;

function Legal(c: Cmd; b: Bank): boolean;
begin
  switch c
  case C_ACT: return RowFree() & !bank_open[b] & act_wait[b] = 0;
  case C_PRE: return RowFree();
  case C_REFPB: return RowFree() & !bank_open[b] & act_wait[b] = 0;
  case C_RD: return ColumnFree() & bank_open[b];
  else return false;
  end;
end;

function NextCmd(i: Uop): Cmd;
var b: Bank;
begin
  b := uop[i].bank;
  if !bank_open[b] then return C_ACT; end;
  if open_row[b] = uop[i].row then return C_RD; end;
  return C_PRE;
end;

-- the oldest CANDIDATES entries of the window are candidates, the rest wait
function Waiting(i: Uop): boolean;
var older: 0..UOPS;
begin
  older := 0;
  for j: Uop do
    if Older(j, i) & uop[j].place = WINDOW then older := older + 1; end;
  end;
  return older >= CANDIDATES;
end;

function Eligible(i: Uop): boolean;
var b: Bank;
begin
  if uop[i].place != WINDOW | Waiting(i) then return false; end;
  b := uop[i].bank;
  if contract_error | !lend_part[b] | own[b] != LENT then return false; end;
  if task != T_NONE then
    if task_bank = b then return false; end;
  end;
  return !exists j: Uop do
    Older(j, i) & uop[j].place = WINDOW & uop[j].bank = b
  end;
end;


-- Environment guards

function HostAllowed(h: HostChoice): boolean;
var op: HostOp; b: Bank; ok: boolean;
begin
  op := HostOpOf(h);
  b := HostBankOf(h);
  if op = H_NONE | op = H_OTHER then return true; end;
  if op = H_ALL then
    return HOST_MAY_BREAK | forall k: Bank do HostMayUse(k) end;
  end;
  if !HOST_MAY_BREAK & !HostMayUse(b) then return false; end;
  switch op
  case H_ACT: ok := !host_open[b];
  case H_REFPB: ok := !host_open[b];
  case H_RD: ok := host_open[b];
  else ok := true;
  end;
  return ok;
end;

function GapsStillPossible(h: HostChoice): boolean;
var op: HostOp; left: 0..REFI; need: 0..GAP;
begin
  op := HostOpOf(h);
  if gaps = 1 then return true; end;
  left := REFI - 1 - tick_age;
  if op = H_ACT | op = H_REFPB | (FIX_GAP_ROW & IsRowOp(op)) then
    need := GAP;
  else
    need := GAP - quiet - 1;
  end;
  return need <= left;
end;

function WriteAllowed(v: 0..LEND_VALUES-1): boolean;
var set_bit: boolean;
begin
  if write_pipe[1].kind != W_NONE | write_pipe[2].kind != W_NONE then
    return false;
  end;
  for b: Bank do
    set_bit := Bit(v, b);
    if set_bit & b < FIRST_LENDABLE then return false; end;
    if set_bit & !lend_top[b] then
      if !(view[b] = SW_HOST | (QUICK_RELEND & view[b] = SW_RECLAIM)) then
        return false;
      end;
    end;
    if !set_bit & lend_top[b] then
      if RECLAIMS = 0 | view[b] != SW_LENT then return false; end;
    end;
  end;
  return true;
end;

function SoftAllowed(s: SoftChoice): boolean;
begin
  if s = 0 then return true; end;
  if s <= LEND_VALUES then return WriteAllowed(s - 1); end;
  if s = LEND_VALUES + 1 then
    return write_pipe[1].kind = W_NONE & write_pipe[2].kind = W_NONE;
  end;
  return HOST_MAY_BREAK & contract_error & write_pipe[1].kind = W_NONE
         & write_pipe[2].kind = W_NONE;
end;

function PostAllowed(p: PostChoice): boolean;
begin
  if p = 0 then return true; end;
  if view[(p - 1) / ROWS] != SW_LENT then return false; end;
  return exists i: Uop do !Live(i) end;
end;

function HeadIndex(): UopOrNone;
begin
  for i: Uop do
    if uop[i].place = INGRESS then
      if !exists j: Uop do Older(j, i) & InIngress(j) end then
        return i;
      end;
    end;
  end;
  return 0;
end;

function FlowAllowed(go: boolean; lands: LandChoice): boolean;
var head: UopOrNone; staged: 0..UOPS;
begin
  head := HeadIndex();
  if go then
    if head = 0 then return false; end;
    if !accepting_port | !lend_top[uop[head].bank] then return false; end;
  end;
  staged := 0;
  for i: Uop do
    if uop[i].place = STAGED then staged := staged + 1; end;
  end;
  return lands <= staged;
end;


-- Start

startstate
begin
  for b: Bank do
    own[b] := HOST;
    closing_done[b] := false;
    bank_open[b] := false;
    undefine open_row[b];
    act_wait[b] := 0;
    undefine wait_from_interleaver[b];
    interleaver_holds[b] := false;
    lend_top[b] := false;
    lend_part[b] := false;
    host_open[b] := false;
    view[b] := SW_HOST;
  end;
  for k: 1..2 do
    write_pipe[k].kind := W_NONE;
    undefine write_pipe[k].value;
  end;
  contract_error := false;
  accepting_port := true;
  marked := false;
  for k: 1..3 do pulse[k] := false; end;
  flush := F_IDLE;
  task := T_NONE;
  undefine task_bank;
  undefine task_pre_done;
  for b: Bank do due[b] := false; end;
  refresh_ptr := BANKS - 1;
  lend_age := LEND_WAIT;
  for k: 1..HOST_DELAY-1 do
    stage[k].op := H_NONE;
    undefine stage[k].bank;
  end;
  quiet := 0;
  gaps := 0;
  tick_age := 0;
  broken := false;
  for i: Uop do
    undefine uop[i];
    uop[i].place := FREE;
  end;
end;


-- One ck cycle

ruleset h: HostChoice; s: SoftChoice; p: PostChoice; go: boolean;
        lands: LandChoice; tick: TickChoice; act: ActChoice do
rule "cycle"
  HostAllowed(h) & SoftAllowed(s) & PostAllowed(p) & FlowAllowed(go, lands)
  & (tick = 1) = (REFRESH_ON = 1 & tick_age = REFI - 1)
  & (REFRESH_ON = 0 | GapsStillPossible(h))
==>
var
  out: HostSlot;
  hop: HostOp;
  hbank: Bank;
  error_set: boolean;
  pending: boolean;
  maintenance: Cmd;
  cmd: Cmd;
  cmd_bank: Bank;
  cmd_uop: UopOrNone;
  by_engine: boolean;
  found: boolean;
  c: Cmd;
  pick: Task;
  pick_bank: BankOrNone;
  lend_write: boolean;
  any_write: boolean;
  value: Mask;
  next_own: array[Bank] of Own;
  to_host: Mask;
  flush_done: boolean;
  flushed: boolean;
  u_found: boolean;
  head: UopOrNone;
  landed: 0..UOPS;
  waiting_dropped: boolean;
  next_place: array[Uop] of Place;
  was_live: array[Uop] of boolean;
  new_uop: UopOrNone;
  count: 0..UOPS;
  breaker: boolean;
  interface_flag: boolean;
  host_breaks: boolean;
  was_accepting: boolean;
  refreshed: boolean;
  later: 1..HOST_DELAY-1;
  next_ptr: Bank;
  overdue: boolean;
begin
  out := stage[HOST_DELAY-1];
  hop := HostOpOf(h);
  hbank := HostBankOf(h);
  was_accepting := !contract_error;

  -- note a host that uses a bank it may not, whether or not a check flags it
  host_breaks := false;
  if HOST_MAY_BREAK then
    if hop = H_ALL then
      host_breaks := !forall k: Bank do HostMayUse(k) end;
    elsif hop != H_NONE & hop != H_OTHER then
      host_breaks := !HostMayUse(hbank);
    end;
  end;

  -- check host contract rules 1 and 2 in delay stage 1, as both documents state them
  error_set := false;
  interface_flag := false;
  if stage[1].op = H_ALL then
    error_set := exists b: Bank do own[b] != HOST end;
    interface_flag := Shared();
  elsif stage[1].op != H_NONE & stage[1].op != H_OTHER then
    error_set := own[stage[1].bank] != HOST;
    interface_flag := OwnedByInterface(stage[1].bank);
  end;
  if HOST_MAY_BREAK then
    assert "contract: the specification and the interface flag different commands"
      error_set = interface_flag;
    if interface_flag then broken := true; end;
  end;
  assert "model: the host broke the contract while it may not"
    HOST_MAY_BREAK | !interface_flag;

  -- choose the next maintenance task
  pick := T_NONE;
  pick_bank := BANKS;
  if task = T_NONE then
    if FIX_REFRESH_FIRST & RefreshBank() < BANKS then
      pick := T_REFRESH;
      pick_bank := RefreshBank();
    elsif LendStartBank() < BANKS then
      pick := T_LEND;
      pick_bank := LendStartBank();
    elsif ReclaimBank() < BANKS then
      pick := T_RECLAIM;
      pick_bank := ReclaimBank();
    elsif RefreshBank() < BANKS then
      pick := T_REFRESH;
      pick_bank := RefreshBank();
    end;
  end;
  pending := Pending();

  -- issue maintenance first, then the oldest eligible candidate
  cmd := C_NONE;
  cmd_uop := 0;
  by_engine := false;
  undefine cmd_bank;
  maintenance := MaintenanceCmd();
  if maintenance != C_NONE then
    if Legal(maintenance, task_bank) then
      cmd := maintenance;
      cmd_bank := task_bank;
      by_engine := true;
    end;
  end;
  -- Stand in for micro-op traffic in runs without micro-ops: open a lent bank
  -- as a candidate ACT would, so that refresh meets open banks.
  if cmd = C_NONE & act = 1 & !pending then
    for b: Bank do
      if cmd = C_NONE & own[b] = LENT & lend_part[b] & !contract_error then
        if Legal(C_ACT, b) then
          cmd := C_ACT;
          cmd_bank := b;
        end;
      end;
    end;
  end;
  if cmd = C_NONE & act = 0 then
    found := false;
    for a: Age do
      for i: Uop do
        if !found & Live(i) then
          if uop[i].age = a & Eligible(i) then
            c := NextCmd(i);
            if Legal(c, uop[i].bank) & (c != C_ACT | !pending) then
              found := true;
              cmd := c;
              cmd_bank := uop[i].bank;
              cmd_uop := i;
            end;
          end;
        end;
      end;
    end;
  end;

  -- check the host command that leaves next cycle
  if out.op != H_NONE & out.op != H_ALL & out.op != H_OTHER & !broken then
    assert "ownership: a host command reaches a bank that the interleaver holds"
      !interleaver_holds[out.bank];
    switch out.op
    case H_ACT:
      assert "dram: host ACT to an open bank" !bank_open[out.bank];
      if act_wait[out.bank] > 0 then
        assert "dram: host ACT inside an interleaver timing"
          !wait_from_interleaver[out.bank];
      end;
    case H_REFPB:
      assert "dram: host REFPB to an open bank" !bank_open[out.bank];
      if act_wait[out.bank] > 0 then
        assert "dram: host REFPB inside an interleaver timing"
          !wait_from_interleaver[out.bank];
      end;
    case H_RD:
      assert "dram: host RD to a closed bank" bank_open[out.bank];
    else
    end;
  end;

  -- check the interleaver command that leaves next cycle
  if cmd != C_NONE then
    assert "ownership: interleaver command to a bank in HOST" own[cmd_bank] != HOST;
    switch cmd
    case C_ACT:
      assert "dram: ACT to an open bank" !bank_open[cmd_bank] & act_wait[cmd_bank] = 0;
    case C_REFPB:
      assert "dram: REFPB to an open bank" !bank_open[cmd_bank] & act_wait[cmd_bank] = 0;
    case C_RD:
      assert "dram: RD to a closed bank" bank_open[cmd_bank];
    else
    end;
    if cmd_uop != 0 then
      assert "ownership: micro-op command to a bank that is not lent"
        lend_part[cmd_bank] & own[cmd_bank] = LENT;
      if uop[cmd_uop].stale then
        assert "data: a micro-op accepted before a LEND clear runs after LEND_IDLE rose"
          !uop[cmd_uop].idled;
        assert "data: a micro-op accepted before a LEND clear runs after the bank is lent again"
          !uop[cmd_uop].relent;
      end;
      if cmd = C_RD then
        assert "order: a micro-op overtakes an older one to its bank"
          !exists j: Uop do Older(j, cmd_uop) & uop[j].bank = cmd_bank end;
      end;
    end;
  end;

  -- move banks between ownership states, with LEND as in force this cycle
  flush_done := FlushDone();
  for b: Bank do
    next_own[b] := own[b];
    to_host[b] := false;
    switch own[b]
    case HOST:
      if lend_part[b] then next_own[b] := LENDING; end;
    case LENDING:
      if !lend_part[b] then
        next_own[b] := RECLAIMING;
      elsif task = T_LEND & cmd = C_REFPB & by_engine & cmd_bank = b then
        next_own[b] := LENT;
      end;
    case LENT:
      if !lend_part[b] then next_own[b] := RECLAIMING; end;
    case RECLAIMING:
      if closing_done[b] & act_wait[b] <= 1 & flush_done then
        if lend_part[b] then
          next_own[b] := LENDING;
        else
          assert "interface: LEND_IDLE rises for a bank that is lent again" !lend_part[b];
          next_own[b] := HOST;
          to_host[b] := true;
        end;
      end;
    end;
  end;

  -- take both commands into the bank state
  for b: Bank do
    if act_wait[b] > 0 then act_wait[b] := act_wait[b] - 1; end;
    if act_wait[b] = 0 then undefine wait_from_interleaver[b]; end;
  end;
  switch out.op
  case H_ACT:
    bank_open[out.bank] := true;
    open_row[out.bank] := ROWS;
  case H_PRE:
    if bank_open[out.bank] then
      bank_open[out.bank] := false;
      undefine open_row[out.bank];
    end;
    if act_wait[out.bank] < T_RP - 1 then
      act_wait[out.bank] := T_RP - 1;
      wait_from_interleaver[out.bank] := false;
    end;
  case H_REFPB:
    act_wait[out.bank] := T_RFC - 1;
    wait_from_interleaver[out.bank] := false;
  else
  end;
  if cmd != C_NONE then
    interleaver_holds[cmd_bank] := true;
    switch cmd
    case C_ACT:
      bank_open[cmd_bank] := true;
      if cmd_uop = 0 then
        open_row[cmd_bank] := 0;
      else
        open_row[cmd_bank] := uop[cmd_uop].row;
      end;
    case C_PRE:
      if bank_open[cmd_bank] then
        bank_open[cmd_bank] := false;
        undefine open_row[cmd_bank];
      end;
      if act_wait[cmd_bank] < T_RP - 1 then
        act_wait[cmd_bank] := T_RP - 1;
        wait_from_interleaver[cmd_bank] := true;
      end;
    case C_REFPB:
      act_wait[cmd_bank] := T_RFC - 1;
      wait_from_interleaver[cmd_bank] := true;
    else
    end;
  end;

  -- advance the maintenance task and the refresh debt
  refreshed := false;
  if task != T_NONE then
    if by_engine & cmd = C_PRE then task_pre_done := true; end;
    if by_engine & cmd = C_REFPB then
      if task = T_RECLAIM then closing_done[task_bank] := true; end;
      if task = T_REFRESH then
        refreshed := true;
        due[task_bank] := false;
      end;
      task := T_NONE;
      undefine task_bank;
      undefine task_pre_done;
    end;
  elsif pick != T_NONE then
    task := pick;
    task_bank := pick_bank;
    task_pre_done := false;
  end;
  -- step the refresh pointer and make the bank it reaches due
  if tick = 1 then
    next_ptr := (refresh_ptr + 1) % BANKS;
    if own[next_ptr] = LENT then
      overdue := due[next_ptr];
      if !broken then
        assert "refresh: REFRESH_OVERDUE while the host keeps the contract" !overdue;
      end;
      due[next_ptr] := true;
    end;
    refresh_ptr := next_ptr;
  end;
  for b: Bank do
    if next_own[b] != LENT then due[b] := false; end;
  end;

  -- move micro-ops along their path
  flushed := pulse[3] & (flush = F_WAIT | flush = F_COUNT);
  u_found := marked & !exists i: Uop do InIngress(i) & uop[i].covered end;
  head := HeadIndex();
  landed := 0;
  waiting_dropped := false;
  for i: Uop do
    was_live[i] := Live(i);
    if flushed then
      uop[i].awaited := InPartition(i);
    end;
  end;
  for i: Uop do
    next_place[i] := uop[i].place;
  end;
  for a: Age do
    for i: Uop do
      if Live(i) then
        if uop[i].age = a then
          switch uop[i].place
          case WINDOW:
            if cmd_uop = i & cmd = C_RD then
              next_place[i] := FREE;
            elsif Dropping(uop[i].bank) then
              next_place[i] := FREE;
              if Waiting(i) then waiting_dropped := true; end;
            end;
          case STAGED:
            if landed < lands then
              landed := landed + 1;
              if Dropping(uop[i].bank) then
                next_place[i] := FREE;
              else
                next_place[i] := WINDOW;
              end;
            end;
          case INREG:
            next_place[i] := STAGED;
          case LANE2:
            next_place[i] := INREG;
          case LANE1:
            if FAR_PARTITION then
              next_place[i] := LANE2;
            else
              next_place[i] := INREG;
            end;
          case INGRESS:
            if head = i then
              if !accepting_port | !lend_top[uop[i].bank] then
                next_place[i] := FREE;
              elsif go then
                next_place[i] := LANE1;
              end;
            end;
          case LINK:
            next_place[i] := INGRESS;
          else
          end;
        end;
      end;
    end;
  end;

  -- accept a new micro-op from the link
  new_uop := 0;
  if p != 0 then
    for i: Uop do
      if new_uop = 0 & !Live(i) then new_uop := i; end;
    end;
  end;

  -- move, renumber ages and clear fields that went idle
  for i: Uop do
    uop[i].place := next_place[i];
  end;
  for i: Uop do
    if was_live[i] & Live(i) then
      count := 0;
      for j: Uop do
        if j != i & was_live[j] & Live(j) then
          if uop[j].age < uop[i].age then count := count + 1; end;
        end;
      end;
      uop[i].age := count;
    end;
  end;
  if new_uop != 0 then
    count := 0;
    for j: Uop do
      if Live(j) then count := count + 1; end;
    end;
    uop[new_uop].place := LINK;
    uop[new_uop].bank := (p - 1) / ROWS;
    uop[new_uop].row := (p - 1) % ROWS;
    uop[new_uop].age := count;
    uop[new_uop].covered := false;
    uop[new_uop].awaited := false;
    uop[new_uop].stale := false;
    uop[new_uop].relent := false;
    uop[new_uop].idled := false;
  end;

  -- perform register writes at the top
  lend_write := s >= 1 & s <= LEND_VALUES;
  any_write := lend_write | s = LEND_VALUES + 1;
  if lend_write then
    for b: Bank do value[b] := Bit(s - 1, b); end;
  end;
  if any_write then
    for i: Uop do
      if Live(i) then uop[i].covered := InIngress(i); end;
    end;
  end;
  if lend_write then
    for b: Bank do
      if lend_top[b] & !value[b] then
        view[b] := SW_RECLAIM;
        for i: Uop do
          if Live(i) then
            if uop[i].bank = b then uop[i].stale := true; end;
          end;
        end;
      end;
      if !lend_top[b] & value[b] then
        view[b] := SW_LENT;
        for i: Uop do
          if Live(i) then
            if uop[i].bank = b & uop[i].stale then uop[i].relent := true; end;
          end;
        end;
      end;
    end;
    lend_top := value;
  end;

  -- hand reclaimed banks back to the host
  for b: Bank do
    if next_own[b] != RECLAIMING | own[b] != RECLAIMING then
      closing_done[b] := false;
    end;
    own[b] := next_own[b];
    if to_host[b] then
      interleaver_holds[b] := false;
      host_open[b] := false;
      for i: Uop do
        if Live(i) then
          if uop[i].bank = b & uop[i].stale then uop[i].idled := true; end;
        end;
      end;
    end;
  end;
  for b: Bank do
    if view[b] = SW_RECLAIM & own[b] = HOST & !lend_part[b] then
      view[b] := SW_HOST;
    end;
  end;

  -- update the top flush record and ingress_flushed
  pulse[3] := pulse[2];
  pulse[2] := pulse[1];
  pulse[1] := u_found;
  if u_found then marked := false; end;
  if lend_write & FLUSH_ON = 1 then marked := true; end;

  -- update the partition flush flag
  -- A pulse in the cycle in which the count completes records a new count.
  if flushed then
    flush := F_COUNT;
  elsif flush_done & flush != F_IDLE then
    flush := F_IDLE;
  elsif flush = F_ARMING then
    flush := F_WAIT;
  end;

  -- apply partition register writes three cycles after the access
  if write_pipe[2].kind = W_LEND then
    for b: Bank do
      if write_pipe[2].value[b] & !lend_part[b] then lend_age := 0; end;
    end;
    lend_part := write_pipe[2].value;
    if FLUSH_ON = 0 then
    elsif FIX_FLUSH_RESTART then
      flush := F_ARMING;
    elsif flush = F_IDLE then
      flush := F_WAIT;
    end;
  end;
  if lend_age < LEND_WAIT & !(write_pipe[2].kind = W_LEND) then
    lend_age := lend_age + 1;
  end;
  if write_pipe[2].kind = W_CLEAR & !error_set then
    contract_error := false;
  end;
  accepting_port := was_accepting;
  if error_set then contract_error := true; end;
  write_pipe[2] := write_pipe[1];
  if lend_write then
    write_pipe[1].kind := W_LEND;
    write_pipe[1].value := value;
  elsif s = LEND_VALUES + 2 then
    write_pipe[1].kind := W_CLEAR;
    undefine write_pipe[1].value;
  else
    write_pipe[1].kind := W_NONE;
    undefine write_pipe[1].value;
  end;

  -- clear idle fields
  for i: Uop do
    if !Live(i) then
      undefine uop[i];
      uop[i].place := FREE;
    else
      if !InIngress(i) then uop[i].covered := false; end;
      if !InPartition(i) then uop[i].awaited := false; end;
    end;
  end;
  if flush != F_COUNT then
    for i: Uop do
      if Live(i) then uop[i].awaited := false; end;
    end;
  end;

  -- cover the events each configuration must reach
  cover "a micro-op reads its bank" POSTS = 0 | (cmd = C_RD & cmd_uop != 0);
  cover "a bank goes back to the host" RECLAIMS = 0 | exists b: Bank do to_host[b] end;
  cover "a lend-start ends" exists b: Bank do own[b] = LENT end;
  cover "the partition counts entries for its flush"
    FLUSH_ON = 0 | POSTS = 0 | exists i: Uop do Live(i) & uop[i].awaited end;
  cover "a refresh ends" REFRESH_ON = 0 | refreshed;
  cover "a waiting entry is dropped"
    POSTS = 0 | RECLAIMS = 0 | UOPS <= CANDIDATES | waiting_dropped;
  cover "a contract error is flagged" !HOST_MAY_BREAK | error_set;

  if host_breaks then broken := true; end;

  -- update the host gap count, its view of its banks and the delay line
  breaker := hop = H_ACT | hop = H_REFPB | (FIX_GAP_ROW & IsRowOp(hop));
  if breaker then
    quiet := 0;
  elsif quiet = GAP - 1 then
    quiet := 0;
    gaps := 1;
  else
    quiet := quiet + 1;
  end;
  if tick = 1 then
    gaps := 0;
    quiet := 0;
    tick_age := 0;
  elsif REFRESH_ON = 1 & tick_age < REFI - 1 then
    tick_age := tick_age + 1;
  end;
  if REFRESH_ON = 0 then
    quiet := 0;
    gaps := 0;
  end;
  if hop != H_NONE & hop != H_ALL & hop != H_OTHER then
    switch hop
    case H_ACT: host_open[hbank] := true;
    case H_PRE: host_open[hbank] := false;
    else
    end;
  end;
  for k: 1..HOST_DELAY-1 do
    later := HOST_DELAY - k;
    if later >= 2 then stage[later] := stage[later-1]; end;
  end;
  stage[1].op := hop;
  if hop = H_NONE | hop = H_ALL | hop = H_OTHER then
    undefine stage[1].bank;
  else
    stage[1].bank := hbank;
  end;
end;
end;


-- Deadlock freedom

liveness "a reclaim always ends"
  !PROGRESS | forall b: Bank do own[b] != RECLAIMING end;
liveness "due refreshes are always done" !PROGRESS | forall b: Bank do !due[b] end;
liveness "every micro-op leaves" !PROGRESS | forall i: Uop do uop[i].place = FREE end;
liveness "the flush always ends" !PROGRESS | flush = F_IDLE;
