-- ===========================================================================
-- lif_pipeline.m  Lookup pipeline against a member change, per cycle
-- ===========================================================================

const
  -- 1: a read and a write of one row at one edge return the written word
  -- 0: such a read returns either the old or the new word
  FORWARD : 1;

  -- Fault switch, 0 for the design as specified:
  --   1  the epoch flips at the first prepare edge, before the writes land
  --   2  retire starts at the flip, without the drain
  --   3  the drain looks at the SRD stage only
  --   4  retire leaves the old bank entry valid
  FAULT : 0;

  STAGES : 8;

type
  Epoch      : 0..3;
  EpochValue : 1..3;
  Stage      : 0..STAGES-1;
  Row        : 0..1;
  SlotIndex  : 0..1;
  BankLeft   : 0..2;

  Bundle : enum { BUNDLE_A, BUNDLE_B };

  Place : enum { IN_BANK, IN_STASH, ABSENT };

  Change : enum { MOVE, REBUNDLE };

  Phase : enum { IDLE, PREPARE, FLIP, DRAIN, RETIRE };

  Entry : record
    valid   : boolean;
    epoch   : Epoch;
    key     : Bundle;
    pointer : Row;
  end;

  Slot : record
    valid  : boolean;
    epoch  : Epoch;
    bundle : Bundle;
  end;

  MapRow : array [SlotIndex] of Slot;

  -- what the port resolves to under one list
  List : record
    bundle  : Bundle;
    slot    : SlotIndex;
    place   : Place;
    pointer : Row;
  end;

var
  -- tables
  map_row     : MapRow;
  bank        : array [Row] of Entry;
  stash       : Entry;
  subif_live  : array [Row] of boolean;

  -- engine write registers
  map_write_valid   : boolean;
  map_write         : MapRow;
  bank_write_valid  : boolean;
  bank_write_row    : Row;
  bank_write        : Entry;
  stash_write_valid : boolean;
  stash_write       : Entry;

  -- engine
  phase       : Phase;
  epoch       : EpochValue;
  old_epoch   : EpochValue;
  list        : List;
  next_list   : List;
  map_left    : 0..1;
  bank_left   : BankLeft;
  stash_left  : 0..1;

  -- epoch of the lookup held in ACC, MMR, MMS, HSH, BRD, CMP, MRG, SRD,
  -- 0 for a bubble
  stage       : array [Stage] of Epoch;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function succ(e : EpochValue) : EpochValue;
begin
  return (e = 3 ? 1 : e + 1);
end;

function hash_row(b : Bundle) : Row;
begin
  return (b = BUNDLE_A ? 0 : 1);
end;

function other(b : Bundle) : Bundle;
begin
  return (b = BUNDLE_A ? BUNDLE_B : BUNDLE_A);
end;

function list_of(e : Epoch) : List;
begin
  if phase = IDLE then
    if e = epoch then
      return list;
    end;
  else
    if e = old_epoch then
      return list;
    end;
    if e = epoch & epoch != old_epoch then
      return next_list;
    end;
  end;
  error "lookup carries an epoch that no list belongs to";
  return list;
end;

function entry_matches(x : Entry; key : Bundle; e : Epoch) : boolean;
begin
  if !x.valid then
    return false;
  end;
  return x.key = key & (x.epoch = 0 | x.epoch = e);
end;

function slot_matches(x : Slot; e : Epoch) : boolean;
begin
  if !x.valid then
    return false;
  end;
  return x.epoch = 0 | x.epoch = e;
end;

function invalid_entry() : Entry;
var x : Entry;
begin
  x.valid := false;
  return x;
end;

function make_entry(e : Epoch; l : List) : Entry;
var x : Entry;
begin
  x.valid := true;
  x.epoch := e;
  x.key := l.bundle;
  x.pointer := l.pointer;
  return x;
end;

