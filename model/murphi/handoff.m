-- ============================================================================
-- handoff.m  Window and SRAM set handoff between partitions and reader
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  PARTS                 : 3;
  WINDOWS               : 3;
  BINS                  : 1;
  SLOTS                 : 1;

  -- Broken variants, each must give a counterexample when set to 1
  BUG_KEEP_OPEN         : 0;
  BUG_NO_GUARD          : 0;
  BUG_LATE_OPEN         : 0;
  BUG_UNTRAINED_RECLAIM : 0;
  BUG_NO_PASSED         : 0;

type
  Part      : scalarset(PARTS);
  Win       : 0..WINDOWS-1;
  LastWin   : -1..WINDOWS-1;
  Bin       : 0..BINS-1;
  BinCount  : 0..BINS;
  Slot      : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  SetId     : 0..1;

  SetState  : enum { Empty, Filling, Readable };
  GateState : enum { Missing, Open, Done };
  Phase     : enum { Idle, InGate, InCell };
  Mode      : enum { None, Writing, Discard };

  Cell : record
    win  : Win;
    part : Part;
    bin  : Bin;
    full : boolean;
  end;

  SramSet : record
    state  : SetState;
    win    : Win;
    gate   : array [Part] of GateState;
    bitmap : array [Part] of array [Bin] of boolean;
    slotOf : array [Part] of array [Bin] of Slot;
    used   : SlotCount;
    data   : array [Slot] of Cell;
  end;

  -- Source side of a partition stream
  Source : record
    live    : boolean;
    phase   : Phase;
    next    : BinCount;
    last    : LastWin;
    trained : boolean;
  end;

  -- Top-level state of the gate a partition is delivering
  Track : record
    mode : Mode;
    set  : SetId;
    win  : Win;
    cell : boolean;
    slot : Slot;
    bin  : Bin;
  end;

var
  sets  : array [SetId] of SramSet;
  src   : array [Part] of Source;
  track : array [Part] of Track;

  -- Set once a header without training data clears a filling or readable set
  untrainedReclaim : boolean;

-- ----------------------------------------------------------------------------
-- Set helpers
-- ----------------------------------------------------------------------------

procedure ClearSet(s : SetId);
begin
  undefine sets[s].win;
  for p : Part do
    sets[s].gate[p] := Missing;
    for b : Bin do
      sets[s].bitmap[p][b] := false;
    end;
  end;
  undefine sets[s].slotOf;
  undefine sets[s].data;
  sets[s].used := 0;
end;

procedure Settle();
var ready : boolean;
begin
  for s : SetId do
    if sets[s].state = Filling then
      ready := true;
      for p : Part do
        if sets[s].gate[p] != Done & src[p].live then
          ready := false;
        end;
      end;
      if ready then
        sets[s].state := Readable;
      end;
    end;
  end;
end;

procedure StopTrack(p : Part);
begin
  track[p].mode := None;
  undefine track[p].set;
  undefine track[p].win;
  track[p].cell := false;
  undefine track[p].slot;
  undefine track[p].bin;
end;

-- ----------------------------------------------------------------------------
-- Top level, one procedure per stream record
-- ----------------------------------------------------------------------------

