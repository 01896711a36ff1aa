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
index 8e2cbc9..280ed2f 100644
--- a/tb/sterna_csc_tb.sv
+++ b/tb/sterna_csc_tb.sv
@@ -11,6 +11,8 @@ module sterna_csc_tb;
   localparam int TEST_READ_LATENCY = 5;
   localparam real PCLK_NS = 20.0;
   localparam real RESET_NS = 80.0;
+  localparam real EVENT_LOSS_NS = 80.0;
+  localparam real TESTER_NS = 40.0;
 
   // Bench sizes and timing
   localparam int MAX_TILES = 64;
@@ -20,6 +22,7 @@ module sterna_csc_tb;
   localparam real SAMPLE_LEAD_NS = 0.1;
   localparam real DRIVE_NS = 1.0;
   localparam real WATCHDOG_NS = 400000.0;
+  localparam real FRAMING_WATCHDOG_NS = 2000000.0;
 
   // Register map
   localparam logic [11:0] REG_CTRL = 12'h000;
@@ -29,6 +32,7 @@ module sterna_csc_tb;
   localparam logic [11:0] REG_PATCH_COUNT = 12'h020;
   localparam logic [11:0] REG_TILE_COUNT = 12'h024;
   localparam logic [11:0] REG_ERROR_COUNT = 12'h028;
+  localparam int TOTAL_MAX = 65535;
   localparam int APPLY_PENDING = 0;
   localparam int CONFIGURED = 1;
   localparam int CORE_RESET = 2;
@@ -63,6 +67,8 @@ module sterna_csc_tb;
     logic [47:0] data;
   } test_read_t;
 
+  typedef enum logic [1:0] {CLOCKS_STOPPED, CLOCKS_FUNCTIONAL, CLOCKS_TESTER} clock_mode_t;
+
   // Ports
   logic clk;
   logic rst_n;
@@ -147,9 +153,15 @@ module sterna_csc_tb;
   int seed = 1;
   real clk_period_ns = 7.5;
   real pclk_phase_ns = 3.3;
-  bit clocks_running = 1'b0;
+  clock_mode_t clock_mode = CLOCKS_STOPPED;
+  bit clk_stopped = 1'b1;
+  bit pclk_stopped = 1'b1;
+  real clk_half_ns = 3.75;
+  real pclk_half_ns = PCLK_NS / 2.0;
   bit core_armed = 1'b0;
   bit apb_armed = 1'b0;
+  bit core_reset_acted = 1'b0;
+  bit apb_reset_acted = 1'b0;
   int failures = 0;
 
   function automatic void fail(string reason);
@@ -188,30 +200,63 @@ module sterna_csc_tb;
 
   // ---------------------------------------------------------------------
   // Clocks
+  //
+  // Each clock stops low at a falling edge once clock_mode leaves its mode,
+  // and starts again from there. In CLOCKS_TESTER both ports follow one
+  // 40 ns clock in phase, as the tester drives them in scan mode.
 
-  initial begin
+  initial begin : clk_generator
+    clock_mode_t mode;
     clk = 1'b0;
-    wait (clocks_running);
     forever begin
-      #(clk_period_ns / 2.0);
-      clk = 1'b1;
-      #(clk_period_ns / 2.0);
-      clk = 1'b0;
+      wait (clock_mode != CLOCKS_STOPPED);
+      mode = clock_mode;
+      clk_half_ns = mode == CLOCKS_TESTER ? TESTER_NS / 2.0 : clk_period_ns / 2.0;
+      clk_stopped = 1'b0;
+      while (clock_mode == mode) begin
+        #(clk_half_ns);
+        clk = 1'b1;
+        #(clk_half_ns);
+        clk = 1'b0;
+      end
+      clk_stopped = 1'b1;
     end
   end
 
-  initial begin
+  initial begin : pclk_generator
+    clock_mode_t mode;
     pclk = 1'b0;
-    wait (clocks_running);
-    #(pclk_phase_ns);
     forever begin
-      pclk = 1'b1;
-      #(PCLK_NS / 2.0);
-      pclk = 1'b0;
-      #(PCLK_NS / 2.0);
+      wait (clock_mode != CLOCKS_STOPPED);
+      mode = clock_mode;
+      pclk_half_ns = mode == CLOCKS_TESTER ? TESTER_NS / 2.0 : PCLK_NS / 2.0;
+      pclk_stopped = 1'b0;
+      #(mode == CLOCKS_TESTER ? pclk_half_ns : pclk_phase_ns);
+      forever begin
+        pclk = 1'b1;
+        #(pclk_half_ns);
+        pclk = 1'b0;
+        if (clock_mode != mode) break;
+        #(pclk_half_ns);
+      end
+      pclk_stopped = 1'b1;
     end
   end
 
