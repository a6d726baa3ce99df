# ============================================================================
# ahb_error_rtl.patch : AHB-Lite ERROR response of the register slave
# ============================================================================

Release 1.1 of the register slave (dcmp_regs, clk_fab). A write to ID,
STATUS or a counter register, and any access above DROP_EXCESS, now ends
with the two-cycle AHB-Lite ERROR response, so that software sees it.
Every other transfer keeps the release 1.0 response, read data and effects.

The error condition is registered with the address phase (resp_first) and
followed by one more cycle (resp_second). These two flops drive ahb_hreadyout
and ahb_hresp in place of the constants. ahb_hreadyout is ORed with the
asserted rst_n, which is the rst_fab_n port itself and not a synchronized
copy, so it is high in every cycle of reset. ahb_hresp is masked with the
reset in the first cycle only.

The released sources are not changed in place. The ECO's make target applies
this patch to a copy of them.

--- a/rtl/top/dcmp_regs.sv
+++ b/rtl/top/dcmp_regs.sv
@@ -48,6 +48,12 @@
   // ==========================================================================
 
   logic                 transfer;
+  logic [9:0]           addr_word;
+  logic                 read_only;
+  logic                 unmapped;
+  logic                 error;
+  logic                 resp_first;
+  logic                 resp_second;
   logic                 phase_write;
   logic                 phase_read;
   logic [9:0]           phase_addr;
@@ -68,9 +74,6 @@
   logic [12:0]          mirror_status;
   logic [31:0]          read_value;
 
-  assign ahb_hreadyout = 1'b1;
-  assign ahb_hresp     = 1'b0;
-
   // ==========================================================================
   // Address phase
   // ==========================================================================
@@ -86,6 +89,13 @@
 
   assign transfer = ahb_hsel && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
 
+  // Writes to read-only registers and any access above DROP_EXCESS
+  assign addr_word = ahb_haddr[11:2];
+  assign read_only = addr_word == ADDR_ID || addr_word == ADDR_STATUS
+                  || (addr_word >= ADDR_BLOCKS_OK && addr_word <= ADDR_DROP_EXCESS);
+  assign unmapped  = addr_word > ADDR_DROP_EXCESS;
+  assign error     = transfer && (unmapped || (ahb_hwrite && read_only));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase_write <= 1'b0;
@@ -102,6 +112,30 @@
   end
 
   // ==========================================================================
+  // Response
+  // ==========================================================================
+
+  // ERROR takes two cycles, the first with a wait state. An erroring access
+  // needs no gating of its own, since its offset is neither CTRL nor SCRATCH
+  // and reads as 0. The second cycle lasts while ahb_hready is low, as a
+  // write's data phase does, so that the master never sees it cut short.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      resp_first  <= 1'b0;
+      resp_second <= 1'b0;
+    end
+    else begin
+      resp_first  <= ahb_hready && error;
+      resp_second <= resp_first || (resp_second && !ahb_hready);
+    end
+  end
+
+  // rst_n is the rst_fab_n port itself, so ahb_hreadyout is high in every
+  // cycle of reset. A response cut in its first cycle ends there as OKAY.
+  assign ahb_hreadyout = !resp_first || !rst_n;
+  assign ahb_hresp     = (resp_first && rst_n) || resp_second;
+
+  // ==========================================================================
   // Writes
   // ==========================================================================
 
