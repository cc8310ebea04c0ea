-- Scheduler pipeline model

const
  -- size
  PCS: 2;
  BANKS: 1;
  ROWS: 2;
  CANDIDATES: 2;
  WAITING: 1;
  HORIZON: 2;

  -- timing, scaled down, every spacing to a host command within the horizon
  T_RCD: 2;
  T_RP: 2;
  T_RFC: 3;
  T_RRD: 2;
  T_RREFD: 2;
  T_CCD: 2;
  T_RTW: 2;
  T_WTR: 2;
  T_FAW: 4;
  DMAX: 2;
  TOKENS: 1;
  PERIOD: 4;
  MAINTENANCE_LIMIT: 5;
  AGE_LIMIT: 3;
  WAIT_LIMIT: 3;

  -- actors
  HOST_ON: 1;
  HOST_PCS: 1;
  SECOND_PC: 1;
  WRITES: 0;
  TOKENS_ON: 0;
  OTHER_REQUESTERS: 1;
  MAINTENANCE_ON: 0;
  QUEUE_ON: 0;

  -- checks
  BOUND_WAIT: false;

  -- readings that the specification leaves open
  SECOND_HALF_BYPASS: true;
  BUCKET_LOADED_IN_PHASE0: true;

  -- rules that a run can leave out
  AGE_GUARD: true;

  -- entry contents, by bank, row and direction
  VALUES: BANKS*ROWS*(1+WRITES);

type
  Pc: 0..PCS-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Slot: 0..CANDIDATES-1;
  Position: 0..CANDIDATES+WAITING-1;
  Fill: 0..CANDIDATES+WAITING;
  Landing: 0..2;
  Ahead: 0..HORIZON;
  Distance: 0..DMAX;
  FawDistance: 0..T_FAW;
  Wait: 0..T_RFC-1;
  Phase: 0..PERIOD-1;
  Cmd: enum { NONE, ACT1, ACT2, PRE, REFPB, RD, WR };
  Task: enum { IDLE, WORKING };

  HostCmd: record
    op: Cmd;
    pc: Pc;
  end;

  Entry: record
    valid: boolean;
    bank: Bank;
    row: Row;
    write: boolean;
  end;

  BankState: record
    open: boolean;
    row: Row;
    wait: Wait;
  end;

  -- distances from a command to a command decided now, in output cycles
  Spacing: record
    act: Distance;
    ref: Distance;
    rd: Distance;
    wr: Distance;
  end;

  PseudoChannel: record
    window: array[Position] of Entry;
    reads: Landing;
    age: 0..AGE_LIMIT;
    wait: 0..WAIT_LIMIT;
    bank: array[Bank] of BankState;
    all: Spacing;
    uop: Spacing;
    faw: FawDistance;
    request: boolean;
    token: boolean;
    owed: boolean;
    task: Task;
    task_bank: Bank;
    refresh_next: Bank;
    task_age: 0..MAINTENANCE_LIMIT;
  end;

  HostChoice: 0..HOST_ON*(3+WRITES)*HOST_PCS;
  ReadChoice: 0..2*QUEUE_ON;
  EntryChoice: 0..VALUES;
  YoungerEntryChoice: 0..VALUES*QUEUE_ON;
  SecondPcReadChoice: 0..2*QUEUE_ON*SECOND_PC;
  SecondPcEntryChoice: 0..VALUES*SECOND_PC;
  SecondPcYoungerEntryChoice: 0..VALUES*QUEUE_ON*SECOND_PC;
  OtherChoice: 0..TOKENS_ON*OTHER_REQUESTERS;
  OwedChoice: 0..MAINTENANCE_ON;

var
  pc: array[Pc] of PseudoChannel;
  host: array[Ahead] of HostCmd;
  second_half: array[Pc] of boolean;
  priority: Pc;
  phase: Phase;
  bucket: 0..TOKENS;
  pointer: 0..PCS;
  window_acts: 0..TOKENS+1;


-- Helpers

