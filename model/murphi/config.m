-- ============================================================================
-- config.m  Configuration stamping and apply across partitions
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  PARTS             : 2;
  WINDOWS           : 4;
  CONFIGS           : 4;

  -- Broken variants, each must give a counterexample when set to 1
  BUG_DECIDE_EARLY  : 0;
  BUG_REPLACE_USED  : 0;

type
  Part    : scalarset(PARTS);
  Win     : 0..WINDOWS-1;
  LastWin : -1..WINDOWS-1;
  Stamp   : 0..WINDOWS+1;
  Cfg     : 0..CONFIGS-1;
  Phase   : enum { Idle, Ingested, Delivered };

  Bus : record
    active : Cfg;
    valid  : boolean;
    next   : Cfg;
    stamp  : Stamp;
  end;

  Partition : record
    live     : boolean;
    phase    : Phase;
    win      : Win;
    decided  : boolean;
    cfg      : Cfg;
    view     : Bus;
    stale    : boolean;
    sync     : boolean;
  end;

var
  top      : Bus;
  waiting  : boolean;
  held     : Cfg;
  arrivals : Cfg;
  high     : LastWin;
  hdr      : array [Part] of LastWin;
  stored   : array [Part] of boolean;
  opened   : array [Win] of boolean;
  closed   : array [Win] of boolean;
  used     : array [Win] of Cfg;
  part     : array [Part] of Partition;

-- ----------------------------------------------------------------------------
-- Top level
-- ----------------------------------------------------------------------------

procedure BusChanged();
begin
  for p : Part do
    part[p].stale := true;
  end;
end;

procedure Arm(c : Cfg);
begin
  top.valid := true;
  top.next := c;
  top.stamp := high + 2;
  BusChanged();
end;

procedure Settle();
var promote : boolean;
var done    : boolean;
begin
  if top.valid then
    promote := true;
    for p : Part do
      if part[p].live & hdr[p] < top.stamp then
        promote := false;
      end;
    end;
    if promote then
      top.active := top.next;
      top.valid := false;
      undefine top.next;
      undefine top.stamp;
      BusChanged();
      if waiting then
        waiting := false;
        Arm(held);
        undefine held;
      end;
    end;
  end;

  for w : Win do
    if opened[w] & !closed[w] then
      done := true;
      for p : Part do
        if part[p].live & hdr[p] < w then
          done := false;
        end;
        if part[p].live & hdr[p] = w & part[p].phase = Delivered then
          done := false;
        end;
      end;
      closed[w] := done;
    end;
  end;
end;

-- A gate of a window that is still filling uses exactly the configuration
-- of every other stored gate of that window.
procedure Check(p : Part);
var w : Win;
begin
  w := part[p].win;
  if stored[p] then
    if isundefined(used[w]) then
      used[w] := part[p].cfg;
    else
      assert used[w] = part[p].cfg "window mixes configurations";
    end;
  end;
end;

procedure Deliver(p : Part);
var w : Win;
begin
  w := part[p].win;
  hdr[p] := w;
  if high < w then
    high := w;
  end;
  stored[p] := !closed[w] & high < w + 2;
  if stored[p] then
    opened[w] := true;
  end;
  part[p].sync := part[p].stale;
  Settle();
end;

-- ----------------------------------------------------------------------------
-- Partitions
-- ----------------------------------------------------------------------------

function Choice(p : Part) : Cfg;
begin
  if part[p].view.valid & part[p].win >= part[p].view.stamp then
    return part[p].view.next;
  end;
  return part[p].view.active;
end;

ruleset p : Part; w : Win do
  rule "ingest header"
    part[p].live & part[p].phase = Idle & w > hdr[p]
  ==>
  begin
    part[p].phase := Ingested;
    part[p].win := w;
    part[p].decided := false;
  end;
end;

ruleset p : Part do
  rule "header reaches top"
    part[p].phase = Ingested & (BUG_DECIDE_EARLY = 0 | part[p].decided)
  ==>
  begin
    part[p].phase := Delivered;
    Deliver(p);
    if part[p].decided then
      Check(p);
    end;
  end;

  -- Thresholds are chosen at the end of the gate, after its header record
  -- has reached the top and the bus has shown the top's state of that time.
  rule "choose configuration"
    !part[p].decided &
    ((BUG_DECIDE_EARLY = 0 & part[p].phase = Delivered & !part[p].sync) |
     (BUG_DECIDE_EARLY = 1 & part[p].phase = Ingested))
  ==>
  begin
    part[p].decided := true;
    part[p].cfg := Choice(p);
    if part[p].phase = Delivered then
      Check(p);
    end;
  end;

  rule "end of gate"
    part[p].phase = Delivered & part[p].decided
  ==>
  begin
    part[p].phase := Idle;
    undefine part[p].win;
    part[p].decided := false;
    undefine part[p].cfg;
    stored[p] := false;
    Settle();
  end;

  rule "bus update"
    part[p].live & part[p].stale
  ==>
  begin
    part[p].view := top;
    part[p].stale := false;
    part[p].sync := false;
  end;

  rule "ingest reset"
    part[p].live
  ==>
  begin
    part[p].live := false;
    hdr[p] := -1;
    part[p].phase := Idle;
    undefine part[p].win;
    part[p].decided := false;
    undefine part[p].cfg;
    part[p].sync := false;
    stored[p] := false;
    Settle();
  end;

  rule "partition live"
    !part[p].live
  ==>
  begin
    part[p].live := true;
    part[p].view := top;
    part[p].stale := false;
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Configuration packets and core reset
-- ----------------------------------------------------------------------------

rule "configuration reaches top"
  arrivals < CONFIGS-1
==>
begin
  arrivals := arrivals + 1;
  if top.valid & high >= top.stamp & BUG_REPLACE_USED = 0 then
    waiting := true;
    held := arrivals;
  else
    Arm(arrivals);
  end;
end;

procedure Reset();
begin
  top.active := 0;
  top.valid := false;
  undefine top.next;
  undefine top.stamp;
  waiting := false;
  undefine held;
  high := -1;
  for w : Win do
    opened[w] := false;
    closed[w] := false;
  end;
  undefine used;
  for p : Part do
    hdr[p] := -1;
    stored[p] := false;
    part[p].live := false;
    hdr[p] := -1;
    part[p].phase := Idle;
    undefine part[p].win;
    part[p].decided := false;
    undefine part[p].cfg;
    part[p].view := top;
    part[p].stale := false;
    part[p].sync := false;
  end;
end;

startstate "core reset"
  arrivals := 0;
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

cover "second configuration used"
  exists w : Win do !isundefined(used[w]) & used[w] = 2 end;

cover "held configuration stamped"
  exists w : Win do !isundefined(used[w]) & used[w] = 3 end;
