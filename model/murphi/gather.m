-- ============================================================================
-- gather.m  Gather pipeline against reclaim and rewrite of its set
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes, stages and variants
-- ----------------------------------------------------------------------------

const
  GATES          : 2;
  SLOTS          : 2;
  WINDOWS        : 4;

  -- Core cycles after the check at which each table is read
  BITMAP_STAGE   : 1;
  OWNER_STAGE    : 4;
  SRAM_STAGE     : 8;
  RESPONSE_STAGE : 10;

  -- Generation carried by a request: 0 uses the window number itself,
  -- any other value is the modulus of a reclaim counter.
  GEN_MOD        : 0;

  -- Broken variants, each must give a counterexample when set to 1
  BUG_NO_RECHECK : 0;
  BUG_NO_GUARD   : 0;

type
  Win       : 0..WINDOWS-1;
  Gate      : 0..GATES-1;
  Slot      : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Stage     : 0..RESPONSE_STAGE;
  Gen       : 0..WINDOWS-1;
  Action    : enum { Idle, Reclaim, CellFirst, CellRest, Close };

  Cell : record
    win  : Win;
    gate : Gate;
    full : boolean;
  end;

  -- One request is followed through the stages. Requests never write any
  -- table, so other requests in flight cannot change its outcome.
  Request : record
    busy     : boolean;
    stage    : Stage;
    win      : Win;
    gate     : Gate;
    open     : boolean;
    gen      : Gen;
    kept     : boolean;
    slot     : Slot;
    data     : Cell;
    reclaimed : boolean;
  end;

var
  readable : boolean;
  win      : Win;
  gen      : Gen;
  bitmap   : array [Gate] of boolean;
  owner    : array [Gate] of Slot;
  used     : SlotCount;
  sram     : array [Slot] of Cell;
  writing  : boolean;
  cellGate : Gate;
  cellSlot : Slot;
  req      : Request;

-- ----------------------------------------------------------------------------
-- Writer, one action per core cycle
-- ----------------------------------------------------------------------------

function CanAct(a : Action; g : Gate) : boolean;
begin
  switch a
    case Idle:
      return g = 0;
    case Reclaim:
      return g = 0 & win < WINDOWS-1;
    case CellFirst:
      return (!readable | BUG_NO_GUARD = 1) & !writing & isundefined(owner[g]);
    case CellRest:
      return writing & g = 0;
    case Close:
      return !readable & !writing & g = 0;
  end;
end;

procedure Act(a : Action; g : Gate);
begin
  switch a
    case Idle:

    case Reclaim:
      readable := false;
      win := win + 1;
      if GEN_MOD = 0 then
        gen := win;
      else
        gen := (gen + 1) % GEN_MOD;
      end;
      for h : Gate do
        bitmap[h] := false;
      end;
      undefine owner;
      undefine sram;
      used := 0;
      writing := false;
      undefine cellGate;
      undefine cellSlot;
      if req.busy then
        req.reclaimed := true;
      end;

    -- a cell that finds the pool full is dropped and leaves no trace
    case CellFirst:
      if used < SLOTS then
        writing := true;
        cellGate := g;
        cellSlot := used;
        owner[g] := used;
        sram[used].win := win;
        sram[used].gate := g;
        sram[used].full := false;
        used := used + 1;
      end;

    case CellRest:
      sram[cellSlot].full := true;
      writing := false;
      undefine cellGate;
      undefine cellSlot;

    case Close:
      readable := true;
      for h : Gate do
        bitmap[h] := !isundefined(owner[h]);
      end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline, reads see the tables as they were at the start of the cycle
-- ----------------------------------------------------------------------------

procedure Respond();
var closed : boolean;
begin
  closed := !req.open;
  if BUG_NO_RECHECK = 0 & req.gen != gen then
    closed := true;
  end;

  assert req.reclaimed -> closed "closed flag missing after a reclaim";
  if !closed & req.kept then
    assert !isundefined(req.data.win) & req.data.win = req.win &
           req.data.gate = req.gate & req.data.full
      "kept response carries another cell";
  end;

  undefine req;
  req.busy := false;
end;

procedure Step();
begin
  if req.busy then
    if req.stage = BITMAP_STAGE then
      req.kept := req.open & bitmap[req.gate];
    end;
    -- a cleared owner entry or SRAM word reads as no cell
    if req.stage = OWNER_STAGE & req.kept & !isundefined(owner[req.gate]) then
      req.slot := owner[req.gate];
    end;
    if req.stage = SRAM_STAGE & req.kept & !isundefined(req.slot) then
      if !isundefined(sram[req.slot].win) then
        req.data := sram[req.slot];
      end;
    end;
    if req.stage = RESPONSE_STAGE then
      Respond();
    else
      req.stage := req.stage + 1;
    end;
  end;
end;

procedure Issue(w : Win; g : Gate);
begin
  req.busy := true;
  req.stage := 1;
  req.win := w;
  req.gate := g;
  req.open := readable & win = w;
  req.gen := gen;
  req.kept := false;
  req.reclaimed := false;
end;

ruleset a : Action; g : Gate do
  rule "cycle"
    CanAct(a, g)
  ==>
  begin
    Step();
    Act(a, g);
  end;
end;

ruleset a : Action; g : Gate; w : Win; r : Gate do
  rule "cycle with request"
    CanAct(a, g) & !req.busy
  ==>
  begin
    Issue(w, r);
    Act(a, g);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: window 0 readable with both cells stored
-- ----------------------------------------------------------------------------

startstate "window 0 readable"
  readable := true;
  win := 0;
  gen := 0;
  for g : Gate do
    bitmap[g] := true;
    owner[g] := g;
    sram[g].win := 0;
    sram[g].gate := g;
    sram[g].full := true;
  end;
  used := GATES;
  writing := false;
  undefine cellGate;
  undefine cellSlot;
  undefine req;
  req.busy := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "readable set never written"
  readable -> !writing;

cover "kept open response after a rewrite"
  req.busy & req.stage = RESPONSE_STAGE & req.open & req.kept & req.win >= 1 &
  req.gen = gen;
