diff -ruN a/rtl/iob_core_side.sv b/rtl/iob_core_side.sv
--- a/rtl/iob_core_side.sv
+++ b/rtl/iob_core_side.sv
@@ -77,8 +77,7 @@
   // delay stages make the delayed value change at least one cycle after the
   // edge that raises drain_req, so the held copy keeps the old value with a
   // cycle to spare. The copy then holds until the crossing has been reset and is up again.
-  // RO_ENABLE is held the same way for the ordering change, and nothing in this
-  // revision reads it.
+  // RO_ENABLE is held the same way, so a drain keeps the ordering it began with.
   logic [NODE_W:0] settings_delay [3];
   logic [NODE_W:0] settings;
   logic            settings_load;
@@ -188,6 +187,7 @@
     .req_valid        (req_valid),
     .req_line         (req_line),
     .req_pop          (req_pop),
+    .ro_enable        (settings[NODE_W]),
     .drain_req        (drain_req),
     .drain_done       (drain_done),
     .xing_srst_n      (xing_srst_n),
diff -ruN a/rtl/iob_regs.sv b/rtl/iob_regs.sv
--- a/rtl/iob_regs.sv
+++ b/rtl/iob_regs.sv
@@ -86,15 +86,18 @@
 
   logic [31:0] control_merged;
   logic [31:0] completer_merged;