procedure TopHead(p : Part; w : Win; train : boolean);
var s : SetId;
begin
  assert track[p].mode = None "header inside a gate";
  s := w % 2;

  -- skipped gates
  for t : SetId do
    if sets[t].state = Filling & sets[t].win < w & sets[t].gate[p] != Done then
      sets[t].gate[p] := Done;
      for b : Bin do
        sets[t].bitmap[p][b] := false;
      end;
    end;
  end;

  -- reclaim, by a gate with training data unless the set is empty
  if sets[s].state = Empty |
     (sets[s].win + 2 <= w & (train | BUG_UNTRAINED_RECLAIM = 1)) then
    if sets[s].state = Readable | sets[s].state = Filling then
      if !train then
        untrainedReclaim := true;
      end;
      for q : Part do
        if track[q].mode = Writing & track[q].set = s & BUG_KEEP_OPEN = 0 then
          track[q].mode := Discard;
          undefine track[q].set;
          undefine track[q].win;
          track[q].cell := false;
          undefine track[q].slot;
          undefine track[q].bin;
        end;
      end;
    end;
    ClearSet(s);
    sets[s].state := Filling;
    sets[s].win := w;

    -- A partition already past w would never deliver its gate of w, so the
    -- gate is completed empty here, as if skipped. So is the gate of a
    -- partition whose header of w was discarded for want of a set.
    for q : Part do
      if q != p & src[q].last > w & BUG_LATE_OPEN = 0 then
        sets[s].gate[q] := Done;
      elsif q != p & src[q].last = w & BUG_NO_PASSED = 0 then
        sets[s].gate[q] := Done;
      end;
    end;
  end;

  -- open or discard
  track[p].win := w;
  if sets[s].win = w & sets[s].state = Filling & sets[s].gate[p] = Missing then
    sets[s].gate[p] := Open;
    track[p].mode := Writing;
    track[p].set := s;
  elsif sets[s].win = w & sets[s].state = Readable & BUG_NO_GUARD = 1 then
    track[p].mode := Writing;
    track[p].set := s;
  else
    track[p].mode := Discard;
    undefine track[p].win;
  end;

  Settle();
end;

procedure TopFirst(p : Part; b : Bin);
var s : SetId;
begin
  assert track[p].mode != None "cell outside a gate";
  assert !track[p].cell "cell inside a cell";
  if track[p].mode = Writing then
    s := track[p].set;
    if BUG_NO_GUARD = 0 then
      assert sets[s].state = Filling "write into a set that is not filling";
    end;
    track[p].cell := true;
    track[p].bin := b;
    if sets[s].used < SLOTS then
      track[p].slot := sets[s].used;
      sets[s].slotOf[p][b] := sets[s].used;
      sets[s].data[sets[s].used].win := track[p].win;
      sets[s].data[sets[s].used].part := p;
      sets[s].data[sets[s].used].bin := b;
      sets[s].data[sets[s].used].full := false;
      sets[s].used := sets[s].used + 1;
    end;
  end;
end;

procedure TopRest(p : Part);
var s : SetId;
begin
  assert track[p].mode != None "cell outside a gate";
  if track[p].mode = Writing then
    assert track[p].cell "cell tail without a head";
    s := track[p].set;
    if BUG_NO_GUARD = 0 then
      assert sets[s].state = Filling "write into a set that is not filling";
    end;
    if !isundefined(track[p].slot) then
      sets[s].data[track[p].slot].full := true;
    end;
    track[p].cell := false;
    undefine track[p].slot;
    undefine track[p].bin;
  end;
end;

procedure TopEnd(p : Part; keep : boolean);
var s : SetId;
var stored : boolean;
begin
  assert track[p].mode != None "end outside a gate";
  if track[p].mode = Writing then
    s := track[p].set;
    if BUG_NO_GUARD = 0 then
      assert sets[s].state = Filling & sets[s].gate[p] = Open "end of a gate that is not open";
    end;

    -- abandon a cell cut by a reset, then store the AND of both bitmaps
    for b : Bin do
      stored := !isundefined(sets[s].slotOf[p][b]);
      if stored then
        stored := sets[s].data[sets[s].slotOf[p][b]].full;
      end;
      sets[s].bitmap[p][b] := keep & stored;
    end;
    sets[s].gate[p] := Done;
  end;
  StopTrack(p);
  Settle();
end;

-- ----------------------------------------------------------------------------
-- Partition streams
-- ----------------------------------------------------------------------------

ruleset p : Part; w : Win do
  rule "header"
    src[p].live & src[p].phase = Idle & w > src[p].last
  ==>
  begin
    src[p].phase := InGate;
    src[p].next := 0;
    src[p].last := w;
    TopHead(p, w, src[p].trained);
  end;
end;

ruleset p : Part; b : Bin do
  rule "cell first word"
    src[p].live & src[p].phase = InGate & src[p].trained & b >= src[p].next
  ==>
  begin
    src[p].phase := InCell;
    src[p].next := b + 1;
    TopFirst(p, b);
  end;
