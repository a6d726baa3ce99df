# ============================================================================
# ahb_error_tb.patch : top bench of release 1.1, AHB-Lite ERROR response
# ============================================================================

Release 1.1 of the top bench (tb/top/dcmp_top_tb.sv). The register slave now
answers a write to ID, STATUS or a counter register, and any access above
DROP_EXCESS, with the two-cycle AHB-Lite ERROR response.

New run ahb_error (+test=ahb_error +seed=8). After four blocks of traffic,
so that BLOCKS_OK, BLOCKS_CRC and DROP_UNKNOWN are not 0, it reads and
writes every word of the register map and fifteen unused words (0x028 to
0x03C, the aliases 0x044, 0x04C, 0x08C, 0x104, 0x20C, 0x404 and 0x80C of
CTRL and SCRATCH on each upper address bit, 0xFF0 and 0xFFC) as four bytes,
two halfwords and a word. Each access must get the response that its word
offset calls for, OKAY with no wait state or ERROR with exactly one wait
cycle and hrdata 0 in both cycles, and each OKAY read must return the whole
word. Every erroring write of the sweep is made with all ones and must leave
SCRATCH, CTRL and the counters as they were, so that a counter clear started
by it would be seen. Directed bus cycles then present a transfer in the
address phase that ends with the second ERROR cycle: an erroring one, an
OKAY read and an OKAY write, IDLE, a write that the master drops in the
second cycle, and an erroring write presented in the first cycle and
replaced in the second. IDLE and BUSY transfers and unselected cycles to
erroring offsets must get OKAY. rst_fab_n is then asserted in a first ERROR
cycle, which must end as OKAY with ahb_hreadyout high, and in a second one,
which must complete as ERROR, and no transfer presented in reset may be
taken. The run ends with a counter clear through CTRL. It fails on the
release 1.0.1 RTL.

Expectations of the earlier runs that release 1.1 changes:

1. The bus monitor no longer requires ahb_hresp low in every cycle. It
   follows each transfer sampled with ahb_hready and rst_fab_n high, and
   requires OKAY with no wait state, or the two-cycle ERROR pattern (first
   cycle ahb_hreadyout 0 and ahb_hresp 1, second cycle 1 and 1, hrdata 0 in
   both). A first ERROR cycle that meets rst_fab_n low must end as OKAY, and
   a second one still completes as ERROR. Its check that ahb_hreadyout is
   high while rst_fab_n is low is kept.
2. The transfer task takes the expected response, OKAY unless given. It
   checks that an ERROR takes exactly one wait cycle with ahb_hresp high and
   hrdata 0, and that an OKAY takes none.
3. The identity check, which all eleven earlier runs make first, expects
   ERROR with read data 0 for its write of the inverted ID value to ID, its
   read of the unused offset 0xFF0 and its write of all ones to 0xFF0. Its
   read of ID after that write still expects the ID value.

Every other check of the earlier runs is unchanged.

--- a/tb/top/dcmp_top_tb.sv
+++ b/tb/top/dcmp_top_tb.sv
@@ -31,6 +31,13 @@
   localparam bit [31:0] SCRATCH_DEFAULT = 32'h0000_0000;
   localparam bit [31:0] STATUS_IDLE     = 32'h0000_0000;
 
+  localparam bit        HRESP_OKAY      = 1'b0;
+  localparam bit        HRESP_ERROR     = 1'b1;
+  localparam bit [1:0]  HTRANS_IDLE     = 2'b00;
+  localparam bit [1:0]  HTRANS_BUSY     = 2'b01;
+  localparam bit [1:0]  HTRANS_NONSEQ   = 2'b10;
+  localparam bit [1:0]  HTRANS_SEQ      = 2'b11;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -1140,12 +1147,48 @@
     #0.2ns;
   endtask
 