function IsRow(c: Cmd): boolean;
begin
  return c = ACT1 | c = ACT2 | c = PRE | c = REFPB;
end;

function IsColumn(c: Cmd): boolean;
begin
  return c = RD | c = WR;
end;

function Inc(d: Distance): Distance;
begin
  if d < DMAX then return d + 1; end;
  return d;
end;

function HostRowFree(k: Ahead): boolean;
begin
  return !IsRow(host[k].op);
end;

function HostColumnFree(k: Ahead): boolean;
begin
  return !IsColumn(host[k].op);
end;

function HostOn(k: Ahead; op: Cmd; p: Pc): boolean;
begin
  return host[k].op = op & host[k].pc = p;
end;


-- Rule 3: from a micro-op command at T to host commands at T+1..T+HORIZON

function LaterHostAllows(p: Pc; c: Cmd): boolean;
begin
  for k := 1 to HORIZON do
    switch c
    case ACT1:
      -- the ACT counts from its second half, one cycle after T
      if HostOn(k, ACT1, p) & k - 1 < T_RRD then return false; end;
      if HostOn(k, REFPB, p) & k - 1 < T_RREFD then return false; end;
    case REFPB:
      if (HostOn(k, ACT1, p) | HostOn(k, REFPB, p)) & k < T_RREFD then return false; end;
    case RD:
      if HostOn(k, RD, p) & k < T_CCD then return false; end;
      if HostOn(k, WR, p) & (k < T_CCD | k < T_RTW) then return false; end;
    case WR:
      if HostOn(k, WR, p) & k < T_CCD then return false; end;
      if HostOn(k, RD, p) & (k < T_CCD | k < T_WTR) then return false; end;
    else
    end;
  end;
  return true;
end;


-- Rule 2: from commands already taken into the bank state

function EarlierAllows(p: Pc; c: Cmd; b: Bank): boolean;
begin
  alias ch: pc[p] do
  switch c
  case ACT1:
    return !ch.bank[b].open & ch.bank[b].wait = 0 & ch.all.act >= T_RRD
           & ch.all.ref >= T_RREFD;
  case REFPB:
    return !ch.bank[b].open & ch.bank[b].wait = 0 & ch.all.act >= T_RREFD
           & ch.all.ref >= T_RREFD;
  case PRE:
    return ch.bank[b].open & ch.bank[b].wait = 0;
  case RD:
    return ch.bank[b].open & ch.bank[b].wait = 0 & ch.all.rd >= T_CCD
           & ch.all.wr >= T_CCD & ch.all.wr >= T_WTR;
  case WR:
    return ch.bank[b].open & ch.bank[b].wait = 0 & ch.all.wr >= T_CCD
           & ch.all.rd >= T_CCD & ch.all.rd >= T_RTW;
  else
    return false;
  end;
  end;
end;


-- Rule 1: slots

function SlotsFree(c: Cmd): boolean;
var taken: boolean;
begin
  if IsColumn(c) then return HostColumnFree(0); end;
  taken := false;
  if SECOND_HALF_BYPASS then
    taken := exists q: Pc do second_half[q] end;
  end;
  if taken | !HostRowFree(0) then return false; end;
  if c = ACT1 then return HostRowFree(1); end;
  return true;
end;

function Legal(p: Pc; c: Cmd; b: Bank): boolean;
begin
  return SlotsFree(c) & EarlierAllows(p, c, b) & LaterHostAllows(p, c);
end;


-- Candidates and maintenance

function NextCmd(p: Pc; s: Slot): Cmd;
begin
  alias e: pc[p].window[s] do
  if !pc[p].bank[e.bank].open then return ACT1; end;
  if pc[p].bank[e.bank].row != e.row then return PRE; end;
  if e.write then return WR; end;
  return RD;
  end;
end;

function Pending(p: Pc): boolean;
begin
  return pc[p].owed | pc[p].task = WORKING;
end;

