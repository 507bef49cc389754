const
  ENTRIES: 2;
  DEVICES: 2;
  DT_WAYS: 2;
  MISS_SLOTS: 1;
  PORT_OPS: 2;
  MEMORY_WRITES: 1;
  COMMANDS: 1;
  MESSAGES: 3;

  -- fixes, each switched off by one variant
  SET_UPDATE_UNSPLIT: true;
  QUEUE_HELD_FOR_COMMAND: true;

type
  -- every device sits in the one device-table set, and the ITE of device d
  -- in translation set d (one way), so the sweep visits the sets in order
  Device: 0..DEVICES-1;
  Tag: 0..ENTRIES-1;
  DtWay: 0..DT_WAYS-1;
  PortOp: 0..PORT_OPS-1;
  Stage: 2..9;
  Ahead: 0..3;

  Age: enum { FRESH, OLD, DOOMED };

  EntryState: enum { E_FREE, E_LOOKUP, E_PARKED, E_RESULT, E_LANDING };
  WalkState: enum { W_IDLE, W_QUEUED_DT, W_QUEUED_TC, W_AXI_DT, W_AXI_TC,
                    W_FILL_DT, W_FILL_TC, W_REPORT };
  AxiState: enum { AXI_IDLE, AXI_REQUEST };
  CommandKind: enum { INV_EVENT, INV_DEVICE, INV_ALL, SYNC };
  CommandPhase: enum { C_IDLE, C_ISSUED, C_WRITES, C_WAIT };
  DtOpKind: enum { DT_FILL, DT_INVALIDATE, DT_CLEAR, DT_LOOKUP };
  TcOpKind: enum { TC_FILL, TC_INVALIDATE, TC_CLEAR };

  Entry: record
    state: EntryState;
    device: Device;
    stale: boolean;
    reserved: boolean;
    dt_hit: boolean;
    tc_hit: boolean;
    dt_age: Age;
    ite_age: Age;
  end;

  DtCacheWay: record
    valid: boolean;
    device: Device;
    age: Age;
  end;

  TcCacheWay: record
    valid: boolean;
    age: Age;
  end;

  -- read_in and write_in count the edges to the port access, 0 when none is left
  DtOperation: record
    active: boolean;
    kind: DtOpKind;
    read_in: Ahead;
    write_in: Ahead;
    device: Device;
    age: Age;
    copy: array [DtWay] of DtCacheWay;
  end;

  TcOperation: record
    active: boolean;
    kind: TcOpKind;
    set: Device;
    match: boolean;
    read_in: Ahead;
    write_in: Ahead;
    age: Age;
    copy: TcCacheWay;
  end;

  Slot: record
    valid: boolean;
    tag: Tag;
  end;

  Command: record
    phase: CommandPhase;
    kind: CommandKind;
    device: Device;
    step: 0..3;
    dt_hit: boolean;
    dt_written: boolean;
    tc_written: array [Device] of boolean;
    mask: array [Tag] of boolean;
  end;

var
  device_table: array [Device] of boolean;

  dtc: array [DtWay] of DtCacheWay;
  tc: array [Device] of TcCacheWay;
  dt_op: array [PortOp] of DtOperation;
  tc_op: array [PortOp] of TcOperation;

  pipe: array [Stage] of Slot;
  entry: array [Tag] of Entry;
  walk: array [Tag] of WalkState;
  walk_ok: array [Tag] of boolean;

  axi: array [Tag] of AxiState;
  command_axi: AxiState;

  command: Command;
  drain: boolean;
  memory_writes: 0..MEMORY_WRITES;
  commands: 0..COMMANDS;
  messages: 0..MESSAGES;

  -- software writes INV_DEVICE or INV_ALL after changing a device-table entry
  -- and before relying on INV_EVENT for that device
  device_changed: array [Device] of boolean;

function doom(a: Age): Age;
begin
  if a = OLD then return DOOMED; else return a; endif;
end;

function age_out(a: Age): Age;
begin
  if a = FRESH then return OLD; else return a; endif;
end;

-- port reservations; a lookup may read in the gap of a set update, but no other
-- update may touch the set there when updates are unsplit