+  logic [31:0] ordering_merged;
 
   assign control_merged   = merge_bytes({17'h0, mps, 1'b0, node_id}, wr_data, wr_be);
   assign completer_merged = merge_bytes({16'h0, completer_id}, wr_data, wr_be);
+  assign ordering_merged  = merge_bytes({31'h0, ro_enable}, wr_data, wr_be);
 
   always_ff @(posedge clk) begin
     if (!srst_n) begin
       node_id      <= '0;
       mps          <= MPS_RESET;
       completer_id <= '0;
+      ro_enable    <= 1'b0;
     end else if (wr_en) begin
       if (index == IDX_CONTROL) begin
         node_id <= control_merged[NODE_W-1:0];
@@ -103,12 +106,12 @@
       if (index == IDX_COMPLETER_ID) begin
         completer_id <= completer_merged[15:0];
       end
+      if (index == IDX_ORDERING) begin
+        ro_enable <= ordering_merged[0];
+      end
     end
   end
 
-  // Relaxed Ordering switch is reserved in this revision
-  assign ro_enable = 1'b0;
-
   // ---------------------------------------------------------------------------
   // Windows
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/iob_tracker.sv b/rtl/iob_tracker.sv
--- a/rtl/iob_tracker.sv
+++ b/rtl/iob_tracker.sv
@@ -17,6 +17,9 @@
   input  line_req_t          req_line,
   output logic               req_pop,
 
+  // Ordering setting
+  input  logic               ro_enable,
+
   // Drain and crossing reset
   input  logic               drain_req,
   output logic               drain_done,
@@ -108,6 +111,11 @@
   logic [E-1:0]       older_nocomp_q;
   logic [E-1:0]       older_retry_q;
 
+  // Readiness terms as each entry reads them
+  logic [E-1:0]       relaxed_go;
+  logic [E-1:0]       older_wait;
+  logic [E-1:0]       older_held;
+
   // ---------------------------------------------------------------------------
   // Allocation
   // ---------------------------------------------------------------------------
@@ -183,7 +191,7 @@
   // otherwise go in the cycle between.
   assign hazard_any  = |match;
   assign nocomp      = live & write & (~comp | cancel);
-  assign cancel_due  = live & write & dbid_held & ~data_picked & older_retry_q;
+  assign cancel_due  = live & write & dbid_held & ~data_picked & older_held;
   assign nocomp_late = nocomp | cancel_due;
   assign nocomp_any  = |nocomp_late;
   assign retry_any   = |retried_write;
@@ -408,8 +416,8 @@
 
   // A write waits for its same-line hazards, and after a cancel also for older retries
   assign first_ready = live & ~issued & ~hazard_valid
-                     & ((write & ~(reissue & (older_retry_q | {E{reissue_hold_q}})))
-                       | (~write & ~older_nocomp_q & {E{~drain_q}}));
+                     & ((write & ~(reissue & (older_held | {E{reissue_hold_q}})))
+                       | (~write & ~older_wait & {E{~drain_q}}));
 
   assign late_request = (first_ready | granted) & ~fast_onehot & ~late_onehot_q;
 
@@ -473,7 +481,7 @@
   logic [E-1:0] send_vec;
 
   // Every older write must have its Comp, unless an older retry forces a cancel
-  assign data_request = live & write & dbid_held & ~data_picked & (~older_nocomp_q | older_retry_q);
+  assign data_request = live & write & dbid_held & ~data_picked & (~older_wait | older_held);
 
   iob_tracker_oldest #(
     .WIDTH (E)
@@ -487,7 +495,7 @@
 
   assign data_pick        = data_any && txdat_credit;
   assign data_pick_index  = data_grant_index;
-  assign data_pick_cancel = |(data_grant & older_retry_q);
+  assign data_pick_cancel = |(data_grant & older_held);
   assign pick_vec         = data_pick ? data_grant : '0;
 
   always_ff @(posedge clk) begin
@@ -665,9 +673,7 @@
     logic [NODE_W-1:0]  home_q;
     logic [3:0]         pcrd_type_q;
 
-    // Relaxed Ordering is stored for the ordering change and kept, because
-    // nothing in this revision reads it.
-    (* keep *) logic    relaxed_q;
+    logic               relaxed_q;
 
     // The lowest free entry takes every request shown, which keeps the
     // enable off the allocation decision. A free entry's fields are unused,
@@ -706,6 +712,13 @@
       end
     end
 
+    // A relaxed write neither waits for older writes nor cancels for their
+    // retries. Same-line hazards and the wait of younger entries for it are
+    // unchanged.
+    assign relaxed_go[i] = relaxed_q & write_q & ro_enable;
+    assign older_wait[i] = older_nocomp_q[i] & ~relaxed_go[i];
+    assign older_held[i] = older_retry_q[i] & ~relaxed_go[i];
+
     assign write[i]     = write_q;
     assign line_addr[i] = line_addr_q;
     assign tgt_id[i]    = tgt_id_q;
diff -ruN a/tb/iob_home_model.sv b/tb/iob_home_model.sv
--- a/tb/iob_home_model.sv
+++ b/tb/iob_home_model.sv
@@ -62,6 +62,8 @@
   bit          spread_types  = 0;
   int          foreign_held  = 0;
   int          credits       = 15;
+  int          retry_delay   = 0;
+  bit          txdat_hold    = 0;
   logic [10:0] node_a        = 11'h2AA;
   logic [10:0] node_b        = 11'h555;
   logic [10:0] more_nodes [$];
@@ -440,7 +442,7 @@
         grant_after[key] = cycle + 32'(grant_hold);
       end
       waiting[key] = count_of(waiting, key) + 1;
-      push_rsp(cycle, txn, RSP_RETRYACK, 2'b00, pcrd);
+      push_rsp(cycle + 32'(retry_delay), txn, RSP_RETRYACK, 2'b00, pcrd);
     end
   endfunction
 
@@ -934,7 +936,7 @@
           req_lcrdv <= 1'b1;
           req_credits_out++;
         end
-        if (dat_credits_out < credits) begin
+        if (dat_credits_out < credits && !txdat_hold) begin
           txdat_lcrdv <= 1'b1;
           dat_credits_out++;
         end
diff -ruN a/tb/iob_ref_model.sv b/tb/iob_ref_model.sv
--- a/tb/iob_ref_model.sv
+++ b/tb/iob_ref_model.sv
@@ -48,6 +48,9 @@
     bit           comp_owed;
     bit           stale;
     bit           passed_over;
+    bit           ro;
+    bit           relaxed;
+    bit           exempt;
     int           txn;
   } entry_t;
 
@@ -76,6 +79,14 @@
   // Registers
   logic [31:0]  regs [int];
 
+  // A write accepted before the completion of the configuration write that
+  // clears RO_ENABLE may still be relaxed, and one accepted before the
+  // completion of the write that sets it may still be cancelled
+  bit           ro_clear_open;
+  int unsigned  ro_clear_request;
+  bit           ro_set_open;
+  int unsigned  ro_set_request;
+
   // Expected counters
   int unsigned  cnt_unmapped;
   int unsigned  cnt_poisoned;
@@ -116,6 +127,7 @@
   // Figures of the last run
   int unsigned  completions_seen;
   int unsigned  lines_written;
+  int unsigned  relaxed_passes;
 
   // ---------------------------------------------------------------------------
   // Reporting
@@ -185,6 +197,7 @@
     int field;
     if (offset == 'h004) return 32'h0000_77FF;
     if (offset == 'h008) return 32'h0000_FFFF;
+    if (offset == 'h00C) return 32'h0000_0001;
     if (offset < 'h100 || offset >= 'h200) return 32'h0;
     field = offset & 'h1F;
     case (field)
@@ -225,6 +238,36 @@
   function automatic void reg_reset();
     regs.delete();
     regs['h004] = 32'h0000_1000;
+    ro_clear_open = 0;
+    ro_set_open   = 0;
+    foreach (entries[age]) begin
+      entries[age].exempt = 0;
+    end
+  endfunction
+
+  function automatic bit ro_enabled();
+    return reg_stored('h00C)[0] || ro_clear_open;
+  endfunction
+
+  // Relaxed Ordering switched by a configuration write. Writes still waiting
+  // may follow the new value from then on.
+  function automatic void ro_write(bit was_on);
+    if (was_on && !reg_stored('h00C)[0]) begin
+      ro_clear_open    = 1;
+      ro_clear_request = request_count;
+      foreach (entries[age]) begin
+        entries[age].exempt = 0;
+      end
+    end
+    if (!was_on && reg_stored('h00C)[0]) begin
+      ro_set_open    = 1;
+      ro_set_request = request_count;
+      foreach (entries[age]) begin
+        if (entries[age].write && entries[age].ro && !entries[age].data_sent) begin
+          entries[age].relaxed = 1;
+        end
+      end
+    end
   endfunction
 
   function automatic logic [10:0] node_id();
@@ -281,6 +324,7 @@
     cnt_stray         = 0;
     completions_seen  = 0;
     lines_written     = 0;
+    relaxed_passes    = 0;
     verbose           = 0;
     stale_issue_limit = 0;
     watch_replay      = 0;
@@ -605,6 +649,9 @@
       end
       line = {chi_page[47:12], line_base[11:6]};
       add_entry(1, attr.ns, line, tgt, be, data);
+      entries[next_age - 1].ro      = attr.ro;
+      entries[next_age - 1].relaxed = attr.ro && ro_enabled();
+      entries[next_age - 1].exempt  = attr.ro && reg_stored('h00C)[0] && !ro_set_open && !ro_clear_open;
       mask_passing_write(line, be);
       mem_write(line, be, data);
       lines_written++;
@@ -635,6 +682,7 @@
     bit           crosses;
     logic [63:0]  first_byte;
     logic [63:0]  end_byte;
+    bit           was_on;
 
     dw0    = hdr[31:0];
     dw1    = hdr[63:32];
@@ -669,7 +717,9 @@
     offset = int'({hdr[75:66], 2'b00});
     if (dw0.typ == TYPE_CFG0 && dw0.fmt == FMT_3DW_DATA && !dw0.ep) begin
       push_cpl(cpl_dw0(0, 0, attr), cpl_dw1(CPL_SC, 4), cpl_dw2(dw1.tag, 7'd0), 0, 0, 0);
+      was_on = reg_stored('h00C)[0];
       reg_write(offset, payload[0][31:0], dw1.first_be);
+      ro_write(was_on);
       return;
     end
     if (dw0.typ == TYPE_CFG0 && dw0.fmt == FMT_3DW_NODATA) begin
@@ -773,6 +823,12 @@
         end
       end
     end
+    if (ro_clear_open && expected.request == ro_clear_request) begin
+      ro_clear_open = 0;
+    end
+    if (ro_set_open && expected.request == ro_set_request) begin
+      ro_set_open = 0;
+    end
     void'(exp_cpl.pop_front());
   endfunction
 
@@ -887,7 +943,8 @@
         fail($sformatf("cancelled write of request %0d reissued before the Comp of its cancelled transaction",
                        entries[txn_age[txn]].request));
       end
-      if (cancel_waits.exists(txn_age[txn])) begin
+      // A relaxed write may follow a RO_ENABLE set since its cancel
+      if (cancel_waits.exists(txn_age[txn]) && !entries[txn_age[txn]].relaxed) begin
         for (int i = 0; i < cancel_waits[txn_age[txn]].size(); i++) begin
           found = cancel_waits[txn_age[txn]][i];
           if (entries.exists(found) &&
@@ -977,7 +1034,8 @@
     end
   endfunction
 
-  // Rule 2, then the data against the request's own bytes
+  // Rule 2, which a relaxed write keeps for its own line only, then the data
+  // against the request's own bytes
   function automatic void on_write_data(int txn, logic [63:0] be, logic [511:0] data);
     int unsigned age;
     entry_t      entry;
@@ -991,8 +1049,16 @@
     end
     foreach (entries[older]) begin
       if (older >= age) break;
+      if (entry.relaxed && entries[older].write && !entries[older].has_comp) begin
+        relaxed_passes++;
+        break;
+      end
+    end
+    foreach (entries[older]) begin
+      if (older >= age) break;
       if (entries[older].stale == entry.stale && entries[older].write &&
-          !entries[older].has_comp && !entries[older].passed_over) begin
+          !entries[older].has_comp && !entries[older].passed_over &&
+          !(entry.relaxed && entries[older].line != entry.line)) begin
         entries[older].passed_over = entry.stale;
         fail($sformatf("write data of request %0d line %h before Comp of the write of request %0d line %h%s",
                        entry.request, entry.line << 6, entries[older].request,
@@ -1042,6 +1108,10 @@
       fail($sformatf("WriteDataCancel of request %0d with no older write retried",
                      entries[age].request));
     end
+    if (entries[age].exempt) begin
+      fail($sformatf("WriteDataCancel of request %0d, a relaxed write with RO_ENABLE set throughout",
+                     entries[age].request));
+    end
     entries[age].comp_owed = !entries[age].has_comp;
     entries[age].has_dbid  = 0;
     entries[age].has_comp  = 0;
diff -ruN a/tb/tb_orcasta_iob.sv b/tb/tb_orcasta_iob.sv
--- a/tb/tb_orcasta_iob.sv
+++ b/tb/tb_orcasta_iob.sv
@@ -565,6 +565,8 @@
     u_home.more_nodes.delete();
     u_home.foreign_held  = 0;
     u_home.keeps_state   = $test$plusargs("home_keeps_state");
+    u_home.retry_delay   = 0;
+    u_home.txdat_hold    = 0;
     u_home.retry_once.delete();
     u_home.late_comp.delete();
     u_host.ready_mode    = 0;
@@ -2907,6 +2909,488 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run 18: Relaxed Ordering
+  // ---------------------------------------------------------------------------
+
+  localparam int ORDERING   = 'h00C;
+  localparam int SLOW_COMP  = 600;
+  localparam int GAIN_LINES = 256;
+  localparam int GAIN_MIN   = 900;
+
+  // RXRSP flits at the pins, logged while log_rsp is set
+  typedef struct {
+    int unsigned cycle;
+    logic [4:0]  opcode;
+    int          txn;
+  } rsp_seen_t;
+
+  rsp_seen_t   rsp_seen [$];
+  bit          log_rsp   = 0;
+
+  // Counted like the home model's data events, which it takes one edge later
+  always @(negedge clk_core) begin
+    chi_rsp_flit_t flit;
+    flit = chi_rxrsp_flit;
+    if (log_rsp && rst_core_n && chi_rxrsp_flitv) begin
+      rsp_seen.push_back('{u_home.cycle + 1, flit.opcode, int'(flit.txn_id)});
+    end
+  end
+
+  // Pin cycle of the first RXRSP flit of a kind for a TxnID, or -1
+  function automatic int rsp_at(int txn, logic [4:0] opcode, logic [4:0] other);
+    foreach (rsp_seen[i]) begin
+      if (rsp_seen[i].txn == txn && (rsp_seen[i].opcode == opcode || rsp_seen[i].opcode == other)) begin
+        return int'(rsp_seen[i].cycle);
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic line_t chi_line_b(logic [63:0] addr);
+    return {WIN1_CHI[47:12] + addr[47:12] - WIN1_BASE[47:12], addr[11:6]};
+  endfunction
+
+  function automatic int req_txn(line_t line);
+    foreach (u_home.req_events[i]) begin
+      if (u_home.req_events[i].line == line) return u_home.req_events[i].txn;
+    end
+    return -1;
+  endfunction
+
+  // The setting is in force at the tracker once its completion is back
+  task automatic set_ordering(bit enable);
+    cfg_write(ORDERING, {31'h0, enable});
+    wait_quiet();
+  endtask
+
+  task automatic ro_write(logic [63:0] addr, int bytes);
+    u_host.source.byte_access(1, addr, bytes, make_attr(0, 1, 0, 0, 0, 0, 2'b00));
+  endtask
+
+  // Data events of the lines first to first + count - 1, and the cycle of the last
+  function automatic int data_span(line_t first, int count, output int last);
+    int seen;
+    seen = 0;
+    last = -1;
+    foreach (u_home.data_events[i]) begin
+      if (u_home.data_events[i].line >= first && u_home.data_events[i].line < first + line_t'(count)) begin
+        seen++;
+        last = int'(u_home.data_events[i].cycle);
+      end
+    end
+    return seen;
+  endfunction
+
+  // Older writes to home B whose Comp the home holds for SLOW_COMP cycles,
+  // then four 4 KB relaxed writes to home A. The rate is the relaxed lines
+  // written per 1,000 cycles from the first relaxed REQ to the last data, and
+  // early counts those written before the first slow Comp.
+  task automatic ro_gain(bit enable, int older, logic [63:0] slow, logic [63:0] fast,
+                         output int rate, output int early);
+    line_t first;
+    int    start;
+    int    last;
+    int    waited;
+    int    slow_comp;
+    first = chi_line(fast);
+
+    set_ordering(enable);
+    u_home.req_events.delete();
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    for (int i = 0; i < older; i++) begin
+      u_home.late_comp[chi_line_b(slow + 64'(i * 64))] = SLOW_COMP;
+    end
+    access_lines(1, slow, older);
+    for (int i = 0; i < 4; i++) begin
+      u_host.source.mem_write(fast + 64'(i * KB4), 1024, 4'hF, 4'hF, make_attr(0, 1, 0, 0, 0, 0, 2'b00));
+    end
+
+    waited = 0;
+    while (data_span(first, GAIN_LINES, last) < GAIN_LINES && waited < 5000) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    start = req_cycle(first, 0);
+    rate  = 0;
+    if (data_span(first, GAIN_LINES, last) < GAIN_LINES || start < 0 || last <= start) begin
+      fail($sformatf("ro_gain: %0d of %0d relaxed lines written", data_span(first, GAIN_LINES, last),
+                     GAIN_LINES));
+    end else begin
+      rate = (GAIN_LINES * 1000 + (last - start) / 2) / (last - start);
+    end
+    wait_quiet();
+
+    slow_comp = comp_cycle(chi_line_b(slow), 0);
+    early     = 0;
+    foreach (u_home.data_events[i]) begin
+      if (u_home.data_events[i].line >= first && u_home.data_events[i].line < first + GAIN_LINES &&
+          int'(u_home.data_events[i].cycle) < slow_comp) begin
+        early++;
+      end
+    end
+    $display("ro_gain: RO_ENABLE %0d, %0d older lines, %0d of %0d relaxed lines written before the first slow Comp",
+             enable, older, early, GAIN_LINES);
+    if (enable && early == 0) begin
+      fail("ro_gain: no relaxed write passed the slow writes with RO_ENABLE set");
+    end
+    if (!enable && early > 0) begin
+      fail("ro_gain: relaxed writes passed the slow writes with RO_ENABLE clear");
+    end
+  endtask
+
+  task automatic run_relaxed();
+    int          rate_off;
+    int          rate_on;
+    int          rate;
+    int          early;
+    logic [63:0] region;
+    line_t       line_x;
+    line_t       line_p;
+    line_t       line_q;
+    line_t       line_s;
+    line_t       line_w;
+    int          q_data;
+    int          p_comp;
+    int          q_comp;
+    int          completed;
+    region = WIN0_BASE + 64'hE8_0000;
+    line_x = chi_line(region);
+    line_p = chi_line(region + 64'h1040);
+    line_q = chi_line(region + 64'h2080);
+    line_s = chi_line(region + 64'h30C0);
+    line_w = chi_line(region + 64'h4100);
+
+    setup();
+    wait_quiet();
+
+    // An older write on a slow home, relaxed writes to the other home behind it
+    ro_gain(0, 1, WIN1_BASE + 64'hE0_0000, WIN0_BASE + 64'hE0_0000, rate_off, early);
+    $display("FIGURE ro_wr_lines_per_kcycle_off %0d", rate_off);
+    ro_gain(1, 1, WIN1_BASE + 64'hE0_1000, WIN0_BASE + 64'hE4_0000, rate_on, early);
+    $display("FIGURE ro_wr_lines_per_kcycle_on %0d", rate_on);
+    if (rate_on < GAIN_MIN) begin
+      fail($sformatf("ro_gain: %0d relaxed lines per 1,000 cycles, at least %0d expected", rate_on, GAIN_MIN));
+    end
+
+    // Write slots free in order, so the three older lines that hold their
+    // data leave the relaxed writes the other 61 slots
+    ro_gain(1, 4, WIN1_BASE + 64'hE0_2000, WIN0_BASE + 64'hEC_0000, rate, early);
+    if (early != WSLOTS - 3) begin
+      fail($sformatf("ro_buffer_bound: %0d relaxed lines written behind three held write slots, expected %0d",
+                     early, WSLOTS - 3));
+    end
+
+    // A relaxed write to the line of an older write still waits for it
+    u_home.req_events.delete();
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    u_home.late_comp[line_x] = 300;
+    access_lines(1, region, 1);
+    ro_write(region + 64'h10, 16);
+    wait_quiet();
+    $display("ro_same_line: older Comp %0d, relaxed REQ %0d and data %0d", comp_cycle(line_x, 0),
+             req_cycle(line_x, 1), data_cycle(line_x, 1));
+    if (req_cycle(line_x, 1) <= comp_cycle(line_x, 0) || data_cycle(line_x, 1) <= comp_cycle(line_x, 0)) begin
+      fail("ro_same_line: the relaxed write went ahead of the older write to its line");
+    end
+
+    // A read and a write without RO wait for the Comp of a relaxed write
+    u_home.req_events.delete();
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    u_home.late_comp[line_p] = 200;
+    u_home.late_comp[line_q] = 400;
+    access_lines(1, region + 64'h1040, 1);
+    ro_write(region + 64'h2080, 64);
+    access_lines(0, region + 64'h30C0, 1);
+    access_lines(1, region + 64'h4100, 1);
+    wait_quiet();
+    q_data = data_cycle(line_q, 0);
+    p_comp = comp_cycle(line_p, 0);
+    q_comp = comp_cycle(line_q, 0);
+    $display("ro_behind: older Comp %0d, relaxed data %0d and Comp %0d, read REQ %0d, write data %0d",
+             p_comp, q_data, q_comp, req_cycle(line_s, 0), data_cycle(line_w, 0));
+    if (q_data < 0 || q_data >= p_comp) begin
+      fail("ro_behind: the relaxed write did not pass the older write");
+    end
+    if (req_cycle(line_s, 0) <= q_comp) begin
+      fail("ro_behind: the read issued before the Comp of the relaxed write");
+    end
+    if (data_cycle(line_w, 0) <= q_comp) begin
+      fail("ro_behind: the write without RO sent data before the Comp of the relaxed write");
+    end
+
+    // RO_ENABLE set while relaxed writes wait, then cleared while others pass
+    set_ordering(0);
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    u_home.late_comp[line_p] = 400;
+    access_lines(1, region + 64'h1040, 1);
+    ro_write(region + 64'h5000, 256);
+    core_cycles(60);
+    cfg_write(ORDERING, 32'h1);
+    core_cycles(150);
+    $display("ro_switch_on: %0d waiting relaxed lines written before the older Comp",
+             data_span(chi_line(region + 64'h5000), 4, q_data));
+    if (data_span(chi_line(region + 64'h5000), 4, q_data) != 4) begin
+      fail("ro_switch_on: waiting relaxed writes did not follow RO_ENABLE once set");
+    end
+    wait_quiet();
+
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    u_home.late_comp[line_p] = 400;
+    access_lines(1, region + 64'h1040, 1);
+    completed = completions_seen;
+    cfg_write(ORDERING, 32'h0);
+    while (completions_seen == completed) begin
+      @(negedge clk_pcie);
+    end
+    ro_write(region + 64'h6000, 256);
+    wait_quiet();
+    void'(data_span(chi_line(region + 64'h6000), 4, q_data));
+    $display("ro_switch_off: older Comp %0d, relaxed writes accepted after the completion written by %0d",
+             comp_cycle(line_p, 0), q_data);
+    if (data_cycle(chi_line(region + 64'h6000), 0) <= comp_cycle(line_p, 0)) begin
+      fail("ro_switch_off: a relaxed write accepted after RO_ENABLE was cleared passed an older write");
+    end
+    u_host.source.cfg_read(ORDERING);
+    wait_quiet();
+  endtask
+
+  // Older write W0 to home B is retried and gets its PCrdGrant only about 500
+  // cycles later, while eight relaxed lines to home A take their DBIDs. With
+  // RO_ENABLE set they send their data and complete before W0 is resent. With
+  // it clear they are ordinary writes, so each one cancels and sends its data
+  // only after W0's resend.
+  task automatic ro_retry_late_grant(bit enable, logic [63:0] older, logic [63:0] relaxed);
+    line_t       line_w;
+    line_t       first;
+    line_t       line;
+    int          w_retry;
+    int          w_resend;
+    int          held;
+    int          last;
+    int unsigned cancels;
+    string       name;
+    line_w = chi_line_b(older);
+    first  = chi_line(relaxed);
+    name   = enable ? "ro_retry_pass" : "ro_retry_base";
+
+    set_ordering(enable);
+    u_home.req_events.delete();
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    rsp_seen.delete();
+    log_rsp = 1;
+    cancels = u_home.cancels;
+    u_home.retry_once[line_w] = 1;
+    u_home.grant_hold = 500;
+    access_lines(1, older, 1);
+    ro_write(relaxed, 512);
+    wait_quiet();
+    log_rsp = 0;
+    u_home.grant_hold = 0;
+
+    w_retry  = rsp_at(req_txn(line_w), RSP_RETRYACK, RSP_RETRYACK);
+    w_resend = req_cycle(line_w, 1);
+    held     = 0;
+    last     = -1;
+    for (int i = 0; i < 8; i++) begin
+      line = first + line_t'(i);
+      if (rsp_at(req_txn(line), RSP_DBIDRESP, RSP_COMPDBIDRESP) >= w_retry) begin
+        held++;
+      end
+      if (enable && (data_cycle(line, 0) < 0 || data_cycle(line, 0) >= w_resend ||
+                     req_cycle(line, 1) >= 0)) begin
+        fail($sformatf("%s: relaxed line %0d not written once ahead of the older write's resend", name, i));
+      end
+      if (!enable && data_cycle(line, 0) <= w_resend) begin
+        fail($sformatf("%s: line %0d written ahead of the older write's resend", name, i));
+      end
+      if (data_cycle(line, 0) > last) begin
+        last = data_cycle(line, 0);
+      end
+    end
+    $display("%s: older RetryAck %0d and resend %0d, %0d of 8 DBIDs after the RetryAck, %0d cancels, last data %0d",
+             name, w_retry, w_resend, held, u_home.cancels - cancels, last);
+    if (w_retry < 0 || w_resend < 0 || held == 0) begin
+      fail($sformatf("%s: the older write was not retried while the relaxed lines took their DBIDs", name));
+    end
+    if (enable && u_home.cancels != cancels) begin
+      fail($sformatf("%s: a relaxed line sent WriteDataCancel", name));
+    end
+    if (!enable && u_home.cancels - cancels != 8) begin
+      fail($sformatf("%s: %0d of 8 lines cancelled", name, u_home.cancels - cancels));
+    end
+  endtask
+
+  // A relaxed line B holds its DBID without a TXDAT L-credit while the older
+  // write A to another line waits for its RetryAck. The credits come back a
+  // step later each time, which moves B's pick from before the RetryAck
+  // reaches the pins to after it takes effect. B sends its data at every step.
+  task automatic ro_retry_step(int step, output int distance);
+    logic [63:0] region;
+    line_t       line_a;
+    line_t       line_b;
+    int unsigned cancels;
+    region = WIN0_BASE + 64'hF0_0000 + 64'(step * 'h4000);
+    line_a = chi_line(region + 64'h1000);
+    line_b = chi_line(region + 64'h2040);
+
+    u_home.req_events.delete();
+    u_home.data_events.delete();
+    rsp_seen.delete();
+    log_rsp = 1;
+    cancels = u_home.cancels;
+
+    // Spend every TXDAT L-credit, the last write line keeps its DBID
+    u_home.txdat_hold = 1;
+    access_lines(1, region, 16);
+    core_cycles(80);
+    u_home.retry_once[line_a] = 1;
+    u_home.retry_delay = 40;
+    u_home.grant_hold  = 60;
+    access_lines(1, region + 64'h1000, 1);
+    ro_write(region + 64'h2040, 64);
+    while (req_cycle(line_a, 0) < 0) begin
+      @(negedge clk_core);
+    end
+    core_cycles(28 + step);
+    u_home.txdat_hold  = 0;
+    u_home.retry_delay = 0;
+    wait_quiet();
+    log_rsp = 0;
+    u_home.grant_hold = 0;
+
+    distance = data_cycle(line_b, 0) - rsp_at(req_txn(line_a), RSP_RETRYACK, RSP_RETRYACK);
+    if (rsp_at(req_txn(line_b), RSP_DBIDRESP, RSP_COMPDBIDRESP) >=
+        rsp_at(req_txn(line_a), RSP_RETRYACK, RSP_RETRYACK)) begin
+      fail($sformatf("ro_retry_window: step %0d, the relaxed line had no DBID at the RetryAck", step));
+    end
+    if (u_home.cancels != cancels || req_cycle(line_b, 1) >= 0 || data_cycle(line_b, 0) < 0 ||
+        data_cycle(line_b, 0) >= req_cycle(line_a, 1)) begin
+      fail($sformatf("ro_retry_window: step %0d, the relaxed line did not send its data once ahead of the resend",
+                     step));
+    end
+  endtask
+
+  task automatic run_relaxed_retry();
+    logic [63:0] region;
+    int          distance;
+    int          nearest;
+    int          farthest;
+    int unsigned cancels;
+    region = WIN0_BASE + 64'hF4_0000;
+
+    setup();
+    ro_retry_late_grant(1, WIN1_BASE + 64'hF0_0000, region);
+    ro_retry_late_grant(0, WIN1_BASE + 64'hF0_1000, region + 64'h1000);
+
+    // Data flit from 5 cycles before the RetryAck to 8 after it
+    set_ordering(1);
+    nearest  = 1000;
+    farthest = -1000;
+    for (int step = 0; step < 14; step++) begin
+      ro_retry_step(step, distance);
+      nearest  = distance < nearest ? distance : nearest;
+      farthest = distance > farthest ? distance : farthest;
+    end
+    $display("ro_retry_window: data flit from %0d to %0d cycles after the older RetryAck, no cancel",
+             nearest, farthest);
+    if (nearest > -1 || farthest < 6) begin
+      fail("ro_retry_window: the steps did not cover the cycles from the pick to the data flit");
+    end
+
+    // One home buffer, the relaxed line takes it while the older line is retried
+    cancels = u_home.cancels;
+    u_home.buffers    = 1;
+    u_home.grant_hold = 4;
+    u_home.retry_once[chi_line(region + 64'h3000)] = 1;
+    u_host.source.mem_write(region + 64'h3000, 32, 4'hF, 4'hF, make_attr(0, 1, 0, 0, 0, 0, 2'b00));
+    wait_quiet(2000);
+    $display("ro_retry_one_buffer: %0d cancels", u_home.cancels - cancels);
+    if (u_home.cancels != cancels) begin
+      fail("ro_retry_one_buffer: the relaxed line sent WriteDataCancel");
+    end
+    u_home.buffers    = 0;
+    u_home.grant_hold = 0;
+    access_lines(0, region, 8);
+    access_lines(0, region + 64'h1000, 8);
+    access_lines(0, region + 64'h3000, 2);
+    set_ordering(0);
+  endtask
+
+  // PCIe reset with relaxed writes held behind same-line writes. The core
+  // side keeps RO_ENABLE through the drain, so the relaxed write to line U,
+  // which issues in the drain, still passes the slow write to line X. The
+  // reset then clears RO_ENABLE.
+  task automatic run_relaxed_pcie_reset();
+    logic [63:0] region;
+    line_t       line_x;
+    line_t       line_u;
+    line_t       line_v;
+    line_t       line_z;
+    int          x_comp;
+    int          reset_cycle;
+    region = WIN0_BASE + 64'hF8_0000;
+    line_x = chi_line(region);
+    line_u = chi_line(region + 64'h1040);
+    line_v = chi_line(region + 64'h2080);
+    line_z = chi_line(region + 64'h30C0);
+
+    setup();
+    set_ordering(1);
+    u_home.req_events.delete();
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    u_home.late_comp[line_x] = 400;
+    u_home.late_comp[line_u] = 150;
+    access_lines(1, region, 1);
+    ro_write(region + 64'h10, 16);
+    ro_write(region + 64'h1040, 64);
+    ro_write(region + 64'h1050, 16);
+    ro_write(region + 64'h2080, 64);
+    access_lines(1, region + 64'h30C0, 1);
+    wait_accepted();
+    core_cycles(60);
+    if (req_cycle(line_x, 1) >= 0 || req_cycle(line_u, 1) >= 0) begin
+      fail("ro_pcie_reset: a relaxed write to a busy line issued before the reset");
+    end
+    reset_cycle = int'(u_home.cycle);
+    pulse_pcie_reset();
+    wait_quiet();
+    x_comp = comp_cycle(line_x, 0);
+    $display("ro_pcie_reset: slow Comp %0d, relaxed data %0d (same line), %0d (drain), %0d, later write data %0d",
+             x_comp, data_cycle(line_x, 1), data_cycle(line_u, 1), data_cycle(line_v, 0),
+             data_cycle(line_z, 0));
+    if (data_cycle(line_x, 1) <= x_comp || data_cycle(line_u, 1) < 0 || data_cycle(line_z, 0) <= x_comp) begin
+      fail("ro_pcie_reset: a held write was not finished in order");
+    end
+    if (req_cycle(line_u, 1) <= reset_cycle) begin
+      fail("ro_pcie_reset: the relaxed write to line U did not issue in the drain");
+    end
+    if (data_cycle(line_u, 1) >= x_comp || data_cycle(line_v, 0) >= x_comp) begin
+      fail("ro_pcie_reset: a relaxed write did not pass the slow write during the drain");
+    end
+
+    // RO_ENABLE is back at its reset value, so a relaxed write waits again
+    setup();
+    u_host.source.cfg_read(ORDERING);
+    u_home.data_events.delete();
+    u_home.comp_events.delete();
+    u_home.late_comp[line_x] = 200;
+    access_lines(1, region, 1);
+    ro_write(region + 64'h4100, 64);
+    wait_quiet();
+    if (data_cycle(chi_line(region + 64'h4100), 0) <= comp_cycle(line_x, 0)) begin
+      fail("ro_pcie_reset: a relaxed write passed after the reset cleared RO_ENABLE");
+    end
+    access_lines(0, region, 5);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -2954,6 +3438,8 @@
         run_pcie_reset();
         restore_models();
         run_pcie_reset_order();
+        restore_models();
+        run_relaxed_pcie_reset();
       end
       "read_mps":          run_read_mps();
       "read_lines":        run_read_lines();
@@ -2963,24 +3449,41 @@
         restore_models();
         run_cancel_comp();
         restore_models();
+        run_relaxed_retry();
+        restore_models();
         run_early_grants();
       end
       "errors":            run_errors();
       "phases":            run_phases();
-      "same_line":         run_same_line();
+      "same_line": begin
+        run_same_line();
+        restore_models();
+        run_relaxed();
+      end
       "backpressure": begin
         run_backpressure();
         restore_models();
         run_np_bypass();
       end
       "config":            run_config();
-      "random":            run_random();
+      "random": begin
+        // The second seed runs with Relaxed Ordering on
+        if (seed[0] == 1'b0) begin
+          cfg_write(ORDERING, 32'h1);
+        end
+        run_random();
+        $display("random: %0d relaxed write lines sent data ahead of an older write's Comp",
+                 relaxed_passes);
+      end
       "cancel_comp":       run_cancel_comp();
       "early_grants":      run_early_grants();
       "np_bypass":         run_np_bypass();
       "pcie_reset_order":  run_pcie_reset_order();
       "core_reset_home":   run_core_reset_home();
       "core_reset_replay": run_core_reset_replay();
+      "relaxed":           run_relaxed();
+      "relaxed_retry":     run_relaxed_retry();
+      "relaxed_reset":     run_relaxed_pcie_reset();
       default:             fail($sformatf("no test named %s", test));
     endcase
 
