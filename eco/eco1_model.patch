--- a/murphi/iob_messages.m
+++ b/murphi/iob_messages.m
@@ -18,6 +18,11 @@
   DRAIN_RULE  : true;
   CORE_RESETS : 0;
   PCIE_RESETS : 0;
+  RO_START    : true;
+  RO_WRITES   : 0;
+  RO_HAZARD   : true;
+  RO_WAITED   : true;
+  RO_EXEMPT   : true;
 
 -- -----------------------------------------------------------------------------
 -- Types
@@ -49,6 +54,7 @@
     sent      : boolean;
     retried   : boolean;
     committed : boolean;
+    relaxed   : boolean;
   end;
 
   link_rec : record
@@ -71,6 +77,7 @@
     comp    : boolean;
     payload : payload_t;
     dat_seq : seq_t;
+    dat_ro  : boolean;
   end;
 
 -- -----------------------------------------------------------------------------
@@ -96,6 +103,8 @@
   lost        : array [requester_t] of count_t;
   core_resets : 0..CORE_RESETS;
   pcie_resets : 0..PCIE_RESETS;
+  ro_enable   : array [requester_t] of boolean;
+  ro_writes   : 0..RO_WRITES;
 
 -- -----------------------------------------------------------------------------
 -- Helpers
@@ -128,6 +137,23 @@
   end;
 end;
 
+-- Relaxed Ordering in force for a write, read live from the setting
+function relaxed_now(r : requester_t; e : entry_t) : boolean;
+begin
+  return ro_enable[r] & entries[r][e].kind = WRITE & entries[r][e].relaxed;
+end;
+
+-- What a write's data waits for. With RO_WAITED off, younger writes stop
+-- waiting for relaxed ones, which the model must reject.
+function data_may_go(r : requester_t; e : entry_t) : boolean;
+begin
+  return relaxed_now(r, e) |
+         forall o : entry_t do
+           (older_write(r, o, e) & (RO_WAITED | !relaxed_now(r, o))) ->
+             (entries[r][o].phase = ACCEPTED & entries[r][o].comp)
+         end;
+end;
+
 function older_writes_committed(r : requester_t; e : entry_t) : boolean;
 begin
   return forall o : entry_t do
@@ -142,6 +168,13 @@
   end;
 end;
 
+-- The choice between data and WriteDataCancel is made when the data goes, as
+-- at the tracker's pick. A relaxed write is not cancelled.
+function cancel_due(r : requester_t; e : entry_t) : boolean;
+begin
+  return CANCEL_RULE & older_write_retried(r, e) & !(RO_EXEMPT & relaxed_now(r, e));
+end;
+
 function same_line_write_ahead(r : requester_t; e : entry_t) : boolean;
 begin
   return exists o : entry_t do
@@ -323,16 +356,6 @@
   end;
 end;
 
-procedure cancel_younger(r : requester_t; e : entry_t);
-begin
-  for y : entry_t do
-    if older(r, e, y) & entries[r][y].kind = WRITE &
-       entries[r][y].phase = ACCEPTED & !entries[r][y].sent then
-      cancel(r, y);
-    endif;
-  end;
-end;
-
 -- An early grant is kept by the lowest live entry of its home that keeps
 -- none. The entry keeps it after it retires and is not allocated meanwhile.
 procedure keep_grant(r : requester_t; h : home_t; k : kind_t);
@@ -448,6 +471,10 @@
     end;
     core_resets := core_budget;
     pcie_resets := pcie_budget;
+    for r : requester_t do
+      ro_enable[r] := RO_START;
+    end;
+    ro_writes := RO_WRITES;
   end;
 end;
 
@@ -458,10 +485,13 @@
 ruleset r : requester_t do
 
   -- Allocate
-  ruleset k : kind_t; l : line_t do
+  -- RO is drawn only for a write that has an older write live, since it
+  -- changes nothing for any other, and the duplicate states are left out.
+  ruleset k : kind_t; l : line_t; ro : boolean do
     rule "allocate"
       !draining[r] & allocated[r] < REQUESTS &
-      exists e : entry_t do !live(r, e) & !keeps[r][e] end
+      exists e : entry_t do !live(r, e) & !keeps[r][e] end &
+      (ro -> (k = WRITE & exists o : entry_t do live(r, o) & entries[r][o].kind = WRITE end))
     ==>
     var slot : entry_t;
     begin
@@ -478,6 +508,7 @@
         x.gen := false;
         x.retried := false;
         x.committed := false;
+        x.relaxed := ro;
         if k = READ then
           x.sees := last_write[r][l];
         else
@@ -496,28 +527,35 @@
     rule "issue"
       (entries[r][e].phase = WAIT | entries[r][e].phase = HELD) &
       (!draining[r] | (DRAIN_RULE & entries[r][e].kind = WRITE)) &
-      !same_line_write_ahead(r, e) &
+      (!same_line_write_ahead(r, e) | (!RO_HAZARD & relaxed_now(r, e))) &
       (entries[r][e].kind = READ -> older_writes_complete(r, e)) &
