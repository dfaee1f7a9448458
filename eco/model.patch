diff --git a/model/Makefile b/model/Makefile
index e822040..9f01aab 100644
--- a/model/Makefile
+++ b/model/Makefile
@@ -11,7 +11,8 @@ FLIPS := flip-compare-bank flip-compare-queue flip-write-back flip-issue-stop fl
          flip-alloc-free flip-entry-seq flip-stray-drop flip-fabric-waits flip-resp-okay flip-order-by-issue \
          flip-hold-none flip-hold-distance-two flip-bypass flip-bypass-queue flip-reread flip-intake-stop \
          flip-seq-keep flip-cores-flush flip-alias-strict flip-arm-after-transfer flip-arm-after-reset \
-         flip-error-at-reset flip-quiet-finish flip-quiet-level flip-ahb-overtake flip-pending-hw flip-rearm-error flip-posted-order
+         flip-error-at-reset flip-quiet-finish flip-quiet-level flip-ahb-overtake flip-pending-hw flip-rearm-error flip-posted-order \
+         flip-drop-slot flip-drop-slot-drain flip-drop-row flip-drop-row-queue flip-drop-row-data
 
 .PHONY: all models flips tool clean $(MODELS) $(FLIPS)
 
@@ -160,5 +161,24 @@ flip-rearm-error: tool
 flip-posted-order: tool
 	$(call check,messages,$@,$(CONFIG2) -e 's/^  POSTED_ORDER: 1;/  POSTED_ORDER: 0;/',posted order)
 
+# INDEX-CHECK DROPS
+
+flip-drop-slot: tool
+	$(call check,messages,$@,$(CONFIG2) -e 's/^  DROP_FREES_SLOT: 1;/  DROP_FREES_SLOT: 0;/',no notification slot leaks)
+
+# The slot invariant is taken out so that the lost slots are seen to stop the doorbells.
+flip-drop-slot-drain: tool
+	$(call check,messages,$@,$(CONFIG2) $(NORESET) -e 's/^  DROP_FREES_SLOT: 1;/  DROP_FREES_SLOT: 0;/' -e '/^invariant "no notification slot leaks"/{N;d}',traffic drains)
+
+flip-drop-row: tool
+	$(call check,messages,$@,$(CONFIG2) -e 's/^  DROP_KEEPS_ROW: 1;/  DROP_KEEPS_ROW: 0;/',dropped doorbell leaves the row unchanged)
+
+flip-drop-row-queue: tool
+	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  DROP_KEEPS_ROW: 1;/  DROP_KEEPS_ROW: 0;/',dropped doorbell leaves its queue row unchanged)
+
+# Without the row invariant the comparison with the reference finds the toggled row.
+flip-drop-row-data: tool
+	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  DROP_KEEPS_ROW: 1;/  DROP_KEEPS_ROW: 0;/' -e '/^invariant "dropped doorbell/{N;d}',tables match the reference)
+
 clean:
 	rm -rf $(BUILD)
diff --git a/model/messages.m b/model/messages.m
index 9a3a434..d964536 100644
--- a/model/messages.m
+++ b/model/messages.m
@@ -5,7 +5,8 @@
 --      timeouts, late replies, core and both-domain resets; firmware only
 --      sets engine enable
 --   2  handshake: AHB transfers of every kind with each reset alone and both,
---      shadow accesses, doorbells, moderation and posted writes; non-posted
+--      shadow accesses, doorbells with moderation and index-check drops, and
+--      posted writes; non-posted
 --      requests only in the start state where the consumers never act
 const
   CONFIG: 1;
@@ -47,6 +48,8 @@ const
   STRAY_DROP: 1;         -- a reply that matches no entry is dropped
   RESP_OKAY: 1;          -- a performed transfer writes OKAY into the response register
   ALIAS_STRICT: 0;       -- 1 flags every stale reply that matches, even after a full wrap
+  DROP_FREES_SLOT: 1;    -- a doorbell dropped by the index check gives its notification slot back
+  DROP_KEEPS_ROW: 1;     -- and leaves armed and pending as they were
 
 type
   entry_t: scalarset(ENTRIES);
@@ -110,6 +113,9 @@ var
   armed: boolean;
   pending: boolean;
   held_back: boolean;                -- ghost: a doorbell was suppressed and not yet announced
+  reserved: 0..NOTE_DEPTH;           -- notification slots reserved by doorbells past ISSUE
+  db_valid: boolean;                 -- a doorbell in RMW
+  db_kind: kind_t;
 
   -- completion queues and arbiter
   pipe_cpl: 0..CPL_DEPTH;