function dt_access(p: PortOp; k: Ahead; update: boolean): boolean;
begin
  if dt_op[p].read_in = k | dt_op[p].write_in = k then return true; endif;
  return update & SET_UPDATE_UNSPLIT & dt_op[p].kind != DT_LOOKUP & k < dt_op[p].write_in
         & (dt_op[p].read_in = 0 | dt_op[p].read_in < k);
end;

function dt_busy(k: Ahead; update: boolean): boolean;
begin
  if k = 1 & pipe[2].valid then return true; endif;
  for p: PortOp do
    if dt_op[p].active then
      if dt_access(p, k, update) then return true; endif;
    endif;
  end;
  return false;
end;

function dt_update_at(k: Ahead): boolean;
begin
  for p: PortOp do
    if dt_op[p].active then
      if dt_op[p].kind != DT_LOOKUP & (dt_op[p].read_in = k | dt_op[p].write_in = k) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function tc_access(p: PortOp; k: Ahead; update: boolean): boolean;
begin
  if tc_op[p].read_in = k | tc_op[p].write_in = k then return true; endif;
  return update & SET_UPDATE_UNSPLIT & k < tc_op[p].write_in
         & (tc_op[p].read_in = 0 | tc_op[p].read_in < k);
end;

function tc_busy(k: Ahead; update: boolean): boolean;
begin
  if k >= 1 & pipe[5 - k].valid then return true; endif;
  for p: PortOp do
    if tc_op[p].active then
      if tc_access(p, k, update) then return true; endif;
    endif;
  end;
  return false;
end;

function tc_update_at(k: Ahead): boolean;
begin
  for p: PortOp do
    if tc_op[p].active then
      if tc_op[p].read_in = k | tc_op[p].write_in = k then return true; endif;
    endif;
  end;
  return false;
end;

function free_dt_op(): boolean;
begin
  return exists p: PortOp do !dt_op[p].active end;
end;

function free_tc_op(): boolean;
begin
  return exists p: PortOp do !tc_op[p].active end;
end;

procedure clear_dt_op(p: PortOp);
begin
  dt_op[p].active := false;
  undefine dt_op[p].kind;
  undefine dt_op[p].read_in;
  undefine dt_op[p].write_in;
  undefine dt_op[p].device;
  undefine dt_op[p].age;
  undefine dt_op[p].copy;
end;

procedure clear_tc_op(p: PortOp);
begin
  tc_op[p].active := false;
  undefine tc_op[p].kind;
  undefine tc_op[p].set;
  undefine tc_op[p].match;
  undefine tc_op[p].read_in;
  undefine tc_op[p].write_in;
  undefine tc_op[p].age;
  undefine tc_op[p].copy;
end;

-- a read-modify-write reads at the next edge and writes two edges later
procedure start_dt_op(kind: DtOpKind; d: Device; a: Age);
var placed: boolean;
begin
  placed := false;
  for p: PortOp do
    if !placed & !dt_op[p].active then
      placed := true;
      dt_op[p].active := true;
      dt_op[p].kind := kind;
      switch kind
      case DT_CLEAR:
        dt_op[p].read_in := 0;
        dt_op[p].write_in := 1;
      case DT_LOOKUP:
        dt_op[p].read_in := 1;
        dt_op[p].write_in := 0;
      else
        dt_op[p].read_in := 1;
        dt_op[p].write_in := 3;
      end;
      dt_op[p].device := d;
      if kind = DT_FILL then dt_op[p].age := a; endif;
    endif;
  end;
end;

procedure start_tc_op(kind: TcOpKind; s: Device; match: boolean; a: Age);
var placed: boolean;
begin
  placed := false;
  for p: PortOp do
    if !placed & !tc_op[p].active then
      placed := true;
      tc_op[p].active := true;
      tc_op[p].kind := kind;
      tc_op[p].set := s;
      if kind = TC_INVALIDATE then tc_op[p].match := match; endif;
      if kind = TC_CLEAR then
        tc_op[p].read_in := 0;
        tc_op[p].write_in := 1;
      else
        tc_op[p].read_in := 1;
        tc_op[p].write_in := 3;
      endif;
      if kind = TC_FILL then tc_op[p].age := a; endif;
    endif;
  end;
