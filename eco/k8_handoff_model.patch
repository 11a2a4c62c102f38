# ============================================================================
# k8_handoff_model.patch  Handoff model with the training mark of headers
# ============================================================================

--- a/model/murphi/handoff.m
+++ b/model/murphi/handoff.m
@@ -7,15 +7,17 @@
 -- ----------------------------------------------------------------------------
 
 const
-  PARTS          : 3;
-  WINDOWS        : 3;
-  BINS           : 1;
-  SLOTS          : 1;
+  PARTS                 : 3;
+  WINDOWS               : 3;
+  BINS                  : 1;
+  SLOTS                 : 1;
 
   -- Broken variants, each must give a counterexample when set to 1
-  BUG_KEEP_OPEN  : 0;
-  BUG_NO_GUARD   : 0;
-  BUG_LATE_OPEN  : 0;
+  BUG_KEEP_OPEN         : 0;
+  BUG_NO_GUARD          : 0;
+  BUG_LATE_OPEN         : 0;
+  BUG_UNTRAINED_RECLAIM : 0;
+  BUG_NO_PASSED         : 0;
 
 type
   Part      : scalarset(PARTS);
@@ -51,10 +53,11 @@
 
   -- Source side of a partition stream
   Source : record
-    live  : boolean;
-    phase : Phase;
-    next  : BinCount;
-    last  : LastWin;
+    live    : boolean;
+    phase   : Phase;
+    next    : BinCount;
+    last    : LastWin;
+    trained : boolean;
   end;
 
   -- Top-level state of the gate a partition is delivering
@@ -72,6 +75,9 @@
   src   : array [Part] of Source;
   track : array [Part] of Track;
 
+  -- Set once a header without training data clears a filling or readable set
+  untrainedReclaim : boolean;
+
 -- ----------------------------------------------------------------------------
 -- Set helpers
 -- ----------------------------------------------------------------------------
@@ -122,7 +128,7 @@
 -- Top level, one procedure per stream record
 -- ----------------------------------------------------------------------------
 
-procedure TopHead(p : Part; w : Win);
+procedure TopHead(p : Part; w : Win; train : boolean);
 var s : SetId;
 begin
   assert track[p].mode = None "header inside a gate";
@@ -138,9 +144,13 @@
     end;
   end;
 
-  -- reclaim
-  if sets[s].state = Empty | sets[s].win + 2 <= w then
+  -- reclaim, by a gate with training data unless the set is empty
+  if sets[s].state = Empty |
+     (sets[s].win + 2 <= w & (train | BUG_UNTRAINED_RECLAIM = 1)) then
     if sets[s].state = Readable | sets[s].state = Filling then
+      if !train then
+        untrainedReclaim := true;
+      end;
       for q : Part do
         if track[q].mode = Writing & track[q].set = s & BUG_KEEP_OPEN = 0 then
           track[q].mode := Discard;
@@ -157,10 +167,13 @@
     sets[s].win := w;
 
     -- A partition already past w would never deliver its gate of w, so the
-    -- gate is completed empty here, as if skipped.
+    -- gate is completed empty here, as if skipped. So is the gate of a
+    -- partition whose header of w was discarded for want of a set.
     for q : Part do
       if q != p & src[q].last > w & BUG_LATE_OPEN = 0 then
         sets[s].gate[q] := Done;
+      elsif q != p & src[q].last = w & BUG_NO_PASSED = 0 then
+        sets[s].gate[q] := Done;
       end;
     end;
   end;
@@ -262,13 +275,13 @@
     src[p].phase := InGate;
     src[p].next := 0;
     src[p].last := w;
-    TopHead(p, w);
+    TopHead(p, w, src[p].trained);
   end;
 end;
 
 ruleset p : Part; b : Bin do
   rule "cell first word"
-    src[p].live & src[p].phase = InGate & b >= src[p].next
+    src[p].live & src[p].phase = InGate & src[p].trained & b >= src[p].next
   ==>
   begin
     src[p].phase := InCell;
@@ -292,9 +305,22 @@
   begin
     src[p].phase := Idle;
     src[p].next := 0;
+    src[p].trained := true;
     TopEnd(p, true);
   end;
 
+  -- An early end drops the bins of its own gate, and the next gate has no
+  -- training data.
+  rule "early end"
+    src[p].live & src[p].phase = InGate
+  ==>
+  begin
+    src[p].phase := Idle;
+    src[p].next := 0;
+    src[p].trained := false;
+    TopEnd(p, false);
+  end;
+
   -- The partition sends a zero end record for its open gate, so the top
   -- abandons any cell in progress and delivers the gate empty.
   rule "ingest reset"
@@ -308,6 +334,7 @@
     src[p].phase := Idle;
     src[p].next := 0;
     src[p].last := -1;
+    src[p].trained := false;
     Settle();
   end;
 
@@ -335,8 +362,10 @@
     src[p].phase := Idle;
     src[p].next := 0;
     src[p].last := -1;
+    src[p].trained := false;
     StopTrack(p);
   end;
+  untrainedReclaim := false;
 end;
 
 startstate "core reset"
@@ -386,6 +415,11 @@
       end
   end;
 
+-- A gate without training data keeps nothing, so it must not take the set
+-- of a window that is still filling or being read.
+invariant "untrained header displaces no window"
+  !untrainedReclaim;
+
 cover "kept cell readable"
   exists s : SetId do exists p : Part do
     sets[s].state = Readable & sets[s].win >= 2 & sets[s].bitmap[p][0]
@@ -393,3 +427,17 @@
 
 cover "pool full"
   exists s : SetId do sets[s].used = SLOTS & sets[s].state = Readable end;
+
+cover "untrained header discarded"
+  exists s : SetId do exists p : Part do
+    !src[p].trained & src[p].phase != Idle & track[p].mode = Discard &
+    sets[s].state != Empty & sets[s].win + 2 = src[p].last
+  end end;
+
+-- Below four windows no gate of a reclaimable set has training data, so
+-- the cover is hit only at four windows or more.
+cover "cell in a reclaimable set"
+  WINDOWS < 4 |
+  exists s : SetId do
+    sets[s].state != Empty & sets[s].used > 0 & sets[s].win + 2 < WINDOWS
+  end;