function Eligible(p: Pc; s: Slot): boolean;
begin
  alias ch: pc[p] do
  if !ch.window[s].valid then return false; end;
  if ch.task = WORKING then
    if ch.task_bank = ch.window[s].bank then return false; end;
  end;
  for o: Slot do
    if o < s then
      if ch.window[o].valid & ch.window[o].bank = ch.window[s].bank then return false; end;
    end;
  end;
  return true;
  end;
end;

function MaintenanceCmd(p: Pc): Cmd;
begin
  if pc[p].task != WORKING then return NONE; end;
  if pc[p].bank[pc[p].task_bank].open then return PRE; end;
  return REFPB;
end;

function TokenReady(p: Pc): boolean;
begin
  return TOKENS_ON = 0 | pc[p].token;
end;

-- request register input: the same-bank rules and the tFAW share only
function WantsToken(p: Pc): boolean;
var b: Bank;
begin
  if Pending(p) then return false; end;
  for s: Slot do
    if Eligible(p, s) then
      if NextCmd(p, s) = ACT1 then
        b := pc[p].window[s].bank;
        if pc[p].bank[b].wait = 0 & pc[p].faw >= T_FAW then return true; end;
      end;
    end;
  end;
  return false;
end;


-- Age guard

-- Rule 4 is not modelled, so it never exempts the oldest column.
function HeldBack(p: Pc; s: Slot): boolean;
begin
  if !AGE_GUARD | s = 0 then return false; end;
  if !Eligible(p, 0) then return false; end;
  return pc[p].age = AGE_LIMIT & IsColumn(NextCmd(p, 0)) & IsColumn(NextCmd(p, s));
end;


-- Environment guards

function HostOpOf(h: HostChoice): Cmd;
begin
  if h = 0 then return NONE; end;
  switch (h - 1) / HOST_PCS
  case 0: return ACT1;
  case 1: return REFPB;
  case 2: return RD;
  else return WR;
  end;
end;

function HostAllowed(h: HostChoice): boolean;
begin
  -- the second half of a host ACT follows its first half
  if HOST_ON = 1 & host[HORIZON].op = ACT1 then return h = 0; end;
  return true;
end;

function Filled(p: Pc): Fill;
var n: Fill;
begin
  n := 0;
  for s: Position do
    if pc[p].window[s].valid then n := n + 1; end;
  end;
  return n;
end;

-- Queue reads issued now land at the end of the next cycle. Entries that land
-- now are the reads of the last cycle and then the bypassed ones.
function RefillAllowed(p: Pc; reads: ReadChoice; first: EntryChoice;
                       second: YoungerEntryChoice): boolean;
var free: -2..CANDIDATES+WAITING; landing: Landing; bypass: -2..2;
begin
  if first = 0 & second != 0 then return false; end;
  landing := 0;
  if first != 0 then landing := landing + 1; end;
  if second != 0 then landing := landing + 1; end;
  bypass := landing - pc[p].reads;
  if bypass < 0 then return false; end;
  free := CANDIDATES + WAITING - Filled(p) - pc[p].reads;
  if reads > 0 then
    return bypass = 0 & reads <= free;
  end;
  return bypass <= free;
end;


-- Start

startstate
begin
  for p: Pc do
    for s: Position do
      pc[p].window[s].valid := false;
      undefine pc[p].window[s].bank;
      undefine pc[p].window[s].row;
      undefine pc[p].window[s].write;
    end;
    pc[p].reads := 0;
    undefine pc[p].age;
    undefine pc[p].wait;
    for b: Bank do
      pc[p].bank[b].open := false;
      undefine pc[p].bank[b].row;
      pc[p].bank[b].wait := 0;
    end;
    pc[p].all.act := DMAX;
    pc[p].all.ref := DMAX;
    pc[p].all.rd := DMAX;
    pc[p].all.wr := DMAX;
    pc[p].uop := pc[p].all;
    pc[p].faw := T_FAW;
    pc[p].request := false;
    pc[p].token := false;
    pc[p].owed := false;
    pc[p].task := IDLE;
    undefine pc[p].task_bank;
    pc[p].refresh_next := 0;
    pc[p].task_age := 0;
    second_half[p] := false;
  end;
  for k: Ahead do
    host[k].op := NONE;
    undefine host[k].pc;
  end;
  priority := 0;
  phase := 0;
  bucket := TOKENS;
  pointer := 0;
  window_acts := 0;
