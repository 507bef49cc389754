const
  DEVICES: 2;
  EVENTS: 2;
  ENTRIES: 2;
  DT_WAYS: 1;
  TC_WAYS: 2;
  FILL_SLOTS: 2;

  -- plan rules, each switched off by one variant
  DROP_STALE_FILLS: true;
  MATCH_BEFORE_VICTIM: true;
  ACK_AFTER_WAIT_MASK: true;
  NO_WAIT_ON_STALE_WALK: true;
  REPLAY_FROM_TRACKER: true;
  STALE_CHECK_AT_ACCEPTANCE: true;
  ITE_DONE_AFTER_OWN_DT_FILL: true;
  JOIN_CHECKED_AT_ACT: true;
  SWEEP_ON_FAILED_READ: true;

type
  Device: scalarset(DEVICES);
  Event: scalarset(EVENTS);
  Tag: scalarset(ENTRIES);
  DtWay: 0..DT_WAYS-1;
  TcWay: 0..TC_WAYS-1;
  FillSlot: 0..FILL_SLOTS-1;

  -- age of a copy of a table entry: OLD once software rewrote the entry in
  -- memory, DOOMED once an invalidation covering it was written
  Age: enum { FRESH, OLD, DOOMED };

  EntryState: enum { E_FREE, E_PARKED, E_RESULT, E_PIPE };
  -- W_ISSUE_READ is an ITE-read step that has read the other walks and not yet
  -- acted, W_FILL_TC a walk whose translation fill is queued
  WalkState: enum { W_IDLE, W_QUEUED_DT, W_QUEUED_TC, W_WAIT_DT, W_WAIT_TC,
                    W_AXI_DT, W_AXI_TC, W_ISSUE_READ, W_DT_DONE,
                    W_ITE_DONE, W_ITE_JOINED, W_FILL_TC, W_REPORT };
  AxiState: enum { AXI_IDLE, AXI_REQUEST, AXI_DATA };
  CommandKind: enum { INV_EVENT, INV_DEVICE, INV_ALL, SYNC };
  CommandPhase: enum { C_IDLE, C_ISSUED, C_READ, C_WAIT };

  Entry: record
    state: EntryState;
    device: Device;
    event: Event;
    stale: boolean;
    dt_age: Age;
    ite_age: Age;
  end;

  Walk: record
    state: WalkState;
    wait_on: Tag;
    ok: boolean;
    match: array [Tag] of boolean;
  end;

  DtFill: record
    valid: boolean;
    tag: Tag;
    device: Device;
    age: Age;
  end;

  TcFill: record
    valid: boolean;
    tag: Tag;
    device: Device;
    event: Event;
    age: Age;
  end;

  DtCacheWay: record
    valid: boolean;
    device: Device;
    age: Age;
  end;

  TcCacheWay: record
    valid: boolean;
    device: Device;
    event: Event;
    age: Age;
  end;

  Command: record
    phase: CommandPhase;
    kind: CommandKind;
    device: Device;
    event: Event;
    mask: array [Tag] of boolean;
  end;

var
  device_table: array [Device] of boolean;

  dtc: array [DtWay] of DtCacheWay;
  tc: array [TcWay] of TcCacheWay;
  dt_fills: array [FillSlot] of DtFill;
  tc_fills: array [FillSlot] of TcFill;

  entry: array [Tag] of Entry;
  walk: array [Tag] of Walk;

  -- messages between units, one slot per tag
  axi: array [Tag] of AxiState;
  axi_valid: array [Tag] of boolean;
  axi_age: array [Tag] of Age;
  walk_result: array [Tag] of boolean;
  bank_set: array [Tag] of boolean;
  command_read: boolean;

  command: Command;

  -- no new messages or software writes once set
  drain: boolean;

function doom(a: Age): Age;
begin
  if a = OLD then return DOOMED; else return a; endif;
end;

function age_out(a: Age): Age;
begin
  if a = FRESH then return OLD; else return a; endif;
end;

function covers_entry(t: Tag): boolean;
begin
  switch command.kind
  case INV_EVENT:
    return entry[t].device = command.device & entry[t].event = command.event;
  case INV_DEVICE:
    return entry[t].device = command.device;
  else
    return true;
  end;
end;

