diff -ruN a/rtl/iob_attr_translate.sv b/rtl/iob_attr_translate.sv
--- a/rtl/iob_attr_translate.sv
+++ b/rtl/iob_attr_translate.sv
@@ -9,6 +9,7 @@
   input  logic [WINDOWS-1:0]              win_select,
   input  logic [47:12]                    page,
   input  logic                            ns,
+  input  logic                            th,
   input  logic [WINDOWS-1:0][47:12]       win_offset,
   input  logic [WINDOWS-1:0][NODE_W-1:0]  win_target,
 
@@ -33,8 +34,17 @@
   // Page translation, modulo 2^36
   assign chi_page = page + offset;
 
-  // No Snoop gives non-snoopable, non-cacheable, no-allocate
-  assign mem_attr = ns ? MEMATTR_NOSNOOP : MEMATTR_SNOOP;
+  // No Snoop gives non-snoopable, non-cacheable, no-allocate. A snoopable
+  // request allocates only with a TPH hint.
+  always_comb begin
+    if (ns)
+      mem_attr = MEMATTR_NOSNOOP;
+    else if (th)
+      mem_attr = MEMATTR_SNOOP;
+    else
+      mem_attr = MEMATTR_SNOOP_NOALLOC;
+  end
+
   assign snp_attr = !ns;
 
 endmodule
diff -ruN a/rtl/iob_pcie_side.sv b/rtl/iob_pcie_side.sv
--- a/rtl/iob_pcie_side.sv
+++ b/rtl/iob_pcie_side.sv
@@ -247,6 +247,7 @@
     .win_select (s2_win_select),
     .page       (s2_page),
     .ns         (s2_ns),
+    .th         (s2_th),
     .win_offset (win_offset),
     .win_target (win_target),
     .chi_page   (s2_chi_page),
diff -ruN a/rtl/iob_pkg.sv b/rtl/iob_pkg.sv
--- a/rtl/iob_pkg.sv
+++ b/rtl/iob_pkg.sv
@@ -102,8 +102,9 @@
   localparam logic [3:0] DAT_WRITEDATACANCEL   = 4'h7;
 
   // MemAttr is {Allocate, Cacheable, Device, EWA}
-  localparam logic [3:0] MEMATTR_SNOOP   = 4'b1101;
-  localparam logic [3:0] MEMATTR_NOSNOOP = 4'b0001;
+  localparam logic [3:0] MEMATTR_SNOOP         = 4'b1101;
+  localparam logic [3:0] MEMATTR_SNOOP_NOALLOC = 4'b0101;
+  localparam logic [3:0] MEMATTR_NOSNOOP       = 4'b0001;
 
   // ---------------------------------------------------------------------------
   // CHI flits, first field at bit 0
diff -ruN a/tb/iob_ref_model.sv b/tb/iob_ref_model.sv
--- a/tb/iob_ref_model.sv
+++ b/tb/iob_ref_model.sv
@@ -105,6 +105,9 @@
   entry_t       entries [int unsigned];
   int unsigned  txn_age [int];
 
+  // TH of every accepted TLP, by request number
+  bit           tph_hint [int unsigned];
+
   // Older writes that a cancelled write waits for, by the cancelled write's age
   typedef int unsigned age_list_t [$];
   age_list_t    cancel_waits [int unsigned];
@@ -695,6 +698,7 @@
       dw_addr = {32'h0, hdr[95:66], 2'b00};
     end
     request_count++;
+    tph_hint[request_count] = dw0.th;
     if (verbose) begin
       $display("[%0.3f ns] request %0d hdr %h", $realtime, request_count, hdr);
     end
@@ -844,6 +848,13 @@
     return 1;
   endfunction
 
+  // MemAttr as {Allocate, Cacheable, Device, EWA}. A snoopable request
+  // allocates only with a TPH hint.
+  function automatic logic [3:0] mem_attr_of(entry_t entry);
+    if (entry.ns) return 4'b0001;
+    return tph_hint[entry.request] ? 4'b1101 : 4'b0101;
+  endfunction
+
   function automatic void check_req_fields(chi_req_flit_t flit, entry_t entry);
     chi_req_flit_t rest;
     logic [6:0]    opcode;
@@ -861,10 +872,9 @@
     if (!entry.stale && flit.src_id != node_id()) begin
       fail($sformatf("REQ TxnID %0d SrcID %h, expected %h", flit.txn_id, flit.src_id, node_id()));
     end