end;


-- One ck cycle

ruleset h: HostChoice; r0: ReadChoice; e0: EntryChoice; y0: YoungerEntryChoice;
        r1: SecondPcReadChoice; e1: SecondPcEntryChoice; y1: SecondPcYoungerEntryChoice;
        other: OtherChoice; owe0: OwedChoice; owe1: OwedChoice do
rule "cycle"
  HostAllowed(h) & RefillAllowed(0, r0, e0, y0) & RefillAllowed(1, r1, e1, y1)
  & (owe0 = 0 | !Pending(0)) & (owe1 = 0 | !Pending(1))
==>
var
  choice: array[Pc] of Cmd;
  choice_bank: array[Pc] of Bank;
  choice_slot: array[Pc] of 0..CANDIDATES;
  by_engine: array[Pc] of boolean;
  issued: array[Pc] of boolean;
  grant: array[Pc] of boolean;
  wants: array[Pc] of boolean;
  row_uses: 0..3;
  column_uses: 0..3;
  winner: Pc;
  loser: Pc;
  expire: boolean;
  bucket_now: 0..TOKENS;
  granted: boolean;
  start: 0..PCS;
  q: 0..PCS;
  c: Cmd;
  found: boolean;
  out: HostCmd;
  entries: array[0..1] of EntryChoice;
  value: 0..VALUES-1;
  rebuilt: array[Position] of Entry;
  kept: 0..CANDIDATES+WAITING+2;
  oldest_stays: boolean;
  newest: HostCmd;