@@ -258,9 +264,9 @@ var next_pending: boolean;
 begin
   if PENDING_HW = 1 then next_pending := pending; else next_pending := data_pending; endif;
   if REARM_ERROR = 1 then
-    performed := !(next_pending & note_count = NOTE_DEPTH);
+    performed := !(next_pending & note_count + reserved = NOTE_DEPTH);
   else
-    performed := note_count < NOTE_DEPTH;
+    performed := note_count + reserved < NOTE_DEPTH;
   endif;
   if performed then
     armed := true;
@@ -290,6 +296,9 @@ begin
   in_count := 0;
   undefine notes;
   note_count := 0;
+  reserved := 0;
+  db_valid := false;
+  undefine db_kind;
   undefine order;
   order_count := 0;
   pipe_cpl := 0;
@@ -314,7 +323,7 @@ begin
   case SHADOW:
     return pipe_cpl < CPL_DEPTH;
   case DOORBELL, DOORBELL_PLAIN:
-    return note_count < NOTE_DEPTH;
+    return note_count + reserved < NOTE_DEPTH;
   case MEMWR:
     return out_count < OUT_DEPTH;
   case CFG, MEMRD:
@@ -336,7 +345,7 @@ end;
 
 function quiet(): boolean;
 begin
-  return !issue_valid & out_count = 0 & in_count = 0 & held_count = 0 & !late_valid & note_count = 0
+  return !issue_valid & !db_valid & out_count = 0 & in_count = 0 & held_count = 0 & !late_valid & note_count = 0
        & pipe_cpl = 0 & reply_cpl = 0 & (forall e: entry_t do !tracker[e].busy end) & ahb_rest();
 end;
 
@@ -366,7 +375,7 @@ end;
 
 ruleset e: entry_t do
   rule "issue host access"
-    !c_reset & issue_valid & issue_resources_free()
+    !c_reset & issue_valid & !db_valid & issue_resources_free()
     & ((issue_kind != CFG & issue_kind != MEMRD) | !enable | !tracker[e].busy | ALLOC_FREE = 0)
   ==>
   var m: message_t;
@@ -379,18 +388,10 @@ ruleset e: entry_t do
       switch issue_kind
       case SHADOW:
         pipe_cpl := pipe_cpl + 1;
-      case DOORBELL:
-        if armed then
-          push_note();
-          armed := false;
-          pending := false;
-          held_back := false;
-        else
-          pending := true;
-          held_back := true;
-        endif;
-      case DOORBELL_PLAIN:
-        push_note();
+      case DOORBELL, DOORBELL_PLAIN:
+        reserved := reserved + 1;
+        db_valid := true;
+        db_kind := issue_kind;
       case MEMWR:
         undefine m;
         m.posted := true;
@@ -418,6 +419,46 @@ ruleset e: entry_t do
   end;
 end;
 
+-- DOORBELL RMW
+-- The index values are not modelled, so the index check may pass or fail.
+-- Nothing issues behind the doorbell until it has left RMW, so the order of
+-- posted items and the row seen by a later AHB write are those of issue.
+ruleset drop: boolean do
+  rule "doorbell read-modify-write"
+    !c_reset & db_valid
+  ==>
+  var
+    was_armed: boolean;
+    was_pending: boolean;
+  begin
+    was_armed := armed;
+    was_pending := pending;
+    if drop then
+      if DROP_FREES_SLOT = 1 then reserved := reserved - 1; endif;
+      if DROP_KEEPS_ROW = 0 & db_kind = DOORBELL then
+        pending := !armed;
+        armed := false;
+      endif;
+      assert armed = was_armed & pending = was_pending "dropped doorbell leaves the row unchanged";
+    else
+      reserved := reserved - 1;
+      if db_kind = DOORBELL_PLAIN then
+        push_note();
+      elsif armed then
+        push_note();
+        armed := false;
+        pending := false;
+        held_back := false;
+      else
+        pending := true;
+        held_back := true;
+      endif;
+    endif;
+    db_valid := false;
+    undefine db_kind;
+  end;
+end;
+
 -- MAILBOX FABRIC AND CORES
 
 rule "fabric takes outbound message"
@@ -685,7 +726,7 @@ end;
 -- An AHB table access takes the next ISSUE slot, ahead of a host access that
 -- may be waiting there.
 rule "AHB access takes ISSUE"
-  !c_reset & c_busy & c_issue & (!issue_valid | AHB_OVERTAKE = 1)
+  !c_reset & c_busy & c_issue & !db_valid & (!issue_valid | AHB_OVERTAKE = 1)
 ==>
 var performed: boolean;
 begin