function make_slot(e : Epoch; b : Bundle) : Slot;
var x : Slot;
begin
  x.valid := true;
  x.epoch := e;
  x.bundle := b;
  return x;
end;

function any_left() : boolean;
begin
  return map_left > 0 | bank_left > 0 | stash_left > 0;
end;

function old_lookup_in(first : Stage) : boolean;
begin
  return exists i : Stage do i >= first & stage[i] = old_epoch end;
end;

-- ---------------------------------------------------------------------------
-- Change list
-- ---------------------------------------------------------------------------

function bank_writes() : BankLeft;
var n : BankLeft;
begin
  n := 0;
  if list.place = IN_BANK then
    n := n + 1;
  end;
  if next_list.place = IN_BANK then
    n := n + 1;
  end;
  return n;
end;

-- The bank port writes the old entry first, then the new one.
function bank_is_old(index : BankLeft) : boolean;
begin
  return index = 0 & list.place = IN_BANK;
end;

procedure set_counts();
begin
  map_left := (list.bundle != next_list.bundle ? 1 : 0);
  bank_left := bank_writes();
  stash_left := (list.place = IN_STASH | next_list.place = IN_STASH ? 1 : 0);
end;

procedure issue_writes();
var index : BankLeft;
begin
  -- member map, whole row
  if map_left > 0 then
    map_write_valid := true;
    if phase = PREPARE then
      map_write[list.slot] := make_slot(old_epoch, list.bundle);
      map_write[next_list.slot] := make_slot(succ(old_epoch), next_list.bundle);
    else
      map_write[list.slot].valid := false;
      undefine map_write[list.slot].epoch;
      undefine map_write[list.slot].bundle;
      map_write[next_list.slot] := make_slot(0, next_list.bundle);
    end;
    map_left := 0;
  end;

  -- bank
  if bank_left > 0 then
    index := bank_writes() - bank_left;
    bank_write_valid := true;
    if bank_is_old(index) then
      bank_write_row := hash_row(list.bundle);
      if phase = PREPARE then
        bank_write := make_entry(old_epoch, list);
      elsif FAULT = 4 then
        bank_write := make_entry(old_epoch, list);
      else
        bank_write := invalid_entry();
      end;
    else
      bank_write_row := hash_row(next_list.bundle);
      bank_write := make_entry(phase = PREPARE ? succ(old_epoch) : 0, next_list);
    end;
    bank_left := bank_left - 1;
  end;

  -- stash
  if stash_left > 0 then
    stash_write_valid := true;
    if list.place = IN_STASH then
      if phase = PREPARE then
        stash_write := make_entry(old_epoch, list);
      else
        stash_write := invalid_entry();
      end;
    else
      stash_write := make_entry(phase = PREPARE ? succ(old_epoch) : 0, next_list);
    end;
    stash_left := 0;
  end;
end;

procedure complete_commit();
begin
  if list.place != ABSENT then
    if next_list.place = ABSENT | next_list.pointer != list.pointer then
      -- software may rewrite the old row from now on
      subif_live[list.pointer] := false;
    end;
  end;
  list := next_list;
  undefine next_list;
  undefine old_epoch;
  phase := IDLE;
end;

-- ---------------------------------------------------------------------------
-- Reads at an edge, against the tables as they stand before it
-- ---------------------------------------------------------------------------

function map_collision() : boolean;
begin
  return map_write_valid & stage[0] != 0;
end;

function bank_collision() : boolean;
var x : List;
begin
  if stage[3] = 0 | !bank_write_valid then
    return false;
  end;
  x := list_of(stage[3]);
  return bank_write_row = hash_row(x.bundle);
end;

procedure check_map_read(e : Epoch; take_new : boolean);
var word : MapRow;
var x : List;
var s : SlotIndex;
begin
  word := map_row;
  if map_write_valid & (FORWARD = 1 | take_new) then
    word := map_write;
  end;

  x := list_of(e);
  if slot_matches(word[0], e) then
    s := 0;
  elsif slot_matches(word[1], e) then
    s := 1;
  else
    error "lookup found no member-map slot";
  end;
  assert word[s].bundle = x.bundle "lookup took the bundle of another list";