procedure clear_walk(t: Tag);
begin
  walk[t].state := W_IDLE;
  undefine walk[t].wait_on;
  undefine walk[t].ok;
  undefine walk[t].match;
end;

-- fill queues

function dt_fill_queued(t: Tag): boolean;
begin
  for s: FillSlot do
    if dt_fills[s].valid then
      if dt_fills[s].tag = t then return true; endif;
    endif;
  end;
  return false;
end;

procedure clear_dt_fill(s: FillSlot);
begin
  dt_fills[s].valid := false;
  undefine dt_fills[s].tag;
  undefine dt_fills[s].device;
  undefine dt_fills[s].age;
end;

procedure clear_tc_fill(s: FillSlot);
begin
  tc_fills[s].valid := false;
  undefine tc_fills[s].tag;
  undefine tc_fills[s].device;
  undefine tc_fills[s].event;
  undefine tc_fills[s].age;
end;

procedure push_dt_fill(t: Tag);
var placed: boolean;
begin
  placed := false;
  for s: FillSlot do
    if !placed & !dt_fills[s].valid then
      placed := true;
      dt_fills[s].valid := true;
      dt_fills[s].tag := t;
      dt_fills[s].device := entry[t].device;
      dt_fills[s].age := entry[t].dt_age;
    endif;
  end;
  if !placed then error "device-table fill queue overrun"; endif;
end;

procedure push_tc_fill(t: Tag);
var placed: boolean;
begin
  placed := false;
  for s: FillSlot do
    if !placed & !tc_fills[s].valid then
      placed := true;
      tc_fills[s].valid := true;
      tc_fills[s].tag := t;
      tc_fills[s].device := entry[t].device;
      tc_fills[s].event := entry[t].event;
      tc_fills[s].age := entry[t].ite_age;
    endif;
  end;
  if !placed then error "translation fill queue overrun"; endif;
end;

procedure pop_dt_fill();
begin
  for s: FillSlot do
    if s < FILL_SLOTS - 1 then dt_fills[s] := dt_fills[s + 1]; endif;
  end;
  clear_dt_fill(FILL_SLOTS - 1);
end;

procedure pop_tc_fill();
begin
  for s: FillSlot do
    if s < FILL_SLOTS - 1 then tc_fills[s] := tc_fills[s + 1]; endif;
  end;
  clear_tc_fill(FILL_SLOTS - 1);
end;

-- the tracker clears a stale flag only when it allocates the entry again, so a
-- fill still queued for a freed entry reads the flag of the old walk
procedure free_entry(t: Tag);
begin
  entry[t].state := E_FREE;
  undefine entry[t].device;
  undefine entry[t].event;
  if !dt_fill_queued(t) then undefine entry[t].stale; endif;
  undefine entry[t].dt_age;
  undefine entry[t].ite_age;
  command.mask[t] := false;
  clear_walk(t);
end;

procedure clear_dtc_way(w: DtWay);
begin
  dtc[w].valid := false;
  undefine dtc[w].device;
  undefine dtc[w].age;
end;

procedure clear_tc_way(w: TcWay);
begin
  tc[w].valid := false;
  undefine tc[w].device;
  undefine tc[w].event;
  undefine tc[w].age;
end;

-- fills overwrite the matching way, else an invalid way, else the victim
procedure fill_dtc(d: Device; a: Age; victim: DtWay);
var way: DtWay; found: boolean;
begin
  assert !(command.phase != C_ISSUED & a = DOOMED) "stale device-table fill after its invalidation";
  found := false;
  for w: DtWay do
    if MATCH_BEFORE_VICTIM & !found & dtc[w].valid then
      if dtc[w].device = d then way := w; found := true; endif;
    endif;
  end;
  for w: DtWay do
    if !found & !dtc[w].valid then way := w; found := true; endif;
  end;
  if !found then
    way := victim;
  endif;
  dtc[way].valid := true;
  dtc[way].device := d;
  dtc[way].age := a;
end;