end;

function dt_op_fits(kind: DtOpKind): boolean;
begin
  if !free_dt_op() then return false; endif;
  switch kind
  case DT_CLEAR:
    return !dt_busy(1, true);
  case DT_LOOKUP:
    return !dt_busy(1, false);
  else
    return !dt_busy(1, true) & !dt_busy(3, true) & (!SET_UPDATE_UNSPLIT | !dt_update_at(2));
  end;
end;

function tc_op_fits(kind: TcOpKind): boolean;
begin
  if !free_tc_op() then return false; endif;
  if kind = TC_CLEAR then return !tc_busy(1, true); endif;
  return !tc_busy(1, true) & !tc_busy(3, true) & (!SET_UPDATE_UNSPLIT | !tc_update_at(2));
end;

-- tracker entries

procedure free_entry(t: Tag);
begin
  entry[t].state := E_FREE;
  undefine entry[t].device;
  undefine entry[t].stale;
  undefine entry[t].reserved;
  undefine entry[t].dt_hit;
  undefine entry[t].tc_hit;
  undefine entry[t].dt_age;
  undefine entry[t].ite_age;
  command.mask[t] := false;
  walk[t] := W_IDLE;
  undefine walk_ok[t];
end;

function reservations(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for t: Tag do
    if entry[t].state != E_FREE then
      if entry[t].reserved then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function replay_waiting(): boolean;
begin
  return exists t: Tag do entry[t].state = E_RESULT end;
end;

-- cache contents after a write

procedure write_dt_set(p: PortOp);
var placed: boolean;
begin
  switch dt_op[p].kind
  case DT_FILL:
    dtc := dt_op[p].copy;
    placed := false;
    for w: DtWay do
      if !placed & dtc[w].valid then
        if dtc[w].device = dt_op[p].device then
          dtc[w].age := dt_op[p].age;
          placed := true;
        endif;
      endif;
    end;
    for w: DtWay do
      if !placed & !dtc[w].valid then
        dtc[w].valid := true;
        dtc[w].device := dt_op[p].device;
        dtc[w].age := dt_op[p].age;
        placed := true;
      endif;
    end;
    if !placed then
      dtc[0].device := dt_op[p].device;
      dtc[0].age := dt_op[p].age;
    endif;
  case DT_INVALIDATE:
    dtc := dt_op[p].copy;
    for w: DtWay do
      if dtc[w].valid then
        if dtc[w].device = dt_op[p].device then
          dtc[w].valid := false;
          undefine dtc[w].device;
          undefine dtc[w].age;
        endif;
      endif;
    end;
  case DT_CLEAR:
    for w: DtWay do
      dtc[w].valid := false;
      undefine dtc[w].device;
      undefine dtc[w].age;
    end;
  else
    error "device-table write by a lookup";
  end;
  if command.phase = C_WRITES | command.phase = C_WAIT then
    if dt_op[p].kind != DT_FILL then command.dt_written := true; endif;
    if command.dt_written then
      for w: DtWay do
        assert !dtc[w].valid | dtc[w].age != DOOMED
          "invalidated device-table way written back after its invalidation";
      end;
    endif;
  endif;
end;

procedure write_tc_set(p: PortOp);
var s: Device;
begin
  s := tc_op[p].set;
  switch tc_op[p].kind
  case TC_FILL:
    tc[s].valid := true;
    tc[s].age := tc_op[p].age;
  case TC_INVALIDATE:
    if tc_op[p].match then
      tc[s].valid := false;
      undefine tc[s].age;
    else
      tc[s] := tc_op[p].copy;
    endif;
  case TC_CLEAR:
    tc[s].valid := false;
    undefine tc[s].age;
  end;
  if command.phase = C_WRITES | command.phase = C_WAIT then
    if tc_op[p].kind != TC_FILL then command.tc_written[s] := true; endif;
    if command.tc_written[s] then
      assert !tc[s].valid | tc[s].age != DOOMED
        "invalidated translation way written back after its invalidation";
    endif;
  endif;
end;

-- edge actions

procedure device_table_port();
var users: 0..PORT_OPS + 1; t: Tag; hit: boolean;
begin
  users := 0;
  if pipe[2].valid then
    users := users + 1;
    t := pipe[2].tag;
    hit := false;
    for w: DtWay do
      if dtc[w].valid then
        if dtc[w].device = entry[t].device then
          hit := true;
          entry[t].dt_age := dtc[w].age;
        endif;
      endif;
    end;
    entry[t].dt_hit := hit;
  endif;
  for p: PortOp do
    if dt_op[p].active then
      if dt_op[p].read_in = 1 then
        users := users + 1;
        if dt_op[p].kind = DT_LOOKUP then
          command.dt_hit := false;
          for w: DtWay do
            if dtc[w].valid then
              if dtc[w].device = dt_op[p].device then command.dt_hit := true; endif;
            endif;
          end;
        else
          dt_op[p].copy := dtc;
        endif;
      endif;
      if dt_op[p].write_in = 1 then
        users := users + 1;
        write_dt_set(p);
      endif;
    endif;
  end;
  assert users <= 1 "two accesses to the device-table macro in one cycle";
end;

procedure translation_port();
var users: 0..PORT_OPS + 1; t: Tag; s: Device;
begin
  users := 0;
  if pipe[4].valid then
    users := users + 1;
    t := pipe[4].tag;
    if entry[t].dt_hit then
      s := entry[t].device;
      entry[t].tc_hit := tc[s].valid;
      if tc[s].valid then entry[t].ite_age := tc[s].age; endif;
    else
      entry[t].tc_hit := false;
    endif;
  endif;
  for p: PortOp do
    if tc_op[p].active then
      if tc_op[p].read_in = 1 then
        users := users + 1;
        tc_op[p].copy := tc[tc_op[p].set];
      endif;
      if tc_op[p].write_in = 1 then
        users := users + 1;
        write_tc_set(p);
      endif;
    endif;
  end;
  assert users <= 1 "two accesses to a translation macro in one cycle";
end;

procedure count_down();
begin
  for p: PortOp do
    if dt_op[p].active then
      if dt_op[p].read_in > 0 then dt_op[p].read_in := dt_op[p].read_in - 1; endif;
      if dt_op[p].write_in > 0 then dt_op[p].write_in := dt_op[p].write_in - 1; endif;
      if dt_op[p].read_in = 0 & dt_op[p].write_in = 0 then clear_dt_op(p); endif;
    endif;
    if tc_op[p].active then
      if tc_op[p].read_in > 0 then tc_op[p].read_in := tc_op[p].read_in - 1; endif;
      if tc_op[p].write_in > 0 then tc_op[p].write_in := tc_op[p].write_in - 1; endif;
      if tc_op[p].read_in = 0 & tc_op[p].write_in = 0 then clear_tc_op(p); endif;
    endif;
  end;
end;

-- edge 6 resolves, edge 7 takes a hit or a replay, edge 9 writes the pending bit
procedure advance_pipeline();
var t: Tag; to_collection: boolean;
begin
  if pipe[9].valid then
    t := pipe[9].tag;
    if entry[t].state != E_LANDING then error "landing for an entry that is not in flight"; endif;
    free_entry(t);
  endif;
  pipe[9] := pipe[8];
  pipe[8] := pipe[7];

  to_collection := false;
  if pipe[6].valid then
    t := pipe[6].tag;
    if entry[t].state != E_LOOKUP then error "resolve for an entry that is not looking up"; endif;
    if entry[t].tc_hit then
      entry[t].state := E_LANDING;
      entry[t].reserved := false;
      to_collection := true;
    else
      if !entry[t].reserved then error "miss without a miss-buffer slot"; endif;
      entry[t].state := E_PARKED;
      if entry[t].dt_hit then walk[t] := W_QUEUED_TC; else walk[t] := W_QUEUED_DT; endif;
    endif;
    undefine entry[t].dt_hit;
    undefine entry[t].tc_hit;
  endif;
  if to_collection then
    pipe[7] := pipe[6];
  else
    pipe[7].valid := false;
    undefine pipe[7].tag;
    for r: Tag do
      if !pipe[7].valid & entry[r].state = E_RESULT then
        entry[r].state := E_LANDING;
        pipe[7].valid := true;
        pipe[7].tag := r;
      endif;
    end;
  endif;

  pipe[6] := pipe[5];
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2].valid := false;
  undefine pipe[2].tag;