end;

procedure check_bank_read(e : Epoch; take_new : boolean);
var word : Entry;
var x : List;
var r : Row;
begin
  x := list_of(e);
  r := hash_row(x.bundle);
  word := bank[r];
  if bank_write_valid & bank_write_row = r & (FORWARD = 1 | take_new) then
    word := bank_write;
  end;

  if x.place = IN_BANK then
    assert entry_matches(word, x.bundle, e) "bank missed an entry of the lookup's list";
    assert word.pointer = x.pointer "bank hit an entry of another list";
  else
    assert !entry_matches(word, x.bundle, e) "bank hit an entry of another list";
  end;
end;

-- The stash compare sees the flops as they were before the edge.
procedure check_stash(e : Epoch);
var x : List;
begin
  x := list_of(e);
  if x.place = IN_STASH then
    assert entry_matches(stash, x.bundle, e) "stash missed an entry of the lookup's list";
    assert stash.pointer = x.pointer "stash hit an entry of another list";
  else
    assert !entry_matches(stash, x.bundle, e) "stash hit an entry of another list";
  end;
end;

procedure check_subif_read(e : Epoch);
var x : List;
begin
  x := list_of(e);
  if x.place != ABSENT then
    assert subif_live[x.pointer] "subinterface row read after it was freed";
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "idle, bundle A in bank row 0"
begin
  list.bundle := BUNDLE_A;
  list.slot := 0;
  list.place := IN_BANK;
  list.pointer := 0;
  undefine next_list;

  map_row[0] := make_slot(0, BUNDLE_A);
  map_row[1].valid := false;
  undefine map_row[1].epoch;
  undefine map_row[1].bundle;
  bank[0] := make_entry(0, list);
  bank[1] := invalid_entry();
  stash := invalid_entry();
  subif_live[0] := true;
  subif_live[1] := false;

  map_write_valid := false;
  undefine map_write;
  bank_write_valid := false;
  undefine bank_write_row;
  undefine bank_write;
  stash_write_valid := false;
  undefine stash_write;

  phase := IDLE;
  epoch := 1;
  undefine old_epoch;
  map_left := 0;
  bank_left := 0;
  stash_left := 0;

  for i : Stage do
    stage[i] := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Commit of a new list, between two edges
-- ---------------------------------------------------------------------------

ruleset change : Change; place : Place; pointer : Row do
  rule "commit started"
    phase = IDLE &
    (change = MOVE -> place != list.place) &
    (change = REBUNDLE -> !(place = IN_STASH & list.place = IN_STASH)) &
    (place = ABSENT -> pointer = 0)
  ==>
  begin
    next_list.bundle := (change = MOVE ? list.bundle : other(list.bundle));
    next_list.slot := (change = MOVE ? list.slot : 1 - list.slot);
    next_list.place := place;
    if place = ABSENT then
      undefine next_list.pointer;
    else
      next_list.pointer := pointer;
      -- software has written the new row through a slot before the commit
      subif_live[pointer] := true;
    end;

    old_epoch := epoch;
    phase := PREPARE;
    set_counts();
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- accept: a descriptor is accepted at this edge
-- hold: the engine issues no write at this edge
-- map_new, bank_new: a colliding read returns the new word (FORWARD = 0)