+  // Stop both clocks low at their next falling edges
+  task automatic stop_clocks();
+    clock_mode = CLOCKS_STOPPED;
+    wait (clk_stopped && pclk_stopped);
+  endtask
+
+  // Start both clocks from low, functional clocks with pclk at its chosen
+  // phase, as at the start of the run
+  task automatic start_clocks(clock_mode_t mode);
+    if (!clk_stopped || !pclk_stopped) fail("bench: clocks started while running");
+    clock_mode = mode;
+    wait (!clk_stopped && !pclk_stopped);
+  endtask
+
   // Smallest distance between an edge or sample point of one clock and a
   // reset change placed by the other clock, over a common period
   function automatic real crossing_margin(real phase);
@@ -606,6 +651,8 @@ module sterna_csc_tb;
   int latency_min = 1000;
   int latency_max = -1;
   int core_up_samples = 0;
+  bit no_results = 1'b0;
+  longint no_results_from = 0;
   accepted_t scoreboard [$];
   byte group_choice [int];
 
@@ -634,13 +681,28 @@ module sterna_csc_tb;
   bit test_enable_before = 1'b0;
   int test_reads_checked = 0;
 
+  // Sample before the first rising edge after a stop too, which follows no
+  // falling edge
   always @(negedge clk) begin : core_sampler
     sample_clk = 1'b0;
-    #(clk_period_ns / 2.0 - SAMPLE_LEAD_NS);
+    #(clk_half_ns - SAMPLE_LEAD_NS);
+    if (clk_stopped) begin
+      wait (!clk_stopped);
+      #(clk_half_ns - SAMPLE_LEAD_NS);
+    end
     sample_clk = 1'b1;
     sample_core();
   end
 
+  // Forget the transfers that a core reset cut off
+  task automatic forget_core_traffic();
+    scoreboard.delete();
+    restart_pairing();
+    core_up_samples = 0;
+    dma_fired = 1'b0;
+    compositor_fired = 1'b0;
+  endtask
+
   task automatic restart_pairing();
     parser_in_patch = 1'b0;
     tile_position = 0;
@@ -649,18 +711,15 @@ module sterna_csc_tb;
   endtask
 
   task automatic sample_core();
-    bit patch_fire = patch_valid && patch_ready;
-    bit request_fire = req_valid && req_ready;
+    bit patch_fire = patch_valid && patch_ready === 1'b1;
+    bit request_fire = req_valid && req_ready === 1'b1;
     edge_index++;
     if (!core_armed) return;
 
     // Core reset clears the pipeline and both buffers
     if (!rst_n) begin
-      scoreboard.delete();
-      restart_pairing();
-      core_up_samples = 0;
-      dma_fired = 1'b0;
-      compositor_fired = 1'b0;
+      core_reset_acted = 1'b1;
+      forget_core_traffic();
       return;
     end
     core_up_samples++;
@@ -669,17 +728,20 @@ module sterna_csc_tb;
     if (mbist_en) restart_pairing();
 
     // Ready stays high inside a patch and inside a tile
