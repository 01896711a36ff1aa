// Low-power revision lockstep testbench

`timescale 1ns/1ps

`define REUSE_MACRO_READ(design, index) \
  (design.u_sram_``index.u_macro.A_MEN === 1'b1 && design.u_sram_``index.u_macro.A_REN === 1'b1 \
   && design.u_sram_``index.u_macro.A_WEN !== 1'b1)

// Compare one output with the mainline's, four-state
`define REUSE_COMPARE(port, format) \
  if (port !== mainline_``port) mismatch(`"port`", $sformatf(format, port), $sformatf(format, mainline_``port), where);

module reuse_tb;

  // Clocks
  localparam real SETTLE_NS = 0.05;
  localparam real WATCHDOG_NS = 4.0e6;

  // Block figures
  localparam int ITERATIONS = 13;
  localparam int ANGLE_TABLE [ITERATIONS] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3};

  // Bench limits
  localparam int DRAIN_CYCLES = 20000;
  localparam int REPORTED_MISMATCHES = 3;
  localparam int TESTER_EDGES = 40;
  localparam int SHIFT_EDGES = 64;

  // Survey window about the apex, in pixels
  localparam int SURVEY_HALF_WIDTH = 48;
  localparam int SURVEY_NEAR = 32;
  localparam int SURVEY_FAR = 192;

  // Scenarios, and the setup between them
  localparam int SCENARIOS = 10;
  localparam int SETUP = SCENARIOS;

  typedef struct {
    bit in_patch;
    int beam;
    int range_cell;
    bit last_beam;
    bit last_cell;
  } place_t;

  typedef struct packed {
    logic        pause;
    logic [2:0]  banks;
    logic [11:0] x;
    logic [11:0] y;
  } request_t;

  typedef enum {CLOCKS_FUNCTIONAL, CLOCKS_TESTER, CLOCKS_STOPPED} clock_mode_t;

  // The low-power revision as the design under test
  `include "tb/csc_bench.svh"

  // Apex above the display, beam 8 straight down at 256 angle units a beam,
  // one pixel a range cell, and the patch from frame cell 64
  localparam geometry_t BASE_GEOMETRY = '{2048, 100, 16'hF800, 4096, 9949, 16'h0400};
  localparam descriptor_t BASE_DESCRIPTOR = '{16, 64, 0, 64};

  // Outputs of the mainline
  logic mainline_patch_ready;
  logic mainline_req_ready;
  logic mainline_res_valid;
  logic [9:0] mainline_res_velocity;
  logic [7:0] mainline_res_variance;
  logic [15:0] mainline_res_power;
  logic [31:0] mainline_apb_rdata;
  logic mainline_apb_ready;
  logic mainline_apb_slverr;
  logic [7:0] mainline_scan_out;
  logic [47:0] mainline_mbist_dout;

  sterna_csc_ref u_mainline (
    .*,
    .patch_ready  (mainline_patch_ready),
    .req_ready    (mainline_req_ready),
    .res_valid    (mainline_res_valid),
    .res_velocity (mainline_res_velocity),
    .res_variance (mainline_res_variance),
    .res_power    (mainline_res_power),
    .apb_rdata    (mainline_apb_rdata),
    .apb_ready    (mainline_apb_ready),
    .apb_slverr   (mainline_apb_slverr),
    .scan_out     (mainline_scan_out),
    .mbist_dout   (mainline_mbist_dout)
  );

  // ---------------------------------------------------------------------
  // Run state

  int scenario = SETUP;
  bit scenario_ran [SCENARIOS];
  longint mismatches [SCENARIOS + 1];
  longint lowpower_reads [SCENARIOS + 1][8];
  longint mainline_reads [SCENARIOS + 1][8];
  longint skip_floor [SCENARIOS + 1];
  longint requests_taken = 0;
  longint results_seen = 0;
  longint edge_count = 0;
  int unsigned random_state = 32'h2545_F491;

  // Outputs that the interface leaves undefined are not compared while
  // these are clear (see the scenarios that clear them)
  bit outputs_compared = 1'b1;
  bit results_compared = 1'b1;
  bit totals_compared = 1'b1;

  // A read of PATCH_COUNT, TILE_COUNT or ERROR_COUNT in progress
  wire counter_read = apb_sel === 1'b1 && apb_write === 1'b0 && apb_addr >= REG_PATCH_COUNT
                      && apb_addr <= REG_ERROR_COUNT;

  function automatic string scenario_letter(int index);
    return index == SETUP ? "setup" : $sformatf("%c", 8'h61 + 8'(index));
  endfunction

  function automatic string scenario_title(int index);
    case (index)
      0: return "one pixel per tile, new data in every patch";
      1: return "first pixel of each tile repeats the last of the tile before";
      2: return "writer filling the other buffer while reads repeat";
      3: return "SRAM test access at the held addresses";
      4: return "rst_n in mid-tile, then the same tile again";
      5: return "rst_n in scan mode with the clocks stopped";
      6: return "scan shift, then both resets";
      7: return "pixels outside the patch and at its last beam and cell";
      8: return "random geometries and request streams";
      9: return "scan capture in a paused tile, no reset";
      default: return "setup between scenarios";
    endcase
  endfunction

  // Draw from a fixed xorshift sequence, the same in every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  //
  // Each clock stops low at a falling edge once clock_mode leaves its mode.
  // In CLOCKS_TESTER both ports follow one 40 ns clock in phase, as the
  // tester drives them in scan mode.

  clock_mode_t clock_mode = CLOCKS_FUNCTIONAL;
  bit clk_stopped = 1'b1;
  bit pclk_stopped = 1'b1;

  // Drive pclk or clk
  function automatic void set_clock(bit apb_side, logic value);
    if (apb_side) pclk = value;
    else clk = value;
  endfunction

  // Run clk or pclk from its first rise, a half period or its phase after
  // it starts, until a falling edge that finds clock_mode changed
  task automatic drive_clock(bit apb_side);
    clock_mode_t mode;
    real half;
    forever begin
      wait (clock_mode != CLOCKS_STOPPED);
      mode = clock_mode;
      half = mode == CLOCKS_TESTER ? TESTER_NS / 2.0 : (apb_side ? PCLK_NS : CLK_NS) / 2.0;
      if (apb_side) pclk_stopped = 1'b0;
      else clk_stopped = 1'b0;
      #(mode == CLOCKS_TESTER || !apb_side ? half : PCLK_PHASE_NS);
      forever begin
        set_clock(apb_side, 1'b1);
        #(half);
        set_clock(apb_side, 1'b0);
        if (clock_mode != mode) break;
        #(half);
      end
      if (apb_side) pclk_stopped = 1'b1;
      else clk_stopped = 1'b1;
    end
  endtask

  initial drive_clock(1'b0);

  initial drive_clock(1'b1);

  task automatic stop_clocks();
    clock_mode = CLOCKS_STOPPED;
    wait (clk_stopped && pclk_stopped);
  endtask

  task automatic start_clocks(clock_mode_t mode);
    clock_mode = mode;
    wait (!clk_stopped && !pclk_stopped);
  endtask

  // Stop both clocks low, then raise scan_mode while they are stopped
  task automatic stop_in_scan_mode(string what);
    stop_clocks();
    note(what);
    #(DRIVE_NS);
    scan_mode = 1'b1;
  endtask

  // Run the tester clock for TESTER_EDGES edges in scan mode, then stop it
  // and lower scan_mode
  task automatic tester_edges();
    #(DRIVE_NS);
    start_clocks(CLOCKS_TESTER);
    repeat (TESTER_EDGES) @(posedge clk);
    stop_clocks();
    #(DRIVE_NS);
    scan_mode = 1'b0;
    #(DRIVE_NS);
  endtask

  // ---------------------------------------------------------------------
  // Lockstep compare
  //
  // Every output of the two designs is compared four-state just after each
  // edge of either clock, and after each change of a reset or a scan input
  // while the clocks are stopped. scan_out is compared only while scan_mode
  // is low, because in scan mode it shows the last flop of a chain.

  task automatic mismatch(string name, string lowpower_value, string mainline_value, string where);
    mismatches[scenario]++;
    if (mismatches[scenario] <= REPORTED_MISMATCHES)
      $display("BENCH FAIL mismatch in scenario %s: %s at %0.2f ns (%s): low-power %s, mainline %s",
               scenario_letter(scenario), name, $realtime, where, lowpower_value, mainline_value);
    $fflush();
  endtask

  task automatic compare_outputs(string where);
    if (!outputs_compared) return;
    `REUSE_COMPARE(patch_ready, "%b")
    `REUSE_COMPARE(req_ready, "%b")
    if (results_compared) begin
      `REUSE_COMPARE(res_valid, "%b")
      `REUSE_COMPARE(res_velocity, "%h")
      `REUSE_COMPARE(res_variance, "%h")
      `REUSE_COMPARE(res_power, "%h")
    end
    if (totals_compared || !counter_read) `REUSE_COMPARE(apb_rdata, "%h")
    `REUSE_COMPARE(apb_ready, "%b")
    `REUSE_COMPARE(apb_slverr, "%b")
    if (scan_mode === 1'b0) `REUSE_COMPARE(scan_out, "%h")
    `REUSE_COMPARE(mbist_dout, "%h")
  endtask

  always @(posedge clk) begin
    #(SETTLE_NS);
    compare_outputs("clk rise");
  end

  always @(negedge clk) begin
    #(SETTLE_NS);
    compare_outputs("clk fall");
  end

  always @(posedge pclk) begin
    #(SETTLE_NS);
    compare_outputs("pclk rise");
  end

  always @(negedge pclk) begin
    #(SETTLE_NS);
    compare_outputs("pclk fall");
  end

  always @(rst_n or presetn or scan_mode or scan_en) begin
    #(SETTLE_NS);
    compare_outputs("reset or scan input change");
  end

  // ---------------------------------------------------------------------
  // Macro reads
  //
  // A read is an edge at which a macro is enabled with A_REN high and
  // A_WEN low, fetch and test reads alike. The skipped reads of a scenario
  // are the mainline's reads less the low-power revision's.

  logic [7:0] lowpower_read;
  logic [7:0] mainline_read;

  assign lowpower_read[0] = `REUSE_MACRO_READ(dut, 0);
  assign lowpower_read[1] = `REUSE_MACRO_READ(dut, 1);
  assign lowpower_read[2] = `REUSE_MACRO_READ(dut, 2);
  assign lowpower_read[3] = `REUSE_MACRO_READ(dut, 3);
  assign lowpower_read[4] = `REUSE_MACRO_READ(dut, 4);
  assign lowpower_read[5] = `REUSE_MACRO_READ(dut, 5);
  assign lowpower_read[6] = `REUSE_MACRO_READ(dut, 6);
  assign lowpower_read[7] = `REUSE_MACRO_READ(dut, 7);
  assign mainline_read[0] = `REUSE_MACRO_READ(u_mainline, 0);
  assign mainline_read[1] = `REUSE_MACRO_READ(u_mainline, 1);
  assign mainline_read[2] = `REUSE_MACRO_READ(u_mainline, 2);
  assign mainline_read[3] = `REUSE_MACRO_READ(u_mainline, 3);
  assign mainline_read[4] = `REUSE_MACRO_READ(u_mainline, 4);
  assign mainline_read[5] = `REUSE_MACRO_READ(u_mainline, 5);
  assign mainline_read[6] = `REUSE_MACRO_READ(u_mainline, 6);
  assign mainline_read[7] = `REUSE_MACRO_READ(u_mainline, 7);

  always @(posedge clk) begin
    edge_count++;
    if (req_valid === 1'b1 && req_ready === 1'b1) requests_taken++;
    if (res_valid === 1'b1) results_seen++;
    for (int m = 0; m < 8; m++) begin
      if (lowpower_read[m]) lowpower_reads[scenario][m]++;
      if (mainline_read[m]) mainline_reads[scenario][m]++;
    end
  end

  // ---------------------------------------------------------------------
  // DMA and compositor
  //
  // One process drives both streams at each falling edge of clk for the
  // rising edge that follows. The ready outputs do not follow the valid
  // inputs, so a transfer offered there is taken exactly when its ready is
  // already high. A pause entry leaves its stream idle for one cycle.
  //
  // Each taken request that repeats the pixel of the request taken just
  // before it, in the same tile and with no reset, SRAM test or scan mode
  // between them, must skip every macro read of that pixel. Its banks are
  // credited to the scenario's floor when its result comes out.

  logic [97:0] beat_queue [$];
  request_t request_queue [$];
  int credit_queue [$];
  int tile_position = 0;
  int previous_pixel = -1;
  bit credit_break = 1'b1;

  always @(negedge clk) begin : streams
    request_t request;
    int pixel;

    // Patch stream
    {patch_valid, patch_last, patch_data} = '0;
    if (beat_queue.size() != 0) begin
      if (beat_queue[0][97]) begin
        void'(beat_queue.pop_front());
      end else begin
        patch_valid = 1'b1;
        patch_last = beat_queue[0][96];
        patch_data = beat_queue[0][95:0];
        if (patch_ready === 1'b1) void'(beat_queue.pop_front());
      end
    end

    // Request stream
    {req_valid, req_x, req_y} = '0;
    if (request_queue.size() != 0) begin
      request = request_queue[0];
      if (request.pause) begin
        void'(request_queue.pop_front());
      end else begin
        req_valid = 1'b1;
        req_x = request.x;
        req_y = request.y;
        if (req_ready === 1'b1) begin
          void'(request_queue.pop_front());
          pixel = int'({request.x, request.y});
          credit_queue.push_back((tile_position != 0 && !credit_break && pixel == previous_pixel)
                                 ? int'(request.banks) : 0);
          previous_pixel = pixel;
          credit_break = 1'b0;
          tile_position = (tile_position + 1) % TILE_PIXELS;
        end
      end
    end

    // Results, one for each taken request, in order
    if (res_valid === 1'b1 && credit_queue.size() != 0)
      skip_floor[scenario] += longint'(credit_queue.pop_front());
  end

  // Drop everything offered and in flight, as the DMA and the compositor do
  // at a core reset
  task automatic forget_traffic();
    beat_queue.delete();
    request_queue.delete();
    credit_queue.delete();
    {patch_valid, patch_last, patch_data} = '0;
    {req_valid, req_x, req_y} = '0;
    tile_position = 0;
    credit_break = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Run end

  function automatic longint total_reads(bit lowpower, int index);
    longint total = 0;
    for (int m = 0; m < 8; m++) total += lowpower ? lowpower_reads[index][m] : mainline_reads[index][m];
    return total;
  endfunction

  // A scenario passes when the outputs agreed, no macro of the low-power
  // revision was read more often than the mainline's, and it skipped at
  // least its floor of reads, which must not be zero
  function automatic string verdict(int index);
    if (mismatches[index] != 0) return "FAIL, outputs differ";
    for (int m = 0; m < 8; m++) begin
      if (lowpower_reads[index][m] > mainline_reads[index][m]) return $sformatf("FAIL, macro %0d read more often", m);
    end
    if (index == SETUP) return "PASS";
    if (!scenario_ran[index]) return "FAIL, not run";
    if (skip_floor[index] == 0) return "FAIL, no repeated read to skip";
    if (total_reads(1'b0, index) - total_reads(1'b1, index) < skip_floor[index]) return "FAIL, below the floor";
    return "PASS";
  endfunction

  // Print the verdict of each scenario and the result of the run
  task automatic finish_run(string stopped);
    longint total = 0;
    string differing = "";
    string failing = "";
    for (int s = 0; s <= SCENARIOS; s++) begin
      $display("reuse: scenario %s, %s: macro reads %0d mainline, %0d low-power, %s", scenario_letter(s),
               scenario_title(s), total_reads(1'b0, s), total_reads(1'b1, s),
               $sformatf("%0d skipped, floor %0d, mismatches %0d, %s", total_reads(1'b0, s) - total_reads(1'b1, s),
                         skip_floor[s], mismatches[s], verdict(s)));
      total += mismatches[s];
      if (mismatches[s] != 0) differing = {differing, differing == "" ? "" : ", ", scenario_letter(s)};
      else if (verdict(s) != "PASS") failing = {failing, failing == "" ? "" : ", ", scenario_letter(s)};
    end
    $display("reuse: %0d requests, %0d results, %0d clk edges", requests_taken, results_seen, edge_count);
    if (stopped != "") $display("BENCH FAIL run stopped: %s", stopped);
    else if (total != 0) $display("BENCH FAIL %0d mismatches, in scenarios %s", total, differing);
    else if (failing != "") $display("BENCH FAIL no mismatch, but scenarios %s missed their read checks", failing);
    else $display("BENCH PASS");
    $fflush();
    if (stopped != "" || total != 0 || failing != "") $error("lockstep run failed");
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    finish_run($sformatf("watchdog at %0.0f ns in scenario %s", WATCHDOG_NS, scenario_letter(scenario)));
  end

  // Wait until every beat and request is taken and every result is out
  task automatic wait_drained(string what);
    int cycles = 0;
    while (beat_queue.size() != 0 || request_queue.size() != 0 || credit_queue.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > DRAIN_CYCLES)
        finish_run($sformatf("scenario %s: %s not done after %0d cycles, %0d beats, %0d requests and %0d results left",
                             scenario_letter(scenario), what, cycles, beat_queue.size(), request_queue.size(),
                             credit_queue.size()));
    end
    repeat (4) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Registers

  task automatic read_counters(string label);
    logic [31:0] patches;
    logic [31:0] tiles;
    logic [31:0] errors;
    reg_read(REG_PATCH_COUNT, patches);
    reg_read(REG_TILE_COUNT, tiles);
    reg_read(REG_ERROR_COUNT, errors);
    note($sformatf("%s: PATCH_COUNT %0d, TILE_COUNT %0d, ERROR_COUNT %0d", label, patches, tiles, errors));
  endtask

  // ---------------------------------------------------------------------
  // Pixel placement, as the specification's Function of one pixel gives it

  function automatic void raw_position(geometry_t geometry, int x, int y, output longint range_raw,
                                       output longint beam_raw);
    longint dx = longint'(x) - geometry.apex_x;
    longint dy = longint'(y) - geometry.apex_y;
    longint cx;
    longint cy;
    longint cz;
    longint nx;
    longint ny;

    // Offset and fold
    if (dy < 0) begin
      cx = -dy;
      cy = -dx;
      cz = 32768 - geometry.angle_start;
    end else begin
      cx = dy;
      cy = dx;
      cz = -geometry.angle_start;
    end
    cz = cz & 65535;
    cx = cx * 64;
    cy = cy * 64;

    // Vectoring iterations
    for (int i = 0; i < ITERATIONS; i++) begin
      if (cy >= 0) begin
        nx = cx + (cy >>> i);
        ny = cy - (cx >>> i);
        cz = cz + ANGLE_TABLE[i];
      end else begin
        nx = cx - (cy >>> i);
        ny = cy + (cx >>> i);
        cz = cz - ANGLE_TABLE[i];
      end
      cx = nx;
      cy = ny;
      cz = cz & 65535;
    end

    // Scale to 1/256 cell and 1/256 beam
    range_raw = (cx * geometry.range_scale) >>> 12;
    beam_raw = ((cz >= 32768 ? cz - 65536 : cz) * geometry.beam_scale) >>> 12;
  endfunction

  function automatic place_t locate(geometry_t geometry, descriptor_t descriptor, int x, int y);
    place_t place;
    longint range_raw;
    longint beam_raw;
    longint range_position;
    longint beam_position;
    raw_position(geometry, x, y, range_raw, beam_raw);
    range_position = range_raw - longint'(descriptor.first_cell) * 256;
    beam_position = beam_raw - longint'(descriptor.first_beam) * 256;
    place.in_patch = range_position >= 0 && range_position <= longint'(descriptor.cells - 1) * 256
                   && beam_position >= 0 && beam_position <= longint'(descriptor.beams - 1) * 256;
    place.beam = int'(beam_position >>> 8);
    place.range_cell = int'(range_position >>> 8);
    place.last_beam = place.in_patch && place.beam == descriptor.beams - 1;
    place.last_cell = place.in_patch && place.range_cell == descriptor.cells - 1;
    return place;
  endfunction

  function automatic int pixel_banks(geometry_t geometry, descriptor_t descriptor, int pixel);
    place_t place = locate(geometry, descriptor, pixel >> 12, pixel & 'hFFF);
    if (!place.in_patch) return 0;
    return (place.last_beam ? 1 : 2) * (place.last_cell ? 1 : 2);
  endfunction

  // Word address of a pixel's neighbour in bank (p, q) of either buffer
  function automatic int bank_address(int bank, int beam, int range_cell);
    int beam_row = bank[1] ? beam >> 1 : (beam >> 1) + (beam & 1);
    int range_row = bank[0] ? range_cell >> 1 : (range_cell >> 1) + (range_cell & 1);
    return ((beam_row & 7) << 5) | (range_row & 31);
  endfunction

  // Sort the pixels of a window about the apex by their place in the patch.
  // A border pixel lies outside, at most one beam or cell from the patch. A
  // pixel one beam or cell before the first has a row of -1, which wraps to
  // the row of the first beam or cell in the bank that a pixel there reads,
  // so each such pixel is paired with a surveyed pixel of that first beam
  // or cell in survey_alias.
  int survey_interior [$];
  int survey_last_beam [$];
  int survey_last_cell [$];
  int survey_corner [$];
  int survey_outside [$];
  int survey_border [$];
  int survey_alias [$];
  int survey_cell [16][64];

  task automatic survey(geometry_t geometry, descriptor_t descriptor);
    int before_pixel [$];
    int before_beam [$];
    int before_cell [$];
    survey_interior.delete();
    survey_last_beam.delete();
    survey_last_cell.delete();
    survey_corner.delete();
    survey_outside.delete();
    survey_border.delete();
    survey_alias.delete();
    foreach (survey_cell[b, c]) survey_cell[b][c] = -1;
    for (int x = geometry.apex_x - SURVEY_HALF_WIDTH; x <= geometry.apex_x + SURVEY_HALF_WIDTH; x++) begin
      for (int y = geometry.apex_y + SURVEY_NEAR; y <= geometry.apex_y + SURVEY_FAR; y++) begin
        place_t place;
        int pixel;
        if (x < 0 || x > 4095 || y < 0 || y > 4095) continue;
        place = locate(geometry, descriptor, x, y);
        pixel = (x << 12) | y;
        if (!place.in_patch) begin
          if (place.beam >= -1 && place.beam <= descriptor.beams && place.range_cell >= -1
              && place.range_cell <= descriptor.cells) begin
            survey_border.push_back(pixel);
            if ((place.beam == -1) != (place.range_cell == -1)) begin
              before_pixel.push_back(pixel);
              before_beam.push_back(place.beam);
              before_cell.push_back(place.range_cell);
            end
          end else if (survey_outside.size() < 256 && next_random() % 16 == 0) begin
            survey_outside.push_back(pixel);
          end
        end else if (place.last_beam && place.last_cell) begin
          survey_corner.push_back(pixel);
        end else if (place.last_beam) begin
          survey_last_beam.push_back(pixel);
        end else if (place.last_cell) begin
          survey_last_cell.push_back(pixel);
        end else begin
          survey_interior.push_back(pixel);
          if (survey_cell[place.beam][place.range_cell] < 0) survey_cell[place.beam][place.range_cell] = pixel;
        end
      end
    end

    // Pair each pixel before the first beam or cell with its alias
    foreach (before_pixel[i]) begin
      int beam = before_beam[i] < 0 ? 0 : before_beam[i];
      int range_cell = before_cell[i] < 0 ? 0 : before_cell[i];
      if (beam < 16 && range_cell < 64 && survey_cell[beam][range_cell] >= 0) begin
        survey_alias.push_back(before_pixel[i]);
        survey_alias.push_back(survey_cell[beam][range_cell]);
      end
    end
  endtask

  function automatic int pick(ref int pixels [$]);
    return pixels[random_range(0, pixels.size() - 1)];
  endfunction

  // Find the surveyed pixel of a cell, or stop the run
  task automatic cell_pixel(int beam, int range_cell, output int pixel);
    if (survey_cell[beam][range_cell] < 0)
      finish_run($sformatf("no surveyed pixel at beam %0d, cell %0d", beam, range_cell));
    pixel = survey_cell[beam][range_cell];
  endtask

  // ---------------------------------------------------------------------
  // Patches and tiles

  // Queue a patch of random cells, with a pause after a beat at the given rate
  task automatic queue_patch(descriptor_t descriptor, int pause_percent);
    int beats = descriptor.beams * descriptor.cells / 2;
    beat_queue.push_back({2'b00, descriptor_word(descriptor)});
    for (int k = 0; k < beats; k++) begin
      logic [95:0] data;
      for (int w = 0; w < 3; w++) data[32 * w +: 32] = next_random();
      beat_queue.push_back({1'b0, k == beats - 1, data});
      if (random_range(0, 99) < pause_percent) beat_queue.push_back({1'b1, 97'd0});
    end
  endtask

  // A lone descriptor with patch_last, a framing error whose tile returns zeros
  task automatic queue_bare_descriptor(descriptor_t descriptor);
    beat_queue.push_back({2'b01, descriptor_word(descriptor)});
  endtask

  int tile_pixels [$];

  task automatic add_run(int pixel, int count);
    repeat (count) tile_pixels.push_back(pixel);
  endtask

  // Queue the collected pixels as requests, with a pause before a request at
  // the given rate, and return the last pixel
  function automatic int queue_requests(geometry_t geometry, descriptor_t descriptor, bit valid, int pause_percent);
    int last = tile_pixels[tile_pixels.size() - 1];
    foreach (tile_pixels[i]) begin
      request_t request;
      if (pause_percent != 0 && random_range(0, 99) < pause_percent)
        request_queue.push_back('{1'b1, 3'd0, 12'd0, 12'd0});
      request.pause = 1'b0;
      request.banks = valid ? 3'(pixel_banks(geometry, descriptor, tile_pixels[i])) : 3'd0;
      request.x = 12'(tile_pixels[i] >> 12);
      request.y = 12'(tile_pixels[i] & 'hFFF);
      request_queue.push_back(request);
    end
    tile_pixels.delete();
    return last;
  endfunction

  // Cut the collected pixels to one tile
  task automatic trim_tile();
    while (tile_pixels.size() > TILE_PIXELS) void'(tile_pixels.pop_back());
  endtask

  // Queue tiles that each read one pixel 1,024 times, each behind a new patch
  task automatic queue_pixel_tiles(int pixel, int tiles);
    repeat (tiles) begin
      queue_patch(BASE_DESCRIPTOR, 0);
      add_run(pixel, TILE_PIXELS);
      void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 0));
    end
  endtask

  // ---------------------------------------------------------------------
  // Scenarios

  task automatic begin_scenario(int index);
    scenario = index;
    scenario_ran[index] = 1'b1;
    credit_break = 1'b1;
    note($sformatf("scenario %s: %s", scenario_letter(index), scenario_title(index)));
  endtask

  task automatic end_scenario();
    wait_drained("the last tile");
    read_counters($sformatf("scenario %s done", scenario_letter(scenario)));
    scenario = SETUP;
  endtask

  // (a) Each tile reads one pixel 1,024 times, so every read after a buffer
  // swap repeats the address that the same macro read two tiles before. The
  // pixel sits at beam 14, cell 62, whose four neighbours lie at address
  // 0xFF, the word that the writer fills last in every macro.
  task automatic run_one_pixel();
    int pixel;
    begin_scenario(0);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    cell_pixel(14, 62, pixel);
    queue_pixel_tiles(pixel, 6);
    end_scenario();
  endtask

  // (b) Runs of random pixels, each tile starting on the last pixel of the
  // tile before, which the same banks of the other buffer read
  task automatic run_tile_seams();
    int last = -1;
    begin_scenario(1);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    for (int t = 0; t < 4; t++) begin
      queue_patch(BASE_DESCRIPTOR, 0);
      if (last >= 0) add_run(last, random_range(1, 4));
      while (tile_pixels.size() < TILE_PIXELS) add_run(pick(survey_interior), random_range(1, 6));
      trim_tile();
      last = queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 2);
    end
    end_scenario();
  endtask

  // (c) A DMA that pauses after half of its beats, so that the next patch
  // is written across the whole tile while the reads repeat a few pixels
  task automatic run_writer_alongside();
    int pixels [4];
    begin_scenario(2);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    foreach (pixels[i]) pixels[i] = pick(survey_interior);
    queue_patch(BASE_DESCRIPTOR, 0);
    for (int t = 0; t < 3; t++) begin
      while (tile_pixels.size() < TILE_PIXELS) add_run(pixels[random_range(0, 3)], random_range(8, 32));
      trim_tile();
      void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 0));
      queue_patch(BASE_DESCRIPTOR, 50);
    end
    add_run(pixels[0], TILE_PIXELS);
    void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 0));
    end_scenario();
  endtask

  // One SRAM test access, sampled at the next rising edge of clk
  task automatic test_access(int macro, bit write, bit read, int address, logic [47:0] data);
    mbist_sel = 3'(macro);
    mbist_men = 1'b1;
    mbist_wen = write;
    mbist_ren = read;
    mbist_addr = 8'(address);
    mbist_din = data;
    at_clk_drive();
  endtask

  // Raise mbist_en, after which no request counts as a repeat of one before
  task automatic raise_mbist_en();
    at_clk_drive();
    credit_break = 1'b1;
    mbist_en = 1'b1;
  endtask

  // (d) Test writes and reads at the addresses that the macros hold, then
  // the first functional reads after mbist_en falls, then a one-cycle
  // mbist_en pulse with no access
  task automatic run_sram_test();
    int beam = 9;
    int range_cell = 41;
    int pixel;
    logic [47:0] word;
    begin_scenario(3);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    cell_pixel(beam, range_cell, pixel);
    queue_pixel_tiles(pixel, 2);
    wait_drained("two tiles before the test");

    // mbist_en rises with a write that the first edge drops
    note("SRAM test: writes and reads at the held addresses");
    raise_mbist_en();
    test_access(0, 1'b1, 1'b0, bank_address(0, beam, range_cell), {16'hDEAD, 32'(next_random())});

    // Write, read back and read again at each held address, then elsewhere
    for (int m = 0; m < 8; m++) begin
      int address = bank_address(m % 4, beam, range_cell);
      word = {16'(next_random()), 32'(next_random())};
      test_access(m, 1'b0, 1'b1, address, '0);
      test_access(m, 1'b1, 1'b0, address, word);
      test_access(m, 1'b0, 1'b1, address, '0);
      test_access(m, 1'b0, 1'b1, address, '0);
      test_access(m, 1'b0, 1'b1, address ^ 8'h21, '0);
      test_access(m, 1'b1, 1'b1, address, ~word);
    end

    // A write and a read of one word take the last two edges
    word = {16'(next_random()), 32'(next_random())};
    test_access(5, 1'b1, 1'b0, bank_address(1, beam, range_cell), word);
    test_access(5, 1'b0, 1'b1, bank_address(1, beam, range_cell), '0);
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_en = 1'b0;
    note("SRAM test: mbist_en low, tiles at the same pixel");

    // First functional reads after the test, which emptied both buffers
    queue_pixel_tiles(pixel, 2);
    wait_drained("two tiles after the test");

    // A one-cycle pulse, with no test access
    note("SRAM test: one-cycle mbist_en pulse");
    raise_mbist_en();
    at_clk_drive();
    mbist_en = 1'b0;
    repeat (2) at_clk_drive();
    queue_pixel_tiles(pixel, 1);
    end_scenario();
  endtask

  // (e) rst_n for 80 ns halfway through a tile of repeated pixels. The DMA
  // and the compositor then offer the same patch and tile again, which the
  // core takes once the APB side has resent the geometry.
  task automatic run_core_reset();
    logic [97:0] saved_beats [$];
    request_t saved_requests [$];
    int first;
    int second;
    begin_scenario(4);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    first = pick(survey_interior);
    second = pick(survey_interior);
    queue_patch(BASE_DESCRIPTOR, 0);
    while (tile_pixels.size() < TILE_PIXELS) add_run(random_range(0, 1) ? first : second, random_range(4, 40));
    trim_tile();
    void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 0));
    saved_beats = beat_queue;
    saved_requests = request_queue;

    // No patch or tile ends within 80 ns of the reset, so no event is lost
    wait (tile_position >= 500);
    note($sformatf("rst_n at request %0d of the tile", tile_position));
    at_clk_drive();
    forget_traffic();
    rst_n = 1'b0;
    #(RESET_NS);
    at_clk_drive();
    rst_n = 1'b1;
    wait_status(1'b1, "resend after rst_n");
    reg_write(REG_STATUS, 32'h4);
    note("same patch and tile again");
    beat_queue = saved_beats;
    request_queue = saved_requests;
    wait_drained("the tile after rst_n");
    queue_pixel_tiles(first, 1);
    end_scenario();
  endtask

  // (f) A tile in flight, the clocks stopped, scan_mode raised and rst_n
  // pulsed, then 40 tester edges with scan_en low and nothing offered. The
  // interface leaves the event totals undefined after such a reset until
  // presetn, so a counter read there is not compared.
  task automatic run_scan_reset();
    logic [97:0] saved_beats [$];
    request_t saved_requests [$];
    logic [31:0] tiles;
    int pixel;
    begin_scenario(5);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    pixel = pick(survey_interior);
    queue_pixel_tiles(pixel, 1);
    saved_beats = beat_queue;
    saved_requests = request_queue;
    wait (tile_position >= 300);

    // Stop offering and stop the clocks
    at_clk_drive();
    forget_traffic();
    stop_in_scan_mode("clocks stopped in mid-tile, scan_mode high, rst_n pulsed");
    #(DRIVE_NS);
    rst_n = 1'b0;
    totals_compared = 1'b0;
    #(DRIVE_NS);
    rst_n = 1'b1;
    tester_edges();
    start_clocks(CLOCKS_FUNCTIONAL);
    note($sformatf("%0d tester edges in scan mode, functional clocks again", TESTER_EDGES));

    // presetn before the totals are read again
    reg_read(REG_TILE_COUNT, tiles);
    at_pclk_drive();
    presetn = 1'b0;
    #(RESET_NS);
    at_pclk_drive();
    presetn = 1'b1;
    totals_compared = 1'b1;
    configure(BASE_GEOMETRY);
    note("presetn and apply, then the same patch and tile again");
    beat_queue = saved_beats;
    request_queue = saved_requests;
    end_scenario();
  endtask

  // (g) Scan shift with data on scan_in, after a tile that left the macros
  // of one buffer marked. The shift leaves every flop undefined, the APB
  // side's too, so both resets are asserted before the clocks run again and
  // the geometry is written again. The interface defines no output during
  // the shift, so nothing is compared from the rise of scan_en until both
  // resets are low.
  task automatic run_scan_shift();
    int pixel;
    begin_scenario(6);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    pixel = pick(survey_interior);
    queue_pixel_tiles(pixel, 1);
    wait_drained("the tile before the shift");

    // Shift
    at_clk_drive();
    stop_in_scan_mode($sformatf("scan shift, %0d tester edges with scan_en high", SHIFT_EDGES));
    #(DRIVE_NS);
    outputs_compared = 1'b0;
    scan_en = 1'b1;
    #(DRIVE_NS);
    start_clocks(CLOCKS_TESTER);
    repeat (SHIFT_EDGES) begin
      at_clk_drive();
      scan_in = 8'(next_random());
    end
    stop_clocks();

    // Both resets asserted while the clocks are stopped, held 80 ns after
    #(DRIVE_NS);
    scan_en = 1'b0;
    scan_in = '0;
    #(DRIVE_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    outputs_compared = 1'b1;
    #(DRIVE_NS);
    scan_mode = 1'b0;
    #(DRIVE_NS);
    forget_traffic();
    start_clocks(CLOCKS_FUNCTIONAL);
    #(RESET_NS);
    release_resets();
    note("both resets released, geometry written again");
    configure(BASE_GEOMETRY);
    queue_pixel_tiles(pixel, 2);
    end_scenario();
  endtask

  // Choose a descriptor on the base frame whose last beam and last cell pass
  // exactly through the most surveyed pixels. Only those pixels lie on the
  // last beam or cell, since their fraction there must be zero.
  task automatic find_edge_descriptor(output descriptor_t descriptor);
    longint beam_hits [$];
    longint cell_hits [$];
    int best = 0;
    for (int x = BASE_GEOMETRY.apex_x - SURVEY_HALF_WIDTH; x <= BASE_GEOMETRY.apex_x + SURVEY_HALF_WIDTH; x++) begin
      for (int y = BASE_GEOMETRY.apex_y + SURVEY_NEAR; y <= BASE_GEOMETRY.apex_y + SURVEY_FAR; y++) begin
        longint range_raw;
        longint beam_raw;
        raw_position(BASE_GEOMETRY, x, y, range_raw, beam_raw);
        if (beam_raw >= 4 * 256 && beam_raw <= 15 * 256 && beam_raw % 256 == 0 && range_raw >= 70 * 256)
          beam_hits.push_back((beam_raw << 32) | range_raw);
        if (range_raw >= 72 * 256 && range_raw <= 127 * 256 && range_raw % 256 == 0 && beam_raw >= 0)
          cell_hits.push_back((beam_raw << 32) | range_raw);
      end
    end

    // Count, for each pair of a last beam and a last cell, the hits that
    // lie on one of them and inside the other, and keep the pair with the
    // most pixels on its sparser edge
    foreach (beam_hits[i]) begin
      foreach (cell_hits[j]) begin
        longint beam_limit = beam_hits[i] >> 32;
        longint cell_limit = cell_hits[j] & 'hFFFF_FFFF;
        longint cells = cell_limit / 256 - BASE_DESCRIPTOR.first_cell + 1;
        int on_beam = 0;
        int on_cell = 0;
        if (cells % 2 == 1) continue;
        foreach (beam_hits[k]) begin
          longint range_raw = beam_hits[k] & 'hFFFF_FFFF;
          if ((beam_hits[k] >> 32) == beam_limit && range_raw >= longint'(BASE_DESCRIPTOR.first_cell) * 256
              && range_raw < cell_limit)
            on_beam++;
        end
        foreach (cell_hits[k]) begin
          if ((cell_hits[k] & 'hFFFF_FFFF) == cell_limit && (cell_hits[k] >> 32) < beam_limit) on_cell++;
        end
        if ((on_beam < on_cell ? on_beam : on_cell) * 1000 + on_beam + on_cell > best) begin
          best = (on_beam < on_cell ? on_beam : on_cell) * 1000 + on_beam + on_cell;
          descriptor = '{int'(beam_limit / 256) + 1, int'(cells), 0, BASE_DESCRIPTOR.first_cell};
        end
      end
    end
    if (best < 1000)
      finish_run($sformatf("no descriptor found for scenario h among %0d beam and %0d cell hits", beam_hits.size(),
                           cell_hits.size()));
  endtask

  // (h) Runs of interior pixels broken by pixels outside the patch and on
  // its last beam or cell, which read two or one of the four banks. A pixel
  // before the first beam or cell comes right after a pixel that reads the
  // macros, and is followed by the pixel that reads its wrapped row.
  task automatic run_patch_edges();
    descriptor_t descriptor;
    int interior [$];
    begin_scenario(7);
    find_edge_descriptor(descriptor);
    survey(BASE_GEOMETRY, descriptor);
    note($sformatf("patch of %0d beams and %0d cells: %0d interior, %0d last-beam, %0d last-cell, %s", descriptor.beams,
                   descriptor.cells, survey_interior.size(), survey_last_beam.size(), survey_last_cell.size(),
                   $sformatf("%0d border pixels, %0d aliases", survey_border.size(), survey_alias.size() / 2)));
    if (survey_last_beam.size() == 0 || survey_last_cell.size() == 0 || survey_alias.size() == 0)
      finish_run("no pixel on the last beam or cell, or no alias, for scenario h");
    repeat (4) interior.push_back(pick(survey_interior));
    for (int t = 0; t < 3; t++) begin
      queue_patch(descriptor, 0);
      while (tile_pixels.size() < TILE_PIXELS) begin
        int choice = random_range(0, 9);
        add_run(pick(interior), random_range(1, 8));
        if (choice < 3) begin
          int pair = 2 * random_range(0, survey_alias.size() / 2 - 1);
          add_run(pick(survey_interior), 1);
          add_run(survey_alias[pair], 1);
          add_run(survey_alias[pair + 1], random_range(2, 6));
        end else if (choice < 5) begin
          add_run(pick(survey_border), random_range(1, 3));
        end else if (choice < 7) begin
          add_run(pick(survey_last_beam), random_range(1, 3));
        end else if (choice < 9) begin
          add_run(pick(survey_last_cell), random_range(1, 3));
        end else begin
          add_run(pick(survey_outside), random_range(1, 3));
        end
      end
      trim_tile();
      void'(queue_requests(BASE_GEOMETRY, descriptor, 1'b1, 0));
    end
    end_scenario();
  endtask

  // (i) Three random geometries, two random patches each and a lone
  // descriptor, with runs of random inside pixels and pixels outside, and
  // pauses on both streams
  task automatic run_random();
    begin_scenario(8);
    for (int g = 0; g < 3; g++) begin
      geometry_t geometry;
      geometry.apex_x = random_range(300, 3700);
      geometry.apex_y = random_range(-30, 3600);
      geometry.angle_start = (16'hF800 + random_range(-1536, 1536)) & 'hFFFF;
      geometry.beam_scale = random_range(2048, 8192);
      geometry.range_scale = random_range(7000, 14000);
      geometry.threshold = random_range(0, 16'h3000);
      note($sformatf("geometry %0d: apex %0d, %0d, angle start %04h, beam scale %0d, range scale %0d, threshold %0d",
                     g, geometry.apex_x, geometry.apex_y, geometry.angle_start, geometry.beam_scale,
                     geometry.range_scale, geometry.threshold));
      configure(geometry);
      for (int t = 0; t < 2; t++) begin
        descriptor_t descriptor;
        longint range_raw;
        longint beam_raw;
        int attempts = 0;

        // Centre a random patch on the survey window
        raw_position(geometry, geometry.apex_x, geometry.apex_y + 100, range_raw, beam_raw);
        do begin
          descriptor.beams = random_range(2, 16);
          descriptor.cells = 2 * random_range(1, 32);
          descriptor.first_beam = int'(beam_raw / 256) - descriptor.beams / 2;
          descriptor.first_cell = int'(range_raw / 256) - descriptor.cells / 2;
          if (descriptor.first_beam < 0) descriptor.first_beam = 0;
          if (descriptor.first_cell < 0) descriptor.first_cell = 0;
          survey(geometry, descriptor);
          attempts++;
        end while (survey_interior.size() < 8 && attempts < 20);
        if (survey_interior.size() < 8) finish_run($sformatf("geometry %0d: no patch with inside pixels", g));
        queue_patch(descriptor, 10);
        while (tile_pixels.size() < TILE_PIXELS) begin
          int choice = random_range(0, 9);
          if (choice == 0 && survey_outside.size() != 0) add_run(pick(survey_outside), random_range(1, 4));
          else if (choice == 1 && survey_last_beam.size() != 0) add_run(pick(survey_last_beam), random_range(1, 4));
          else if (choice == 2 && survey_last_cell.size() != 0) add_run(pick(survey_last_cell), random_range(1, 4));
          else if (choice == 3 && survey_border.size() != 0) add_run(pick(survey_border), random_range(1, 4));
          else add_run(pick(survey_interior), random_range(1, 10));
        end
        trim_tile();
        void'(queue_requests(geometry, descriptor, 1'b1, 5));
      end
      wait_drained($sformatf("the tiles of geometry %0d", g));
    end

    // A patch with a framing error, whose tile reads nothing
    queue_bare_descriptor(BASE_DESCRIPTOR);
    while (tile_pixels.size() < TILE_PIXELS) add_run(pick(survey_interior), random_range(1, 10));
    trim_tile();
    void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b0, 5));
    end_scenario();
    configure(BASE_GEOMETRY);
  endtask

  // (j) A tile paused just after its first request at a new pixel, then the
  // clocks stopped, scan_mode raised and 40 tester edges with scan_en low,
  // while the requests in flight read the disabled macros. The tile then
  // resumes at that pixel after scan_mode falls, with no reset between.
  //
  // The interface requires scan_mode low in functional use but does not say
  // whether a core reset must follow scan mode before tiles go on. This
  // scenario assumes they may. The results of the requests in flight while
  // scan_mode is high are not defined, because their macro reads were lost,
  // so the result port is not compared until they are out. Every later
  // result is compared.
  task automatic run_scan_pause();
    begin_scenario(9);
    survey(BASE_GEOMETRY, BASE_DESCRIPTOR);
    for (int t = 0; t < 2; t++) begin
      int old_pixel;
      int new_pixel;
      cell_pixel(3 + 8 * t, 10 + 20 * t, old_pixel);
      cell_pixel(12 - 8 * t, 50 - 20 * t, new_pixel);
      queue_patch(BASE_DESCRIPTOR, 0);
      add_run(old_pixel, 600);
      add_run(new_pixel, 1);
      void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 0));
      wait (request_queue.size() == 0);

      // Stop after the edge that takes the new pixel
      stop_in_scan_mode($sformatf("tile %0d paused after 601 requests, scan_mode high for %0d tester edges", t,
                                  TESTER_EDGES));
      foreach (credit_queue[i]) credit_queue[i] = 0;
      credit_break = 1'b1;
      results_compared = 1'b0;
      tester_edges();
      results_compared = 1'b1;
      start_clocks(CLOCKS_FUNCTIONAL);

      // Resume the tile at the new pixel
      add_run(new_pixel, TILE_PIXELS - 601);
      void'(queue_requests(BASE_GEOMETRY, BASE_DESCRIPTOR, 1'b1, 0));
      wait_drained($sformatf("tile %0d after scan mode", t));
    end
    end_scenario();
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin : main
    int seed;
    rst_n = 1'b0;
    presetn = 1'b0;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    note($sformatf("lockstep run of the low-power revision against the mainline, clk %0.1f ns, pclk %0.1f ns",
                   CLK_NS, PCLK_NS));
    start_clocks(CLOCKS_FUNCTIONAL);

    // Both resets held with the clocks running, released at falling edges
    #(RESET_NS);
    release_resets();
    note("resets released");
    configure(BASE_GEOMETRY);

    run_one_pixel();
    run_tile_seams();
    run_writer_alongside();
    run_sram_test();
    run_core_reset();
    run_scan_reset();
    run_scan_shift();
    run_patch_edges();
    run_random();
    run_scan_pause();
    finish_run("");
  end

endmodule

`undef REUSE_MACRO_READ
`undef REUSE_COMPARE