end;

-- command steps: INV_EVENT looks the device up, reads its entry from memory on
-- a miss, then clears the translation; INV_DEVICE and INV_ALL update the
-- device-table set and then sweep translation sets 0 and 1
procedure command_step();
begin
  switch command.kind
  case INV_EVENT:
    if command.step = 0 & dt_op_fits(DT_LOOKUP) then
      start_dt_op(DT_LOOKUP, command.device, FRESH);
      command.step := 1;
    elsif command.step = 1 & command_axi = AXI_IDLE
          & !exists p: PortOp do dt_op[p].active & dt_op[p].kind = DT_LOOKUP end then
      if command.dt_hit then
        command.step := 2;
      else
        command_axi := AXI_REQUEST;
      endif;
      undefine command.dt_hit;
    elsif command.step = 2 & tc_op_fits(TC_INVALIDATE) then
      start_tc_op(TC_INVALIDATE, command.device, true, FRESH);
      command.step := 3;
    endif;
  case INV_DEVICE:
    if command.step = 0 & dt_op_fits(DT_INVALIDATE) then
      start_dt_op(DT_INVALIDATE, command.device, FRESH);
      command.step := 1;
    elsif command.step > 0 & command.step < 3 & tc_op_fits(TC_INVALIDATE) then
      start_tc_op(TC_INVALIDATE, command.step - 1, command.step - 1 = command.device, FRESH);
      command.step := command.step + 1;
    endif;
  case INV_ALL:
    if command.step = 0 & dt_op_fits(DT_CLEAR) then
      start_dt_op(DT_CLEAR, 0, FRESH);
      command.step := 1;
    elsif command.step > 0 & command.step < 3 & tc_op_fits(TC_CLEAR) then
      start_tc_op(TC_CLEAR, command.step - 1, true, FRESH);
      command.step := command.step + 1;
    endif;
  else
    command.step := 3;
  end;