procedure fill_tc(d: Device; e: Event; a: Age; victim: TcWay);
var way: TcWay; found: boolean;
begin
  assert !(command.phase != C_ISSUED & a = DOOMED) "stale translation fill after its invalidation";
  found := false;
  for w: TcWay do
    if MATCH_BEFORE_VICTIM & !found & tc[w].valid then
      if tc[w].device = d & tc[w].event = e then way := w; found := true; endif;
    endif;
  end;
  for w: TcWay do
    if !found & !tc[w].valid then way := w; found := true; endif;
  end;
  if !found then
    way := victim;
  endif;
  tc[way].valid := true;
  tc[way].device := d;
  tc[way].event := e;
  tc[way].age := a;
end;

procedure look_up(t: Tag);
var d: Device; e: Event; dt_hit: boolean; tc_hit: boolean;
begin
  d := entry[t].device;
  e := entry[t].event;
  dt_hit := false;
  tc_hit := false;
  for w: DtWay do
    if dtc[w].valid then
      if dtc[w].device = d then
        dt_hit := true;
        entry[t].dt_age := dtc[w].age;
      endif;
    endif;
  end;
  if dt_hit then
    for w: TcWay do
      if tc[w].valid then
        if tc[w].device = d & tc[w].event = e then
          tc_hit := true;
          entry[t].ite_age := tc[w].age;
        endif;
      endif;
    end;
  endif;
  if tc_hit then
    entry[t].state := E_PIPE;
    bank_set[t] := true;
  elsif dt_hit then
    entry[t].state := E_PARKED;
    walk[t].state := W_QUEUED_TC;
  else
    entry[t].state := E_PARKED;
    walk[t].state := W_QUEUED_DT;
  endif;
end;

function walk_in_flight(t: Tag; o: Tag; s: WalkState): boolean;
begin
  if o = t then return false; endif;
  if entry[o].state != E_PARKED | walk[o].state != s then return false; endif;
  return !NO_WAIT_ON_STALE_WALK | !entry[o].stale;
end;

function same_ite(t: Tag; o: Tag): boolean;
begin
  return entry[o].device = entry[t].device & entry[o].event = entry[t].event;
end;

-- read and act are one cycle apart in the walker, too short to free and reuse
-- an entry, so the act compares the ITE again where the model lets more happen
procedure issue_or_join(t: Tag);
var waiting: boolean;
begin
  waiting := false;
  for o: Tag do
    if !waiting & walk[t].match[o] & entry[o].state != E_FREE then
      if same_ite(t, o) & (!JOIN_CHECKED_AT_ACT | walk_in_flight(t, o, W_AXI_TC)) then
        walk[t].state := W_WAIT_TC;
        walk[t].wait_on := o;
        waiting := true;
      endif;
    endif;
  end;
  undefine walk[t].match;
  if !waiting then
    walk[t].state := W_AXI_TC;
    axi[t] := AXI_REQUEST;
    -- forward to the step behind, which read the walks before this issue
    for o: Tag do
      if walk[o].state = W_ISSUE_READ then
        if same_ite(o, t) then walk[o].match[t] := true; endif;
      endif;
    end;
  endif;
end;

-- the step pipeline reads the other walks one cycle before it acts, and the
-- model keeps that gap open only when the read found a walk to join
procedure start_ite_read(t: Tag);
begin
  walk[t].state := W_ISSUE_READ;
  for o: Tag do
    walk[t].match[o] := false;
    if walk_in_flight(t, o, W_AXI_TC) then
      walk[t].match[o] := same_ite(t, o);
    endif;
  end;
  if !exists o: Tag do walk[t].match[o] end then issue_or_join(t); endif;
end;

procedure report(t: Tag; ok: boolean);
begin
  walk[t].state := W_REPORT;
  walk[t].ok := ok;
  walk_result[t] := true;
end;

function wants_dt_fill(t: Tag): boolean;
begin
  return !DROP_STALE_FILLS | !entry[t].stale;
end;

function wants_tc_fill(t: Tag): boolean;
begin
  return walk[t].state = W_ITE_DONE & (!DROP_STALE_FILLS | !entry[t].stale);
end;

function dt_step_ready(t: Tag): boolean;
begin
  return !wants_dt_fill(t) | !dt_fills[FILL_SLOTS - 1].valid;
end;

-- the result frees the entry, so it must not pass the walk's own device-table fill
function ite_step_ready(t: Tag): boolean;
begin
  return (!ITE_DONE_AFTER_OWN_DT_FILL | !dt_fill_queued(t))
         & (!wants_tc_fill(t) | !tc_fills[FILL_SLOTS - 1].valid);
