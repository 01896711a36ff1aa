// Read reuse run

`timescale 1ns/1ps

module read_reuse_tb;

  localparam int TILES = 4;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int PRINT_LIMIT = 20;

  `include "tb/csc_bench.svh"

  // One polar cell that covers the whole tile from x 0 to 31 and y 0 to 31
  // With the apex 100 rows above the tile, RANGE_SCALE 64 puts every pixel
  // between range 164/256 and 217/256 of cell 0, and BEAM_SCALE 256 with
  // ANGLE_START -2048 between beam 24/256 and 225/256 of beam 0.
  localparam geometry_t GEOMETRY = '{16, -100, 'hF800, 256, 64, 0};

  int failures = 0;
  int results = 0;

  // Count a failed check and go on
  function automatic void record_failure(string reason);
    failures++;
    if (failures <= PRINT_LIMIT) $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
  endfunction

  // Cell of tile t, the same in the four cells of its patch
  // The power differs from tile to tile, so a tile that is given the words
  // of the tile before in its buffer returns the wrong power.
  function automatic logic [47:0] tile_cell(int tile);
    logic [15:0] power = 16'h1000 + 16'(tile * 'h0123);
    logic [15:0] imaginary = 16'h0040;
    logic [15:0] real_part = 16'h0100 + 16'(tile);
    return {power, imaginary, real_part};
  endfunction

  // Clocks, clk at +period_ns
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    run_clk();
  end

  initial run_pclk();

  initial begin
    #(WATCHDOG_NS);
    record_failure("watchdog: the run is still going");
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // Hold the offer until a rising edge takes it
  task automatic wait_taken(bit patch);
    bit taken;
    do begin
      #(clk_half_ns - DRIVE_NS - SAMPLE_LEAD_NS);
      taken = (patch ? patch_ready : req_ready) === 1'b1;
      at_clk_drive();
    end while (!taken);
  endtask

  // Offer one beat and wait until it is taken
  task automatic send_beat(logic last, logic [95:0] data);
    patch_valid = 1'b1;
    patch_last = last;
    patch_data = data;
    wait_taken(1'b1);
    patch_valid = 1'b0;
    patch_last = 1'b0;
    patch_data = '0;
  endtask

  // Send a patch of two beams by two range cells
  // Every word of each macro of the buffer is then at address 0, which is
  // where each pixel of the tile reads, so the first read of a tile is at
  // the address that its macro was last written at and last read at two
  // tiles before.
  task automatic send_patch(int tile);
    send_beat(1'b0, descriptor_word('{2, 2, 0, 0}));
    send_beat(1'b0, {tile_cell(tile), tile_cell(tile)});
    send_beat(1'b1, {tile_cell(tile), tile_cell(tile)});
  endtask

  // Request the 1,024 pixels of the tile in rows
  task automatic send_tile();
    for (int i = 0; i < TILE_PIXELS; i++) begin
      req_valid = 1'b1;
      req_x = 12'(i % 32);
      req_y = 12'(i / 32);
      wait_taken(1'b0);
    end
    req_valid = 1'b0;
  endtask

  // Check the power of each result against its tile
  always @(negedge clk) begin
    if (res_valid === 1'b1) begin
      automatic int tile = results / TILE_PIXELS;
      if (tile >= TILES) record_failure("more results than requests");
      else if (res_power !== tile_cell(tile)[47:32])
        record_failure($sformatf("result %0d of tile %0d has power %04h, %04h expected", results % TILE_PIXELS, tile,
                                 res_power, tile_cell(tile)[47:32]));
      results++;
    end
  end

  // Assert both resets before the first clock edge
  // Their fall resets every register at once.
  initial begin
    #(DRIVE_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    note("resets held");
    #100.0;
    release_resets();
    repeat (8) @(negedge pclk);
    note("resets released");

    configure(GEOMETRY);
    note("geometry applied");

    // Fill and read two tiles in each buffer
    at_clk_drive();
    fork
      for (int tile = 0; tile < TILES; tile++) begin
        send_patch(tile);
        note($sformatf("patch %0d taken", tile));
      end
      for (int tile = 0; tile < TILES; tile++) begin
        send_tile();
        note($sformatf("tile %0d taken", tile));
      end
    join

    for (int i = 0; i < 100 && results < TILES * TILE_PIXELS; i++) @(negedge clk);
    repeat (4) @(negedge clk);
    note($sformatf("%0d results for %0d requests", results, TILES * TILE_PIXELS));
    if (results != TILES * TILE_PIXELS)
      record_failure($sformatf("%0d results, %0d expected", results, TILES * TILE_PIXELS));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