end;

function command_writes_done(): boolean;
begin
  if command.step != 3 then return false; endif;
  for p: PortOp do
    if dt_op[p].active then
      if dt_op[p].kind != DT_FILL then return false; endif;
    endif;
    if tc_op[p].active then
      if tc_op[p].kind != TC_FILL then return false; endif;
    endif;
  end;
  return true;
end;

function covers_entry(t: Tag): boolean;
begin
  switch command.kind
  case INV_EVENT:
    return entry[t].device = command.device;
  case INV_DEVICE:
    return entry[t].device = command.device;
  else
    return true;
  end;
end;

procedure enter_command();
begin
  for t: Tag do
    command.mask[t] := entry[t].state != E_FREE;
    if command.mask[t] then
      command.mask[t] := covers_entry(t);
    endif;
    if command.mask[t] then entry[t].stale := true; endif;
  end;
  command.phase := C_WRITES;
  command.step := 0;
  command.dt_written := false;
  for s: Device do command.tc_written[s] := false; end;
end;

-- fills are presented one of each kind at a time; the stale check is made in
-- the cycle of acceptance
procedure accept_fills();
var taken: boolean; t: Tag;
begin
  taken := false;
  for u: Tag do
    if !taken & walk[u] = W_FILL_DT then
      t := u;
      if entry[t].stale then
        taken := true;
      elsif dt_op_fits(DT_FILL) then
        taken := true;
        start_dt_op(DT_FILL, entry[t].device, entry[t].dt_age);
      endif;
      if taken then
        walk[t] := W_AXI_TC;
        axi[t] := AXI_REQUEST;
      endif;
    endif;
  end;
  taken := false;
  for u: Tag do
    if !taken & walk[u] = W_FILL_TC then
      t := u;
      if entry[t].stale then
        taken := true;
      elsif tc_op_fits(TC_FILL) then
        taken := true;
        start_tc_op(TC_FILL, entry[t].device, true, entry[t].ite_age);
      endif;
      if taken then
        walk[t] := W_REPORT;
        walk_ok[t] := true;
      endif;
    endif;
  end;