end;

procedure dt_step(t: Tag);
begin
  if wants_dt_fill(t) then push_dt_fill(t); endif;
  start_ite_read(t);
end;

procedure ite_step(t: Tag);
begin
  if wants_tc_fill(t) then
    push_tc_fill(t);
    walk[t].state := W_FILL_TC;
  else
    report(t, true);
  endif;
end;

-- table data reaches a walk, from its own read or from one it waited on
procedure take_dt_data(t: Tag; valid: boolean; a: Age; owner: boolean);
begin
  undefine walk[t].wait_on;
  if !valid then
    report(t, false);
  else
    entry[t].dt_age := a;
    if owner then
      walk[t].state := W_DT_DONE;
      if dt_step_ready(t) then dt_step(t); endif;
    else
      start_ite_read(t);
    endif;
  endif;
end;

procedure take_ite_data(t: Tag; a: Age; owner: boolean);
begin
  undefine walk[t].wait_on;
  entry[t].ite_age := a;
  if owner then
    walk[t].state := W_ITE_DONE;
  else
    walk[t].state := W_ITE_JOINED;
  endif;
  if ite_step_ready(t) then ite_step(t); endif;
end;

procedure invalidate_caches();
begin
  switch command.kind
  case INV_DEVICE:
    for w: DtWay do
      if dtc[w].valid then
        if dtc[w].device = command.device then clear_dtc_way(w); endif;
      endif;
    end;
    for w: TcWay do
      if tc[w].valid then
        if tc[w].device = command.device then clear_tc_way(w); endif;
      endif;
    end;
  case INV_ALL:
    for w: DtWay do clear_dtc_way(w); end;
    for w: TcWay do clear_tc_way(w); end;
  case INV_EVENT:
    for w: TcWay do
      if tc[w].valid then
        if tc[w].device = command.device & tc[w].event = command.event then
          clear_tc_way(w);
        endif;
      endif;
    end;
  else
  end;
end;

-- software sees its command through before relying on it, so every copy it
-- had replaced in memory beforehand is marked doomed at the write
procedure issue(kind: CommandKind);
begin
  command.phase := C_ISSUED;
  command.kind := kind;
  for w: DtWay do
    if dtc[w].valid then
      if kind = INV_ALL | (kind = INV_DEVICE & dtc[w].device = command.device) then
        dtc[w].age := doom(dtc[w].age);
      endif;
    endif;
  end;
  for w: TcWay do
    if tc[w].valid then
      if kind = INV_ALL | (kind = INV_DEVICE & tc[w].device = command.device)
         | (kind = INV_EVENT & tc[w].device = command.device & tc[w].event = command.event) then
        tc[w].age := doom(tc[w].age);
      endif;
    endif;
  end;
  for s: FillSlot do
    if dt_fills[s].valid then
      if kind = INV_ALL | (kind = INV_DEVICE & dt_fills[s].device = command.device) then
        dt_fills[s].age := doom(dt_fills[s].age);
      endif;
    endif;
    if tc_fills[s].valid then
      if kind = INV_ALL | (kind = INV_DEVICE & tc_fills[s].device = command.device)
         | (kind = INV_EVENT & tc_fills[s].device = command.device & tc_fills[s].event = command.event) then
        tc_fills[s].age := doom(tc_fills[s].age);
      endif;
    endif;
  end;
  for t: Tag do
    if entry[t].state != E_FREE then
      if kind != SYNC & covers_entry(t) then
        if kind != INV_EVENT & !isundefined(entry[t].dt_age) then
          entry[t].dt_age := doom(entry[t].dt_age);
        endif;
        if !isundefined(entry[t].ite_age) then
          entry[t].ite_age := doom(entry[t].ite_age);
        endif;
        if !isundefined(axi_age[t]) then
          if walk[t].state = W_AXI_TC | kind != INV_EVENT then
            axi_age[t] := doom(axi_age[t]);
          endif;
        endif;
      endif;
    endif;
  end;
end;

-- software