ruleset accept : boolean; hold : boolean; map_new : boolean; bank_new : boolean do
  rule "clock edge"
    (!hold | ((phase = PREPARE | phase = RETIRE) & any_left())) &
    (!map_new | (FORWARD = 0 & map_collision())) &
    (!bank_new | (FORWARD = 0 & bank_collision()))
  ==>
  var accepted_epoch : EpochValue;
  var old_in_flight : boolean;
  begin
    accepted_epoch := epoch;

    -- reads
    if stage[0] != 0 then
      check_map_read(stage[0], map_new);
    end;
    if stage[3] != 0 then
      check_bank_read(stage[3], bank_new);
    end;
    if stage[4] != 0 then
      check_stash(stage[4]);
    end;
    if stage[6] != 0 then
      check_subif_read(stage[6]);
    end;

    if phase != IDLE then
      old_in_flight := (FAULT = 3 ? stage[STAGES-1] = old_epoch : old_lookup_in(0));
    else
      old_in_flight := false;
    end;

    -- writes land
    if map_write_valid then
      map_row := map_write;
      map_write_valid := false;
      undefine map_write;
    end;
    if bank_write_valid then
      bank[bank_write_row] := bank_write;
      bank_write_valid := false;
      undefine bank_write_row;
      undefine bank_write;
    end;
    if stash_write_valid then
      stash := stash_write;
      stash_write_valid := false;
      undefine stash_write;
    end;

    -- engine
    switch phase
      case PREPARE:
        if FAULT = 1 & epoch = old_epoch then
          epoch := succ(epoch);
        end;
        if !hold then
          issue_writes();
        end;
        if !any_left() then
          phase := FLIP;
        end;

      case FLIP:
        -- the last prepare write landed at this edge
        if epoch = old_epoch then
          epoch := succ(epoch);
        end;
        phase := (FAULT = 2 ? RETIRE : DRAIN);
        if FAULT = 2 then
          set_counts();
        end;

      case DRAIN:
        if !old_in_flight then
          phase := RETIRE;
          set_counts();
          if !hold then
            issue_writes();
          end;
        end;

      case RETIRE:
        if any_left() then
          if !hold then
            issue_writes();
          end;
        else
          complete_commit();
        end;
    end;

    -- pipeline advances, no stage ever stalls
    for i := STAGES-1 to 1 by -1 do
      stage[i] := stage[i-1];
    end;
    stage[0] := (accept ? accepted_epoch : 0);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "retire runs only with no old-epoch lookup up to SRD"
  phase = RETIRE -> !old_lookup_in(0);

invariant "every lookup in flight carries a live epoch"
  forall i : Stage do
    stage[i] = 0 | stage[i] = epoch | (phase != IDLE & stage[i] = old_epoch)
  end;

invariant "entries carry epoch 0 or an epoch of the running commit"
  (forall s : SlotIndex do
     map_row[s].valid -> (map_row[s].epoch = 0 |
       (phase != IDLE & (map_row[s].epoch = old_epoch | map_row[s].epoch = succ(old_epoch))))
   end) &
  (forall r : Row do
     bank[r].valid -> (bank[r].epoch = 0 |
       (phase != IDLE & (bank[r].epoch = old_epoch | bank[r].epoch = succ(old_epoch))))
   end) &
  (stash.valid -> (stash.epoch = 0 |
       (phase != IDLE & (stash.epoch = old_epoch | stash.epoch = succ(old_epoch)))));

invariant "idle tables hold exactly the list, at epoch 0"
  phase = IDLE ->
    (map_row[list.slot].valid & map_row[list.slot].epoch = 0 &
     map_row[list.slot].bundle = list.bundle & !map_row[1 - list.slot].valid &
     (forall r : Row do
        bank[r].valid = (list.place = IN_BANK & r = hash_row(list.bundle))
      end) &
     stash.valid = (list.place = IN_STASH) &
     (list.place = IN_BANK -> (bank[hash_row(list.bundle)].epoch = 0 &
        bank[hash_row(list.bundle)].key = list.bundle &
        bank[hash_row(list.bundle)].pointer = list.pointer)) &
     (list.place = IN_STASH -> (stash.epoch = 0 & stash.key = list.bundle &
        stash.pointer = list.pointer)) &
     !map_write_valid & !bank_write_valid & !stash_write_valid);

liveness "every commit completes"
  phase = IDLE;