end;

procedure walker_cycle();
begin
  for t: Tag do
    switch walk[t]
    case W_QUEUED_DT:
      walk[t] := W_AXI_DT;
      axi[t] := AXI_REQUEST;
      entry[t].reserved := false;
    case W_QUEUED_TC:
      walk[t] := W_AXI_TC;
      axi[t] := AXI_REQUEST;
      entry[t].reserved := false;
    case W_REPORT:
      if entry[t].state != E_PARKED then error "unexpected walk result"; endif;
      if walk_ok[t] then
        entry[t].state := E_RESULT;
        walk[t] := W_IDLE;
        undefine walk_ok[t];
      else
        free_entry(t);
      endif;
    else
    end;
  end;
end;

procedure queue_read(d: Device);
var placed: boolean;
begin
  placed := false;
  for t: Tag do
    if !placed & entry[t].state = E_FREE then
      placed := true;
      messages := messages + 1;
      entry[t].state := E_LOOKUP;
      entry[t].device := d;
      entry[t].stale := false;
      entry[t].reserved := true;
      pipe[2].valid := true;
      pipe[2].tag := t;
    endif;
  end;
end;

function can_read_queue(): boolean;
begin
  if drain | messages = MESSAGES | replay_waiting() then return false; endif;
  if QUEUE_HELD_FOR_COMMAND & command.phase = C_WRITES then return false; endif;
  if !exists t: Tag do entry[t].state = E_FREE end then return false; endif;
  if reservations() >= MISS_SLOTS then return false; endif;
  return !dt_busy(1, false) & !tc_busy(3, false);
end;

-- walker and memory; each read returns after any number of cycles, with the
-- table entry as it stands in memory at that time

procedure read_data(t: Tag);
begin
  axi[t] := AXI_IDLE;
  switch walk[t]
  case W_AXI_DT:
    if device_table[entry[t].device] then
      entry[t].dt_age := FRESH;
      walk[t] := W_FILL_DT;
    else
      walk[t] := W_REPORT;
      walk_ok[t] := false;
    endif;
  case W_AXI_TC:
    entry[t].ite_age := FRESH;
    walk[t] := W_FILL_TC;
  else
    error "unexpected axi read data";
  end;
end;

procedure command_read_data();
begin
  if command.phase != C_WRITES | command.step != 1 then error "unexpected command read data"; endif;
  if device_table[command.device] then command.step := 2; else command.step := 3; endif;
  command_axi := AXI_IDLE;
end;

-- one clock edge; arrival = DEVICES means no message waits in the queue, and
-- a command step may wait any number of cycles, as the full-size sweep does
ruleset arrival: 0..DEVICES; step_waits: boolean do
  rule "clock"
    true
  ==>
    var entered: boolean;
  begin
    device_table_port();
    translation_port();
    count_down();
    walker_cycle();
    advance_pipeline();

    entered := false;
    if command.phase = C_ISSUED then
      enter_command();
      entered := true;
    endif;
    if command.phase = C_WRITES & !step_waits then command_step(); endif;

    if command.phase != C_WRITES then accept_fills(); endif;

    if arrival < DEVICES & !entered then
      if can_read_queue() then queue_read(arrival); endif;
    endif;

    if command.phase = C_WRITES then
      if command_writes_done() then command.phase := C_WAIT; endif;
    endif;
  end;
end;

-- copies of one table entry

procedure age_device_entry(d: Device);
begin
  for w: DtWay do
    if dtc[w].valid then
      if dtc[w].device = d then dtc[w].age := age_out(dtc[w].age); endif;
    endif;
  end;
  for p: PortOp do
    if dt_op[p].active then
      if dt_op[p].kind = DT_FILL & dt_op[p].device = d then
        dt_op[p].age := age_out(dt_op[p].age);
      endif;
      if !isundefined(dt_op[p].copy[0].valid) then
        for w: DtWay do
          if dt_op[p].copy[w].valid then
            if dt_op[p].copy[w].device = d then
              dt_op[p].copy[w].age := age_out(dt_op[p].copy[w].age);
            endif;
          endif;
        end;
      endif;
    endif;
  end;
  for t: Tag do
    if entry[t].state != E_FREE then
      if entry[t].device = d then
        if !isundefined(entry[t].dt_age) then entry[t].dt_age := age_out(entry[t].dt_age); endif;
      endif;
    endif;
  end;
