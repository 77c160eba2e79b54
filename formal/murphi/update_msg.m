-- ===========================================================================
-- update_msg.m : table update protocol, message level
-- ===========================================================================

-- Tenant 0 owns keys 0 and 1, tenant 1 owns key 2. All keys share one bucket
-- of two ways and one overflow way. A frame makes a source lookup and then a
-- destination lookup in the generation its source returned.

const
  TENANTS : 2;
  KEYS    : 3;
  SLOTS   : 3;
  FRAMES  : 1;
  UPDATES : 2;
  RESETS  : 1;

  -- The liveness run leaves frames out to stay inside its time budget.
  LIVENESS_RUN : false;

  -- fault switches, all false for the real check
  SKIP_SYNC          : false;
  SKIP_DRAIN         : false;
  SKIP_HOLDOFF       : false;
  CLEAR_AFTER_WRITES : false;
  SKIP_BUSY_CHECK    : false;
  SKIP_LOAD          : false;

type
  tenant_t : 0..TENANTS-1;
  key_t    : 0..KEYS-1;
  slot_t   : 0..SLOTS-1;
  gen_t    : 0..1;
  value_t  : 1..2;
  entry_t  : 0..2;
  unit_t   : 0..1;

  way_t : record
    live  : array [gen_t] of boolean;
    key   : key_t;
    value : value_t;
  end;

  table_t : array [key_t] of entry_t;
  ways_t  : array [slot_t] of way_t;

  op_t : enum { OP_WRITE, OP_SET_ACTIVE, OP_LOAD_ACTIVE };
  channel_state_t : enum { CH_IDLE, CH_SENT, CH_ACKED };

  command_t : record
    op     : op_t;
    tenant : tenant_t;
    wunit  : unit_t;
    ways   : ways_t;
    value  : gen_t;
    load   : array [tenant_t] of gen_t;
  end;

  commit_state_t : enum { C_IDLE, C_WAIT_ACK, C_DRAIN };
  host_state_t   : enum { H_IDLE, H_STAGE, H_WAIT_DONE, H_SYNC, H_RECOVER };
  frame_state_t  : enum { F_FREE, F_SOURCE, F_WAIT };

  frame_t : record
    state     : frame_state_t;
    src_key   : key_t;
    dst_key   : key_t;
    tenant    : tenant_t;
    gen       : gen_t;
    exp_entry : entry_t;
    old       : boolean;
  end;

var
  -- SRAM and SRAM controller
  sram        : ways_t;
  mirror      : array [tenant_t] of gen_t;
  loaded      : boolean;
  in_reset    : boolean;

  -- command channel, one command outstanding, and one table write waiting
  channel     : channel_state_t;
  command     : command_t;
  queued      : boolean;
  waiting     : command_t;

  -- register file
  active_gen  : array [tenant_t] of gen_t;
  aborted     : array [tenant_t] of boolean;
  unsynced    : array [tenant_t] of boolean;
  commit      : commit_state_t;
  commit_ten  : tenant_t;
  need_load   : boolean;
  ready       : boolean;

  -- host software
  host        : array [tenant_t] of host_state_t;
  shadow      : ways_t;
  dirty       : array [unit_t] of array [tenant_t] of boolean;
  staged      : array [tenant_t] of table_t;
  updates     : array [tenant_t] of 0..UPDATES;
  resets      : 0..RESETS;
  cleared     : array [tenant_t] of boolean;

  -- committed table of each tenant, as the register file sees it
  committed   : array [tenant_t] of table_t;

  frames      : array [0..FRAMES-1] of frame_t;

-- ---- helpers ----------------------------------------------------------------

function owner (k : key_t) : tenant_t;
begin
  if k < 2 then return 0; else return 1; endif;
end;

function unit_of (s : slot_t) : unit_t;
begin
  if s < 2 then return 0; else return 1; endif;
end;

function is_free (w : way_t) : boolean;
begin
  return !w.live[0] & !w.live[1];
end;