@@ -839,6 +880,9 @@ begin
   armed := row_armed;
   pending := row_pending;
   held_back := false;
+  reserved := 0;
+  db_valid := false;
+  undefine db_kind;
   pipe_cpl := 0;
   reply_cpl := 0;
   last_reply := false;
@@ -929,6 +973,9 @@ invariant "live request matches its entry"
 invariant "suppressed doorbell stays pending"
   held_back -> pending;
 
+invariant "no notification slot leaks"
+  reserved = (db_valid ? 1 : 0);
+
 -- Both are judged once resets have stopped, since a reset can always end a
 -- transfer or clear the traffic. In configuration 1 a reset is one step and
 -- draining is checked in the runs without resets.
diff --git a/model/pipeline.m b/model/pipeline.m
index b7acad7..a3a3d81 100644
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -6,7 +6,8 @@
 --      change, so requests enter ISSUE straight from the port
 --   2  serialising and queue: IN, DESC and ISSUE with descriptor and
 --      attribute writes and the re-read, one bank without data, and the queue
---      macro with data for doorbells and AHB queue writes
+--      macro with data for doorbells, their index-check drops and AHB queue
+--      writes
 const
   CONFIG: 1;
 
@@ -31,6 +32,7 @@ const
   COMPARE_FULL: 1;       -- the bypass compare takes every address bit (bank and row, queue row)
   WRITE_BACK: 1;         -- the merged word is written at the edge after the read
   DRAIN_PAST_ISSUE: 1;   -- a serialising access waits for the stages past ISSUE only
+  DROP_KEEPS_ROW: 1;     -- a doorbell dropped by the index check writes its row back unchanged
 
 type
   row_t: scalarset(ROWS);
@@ -67,6 +69,7 @@ type
     bank: bank_t;
     writes: boolean;
     merged: word_t;                      -- word written at the next edge
+    dropped: boolean;                    -- a doorbell that failed the index check
   end;
 
   mode_t: enum { NORMAL, SERIAL_RMW, SERIAL_WRITE, REREAD_ISSUE, REREAD_DESC };
@@ -369,11 +372,12 @@ end;
 -- CLOCK EDGE
 -- One rule is one rising edge of core_clk. Every stage moves from the values
 -- before the edge. resource_hold stands for a tracker entry, FIFO space or
--- an output slot that is not free in this cycle.
+-- an output slot that is not free in this cycle. The index values are not
+-- modelled, so a doorbell that issues at this edge may be dropped.
 
-ruleset resource_hold: boolean do
+ruleset resource_hold: boolean; drop: boolean do
   rule "core_clk edge"
-    true
+    !drop | (issue_valid & issue_stage.op = DOORBELL)
   ==>
   var
     bank_read: array [bank_t] of boolean;
@@ -507,6 +511,7 @@ ruleset resource_hold: boolean do
       next.row := candidate.row;
       if next.macro = M_BANK then next.bank := candidate.bank; endif;
       next.writes := writes_table(candidate) & next.macro != M_NONE;
+      next.dropped := drop & candidate.op = DOORBELL;
 
       -- descriptor as the reference sees it at issue
       if candidate.op = CFG_READ | candidate.op = CFG_WRITE then
@@ -551,13 +556,17 @@ ruleset resource_hold: boolean do
         assert old_bit = ref_queue[candidate.row] "queue row differs from acceptance order";
         -- a doorbell toggles the row, so its result depends on the one before
         undefine next.merged;
-        if candidate.op = DOORBELL then
+        if next.dropped & DROP_KEEPS_ROW = 1 then
+          next.merged[0] := old_bit;
+        elsif candidate.op = DOORBELL then
           next.merged[0] := !old_bit;
         else
           next.merged[0] := candidate.bit;
         endif;
         next.merged[1] := false;
-        ref_queue[candidate.row] := next.merged[0];
+        if !next.dropped then
+          ref_queue[candidate.row] := next.merged[0];
+        endif;
       else
         undefine next.merged;
       endif;
@@ -640,5 +649,9 @@ invariant "tables match the reference when the pipeline is empty"
   (!rmw_valid) -> (forall b: bank_t do forall r: row_t do bank[b][r] = ref_bank[b][r] end end
                   & forall r: row_t do queue[r] = ref_queue[r] end);
 
+-- The macro already holds the row as it was before the doorbell.
+invariant "dropped doorbell leaves its queue row unchanged"
+  (rmw_valid & rmw_stage.dropped) -> rmw_stage.merged[0] = queue[rmw_stage.row];
+
 liveness "pipeline drains"
   !in_valid & !desc_valid & !issue_valid & !rmw_valid & !table_valid & mode = NORMAL;
