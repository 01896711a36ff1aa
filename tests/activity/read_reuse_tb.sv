// Read reuse run

`timescale 1ns/1ps

module read_reuse_tb;

  localparam int TILES = 4;
  localparam int TILE_PIXELS = 1024;
  localparam real PCLK_NS = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.1;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int PRINT_LIMIT = 20;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_APEX_X = 12'h008;

  // One polar cell that covers the whole tile from x 0 to 31 and y 0 to 31
  // With the apex 100 rows above the tile, RANGE_SCALE 64 puts every pixel
  // between range 164/256 and 217/256 of cell 0, and BEAM_SCALE 256 with
  // ANGLE_START -2048 between beam 24/256 and 225/256 of beam 0.
  localparam logic [15:0] APEX_X = 16'd16;
  localparam logic [15:0] APEX_Y = -16'sd100;
  localparam logic [15:0] ANGLE_START = 16'hF800;
  localparam logic [15:0] BEAM_SCALE = 16'd256;
  localparam logic [15:0] RANGE_SCALE = 16'd64;
  localparam logic [15:0] THRESHOLD = 16'd0;

  logic clk = 1'b0;
  logic rst_n;
  logic patch_valid = 1'b0;
  logic patch_ready;
  logic patch_last = 1'b0;
  logic [95:0] patch_data = '0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [11:0] req_x = '0;
  logic [11:0] req_y = '0;
  logic res_valid;
  logic [9:0] res_velocity;
  logic [7:0] res_variance;
  logic [15:0] res_power;
  logic pclk = 1'b0;
  logic presetn;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic [2:0] mbist_sel = '0;
  logic mbist_men = 1'b0;
  logic mbist_wen = 1'b0;
  logic mbist_ren = 1'b0;
  logic [7:0] mbist_addr = '0;
  logic [47:0] mbist_din = '0;
  logic [47:0] mbist_dout;

  sterna_csc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .patch_valid  (patch_valid),
    .patch_ready  (patch_ready),
    .patch_last   (patch_last),
    .patch_data   (patch_data),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_x        (req_x),
    .req_y        (req_y),
    .res_valid    (res_valid),
    .res_velocity (res_velocity),
    .res_variance (res_variance),
    .res_power    (res_power),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_sel    (mbist_sel),
    .mbist_men    (mbist_men),
    .mbist_wen    (mbist_wen),
    .mbist_ren    (mbist_ren),
    .mbist_addr   (mbist_addr),
    .mbist_din    (mbist_din),
    .mbist_dout   (mbist_dout)
  );

  real clk_half_ns = 3.75;
  int failures = 0;
  int results = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= PRINT_LIMIT) $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
  endfunction

  function automatic void note(string text);
    $display("read reuse run: %s (at %0.1f ns)", text, $realtime);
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

  // Clocks
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    clk_half_ns = period_ns / 2.0;
    #(2.0 * DRIVE_NS);
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run is still going");
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int cycles = 0;
    @(negedge pclk);
    #(DRIVE_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge pclk);
    #(DRIVE_NS);
    apb_enable = 1'b1;
    forever begin
      #(PCLK_NS / 2.0 - DRIVE_NS - SAMPLE_LEAD_NS);
      if (apb_ready === 1'b1) break;
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
      @(negedge pclk);
      #(DRIVE_NS);
    end
    rdata = apb_rdata;
    if (apb_slverr !== 1'b0) fail($sformatf("APB access to 0x%03h ends with apb_slverr %b", address, apb_slverr));
    @(negedge pclk);
    #(DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Write the geometry and apply it
  task automatic configure();
    logic [15:0] shadows [6] = '{APEX_X & 16'h1FFF, APEX_Y & 16'h1FFF, ANGLE_START, BEAM_SCALE, RANGE_SCALE,
                                 THRESHOLD};
    logic [31:0] status;
    for (int i = 0; i < 6; i++) apb_access(1'b1, REG_APEX_X + 12'(4 * i), {16'd0, shadows[i]}, status);
    apb_access(1'b1, REG_CTRL, 32'h1, status);
    for (int i = 0; i < 200; i++) begin
      apb_access(1'b0, REG_STATUS, '0, status);
      if (status[1:0] == 2'b10) return;
    end
    fail($sformatf("STATUS still %08h after the apply", status));
  endtask

  // Offer one beat and wait until it is taken
  task automatic send_beat(logic last, logic [95:0] data);
    patch_valid = 1'b1;
    patch_last = last;
    patch_data = data;
    forever begin
      bit taken;
      #(clk_half_ns - DRIVE_NS - SAMPLE_LEAD_NS);
      taken = patch_ready === 1'b1;
      @(negedge clk);
      #(DRIVE_NS);
      if (taken) break;
    end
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
    logic [95:0] descriptor = '0;
    descriptor[4:0] = 5'd2;
    descriptor[14:8] = 7'd2;
    send_beat(1'b0, descriptor);
    send_beat(1'b0, {tile_cell(tile), tile_cell(tile)});
    send_beat(1'b1, {tile_cell(tile), tile_cell(tile)});
  endtask

  // Request the 1,024 pixels of the tile in rows
  task automatic send_tile();
    for (int i = 0; i < TILE_PIXELS; i++) begin
      req_valid = 1'b1;
      req_x = 12'(i % 32);
      req_y = 12'(i / 32);
      forever begin
        bit taken;
        #(clk_half_ns - DRIVE_NS - SAMPLE_LEAD_NS);
        taken = req_ready === 1'b1;
        @(negedge clk);
        #(DRIVE_NS);
        if (taken) break;
      end
    end
    req_valid = 1'b0;
  endtask

  // Check the power of each result against its tile
  always @(negedge clk) begin
    if (res_valid === 1'b1) begin
      automatic int tile = results / TILE_PIXELS;
      if (tile >= TILES) fail("more results than requests");
      else if (res_power !== tile_cell(tile)[47:32])
        fail($sformatf("result %0d of tile %0d has power %04h, %04h expected", results % TILE_PIXELS, tile, res_power,
                       tile_cell(tile)[47:32]));
      results++;
    end
  end

  // Assert both resets before the first clock edge
  // A fall from the unknown start value resets every register at once.
  initial begin
    #(DRIVE_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    note("resets held");
    #100.0;
    @(negedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    @(negedge pclk);
    #(DRIVE_NS);
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    note("resets released");

    configure();
    note("geometry applied");

    // Fill and read two tiles in each buffer
    @(negedge clk);
    #(DRIVE_NS);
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
    if (results != TILES * TILE_PIXELS) fail($sformatf("%0d results, %0d expected", results, TILES * TILE_PIXELS));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