-    if (flit.mem_attr != (entry.ns ? MEMATTR_NOSNOOP : MEMATTR_SNOOP) ||
-        flit.snp_attr != !entry.ns) begin
-      fail($sformatf("REQ TxnID %0d MemAttr %b SnpAttr %b with NS %0d", flit.txn_id,
-                     flit.mem_attr, flit.snp_attr, entry.ns));
+    if (flit.mem_attr != mem_attr_of(entry) || flit.snp_attr != !entry.ns) begin
+      fail($sformatf("REQ TxnID %0d MemAttr %b SnpAttr %b with NS %0d TH %0d", flit.txn_id,
+                     flit.mem_attr, flit.snp_attr, entry.ns, tph_hint[entry.request]));
     end
     rest               = flit;
     rest.opcode        = '0;
@@ -963,12 +973,15 @@
       return;
     end
 
-    // First issue, matched to the oldest unissued line request
+    // First issue, matched to the oldest unissued line request. Reads of one
+    // line may issue in any order, so one with the flit's MemAttr is taken
+    // first.
     have = 0;
-    for (int pass = 0; pass < 2 && !have; pass++) begin
+    for (int pass = 0; pass < 4 && !have; pass++) begin
       foreach (entries[age]) begin
         if (!entries[age].issued && entries[age].write == write && entries[age].line == line &&
-            entries[age].ns == ns && entries[age].stale == (pass == 1)) begin
+            entries[age].ns == ns && entries[age].stale == (pass % 2 == 1) &&
+            (pass >= 2 || mem_attr_of(entries[age]) == flit.mem_attr)) begin
           found = age;
           have  = 1;
           break;
diff -ruN a/tb/iob_tlp_source.sv b/tb/iob_tlp_source.sv
--- a/tb/iob_tlp_source.sv
+++ b/tb/iob_tlp_source.sv
@@ -171,9 +171,9 @@
       end
     endfunction
 
-    function void cfg_read(int offset);
+    function void cfg_read(int offset, tlp_attr_t attr = '0);
       logic [511:0] none [$];
-      send(request_header(FMT_3DW_NODATA, TYPE_CFG0, 64'(offset), 1, 4'hF, 4'h0, '0,
+      send(request_header(FMT_3DW_NODATA, TYPE_CFG0, 64'(offset), 1, 4'hF, 4'h0, attr,
                           take_tag()), none);
     endfunction
 
diff -ruN a/tb/tb_orcasta_iob.sv b/tb/tb_orcasta_iob.sv
--- a/tb/tb_orcasta_iob.sv
+++ b/tb/tb_orcasta_iob.sv
@@ -685,6 +685,7 @@
     attr.ro  = $urandom_range(1, 0);
     attr.ido = $urandom_range(1, 0);
     attr.tc  = 3'($urandom_range(7, 0));
+    attr.th  = $urandom_range(1, 0);
     u_host.source.byte_access(write, addr, count, attr);
   endtask
 
@@ -1558,6 +1559,7 @@
     logic [63:0] last;
     logic [47:0] chi;
     int          mps [7];
+    int unsigned reqs;
 
     // Reset values and the fixed registers
     for (int offset = 0; offset < 'h20; offset += 4) begin
@@ -1607,6 +1609,28 @@
     end
     wait_quiet();
 
+    // TPH hint and No Snoop through every window, one line each
+    reqs = u_home.req_count;
+    for (int n = 0; n < 8; n++) begin
+      base = (n < 4) ? 64'h0000_0000_9000_0000 + 64'(n) * 64'h0010_0000
+                     : 64'h0000_0123_0000_0000 + 64'(n) * 64'h0100_0000;
+      for (int kind = 0; kind < 8; kind++) begin
+        u_host.source.byte_access(kind[2], base + 64'h400 + 64'(kind * 64), 64,
+                                  make_attr(kind[0], 0, 0, 0, 0, kind[1], kind[1] ? 2'(n) : 2'b00));
+      end
+    end
+    wait_quiet();
+    if (u_home.req_count != reqs + 64) begin
+      fail($sformatf("%0d REQ flits for the 64 TPH lines", u_home.req_count - reqs));
+    end
+
+    // TH on configuration requests changes nothing
+    u_host.source.cfg_write('h008, 32'h0000_0321, 4'hF, make_attr(0, 0, 0, 0, 0, 1, 2'b11));
+    u_host.source.cfg_read('h008, make_attr(0, 0, 0, 0, 0, 1, 2'b01));
+    u_host.source.cfg_write('h008, 32'h0000_0200, 4'hF, make_attr(0, 0, 0, 0, 0, 1, 2'b10));
+    u_host.source.cfg_read('h008, make_attr(1, 0, 0, 0, 0, 1, 2'b00));
+    wait_quiet();
+
     // Overlap, the lower window wins, then a disabled window
     set_window(0, WIN0_BASE, WIN0_LAST, WIN0_CHI, HOME_A);
     set_window(5, WIN0_BASE + 64'h1000, WIN0_BASE + 64'h1000, 48'h0040_0000_0000, HOME_B);