function same_way (a : way_t; b : way_t) : boolean;
begin
  if is_free(a) | is_free(b) then
    return is_free(a) & is_free(b);
  endif;
  return a.live[0] = b.live[0] & a.live[1] = b.live[1] &
         a.key = b.key & a.value = b.value;
end;

procedure free_way (var w : way_t);
begin
  undefine w;
  w.live[0] := false;
  w.live[1] := false;
end;

-- entry of tenant t for key k seen in generation g
function view (w : ways_t; t : tenant_t; k : key_t; g : gen_t) : entry_t;
begin
  for s : slot_t do
    if !is_free(w[s]) then
      if w[s].key = k & owner(k) = t & w[s].live[g] then
        return w[s].value;
      endif;
    endif;
  end;
  return 0;
end;

function view_matches (w : ways_t; t : tenant_t; g : gen_t; tab : table_t) : boolean;
begin
  for k : key_t do
    if owner(k) = t & view(w, t, k, g) != tab[k] then return false; endif;
  end;
  return true;
end;

-- the table a lookup of tenant t must see in the mirror's generation
function expected (t : tenant_t) : table_t;
begin
  if mirror[t] = active_gen[t] then
    return committed[t];
  endif;
  return staged[t];
end;

procedure mark (old_ways : ways_t; t : tenant_t);
begin
  for s : slot_t do
    if !same_way(old_ways[s], shadow[s]) then
      dirty[unit_of(s)][t] := true;
    endif;
  end;
end;

-- Host staging: change only the keys whose entry differs from what the host
-- believes the inactive generation holds. Returns false if a key cannot be
-- placed, and then leaves the shadow alone.
procedure stage (t : tenant_t; target : table_t; var ok : boolean);
var
  g      : gen_t;
  work   : ways_t;
  before : ways_t;
  placed : boolean;
begin
  ok := false;
  g := 1 - active_gen[t];
  work := shadow;
  for k : key_t do
    if owner(k) = t & target[k] != staged[t][k] then
      for s : slot_t do
        if !is_free(work[s]) then
          if work[s].key = k then
            work[s].live[g] := false;
            if is_free(work[s]) then free_way(work[s]); endif;
          endif;
        endif;
      end;
      if target[k] != 0 then
        placed := false;
        for s : slot_t do
          if !placed & !is_free(work[s]) then
            if work[s].key = k & work[s].value = target[k] then
              work[s].live[g] := true;
              placed := true;
            endif;
          endif;
        end;
        for s : slot_t do
          if !placed & is_free(work[s]) then
            work[s].live[g] := true;
            work[s].key := k;
            work[s].value := target[k];
            placed := true;
          endif;
        end;
        if !placed then return; endif;
      endif;
    endif;
  end;
  before := shadow;
  shadow := work;
  mark(before, t);
  staged[t] := target;
  updates[t] := updates[t] - 1;
  ok := true;
end;

procedure kill_frame (f : 0..FRAMES-1);
begin
  undefine frames[f];
  frames[f].state := F_FREE;
end;

-- ---- host software ------------------------------------------------------------

ruleset t : tenant_t; e0 : entry_t; e1 : entry_t do
  rule "host starts an update"
    host[t] = H_IDLE & updates[t] > 0
  ==>
  var target : table_t; ok : boolean;
  begin
    for k : key_t do target[k] := 0; end;
    if t = 0 then target[0] := e0; target[1] := e1;
    else target[2] := e0; endif;
    if !((t = 1 & e1 != 0) | e1 = 2 | (t = 1 & e0 = 2) | target = committed[t]) then
      stage(t, target, ok);
      if ok then host[t] := H_STAGE; endif;
    endif;
  end;
end;

ruleset t : tenant_t; u : unit_t do
  rule "host writes a unit"
    dirty[u][t] & !queued & !(channel != CH_IDLE & command.op = OP_WRITE) &
    (host[t] = H_STAGE | host[t] = H_SYNC | host[t] = H_RECOVER)
  ==>
  begin
    -- the host waits for TBL_STATUS.busy to fall but does not read
    -- TBL_STATUS.lost, so it relies on ABORTED
    dirty[u][t] := false;
    if in_reset | !ready then
      aborted[t] := true;
    else
      queued := true;
      undefine waiting;
      waiting.op := OP_WRITE;
      waiting.tenant := t;
      waiting.wunit := u;
      waiting.ways := shadow;
      if u = 0 then undefine waiting.ways[2];
      else undefine waiting.ways[0]; undefine waiting.ways[1]; endif;
    endif;
  end;