ruleset d: Device; valid: boolean do
  rule "software rewrites a device-table entry and issues INV_DEVICE"
    !drain & command.phase = C_IDLE
  ==>
    device_table[d] := valid;
    for w: DtWay do
      if dtc[w].valid then
        if dtc[w].device = d then dtc[w].age := age_out(dtc[w].age); endif;
      endif;
    end;
    for s: FillSlot do
      if dt_fills[s].valid then
        if dt_fills[s].device = d then dt_fills[s].age := age_out(dt_fills[s].age); endif;
      endif;
    end;
    for t: Tag do
      if entry[t].state != E_FREE then
        if entry[t].device = d & !isundefined(entry[t].dt_age) then
          entry[t].dt_age := age_out(entry[t].dt_age);
        endif;
        if entry[t].device = d & walk[t].state = W_AXI_DT & axi[t] = AXI_DATA & axi_valid[t] then
          axi_age[t] := age_out(axi_age[t]);
        endif;
      endif;
    end;
    command.device := d;
    issue(INV_DEVICE);
  end;
end;

ruleset d: Device; e: Event do
  rule "software rewrites an ITE"
    !drain
  ==>
    for w: TcWay do
      if tc[w].valid then
        if tc[w].device = d & tc[w].event = e then tc[w].age := age_out(tc[w].age); endif;
      endif;
    end;
    for s: FillSlot do
      if tc_fills[s].valid then
        if tc_fills[s].device = d & tc_fills[s].event = e then
          tc_fills[s].age := age_out(tc_fills[s].age);
        endif;
      endif;
    end;
    for t: Tag do
      if entry[t].state != E_FREE then
        if entry[t].device = d & entry[t].event = e & !isundefined(entry[t].ite_age) then
          entry[t].ite_age := age_out(entry[t].ite_age);
        endif;
        if entry[t].device = d & entry[t].event = e & walk[t].state = W_AXI_TC & axi[t] = AXI_DATA then
          axi_age[t] := age_out(axi_age[t]);
        endif;
      endif;
    end;
  end;
end;

ruleset d: Device; e: Event do
  rule "software writes INV_EVENT"
    !drain & command.phase = C_IDLE
  ==>
    command.device := d;
    command.event := e;
    issue(INV_EVENT);
  end;
end;

ruleset d: Device do
  rule "software writes INV_DEVICE"
    !drain & command.phase = C_IDLE
  ==>
    command.device := d;
    issue(INV_DEVICE);
  end;
end;

rule "software writes INV_ALL"
  !drain & command.phase = C_IDLE
==>
  issue(INV_ALL);
end;

rule "software writes SYNC"
  !drain & command.phase = C_IDLE
==>
  issue(SYNC);
end;

-- traffic is stopped only with no command waiting to enter, no command read
-- data, empty fill queues and no walk result or landing on its way, to keep the
-- liveness pass short; every state gets there by those steps alone
rule "traffic stops"
  !drain & command.phase != C_ISSUED & !command_read
  & !dt_fills[0].valid & !tc_fills[0].valid
  & forall t: Tag do !walk_result[t] & !bank_set[t] end
==>
  drain := true;
end;

-- lookup pipeline

ruleset t: Tag; d: Device; e: Event do
  rule "queue read of a message"
    !drain & entry[t].state = E_FREE & command.phase != C_READ
  ==>
    entry[t].device := d;
    entry[t].event := e;
    entry[t].stale := false;
    look_up(t);
  end;
end;

rule "command enters the pipeline"
  command.phase = C_ISSUED
==>
  var hit: boolean;
begin
  for t: Tag do
    command.mask[t] := entry[t].state != E_FREE;
    if command.mask[t] then
      command.mask[t] := covers_entry(t);
    endif;
    if command.mask[t] then entry[t].stale := true; endif;
  end;
  hit := false;
  if command.kind = INV_EVENT then
    for w: DtWay do
      if dtc[w].valid then
        if dtc[w].device = command.device then hit := true; endif;
      endif;
    end;
  endif;
  if command.kind = INV_EVENT & !hit then
    command.phase := C_READ;
    command_read := true;
  else
    invalidate_caches();
    command.phase := C_WAIT;
  endif;
end;

