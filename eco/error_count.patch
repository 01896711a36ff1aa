ERROR_COUNT saturates at 0xFFFF: RTL, testbench and reference model

diff --git a/model/csc_model.py b/model/csc_model.py
index 303b036..8d6bb2f 100644
--- a/model/csc_model.py
+++ b/model/csc_model.py
@@ -25,6 +25,7 @@ CORDIC_WIDTH = 22
 BANK_WORDS = 256
 MAX_BEAMS = 16
 MAX_CELLS = 64
+TOTAL_MAX = 0xFFFF
 
 
 def check_signed(value, width, name):
@@ -329,6 +330,25 @@ def split_patches(beats):
     return patches
 
 
+@dataclass
+class Totals:
+    patches: int = 0
+    tiles: int = 0
+    errors: int = 0
+
+    def add(self, patches=0, tiles=0, errors=0):
+        # Each step adds the difference of two 8-bit counts, and the error
+        # total holds at 0xFFFF until presetn
+        for count in (patches, tiles, errors):
+            assert 0 <= count < 256
+        self.patches = (self.patches + patches) & TOTAL_MAX
+        self.tiles = (self.tiles + tiles) & TOTAL_MAX
+        self.errors = min(self.errors + errors, TOTAL_MAX)
+
+    def registers(self):
+        return self.patches, self.tiles, self.errors
+
+
 class Block:
     def __init__(self, iterations=ITERATIONS, table=ANGLE_TABLE):
         assert 11 <= iterations <= 15
@@ -340,6 +360,7 @@ class Block:
         self.framing_errors = 0
         self.patches_ended = 0
         self.tiles_ended = 0
+        self.totals = Totals()
 
     def write_patch(self, patch, buffer):
         self.written[buffer] = set()
@@ -347,6 +368,7 @@ class Block:
         self.patches_ended += 1
         if not patch.valid:
             self.framing_errors += 1
+        self.totals.add(patches=1, errors=int(not patch.valid))
         if not patch.descriptor.legal():
             return
 
@@ -376,6 +398,7 @@ class Block:
 
         results = [pixel(x, y, geometry, descriptor, read, self.iterations, self.table) for x, y in requests]
         self.tiles_ended += 1
+        self.totals.add(tiles=1)
         return results
 
     def run(self, beats, geometries, requests):
@@ -436,6 +459,32 @@ def hand_checks():
     assert pixel(100, 120, geometry, Descriptor(4, 8, 0, 5), constant_reader(cells), 13) == (0, 0, 600)
 
 