end;

ruleset t : tenant_t do
  rule "host requests a commit"
    host[t] = H_STAGE & !dirty[0][t] & !dirty[1][t] & commit = C_IDLE &
    (CLEAR_AFTER_WRITES | cleared[t])
  ==>
  begin
    if ((queued | (channel != CH_IDLE & command.op = OP_WRITE)) & !SKIP_BUSY_CHECK) |
       aborted[t] |
       (unsynced[t] & !SKIP_SYNC) | !ready then
      if aborted[t] then
        host[t] := H_RECOVER;
        cleared[t] := false;
      endif;
    else
      commit := C_WAIT_ACK;
      commit_ten := t;
      host[t] := H_WAIT_DONE;
    endif;
  end;

  rule "host clears aborted and rewrites"
    host[t] = H_RECOVER & !cleared[t] & commit = C_IDLE
  ==>
  begin
    if !CLEAR_AFTER_WRITES then aborted[t] := false; endif;
    cleared[t] := true;
    dirty[0][t] := true;
    dirty[1][t] := true;
  end;

  rule "host restages after an abort"
    host[t] = H_RECOVER & cleared[t]
  ==>
  begin
    if CLEAR_AFTER_WRITES then
      if dirty[0][t] | dirty[1][t] | commit != C_IDLE then return; endif;
      aborted[t] := false;
    endif;
    host[t] := H_STAGE;
  end;

  ruleset e0 : entry_t; e1 : entry_t do
    rule "host changes its mind after an abort"
      host[t] = H_RECOVER & cleared[t] & !CLEAR_AFTER_WRITES & updates[t] > 0
    ==>
    var target : table_t; ok : boolean;
    begin
      for k : key_t do target[k] := 0; end;
      if t = 0 then target[0] := e0; target[1] := e1;
      else target[2] := e0; endif;
      if !((t = 1 & e1 != 0) | e1 = 2 | (t = 1 & e0 = 2) | target = staged[t]) then
        stage(t, target, ok);
        if ok then host[t] := H_STAGE; endif;
      endif;
    end;
  end;

  rule "host sees the commit done"
    host[t] = H_WAIT_DONE & commit = C_IDLE & !aborted[t]
  ==>
  var g : gen_t; before : ways_t;
  begin
    -- copy the active bit into the inactive bit of every way of t
    g := active_gen[t];
    before := shadow;
    if !SKIP_SYNC then
      for s : slot_t do
        if !is_free(shadow[s]) then
          if owner(shadow[s].key) = t then
            shadow[s].live[1 - g] := shadow[s].live[g];
            if is_free(shadow[s]) then free_way(shadow[s]); endif;
          endif;
        endif;
      end;
      mark(before, t);
      host[t] := H_SYNC;
    else
      host[t] := H_IDLE;
    endif;
  end;

  rule "host sees the commit aborted"
    host[t] = H_WAIT_DONE & commit = C_IDLE & aborted[t]
  ==>
  begin
    host[t] := H_RECOVER;
    cleared[t] := false;
  end;

  rule "host reports sync done"
    host[t] = H_SYNC & !dirty[0][t] & !dirty[1][t] & commit = C_IDLE
  ==>
  begin
    unsynced[t] := false;
    host[t] := H_IDLE;
  end;
end;

-- ---- SRAM controller ----------------------------------------------------------

rule "controller executes a command"
  channel = CH_SENT & !in_reset