begin
  out := host[0];

  -- choose per pseudo-channel, maintenance first, then the oldest eligible candidate
  -- that the age guard does not hold back
  for p: Pc do
    choice[p] := NONE;
    choice_slot[p] := CANDIDATES;
    by_engine[p] := false;
    undefine choice_bank[p];
    c := MaintenanceCmd(p);
    if c != NONE then
      if Legal(p, c, pc[p].task_bank) then
        choice[p] := c;
        choice_bank[p] := pc[p].task_bank;
        by_engine[p] := true;
      end;
    end;
    if choice[p] = NONE then
      found := false;
      for s: Slot do
        if !found & Eligible(p, s) & !HeldBack(p, s) then
          c := NextCmd(p, s);
          if Legal(p, c, pc[p].window[s].bank)
             & (c != ACT1 | (TokenReady(p) & !Pending(p) & pc[p].faw >= T_FAW)) then
            found := true;
            choice[p] := c;
            choice_bank[p] := pc[p].window[s].bank;
            choice_slot[p] := s;
          end;
        end;
      end;
    end;
  end;

  -- cover the events each configuration must reach
  cover "both pseudo-channels want one slot"
    SECOND_PC = 0 | (choice[0] != NONE & choice[1] != NONE & IsRow(choice[0]) = IsRow(choice[1]));
  cover "a host command inside the horizon holds back a candidate"
    HOST_ON = 0 | exists s: Slot do
      Eligible(0, s) & SlotsFree(NextCmd(0, s)) & EarlierAllows(0, NextCmd(0, s), pc[0].window[s].bank)
      & !LaterHostAllows(0, NextCmd(0, s))
    end;
  cover "a candidate waits behind an older one to its bank"
    exists s: Slot do pc[0].window[s].valid & !Eligible(0, s) end;
  cover "a maintenance command is chosen" MAINTENANCE_ON = 0 | by_engine[0] | by_engine[1];
  cover "an entry waits behind the candidates" pc[0].window[CANDIDATES].valid;
  cover "two entries land in one cycle" QUEUE_ON = 0 | y0 != 0;
  cover "queue reads fill the free space"
    QUEUE_ON = 0 | (pc[0].reads > 0 & Filled(0) + pc[0].reads = CANDIDATES + WAITING);
  cover "the oldest candidate reaches the age limit"
    BANKS = 1 | (pc[0].window[0].valid & pc[0].age = AGE_LIMIT);
  cover "the oldest column holds back a younger legal column"
    BANKS = 1 | exists s: Slot do
      Eligible(0, s) & HeldBack(0, s) & Legal(0, NextCmd(0, s), pc[0].window[s].bank)
    end;

  -- share the channel's slots between the two pseudo-channels
  for p: Pc do
    issued[p] := choice[p] != NONE;
  end;
  if choice[0] != NONE & choice[1] != NONE & IsRow(choice[0]) = IsRow(choice[1]) then
    if by_engine[0] != by_engine[1] then
      if by_engine[0] then winner := 0; else winner := 1; end;
    else
      winner := priority;
      priority := 1 - priority;
    end;
    loser := 1 - winner;
    issued[loser] := false;
  end;

  -- check the output slots of T and T+1
  row_uses := 0;
  column_uses := 0;
  if IsRow(out.op) then row_uses := row_uses + 1; end;
  if IsColumn(out.op) then column_uses := column_uses + 1; end;
  for p: Pc do
    if second_half[p] then row_uses := row_uses + 1; end;
    if issued[p] then
      if IsRow(choice[p]) then row_uses := row_uses + 1; end;
      if IsColumn(choice[p]) then column_uses := column_uses + 1; end;
      if choice[p] = ACT1 then
        assert "slot: a micro-op ACT second half meets a host row command"
          HostRowFree(1);
      end;
    end;
  end;
  assert "slot: two commands in one row slot" row_uses <= 1;
  assert "slot: two commands in one column slot" column_uses <= 1;

  -- check every rule from earlier micro-op commands to the host command leaving at T
  if out.op != NONE & out.op != ACT2 then
    alias u: pc[out.pc].uop do
    switch out.op
    case ACT1:
      assert "spacing: micro-op ACT to host ACT" u.act >= T_RRD;
      assert "spacing: micro-op REFPB to host ACT" u.ref >= T_RREFD;
    case REFPB:
      assert "spacing: micro-op ACT or REFPB to host REFPB"
        u.act >= T_RREFD & u.ref >= T_RREFD;
    case RD:
      assert "spacing: micro-op column to host RD"
        u.rd >= T_CCD & u.wr >= T_CCD & u.wr >= T_WTR;
    case WR:
      assert "spacing: micro-op column to host WR"
        u.wr >= T_CCD & u.rd >= T_CCD & u.rd >= T_RTW;
    else
    end;
    end;
  end;

  -- check per-bank order and the tFAW share
  for p: Pc do
    if issued[p] & !by_engine[p] then
      for o: Slot do
        if o < choice_slot[p] then
          assert "order: a micro-op overtakes an older one to its bank"
            !(pc[p].window[o].valid & pc[p].window[o].bank = choice_bank[p]);
        end;
      end;
      if choice[p] = ACT1 then
        assert "faw: micro-op ACT over its tFAW share" pc[p].faw >= T_FAW;
      end;
    end;
  end;

  -- count micro-op ACT first halves per budget window, phases 2 to PERIOD+1
  if TOKENS_ON = 1 then
    if (phase + 1) % PERIOD = 2 % PERIOD then window_acts := 0; end;
    for p: Pc do
      if issued[p] & choice[p] = ACT1 then
        assert "tokens: more micro-op ACTs in a budget period than TOKENS"
          window_acts < TOKENS;
        window_acts := window_acts + 1;
      end;
    end;
  end;

  -- bound maintenance tasks, which only the block's own commands delay while the host is idle
  if HOST_ON = 0 then
    for p: Pc do
      if pc[p].task = WORKING & !(issued[p] & by_engine[p] & choice[p] = REFPB) then
        assert "maintenance: a task is held back by the block's own commands"
          pc[p].task_age < MAINTENANCE_LIMIT;
      end;
    end;
  end;

  -- bound the time a candidate stays the oldest while the host is idle
  if BOUND_WAIT & HOST_ON = 0 then
    for p: Pc do
      if pc[p].window[0].valid & !(issued[p] & !by_engine[p] & choice_slot[p] = 0
                                   & IsColumn(choice[p])) then
        assert "wait: a candidate stays the oldest longer than WAIT_LIMIT cycles"
          pc[p].wait < WAIT_LIMIT;
      end;
    end;
  end;

  -- run the activate token loop
  expire := TOKENS_ON = 1 & phase = 0;
  bucket_now := bucket;
  if TOKENS_ON = 1 & phase = 0 & BUCKET_LOADED_IN_PHASE0 then bucket_now := TOKENS; end;
  for p: Pc do grant[p] := false; end;
  if TOKENS_ON = 1 & bucket_now > 0 then
    granted := false;
    start := pointer;
    for k: 0..PCS do
      q := (start + k) % (PCS + 1);
      if !granted then
        if q = PCS then
          if other = 1 then
            granted := true;
            pointer := 0;
          end;
        elsif pc[q].request then
          granted := true;
          grant[q] := true;
          pointer := (q + 1) % (PCS + 1);
        end;
      end;
    end;
    if granted then bucket_now := bucket_now - 1; end;
  end;
  cover "a token is granted" TOKENS_ON = 0 | grant[0] | grant[1];
  if TOKENS_ON = 1 then
    if phase = 0 & !BUCKET_LOADED_IN_PHASE0 then
      bucket := TOKENS;
    else
      bucket := bucket_now;
    end;
    phase := (phase + 1) % PERIOD;
  end;
  for p: Pc do
    wants[p] := WantsToken(p);
  end;

  -- take every command of output cycle T into bank state and spacing
  for p: Pc do
    alias ch: pc[p] do
    for b: Bank do
      if ch.bank[b].wait > 0 then ch.bank[b].wait := ch.bank[b].wait - 1; end;
    end;
    ch.all.act := Inc(ch.all.act);
    ch.all.ref := Inc(ch.all.ref);
    ch.all.rd := Inc(ch.all.rd);
    ch.all.wr := Inc(ch.all.wr);
    ch.uop.act := Inc(ch.uop.act);
    ch.uop.ref := Inc(ch.uop.ref);
    ch.uop.rd := Inc(ch.uop.rd);
    ch.uop.wr := Inc(ch.uop.wr);
    if ch.faw < T_FAW then ch.faw := ch.faw + 1; end;
    if out.op != NONE then
      if out.pc = p then
        switch out.op
        case ACT1: ch.all.act := 0;
        case ACT2: ch.all.act := 1;
        case REFPB: ch.all.ref := 1;
        case RD: ch.all.rd := 1;
        case WR: ch.all.wr := 1;
        else
        end;
      end;
    end;
    if second_half[p] then
      ch.all.act := 1;
      ch.uop.act := 1;
    end;
    if issued[p] then
      switch choice[p]
      case ACT1:
        ch.all.act := 0;
        ch.uop.act := 0;
        ch.faw := 1;
        ch.bank[choice_bank[p]].open := true;
        ch.bank[choice_bank[p]].row := ch.window[choice_slot[p]].row;
        ch.bank[choice_bank[p]].wait := T_RCD;
      case PRE:
        ch.bank[choice_bank[p]].open := false;
        undefine ch.bank[choice_bank[p]].row;
        ch.bank[choice_bank[p]].wait := T_RP - 1;
      case REFPB:
        ch.all.ref := 1;
        ch.uop.ref := 1;
        ch.bank[choice_bank[p]].wait := T_RFC - 1;
      case RD:
        ch.all.rd := 1;
        ch.uop.rd := 1;
      case WR:
        ch.all.wr := 1;
        ch.uop.wr := 1;
      else
      end;
    end;
    end;
  end;

  -- advance maintenance and take new owed refreshes
  for p: Pc do
    alias ch: pc[p] do
    if ch.task = WORKING then
      if issued[p] & by_engine[p] & choice[p] = REFPB then
        ch.task := IDLE;
        undefine ch.task_bank;
        ch.task_age := 0;
      elsif ch.task_age < MAINTENANCE_LIMIT then
        ch.task_age := ch.task_age + 1;
      end;
    elsif ch.owed then
      ch.owed := false;
      ch.task := WORKING;
      ch.task_bank := ch.refresh_next;
      ch.refresh_next := (ch.refresh_next + 1) % BANKS;
    end;
    end;
  end;
  if owe0 = 1 then pc[0].owed := true; end;
  if owe1 = 1 then pc[1].owed := true; end;

  -- register tokens and requests for the next cycle
  for p: Pc do
    alias ch: pc[p] do
    if TOKENS_ON = 1 then
      ch.request := !ch.token & !grant[p] & wants[p];
      ch.token := grant[p] | (ch.token & !(issued[p] & choice[p] = ACT1) & !expire);
    end;
    end;
  end;

  -- rebuild the window: staying candidates, waiting entries, queue reads, bypass
  for p: Pc do
    alias ch: pc[p] do
    if p = 0 then
      entries[0] := e0;
      entries[1] := y0;
    else
      entries[0] := e1;
      entries[1] := y1;
    end;
    oldest_stays := ch.window[0].valid;
    kept := 0;
    for s: Position do
      undefine rebuilt[s];
      rebuilt[s].valid := false;
    end;
    for s: Position do
      if ch.window[s].valid then
        if issued[p] & IsColumn(choice[p]) & !by_engine[p] & choice_slot[p] = s then
          if s = 0 then oldest_stays := false; end;
        else
          rebuilt[kept] := ch.window[s];
          kept := kept + 1;
        end;
      end;
    end;
    for k: 0..1 do
      if entries[k] != 0 then
        assert "window: an entry lands in a full window" kept < CANDIDATES + WAITING;
        value := entries[k] - 1;
        rebuilt[kept].valid := true;
        rebuilt[kept].bank := value % BANKS;
        rebuilt[kept].row := (value / BANKS) % ROWS;
        rebuilt[kept].write := value / (BANKS * ROWS) = 1;
        kept := kept + 1;
      end;
    end;
    ch.window := rebuilt;
    if p = 0 then ch.reads := r0; else ch.reads := r1; end;

    -- age the oldest candidate, which is new when the previous one left
    if !ch.window[0].valid then
      undefine ch.age;
      undefine ch.wait;
    elsif oldest_stays then
      -- With one bank no younger candidate is eligible and the age changes
      -- nothing, so one-bank runs hold it at 0 to keep the state space small.
      if ch.age < AGE_LIMIT & (BANKS > 1 | BOUND_WAIT) then ch.age := ch.age + 1; end;
      if BOUND_WAIT & ch.wait < WAIT_LIMIT then ch.wait := ch.wait + 1; end;
    else
      ch.age := 0;
      ch.wait := 0;
    end;
    end;
  end;

  -- send the second half next cycle
  for p: Pc do
    second_half[p] := issued[p] & choice[p] = ACT1;
  end;

  -- move the host window one cycle closer
  newest := host[HORIZON];
  for k: Ahead do
    if k < HORIZON then host[k] := host[k + 1]; end;
  end;
  if newest.op = ACT1 then
    host[HORIZON].op := ACT2;
  elsif h = 0 then
    host[HORIZON].op := NONE;
    undefine host[HORIZON].pc;
  else
    host[HORIZON].op := HostOpOf(h);
    host[HORIZON].pc := (h - 1) % HOST_PCS;
  end;
end;
end;


-- Window fill

invariant "window: more entries and queue reads than the window holds"
  forall p: Pc do
    Filled(p) + pc[p].reads <= CANDIDATES + WAITING
  end;