-- a read that fails leaves no ITE address, so every translation way is cleared
ruleset failed: boolean do
  rule "command device-table read returns"
    command_read
  ==>
    command_read := false;
    if command.phase != C_READ then error "unexpected command read data"; endif;
    if failed then
      if SWEEP_ON_FAILED_READ then
        for w: TcWay do clear_tc_way(w); end;
      endif;
    elsif device_table[command.device] then
      invalidate_caches();
    endif;
    command.phase := C_WAIT;
  end;
end;

rule "command acknowledged"
  command.phase = C_WAIT & (!ACK_AFTER_WAIT_MASK | forall t: Tag do !command.mask[t] end)
==>
  for t: Tag do
    if entry[t].state != E_FREE then
      assert isundefined(entry[t].dt_age) | entry[t].dt_age != DOOMED
        "acknowledge while a translation holds an invalidated device-table entry";
      assert isundefined(entry[t].ite_age) | entry[t].ite_age != DOOMED
        "acknowledge while a translation holds an invalidated ITE";
      assert isundefined(axi_age[t]) | axi_age[t] != DOOMED
        "acknowledge while a read returns an invalidated table entry";
    endif;
  end;
  for w: DtWay do
    assert !dtc[w].valid | dtc[w].age != DOOMED "acknowledge with an invalidated device-table way";
  end;
  for w: TcWay do
    assert !tc[w].valid | tc[w].age != DOOMED "acknowledge with an invalidated translation way";
  end;
  for s: FillSlot do
    assert !dt_fills[s].valid | dt_fills[s].age != DOOMED
      "acknowledge with an invalidated device-table fill queued";
    assert !tc_fills[s].valid | tc_fills[s].age != DOOMED
      "acknowledge with an invalidated translation fill queued";
  end;
  command.phase := C_IDLE;
  undefine command.kind;
  undefine command.device;
  undefine command.event;
end;

-- walker

ruleset t: Tag do
  rule "walker takes a parked device-table miss"
    walk[t].state = W_QUEUED_DT
  ==>
    var waiting: boolean;
  begin
    waiting := false;
    for o: Tag do
      if !waiting & walk_in_flight(t, o, W_AXI_DT) then
        if entry[o].device = entry[t].device then
          walk[t].state := W_WAIT_DT;
          walk[t].wait_on := o;
          waiting := true;
        endif;
      endif;
    end;
    if !waiting then
      walk[t].state := W_AXI_DT;
      axi[t] := AXI_REQUEST;
    endif;
  end;

  rule "walker takes a parked translation miss"
    walk[t].state = W_QUEUED_TC
  ==>
    start_ite_read(t);
  end;

  rule "step pipeline issues or joins an ITE read"
    walk[t].state = W_ISSUE_READ
  ==>
    issue_or_join(t);
  end;

  -- a beat step that had to wait is taken again later
  rule "device-table beat step"
    walk[t].state = W_DT_DONE & dt_step_ready(t)
  ==>
    dt_step(t);
  end;

  rule "ITE beat step"
    (walk[t].state = W_ITE_DONE | walk[t].state = W_ITE_JOINED) & ite_step_ready(t)
  ==>
    ite_step(t);
  end;

  -- memory is read at some time between the address and the data beat
  rule "memory serves a read"
    axi[t] = AXI_REQUEST
  ==>
    axi[t] := AXI_DATA;
    if walk[t].state = W_AXI_DT then
      axi_valid[t] := device_table[entry[t].device];
    else
      axi_valid[t] := true;
    endif;
    if axi_valid[t] then axi_age[t] := FRESH; endif;
  end;

  rule "axi read data"
    axi[t] = AXI_DATA
  ==>
    var valid: boolean; a: Age;
  begin
    valid := axi_valid[t];
    if valid then a := axi_age[t]; else a := FRESH; endif;
    axi[t] := AXI_IDLE;
    undefine axi_valid[t];
    undefine axi_age[t];
    switch walk[t].state
    case W_AXI_DT:
      for o: Tag do
        if walk[o].state = W_WAIT_DT then
          if walk[o].wait_on = t then take_dt_data(o, valid, a, false); endif;
        endif;
      end;
      take_dt_data(t, valid, a, true);
    case W_AXI_TC:
      for o: Tag do
        if walk[o].state = W_WAIT_TC then
          if walk[o].wait_on = t then take_ite_data(o, a, false); endif;
        endif;
      end;
      take_ite_data(t, a, true);
    else
      error "unexpected axi read data";
    end;
  end;