==>
begin
  switch command.op
  case OP_WRITE:
    if !loaded then error "table write before LOAD_ACTIVE"; endif;
    if command.wunit = 0 then
      sram[0] := command.ways[0];
      sram[1] := command.ways[1];
    else
      sram[2] := command.ways[2];
    endif;
  case OP_SET_ACTIVE:
    if !loaded then error "SET_ACTIVE before LOAD_ACTIVE"; endif;
    if command.value = mirror[command.tenant] then
      error "SET_ACTIVE does not change the mirror";
    endif;
    assert view_matches(sram, command.tenant, command.value, staged[command.tenant])
      "commit makes a table live that differs from the staged table";
    mirror[command.tenant] := command.value;
    for f : 0..FRAMES-1 do
      if frames[f].state = F_WAIT then
        if frames[f].tenant = command.tenant then frames[f].old := true; endif;
      endif;
    end;
  case OP_LOAD_ACTIVE:
    if loaded then error "LOAD_ACTIVE while the mirror is loaded"; endif;
    mirror := command.load;
    loaded := true;
  endswitch;
  channel := CH_ACKED;
end;

-- ---- register file ------------------------------------------------------------

rule "register file takes the acknowledge"
  channel = CH_ACKED & !in_reset
==>
begin
  switch command.op
  case OP_WRITE:
  case OP_SET_ACTIVE:
    if commit != C_WAIT_ACK | commit_ten != command.tenant then
      error "unexpected SET_ACTIVE acknowledge";
    endif;
    active_gen[command.tenant] := command.value;
    committed[command.tenant] := staged[command.tenant];
    commit := C_DRAIN;
  case OP_LOAD_ACTIVE:
    if !need_load then error "unexpected LOAD_ACTIVE acknowledge"; endif;
    need_load := false;
    ready := true;
  endswitch;
  channel := CH_IDLE;
  undefine command;
end;

-- The drain ends only when no frame judged before the flip can still make
-- its destination lookup (DRAIN exceeds DST_BOUND and the queues).
rule "drain timer expires"
  commit = C_DRAIN
==>
begin
  if !SKIP_DRAIN then
    for f : 0..FRAMES-1 do
      if frames[f].state = F_WAIT then
        if frames[f].old then return; endif;
      endif;
    end;
  endif;
  unsynced[commit_ten] := true;
  commit := C_IDLE;
  undefine commit_ten;
end;

-- LOAD_ACTIVE goes first, then a waiting commit, then a waiting table write.
rule "register file sends SET_ACTIVE"
  commit = C_WAIT_ACK & channel = CH_IDLE & !in_reset & !need_load
==>
begin
  channel := CH_SENT;
  undefine command;
  command.op := OP_SET_ACTIVE;
  command.tenant := commit_ten;
  command.value := 1 - active_gen[commit_ten];
end;

rule "register file sends a table write"
  queued & channel = CH_IDLE & !in_reset & !need_load & commit != C_WAIT_ACK
==>
begin
  channel := CH_SENT;
  command := waiting;
  queued := false;
  undefine waiting;
end;

rule "register file sends LOAD_ACTIVE"
  need_load & !in_reset & channel = CH_IDLE
==>
begin
  channel := CH_SENT;
  undefine command;
  command.op := OP_LOAD_ACTIVE;
  command.load := active_gen;
end;

-- ---- SRAM-domain reset ----------------------------------------------------------

rule "SRAM domain enters reset"
  !in_reset & resets > 0
==>
begin
  resets := resets - 1;
  in_reset := true;
  loaded := false;
  ready := false;
  undefine mirror;

  if channel != CH_IDLE then
    if command.op = OP_WRITE then aborted[command.tenant] := true; endif;
    channel := CH_IDLE;
    undefine command;
  endif;
  if queued then
    aborted[waiting.tenant] := true;
    queued := false;
    undefine waiting;
  endif;
  if commit = C_WAIT_ACK then
    aborted[commit_ten] := true;
    commit := C_IDLE;
    undefine commit_ten;
  endif;

  for f : 0..FRAMES-1 do
    if frames[f].state = F_SOURCE | (frames[f].state = F_WAIT & !SKIP_HOLDOFF) then
      kill_frame(f);
    endif;
  end;
end;

rule "SRAM domain leaves reset"
  in_reset
==>
begin
  in_reset := false;
  if SKIP_LOAD then
    for t : tenant_t do mirror[t] := 0; end;
    loaded := true;
    ready := true;
  else
    need_load := true;
  endif;