+def total_checks():
+    # The framing set, then errors in steps of two up to 0xFFFF and over it
+    totals = Totals()
+    totals.add(patches=8, tiles=8, errors=5)
+    for _ in range((0xFFFD - 5) // 2):
+        totals.add(patches=2, errors=2)
+    assert totals.registers() == (0, 8, 0xFFFD), totals
+    totals.add(patches=2, errors=2)
+    assert totals.registers() == (2, 8, 0xFFFF), totals
+    totals.add(patches=2, errors=2)
+    assert totals.registers() == (4, 8, 0xFFFF), totals
+
+    # One step of 255 from far below, and the tile total wrapping
+    totals = Totals(tiles=0xFFFE, errors=0xFF80)
+    totals.add(tiles=3, errors=255)
+    assert totals.registers() == (0, 1, 0xFFFF), totals
+
+    # Every bare descriptor a framing error
+    block = Block()
+    bare = Patch(Descriptor(16, 64, 0, 0), [], False, "beat count")
+    for _ in range(TOTAL_MAX + 5):
+        block.write_patch(bare, 0)
+    assert block.framing_errors == TOTAL_MAX + 5
+    assert block.totals.registers() == (4, 0, 0xFFFF), block.totals
+
+
 def main():
     parser = argparse.ArgumentParser(description="STERNA-CSC reference model")
     parser.add_argument("--iterations", type=int, default=ITERATIONS, choices=range(11, 16))
@@ -445,6 +494,8 @@ def main():
     check_tables()
     print("checking hand-derived pixels")
     hand_checks()
+    print("checking event totals")
+    total_checks()
 
     iterations = arguments.iterations
     print(f"N = {iterations}, C = {cordic_cycles(iterations)}, S = {quotient_steps(iterations)}, "
diff --git a/rtl/csc_apb_regs.sv b/rtl/csc_apb_regs.sv
index 7103ccf..7861d23 100644
--- a/rtl/csc_apb_regs.sv
+++ b/rtl/csc_apb_regs.sv
@@ -159,6 +159,8 @@ module csc_apb_regs (
     logic [7:0]  count_binary;
     logic [7:0]  reference_q;
     logic [15:0] total_q;
+    logic [16:0] sum;
+    logic [15:0] total_d;
 
     // Convert Gray to binary
     always_comb begin
@@ -167,6 +169,15 @@ module csc_apb_regs (
       end
     end
 
+    assign sum = {1'b0, total_q} + {9'd0, 8'(count_binary - reference_q)};
+
+    // Hold the error total at 0xFFFF, so that a link with many errors never reads small
+    if (e == 2) begin : g_saturate
+      assign total_d = sum[16] ? 16'hFFFF : sum[15:0];
+    end else begin : g_wrap
+      assign total_d = sum[15:0];
+    end
+
     csc_clock_gate u_gate_total (
       .clk         (pclk),
       .enable      (count_binary != reference_q),
@@ -181,7 +192,7 @@ module csc_apb_regs (
       end else begin
         reference_q <= count_binary;
         if (!reload) begin
-          total_q <= total_q + {8'd0, 8'(count_binary - reference_q)};
+          total_q <= total_d;
         end
       end
     end
diff --git a/tb/sterna_csc_tb.sv b/tb/sterna_csc_tb.sv
index 8e2cbc9..83e02ff 100644
--- a/tb/sterna_csc_tb.sv
+++ b/tb/sterna_csc_tb.sv
@@ -20,6 +20,7 @@ module sterna_csc_tb;
   localparam real SAMPLE_LEAD_NS = 0.1;
   localparam real DRIVE_NS = 1.0;
   localparam real WATCHDOG_NS = 400000.0;
+  localparam real FRAMING_WATCHDOG_NS = 2000000.0;
 
   // Register map
   localparam logic [11:0] REG_CTRL = 12'h000;
@@ -29,6 +30,7 @@ module sterna_csc_tb;
   localparam logic [11:0] REG_PATCH_COUNT = 12'h020;
   localparam logic [11:0] REG_TILE_COUNT = 12'h024;
   localparam logic [11:0] REG_ERROR_COUNT = 12'h028;
+  localparam int TOTAL_MAX = 65535;
   localparam int APPLY_PENDING = 0;
   localparam int CONFIGURED = 1;
   localparam int CORE_RESET = 2;
@@ -1031,6 +1033,17 @@ module sterna_csc_tb;
     end
   endfunction
 
+  // PATCH_COUNT and TILE_COUNT wrap, ERROR_COUNT holds at its maximum
+  function automatic int counter_total(int kind, int events);
+    if (kind == 2) return events > TOTAL_MAX ? TOTAL_MAX : events;
+    return events % (TOTAL_MAX + 1);
+  endfunction
+
+  function automatic bit counter_allows(int kind, int value, int low, int high);
+    if (kind == 2) return value >= counter_total(kind, low) && value <= counter_total(kind, high);
+    return (value - counter_total(kind, low) + TOTAL_MAX + 1) % (TOTAL_MAX + 1) <= high - low;
+  endfunction
+
   task automatic check_counter(int kind, string label, output int value, input bit now = 1'b0);
     logic [11:0] address = kind == 0 ? REG_PATCH_COUNT : kind == 1 ? REG_TILE_COUNT : REG_ERROR_COUNT;
     logic [31:0] data;
@@ -1039,8 +1052,9 @@ module sterna_csc_tb;
     reg_read(address, data, 1'b0, now);
     counter_range(kind, apb_done_ns - PCLK_NS, low, high);
     value = int'(data);
-    if (data[31:16] != '0 || value < low || value > high)
-      fail($sformatf("%s: %s reads %0d, %0d to %0d expected", label, counter_name(kind), value, low, high));
+    if (data[31:16] != '0 || !counter_allows(kind, value, low, high))
+      fail($sformatf("%s: %s reads %0d, %0d to %0d expected after %0d to %0d events", label, counter_name(kind),
+                     value, counter_total(kind, low), counter_total(kind, high), low, high));
   endtask
 
   task automatic check_counters(string label, bit now = 1'b0);
@@ -1395,6 +1409,105 @@ module sterna_csc_tb;
     if (counts[0] != set_tiles || counts[1] != set_tiles || counts[2] != invalid)
       fail($sformatf("counters %0d, %0d, %0d for %0d patches, %0d tiles and %0d framing errors", counts[0],
                      counts[1], counts[2], set_tiles, set_tiles, invalid));
+    if (name == "framing") run_error_limit();
+  endtask
+
+  // Patches of a descriptor beat alone, each a framing error. Two of them
+  // fill both buffers, and a one-cycle pulse on mbist_en empties the buffers
+  // while the event counts are kept.
+  //
+  // Drive on the falling edge itself, without the usual delay, because each
+  // extra time step slows the run by a tenth. The order against the DMA
+  // driver does not matter, since the edge after the pulse refuses beats.
+  task automatic bare_descriptor_errors(int count);
+    int ended = patch_events.size();
+    int waited = 0;
+    for (int k = 0; k < count; k++) queue_made_patch(make_descriptor(16, 64, 0, 0), 0, 1'b0);
+    while (patch_events.size() < ended + count) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20) begin
+        fail($sformatf("%0d of %0d bare descriptors taken after %0d cycles", patch_events.size() - ended, count,
+                       waited));
+        return;
+      end
+    end
+    if (count == 2 && patch_ready) fail("patch_ready high while both buffers hold a patch");
+    mbist_en = 1'b1;
+    @(negedge clk);
+    mbist_en = 1'b0;
+  endtask
+
+  // Take two bare descriptors at consecutive edges between the same two pclk
+  // edges, so that the APB side adds both in one step
+  task automatic error_pair_in_one_sample();
+    real taken_ns;
+    real offset;
+    int first;
+    int second;
+    clk_cycles(2);
+
+    // Beats queued now are taken at the rising edge after the next falling edge
+    for (int tries = 0; tries < 8; tries++) begin
+      taken_ns = $realtime - DRIVE_NS / 2.0 + 1.5 * clk_period_ns - pclk_phase_ns;
+      offset = taken_ns - PCLK_NS * $floor(taken_ns / PCLK_NS);
+      if (offset > 1.0 && offset + clk_period_ns < PCLK_NS - 1.0) break;
+      clk_cycles(1);
+    end
+    bare_descriptor_errors(2);
+    first = int'($floor((error_events[error_events.size() - 2] - pclk_phase_ns) / PCLK_NS));
+    second = int'($floor((error_events[error_events.size() - 1] - pclk_phase_ns) / PCLK_NS));
+    if (first != second) fail("bench: the two framing errors fall in different pclk periods");
+  endtask
+
+  task automatic expect_error_total(int events, string label);
+    int value;
+    clk_cycles(40);
+    if (error_events.size() != events)
+      fail($sformatf("bench: %0d framing errors, %0d intended", error_events.size(), events));
+    check_counter(2, label, value);
+    note($sformatf("%s: %0d framing errors, ERROR_COUNT reads 0x%04h", label, error_events.size(), value));
+  endtask
+
+  // ERROR_COUNT up to 0xFFFF and past it, PATCH_COUNT past its wrap
+  task automatic run_error_limit();
+    int report = 16384;
+    int counts [3];
+    note($sformatf("phase: bare descriptors up to %0d framing errors, both buffers emptied by mbist_en",
+                   TOTAL_MAX - 2));
+    while (error_events.size() < TOTAL_MAX - 2 && failures == 0) begin
+      bare_descriptor_errors(error_events.size() == TOTAL_MAX - 3 ? 1 : 2);
+      if (error_events.size() >= report) begin
+        note($sformatf("%0d framing errors", error_events.size()));
+        report += 16384;
+      end
+    end
+    if (failures != 0) return;
+    expect_error_total(TOTAL_MAX - 2, "below the limit");
+
+    // Step to exactly 0xFFFF, then over it, two errors at a time
+    note("phase: two framing errors in one pclk period, to 0xFFFF");
+    error_pair_in_one_sample();
+    expect_error_total(TOTAL_MAX, "at the limit");
+    note("phase: two framing errors in one pclk period, past 0xFFFF");
+    error_pair_in_one_sample();
+    expect_error_total(TOTAL_MAX + 2, "past the limit");
+    bare_descriptor_errors(2);
+    expect_error_total(TOTAL_MAX + 4, "two more past the limit");
+    for (int kind = 0; kind < 3; kind++) check_counter(kind, "two more past the limit", counts[kind]);
+    note($sformatf("%0d patches, PATCH_COUNT reads %0d", patch_events.size(), counts[0]));
+    if (patch_events.size() <= TOTAL_MAX)
+      fail($sformatf("only %0d patches, PATCH_COUNT never wrapped", patch_events.size()));
+
+    // presetn clears the held total
+    note("phase: presetn, then two more framing errors");
+    at_pclk_drive();
+    apb_reset_pulse();
+    check_counters("first read after presetn", 1'b1);
+    clk_cycles(40);
+    bare_descriptor_errors(2);
+    clk_cycles(40);
+    check_counters("after presetn and two framing errors");
   endtask
 
   // rst_n alone while traffic runs
@@ -2034,6 +2147,7 @@ module sterna_csc_tb;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.5;
     void'($urandom(seed));
+    if (test_name == "framing") watchdog_ns = FRAMING_WATCHDOG_NS;
     choose_pclk_phase();
     note($sformatf("run %s, seed %0d, clk %0.3f ns, pclk %0.1f ns at phase %0.2f ns", test_name, seed,
                    clk_period_ns, PCLK_NS, pclk_phase_ns));