-  // Each task starts in a clk_fab cycle and ends 0.2 ns after an edge
+  function automatic string response_name(logic response);
+    if (response === HRESP_OKAY)
+      return "OKAY";
+    if (response === HRESP_ERROR)
+      return "ERROR";
+    return $sformatf("hresp %b", response);
+  endfunction
+
+  function automatic string transfer_name(bit [11:0] address, bit write, bit [2:0] size);
+    string width;
+    case (size)
+      3'b000:  width = "byte";
+      3'b001:  width = "halfword";
+      default: width = "word";
+    endcase
+    return $sformatf("%s %s of %03h", width, write ? "write" : "read", address);
+  endfunction
+
+  // A write to ID, STATUS or a counter, or any access above DROP_EXCESS,
+  // gets ERROR. Narrow accesses are judged by their word offset.
+  function automatic bit error_due(bit [11:0] address, bit write);
+    bit [11:0] offset;
+    offset = {address[11:2], 2'b00};
+    if (offset > REG_DROP_EXCESS)
+      return 1'b1;
+    return write && (offset == REG_ID || offset == REG_STATUS || offset >= REG_COUNT_OK);
+  endfunction
+
+  // ERROR responses that the test thread expects to complete
+  int error_responses_due = 0;
+
+  // Each task starts in a clk_fab cycle and ends 0.2 ns after an edge. An
+  // ERROR takes exactly one wait cycle.
   task automatic ahb_transfer(input bit [11:0] address, input bit write,
                               input bit [31:0] write_value, output bit [31:0] read_value,
-                              input bit [2:0] size = 3'b010);
+                              input bit [2:0] size = 3'b010, input bit response = HRESP_OKAY);
+    int    wait_cycles;
+    string name;
+
+    name = transfer_name(address, write, size);
     ahb_hsel   = 1'b1;
-    ahb_htrans = 2'b10;
+    ahb_htrans = HTRANS_NONSEQ;
     ahb_haddr  = address;
     ahb_hwrite = write;
     ahb_hsize  = size;
@@ -1153,20 +1196,34 @@
       fab_cycle();
     while (!fab_hreadyout);
     ahb_hsel   = 1'b0;
-    ahb_htrans = 2'b00;
+    ahb_htrans = HTRANS_IDLE;
     ahb_hwrite = 1'b0;
     ahb_haddr  = 12'(rng.next());
     ahb_hsize  = 3'b010;
     if (write)
       ahb_hwdata = write_value;
-    do
+    if (response == HRESP_ERROR)
+      error_responses_due++;
+
+    wait_cycles = 0;
+    fab_cycle();
+    while (!fab_hreadyout) begin
+      wait_cycles++;
+      if (fab_hresp !== HRESP_ERROR || fab_hrdata !== 32'd0)
+        fail($sformatf("AHB %s: wait cycle with hresp %b and hrdata %08h", name, fab_hresp, fab_hrdata));
       fab_cycle();
-    while (!fab_hreadyout);
+    end
     read_value = fab_hrdata;
     if (!write && $isunknown(fab_hrdata))
-      fail($sformatf("AHB read of %03h returned unknown bits", address));
-    if (fab_hresp !== 1'b0)
-      fail($sformatf("AHB access to %03h ended with hresp %b", address, fab_hresp));
+      fail($sformatf("AHB %s returned unknown bits", name));
+    if (fab_hresp !== response)
+      fail($sformatf("AHB %s ended with %s, expected %s", name, response_name(fab_hresp),
+                     response_name(response)));
+    else if (wait_cycles != int'(response))
+      fail($sformatf("AHB %s ended with %s after %0d wait cycles, expected %0d", name,
+                     response_name(response), wait_cycles, int'(response)));
+    if (response == HRESP_ERROR && fab_hrdata !== 32'd0)
+      fail($sformatf("AHB %s: hrdata %08h in the second ERROR cycle", name, fab_hrdata));
   endtask
 
   task automatic ahb_write(input bit [11:0] address, input bit [31:0] value);
@@ -1178,13 +1235,63 @@
     ahb_transfer(address, 1'b0, 32'd0, value);
   endtask
 
+  // ==========================================================================
+  // Bus monitor
+  // ==========================================================================
+
+  // Every transfer sampled with rst_fab_n high gets OKAY with no wait state,
+  // or the two-cycle ERROR with hrdata 0. A first ERROR cycle that meets
+  // rst_fab_n low ends as OKAY, and a second one still completes as ERROR.
+  typedef enum int {DUE_OKAY, DUE_ERROR_FIRST, DUE_ERROR_SECOND} response_due_t;
+
+  response_due_t response_due    = DUE_OKAY;
+  bit [11:0]     due_address     = '0;
+  bit            due_write       = 1'b0;
+  bit [2:0]      due_size        = 3'b010;
+  int            errors_seen     = 0;
+  int            errors_cut      = 0;
+
   always @(posedge clk_fab) begin
     if (host_started) begin
-      if (ahb_hresp !== 1'b0)
-        fail("ahb_hresp not OKAY");
       if (!rst_fab_n && ahb_hreadyout !== 1'b1)
         fail("ahb_hreadyout low while rst_fab_n is low");
+      case (response_due)
+        DUE_ERROR_FIRST:
+          if (!rst_fab_n) begin
+            errors_cut++;
+            if (ahb_hresp !== HRESP_OKAY)
+              fail($sformatf("first ERROR cycle of the %s, cut by rst_fab_n: hresp %b, expected OKAY",
+                             transfer_name(due_address, due_write, due_size), ahb_hresp));
+          end
+          else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== HRESP_ERROR || ahb_hrdata !== 32'd0)
+            fail($sformatf("first ERROR cycle of the %s: hreadyout %b, hresp %b, hrdata %08h, expected 0, 1, 0",
+                           transfer_name(due_address, due_write, due_size), ahb_hreadyout, ahb_hresp,
+                           ahb_hrdata));
+        DUE_ERROR_SECOND:
+          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== HRESP_ERROR || ahb_hrdata !== 32'd0)
+            fail($sformatf("second ERROR cycle of the %s: hreadyout %b, hresp %b, hrdata %08h, expected 1, 1, 0",
+                           transfer_name(due_address, due_write, due_size), ahb_hreadyout, ahb_hresp,
+                           ahb_hrdata));
+          else
+            errors_seen++;
+        default:
+          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== HRESP_OKAY)
+            fail($sformatf("hreadyout %b, hresp %b where OKAY with no wait state is due", ahb_hreadyout,
+                           ahb_hresp));
+      endcase
+    end
+
+    // the address phase is not sampled in the first ERROR cycle
+    if (response_due == DUE_ERROR_FIRST && rst_fab_n)
+      response_due <= DUE_ERROR_SECOND;
+    else if (rst_fab_n && ahb_hready && ahb_hsel && ahb_htrans[1]) begin
+      response_due <= error_due(ahb_haddr, ahb_hwrite) ? DUE_ERROR_FIRST : DUE_OKAY;
+      due_address  <= ahb_haddr;
+      due_write    <= ahb_hwrite;
+      due_size     <= ahb_hsize;
     end
+    else
+      response_due <= DUE_OKAY;
   end
 
   // ==========================================================================
@@ -1252,11 +1359,11 @@
       if (value != ID_VALUE)
         fail($sformatf("halfword read of ID reads %08h, expected the whole word %08h", value, ID_VALUE));
     end
-    ahb_write(REG_ID, ~ID_VALUE);
+    ahb_transfer(REG_ID, 1'b1, ~ID_VALUE, value, 3'b010, HRESP_ERROR);
     ahb_read(REG_ID, value);
     if (value != ID_VALUE)
       fail($sformatf("ID reads %08h after a write", value));
-    ahb_read(REG_UNMAPPED, value);
+    ahb_transfer(REG_UNMAPPED, 1'b0, 32'd0, value, 3'b010, HRESP_ERROR);
     if (value != 32'd0)
       fail($sformatf("unmapped address reads %08h", value));
     ahb_read(REG_CTRL, value);
@@ -1293,7 +1400,7 @@
     ahb_read(REG_SCRATCH, value);
     if (value != 32'h0BAD_F00D)
       fail($sformatf("SCRATCH reads %08h after a write behind another slave's wait states", value));
-    ahb_transfer(REG_UNMAPPED, 1'b1, 32'hFFFF_FFFF, unused);
+    ahb_transfer(REG_UNMAPPED, 1'b1, 32'hFFFF_FFFF, unused, 3'b010, HRESP_ERROR);
   endtask
 
   // STATUS once the traffic has drained, and while blocks are in flight
@@ -2074,6 +2181,318 @@
   endtask
 
   // ==========================================================================
+  // ERROR response
+  // ==========================================================================
+
+  bit [31:0] image_scratch = SCRATCH_DEFAULT;
+  bit [31:0] image_counters [6];
+  int        sweep_okay = 0;
+  int        sweep_errors = 0;
+  int        narrow_whole = 0;
+  int        narrow_lanes = 0;
+
+  localparam bit [31:0] ALL_ONES = 32'hFFFF_FFFF;
+
+  function automatic bit [31:0] image_word(bit [11:0] offset);
+    case (offset)
+      REG_ID:      return ID_VALUE;
+      REG_CTRL:    return CTRL_DEFAULT;
+      REG_STATUS:  return STATUS_IDLE;
+      REG_SCRATCH: return image_scratch;
+      default:     return image_counters[(offset - REG_COUNT_OK) / 4];
+    endcase
+  endfunction
+
+  // Every mapped word against the image, once a clear would have reached
+  // the counters' mirror
+  task automatic check_image(string where);
+    bit [31:0] value;
+    repeat (16) fab_cycle();
+    for (int offset = 0; offset <= REG_DROP_EXCESS; offset += 4) begin
+      ahb_read(12'(offset), value);
+      if (value != image_word(12'(offset)))
+        fail($sformatf("%s: register %03h reads %08h, expected %08h", where, offset, value,
+                       image_word(12'(offset))));
+    end
+  endtask
+
+  // The specification does not say whether a narrow write to a RW register
+  // writes its byte lanes or the whole word, and either is accepted. The
+  // bench repeats the byte in every lane.
+  function automatic bit narrow_write_fits(bit [31:0] previous, bit [31:0] result, bit [7:0] written,
+                                           bit [1:0] lane, bit [2:0] size);
+    bit [31:0] merged;
+    merged = previous;
+    for (int index = 0; index < (1 << size); index++)
+      merged[8 * (lane + index) +: 8] = written;
+    if (result == merged && size != 3'b010)
+      narrow_lanes++;
+    else if (result == {4{written}} && size != 3'b010)
+      narrow_whole++;
+    return result == merged || result == {4{written}};
+  endfunction
+
+  // Each size and byte lane of one word, read and then written
+  task automatic sweep_offset(bit [11:0] offset);
+    bit [2:0]  sizes [7];
+    bit [1:0]  lanes [7];
+    bit [11:0] address;
+    bit [31:0] value;
+    bit [31:0] other;
+    bit        response;
+    string     name;
+
+    sizes = '{3'b000, 3'b000, 3'b000, 3'b000, 3'b001, 3'b001, 3'b010};
+    lanes = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd0};
+
+    // reads
+    for (int access = 0; access < 7; access++) begin
+      address = offset | 12'(lanes[access]);
+      response = error_due(address, 1'b0);
+      ahb_transfer(address, 1'b0, 32'd0, value, sizes[access], response);
+      if (response == HRESP_OKAY && value != image_word(offset))
+        fail($sformatf("ahb_error: %s reads %08h, expected %08h",
+                       transfer_name(address, 1'b0, sizes[access]), value, image_word(offset)));
+      if (response == HRESP_OKAY)
+        sweep_okay++;
+      else
+        sweep_errors++;
+    end
+
+    // writes
+    for (int access = 0; access < 7; access++) begin
+      address = offset | 12'(lanes[access]);
+      name = transfer_name(address, 1'b1, sizes[access]);
+      response = error_due(address, 1'b1);
+      if (response == HRESP_ERROR) begin
+        ahb_transfer(address, 1'b1, ALL_ONES, value, sizes[access], HRESP_ERROR);
+        ahb_read(REG_SCRATCH, value);
+        ahb_read(REG_CTRL, other);
+        if (value != image_scratch || other != CTRL_DEFAULT)
+          fail($sformatf("ahb_error: SCRATCH %08h and CTRL %08h after the erroring %s, expected %08h and %08h",
+                         value, other, name, image_scratch, CTRL_DEFAULT));
+        sweep_errors++;
+      end
+      else if (offset == REG_SCRATCH) begin
+        ahb_write(REG_SCRATCH, 32'h5A5A_1234);
+        ahb_transfer(address, 1'b1, {4{8'hC3}}, value, sizes[access], HRESP_OKAY);
+        ahb_read(REG_SCRATCH, value);
+        if (!narrow_write_fits(32'h5A5A_1234, value, 8'hC3, lanes[access], sizes[access]))
+          fail($sformatf("ahb_error: SCRATCH reads %08h after the %s of c3 over 5a5a1234", value, name));
+        image_scratch = value;
+        sweep_okay++;
+      end
+      else begin
+        ahb_transfer(address, 1'b1, 32'd0, value, sizes[access], HRESP_OKAY);
+        ahb_read(REG_CTRL, value);
+        if (value != CTRL_DEFAULT)
+          fail($sformatf("ahb_error: CTRL reads %08h after the %s of 0", value, name));
+        sweep_okay++;
+      end
+    end
+    check_image($sformatf("ahb_error: after the accesses to %03h", offset));
+  endtask
+
+  // One bus cycle: the master drives the address phase and write data given,
+  // and the response sampled at the edge that ends the cycle is judged.
+  task automatic bus_step(string where, bit select, bit [1:0] trans, bit [11:0] address, bit write,
+                          bit [31:0] write_data, bit ready, bit response,
+                          bit judge_data = 1'b0, bit [31:0] data = 32'd0);
+    ahb_hsel   = select;
+    ahb_htrans = trans;
+    ahb_haddr  = address;
+    ahb_hwrite = write;
+    ahb_hsize  = 3'b010;
+    ahb_hwdata = write_data;
+    if (ready && response == HRESP_ERROR)
+      error_responses_due++;
+    fab_cycle();
+    if (fab_hreadyout !== ready || fab_hresp !== response)
+      fail($sformatf("%s: hreadyout %b, hresp %b, expected %b, %b", where, fab_hreadyout, fab_hresp,
+                     ready, response));
+    if (judge_data && fab_hrdata !== data)
+      fail($sformatf("%s: hrdata %08h, expected %08h", where, fab_hrdata, data));
+  endtask
+
+  task automatic bus_idle();
+    ahb_hsel   = 1'b0;
+    ahb_htrans = HTRANS_IDLE;
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = 32'd0;
+  endtask
+
+  // Transfers presented in the cycles of an ERROR response
+  task automatic check_back_to_back();
+    bit [31:0] value;
+    string     where;
+
+    // a read of SCRATCH, an erroring write and a pipelined erroring read
+    where = "ahb_error: read of 028 after the write of 010";
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_COUNT_OK, 1, 32'd0, 1, HRESP_OKAY, 1, image_scratch);
+    bus_step(where, 1, HTRANS_NONSEQ, 12'h028, 0, ALL_ONES, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_NONSEQ, 12'h028, 0, ALL_ONES, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, 12'h028, 0, ALL_ONES, 0, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, 12'h028, 0, ALL_ONES, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, 12'h028, 0, ALL_ONES, 1, HRESP_OKAY);
+
+    // an incrementing burst that runs past DROP_EXCESS, then a read of SCRATCH
+    where = "ahb_error: burst from 020 to 02c, then SCRATCH";
+    bus_step(where, 1, HTRANS_NONSEQ, REG_DROP_UNKNOWN, 0, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_SEQ, REG_DROP_EXCESS, 0, 32'd0, 1, HRESP_OKAY, 1, image_word(REG_DROP_UNKNOWN));
+    bus_step(where, 1, HTRANS_SEQ, 12'h028, 0, 32'd0, 1, HRESP_OKAY, 1, image_word(REG_DROP_EXCESS));
+    bus_step(where, 1, HTRANS_SEQ, 12'h02C, 0, 32'd0, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_SEQ, 12'h02C, 0, 32'd0, 1, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, 32'd0, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, 32'd0, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, 32'd0, 1, HRESP_OKAY, 1, image_scratch);
+
+    // a write of SCRATCH after an erroring write of STATUS
+    where = "ahb_error: write of SCRATCH after the write of STATUS";
+    bus_step(where, 1, HTRANS_NONSEQ, REG_STATUS, 1, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, 32'h6E0B_0001, 1, HRESP_OKAY);
+    bus_idle();
+    image_scratch = 32'h6E0B_0001;
+    ahb_read(REG_SCRATCH, value);
+    if (value != image_scratch)
+      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", where, value, image_scratch));
+
+    // the master drops a write presented in the first cycle
+    where = "ahb_error: write of SCRATCH dropped in the second cycle of 030";
+    bus_step(where, 1, HTRANS_NONSEQ, 12'h030, 1, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_IDLE, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, 32'h0BAD_0002, 1, HRESP_OKAY);
+    bus_idle();
+    ahb_read(REG_SCRATCH, value);
+    if (value != image_scratch)
+      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", where, value, image_scratch));
+
+    // IDLE in the first cycle, a read of ID in the second
+    where = "ahb_error: read of ID in the second cycle of ffc";
+    bus_step(where, 1, HTRANS_NONSEQ, 12'hFFC, 0, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_IDLE, REG_ID, 0, 32'd0, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_ID, 0, 32'd0, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, REG_ID, 0, 32'd0, 1, HRESP_OKAY, 1, ID_VALUE);
+
+    // an erroring write in the first cycle, replaced by a read of CTRL
+    where = "ahb_error: read of CTRL replacing the write of ff0";
+    bus_step(where, 1, HTRANS_NONSEQ, REG_ID, 1, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_UNMAPPED, 1, ALL_ONES, 0, HRESP_ERROR, 1);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_CTRL, 0, ALL_ONES, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, REG_CTRL, 0, ALL_ONES, 1, HRESP_OKAY, 1, CTRL_DEFAULT);
+
+    // IDLE, BUSY and unselected cycles to erroring offsets
+    where = "ahb_error: IDLE, BUSY and unselected cycles";
+    bus_step(where, 0, HTRANS_NONSEQ, REG_UNMAPPED, 1, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_IDLE, REG_ID, 1, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_BUSY, 12'h028, 1, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_BUSY, 12'hFFC, 0, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_IDLE, REG_COUNT_OK, 1, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 0, HTRANS_IDLE, REG_COUNT_OK, 0, ALL_ONES, 1, HRESP_OKAY);
+    bus_idle();
+    check_image("ahb_error: after the transfers in ERROR cycles");
+  endtask
+
+  // rst_fab_n asserted in the first and in the second cycle of an ERROR
+  task automatic check_error_reset();
+    bit [31:0] value;
+    string     where;
+
+    // first cycle, reset held three cycles, an erroring read just after it
+    where = "ahb_error: rst_fab_n in the first ERROR cycle of the write of 010";
+    ahb_write(REG_SCRATCH, 32'h6E0B_0003);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_COUNT_OK, 1, 32'd0, 1, HRESP_OKAY);
+    rst_fab_n = 1'b0;
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, ALL_ONES, 1, HRESP_OKAY);
+    rst_fab_n = 1'b1;
+    bus_step(where, 1, HTRANS_NONSEQ, 12'h034, 0, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 0, HTRANS_IDLE, 12'h034, 0, 32'd0, 0, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, 12'h034, 0, 32'd0, 1, HRESP_ERROR, 1);
+    bus_step(where, 0, HTRANS_IDLE, 12'h034, 0, 32'd0, 1, HRESP_OKAY);
+    bus_idle();
+    image_scratch = SCRATCH_DEFAULT;
+    check_image(where);
+
+    // second cycle, reset for that cycle alone, a write presented in it
+    where = "ahb_error: rst_fab_n in the second ERROR cycle of the read of 800";
+    ahb_write(REG_SCRATCH, 32'h6E0B_0004);
+    bus_step(where, 1, HTRANS_NONSEQ, 12'h800, 0, 32'd0, 1, HRESP_OKAY);
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, 32'd0, 0, HRESP_ERROR, 1);
+    rst_fab_n = 1'b0;
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, 32'd0, 1, HRESP_ERROR, 1);
+    rst_fab_n = 1'b1;
+    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, ALL_ONES, 1, HRESP_OKAY);
+    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, ALL_ONES, 1, HRESP_OKAY, 1, SCRATCH_DEFAULT);
+    bus_idle();
+    image_scratch = SCRATCH_DEFAULT;
+    check_image(where);
+  endtask
+
+  // Every word of the map and the first unused ones, then transfers in
+  // ERROR cycles and rst_fab_n in each of them, with counters that a clear
+  // would change
+  task automatic run_ahb_error();
+    extent_item    items [$];
+    extent_item    item;
+    block_profile  profile;
+    fragment_item  piece;
+    bit [11:0]     spare_offsets [$];
+
+    profile = new();
+    for (int index = 0; index < 4; index++) begin
+      item = new_extent(8'(8'h60 + index), profile);
+      if (index == 3)
+        item.apply_damage(rng, DAMAGE_CRC);
+      items.push_back(item);
+    end
+    snapshot_counters();
+    queue_traffic(items, 4, 256, 2048, 0);
+    piece = new(FRAGMENT_UNKNOWN, null, 8'h3C, 100);
+    piece.bytes = new[40];
+    foreach (piece.bytes[index])
+      piece.bytes[index] = 8'(rng.next());
+    ingress_queue.push_back(piece);
+    model_drop_unknown++;
+    wait_traffic_done("ahb_error");
+    check_counters("ahb_error");
+    check_status_idle("ahb_error");
+
+    // image of the map with traffic ended
+    repeat (16) fab_cycle();
+    read_counters(image_counters);
+    if (image_counters[0] == 32'd0)
+      fail("ahb_error: BLOCKS_OK is 0, so a counter clear would not be seen");
+    image_scratch = 32'h6E0B_0000;
+    ahb_write(REG_SCRATCH, image_scratch);
+
+    // first unused words, aliases of CTRL and SCRATCH on each upper address
+    // bit, and the last word
+    spare_offsets = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h044, 12'h04C,
+                      12'h08C, 12'h104, 12'h20C, 12'h404, 12'h80C, 12'hFF0, 12'hFFC};
+    for (int offset = 0; offset <= REG_DROP_EXCESS; offset += 4)
+      sweep_offset(12'(offset));
+    foreach (spare_offsets[index])
+      sweep_offset(spare_offsets[index]);
+
+    check_back_to_back();
+    check_error_reset();
+
+    $display("INFO ahb_error: sweep of %0d OKAY and %0d ERROR transfers, narrow SCRATCH writes %0d by lane, %0d whole",
+             sweep_okay, sweep_errors, narrow_lanes, narrow_whole);
+    $display("INFO ahb_error: bus monitor saw %0d ERROR responses, %0d cut by rst_fab_n, %0d expected",
+             errors_seen, errors_cut, error_responses_due);
+    if (errors_seen != error_responses_due || errors_cut != 1)
+      fail($sformatf("ahb_error: bus monitor saw %0d ERROR responses and %0d cut, expected %0d and 1",
+                     errors_seen, errors_cut, error_responses_due));
+    check_counter_clear("ahb_error");
+  endtask
+
+  // ==========================================================================
   // Directed cases
   // ==========================================================================
 
@@ -2307,6 +2726,7 @@
       "reset_flash":  run_reset_flash();
       "reset_core":   run_reset_core();
       "reset_fab":    run_reset_fab();
+      "ahb_error":    run_ahb_error();
       "cases": begin
         if (!$value$plusargs("case=%s", case_list))
           fail("run cases needs +case=NAME[,NAME]");