end;

ruleset p : Part do
  rule "cell last word"
    src[p].live & src[p].phase = InCell
  ==>
  begin
    src[p].phase := InGate;
    TopRest(p);
  end;

  rule "end of gate"
    src[p].live & src[p].phase = InGate
  ==>
  begin
    src[p].phase := Idle;
    src[p].next := 0;
    src[p].trained := true;
    TopEnd(p, true);
  end;

  -- An early end drops the bins of its own gate, and the next gate has no
  -- training data.
  rule "early end"
    src[p].live & src[p].phase = InGate
  ==>
  begin
    src[p].phase := Idle;
    src[p].next := 0;
    src[p].trained := false;
    TopEnd(p, false);
  end;

  -- The partition sends a zero end record for its open gate, so the top
  -- abandons any cell in progress and delivers the gate empty.
  rule "ingest reset"
    src[p].live
  ==>
  begin
    if src[p].phase != Idle then
      TopEnd(p, false);
    end;
    src[p].live := false;
    src[p].phase := Idle;
    src[p].next := 0;
    src[p].last := -1;
    src[p].trained := false;
    Settle();
  end;

  rule "partition live"
    !src[p].live
  ==>
  begin
    src[p].live := true;
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

procedure Reset();
begin
  for s : SetId do
    sets[s].state := Empty;
    ClearSet(s);
  end;
  for p : Part do
    src[p].live := false;
    src[p].phase := Idle;
    src[p].next := 0;
    src[p].last := -1;
    src[p].trained := false;
    StopTrack(p);
  end;
  untrainedReclaim := false;
end;

startstate "core reset"
  Reset();
end;

rule "core reset"
  true
==>
begin
  Reset();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A request for (w, p, b) that finds its set readable with window w and the
-- bit set is answered from the slot, so the slot must hold that cell whole.
invariant "stored bitmap names own cells"
  forall s : SetId do forall p : Part do forall b : Bin do
    (sets[s].state = Readable & sets[s].bitmap[p][b]) ->
      (!isundefined(sets[s].slotOf[p][b]) &
       sets[s].data[sets[s].slotOf[p][b]].win = sets[s].win &
       sets[s].data[sets[s].slotOf[p][b]].part = p &
       sets[s].data[sets[s].slotOf[p][b]].bin = b &
       sets[s].data[sets[s].slotOf[p][b]].full)
  end end end;

invariant "readable set never written"
  forall p : Part do
    track[p].mode = Writing -> sets[track[p].set].state = Filling
  end;

invariant "writer window matches its set"
  forall p : Part do
    track[p].mode = Writing -> sets[track[p].set].win = track[p].win
  end;

-- A filling window whose every live partition has passed it must be readable.
invariant "no stuck window"
  forall s : SetId do
    sets[s].state = Filling ->
      exists p : Part do
        src[p].live & (src[p].last < sets[s].win |
                       (src[p].last = sets[s].win & src[p].phase != Idle))
      end
  end;

-- A gate without training data keeps nothing, so it must not take the set
-- of a window that is still filling or being read.
invariant "untrained header displaces no window"
  !untrainedReclaim;

cover "kept cell readable"
  exists s : SetId do exists p : Part do
    sets[s].state = Readable & sets[s].win >= 2 & sets[s].bitmap[p][0]
  end end;

cover "pool full"
  exists s : SetId do sets[s].used = SLOTS & sets[s].state = Readable end;

cover "untrained header discarded"
  exists s : SetId do exists p : Part do
    !src[p].trained & src[p].phase != Idle & track[p].mode = Discard &
    sets[s].state != Empty & sets[s].win + 2 = src[p].last
  end end;

-- Below four windows no gate of a reclaimable set has training data, so
-- the cover is hit only at four windows or more.
cover "cell in a reclaimable set"
  WINDOWS < 4 |
  exists s : SetId do
    sets[s].state != Empty & sets[s].used > 0 & sets[s].win + 2 < WINDOWS
  end;
