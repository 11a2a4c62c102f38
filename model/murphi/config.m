-- ============================================================================
-- config.m  Configuration stamping, hold and apply across partitions
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  PARTS             : 2;
  WINDOWS           : 4;
  CONFIGS           : 4;

  -- A partition sees a header only once its header this many windows back
  -- has reached the top and the bus has settled since. A bus change reaches
  -- the partition before it sees a second header in any case.
  HEADER_DISTANCE   : 1;

  -- Broken variants, each must give a counterexample when set to 1
  BUG_DECIDE_EARLY  : 0;
  BUG_REPLACE_USED  : 0;

type
  Part    : scalarset(PARTS);
  Win     : 0..WINDOWS-1;
  LastWin : -1..WINDOWS-1;
  Stamp   : 0..WINDOWS+1;
  Cfg     : 0..CONFIGS-1;
  Depth   : 0..1;
  Count   : 0..2;

  Bus : record
    active : Cfg;
    valid  : boolean;
    next   : Cfg;
    stamp  : Stamp;
  end;

  -- Header record on its way to the top
  Header : record
    win   : Win;
    cfg   : Cfg;
    keeps : boolean;
  end;

  Partition : record
    live   : boolean;
    last   : LastWin;
    queue  : array [Depth] of Header;
    count  : Count;
    open   : boolean;
    view   : Bus;
    stale  : boolean;
    missed : boolean;
    behind : boolean;
  end;

var
  top      : Bus;
  waiting  : boolean;
  held     : Cfg;
  wasHeld  : array [Cfg] of boolean;
  arrivals : Cfg;
  high     : Win;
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
        wasHeld[held] := true;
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
        if part[p].live & hdr[p] = w & part[p].open then
          done := false;
        end;
      end;
      closed[w] := done;
    end;
  end;
end;

-- Every stored gate of a window uses the configuration of the first one.
procedure Check(w : Win; c : Cfg);
begin
  if isundefined(used[w]) then
    used[w] := c;
  else
    assert used[w] = c "window mixes configurations";
  end;
end;

-- ----------------------------------------------------------------------------
-- Partitions
-- ----------------------------------------------------------------------------

function Choice(p : Part; w : Win) : Cfg;
begin
  if part[p].view.valid & (BUG_DECIDE_EARLY = 1 | w >= part[p].view.stamp) then
    return part[p].view.next;
  end;
  return part[p].view.active;
end;

procedure Ingest(p : Part; w : Win);
var slot : Depth;
begin
  slot := part[p].count;
  part[p].queue[slot].win := w;
  part[p].queue[slot].cfg := Choice(p, w);
  part[p].queue[slot].keeps := part[p].last >= 0;
  part[p].count := part[p].count + 1;
  part[p].last := w;
  part[p].missed := part[p].stale;
end;

procedure Drop(p : Part);
begin
  part[p].live := false;
  part[p].last := -1;
  undefine part[p].queue;
  part[p].count := 0;
  part[p].open := false;
  undefine part[p].view;
  part[p].stale := false;
  part[p].missed := false;
  part[p].behind := false;
  hdr[p] := -1;
  stored[p] := false;
end;

-- The first gate after a reset keeps nothing, because its training data is
-- lost, so its header may be of any window.
ruleset p : Part; w : Win do
  rule "first header after reset"
    part[p].live & part[p].last = -1 & part[p].count = 0
  ==>
  begin
    Ingest(p, w);
  end;
end;

ruleset p : Part do
  rule "next header"
    part[p].live & part[p].last >= 0 & part[p].last < WINDOWS-1 &
    part[p].count < HEADER_DISTANCE & !part[p].behind & !part[p].missed
  ==>
  begin
    Ingest(p, part[p].last + 1);
  end;

  rule "header reaches top"
    part[p].count > 0 & !part[p].open
  ==>
  var head : Header;
  begin
    head := part[p].queue[0];
    if part[p].count = 2 then
      part[p].queue[0] := part[p].queue[1];
    else
      undefine part[p].queue[0];
    end;
    undefine part[p].queue[1];
    part[p].count := part[p].count - 1;

    hdr[p] := head.win;
    if high < head.win then
      high := head.win;
    end;
    stored[p] := head.keeps & !closed[head.win] & high < head.win + 2;
    if stored[p] then
      opened[head.win] := true;
      Check(head.win, head.cfg);
    end;
    part[p].open := true;
    part[p].behind := part[p].stale;
    Settle();
  end;

  rule "end of gate reaches top"
    part[p].open
  ==>
  begin
    part[p].open := false;
    stored[p] := false;
    Settle();
  end;

  rule "bus update"
    part[p].live & part[p].stale
  ==>
  begin
    part[p].view := top;
    part[p].stale := false;
    part[p].missed := false;
    part[p].behind := false;
  end;

  rule "ingest reset"
    part[p].live
  ==>
  begin
    Drop(p);
    Settle();
  end;

  rule "partition live"
    !part[p].live
  ==>
  begin
    part[p].live := true;
    part[p].view := top;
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
  if top.valid & BUG_REPLACE_USED = 0 then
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
  high := 0;
  for w : Win do
    opened[w] := false;
    closed[w] := false;
  end;
  undefine used;
  for p : Part do
    Drop(p);
  end;
end;

startstate "core reset"
  arrivals := 0;
  for c : Cfg do
    wasHeld[c] := false;
  end;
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

cover "held configuration used"
  exists w : Win do !isundefined(used[w]) & wasHeld[used[w]] end;