-    if (!mbist_en && parser_in_patch && !patch_ready)
+    if (!mbist_en && parser_in_patch && patch_ready !== 1'b1)
       fail($sformatf("patch_ready low at edge %0d inside a patch after %0d data beats", edge_index,
                      parser_data_beats));
-    if (!mbist_en && tile_position != 0 && !req_ready)
+    if (!mbist_en && tile_position != 0 && req_ready !== 1'b1)
       fail($sformatf("req_ready low at edge %0d inside a tile after %0d requests", edge_index, tile_position));
 
     dma_fired = patch_fire;
     compositor_fired = request_fire;
     if (patch_fire) take_beat();
     if (request_fire) take_request();
-    if (res_valid) take_result();
+    if (no_results && res_valid !== 1'b0)
+      fail($sformatf("res_valid %b at edge %0d, %0d edges after rst_n in scan mode, which returns no result", res_valid,
+                     edge_index, edge_index - no_results_from));
+    else if (res_valid !== 1'b0) take_result();
     sample_test_port();
   endtask
 
@@ -744,6 +806,7 @@ module sterna_csc_tb;
     accepted_t entry;
     int latency;
     int choice;
+    if (res_valid !== 1'b1) fail($sformatf("res_valid %b at edge %0d", res_valid, edge_index));
     if (scoreboard.size() == 0) begin
       fail($sformatf("result %09h at edge %0d without an accepted request", result, edge_index));
       return;
@@ -763,8 +826,8 @@ module sterna_csc_tb;
     last_result_ns = $realtime;
     results_seen++;
 
-    if (result == entry.pixel.expected) choice = 1;
-    else if (entry.pixel.either && result == entry.pixel.alternative) choice = 2;
+    if (result === entry.pixel.expected) choice = 1;
+    else if (entry.pixel.either && result === entry.pixel.alternative) choice = 2;
     else choice = 0;
     if (choice == 0) begin
       fail($sformatf("pixel %0d,%0d of tile group %0d: result %09h (velocity %0d, variance %0d, power %0d), %09h expected%s",
@@ -797,8 +860,9 @@ module sterna_csc_tb;
       test_expected_valid = 1'b1;
       if (test_checking) test_reads_checked++;
     end
-    if (test_checking && test_expected_valid && mbist_dout != test_expected)
-      fail($sformatf("mbist_dout %012h at edge %0d, %012h expected", mbist_dout, edge_index, test_expected));
+    if (test_checking && test_expected_valid && mbist_dout !== test_expected)
+      fail($sformatf("mbist_dout %012h at edge %0d, %012h expected from test read %0d", mbist_dout, edge_index,
+                     test_expected, test_reads_checked));
   endtask
 
   // ---------------------------------------------------------------------
@@ -809,8 +873,13 @@ module sterna_csc_tb;
 
   always @(negedge pclk) begin : apb_sampler
     apb_sample_clk = 1'b0;
-    #(PCLK_NS / 2.0 - SAMPLE_LEAD_NS);
+    #(pclk_half_ns - SAMPLE_LEAD_NS);
+    if (pclk_stopped) begin
+      wait (!pclk_stopped);
+      #((clock_mode == CLOCKS_TESTER ? pclk_half_ns : pclk_phase_ns) - SAMPLE_LEAD_NS);
+    end
     apb_sample_clk = 1'b1;
+    if (apb_armed && !presetn) apb_reset_acted = 1'b1;
     if (presetn) apb_up_samples++;
     else apb_up_samples = 0;
   end
@@ -821,42 +890,60 @@ module sterna_csc_tb;
   wire patch_fire = patch_valid && patch_ready;
   wire request_fire = req_valid && req_ready;
 
-  // Nothing is taken in reset or at the two edges after its release
+  // Nothing is taken in reset or at the two edges after its release. In
+  // scan mode the synchronizer is bypassed, so only the reset itself holds.
   assert property (@(posedge sample_clk) disable iff (!core_armed)
-                   !rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) |-> !patch_ready && !req_ready)
+                   !rst_n || !scan_mode && (!$past(rst_n, 1) || !$past(rst_n, 2))
+                   |-> patch_ready === 1'b0 && req_ready === 1'b0)
     else fail($sformatf("patch_ready %0d, req_ready %0d at edge %0d, during rst_n or before its synchronizer released the core",
                         patch_ready, req_ready, edge_index));
 
-  assert property (@(posedge sample_clk) disable iff (!core_armed) !rst_n |-> !res_valid)
+  assert property (@(posedge sample_clk) disable iff (!core_armed) !rst_n |-> res_valid === 1'b0)
     else fail("res_valid high during rst_n");
 
   // Nothing is taken while mbist_en is high or at the first edge after it falls
   assert property (@(posedge sample_clk) disable iff (!core_armed)
-                   mbist_en || $past(mbist_en) |-> !patch_ready && !req_ready)
+                   mbist_en || $past(mbist_en) |-> patch_ready === 1'b0 && req_ready === 1'b0)
     else fail($sformatf("patch_ready %0d, req_ready %0d at edge %0d while mbist_en is high or just after it fell",
                         patch_ready, req_ready, edge_index));
 
   assert property (@(posedge sample_clk) disable iff (!core_armed)
-                   !res_valid |-> res_velocity == '0 && res_variance == '0 && res_power == '0)
+                   res_valid !== 1'b1 |-> res_velocity === '0 && res_variance === '0 && res_power === '0)
     else fail("result fields not zero while res_valid is low");
 
   // A result exactly LATENCY edges after each accepted request, and no other
   assert property (@(posedge sample_clk) disable iff (!core_armed)
-                   res_valid |-> $past(request_fire, LATENCY))
+                   res_valid !== 1'b0 |-> $past(request_fire, LATENCY) === 1'b1)
     else fail($sformatf("res_valid at edge %0d without a request accepted %0d edges before", edge_index, LATENCY));
 
   assert property (@(posedge sample_clk) disable iff (!core_armed)
-                   $past(request_fire, LATENCY) && rst_n && core_up_samples >= LATENCY |-> res_valid)
+                   $past(request_fire !== 1'b0, LATENCY) && rst_n && core_up_samples >= LATENCY |-> res_valid === 1'b1)
     else fail($sformatf("no result at edge %0d for the request accepted %0d edges before", edge_index, LATENCY));
 
   assert property (@(posedge apb_sample_clk) disable iff (!apb_armed)
-                   !apb_ready |-> apb_rdata == '0 && !apb_slverr)
+                   apb_ready !== 1'b1 |-> apb_rdata === '0 && apb_slverr === 1'b0)
     else fail("apb_rdata or apb_slverr not zero while apb_ready is low");
 
   assert property (@(posedge apb_sample_clk) disable iff (!apb_armed)
-                   !presetn || !$past(presetn, 1) || !$past(presetn, 2) |-> !apb_ready)
+                   !presetn || !$past(presetn, 1) || !$past(presetn, 2) |-> apb_ready === 1'b0)
     else fail("apb_ready high during presetn or before its synchronizer released the APB side");
 
+  // Every output but mbist_dout is known at each edge of its clock, from the
+  // sample after the one that first saw the reset of its side low. The scan
+  // outputs are judged only while scan_mode is low, because they show a chain's
+  // last flop in scan mode.
+  assert property (@(posedge sample_clk) core_reset_acted
+                   |-> !$isunknown({patch_ready, req_ready, res_valid, res_velocity, res_variance, res_power})
+                       && (scan_mode || !$isunknown(scan_out[7:1])))
+    else fail($sformatf("unknown output at edge %0d: patch_ready %b, req_ready %b, res_valid %b, result %h, %s %b",
+                        edge_index, patch_ready, req_ready, res_valid, {res_velocity, res_variance, res_power},
+                        "scan_out[7:1]", scan_out[7:1]));
+
+  assert property (@(posedge apb_sample_clk) apb_reset_acted
+                   |-> !$isunknown({apb_ready, apb_rdata, apb_slverr}) && (scan_mode || !$isunknown(scan_out[0])))
+    else fail($sformatf("unknown output at a pclk edge: apb_ready %b, apb_rdata %h, apb_slverr %b, scan_out[0] %b",
+                        apb_ready, apb_rdata, apb_slverr, scan_out[0]));
+
   // ---------------------------------------------------------------------
   // APB master
 
@@ -866,7 +953,7 @@ module sterna_csc_tb;
   // Drive a transfer from the next falling pclk edge, or at once when the
   // caller stands just after one; hold it until apb_ready
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
-                              output logic [31:0] rdata, output bit error, input bit now = 1'b0);
+                              output logic [31:0] rdata, output logic error, input bit now = 1'b0);
     int access = 0;
     bit timed;
     if (apb_busy) fail("bench: two APB transfers at once");
@@ -888,7 +975,11 @@ module sterna_csc_tb;
       #(PCLK_NS / 2.0 - DRIVE_NS - SAMPLE_LEAD_NS);
       access++;
       if (!presetn) timed = 1'b0;
-      if (apb_ready) break;
+      if (apb_ready === 1'b1) break;
+      if (apb_ready !== 1'b0) begin
+        fail($sformatf("APB %s of 0x%03h: apb_ready %b", write ? "write" : "read", address, apb_ready));
+        break;
+      end
       if (access > 500) begin
         fail($sformatf("APB %s of 0x%03h never completes", write ? "write" : "read", address));
         break;
@@ -898,6 +989,9 @@ module sterna_csc_tb;
     end
     rdata = apb_rdata;
     error = apb_slverr;
+    if ($isunknown({rdata, error}))
+      fail($sformatf("APB %s of 0x%03h ends with apb_rdata %h, apb_slverr %b", write ? "write" : "read", address,
+                     rdata, error));
     if (timed && access != 2)
       fail($sformatf("APB %s of 0x%03h took %0d access cycles, 2 expected", write ? "write" : "read", address,
                      access));
@@ -912,24 +1006,24 @@ module sterna_csc_tb;
 
   task automatic reg_write(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0, bit now = 1'b0);
     logic [31:0] unused;
-    bit error;
+    logic error;
     apb_transfer(1'b1, address, data, unused, error, now);
-    if (error != error_expected)
+    if (error !== error_expected)
       fail($sformatf("write of %08h to 0x%03h: apb_slverr %0d, %0d expected", data, address, error, error_expected));
   endtask
 
   task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0,
                           input bit now = 1'b0);
-    bit error;
+    logic error;
     apb_transfer(1'b0, address, '0, data, error, now);
-    if (error != error_expected)
+    if (error !== error_expected)
       fail($sformatf("read of 0x%03h: apb_slverr %0d, %0d expected", address, error, error_expected));
   endtask
 
   task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string label);
     logic [31:0] value;
     reg_read(address, value);
-    if (value != expected)
+    if (value !== expected)
       fail($sformatf("%s: 0x%03h reads %08h, %08h expected", label, address, value, expected));
   endtask
 
@@ -962,7 +1056,7 @@ module sterna_csc_tb;
 
   task automatic read_status(output logic [31:0] status);
     reg_read(REG_STATUS, status);
-    if (status[31:3] != '0) fail($sformatf("STATUS reads %08h, unused bits set", status));
+    if (status[31:3] !== '0) fail($sformatf("STATUS reads %08h, unused bits set", status));
   endtask
 
   // Poll STATUS until no apply is pending, and optionally until configured;
@@ -974,7 +1068,7 @@ module sterna_csc_tb;
     real limit = $realtime + timeout_pclk * PCLK_NS;
     while (settled < 2) begin
       read_status(status);
-      if (!status[APPLY_PENDING] && (!need_configured || status[CONFIGURED])) settled++;
+      if (status[APPLY_PENDING] === 1'b0 && (!need_configured || status[CONFIGURED] === 1'b1)) settled++;
       else settled = 0;
       if (settled < 2 && $realtime > limit) begin
         fail($sformatf("%s: STATUS still %08h after %0d pclk cycles", label, status, timeout_pclk));
@@ -1025,12 +1119,23 @@ module sterna_csc_tb;
       if (at <= apb_release_ns + 12.0 * PCLK_NS) unsure = 1'b1;
       if (at + slack > read_ns - 10.0 * PCLK_NS) unsure = 1'b1;
       foreach (core_reset_falls[j])
-        if (at + slack > core_reset_falls[j] - 8.0 * PCLK_NS && at <= core_reset_falls[j]) unsure = 1'b1;
+        if (at + SAMPLE_LEAD_NS > core_reset_falls[j] - EVENT_LOSS_NS && at <= core_reset_falls[j]) unsure = 1'b1;
       high++;
       if (!unsure) low++;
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
@@ -1039,8 +1144,9 @@ module sterna_csc_tb;
     reg_read(address, data, 1'b0, now);
     counter_range(kind, apb_done_ns - PCLK_NS, low, high);
     value = int'(data);
-    if (data[31:16] != '0 || value < low || value > high)
-      fail($sformatf("%s: %s reads %0d, %0d to %0d expected", label, counter_name(kind), value, low, high));
+    if ($isunknown(data) || data[31:16] !== '0 || !counter_allows(kind, value, low, high))
+      fail($sformatf("%s: %s reads %0d, %0d to %0d expected after %0d to %0d events", label, counter_name(kind),
+                     value, counter_total(kind, low), counter_total(kind, high), low, high));
   endtask
 
   task automatic check_counters(string label, bit now = 1'b0);
@@ -1320,10 +1426,10 @@ module sterna_csc_tb;
     clk_cycles(4000);
     $display("FIGURE window_to_ns %0.1f", $realtime);
     if (results_seen != 0) fail($sformatf("%0d results without traffic", results_seen));
-    if (!patch_ready) fail("patch_ready low while the writer waits for a descriptor");
-    if (req_ready) fail("req_ready high with both buffers empty");
+    if (patch_ready !== 1'b1) fail("patch_ready low while the writer waits for a descriptor");
+    if (req_ready !== 1'b0) fail("req_ready high with both buffers empty");
     read_status(status);
-    if (status != 32'h2) fail($sformatf("STATUS reads %08h when configured and idle", status));
+    if (status !== 32'h2) fail($sformatf("STATUS reads %08h when configured and idle", status));
     check_counters("idle");
   endtask
 
@@ -1344,7 +1450,7 @@ module sterna_csc_tb;
     core_reset_pulse();
     wait_apply_done(300, 1'b1, "automatic resend");
     read_status(status);
-    if (!status[CORE_RESET]) fail("STATUS.CORE_RESET clear after rst_n alone");
+    if (status[CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET clear after rst_n alone");
     reg_write(REG_STATUS, 32'h4);
     note($sformatf("phase: %0d tiles of the edges set back to back", set_tiles));
     run_set_tiles(0, set_tiles - 1, 1'b1);
@@ -1395,6 +1501,105 @@ module sterna_csc_tb;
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
+    if (count == 2 && patch_ready !== 1'b0) fail("patch_ready high while both buffers hold a patch");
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
@@ -1421,13 +1626,13 @@ module sterna_csc_tb;
     note("rst_n released; the DMA offers patch 1 and the compositor tile 1 again");
     check_counters("first read after rst_n");
     read_status(status);
-    if (!status[CORE_RESET]) fail($sformatf("STATUS reads %08h after rst_n alone, CORE_RESET clear", status));
+    if (status[CORE_RESET] !== 1'b1) fail($sformatf("STATUS reads %08h after rst_n alone, CORE_RESET clear", status));
     wait_traffic(6000, "traffic after rst_n");
     note("tiles 1 to 3 done with the geometry resent without software");
     check_counters("after the restarted tiles");
     reg_write(REG_STATUS, 32'h4);
     read_status(status);
-    if (status[CORE_RESET]) fail("STATUS.CORE_RESET still set after writing 1");
+    if (status[CORE_RESET] !== 1'b0) fail("STATUS.CORE_RESET still set after writing 1");
 
     // Mid-patch with no tile running, the first request offered at once
     note("phase: rst_n alone while patch 4 is written, no tile running");
@@ -1455,13 +1660,81 @@ module sterna_csc_tb;
     wait_patches_ended(1, 2000, "patch after rst_n");
     expect_no_requests(300, "requests before software applies");
     read_status(status);
-    if (status != 32'h4) fail($sformatf("STATUS reads %08h with the core waiting for software, 00000004 expected", status));
+    if (status !== 32'h4)
+      fail($sformatf("STATUS reads %08h with the core waiting for software, 00000004 expected", status));
     write_geometry(pair_moved, 1, 4);
     reg_write(REG_CTRL, 32'h1);
     wait_apply_done(300, 1'b1, "apply after rst_n");
     wait_traffic(3000, "tile with the new geometry");
     note($sformatf("tile group %0d done with the new geometry", group));
     check_counters("after the new geometry");
+    scan_mode_reset();
+  endtask
+
+  // rst_n pulsed in scan mode with both clocks stopped, while a tile runs.
+  // The samplers see no edge during the pulse, so the bench forgets the
+  // requests in flight itself. The DMA and the compositor offer nothing while
+  // scan_mode is high.
+  task automatic scan_mode_reset();
+    localparam int TESTER_EDGES = 40;
+    logic [31:0] status;
+    int group;
+    note("phase: tile in flight, clocks stopped, rst_n pulsed in scan mode");
+    queue_patch(pair_tile);
+    group = queue_pair_tile(1'b1, 1'b0, TILE_PIXELS);
+    wait_accepted(requests_accepted + 300, 3000, "tile before the stop");
+    at_clk_drive();
+    stop_clocks();
+    note($sformatf("clocks stopped after %0d requests of tile group %0d, %0d results in flight", tile_position, group,
+                   scoreboard.size()));
+    clear_traffic();
+    patch_valid = 1'b0;
+    req_valid = 1'b0;
+    forget_core_traffic();
+
+    // Pulse rst_n in scan mode, scan_en low
+    #(DRIVE_NS);
+    scan_mode = 1'b1;
+    #(DRIVE_NS);
+    core_reset_pulse();
+    #(DRIVE_NS);
+
+    // Run the tester clock with nothing offered, so any result is stale.
+    // The stop lets the last cycle end, which adds one edge.
+    note($sformatf("rst_n pulsed, one %0.0f ns clock on both ports, scan_mode high", TESTER_NS));
+    start_clocks(CLOCKS_TESTER);
+    no_results = 1'b1;
+    no_results_from = edge_index;
+    clk_cycles(TESTER_EDGES - 1);
+    stop_clocks();
+    no_results = 1'b0;
+    note($sformatf("%0d edges in scan mode, clocks stopped again", edge_index - no_results_from));
+    #(DRIVE_NS);
+    scan_mode = 1'b0;
+    #(DRIVE_NS);
+    start_clocks(CLOCKS_FUNCTIONAL);
+
+    // rst_n alone at its specified length brings back the geometry
+    note("phase: functional clocks again, rst_n alone");
+    clk_cycles(8);
+    at_clk_drive();
+    core_reset_pulse();
+    wait_apply_done(600, 1'b1, "resend after rst_n");
+    read_status(status);
+    if (status !== 32'h6) fail($sformatf("STATUS reads %08h after the resend, 00000006 expected", status));
+
+    // Clear the totals before the next read. The reset in scan mode reached
+    // the APB side for one pclk cycle, shorter than the path of the cleared
+    // counts, so the totals are not defined after it.
+    note("phase: presetn alone, then a patch and a tile");
+    at_pclk_drive();
+    apb_reset_pulse();
+    check_counters("first read after presetn", 1'b1);
+    queue_patch(pair_tile);
+    group = queue_pair_tile(1'b1, 1'b0, TILE_PIXELS);
+    wait_traffic(3000, "tile after scan mode");
+    note($sformatf("tile group %0d done after scan mode", group));
+    check_counters("after scan mode");
   endtask
 
   // presetn alone while tiles run, then swept over the apply handshake
@@ -1507,7 +1780,7 @@ module sterna_csc_tb;
           fork
             begin
               logic [31:0] unused;
-              bit error;
+              logic error;
               apb_transfer(1'b1, REG_CTRL, 32'h1, unused, error, 1'b1);
             end
             begin
@@ -1526,8 +1799,10 @@ module sterna_csc_tb;
       end
       wait_apply_done(600, 1'b0, "APPLY_PENDING after presetn");
       read_status(status);
-      if (status[CORE_RESET]) fail($sformatf("STATUS reads %08h after presetn alone, CORE_RESET set", status));
-      if (!status[CONFIGURED]) fail($sformatf("STATUS reads %08h after presetn alone, CONFIGURED clear", status));
+      if (status[CORE_RESET] !== 1'b0)
+        fail($sformatf("STATUS reads %08h after presetn alone, CORE_RESET set", status));
+      if (status[CONFIGURED] !== 1'b1)
+        fail($sformatf("STATUS reads %08h after presetn alone, CONFIGURED clear", status));
       check_shadows(pair_geometry(offsets[k] < 0 ? current : next), "shadows after presetn");
       tiles++;
       wait_accepted(longint'(tiles) * TILE_PIXELS + 200, 6000, "tile after the point");
@@ -1556,7 +1831,7 @@ module sterna_csc_tb;
     core_reset_pulse();
     wait_apply_done(100, 1'b0, "no resend after presetn");
     read_status(status);
-    if (status != 32'h4) fail($sformatf("STATUS reads %08h after rst_n with no apply since presetn", status));
+    if (status !== 32'h4) fail($sformatf("STATUS reads %08h after rst_n with no apply since presetn", status));
     queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
     queue_made_patch(make_descriptor(2, 2, 1, 1), 2, 1'b0);
     wait_traffic(100, "minimum patches");
@@ -1584,9 +1859,10 @@ module sterna_csc_tb;
       check_counters("first read after both resets");
       wait_apply_done(100, 1'b0, "APPLY_PENDING after both resets");
       read_status(status);
-      if (status[CONFIGURED]) fail($sformatf("STATUS reads %08h after both resets, CONFIGURED set", status));
-      if (order == 1 && status[CORE_RESET]) fail("STATUS.CORE_RESET set though rst_n was released first");
-      if (order == 2 && !status[CORE_RESET]) fail("STATUS.CORE_RESET clear though presetn was released first");
+      if (status[CONFIGURED] !== 1'b0)
+        fail($sformatf("STATUS reads %08h after both resets, CONFIGURED set", status));
+      if (order == 1 && status[CORE_RESET] !== 1'b0) fail("STATUS.CORE_RESET set though rst_n was released first");
+      if (order == 2 && status[CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET clear though presetn was released first");
       queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
       group = queue_zero_tile(64);
       wait_patches_ended(1, 200, "patch after both resets");
@@ -1607,9 +1883,9 @@ module sterna_csc_tb;
       fork
         begin
           logic [31:0] unused;
-          bit error;
+          logic error;
           apb_transfer(1'b1, REG_CTRL, 32'h1, unused, error, 1'b1);
-          if (error) fail("APPLY refused with no apply pending");
+          if (error !== 1'b0) fail("APPLY refused with no apply pending");
         end
         begin
           #(real'(offset) * PCLK_NS);
@@ -1642,9 +1918,9 @@ module sterna_csc_tb;
       fork
         begin
           logic [31:0] unused;
-          bit error;
+          logic error;
           apb_transfer(1'b1, REG_CTRL, 32'h1, unused, error, 1'b1);
-          applied_after = !error && apb_done_ns > release_ns;
+          applied_after = error === 1'b0 && apb_done_ns > release_ns;
         end
         begin
           #(real'(offset) * PCLK_NS);
@@ -1660,10 +1936,11 @@ module sterna_csc_tb;
       wait_patches_ended(1, 200, "patch after both resets");
       read_status(status);
       if (applied_after) begin
-        if (!status[CONFIGURED]) wait_apply_done(100, 1'b1, "APPLY completed after both resets");
+        if (status[CONFIGURED] !== 1'b1) wait_apply_done(100, 1'b1, "APPLY completed after both resets");
       end
       else begin
-        if (status[CONFIGURED]) fail($sformatf("STATUS reads %08h after both resets, CONFIGURED set", status));
+        if (status[CONFIGURED] !== 1'b0)
+          fail($sformatf("STATUS reads %08h after both resets, CONFIGURED set", status));
         expect_no_requests(40, "requests before the first apply");
         reg_write(REG_CTRL, 32'h1);
         wait_apply_done(100, 1'b1, "first apply after both resets");
@@ -1919,14 +2196,14 @@ module sterna_csc_tb;
     reg_write(REG_APEX_X + 12'h006, 32'h0000_0123);
     reg_expect(REG_APEX_X + 12'h004, 32'h0000_0123, "APEX_Y written at byte offset 2");
     reg_read(REG_APEX_X + 12'h007, value);
-    if (value != 32'h0000_0123) fail($sformatf("APEX_Y read at byte offset 3 gives %08h", value));
+    if (value !== 32'h0000_0123) fail($sformatf("APEX_Y read at byte offset 3 gives %08h", value));
     write_geometry(pair_base);
 
     // Unmapped offsets and read-only registers
     note("phase: unmapped offsets and read-only registers");
     foreach (unmapped[a]) begin
       reg_read(unmapped[a], value, 1'b1);
-      if (value != 32'h0) fail($sformatf("read of unmapped 0x%03h gives %08h", unmapped[a], value));
+      if (value !== 32'h0) fail($sformatf("read of unmapped 0x%03h gives %08h", unmapped[a], value));
       reg_write(unmapped[a], 32'hFFFF_FFFF, 1'b1);
     end
     for (int kind = 0; kind < 3; kind++) reg_write(REG_PATCH_COUNT + 12'(4 * kind), 32'h0000_00FF, 1'b1);
@@ -1955,7 +2232,7 @@ module sterna_csc_tb;
         write_geometry(pair_moved);
         reg_write(REG_CTRL, 32'h1);
         reg_read(REG_STATUS, value);
-        if (!value[APPLY_PENDING]) fail($sformatf("STATUS reads %08h during a held apply", value));
+        if (value[APPLY_PENDING] !== 1'b1) fail($sformatf("STATUS reads %08h during a held apply", value));
         reg_write(REG_APEX_X, 32'h0000_0555, 1'b1);
         reg_write(REG_THRESHOLD, 32'h0000_0001, 1'b1);
         reg_write(REG_CTRL, 32'h1, 1'b1);
@@ -1983,16 +2260,16 @@ module sterna_csc_tb;
     core_reset_falls.push_back($realtime);
     clk_cycles(20);
     reg_read(REG_STATUS, value);
-    if (!value[CORE_RESET] || value[CONFIGURED])
+    if (value[CORE_RESET] !== 1'b1 || value[CONFIGURED] !== 1'b0)
       fail($sformatf("STATUS reads %08h during rst_n", value));
     reg_write(REG_STATUS, 32'h4);
     reg_read(REG_STATUS, value);
-    if (!value[CORE_RESET]) fail("STATUS.CORE_RESET cleared while the core is in reset");
+    if (value[CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET cleared while the core is in reset");
     at_clk_drive();
     rst_n = 1'b1;
     wait_apply_done(300, 1'b1, "automatic resend");
     reg_read(REG_STATUS, value);
-    if (value != 32'h6) fail($sformatf("STATUS reads %08h after the resend, 00000006 expected", value));
+    if (value !== 32'h6) fail($sformatf("STATUS reads %08h after the resend, 00000006 expected", value));
     reg_write(REG_STATUS, 32'h4);
     reg_expect(REG_STATUS, 32'h2, "STATUS after clearing CORE_RESET");
     check_shadows(pair_base, "shadows after rst_n");
@@ -2034,10 +2311,11 @@ module sterna_csc_tb;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.5;
     void'($urandom(seed));
+    if (test_name == "framing") watchdog_ns = FRAMING_WATCHDOG_NS;
     choose_pclk_phase();
     note($sformatf("run %s, seed %0d, clk %0.3f ns, pclk %0.1f ns at phase %0.2f ns", test_name, seed,
                    clk_period_ns, PCLK_NS, pclk_phase_ns));
-    clocks_running = 1'b1;
+    clock_mode = CLOCKS_FUNCTIONAL;
 
     fork
       begin