end;

-- ---- frames -------------------------------------------------------------------

ruleset f : 0..FRAMES-1; ks : key_t; kd : key_t do
  rule "frame requests its source lookup"
    frames[f].state = F_FREE & loaded & !in_reset & (ready | SKIP_HOLDOFF) &
    owner(ks) = owner(kd) & !LIVENESS_RUN
  ==>
  begin
    frames[f].state := F_SOURCE;
    frames[f].src_key := ks;
    frames[f].dst_key := kd;
  end;
end;

ruleset f : 0..FRAMES-1 do
  rule "source lookup is read"
    frames[f].state = F_SOURCE & loaded & !in_reset
  ==>
  var t : tenant_t; g : gen_t; e : entry_t; exp : table_t;
  begin
    t := owner(frames[f].src_key);
    g := mirror[t];
    e := view(sram, t, frames[f].src_key, g);
    exp := expected(t);
    assert e = exp[frames[f].src_key] "source lookup sees a table never committed";
    if e = 0 then
      kill_frame(f);
    else
      frames[f].state := F_WAIT;
      frames[f].tenant := t;
      frames[f].gen := g;
      frames[f].exp_entry := exp[frames[f].dst_key];
      frames[f].old := false;
    endif;
  end;

  rule "destination lookup is read"
    frames[f].state = F_WAIT & loaded & !in_reset & (ready | SKIP_HOLDOFF)
  ==>
  var e : entry_t;
  begin
    e := view(sram, frames[f].tenant, frames[f].dst_key, frames[f].gen);
    assert e = frames[f].exp_entry "frame judged by two tables";
    kill_frame(f);
  end;

  rule "frame misses its bound"
    frames[f].state = F_WAIT
  ==>
  begin
    kill_frame(f);
  end;
end;

ruleset t : tenant_t; k : key_t do
  rule "uplink frame is looked up"
    loaded & !in_reset & ready & owner(k) = t & !LIVENESS_RUN
  ==>
  var e : entry_t; exp : table_t;
  begin
    e := view(sram, t, k, mirror[t]);
    exp := expected(t);
    assert e = exp[k] "uplink lookup sees a table never committed";
  end;
end;

-- Every update is finished and nothing is outstanding. The rule keeps the
-- final state from being reported as stuck.
rule "all updates finished"
  forall t : tenant_t do host[t] = H_IDLE & updates[t] = 0 endforall &
  channel = CH_IDLE & commit = C_IDLE & !in_reset & !need_load
==>
begin
end;

-- ---- start and properties -----------------------------------------------------

startstate
begin
  for s : slot_t do free_way(sram[s]); end;
  -- tenant 0 starts with key 0 live in both generations
  sram[0].live[0] := true;
  sram[0].live[1] := true;
  sram[0].key := 0;
  sram[0].value := 1;
  shadow := sram;

  for t : tenant_t do
    mirror[t] := 0;
    active_gen[t] := 0;
    aborted[t] := false;
    unsynced[t] := false;
    host[t] := H_IDLE;
    cleared[t] := true;
    for k : key_t do
      committed[t][k] := 0;
    end;
    for u : unit_t do dirty[u][t] := false; end;
  end;
  committed[0][0] := 1;
  staged := committed;
  updates[0] := UPDATES;
  updates[1] := 1;
  resets := RESETS;

  loaded := true;
  in_reset := false;
  ready := true;
  need_load := false;
  channel := CH_IDLE;
  undefine command;
  queued := false;
  undefine waiting;
  commit := C_IDLE;
  undefine commit_ten;
  for f : 0..FRAMES-1 do kill_frame(f); end;
end;

invariant "mirror agrees with the register file while lookups run"
  (loaded & !in_reset & !(channel = CH_ACKED & command.op = OP_SET_ACTIVE))
    -> forall t : tenant_t do mirror[t] = active_gen[t] endforall;

invariant "lookups never run on an unloaded mirror"
  ready -> loaded;

liveness "every update can complete"
  !LIVENESS_RUN | forall t : tenant_t do host[t] = H_IDLE endforall;
