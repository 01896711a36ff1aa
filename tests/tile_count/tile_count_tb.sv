// TILE_COUNT wrap testbench

`timescale 1ns/1ps

module tile_count_tb;

  // Block figures
  localparam int LATENCY = 28;
  localparam int TILE_PIXELS = 1024;
  localparam int COUNT_MODULUS = 65536;
  localparam int ERROR_LIMIT = 65535;

  // Clocks and resets
  localparam real CLK_NS = 7.5;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real RESET_NS = 80.0;

  // Bench limits
  localparam int STALL_CYCLES = 4096;
  localparam int SETTLE_PCLK = 20;
  localparam int REPORT_TILES = 8192;
  localparam real WATCHDOG_NS = 560.0e6;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_APEX_X = 12'h008;
  localparam logic [11:0] REG_PATCH_COUNT = 12'h020;
  localparam logic [11:0] REG_TILE_COUNT = 12'h024;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h028;
  localparam int APPLY_PENDING = 0;
  localparam int CONFIGURED = 1;

  // First geometry of the workload set: apex, angle start, beam scale,
  // range scale and threshold, in register order
  localparam logic [15:0] GEOMETRY [6] = '{16'h01E0, 16'hFFD0, 16'hE25E, 16'h2249, 16'h33D2, 16'h0032};
  localparam logic [31:0] GEOMETRY_MASK [6] = '{32'h1FFF, 32'h1FFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};

  // A legal descriptor (16 beams, 64 cells) sent alone with patch_last: a
  // patch with no data beats, which fills a buffer marked invalid
  localparam logic [95:0] BARE_DESCRIPTOR = 96'h0000_0000_0000_0000_0000_4010;

  // Core side
  logic clk, rst_n;
  logic patch_valid, patch_ready, patch_last;
  logic [95:0] patch_data;
  logic req_valid, req_ready;
  logic [11:0] req_x, req_y;
  logic res_valid;
  logic [9:0] res_velocity;
  logic [7:0] res_variance;
  logic [15:0] res_power;

  // APB side
  logic pclk, presetn;
  logic apb_sel, apb_enable, apb_write, apb_ready, apb_slverr;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata, apb_rdata;

  // Scan and SRAM test ports, idle in functional use
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_men = 1'b0;
  logic mbist_wen = 1'b0;
  logic mbist_ren = 1'b0;
  logic [2:0] mbist_sel = '0;
  logic [7:0] mbist_addr = '0;
  logic [47:0] mbist_din = '0;
  logic [47:0] mbist_dout;

  sterna_csc dut (.*);

  // Flush each line, so that progress shows while the run goes on
  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
    $fflush();
  endfunction

  // Report the first failure and end the run there
  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fflush();
    $error("%s", reason);
    $finish;
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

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

  // ---------------------------------------------------------------------
  // APB master
  //
  // Inputs change at the falling edge of pclk, and apb_ready is read there
  // too, where it shows what the next rising edge samples.

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int access = 0;

    // Setup cycle
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : '0;

    // Access cycles until apb_ready
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      access++;
      if (apb_ready === 1'b1 || access >= 50) break;
      @(negedge pclk);
    end
    rdata = apb_rdata;
    error = apb_slverr;

    // Hold the transfer through the edge that ends it
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    if (access != 2)
      fail($sformatf("APB %s at 0x%03h ended after %0d access cycles instead of 2", write ? "write" : "read",
                     address, access));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to 0x%03h: apb_slverr %b", data, address, error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h: apb_slverr %b", address, error));
  endtask

  // Write and read back the geometry, apply it, and wait until the core
  // is configured with no apply pending in two reads in a row
  task automatic configure();
    logic [31:0] value;
    int settled = 0;
    int polls = 0;
    for (int i = 0; i < 6; i++) reg_write(REG_APEX_X + 12'(4 * i), 32'(GEOMETRY[i]) & GEOMETRY_MASK[i]);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_APEX_X + 12'(4 * i), value);
      if (value !== (32'(GEOMETRY[i]) & GEOMETRY_MASK[i]))
        fail($sformatf("shadow 0x%03h reads %08h, %08h written", REG_APEX_X + 12'(4 * i), value,
                       32'(GEOMETRY[i]) & GEOMETRY_MASK[i]));
    end
    reg_write(REG_CTRL, 32'h1);
    while (settled < 2) begin
      reg_read(REG_STATUS, value);
      if (value[31:3] !== '0) fail($sformatf("STATUS reads %08h, unused bits set", value));
      if (value[APPLY_PENDING] === 1'b0 && value[CONFIGURED] === 1'b1) settled++;
      else settled = 0;
      polls++;
      if (polls > 100) fail($sformatf("STATUS still %08h after %0d reads", value, polls));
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
    patch_valid = 1'b0;
    patch_last = 1'b0;
    patch_data = '0;
    req_valid = 1'b0;
    req_x = '0;
    req_y = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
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

    configure();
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
