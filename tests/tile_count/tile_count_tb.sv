// TILE_COUNT wrap testbench

`timescale 1ns/1ps

module tile_count_tb;

  // Block figures
  localparam int LATENCY = 28;
  localparam int COUNT_MODULUS = 65536;
  localparam int ERROR_LIMIT = 65535;

  // Bench limits
  localparam int STALL_CYCLES = 4096;
  localparam int SETTLE_PCLK = 20;
  localparam int REPORT_TILES = 8192;
  localparam real WATCHDOG_NS = 560.0e6;

  `include "tb/csc_bench.svh"

  // First geometry of the workload set
  localparam geometry_t GEOMETRY = '{'h01E0, 'hFFD0, 'hE25E, 'h2249, 'h33D2, 'h0032};

  // A legal descriptor (16 beams, 64 cells) sent alone with patch_last: a
  // patch with no data beats, which fills a buffer marked invalid
  localparam logic [95:0] BARE_DESCRIPTOR = 96'h0000_0000_0000_0000_0000_4010;

  // Clocks
  initial run_clk();

  initial run_pclk();

  // ---------------------------------------------------------------------
  // DMA, compositor and result monitor
  //
  // One process drives the inputs and samples the ports at each falling
  // edge of clk, for the rising edge that follows. No output changes on the
  // falling edge, and the ready outputs do not follow the valid inputs, so a
  // transfer driven there is taken exactly when its ready is already high.
  //
  // Every tile reads a buffer marked invalid, so every result is zero. A
  // request taken at edge n has its result sampled at edge n + LATENCY.

  localparam logic [11:0] TILE_X = 12'd512;
  localparam logic [11:0] TILE_Y = 12'd384;

  bit core_judged = 1'b0;
  longint patches_offered = 0;
  longint patches_taken = 0;
  longint requests_offered = 0;
  longint requests_taken = 0;
  longint results_seen = 0;
  longint edge_count = 0;
  int tile_position = 0;
  int stall = 0;
  logic [LATENCY-1:0] taken_history = '0;

  always @(negedge clk) begin : core_side
    bit request_fire;
    edge_count++;

    // Check the outputs once the core reset has acted
    if (core_judged) begin
      if ($isunknown({patch_ready, req_ready, res_valid, res_velocity, res_variance, res_power}))
        fail($sformatf("unknown output at edge %0d: patch_ready %b, req_ready %b, res_valid %b, result %h",
                       edge_count, patch_ready, req_ready, res_valid, {res_velocity, res_variance, res_power}));
      if (res_valid !== taken_history[LATENCY-1])
        fail($sformatf("res_valid %b at edge %0d, a request was %0staken %0d edges before", res_valid, edge_count,
                       taken_history[LATENCY-1] ? "" : "not ", LATENCY));
      if ({res_velocity, res_variance, res_power} !== '0)
        fail($sformatf("result %h at edge %0d (res_valid %b), zero expected for a tile of an invalid patch",
                       {res_velocity, res_variance, res_power}, edge_count, res_valid));
      if (res_valid === 1'b1) results_seen++;
    end

    // Offer bare descriptors until the count is reached
    patch_valid = patches_taken < patches_offered;
    patch_last = patch_valid;
    patch_data = patch_valid ? BARE_DESCRIPTOR : '0;
    if (patch_valid && patch_ready === 1'b1) patches_taken++;

    // Offer the pixels of one 32 x 32 tile in row order
    req_valid = requests_taken < requests_offered;
    req_x = req_valid ? TILE_X + 12'(tile_position % 32) : '0;
    req_y = req_valid ? TILE_Y + 12'(tile_position / 32) : '0;
    request_fire = req_valid && req_ready === 1'b1;
    if (request_fire) begin
      requests_taken++;
      tile_position = tile_position == TILE_PIXELS - 1 ? 0 : tile_position + 1;
    end
    taken_history = {taken_history[LATENCY-2:0], request_fire};

    // Tiles run back to back, so a stall means the block has stopped
    if (core_judged && req_valid && !request_fire) stall++;
    else stall = 0;
    if (stall > STALL_CYCLES)
      fail($sformatf("no request taken for %0d cycles, %0d of %0d taken, %0d of %0d patches taken", stall,
                     requests_taken, requests_offered, patches_taken, patches_offered));
  end

  // APB read data and error are zero outside the ready cycle
  bit apb_judged = 1'b0;

  always @(negedge pclk) begin : apb_monitor
    if (apb_judged && apb_ready !== 1'b1 && (apb_ready !== 1'b0 || apb_rdata !== '0 || apb_slverr !== 1'b0))
      fail($sformatf("apb_ready %b with apb_rdata %h and apb_slverr %b", apb_ready, apb_rdata, apb_slverr));
  end

  // Apply the geometry, then read its shadows back
  task automatic configure_checked();
    logic [31:0] value;
    configure(GEOMETRY);
    for (int field = 0; field < 6; field++) begin
      reg_read(REG_APEX_X + 12'(4 * field), value);
      if (value !== shadow_value(GEOMETRY, field))
        fail($sformatf("shadow 0x%03h reads %08h, %08h written", REG_APEX_X + 12'(4 * field), value,
                       shadow_value(GEOMETRY, field)));
    end
  endtask

  // ---------------------------------------------------------------------
  // Tiles and counter reads

  // Offer one bare patch and one tile for each of the given tiles, and wait
  // until every request has its result
  task automatic run_tiles(int tiles);
    longint target = requests_offered + longint'(tiles) * TILE_PIXELS;
    longint next_report = (requests_taken / TILE_PIXELS / REPORT_TILES + 1) * REPORT_TILES;
    patches_offered += longint'(tiles);
    requests_offered = target;
    while (requests_taken < target) begin
      longint step = next_report * TILE_PIXELS < target ? next_report * TILE_PIXELS : target;
      wait (requests_taken >= step);
      if (tiles >= REPORT_TILES && requests_taken >= next_report * TILE_PIXELS) begin
        note($sformatf("%0d tiles taken, %0d results", requests_taken / TILE_PIXELS, results_seen));
        next_report += REPORT_TILES;
      end
    end
    wait (results_seen == target);
    if (patches_taken != patches_offered)
      fail($sformatf("%0d patches taken for %0d tiles", patches_taken, patches_offered));
  endtask

  // The counts cross to pclk in a few cycles, so after a pause every event
  // is in the totals
  task automatic expect_counter(logic [11:0] address, string name, int events, string unit, int expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value[31:16] !== '0)
      fail($sformatf("%s reads %08h after %0d %s, unused bits set", name, value, events, unit));
    if (value[15:0] !== 16'(expected))
      fail($sformatf("%s reads %0d after %0d %s, %0d expected", name, value[15:0], events, unit, expected));
  endtask

  task automatic expect_counters(string label);
    int tiles = int'(requests_taken / TILE_PIXELS);
    int patches = int'(patches_taken);
    repeat (SETTLE_PCLK) @(posedge pclk);
    expect_counter(REG_TILE_COUNT, "TILE_COUNT", tiles, "tiles", tiles % COUNT_MODULUS);
    expect_counter(REG_PATCH_COUNT, "PATCH_COUNT", patches, "patches", patches % COUNT_MODULUS);
    expect_counter(REG_ERROR_COUNT, "ERROR_COUNT", patches, "framing errors",
                   patches > ERROR_LIMIT ? ERROR_LIMIT : patches);
    note($sformatf("%s: %0d tiles, %0d patches, %0d results; TILE_COUNT %0d, PATCH_COUNT %0d, ERROR_COUNT %0d",
                   label, tiles, patches, results_seen, tiles % COUNT_MODULUS, patches % COUNT_MODULUS,
                   patches > ERROR_LIMIT ? ERROR_LIMIT : patches));
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin : main
    longint cycles;
    rst_n = 1'b0;
    presetn = 1'b0;
    note($sformatf("TILE_COUNT wrap run, clk %0.1f ns, pclk %0.1f ns at phase %0.1f ns", CLK_NS, PCLK_NS,
                   PCLK_PHASE_NS));

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: still running after %0.0f ns with %0d requests taken", WATCHDOG_NS,
                       requests_taken));
      end
    join_none

    // Release each reset at a falling edge of its own clock, clear of the
    // edges of the other clock
    #(RESET_NS);
    @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    core_judged = 1'b1;
    apb_judged = 1'b1;
    note("resets released");

    configure_checked();
    expect_counters("after reset");

    note($sformatf("phase: %0d tiles back to back, each behind a bare descriptor", COUNT_MODULUS - 1));
    cycles = edge_count;
    run_tiles(COUNT_MODULUS - 1);
    note($sformatf("%0d tiles in %0d cycles", COUNT_MODULUS - 1, edge_count - cycles));
    expect_counters("below the wrap");

    note("phase: tile 65536, TILE_COUNT wraps to 0");
    run_tiles(1);
    expect_counters("at the wrap");

    note("phase: tile 65537");
    run_tiles(1);
    expect_counters("past the wrap");

    repeat (LATENCY + 4) @(posedge clk);
    note($sformatf("%0d requests, %0d results, %0d clk cycles", requests_taken, results_seen, edge_count));
    if (results_seen != requests_taken)
      fail($sformatf("%0d results for %0d requests", results_seen, requests_taken));
    $display("BENCH PASS");
    $finish;
  end

endmodule