-      (entries[r][e].phase = HELD -> !older_write_retried(r, e))
+      (entries[r][e].phase = HELD -> (!older_write_retried(r, e) | (RO_EXEMPT & relaxed_now(r, e))))
     ==>
     begin
       send_req(r, e, true);
     end;
 
-    -- Send write data
+    -- Send write data or cancel
+    -- A relaxed write goes without the older writes' Comp and frees its home
+    -- buffer, so it never holds one that an older retried write waits for.
     rule "send data"
-      entries[r][e].phase = ACCEPTED & !entries[r][e].sent & older_writes_complete(r, e)
+      entries[r][e].phase = ACCEPTED & !entries[r][e].sent & (data_may_go(r, e) | cancel_due(r, e))
     ==>
     begin
-      alias x : entries[r][e]; b : buffers[home_of(entries[r][e].line)][entries[r][e].dbid] do
-        assert b.state = BUSY & b.owner = r & b.entry = e & b.gen = x.gen "data names a foreign buffer";
-        b.payload := DATA;
-        b.dat_seq := x.seq;
-        x.sent := true;
-        if x.comp then
-          retire(r, e);
-        endif;
-      end;
+      if cancel_due(r, e) then
+        cancel(r, e);
+      else
+        alias x : entries[r][e]; b : buffers[home_of(entries[r][e].line)][entries[r][e].dbid] do
+          assert b.state = BUSY & b.owner = r & b.entry = e & b.gen = x.gen "data names a foreign buffer";
+          b.payload := DATA;
+          b.dat_seq := x.seq;
+          b.dat_ro := relaxed_now(r, e);
+          x.sent := true;
+          if x.comp then
+            retire(r, e);
+          endif;
+        end;
+      endif;
     end;
 
     -- RetryAck
@@ -535,9 +573,6 @@
       entries[r][e].phase := RETRIED;
       if k = WRITE then
         entries[r][e].retried := true;
-        if CANCEL_RULE then
-          cancel_younger(r, e);
-        endif;
       endif;
       take_grant(r, h, k, taken);
       if taken then
@@ -560,9 +595,6 @@
         x.retried := false;
         undefine w.dbid_val;
         undefine w.dbid_comp;
-        if CANCEL_RULE & older_write_retried(r, e) then
-          cancel(r, e);
-        endif;
       end;
     end;
 
@@ -628,11 +660,23 @@
   end;
 
   -- Drain done
+  -- The core side holds RO_ENABLE through the drain and then takes the
+  -- register's reset value.
   rule "drain done"
     draining[r] & entry_idle(r)
   ==>
   begin
     draining[r] := false;
+    ro_enable[r] := false;
+  end;
+
+  -- Configuration write of RO_ENABLE, which the tracker sees at once
+  rule "write RO_ENABLE"
+    ro_writes > 0 & !draining[r]
+  ==>
+  begin
+    ro_writes := ro_writes - 1;
+    ro_enable[r] := !ro_enable[r];
   end;
 
   -- PCIe reset
@@ -724,6 +768,7 @@
           b.comp := false;
           b.payload := NO_DATA;
           undefine b.dat_seq;
+          undefine b.dat_ro;
           if k = WRITE then
             links[r][e].dbid := true;
             links[r][e].dbid_val := slot;
@@ -780,7 +825,8 @@
       if x.payload = DATA then
         assert x.dat_seq + 1 > applied[x.line][x.owner] "write applied out of order";
         assert forall o : entry_t do
-          (live(x.owner, o) & entries[x.owner][o].kind = WRITE & entries[x.owner][o].seq < x.dat_seq)
+          (live(x.owner, o) & entries[x.owner][o].kind = WRITE & entries[x.owner][o].seq < x.dat_seq &
+           !(x.dat_ro & entries[x.owner][o].line != x.line))
             -> entries[x.owner][o].committed
         end "write observable before an older write";
         applied[x.line][x.owner] := x.dat_seq + 1;
@@ -870,3 +916,20 @@
 
 liveness "every request completes"
   quiescent();
+
+-- -----------------------------------------------------------------------------
+-- Relaxed Ordering reached
+-- -----------------------------------------------------------------------------
+
+cover "a relaxed write sends its data ahead of an older write's Comp"
+  exists r : requester_t do exists e : entry_t do exists o : entry_t do
+    entries[r][e].phase = ACCEPTED & entries[r][e].sent & older_write(r, o, e) &
+    !entries[r][o].committed
+  end end end;
+
+cover "a relaxed write sends its data while an older write waits for its resend"
+  exists h : home_t do exists b : buffer_t do exists o : entry_t do
+    buffers[h][b].state = BUSY & buffers[h][b].payload = DATA & buffers[h][b].dat_ro &
+    live(buffers[h][b].owner, o) & entries[buffers[h][b].owner][o].kind = WRITE &
+    entries[buffers[h][b].owner][o].retried & entries[buffers[h][b].owner][o].seq < buffers[h][b].dat_seq
+  end end end;