end;

-- the head of a queue is taken or dropped on the stale flag of its entry as it
-- stands in the cycle of acceptance; any victim, so no replacement policy is assumed
function head_stale(t: Tag): boolean;
begin
  if !STALE_CHECK_AT_ACCEPTANCE | !DROP_STALE_FILLS then return false; endif;
  if isundefined(entry[t].stale) then error "fill for an entry without a walk"; endif;
  return entry[t].stale;
end;

ruleset victim: DtWay do
  rule "device-table fill leaves its queue"
    dt_fills[0].valid & command.phase != C_READ
  ==>
    var t: Tag;
  begin
    t := dt_fills[0].tag;
    if !head_stale(t) then fill_dtc(dt_fills[0].device, dt_fills[0].age, victim); endif;
    pop_dt_fill();
    if entry[t].state = E_FREE & !dt_fill_queued(t) then undefine entry[t].stale; endif;
  end;
end;

ruleset victim: TcWay do
  rule "translation fill leaves its queue"
    tc_fills[0].valid & command.phase != C_READ
  ==>
    var t: Tag;
  begin
    t := tc_fills[0].tag;
    if entry[t].state != E_PARKED | walk[t].state != W_FILL_TC then
      error "fill result for an entry that is not waiting on its fill";
    endif;
    if !head_stale(t) then
      fill_tc(tc_fills[0].device, tc_fills[0].event, tc_fills[0].age, victim);
    endif;
    pop_tc_fill();
    report(t, true);
  end;
end;

-- tracker

ruleset t: Tag do
  rule "walk result reaches the tracker"
    walk_result[t]
  ==>
    walk_result[t] := false;
    if entry[t].state != E_PARKED | walk[t].state != W_REPORT then
      error "unexpected walk result";
    endif;
    if walk[t].ok then
      entry[t].state := E_RESULT;
      clear_walk(t);
    else
      free_entry(t);
    endif;
  end;

  rule "replay accepted at the collection stage"
    entry[t].state = E_RESULT
  ==>
    if REPLAY_FROM_TRACKER then
      entry[t].state := E_PIPE;
      bank_set[t] := true;
    else
      undefine entry[t].dt_age;
      undefine entry[t].ite_age;
      look_up(t);
    endif;
  end;

  rule "pending bit written"
    bank_set[t]
  ==>
    bank_set[t] := false;
    if entry[t].state != E_PIPE then error "unexpected landing"; endif;
    free_entry(t);
  end;

  rule "invalid collection drops the translation"
    bank_set[t]
  ==>
    bank_set[t] := false;
    if entry[t].state != E_PIPE then error "unexpected drop"; endif;
    free_entry(t);
  end;
end;

startstate
begin
  for d: Device do
    device_table[d] := true;
  end;
  for w: DtWay do clear_dtc_way(w); end;
  for w: TcWay do clear_tc_way(w); end;
  for s: FillSlot do
    clear_dt_fill(s);
    clear_tc_fill(s);
  end;
  for t: Tag do
    axi[t] := AXI_IDLE;
    undefine axi_valid[t];
    undefine axi_age[t];
    walk_result[t] := false;
    bank_set[t] := false;
    command.mask[t] := false;
    free_entry(t);
  end;
  command_read := false;
  command.phase := C_IDLE;
  undefine command.kind;
  undefine command.device;
  undefine command.event;
  drain := false;
end;

-- properties

invariant "one valid device-table way per device"
  forall i: DtWay do forall j: DtWay do
    (i != j & dtc[i].valid & dtc[j].valid) -> dtc[i].device != dtc[j].device
  end end;

invariant "one valid translation way per ITE"
  forall i: TcWay do forall j: TcWay do
    (i != j & tc[i].valid & tc[j].valid)
      -> (tc[i].device != tc[j].device | tc[i].event != tc[j].event)
  end end;

invariant "wait mask only holds busy entries"
  forall t: Tag do command.mask[t] -> entry[t].state != E_FREE end;

liveness "every translation lands or is dropped and every command is acknowledged"
  drain -> (command.phase = C_IDLE & forall t: Tag do entry[t].state = E_FREE end);