end;

procedure age_translation(d: Device);
begin
  if tc[d].valid then tc[d].age := age_out(tc[d].age); endif;
  for p: PortOp do
    if tc_op[p].active then
      if tc_op[p].set = d then
        if tc_op[p].kind = TC_FILL then tc_op[p].age := age_out(tc_op[p].age); endif;
        if !isundefined(tc_op[p].copy.valid) then
          if tc_op[p].copy.valid then tc_op[p].copy.age := age_out(tc_op[p].copy.age); endif;
        endif;
      endif;
    endif;
  end;
  for t: Tag do
    if entry[t].state != E_FREE then
      if entry[t].device = d then
        if !isundefined(entry[t].ite_age) then entry[t].ite_age := age_out(entry[t].ite_age); endif;
      endif;
    endif;
  end;
end;

procedure doom_device_entry(d: Device);
begin
  for w: DtWay do
    if dtc[w].valid then
      if dtc[w].device = d then dtc[w].age := doom(dtc[w].age); endif;
    endif;
  end;
  for p: PortOp do
    if dt_op[p].active then
      if dt_op[p].kind = DT_FILL & dt_op[p].device = d then
        dt_op[p].age := doom(dt_op[p].age);
      endif;
      if !isundefined(dt_op[p].copy[0].valid) then
        for w: DtWay do
          if dt_op[p].copy[w].valid then
            if dt_op[p].copy[w].device = d then
              dt_op[p].copy[w].age := doom(dt_op[p].copy[w].age);
            endif;
          endif;
        end;
      endif;
    endif;
  end;
  for t: Tag do
    if entry[t].state != E_FREE then
      if entry[t].device = d then
        if !isundefined(entry[t].dt_age) then entry[t].dt_age := doom(entry[t].dt_age); endif;
      endif;
    endif;
  end;
end;

procedure doom_translation(d: Device);
begin
  if tc[d].valid then tc[d].age := doom(tc[d].age); endif;
  for p: PortOp do
    if tc_op[p].active then
      if tc_op[p].set = d then
        if tc_op[p].kind = TC_FILL then tc_op[p].age := doom(tc_op[p].age); endif;
        if !isundefined(tc_op[p].copy.valid) then
          if tc_op[p].copy.valid then tc_op[p].copy.age := doom(tc_op[p].copy.age); endif;
        endif;
      endif;
    endif;
  end;
  for t: Tag do
    if entry[t].state != E_FREE then
      if entry[t].device = d then
        if !isundefined(entry[t].ite_age) then entry[t].ite_age := doom(entry[t].ite_age); endif;
      endif;
    endif;
  end;
end;

procedure issue(kind: CommandKind; d: Device);
begin
  commands := commands + 1;
  command.phase := C_ISSUED;
  command.kind := kind;
  command.device := d;
  for x: Device do
    if kind = INV_ALL | (kind = INV_DEVICE & x = d) then device_changed[x] := false; endif;
  end;
  for x: Device do
    if kind = INV_ALL | (kind = INV_DEVICE & x = d) then doom_device_entry(x); endif;
    if kind = INV_ALL | ((kind = INV_DEVICE | kind = INV_EVENT) & x = d) then doom_translation(x); endif;
  end;
end;

-- software

ruleset d: Device; valid: boolean do
  rule "software rewrites a device-table entry"
    !drain & memory_writes < MEMORY_WRITES
  ==>
    memory_writes := memory_writes + 1;
    device_table[d] := valid;
    device_changed[d] := true;
    age_device_entry(d);
  end;
end;

ruleset d: Device do
  rule "software rewrites an ITE"
    !drain & memory_writes < MEMORY_WRITES
  ==>
    memory_writes := memory_writes + 1;
    age_translation(d);
  end;

  rule "software writes INV_EVENT"
    !drain & command.phase = C_IDLE & commands < COMMANDS & !device_changed[d]
  ==>
    issue(INV_EVENT, d);
  end;

  rule "software writes INV_DEVICE"
    !drain & command.phase = C_IDLE & commands < COMMANDS
  ==>
    issue(INV_DEVICE, d);
  end;
end;

rule "software writes INV_ALL"
  !drain & command.phase = C_IDLE & commands < COMMANDS
==>
  issue(INV_ALL, 0);
end;

rule "software writes SYNC"
  !drain & command.phase = C_IDLE & commands < COMMANDS
==>
  issue(SYNC, 0);
end;

-- every state reaches an idle pipeline and idle ports within a few cycles without
-- new work, so traffic is stopped only there to keep the state count down
rule "traffic stops"
  !drain
  & forall s: Stage do !pipe[s].valid end
  & forall p: PortOp do !dt_op[p].active & !tc_op[p].active end
==>
  drain := true;
end;

ruleset t: Tag do
  rule "axi read data"
    axi[t] = AXI_REQUEST
  ==>
    read_data(t);
  end;
end;

rule "command read data"
  command_axi = AXI_REQUEST
==>
  command_read_data();
end;

rule "command acknowledged"
  command.phase = C_WAIT & forall t: Tag do !command.mask[t] end
==>
  for t: Tag do
    if entry[t].state != E_FREE then
      assert isundefined(entry[t].dt_age) | entry[t].dt_age != DOOMED
        "acknowledge while a translation holds an invalidated device-table entry";
      assert isundefined(entry[t].ite_age) | entry[t].ite_age != DOOMED
        "acknowledge while a translation holds an invalidated ITE";
    endif;
  end;
  for w: DtWay do
    assert !dtc[w].valid | dtc[w].age != DOOMED "acknowledge with an invalidated device-table way";
  end;
  for d: Device do
    assert !tc[d].valid | tc[d].age != DOOMED "acknowledge with an invalidated translation way";
  end;
  for p: PortOp do
    if dt_op[p].active then
      assert dt_op[p].kind != DT_FILL | dt_op[p].age != DOOMED
        "acknowledge with an invalidated device-table fill in flight";
    endif;
    if tc_op[p].active then
      assert tc_op[p].kind != TC_FILL | tc_op[p].age != DOOMED
        "acknowledge with an invalidated translation fill in flight";
    endif;
  end;
  command.phase := C_IDLE;
  undefine command.kind;
  undefine command.device;
  undefine command.step;
  undefine command.dt_hit;
  undefine command.dt_written;
  undefine command.tc_written;
end;

startstate
begin
  for d: Device do
    device_table[d] := true;
    device_changed[d] := false;
    tc[d].valid := false;
    undefine tc[d].age;
  end;
  for w: DtWay do
    dtc[w].valid := false;
    undefine dtc[w].device;
    undefine dtc[w].age;
  end;
  for p: PortOp do
    clear_dt_op(p);
    clear_tc_op(p);
  end;
  for s: Stage do
    pipe[s].valid := false;
    undefine pipe[s].tag;
  end;
  for t: Tag do
    axi[t] := AXI_IDLE;
    free_entry(t);
  end;
  command_axi := AXI_IDLE;
  command.phase := C_IDLE;
  undefine command.kind;
  undefine command.device;
  undefine command.step;
  undefine command.dt_hit;
  undefine command.dt_written;
  undefine command.tc_written;
  drain := false;
  memory_writes := 0;
  commands := 0;
  messages := 0;
end;

-- properties

invariant "one valid device-table way per device"
  forall i: DtWay do forall j: DtWay do
    (i != j & dtc[i].valid & dtc[j].valid) -> dtc[i].device != dtc[j].device
  end end;

invariant "wait mask only holds busy entries"
  forall t: Tag do command.mask[t] -> entry[t].state != E_FREE end;

invariant "miss-buffer reservations within its slots"
  reservations() <= MISS_SLOTS;

liveness "every translation lands or is dropped and every command is acknowledged"
  drain -> (command.phase = C_IDLE & forall t: Tag do entry[t].state = E_FREE end);
