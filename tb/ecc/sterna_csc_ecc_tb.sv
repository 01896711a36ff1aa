// SECDED derivative testbench

`timescale 1ns/1ps

module sterna_csc_ecc_tb;

  // Block figures
  localparam int LATENCY = 28;
  localparam int TILE_PIXELS = 1024;
  localparam int RELEASE_STAGE = 14;
  localparam int TEST_READ_LATENCY = 5;
  localparam real PCLK_NS = 20.0;
  localparam real RESET_NS = 80.0;
  localparam real EVENT_LOSS_NS = 80.0;
  localparam real TESTER_NS = 40.0;

  // Bench sizes and timing
  localparam int MAX_TILES = 64;
  localparam int MAX_PATCHES = 128;
  localparam int MAX_BEATS = 48 * 1024;
  localparam int MAX_REQUESTS = MAX_TILES * TILE_PIXELS;
  localparam real SAMPLE_LEAD_NS = 0.1;
  localparam real DRIVE_NS = 1.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real FRAMING_WATCHDOG_NS = 2000000.0;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_APEX_X = 12'h008;
  localparam logic [11:0] REG_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_PATCH_COUNT = 12'h020;
  localparam logic [11:0] REG_TILE_COUNT = 12'h024;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h028;
  localparam int TOTAL_MAX = 65535;
  localparam int APPLY_PENDING = 0;
  localparam int CONFIGURED = 1;
  localparam int CORE_RESET = 2;

  typedef struct packed {
    logic [15:0] apex_x;
    logic [15:0] apex_y;
    logic [15:0] angle_start;
    logic [15:0] beam_scale;
    logic [15:0] range_scale;
    logic [15:0] threshold;
  } geometry_t;

  // A request with its expected result, or either of two results for a tile
  // whose geometry may be the old or the new one
  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [33:0] expected;
    logic [33:0] alternative;
    logic        either;
    logic [15:0] group;
  } pixel_t;

  typedef struct {
    pixel_t pixel;
    longint edge_index;
  } accepted_t;

  typedef struct {
    longint edge_index;
    logic [47:0] data;
  } test_read_t;

  typedef enum logic [1:0] {CLOCKS_STOPPED, CLOCKS_FUNCTIONAL, CLOCKS_TESTER} clock_mode_t;

  // Ports
  logic clk;
  logic rst_n;
  logic patch_valid;
  logic patch_ready;
  logic patch_last;
  logic [95:0] patch_data;
  logic req_valid;
  logic req_ready;
  logic [11:0] req_x;
  logic [11:0] req_y;
  logic res_valid;
  logic [9:0] res_velocity;
  logic [7:0] res_variance;
  logic [15:0] res_power;
  logic pclk;
  logic presetn;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic mbist_en;
  logic [2:0] mbist_sel;
  logic mbist_men;
  logic mbist_wen;
  logic mbist_ren;
  logic [7:0] mbist_addr;
  logic [47:0] mbist_din;
  logic [47:0] mbist_dout;

  sterna_csc dut (
    .clk(clk),
    .rst_n(rst_n),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_last(patch_last),
    .patch_data(patch_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_x(req_x),
    .req_y(req_y),
    .res_valid(res_valid),
    .res_velocity(res_velocity),
    .res_variance(res_variance),
    .res_power(res_power),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_sel(mbist_sel),
    .mbist_men(mbist_men),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_din(mbist_din),
    .mbist_dout(mbist_dout)
  );

  // ---------------------------------------------------------------------
  // Run control

  string test_name = "";
  int seed = 1;
  real clk_period_ns = 7.5;
  real pclk_phase_ns = 3.3;
  clock_mode_t clock_mode = CLOCKS_STOPPED;
  bit clk_stopped = 1'b1;
  bit pclk_stopped = 1'b1;
  real clk_half_ns = 3.75;
  real pclk_half_ns = PCLK_NS / 2.0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit core_reset_acted = 1'b0;
  bit apb_reset_acted = 1'b0;
  int failures = 0;

  // The shared drivers and monitors act until a code run takes the ports
  bit shared_active = 1'b1;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      0: return "rst_n";
      1: return "presetn";
      default: return "both resets";
    endcase
  endfunction

  function automatic string release_name(int order);
    case (order)
      0: return "released together";
      1: return "rst_n released first";
      default: return "presetn released first";
    endcase
  endfunction

  function automatic string counter_name(int kind);
    case (kind)
      0: return "PATCH_COUNT";
      1: return "TILE_COUNT";
      default: return "ERROR_COUNT";
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  //
  // Each clock stops low at a falling edge once clock_mode leaves its mode,
  // and starts again from there. In CLOCKS_TESTER both ports follow one
  // 40 ns clock in phase, as the tester drives them in scan mode.

  initial begin : clk_generator
    clock_mode_t mode;
    clk = 1'b0;
    forever begin
      wait (clock_mode != CLOCKS_STOPPED);
      mode = clock_mode;
      clk_half_ns = mode == CLOCKS_TESTER ? TESTER_NS / 2.0 : clk_period_ns / 2.0;
      clk_stopped = 1'b0;
      while (clock_mode == mode) begin
        #(clk_half_ns);
        clk = 1'b1;
        #(clk_half_ns);
        clk = 1'b0;
      end
      clk_stopped = 1'b1;
    end
  end

  initial begin : pclk_generator
    clock_mode_t mode;
    pclk = 1'b0;
    forever begin
      wait (clock_mode != CLOCKS_STOPPED);
      mode = clock_mode;
      pclk_half_ns = mode == CLOCKS_TESTER ? TESTER_NS / 2.0 : PCLK_NS / 2.0;
      pclk_stopped = 1'b0;
      #(mode == CLOCKS_TESTER ? pclk_half_ns : pclk_phase_ns);
      forever begin
        pclk = 1'b1;
        #(pclk_half_ns);
        pclk = 1'b0;
        if (clock_mode != mode) break;
        #(pclk_half_ns);
      end
      pclk_stopped = 1'b1;
    end
  end

  // Stop both clocks low at their next falling edges
  task automatic stop_clocks();
    clock_mode = CLOCKS_STOPPED;
    wait (clk_stopped && pclk_stopped);
  endtask

  // Start both clocks from low, functional clocks with pclk at its chosen
  // phase, as at the start of the run
  task automatic start_clocks(clock_mode_t mode);
    if (!clk_stopped || !pclk_stopped) fail("bench: clocks started while running");
    clock_mode = mode;
    wait (!clk_stopped && !pclk_stopped);
  endtask

  // Smallest distance between an edge or sample point of one clock and a
  // reset change placed by the other clock, over a common period
  function automatic real crossing_margin(real phase);
    real worst = 1.0e9;
    real half = clk_period_ns / 2.0;
    real release_offset = DRIVE_NS + RESET_NS - clk_period_ns * $floor((DRIVE_NS + RESET_NS) / clk_period_ns);
    for (int i = 0; i < 160; i++) begin
      real core_events [3];
      real core_changes [2];
      real apb_events [3];
      real apb_change;
      core_events[0] = i * clk_period_ns;
      core_events[1] = i * clk_period_ns + half;
      core_events[2] = i * clk_period_ns + half - SAMPLE_LEAD_NS;
      core_changes[0] = i * clk_period_ns + DRIVE_NS;
      core_changes[1] = i * clk_period_ns + release_offset;
      for (int j = 0; j < 70; j++) begin
        apb_events[0] = phase + j * PCLK_NS;
        apb_events[1] = phase + j * PCLK_NS + PCLK_NS / 2.0;
        apb_events[2] = phase + j * PCLK_NS - SAMPLE_LEAD_NS;
        apb_change = phase + j * PCLK_NS + PCLK_NS / 2.0 + DRIVE_NS;
        foreach (apb_events[a]) begin
          foreach (core_changes[c]) begin
            real gap = apb_events[a] - core_changes[c];
            if (gap < 0.0) gap = -gap;
            if (gap < worst) worst = gap;
          end
        end
        foreach (core_events[c]) begin
          real gap = core_events[c] - apb_change;
          if (gap < 0.0) gap = -gap;
          if (gap < worst) worst = gap;
        end
      end
    end
    return worst;
  endfunction

  // Pick a pclk phase that is no multiple of the clk period and keeps
  // every reset change clear of the other clock's edges
  task automatic choose_pclk_phase();
    int hash = seed * 7919;
    real best = -1.0;
    real best_phase = 0.0;
    foreach (test_name[i]) hash = hash * 31 + int'(test_name[i]);
    hash = hash & 32'h7FFF_FFFF;
    for (int attempt = 0; attempt < 40; attempt++) begin
      real phase = 0.45 + real'((hash + attempt * 37) % 191) / 10.0;
      real margin = crossing_margin(phase);
      if (margin > best) begin
        best = margin;
        best_phase = phase;
      end
      if (margin >= 0.3) break;
    end
    pclk_phase_ns = best_phase;
  endtask

  // ---------------------------------------------------------------------
  // Vector sets

  logic [31:0] set_meta [0:2];
  logic [95:0] set_geometry [0:MAX_TILES-1];
  logic [96:0] set_beats [0:MAX_BEATS-1];
  logic [23:0] set_requests [0:MAX_REQUESTS-1];
  logic [33:0] set_results [0:MAX_REQUESTS-1];
  string set_name = "";
  int set_tiles = 0;
  int set_beat_count = 0;
  int set_patch_count = 0;
  int patch_first [MAX_PATCHES];
  int patch_length [MAX_PATCHES];
  bit patch_valid_frame [MAX_PATCHES];

  function automatic bit descriptor_ok(logic [95:0] descriptor);
    int beams = int'(descriptor[4:0]);
    int cells = int'(descriptor[14:8]);
    return beams >= 2 && beams <= 16 && cells >= 2 && cells <= 64 && cells % 2 == 0;
  endfunction

  function automatic int descriptor_beats(logic [95:0] descriptor);
    return int'(descriptor[4:0]) * int'(descriptor[14:8]) / 2;
  endfunction

  function automatic geometry_t tile_geometry(int tile);
    return geometry_t'(set_geometry[tile]);
  endfunction

  task automatic load_set(string name);
    string folder = {"tests/cases/", name, "/"};
    int start = 0;
    int patches = 0;
    int invalid = 0;
    set_meta[0] = '1;
    set_meta[1] = '1;
    set_meta[2] = '1;
    $readmemh({folder, "meta.hex"}, set_meta);
    if (set_meta[0] == '1 || set_meta[1] == '1 || set_meta[2] == '1) begin
      fail($sformatf("vector set %s is missing or incomplete (%smeta.hex)", name, folder));
      return;
    end
    set_name = name;
    set_tiles = int'(set_meta[0]);
    set_beat_count = int'(set_meta[1]);
    set_patch_count = int'(set_meta[2]);
    if (set_tiles < 1 || set_tiles > MAX_TILES || set_beat_count > MAX_BEATS || set_patch_count > MAX_PATCHES
        || set_patch_count < set_tiles) begin
      fail($sformatf("vector set %s: %0d tiles, %0d beats and %0d patches exceed the bench", name, set_tiles,
                     set_beat_count, set_patch_count));
      return;
    end

    // Fill the last word of each file first to find a short file
    set_geometry[set_tiles - 1] = '1;
    set_beats[set_beat_count - 1] = '1;
    set_requests[set_tiles * TILE_PIXELS - 1] = '1;
    set_results[set_tiles * TILE_PIXELS - 1] = '1;
    $readmemh({folder, "geometry.hex"}, set_geometry, 0, set_tiles - 1);
    $readmemh({folder, "beats.hex"}, set_beats, 0, set_beat_count - 1);
    $readmemh({folder, "requests.hex"}, set_requests, 0, set_tiles * TILE_PIXELS - 1);
    $readmemh({folder, "results.hex"}, set_results, 0, set_tiles * TILE_PIXELS - 1);
    if (set_geometry[set_tiles - 1] == '1 || set_beats[set_beat_count - 1] == '1
        || set_requests[set_tiles * TILE_PIXELS - 1] == '1 || set_results[set_tiles * TILE_PIXELS - 1] == '1) begin
      fail($sformatf("vector set %s: a file is shorter than meta.hex says", name));
      return;
    end

    // Split the stream into patches at patch_last
    for (int i = 0; i < set_beat_count; i++) begin
      if (set_beats[i][96]) begin
        if (patches < MAX_PATCHES) begin
          patch_first[patches] = start;
          patch_length[patches] = i - start + 1;
          patch_valid_frame[patches] = descriptor_ok(set_beats[start][95:0])
                                       && i - start == descriptor_beats(set_beats[start][95:0]);
          if (!patch_valid_frame[patches]) invalid++;
        end
        patches++;
        start = i + 1;
      end
    end
    if (start != set_beat_count || patches != set_patch_count) begin
      fail($sformatf("vector set %s: %0d patches end at patch_last, meta.hex says %0d", name, patches,
                     set_patch_count));
      return;
    end

    // A tile of an invalid patch returns zeros
    for (int t = 0; t < set_tiles; t++) begin
      if (!patch_valid_frame[t]) begin
        for (int i = 0; i < TILE_PIXELS; i++) begin
          if (set_results[t * TILE_PIXELS + i] != '0) begin
            fail($sformatf("vector set %s: tile %0d reads an invalid patch but expects %09h at pixel %0d", name, t,
                           set_results[t * TILE_PIXELS + i], i));
            return;
          end
        end
      end
    end
    note($sformatf("set %s: %0d tiles, %0d patches (%0d with framing errors), %0d beats", name, set_tiles,
                   set_patch_count, invalid, set_beat_count));
  endtask

  // ---------------------------------------------------------------------
  // Stimulus queues and drivers

  logic [96:0] dma_queue [$];
  pixel_t compositor_queue [$];
  pixel_t pixel_shown;
  bit dma_fired = 1'b0;
  bit compositor_fired = 1'b0;
  int dma_gap_permille = 0;
  int request_gap_permille = 0;
  int next_group = 1;

  // Present the next beat after each falling edge; a beat once offered
  // stays until it is taken, unless a core reset restarts the stream
  always @(negedge clk) begin : patch_driver
    bit offered;
    if (shared_active) begin
      offered = patch_valid && !dma_fired;
      if (dma_fired && dma_queue.size() > 0) void'(dma_queue.pop_front());
      dma_fired = 1'b0;
      if (dma_queue.size() > 0 && (offered || $urandom_range(999) >= dma_gap_permille)) begin
        patch_valid = 1'b1;
        {patch_last, patch_data} = dma_queue[0];
      end
      else begin
        patch_valid = 1'b0;
      end
    end
  end

  always @(negedge clk) begin : request_driver
    bit offered;
    if (shared_active) begin
      offered = req_valid && !compositor_fired;
      if (compositor_fired && compositor_queue.size() > 0) void'(compositor_queue.pop_front());
      compositor_fired = 1'b0;
      if (compositor_queue.size() > 0 && (offered || $urandom_range(999) >= request_gap_permille)) begin
        req_valid = 1'b1;
        pixel_shown = compositor_queue[0];
        req_x = pixel_shown.x;
        req_y = pixel_shown.y;
      end
      else begin
        req_valid = 1'b0;
      end
    end
  end

  function automatic pixel_t set_pixel(int index, int group);
    pixel_t pixel;
    {pixel.x, pixel.y} = set_requests[index];
    pixel.expected = set_results[index];
    pixel.alternative = '0;
    pixel.either = 1'b0;
    pixel.group = 16'(group);
    return pixel;
  endfunction

  task automatic queue_patch(int patch);
    for (int i = 0; i < patch_length[patch]; i++) dma_queue.push_back(set_beats[patch_first[patch] + i]);
  endtask

  function automatic int queue_tile(int tile);
    int group = next_group++;
    for (int i = 0; i < TILE_PIXELS; i++) compositor_queue.push_back(set_pixel(tile * TILE_PIXELS + i, group));
    return group;
  endfunction

  // Descriptor with the ignored bits filled, so that they are seen to be ignored
  function automatic logic [95:0] make_descriptor(int beams, int cells, int first_beam, int first_cell);
    logic [95:0] word = {$urandom, $urandom, $urandom};
    word[4:0] = 5'(beams);
    word[14:8] = 7'(cells);
    word[23:16] = 8'(first_beam);
    word[41:32] = 10'(first_cell);
    return word;
  endfunction

  // Patch made by the bench: zero cells give zero results for every geometry
  task automatic queue_made_patch(logic [95:0] descriptor, int data_beats, bit random_cells);
    if (data_beats == 0) begin
      dma_queue.push_back({1'b1, descriptor});
      return;
    end
    dma_queue.push_back({1'b0, descriptor});
    for (int k = 0; k < data_beats; k++) begin
      logic [95:0] cells = random_cells ? {$urandom, $urandom, $urandom} : '0;
      dma_queue.push_back({k == data_beats - 1, cells});
    end
  endtask

  // Tile of a patch whose results are all zero
  function automatic int queue_zero_tile(int count);
    int group = next_group++;
    for (int i = 0; i < count; i++) begin
      pixel_t pixel;
      pixel.x = 12'(1000 + i % 32);
      pixel.y = 12'(600 + i / 32);
      pixel.expected = '0;
      pixel.alternative = '0;
      pixel.either = 1'b0;
      pixel.group = 16'(group);
      compositor_queue.push_back(pixel);
    end
    return group;
  endfunction

  // ---------------------------------------------------------------------
  // Two geometries with known results for one tile
  //
  // The moved geometry shifts the apex one column and raises the threshold to
  // its maximum, so pixel (x, y) then returns the power of pixel (x - shift, y)
  // under the tile's own geometry with zero velocity and variance.

  int pair_tile = -1;
  int pair_count = 0;
  int pair_informative = 0;
  int pair_index [TILE_PIXELS];
  logic [33:0] pair_alternative [TILE_PIXELS];
  geometry_t pair_base;
  geometry_t pair_moved;

  task automatic prepare_pair(int tile);
    int lookup [int];
    int informative [$];
    int plain [$];
    logic [33:0] alternative [int];
    geometry_t base = tile_geometry(tile);
    int shift = base.apex_x[12:0] == 13'h0FFF ? -1 : 1;
    logic [12:0] moved_x = base.apex_x[12:0] + 13'(shift);
    for (int i = 0; i < TILE_PIXELS; i++) lookup[int'(set_requests[tile * TILE_PIXELS + i])] = i;
    for (int i = 0; i < TILE_PIXELS; i++) begin
      int x = int'(set_requests[tile * TILE_PIXELS + i][23:12]);
      int y = int'(set_requests[tile * TILE_PIXELS + i][11:0]);
      int source = x - shift;
      if (source >= 0 && source < 4096 && lookup.exists(source * 4096 + y)) begin
        alternative[i] = {18'd0, set_results[tile * TILE_PIXELS + lookup[source * 4096 + y]][15:0]};
        if (alternative[i] != set_results[tile * TILE_PIXELS + i]) informative.push_back(i);
        else plain.push_back(i);
      end
    end
    pair_tile = tile;
    pair_count = 0;
    pair_informative = informative.size();
    foreach (informative[k]) begin
      pair_index[pair_count] = informative[k];
      pair_alternative[pair_count] = alternative[informative[k]];
      pair_count++;
    end
    foreach (plain[k]) begin
      pair_index[pair_count] = plain[k];
      pair_alternative[pair_count] = alternative[plain[k]];
      pair_count++;
    end
    pair_base = base;
    pair_moved = base;
    pair_moved.apex_x = {{3{moved_x[12]}}, moved_x};
    pair_moved.threshold = 16'hFFFF;
  endtask

  task automatic choose_pair_tile();
    int best = -1;
    int best_count = -1;
    for (int t = 0; t < set_tiles; t++) begin
      if (!patch_valid_frame[t]) continue;
      prepare_pair(t);
      if (pair_informative > best_count) begin
        best = t;
        best_count = pair_informative;
      end
      if (pair_informative >= 512) break;
    end
    if (best < 0 || best_count < 64) begin
      fail($sformatf("set %s has no tile with 64 pixels that tell two geometries apart", set_name));
      return;
    end
    prepare_pair(best);
    note($sformatf("geometry pair on tile %0d of %s: %0d usable pixels, %0d tell the geometries apart", best,
                   set_name, pair_count, pair_informative));
  endtask

  function automatic pixel_t pair_pixel(int k, bit moved, bit either, int group);
    int i = pair_index[k % pair_count];
    logic [33:0] base_result = set_results[pair_tile * TILE_PIXELS + i];
    logic [33:0] moved_result = pair_alternative[k % pair_count];
    pixel_t pixel;
    {pixel.x, pixel.y} = set_requests[pair_tile * TILE_PIXELS + i];
    pixel.expected = moved ? moved_result : base_result;
    pixel.alternative = moved ? base_result : moved_result;
    pixel.either = either;
    pixel.group = 16'(group);
    return pixel;
  endfunction

  // Queue requests of the pair tile; with either set, the whole tile may use
  // the other geometry but must not mix the two
  function automatic int queue_pair_tile(bit moved, bit either, int count);
    int group = next_group++;
    for (int k = 0; k < count; k++) compositor_queue.push_back(pair_pixel(k, moved, either, group));
    return group;
  endfunction

  // Queue a pair tile whose last request follows the others after a pause,
  // so that the last pixel travels alone through the pipeline
  task automatic queue_pair_tile_late(bit moved, int pause, output int group);
    longint first = requests_accepted + compositor_queue.size();
    group = next_group++;
    for (int k = 0; k < TILE_PIXELS - 1; k++) compositor_queue.push_back(pair_pixel(k, moved, 1'b0, group));
    wait_accepted(first + TILE_PIXELS - 1, 6000, "tile before its last pixel");
    clk_cycles(pause);
    compositor_queue.push_back(pair_pixel(TILE_PIXELS - 1, moved, 1'b0, group));
  endtask

  function automatic geometry_t pair_geometry(bit moved);
    return moved ? pair_moved : pair_base;
  endfunction

  // ---------------------------------------------------------------------
  // Core side monitor
  //
  // Everything on the clk side is sampled just before each rising edge, so
  // that the sample holds exactly what that edge takes.

  logic sample_clk = 1'b0;
  longint edge_index = 0;
  longint requests_accepted = 0;
  longint results_seen = 0;
  longint first_result_edge = -1;
  longint last_result_edge = -1;
  longint last_patch_end_edge = -1;
  real first_result_ns = 0.0;
  real last_result_ns = 0.0;
  int latency_min = 1000;
  int latency_max = -1;
  int core_up_samples = 0;
  bit no_results = 1'b0;
  longint no_results_from = 0;
  accepted_t scoreboard [$];
  byte group_choice [int];

  // Stream and tile position since the last core reset or test access
  bit parser_in_patch = 1'b0;
  bit parser_descriptor_ok = 1'b0;
  int parser_expected = 0;
  int parser_data_beats = 0;
  int tile_position = 0;
  longint patch_end_edges [$];
  longint tile_end_edges [$];

  // Event logs for the counters
  real patch_events [$];
  real tile_events [$];
  real error_events [$];
  real core_reset_falls [$];
  real apb_release_ns = 0.0;

  // SRAM test port model
  logic [47:0] test_memory [8][256];
  test_read_t test_reads [$];
  logic [47:0] test_expected = '0;
  bit test_expected_valid = 1'b0;
  bit test_checking = 1'b0;
  bit test_enable_before = 1'b0;
  int test_reads_checked = 0;

  // Sample before the first rising edge after a stop too, which follows no
  // falling edge
  always @(negedge clk) begin : core_sampler
    sample_clk = 1'b0;
    if (shared_active) begin
      #(clk_half_ns - SAMPLE_LEAD_NS);
      if (clk_stopped) begin
        wait (!clk_stopped);
        #(clk_half_ns - SAMPLE_LEAD_NS);
      end
      sample_clk = 1'b1;
      sample_core();
    end
  end

  // Forget the transfers that a core reset cut off
  task automatic forget_core_traffic();
    scoreboard.delete();
    restart_pairing();
    core_up_samples = 0;
    dma_fired = 1'b0;
    compositor_fired = 1'b0;
  endtask

  task automatic restart_pairing();
    parser_in_patch = 1'b0;
    tile_position = 0;
    patch_end_edges.delete();
    tile_end_edges.delete();
  endtask

  task automatic sample_core();
    bit patch_fire = patch_valid && patch_ready === 1'b1;
    bit request_fire = req_valid && req_ready === 1'b1;
    edge_index++;
    if (!core_armed) return;

    // Core reset clears the pipeline and both buffers
    if (!rst_n) begin
      core_reset_acted = 1'b1;
      forget_core_traffic();
      return;
    end
    core_up_samples++;

    // Test access empties both buffers and restarts the writer and the tile
    if (mbist_en) restart_pairing();

    // Ready stays high inside a patch and inside a tile
    if (!mbist_en && parser_in_patch && patch_ready !== 1'b1)
      fail($sformatf("patch_ready low at edge %0d inside a patch after %0d data beats", edge_index,
                     parser_data_beats));
    if (!mbist_en && tile_position != 0 && req_ready !== 1'b1)
      fail($sformatf("req_ready low at edge %0d inside a tile after %0d requests", edge_index, tile_position));

    dma_fired = patch_fire;
    compositor_fired = request_fire;
    if (patch_fire) take_beat();
    if (request_fire) take_request();
    if (no_results && res_valid !== 1'b0)
      fail($sformatf("res_valid %b at edge %0d, %0d edges after rst_n in scan mode, which returns no result", res_valid,
                     edge_index, edge_index - no_results_from));
    else if (res_valid !== 1'b0) take_result();
    sample_test_port();
  endtask

  task automatic take_beat();
    if (!parser_in_patch) begin
      int patch = patch_end_edges.size();

      // A descriptor waits for the release of its buffer
      if (patch >= 2) begin
        if (tile_end_edges.size() < patch - 1)
          fail($sformatf("descriptor of patch %0d taken at edge %0d while tile %0d still reads its buffer", patch,
                         edge_index, patch - 2));
        else if (edge_index < tile_end_edges[patch - 2] + longint'(RELEASE_STAGE))
          fail($sformatf("descriptor of patch %0d taken at edge %0d, %0d edges after the last request of tile %0d",
                         patch, edge_index, edge_index - tile_end_edges[patch - 2], patch - 2));
      end
      parser_descriptor_ok = descriptor_ok(patch_data);
      parser_expected = descriptor_beats(patch_data);
      parser_data_beats = 0;
      if (patch_last) end_patch();
      else parser_in_patch = 1'b1;
    end
    else begin
      parser_data_beats++;
      if (patch_last) end_patch();
    end
  endtask

  task automatic end_patch();
    patch_end_edges.push_back(edge_index);
    last_patch_end_edge = edge_index;
    patch_events.push_back($realtime);
    if (!parser_descriptor_ok || parser_data_beats != parser_expected) error_events.push_back($realtime);
    parser_in_patch = 1'b0;
  endtask

  task automatic take_request();
    if (req_x != pixel_shown.x || req_y != pixel_shown.y)
      fail($sformatf("bench: request %0d,%0d differs from the queue", req_x, req_y));

    // A tile starts no earlier than the edge after its patch's last beat
    if (tile_position == 0) begin
      int tile = tile_end_edges.size();
      if (patch_end_edges.size() <= tile)
        fail($sformatf("first request of tile %0d taken at edge %0d before its patch ended", tile, edge_index));
      else if (edge_index <= patch_end_edges[tile])
        fail($sformatf("first request of tile %0d taken at edge %0d, last beat of its patch at edge %0d", tile,
                       edge_index, patch_end_edges[tile]));
    end
    scoreboard.push_back('{pixel_shown, edge_index});
    requests_accepted++;
    tile_position++;
    if (tile_position == TILE_PIXELS) begin
      tile_position = 0;
      tile_end_edges.push_back(edge_index);
      tile_events.push_back($realtime);
    end
  endtask

  task automatic take_result();
    logic [33:0] result = {res_velocity, res_variance, res_power};
    accepted_t entry;
    int latency;
    int choice;
    if (res_valid !== 1'b1) fail($sformatf("res_valid %b at edge %0d", res_valid, edge_index));
    if (scoreboard.size() == 0) begin
      fail($sformatf("result %09h at edge %0d without an accepted request", result, edge_index));
      return;
    end
    entry = scoreboard.pop_front();
    latency = int'(edge_index - entry.edge_index);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("result of request %0d,%0d after %0d cycles, %0d expected", entry.pixel.x, entry.pixel.y,
                     latency, LATENCY));
    if (first_result_edge < 0) begin
      first_result_edge = edge_index;
      first_result_ns = $realtime;
    end
    last_result_edge = edge_index;
    last_result_ns = $realtime;
    results_seen++;

    if (result === entry.pixel.expected) choice = 1;
    else if (entry.pixel.either && result === entry.pixel.alternative) choice = 2;
    else choice = 0;
    if (choice == 0) begin
      fail($sformatf("pixel %0d,%0d of tile group %0d: result %09h (velocity %0d, variance %0d, power %0d), %09h expected%s",
                     entry.pixel.x, entry.pixel.y, entry.pixel.group, result, $signed(res_velocity), res_variance,
                     res_power, entry.pixel.expected,
                     entry.pixel.either ? $sformatf(" or %09h", entry.pixel.alternative) : ""));
      return;
    end

    // A tile uses one geometry throughout
    if (entry.pixel.either && entry.pixel.expected != entry.pixel.alternative) begin
      int group = int'(entry.pixel.group);
      if (!group_choice.exists(group)) group_choice[group] = byte'(choice);
      else if (group_choice[group] != byte'(choice))
        fail($sformatf("tile group %0d mixes two geometries at pixel %0d,%0d", group, entry.pixel.x, entry.pixel.y));
    end
  endtask

  // The word read at edge n is on mbist_dout from edge n + 4 until the next
  // read, so the sample before edge m shows the last read at or before m - 5.
  // An access at the first edge that sees mbist_en high is dropped.
  task automatic sample_test_port();
    bit access = mbist_en && test_enable_before && mbist_men;
    test_enable_before = mbist_en;
    if (access && !scan_mode && mbist_wen) test_memory[mbist_sel][mbist_addr] = mbist_din;
    if (access && mbist_ren) test_reads.push_back('{edge_index, test_memory[mbist_sel][mbist_addr]});
    while (test_reads.size() > 0 && test_reads[0].edge_index <= edge_index - TEST_READ_LATENCY) begin
      test_read_t read = test_reads.pop_front();
      test_expected = read.data;
      test_expected_valid = 1'b1;
      if (test_checking) test_reads_checked++;
    end
    if (test_checking && test_expected_valid && mbist_dout !== test_expected)
      fail($sformatf("mbist_dout %012h at edge %0d, %012h expected from test read %0d", mbist_dout, edge_index,
                     test_expected, test_reads_checked));
  endtask

  // ---------------------------------------------------------------------
  // APB side monitor

  logic apb_sample_clk = 1'b0;
  int apb_up_samples = 0;

  always @(negedge pclk) begin : apb_sampler
    apb_sample_clk = 1'b0;
    if (shared_active) begin
      #(pclk_half_ns - SAMPLE_LEAD_NS);
      if (pclk_stopped) begin
        wait (!pclk_stopped);
        #((clock_mode == CLOCKS_TESTER ? pclk_half_ns : pclk_phase_ns) - SAMPLE_LEAD_NS);
      end
      apb_sample_clk = 1'b1;
      if (apb_armed && !presetn) apb_reset_acted = 1'b1;
      if (presetn) apb_up_samples++;
      else apb_up_samples = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Rules of the ports

  wire patch_fire = patch_valid && patch_ready;
  wire request_fire = req_valid && req_ready;

  // Nothing is taken in reset or at the two edges after its release. In
  // scan mode the synchronizer is bypassed, so only the reset itself holds.
  assert property (@(posedge sample_clk) disable iff (!core_armed)
                   !rst_n || !scan_mode && (!$past(rst_n, 1) || !$past(rst_n, 2))
                   |-> patch_ready === 1'b0 && req_ready === 1'b0)
    else fail($sformatf("patch_ready %0d, req_ready %0d at edge %0d, during rst_n or before its synchronizer released the core",
                        patch_ready, req_ready, edge_index));

  assert property (@(posedge sample_clk) disable iff (!core_armed) !rst_n |-> res_valid === 1'b0)
    else fail("res_valid high during rst_n");

  // Nothing is taken while mbist_en is high or at the first edge after it falls
  assert property (@(posedge sample_clk) disable iff (!core_armed)
                   mbist_en || $past(mbist_en) |-> patch_ready === 1'b0 && req_ready === 1'b0)
    else fail($sformatf("patch_ready %0d, req_ready %0d at edge %0d while mbist_en is high or just after it fell",
                        patch_ready, req_ready, edge_index));

  assert property (@(posedge sample_clk) disable iff (!core_armed)
                   res_valid !== 1'b1 |-> res_velocity === '0 && res_variance === '0 && res_power === '0)
    else fail("result fields not zero while res_valid is low");

  // A result exactly LATENCY edges after each accepted request, and no other
  assert property (@(posedge sample_clk) disable iff (!core_armed)
                   res_valid !== 1'b0 |-> $past(request_fire, LATENCY) === 1'b1)
    else fail($sformatf("res_valid at edge %0d without a request accepted %0d edges before", edge_index, LATENCY));

  assert property (@(posedge sample_clk) disable iff (!core_armed)
                   $past(request_fire !== 1'b0, LATENCY) && rst_n && core_up_samples >= LATENCY |-> res_valid === 1'b1)
    else fail($sformatf("no result at edge %0d for the request accepted %0d edges before", edge_index, LATENCY));

  assert property (@(posedge apb_sample_clk) disable iff (!apb_armed)
                   apb_ready !== 1'b1 |-> apb_rdata === '0 && apb_slverr === 1'b0)
    else fail("apb_rdata or apb_slverr not zero while apb_ready is low");

  assert property (@(posedge apb_sample_clk) disable iff (!apb_armed)
                   !presetn || !$past(presetn, 1) || !$past(presetn, 2) |-> apb_ready === 1'b0)
    else fail("apb_ready high during presetn or before its synchronizer released the APB side");

  // Every output but mbist_dout is known at each edge of its clock, from the
  // sample after the one that first saw the reset of its side low. The scan
  // outputs are judged only while scan_mode is low, because they show a chain's
  // last flop in scan mode.
  assert property (@(posedge sample_clk) core_reset_acted
                   |-> !$isunknown({patch_ready, req_ready, res_valid, res_velocity, res_variance, res_power})
                       && (scan_mode || !$isunknown(scan_out[7:1])))
    else fail($sformatf("unknown output at edge %0d: patch_ready %b, req_ready %b, res_valid %b, result %h, %s %b",
                        edge_index, patch_ready, req_ready, res_valid, {res_velocity, res_variance, res_power},
                        "scan_out[7:1]", scan_out[7:1]));

  assert property (@(posedge apb_sample_clk) apb_reset_acted
                   |-> !$isunknown({apb_ready, apb_rdata, apb_slverr}) && (scan_mode || !$isunknown(scan_out[0])))
    else fail($sformatf("unknown output at a pclk edge: apb_ready %b, apb_rdata %h, apb_slverr %b, scan_out[0] %b",
                        apb_ready, apb_rdata, apb_slverr, scan_out[0]));

  // ---------------------------------------------------------------------
  // APB master

  bit apb_busy = 1'b0;
  real apb_done_ns = 0.0;

  // Drive a transfer from the next falling pclk edge, or at once when the
  // caller stands just after one; hold it until apb_ready
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, input bit now = 1'b0);
    int access = 0;
    bit timed;
    if (apb_busy) fail("bench: two APB transfers at once");
    apb_busy = 1'b1;
    if (!now) begin
      @(negedge pclk);
      #(DRIVE_NS);
    end
    timed = presetn && apb_up_samples >= 4;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : '0;
    @(negedge pclk);
    #(DRIVE_NS);
    apb_enable = 1'b1;
    forever begin
      #(PCLK_NS / 2.0 - DRIVE_NS - SAMPLE_LEAD_NS);
      access++;
      if (!presetn) timed = 1'b0;
      if (apb_ready === 1'b1) break;
      if (apb_ready !== 1'b0) begin
        fail($sformatf("APB %s of 0x%03h: apb_ready %b", write ? "write" : "read", address, apb_ready));
        break;
      end
      if (access > 500) begin
        fail($sformatf("APB %s of 0x%03h never completes", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
      #(DRIVE_NS);
    end
    rdata = apb_rdata;
    error = apb_slverr;
    if ($isunknown({rdata, error}))
      fail($sformatf("APB %s of 0x%03h ends with apb_rdata %h, apb_slverr %b", write ? "write" : "read", address,
                     rdata, error));
    if (timed && access != 2)
      fail($sformatf("APB %s of 0x%03h took %0d access cycles, 2 expected", write ? "write" : "read", address,
                     access));
    @(negedge pclk);
    apb_done_ns = $realtime;
    #(DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0, bit now = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error, now);
    if (error !== error_expected)
      fail($sformatf("write of %08h to 0x%03h: apb_slverr %0d, %0d expected", data, address, error, error_expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0,
                          input bit now = 1'b0);
    logic error;
    apb_transfer(1'b0, address, '0, data, error, now);
    if (error !== error_expected)
      fail($sformatf("read of 0x%03h: apb_slverr %0d, %0d expected", address, error, error_expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads %08h, %08h expected", label, address, value, expected));
  endtask

  function automatic logic [11:0] shadow_address(int index);
    return REG_APEX_X + 12'(4 * index);
  endfunction

  function automatic logic [31:0] shadow_value(geometry_t geometry, int index);
    case (index)
      0: return {19'd0, geometry.apex_x[12:0]};
      1: return {19'd0, geometry.apex_y[12:0]};
      2: return {16'd0, geometry.angle_start};
      3: return {16'd0, geometry.beam_scale};
      4: return {16'd0, geometry.range_scale};
      default: return {16'd0, geometry.threshold};
    endcase
  endfunction

  function automatic logic [31:0] shadow_mask(int index);
    return index < 2 ? 32'h0000_1FFF : 32'h0000_FFFF;
  endfunction

  task automatic write_geometry(geometry_t geometry, int first = 0, int last = 5);
    for (int i = first; i <= last; i++) reg_write(shadow_address(i), shadow_value(geometry, i));
  endtask

  task automatic check_shadows(geometry_t geometry, string label);
    for (int i = 0; i < 6; i++) reg_expect(shadow_address(i), shadow_value(geometry, i), label);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[31:3] !== '0) fail($sformatf("STATUS reads %08h, unused bits set", status));
  endtask

  // Poll STATUS until no apply is pending, and optionally until configured;
  // two reads in a row must agree, because a resend may start just after an
  // apply ends
  task automatic wait_apply_done(int timeout_pclk, bit need_configured, string label);
    logic [31:0] status;
    int settled = 0;
    real limit = $realtime + timeout_pclk * PCLK_NS;
    while (settled < 2) begin
      read_status(status);
      if (status[APPLY_PENDING] === 1'b0 && (!need_configured || status[CONFIGURED] === 1'b1)) settled++;
      else settled = 0;
      if (settled < 2 && $realtime > limit) begin
        fail($sformatf("%s: STATUS still %08h after %0d pclk cycles", label, status, timeout_pclk));
        return;
      end
    end
  endtask

  task automatic configure(geometry_t geometry, string label);
    wait_apply_done(600, 1'b0, label);
    write_geometry(geometry);
    check_shadows(geometry, label);
    reg_write(REG_CTRL, 32'h1);
    wait_apply_done(600, 1'b1, label);
  endtask

  // ---------------------------------------------------------------------
  // Event counters
  //
  // An event is counted once it has crossed to pclk. Events near the
  // release of presetn, just before a core reset, or still on their way
  // when the register is read, may or may not be in the total.

  function automatic int event_count(int kind);
    case (kind)
      0: return patch_events.size();
      1: return tile_events.size();
      default: return error_events.size();
    endcase
  endfunction

  function automatic real event_time(int kind, int index);
    case (kind)
      0: return patch_events[index];
      1: return tile_events[index];
      default: return error_events[index];
    endcase
  endfunction

  function automatic void counter_range(int kind, real read_ns, output int low, output int high);
    real slack = kind == 1 ? 30.0 * clk_period_ns : clk_period_ns;
    low = 0;
    high = 0;
    for (int i = 0; i < event_count(kind); i++) begin
      real at = event_time(kind, i);
      bit unsure = 1'b0;
      if (at + slack < apb_release_ns - 2.0 * PCLK_NS) continue;
      if (at <= apb_release_ns + 12.0 * PCLK_NS) unsure = 1'b1;
      if (at + slack > read_ns - 10.0 * PCLK_NS) unsure = 1'b1;
      foreach (core_reset_falls[j])
        if (at + SAMPLE_LEAD_NS > core_reset_falls[j] - EVENT_LOSS_NS && at <= core_reset_falls[j]) unsure = 1'b1;
      high++;
      if (!unsure) low++;
    end
  endfunction

  // PATCH_COUNT and TILE_COUNT wrap, ERROR_COUNT holds at its maximum
  function automatic int counter_total(int kind, int events);
    if (kind == 2) return events > TOTAL_MAX ? TOTAL_MAX : events;
    return events % (TOTAL_MAX + 1);
  endfunction

  function automatic bit counter_allows(int kind, int value, int low, int high);
    if (kind == 2) return value >= counter_total(kind, low) && value <= counter_total(kind, high);
    return (value - counter_total(kind, low) + TOTAL_MAX + 1) % (TOTAL_MAX + 1) <= high - low;
  endfunction

  task automatic check_counter(int kind, string label, output int value, input bit now = 1'b0);
    logic [11:0] address = kind == 0 ? REG_PATCH_COUNT : kind == 1 ? REG_TILE_COUNT : REG_ERROR_COUNT;
    logic [31:0] data;
    int low;
    int high;
    reg_read(address, data, 1'b0, now);
    counter_range(kind, apb_done_ns - PCLK_NS, low, high);
    value = int'(data);
    if ($isunknown(data) || data[31:16] !== '0 || !counter_allows(kind, value, low, high))
      fail($sformatf("%s: %s reads %0d, %0d to %0d expected after %0d to %0d events", label, counter_name(kind),
                     value, counter_total(kind, low), counter_total(kind, high), low, high));
  endtask

  task automatic check_counters(string label, bit now = 1'b0);
    int values [3];
    for (int kind = 0; kind < 3; kind++) check_counter(kind, label, values[kind], kind == 0 ? now : 1'b0);
    note($sformatf("%s: patches %0d, tiles %0d, framing errors %0d", label, values[0], values[1], values[2]));
  endtask

  // ---------------------------------------------------------------------
  // Resets and waits

  task automatic at_clk_drive();
    @(negedge clk);
    #(DRIVE_NS);
  endtask

  task automatic at_pclk_drive();
    @(negedge pclk);
    #(DRIVE_NS);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
    #(DRIVE_NS / 2.0);
  endtask

  task automatic core_reset_pulse(real length_ns = RESET_NS);
    rst_n = 1'b0;
    core_reset_falls.push_back($realtime);
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns = RESET_NS);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    apb_release_ns = $realtime;
  endtask

  // Both resets asserted together, released in the given order (0 together,
  // 1 rst_n first, 2 presetn first)
  task automatic both_reset_pulse(int order, real skew_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_falls.push_back($realtime);
    #(RESET_NS);
    case (order)
      0: begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      1: begin
        rst_n = 1'b1;
        #(skew_ns);
        presetn = 1'b1;
      end
      default: begin
        presetn = 1'b1;
        apb_release_ns = $realtime;
        #(skew_ns);
        rst_n = 1'b1;
      end
    endcase
    if (order != 2) apb_release_ns = $realtime;
  endtask

  task automatic clear_traffic();
    dma_queue.delete();
    compositor_queue.delete();
  endtask

  task automatic wait_traffic(int timeout_cycles, string label);
    int waited = 0;
    while (dma_queue.size() != 0 || compositor_queue.size() != 0 || scoreboard.size() != 0 || patch_valid
           || req_valid) begin
      clk_cycles(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s stalled: %0d beats, %0d requests and %0d results outstanding", label, dma_queue.size(),
                       compositor_queue.size(), scoreboard.size()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count, int timeout_cycles, string label);
    int waited = 0;
    while (requests_accepted < count) begin
      clk_cycles(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %0d requests accepted, %0d expected", label, requests_accepted, count));
        return;
      end
    end
  endtask

  task automatic wait_patches_ended(int count, int timeout_cycles, string label);
    int waited = 0;
    while (patch_end_edges.size() < count) begin
      clk_cycles(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %0d patches ended, %0d expected", label, patch_end_edges.size(), count));
        return;
      end
    end
  endtask

  // Hold requests offered and check that none is taken
  task automatic expect_no_requests(int cycles, string label);
    longint count_before = requests_accepted;
    clk_cycles(cycles);
    if (requests_accepted != count_before)
      fail($sformatf("%s: %0d requests taken", label, requests_accepted - count_before));
  endtask

  // ---------------------------------------------------------------------
  // Tile order that ends on the words the next patch writes first
  //
  // The pixels estimated to read the first beam at its lowest cells go last,
  // just before the tile's own last pixel, so that a buffer released too
  // early shows as a wrong result.

  function automatic void estimate_cell(geometry_t geometry, logic [95:0] descriptor, int x, int y, output int beam,
                                        output int range_cell);
    real pi = 3.14159265358979;
    real dx = real'(x - int'($signed(geometry.apex_x[12:0])));
    real dy = real'(y - int'($signed(geometry.apex_y[12:0])));
    real units = $atan2(dx, dy) / (2.0 * pi) * 65536.0 - real'(geometry.angle_start);
    real radius = 4.0 * 1.6467602 * $sqrt(dx * dx + dy * dy);
    real beam_position;
    real cell_position;
    units = units - 65536.0 * $floor((units + 32768.0) / 65536.0);
    beam_position = units * real'(geometry.beam_scale) / 4096.0 - 256.0 * real'(descriptor[23:16]);
    cell_position = radius * real'(geometry.range_scale) / 256.0 - 256.0 * real'(descriptor[41:32]);
    beam = int'($floor(beam_position / 256.0));
    range_cell = int'($floor(cell_position / 256.0));
  endfunction

  function automatic int queue_tile_hazard(int tile, output int hazards);
    int group = next_group++;
    int late [$];
    int keys [$];
    bit placed [TILE_PIXELS];
    geometry_t geometry = tile_geometry(tile);
    logic [95:0] descriptor = set_beats[patch_first[tile]][95:0];
    for (int i = 0; i < TILE_PIXELS - 1; i++) begin
      int beam;
      int range_cell;
      placed[i] = 1'b0;
      estimate_cell(geometry, descriptor, int'(set_requests[tile * TILE_PIXELS + i][23:12]),
                    int'(set_requests[tile * TILE_PIXELS + i][11:0]), beam, range_cell);
      if (patch_valid_frame[tile] && beam == 0 && range_cell >= 0 && range_cell < 12) begin
        late.push_back(i);
        keys.push_back(range_cell);
      end
    end

    // Keep at most ten, the lowest cell last
    while (late.size() > 10) begin
      int highest = 0;
      foreach (keys[k]) if (keys[k] > keys[highest]) highest = k;
      late.delete(highest);
      keys.delete(highest);
    end
    for (int a = 0; a < late.size(); a++)
      for (int b = a + 1; b < late.size(); b++)
        if (keys[b] > keys[a]) begin
          int swap_key = keys[a];
          int swap_index = late[a];
          keys[a] = keys[b];
          late[a] = late[b];
          keys[b] = swap_key;
          late[b] = swap_index;
        end
    foreach (late[k]) placed[late[k]] = 1'b1;
    for (int i = 0; i < TILE_PIXELS - 1; i++)
      if (!placed[i]) compositor_queue.push_back(set_pixel(tile * TILE_PIXELS + i, group));
    foreach (late[k]) compositor_queue.push_back(set_pixel(tile * TILE_PIXELS + late[k], group));
    compositor_queue.push_back(set_pixel(tile * TILE_PIXELS + TILE_PIXELS - 1, group));
    hazards = late.size();
    return group;
  endfunction

  // ---------------------------------------------------------------------
  // Tiles of the loaded set, back to back
  //
  // Every patch is queued at once, so the writer refills each buffer as soon
  // as it is released. Where the geometry changes, the new one is written and
  // applied while the tile before runs, and the new tile is queued behind it,
  // so the apply is held at the boundary.

  task automatic run_set_tiles(int first, int last, bit hazard_order);
    longint tile_start [MAX_TILES];
    for (int p = first; p <= last; p++) queue_patch(p);
    for (int t = first; t <= last; t++) begin
      int hazards = 0;
      if (t > first && tile_geometry(t) != tile_geometry(t - 1)) begin
        wait_accepted(tile_start[t - 1] + 64, 6000, $sformatf("start of tile %0d", t - 1));
        wait_apply_done(600, 1'b1, $sformatf("apply before tile %0d", t));
        write_geometry(tile_geometry(t));
        reg_write(REG_CTRL, 32'h1);
        note($sformatf("tile %0d: new geometry applied during tile %0d", t, t - 1));
      end
      tile_start[t] = requests_accepted + compositor_queue.size();
      if (hazard_order) begin
        void'(queue_tile_hazard(t, hazards));
        note($sformatf("tile %0d queued, ending on %0d pixels of the first beam", t, hazards));
      end
      else begin
        void'(queue_tile(t));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Shared runs

  task automatic run_workload();
    longint span;
    longint rate;
    load_set("workload");
    configure(tile_geometry(0), "configure");
    if (failures != 0) return;
    note($sformatf("phase: full load, %0d tiles back to back", set_tiles));
    run_set_tiles(0, set_tiles - 1, 1'b0);
    wait_traffic(2000 * set_tiles, "full load");
    span = last_result_edge - first_result_edge + 1;
    rate = results_seen * 1000 / span;
    note($sformatf("%0d results in %0d cycles from the first to the last", results_seen, span));
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE window_from_ns %0.1f", first_result_ns);
    $display("FIGURE window_to_ns %0.1f", last_result_ns);
    if (results_seen != set_tiles * TILE_PIXELS)
      fail($sformatf("%0d results for %0d tiles", results_seen, set_tiles));
    if (rate < 1000) fail($sformatf("full load gives %0d results per thousand cycles", rate));
    check_counters("after full load");
  endtask

  // Whole tiles at full rate for 35% of the time
  task automatic run_partial();
    localparam int TILES = 3;
    localparam int PERIOD = 2926;
    longint start;
    longint accepted_before;
    real from_ns;
    load_set("workload");
    configure(tile_geometry(0), "configure");
    for (int p = 0; p < TILES; p++) queue_patch(p);
    wait_patches_ended(1, 2000, "first patch");
    start = edge_index;
    from_ns = $realtime;
    accepted_before = requests_accepted;
    note($sformatf("phase: %0d tiles, one every %0d cycles", TILES, PERIOD));
    for (int t = 0; t < TILES; t++) begin
      while (edge_index < start + t * PERIOD) clk_cycles(1);
      void'(queue_tile(t));
      note($sformatf("tile %0d started", t));
    end
    while (edge_index < start + TILES * PERIOD) clk_cycles(1);
    $display("FIGURE window_from_ns %0.1f", from_ns);
    $display("FIGURE window_to_ns %0.1f", $realtime);
    $display("FIGURE request_duty_permille %0d", (requests_accepted - accepted_before) * 1000 / (TILES * PERIOD));
    wait_traffic(3000, "partial load");
    if (results_seen != TILES * TILE_PIXELS) fail($sformatf("%0d results for %0d tiles", results_seen, TILES));
    check_counters("after partial load");
  endtask

  task automatic run_idle();
    logic [31:0] status;
    load_set("workload");
    configure(tile_geometry(0), "configure");
    note("phase: configured, no traffic for 4000 cycles");
    $display("FIGURE window_from_ns %0.1f", $realtime);
    clk_cycles(4000);
    $display("FIGURE window_to_ns %0.1f", $realtime);
    if (results_seen != 0) fail($sformatf("%0d results without traffic", results_seen));
    if (patch_ready !== 1'b1) fail("patch_ready low while the writer waits for a descriptor");
    if (req_ready !== 1'b0) fail("req_ready high with both buffers empty");
    read_status(status);
    if (status !== 32'h2) fail($sformatf("STATUS reads %08h when configured and idle", status));
    check_counters("idle");
  endtask

  // Edge cases of the patch and the sector, after both buffers have held
  // other data, so that a neighbour past the patch that is not forced to
  // zero shows
  task automatic run_edges();
    logic [31:0] status;
    load_set("edges");
    configure(tile_geometry(0), "configure");
    if (failures != 0) return;
    note("phase: two full patches of random cells, then rst_n alone");
    queue_made_patch(make_descriptor(16, 64, 0, 0), 512, 1'b1);
    queue_made_patch(make_descriptor(16, 64, 0, 0), 512, 1'b1);
    wait_patches_ended(2, 2000, "random patches");
    clk_cycles(60);
    at_clk_drive();
    core_reset_pulse();
    wait_apply_done(300, 1'b1, "automatic resend");
    read_status(status);
    if (status[CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET clear after rst_n alone");
    reg_write(REG_STATUS, 32'h4);
    note($sformatf("phase: %0d tiles of the edges set back to back", set_tiles));
    run_set_tiles(0, set_tiles - 1, 1'b1);
    wait_traffic(3000 * set_tiles, "edges");
    if (results_seen != set_tiles * TILE_PIXELS)
      fail($sformatf("%0d results for %0d tiles", results_seen, set_tiles));
    check_counters("after the edges set");
  endtask

  task automatic run_velocity();
    load_set("velocity");
    configure(tile_geometry(0), "configure");
    if (failures != 0) return;
    dma_gap_permille = 150;
    request_gap_permille = 120;
    note($sformatf("phase: %0d tiles of the velocity set with random stalls on both streams", set_tiles));
    run_set_tiles(0, set_tiles - 1, 1'b0);
    wait_traffic(4000 * set_tiles, "velocity");
    if (results_seen != set_tiles * TILE_PIXELS)
      fail($sformatf("%0d results for %0d tiles", results_seen, set_tiles));
    check_counters("after the velocity set");
  endtask

  task automatic run_framing(string name);
    int counts [3];
    int invalid = 0;
    load_set(name);
    if (failures != 0) return;
    for (int p = 0; p < set_tiles; p++) begin
      logic [95:0] descriptor = set_beats[patch_first[p]][95:0];
      if (!patch_valid_frame[p]) invalid++;
      if (patch_valid_frame[p])
        note($sformatf("patch %0d: %0d beams, %0d cells, %0d data beats", p, descriptor[4:0], descriptor[14:8],
                       patch_length[p] - 1));
      else
        note($sformatf("patch %0d: %0d beams, %0d cells, %0d data beats, framing error", p, descriptor[4:0],
                       descriptor[14:8], patch_length[p] - 1));
    end
    configure(tile_geometry(0), "configure");
    note($sformatf("phase: %0d tiles of the %s set back to back", set_tiles, name));
    run_set_tiles(0, set_tiles - 1, 1'b0);
    wait_traffic(3000 * set_tiles, name);
    if (results_seen != set_tiles * TILE_PIXELS)
      fail($sformatf("%0d results for %0d tiles", results_seen, set_tiles));
    clk_cycles(20);
    for (int kind = 0; kind < 3; kind++) check_counter(kind, "after the set", counts[kind]);
    note($sformatf("counters: patches %0d, tiles %0d, framing errors %0d", counts[0], counts[1], counts[2]));
    if (counts[0] != set_tiles || counts[1] != set_tiles || counts[2] != invalid)
      fail($sformatf("counters %0d, %0d, %0d for %0d patches, %0d tiles and %0d framing errors", counts[0],
                     counts[1], counts[2], set_tiles, set_tiles, invalid));
    if (name == "framing") run_error_limit();
  endtask

  // Patches of a descriptor beat alone, each a framing error. Two of them
  // fill both buffers, and a one-cycle pulse on mbist_en empties the buffers
  // while the event counts are kept.
  //
  // Drive on the falling edge itself, without the usual delay, because each
  // extra time step slows the run by a tenth. The order against the DMA
  // driver does not matter, since the edge after the pulse refuses beats.
  task automatic bare_descriptor_errors(int count);
    int ended = patch_events.size();
    int waited = 0;
    for (int k = 0; k < count; k++) queue_made_patch(make_descriptor(16, 64, 0, 0), 0, 1'b0);
    while (patch_events.size() < ended + count) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        fail($sformatf("%0d of %0d bare descriptors taken after %0d cycles", patch_events.size() - ended, count,
                       waited));
        return;
      end
    end
    if (count == 2 && patch_ready !== 1'b0) fail("patch_ready high while both buffers hold a patch");
    mbist_en = 1'b1;
    @(negedge clk);
    mbist_en = 1'b0;
  endtask

  // Take two bare descriptors at consecutive edges between the same two pclk
  // edges, so that the APB side adds both in one step
  task automatic error_pair_in_one_sample();
    real taken_ns;
    real offset;
    int first;
    int second;
    clk_cycles(2);

    // Beats queued now are taken at the rising edge after the next falling edge
    for (int tries = 0; tries < 8; tries++) begin
      taken_ns = $realtime - DRIVE_NS / 2.0 + 1.5 * clk_period_ns - pclk_phase_ns;
      offset = taken_ns - PCLK_NS * $floor(taken_ns / PCLK_NS);
      if (offset > 1.0 && offset + clk_period_ns < PCLK_NS - 1.0) break;
      clk_cycles(1);
    end
    bare_descriptor_errors(2);
    first = int'($floor((error_events[error_events.size() - 2] - pclk_phase_ns) / PCLK_NS));
    second = int'($floor((error_events[error_events.size() - 1] - pclk_phase_ns) / PCLK_NS));
    if (first != second) fail("bench: the two framing errors fall in different pclk periods");
  endtask

  task automatic expect_error_total(int events, string label);
    int value;
    clk_cycles(40);
    if (error_events.size() != events)
      fail($sformatf("bench: %0d framing errors, %0d intended", error_events.size(), events));
    check_counter(2, label, value);
    note($sformatf("%s: %0d framing errors, ERROR_COUNT reads 0x%04h", label, error_events.size(), value));
  endtask

  // ERROR_COUNT up to 0xFFFF and past it, PATCH_COUNT past its wrap
  task automatic run_error_limit();
    int report = 16384;
    int counts [3];
    note($sformatf("phase: bare descriptors up to %0d framing errors, both buffers emptied by mbist_en",
                   TOTAL_MAX - 2));
    while (error_events.size() < TOTAL_MAX - 2 && failures == 0) begin
      bare_descriptor_errors(error_events.size() == TOTAL_MAX - 3 ? 1 : 2);
      if (error_events.size() >= report) begin
        note($sformatf("%0d framing errors", error_events.size()));
        report += 16384;
      end
    end
    if (failures != 0) return;
    expect_error_total(TOTAL_MAX - 2, "below the limit");

    // Step to exactly 0xFFFF, then over it, two errors at a time
    note("phase: two framing errors in one pclk period, to 0xFFFF");
    error_pair_in_one_sample();
    expect_error_total(TOTAL_MAX, "at the limit");
    note("phase: two framing errors in one pclk period, past 0xFFFF");
    error_pair_in_one_sample();
    expect_error_total(TOTAL_MAX + 2, "past the limit");
    bare_descriptor_errors(2);
    expect_error_total(TOTAL_MAX + 4, "two more past the limit");
    for (int kind = 0; kind < 3; kind++) check_counter(kind, "two more past the limit", counts[kind]);
    note($sformatf("%0d patches, PATCH_COUNT reads %0d", patch_events.size(), counts[0]));
    if (patch_events.size() <= TOTAL_MAX)
      fail($sformatf("only %0d patches, PATCH_COUNT never wrapped", patch_events.size()));

    // presetn clears the held total
    note("phase: presetn, then two more framing errors");
    at_pclk_drive();
    apb_reset_pulse();
    check_counters("first read after presetn", 1'b1);
    clk_cycles(40);
    bare_descriptor_errors(2);
    clk_cycles(40);
    check_counters("after presetn and two framing errors");
  endtask

  // rst_n alone while traffic runs
  task automatic run_core_reset();
    logic [31:0] status;
    int group;
    load_set("workload");
    choose_pair_tile();
    configure(tile_geometry(0), "configure");
    if (failures != 0) return;

    // Mid-tile and mid-patch
    note("phase: rst_n alone in tile 1 while patch 2 is written");
    for (int p = 0; p < 4; p++) queue_patch(p);
    for (int t = 0; t < 4; t++) void'(queue_tile(t));
    wait_accepted(TILE_PIXELS + 300, 4000, "tile 1");
    if (!parser_in_patch || patch_end_edges.size() != 2)
      fail($sformatf("bench: patch 2 not in progress at the reset (%0d patches ended)", patch_end_edges.size()));
    at_clk_drive();
    clear_traffic();
    for (int p = 1; p < 4; p++) queue_patch(p);
    for (int t = 1; t < 4; t++) void'(queue_tile(t));
    core_reset_pulse();
    note("rst_n released; the DMA offers patch 1 and the compositor tile 1 again");
    check_counters("first read after rst_n");
    read_status(status);
    if (status[CORE_RESET] !== 1'b1) fail($sformatf("STATUS reads %08h after rst_n alone, CORE_RESET clear", status));
    wait_traffic(6000, "traffic after rst_n");
    note("tiles 1 to 3 done with the geometry resent without software");
    check_counters("after the restarted tiles");
    reg_write(REG_STATUS, 32'h4);
    read_status(status);
    if (status[CORE_RESET] !== 1'b0) fail("STATUS.CORE_RESET still set after writing 1");

    // Mid-patch with no tile running, the first request offered at once
    note("phase: rst_n alone while patch 4 is written, no tile running");
    queue_patch(4);
    while (!(parser_in_patch && parser_data_beats >= 200)) clk_cycles(1);
    at_clk_drive();
    clear_traffic();
    queue_patch(4);
    queue_patch(5);
    void'(queue_tile(4));
    void'(queue_tile(5));
    core_reset_pulse();
    wait_traffic(6000, "traffic after rst_n");
    check_counters("after tiles 4 and 5");
    reg_write(REG_STATUS, 32'h4);

    // Half-written geometry: no resend, the core waits for software
    note("phase: part of a new geometry written, then rst_n alone");
    write_geometry(pair_moved, 0, 0);
    write_geometry(pair_moved, 5, 5);
    at_clk_drive();
    core_reset_pulse();
    queue_patch(pair_tile);
    group = queue_pair_tile(1'b1, 1'b0, TILE_PIXELS);
    wait_patches_ended(1, 2000, "patch after rst_n");
    expect_no_requests(300, "requests before software applies");
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS reads %08h with the core waiting for software, 00000004 expected", status));
    write_geometry(pair_moved, 1, 4);
    reg_write(REG_CTRL, 32'h1);
    wait_apply_done(300, 1'b1, "apply after rst_n");
    wait_traffic(3000, "tile with the new geometry");
    note($sformatf("tile group %0d done with the new geometry", group));
    check_counters("after the new geometry");
    scan_mode_reset();
  endtask

  // rst_n pulsed in scan mode with both clocks stopped, while a tile runs.
  // The samplers see no edge during the pulse, so the bench forgets the
  // requests in flight itself. The DMA and the compositor offer nothing while
  // scan_mode is high.
  task automatic scan_mode_reset();
    localparam int TESTER_EDGES = 40;
    logic [31:0] status;
    int group;
    note("phase: tile in flight, clocks stopped, rst_n pulsed in scan mode");
    queue_patch(pair_tile);
    group = queue_pair_tile(1'b1, 1'b0, TILE_PIXELS);
    wait_accepted(requests_accepted + 300, 3000, "tile before the stop");
    at_clk_drive();
    stop_clocks();
    note($sformatf("clocks stopped after %0d requests of tile group %0d, %0d results in flight", tile_position, group,
                   scoreboard.size()));
    clear_traffic();
    patch_valid = 1'b0;
    req_valid = 1'b0;
    forget_core_traffic();

    // Pulse rst_n in scan mode, scan_en low
    #(DRIVE_NS);
    scan_mode = 1'b1;
    #(DRIVE_NS);
    core_reset_pulse();
    #(DRIVE_NS);

    // Run the tester clock with nothing offered, so any result is stale.
    // The stop lets the last cycle end, which adds one edge.
    note($sformatf("rst_n pulsed, one %0.0f ns clock on both ports, scan_mode high", TESTER_NS));
    start_clocks(CLOCKS_TESTER);
    no_results = 1'b1;
    no_results_from = edge_index;
    clk_cycles(TESTER_EDGES - 1);
    stop_clocks();
    no_results = 1'b0;
    note($sformatf("%0d edges in scan mode, clocks stopped again", edge_index - no_results_from));
    #(DRIVE_NS);
    scan_mode = 1'b0;
    #(DRIVE_NS);
    start_clocks(CLOCKS_FUNCTIONAL);

    // rst_n alone at its specified length brings back the geometry
    note("phase: functional clocks again, rst_n alone");
    clk_cycles(8);
    at_clk_drive();
    core_reset_pulse();
    wait_apply_done(600, 1'b1, "resend after rst_n");
    read_status(status);
    if (status !== 32'h6) fail($sformatf("STATUS reads %08h after the resend, 00000006 expected", status));

    // Clear the totals before the next read. The reset in scan mode reached
    // the APB side for one pclk cycle, shorter than the path of the cleared
    // counts, so the totals are not defined after it.
    note("phase: presetn alone, then a patch and a tile");
    at_pclk_drive();
    apb_reset_pulse();
    check_counters("first read after presetn", 1'b1);
    queue_patch(pair_tile);
    group = queue_pair_tile(1'b1, 1'b0, TILE_PIXELS);
    wait_traffic(3000, "tile after scan mode");
    note($sformatf("tile group %0d done after scan mode", group));
    check_counters("after scan mode");
  endtask

  // presetn alone while tiles run, then swept over the apply handshake
  task automatic run_apb_reset();
    logic [31:0] status;
    bit current;
    int tiles = 0;
    int group;
    int offsets [$] = '{-1, 0, 1, 2, 200, 205, 208, 209, 210, 211, 212, 213, 214, 215, 217};
    load_set("workload");
    choose_pair_tile();
    configure(pair_base, "configure");
    if (failures != 0) return;
    current = 1'b0;

    // Every point runs one tile; the offsets below 200 count pclk cycles
    // from the start of the APPLY write, the others from the last request
    // of the tile before, plus 200
    for (int p = 0; p <= offsets.size(); p++) queue_patch(pair_tile);
    void'(queue_pair_tile(current, 1'b0, TILE_PIXELS));
    foreach (offsets[k]) begin
      longint tile_end = longint'(tiles + 1) * TILE_PIXELS;
      bit next = !current;
      bit early = offsets[k] < 200;
      int offset = early ? offsets[k] : offsets[k] - 200;
      wait_accepted(longint'(tiles) * TILE_PIXELS + 300, 6000, "tile before the point");
      if (offsets[k] < 0) begin
        note("point: presetn alone in mid-tile, no apply");
        at_pclk_drive();
        apb_reset_pulse();
        check_counters("first read after presetn", 1'b1);
        group = queue_pair_tile(current, 1'b0, TILE_PIXELS);
      end
      else begin
        wait_apply_done(600, 1'b0, "before the point");
        write_geometry(pair_geometry(next));
        group = queue_pair_tile(next, 1'b1, TILE_PIXELS);
        if (early) note($sformatf("point: presetn %0d pclk cycles after the start of the APPLY write", offset));
        else note($sformatf("point: presetn %0d pclk cycles after the last request of a tile with an apply held",
                            offset));
        if (early) begin
          at_pclk_drive();
          fork
            begin
              logic [31:0] unused;
              logic error;
              apb_transfer(1'b1, REG_CTRL, 32'h1, unused, error, 1'b1);
            end
            begin
              #(real'(offset) * PCLK_NS);
              apb_reset_pulse();
            end
          join
        end
        else begin
          reg_write(REG_CTRL, 32'h1);
          wait_accepted(tile_end, 6000, "last request of the tile");
          at_pclk_drive();
          #(real'(offset) * PCLK_NS);
          apb_reset_pulse();
        end
      end
      wait_apply_done(600, 1'b0, "APPLY_PENDING after presetn");
      read_status(status);
      if (status[CORE_RESET] !== 1'b0)
        fail($sformatf("STATUS reads %08h after presetn alone, CORE_RESET set", status));
      if (status[CONFIGURED] !== 1'b1)
        fail($sformatf("STATUS reads %08h after presetn alone, CONFIGURED clear", status));
      check_shadows(pair_geometry(offsets[k] < 0 ? current : next), "shadows after presetn");
      tiles++;
      wait_accepted(longint'(tiles) * TILE_PIXELS + 200, 6000, "tile after the point");
      if (offsets[k] >= 0) begin
        if (!group_choice.exists(group)) fail($sformatf("tile group %0d shows neither geometry", group));
        else current = group_choice[group] == 1 ? next : current;
        if (group_choice[group] == 1) note("tile after the point uses the new geometry");
        else note("tile after the point uses the old geometry");
      end
    end
    wait_traffic(4000, "tiles after the sweep");
    check_counters("after the sweep");

    // Counters cleared, then back-to-back minimum patches
    note("phase: presetn, then two patches of no data beats and two 2x2 patches back to back");
    at_pclk_drive();
    apb_reset_pulse();
    check_counters("first read after presetn", 1'b1);
    clk_cycles(60);
    queue_made_patch(make_descriptor(0, 0, 0, 0), 0, 1'b0);
    queue_made_patch(make_descriptor(16, 64, 0, 0), 0, 1'b0);
    wait_traffic(100, "minimum patches");
    clk_cycles(40);
    check_counters("after two framing errors");
    at_clk_drive();
    core_reset_pulse();
    wait_apply_done(100, 1'b0, "no resend after presetn");
    read_status(status);
    if (status !== 32'h4) fail($sformatf("STATUS reads %08h after rst_n with no apply since presetn", status));
    queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
    queue_made_patch(make_descriptor(2, 2, 1, 1), 2, 1'b0);
    wait_traffic(100, "minimum patches");
    clk_cycles(40);
    check_counters("after two 2x2 patches");
  endtask

  // Both resets at their minimum length, and each reset swept over a transfer
  // between the clocks
  task automatic run_both_resets();
    logic [31:0] status;
    bit current = 1'b0;
    load_set("workload");
    choose_pair_tile();
    if (failures != 0) return;

    // From a random state, in each order of release
    for (int order = 0; order < 3; order++) begin
      int group;
      note($sformatf("phase: random traffic, then both resets, %s", release_name(order)));
      random_activity($urandom_range(400, 150));
      at_clk_drive();
      clear_traffic();
      both_reset_pulse(order, 14.0 * clk_period_ns);
      check_counters("first read after both resets");
      wait_apply_done(100, 1'b0, "APPLY_PENDING after both resets");
      read_status(status);
      if (status[CONFIGURED] !== 1'b0)
        fail($sformatf("STATUS reads %08h after both resets, CONFIGURED set", status));
      if (order == 1 && status[CORE_RESET] !== 1'b0) fail("STATUS.CORE_RESET set though rst_n was released first");
      if (order == 2 && status[CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET clear though presetn was released first");
      queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
      group = queue_zero_tile(64);
      wait_patches_ended(1, 200, "patch after both resets");
      expect_no_requests(60, "requests before the first apply");
      configure(pair_base, "first apply after both resets");
      wait_traffic(300, "requests after the first apply");
    end
    current = 1'b0;
    if (failures != 0) return;

    // rst_n alone in each cycle of an apply
    for (int offset = 0; offset < 12; offset++) begin
      bit next = !current;
      note($sformatf("point: rst_n %0d pclk cycles after the start of an APPLY write", offset));
      wait_apply_done(300, 1'b1, "before the point");
      write_geometry(pair_geometry(next));
      at_pclk_drive();
      fork
        begin
          logic [31:0] unused;
          logic error;
          apb_transfer(1'b1, REG_CTRL, 32'h1, unused, error, 1'b1);
          if (error !== 1'b0) fail("APPLY refused with no apply pending");
        end
        begin
          #(real'(offset) * PCLK_NS);
          at_clk_drive();
          clear_traffic();
          core_reset_pulse();
        end
      join
      wait_apply_done(300, 1'b1, "apply after rst_n");
      queue_patch(pair_tile);
      void'(queue_pair_tile(next, 1'b0, 48));
      wait_traffic(1500, "probe after rst_n");
      current = next;

      // End the probe tile with a reset of its own
      at_clk_drive();
      core_reset_pulse();
      wait_apply_done(300, 1'b1, "resend after the probe");
    end

    // Both resets in each cycle of an apply
    for (int offset = 0; offset < 11; offset++) begin
      bit next = !current;
      bit applied_after = 1'b0;
      real release_ns = 1.0e12;
      note($sformatf("point: both resets %0d pclk cycles after the start of an APPLY write", offset));
      wait_apply_done(300, 1'b0, "before the point");
      write_geometry(pair_geometry(next));
      at_pclk_drive();
      fork
        begin
          logic [31:0] unused;
          logic error;
          apb_transfer(1'b1, REG_CTRL, 32'h1, unused, error, 1'b1);
          applied_after = error === 1'b0 && apb_done_ns > release_ns;
        end
        begin
          #(real'(offset) * PCLK_NS);
          at_clk_drive();
          clear_traffic();
          release_ns = $realtime + RESET_NS;
          both_reset_pulse(0, 0.0);
        end
      join
      wait_apply_done(100, 1'b0, "APPLY_PENDING after both resets");
      queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
      void'(queue_zero_tile(32));
      wait_patches_ended(1, 200, "patch after both resets");
      read_status(status);
      if (applied_after) begin
        if (status[CONFIGURED] !== 1'b1) wait_apply_done(100, 1'b1, "APPLY completed after both resets");
      end
      else begin
        if (status[CONFIGURED] !== 1'b0)
          fail($sformatf("STATUS reads %08h after both resets, CONFIGURED set", status));
        expect_no_requests(40, "requests before the first apply");
        reg_write(REG_CTRL, 32'h1);
        wait_apply_done(100, 1'b1, "first apply after both resets");
      end
      wait_traffic(300, "requests after both resets");
      current = next;
    end

    // Each reset in each cycle after a counted event
    for (int offset = 0; offset < 15; offset++) begin
      int kind = offset % 3;
      longint event_edge;
      note($sformatf("point: %s %0d cycles after the last beat of a patch", reset_name(kind), offset));
      wait_apply_done(300, 1'b0, "before the point");
      queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
      wait_traffic(100, "patch before the reset");
      event_edge = last_patch_end_edge;
      while (edge_index < event_edge + offset) clk_cycles(1);
      at_clk_drive();
      case (kind)
        0: core_reset_pulse();
        1: apb_reset_pulse();
        default: both_reset_pulse(0, 0.0);
      endcase
      clk_cycles(40);
      check_counters("after the reset");
      if (kind != 0) begin
        clk_cycles(20);
        at_clk_drive();
        core_reset_pulse();
        clk_cycles(20);
      end
    end
    queue_made_patch(make_descriptor(2, 2, 0, 0), 2, 1'b0);
    wait_traffic(100, "last patch");
    clk_cycles(40);
    check_counters("after one more patch");
  endtask

  // Patches and tiles of zero cells, and software activity, for a random
  // state at the next reset
  task automatic random_activity(int cycles);
    longint stop_edge = edge_index + cycles;
    logic [31:0] unused;
    int patches = $urandom_range(2, 1);
    for (int p = 0; p < patches; p++)
      queue_made_patch(make_descriptor($urandom_range(16, 2), 2 * $urandom_range(32, 1), 0, 0), 0, 1'b0);
    void'(queue_zero_tile(TILE_PIXELS + $urandom_range(400)));
    while (edge_index < stop_edge) begin
      case ($urandom_range(3))
        0: reg_read(REG_STATUS, unused);
        1: reg_read(REG_TILE_COUNT, unused);
        2: begin
          reg_read(REG_STATUS, unused);
          if (!unused[APPLY_PENDING]) begin
            write_geometry(pair_base);
            reg_write(REG_CTRL, 32'h1);
          end
        end
        default: clk_cycles($urandom_range(20));
      endcase
    end
  endtask

  // SRAM test port on every word of all eight macros
  function automatic logic [47:0] test_word(int macro, int address, int pass);
    logic [47:0] word = {16'(address * 2654 + macro * 40503), 16'(macro * 4099 + address), 16'(address ^ 16'hA5C3)};
    word = word ^ {6{8'(macro * 32 + address)}};
    return pass == 0 ? word : ~word;
  endfunction

  task automatic test_access(int macro, int address, bit write, int pass);
    mbist_sel = 3'(macro);
    mbist_addr = 8'(address);
    mbist_men = 1'b1;
    mbist_wen = write;
    mbist_ren = !write;
    mbist_din = write ? test_word(macro, address, pass) : 48'({$urandom, $urandom});
    @(negedge clk);
    if ($urandom_range(15) == 0) begin
      mbist_men = 1'b0;
      mbist_wen = 1'b0;
      mbist_ren = 1'b0;
      @(negedge clk);
    end
  endtask

  // Cell of a full 16x64 patch that the line store holds at a macro word:
  // macro m holds beam parity m[1] and range parity m[0] of buffer m[2], and
  // address {b[3:1], r[5:1]} holds beam b and cell r
  function automatic logic [47:0] stored_cell(int patch, int macro, int address);
    int beam = (address >> 5) * 2 + ((macro >> 1) & 1);
    int range_pair = address & 31;
    logic [95:0] beat = set_beats[patch_first[patch] + 1 + beam * 32 + range_pair][95:0];
    return (macro & 1) ? beat[95:48] : beat[47:0];
  endfunction

  // Offer writes of the complement with scan_mode high, which disables the
  // macros. Keep three quiet cycles at each change of scan_mode, because a
  // test access reaches its macro two cycles after it is sampled.
  task automatic scan_mode_writes();
    note("phase: scan_mode raised, writes offered to 16 words of each macro and lost");
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    repeat (3) @(negedge clk);
    scan_mode = 1'b1;
    repeat (3) @(negedge clk);
    for (int macro = 0; macro < 8; macro++)
      for (int k = 0; k < 16; k++) begin
        int address = (k < 2) ? 255 * k : $urandom_range(255);
        mbist_sel = 3'(macro);
        mbist_addr = 8'(address);
        mbist_men = 1'b1;
        mbist_wen = 1'b1;
        mbist_din = ~test_memory[macro][address];
        @(negedge clk);
      end
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    repeat (3) @(negedge clk);
    scan_mode = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic run_mbist();
    int group;
    load_set("workload");
    configure(tile_geometry(0), "configure");
    if (failures != 0) return;
    for (int p = 0; p < 2; p++) begin
      logic [95:0] descriptor = set_beats[patch_first[p]][95:0];
      if (descriptor[4:0] != 5'd16 || descriptor[14:8] != 7'd64 || !patch_valid_frame[p])
        fail($sformatf("bench: patch %0d of the workload set is not a full 16x64 patch", p));
      queue_patch(p);
    end
    wait_traffic(2000, "patches before the test");

    // Let the last beat reach its macros, because mbist_en may change only
    // while the block is idle
    clk_cycles(LATENCY);

    // Raise mbist_en with a write at the same edge, which must be dropped
    note("phase: both buffers full, mbist_en raised with a test write that is dropped, traffic offered");
    at_clk_drive();
    mbist_en = 1'b1;
    mbist_sel = 3'd5;
    mbist_addr = 8'h2A;
    mbist_men = 1'b1;
    mbist_wen = 1'b1;
    mbist_din = ~stored_cell(1, 5, 'h2A);
    at_clk_drive();
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    clk_cycles(1);
    queue_patch(2);
    group = queue_tile(2);

    // The patches are where the line store layout puts them
    note("phase: read every word of the eight macros against the two patches");
    for (int macro = 0; macro < 8; macro++)
      for (int address = 0; address < 256; address++) test_memory[macro][address] = stored_cell(macro >> 2, macro, address);
    @(negedge clk);
    test_checking = 1'b1;
    for (int macro = 0; macro < 8; macro++)
      for (int address = 0; address < 256; address++) test_access(macro, address, 1'b0, 0);
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    repeat (8) @(negedge clk);
    test_checking = 1'b0;

    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("phase: pass %0d, write then read every word of the eight macros", pass));
      @(negedge clk);
      for (int macro = 0; macro < 8; macro++)
        for (int address = 0; address < 256; address++) test_access(macro, address, 1'b1, pass);
      if (pass == 1) scan_mode_writes();
      test_checking = 1'b1;
      for (int macro = 0; macro < 8; macro++)
        for (int address = 0; address < 256; address++) test_access(macro, address, 1'b0, pass);
      mbist_men = 1'b0;
      mbist_wen = 1'b0;
      mbist_ren = 1'b0;
      repeat (8) @(negedge clk);
      test_checking = 1'b0;
    end

    // Reads and writes mixed, so that a word read stays on mbist_dout while
    // writes go on
    note("phase: 512 test accesses, reads and writes mixed at random");
    @(negedge clk);
    test_checking = 1'b1;
    for (int k = 0; k < 512; k++) test_access($urandom_range(7), $urandom_range(255), $urandom_range(1), k % 2);
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    repeat (8) @(negedge clk);
    if (requests_accepted != 0 || patch_events.size() != 2) fail("traffic taken while mbist_en was high");

    // Write and read one word in the last two cycles, then drop mbist_en
    // with patch 2 and tile 2 still offered
    note("phase: a test write and read just before mbist_en falls, patch 2 and tile 2 offered across the fall");
    mbist_sel = 3'd3;
    mbist_addr = 8'hC5;
    mbist_men = 1'b1;
    mbist_wen = 1'b1;
    mbist_din = ~test_memory[3][8'hC5];
    @(negedge clk);
    mbist_wen = 1'b0;
    mbist_ren = 1'b1;
    @(negedge clk);
    mbist_men = 1'b0;
    mbist_ren = 1'b0;
    mbist_en = 1'b0;
    repeat (8) @(negedge clk);
    test_checking = 1'b0;
    if (test_reads_checked < 3 * 8 * 256 + 129)
      fail($sformatf("%0d test reads checked, at least %0d expected", test_reads_checked, 3 * 8 * 256 + 129));
    note($sformatf("%0d test reads checked at a latency of five cycles", test_reads_checked));

    wait_traffic(3000, "tile after the test");
    if (results_seen != TILE_PIXELS) fail($sformatf("%0d results after the test", results_seen));
    check_counters("after the test");
  endtask

  // Register map, apply rules and the apply at a tile boundary
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] counts [3];
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [9] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h808, 12'hFF8, 12'hFFC};
    int groups [3];
    load_set("workload");
    choose_pair_tile();
    if (failures != 0) return;

    // Reset values, with rst_n released before presetn
    note("phase: reset values");
    wait_apply_done(20, 1'b0, "APPLY_PENDING after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL read");
    for (int kind = 0; kind < 3; kind++) reg_expect(REG_PATCH_COUNT + 12'(4 * kind), 32'h0, "counter after reset");

    // Shadow registers keep what is written, unused bits read 0
    note("phase: shadow registers");
    foreach (patterns[p]) begin
      for (int i = 0; i < 6; i++) reg_write(shadow_address(i), patterns[p] ^ (32'h1111 * i));
      for (int i = 0; i < 6; i++)
        reg_expect(shadow_address(i), (patterns[p] ^ (32'h1111 * i)) & shadow_mask(i), "shadow read back");
    end
    write_geometry(pair_base);
    reg_write(REG_APEX_X + 12'h006, 32'h0000_0123);
    reg_expect(REG_APEX_X + 12'h004, 32'h0000_0123, "APEX_Y written at byte offset 2");
    reg_read(REG_APEX_X + 12'h007, value);
    if (value !== 32'h0000_0123) fail($sformatf("APEX_Y read at byte offset 3 gives %08h", value));
    write_geometry(pair_base);

    // Unmapped offsets and read-only registers
    note("phase: unmapped offsets and read-only registers");
    foreach (unmapped[a]) begin
      reg_read(unmapped[a], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("read of unmapped 0x%03h gives %08h", unmapped[a], value));
      reg_write(unmapped[a], 32'hFFFF_FFFF, 1'b1);
    end
    for (int kind = 0; kind < 3; kind++) reg_write(REG_PATCH_COUNT + 12'(4 * kind), 32'h0000_00FF, 1'b1);
    for (int kind = 0; kind < 3; kind++) reg_expect(REG_PATCH_COUNT + 12'(4 * kind), 32'h0, "counter after a write");
    check_shadows(pair_base, "shadows after unmapped writes");
    reg_write(REG_STATUS, 32'hFFFF_FFFB);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    clk_cycles(40);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writes that start no apply");

    // Apply
    note("phase: apply");
    reg_write(REG_CTRL, 32'h1);
    wait_apply_done(100, 1'b1, "first apply");
    reg_expect(REG_STATUS, 32'h2, "STATUS after the first apply");

    // Apply while tiles run; the last pixel of each of the first two tiles
    // comes 40 cycles late and alone, and the next tile is offered at once
    note("phase: three tiles, the geometry changed during the first two");
    for (int p = 0; p < 3; p++) queue_patch(pair_tile);
    fork
      queue_pair_tile_late(1'b0, 40, groups[0]);
      begin
        wait_accepted(200, 2000, "first tile");
        write_geometry(pair_moved);
        reg_write(REG_CTRL, 32'h1);
        reg_read(REG_STATUS, value);
        if (value[APPLY_PENDING] !== 1'b1) fail($sformatf("STATUS reads %08h during a held apply", value));
        reg_write(REG_APEX_X, 32'h0000_0555, 1'b1);
        reg_write(REG_THRESHOLD, 32'h0000_0001, 1'b1);
        reg_write(REG_CTRL, 32'h1, 1'b1);
        check_shadows(pair_moved, "shadows after writes while pending");
      end
    join
    fork
      queue_pair_tile_late(1'b1, 40, groups[1]);
      begin
        wait_accepted(TILE_PIXELS + 200, 3000, "second tile");
        wait_apply_done(300, 1'b1, "apply at the first boundary");
        write_geometry(pair_base);
        reg_write(REG_CTRL, 32'h1);
      end
    join
    groups[2] = queue_pair_tile(1'b0, 1'b0, TILE_PIXELS);
    wait_traffic(4000, "three tiles");
    note($sformatf("tile groups %0d, %0d and %0d each used one geometry", groups[0], groups[1], groups[2]));
    check_counters("after the three tiles");

    // CORE_RESET is sticky and cleared only once the core is out of reset
    note("phase: STATUS.CORE_RESET during and after a long rst_n");
    at_clk_drive();
    rst_n = 1'b0;
    core_reset_falls.push_back($realtime);
    clk_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[CORE_RESET] !== 1'b1 || value[CONFIGURED] !== 1'b0)
      fail($sformatf("STATUS reads %08h during rst_n", value));
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, value);
    if (value[CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET cleared while the core is in reset");
    at_clk_drive();
    rst_n = 1'b1;
    wait_apply_done(300, 1'b1, "automatic resend");
    reg_read(REG_STATUS, value);
    if (value !== 32'h6) fail($sformatf("STATUS reads %08h after the resend, 00000006 expected", value));
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'h2, "STATUS after clearing CORE_RESET");
    check_shadows(pair_base, "shadows after rst_n");
    check_counters("after rst_n");
  endtask


  // ---------------------------------------------------------------------
  // Code runs
  //
  // A code run drives the ports from tasks of its own and judges them with
  // monitors of its own. The shared drivers and monitors are switched off
  // before it starts.

  // Report the first failure of a code run and end the run there
  task automatic ecc_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fflush();
    $error("%s", reason);
    $finish;
  endtask

  // Line store and capture figures
  localparam int WORDS = 256;
  localparam int MACROS = 8;
  localparam int PROBES = 4;
  localparam int RESET_READY_EDGES = 3;
  localparam int ARM_EDGES = 4;
  localparam int SELECT_STAGE_EDGES = 13;
  localparam int CAPTURE_PCLK = 8;

  // Error correction registers
  localparam logic [11:0] REG_ECC_CTRL = 12'h080;
  localparam logic [11:0] REG_ECC_STATUS = 12'h084;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h088;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h08C;
  localparam logic [11:0] REG_ECC_FIRST = 12'h090;
  localparam logic [11:0] REG_ECC_INJECT = 12'h094;

  // Schedule flags and outcomes of the case files
  localparam int WRITE_AFTER = 1;
  localparam int CHECK = 2;
  localparam int PROBE_TILE = 4;
  localparam int HOOK = 16;
  localparam int TIGHT = 128;
  localparam int UNCORRECTABLE = 2;

  // Bench sizes and limits
  localparam int ECC_MAX_TILES = 4;
  localparam int ECC_MAX_BEATS = 2048;
  localparam int MAX_ENTRIES = 256;
  localparam int RESULT_WAIT_CYCLES = 4000;
  localparam int COUNT_SETTLE_PCLK = 12;
  localparam int FIRST_SETTLE_PCLK = 5;
  localparam real POSITION_GAP_NS = 80.0;
  localparam real SHORT_WATCHDOG_NS = 400000.0;
  localparam real LONG_WATCHDOG_NS = 1600000.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam int APB_ACCESS_LIMIT = 50;
  localparam int STATUS_POLLS = 200;

  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [33:0] expected;
    logic [15:0] entry;
    logic [15:0] index;
  } ecc_pixel_t;

  typedef struct packed {
    ecc_pixel_t pixel;
    logic [63:0] edge_index;
  } ecc_taken_t;

  typedef struct packed {
    logic [63:0] edge_index;
    logic [47:0] expected;
    logic [31:0] label;
  } ecc_test_read_t;

  string ecc_name = "";

  // Set and schedule
  logic [31:0] ecc_set_meta [0:2];
  logic [95:0] ecc_set_geometry [0:ECC_MAX_TILES-1];
  logic [96:0] ecc_set_beats [0:ECC_MAX_BEATS-1];
  logic [23:0] ecc_set_requests [0:ECC_MAX_TILES*TILE_PIXELS-1];
  logic [33:0] ecc_set_results [0:ECC_MAX_TILES*TILE_PIXELS-1];
  logic [15:0] ecc_set_neighbours [0:ECC_MAX_TILES*TILE_PIXELS-1];
  logic [167:0] schedule [0:MAX_ENTRIES-1];
  logic [55:0] plane_words [0:WORDS-1];
  int ecc_patch_first [ECC_MAX_TILES];
  int ecc_patch_length [ECC_MAX_TILES];
  int entries = 0;

  // Fields of a schedule entry
  function automatic int entry_tile(int entry);
    return int'(schedule[entry][167:160]);
  endfunction

  function automatic logic [31:0] entry_inject(int entry);
    return schedule[entry][159:128];
  endfunction

  function automatic logic [31:0] entry_after(int entry);
    return schedule[entry][127:96];
  endfunction

  function automatic bit entry_flag(int entry, int flag);
    return (int'(schedule[entry][95:88]) & flag) != 0;
  endfunction

  function automatic int entry_outcome(int entry);
    return int'(schedule[entry][87:84]);
  endfunction

  function automatic logic [31:0] entry_clear(int entry);
    return 32'(schedule[entry][83:80]);
  endfunction

  function automatic logic [6:0] entry_syndrome(int entry);
    return schedule[entry][78:72];
  endfunction

  // ---------------------------------------------------------------------
  // Core side monitor
  //
  // Each sample is taken just before a rising edge of clk and holds what
  // that edge takes.

  bit ecc_monitor_on = 1'b0;
  longint ecc_edge_index = 0;
  longint requests_taken = 0;
  longint ecc_results_seen = 0;
  longint patches_started = 0;
  longint release_edge = -1;
  longint first_descriptor_edge = -1;
  longint last_descriptor_edge = -1;
  longint last_beat_edge = -1;
  int patch_data_beats = 0;
  int reset_samples = 0;
  bit in_patch = 1'b0;
  bit mbist_before = 1'b0;
  ecc_taken_t ecc_scoreboard [$];
  ecc_pixel_t ecc_offered;

  // SRAM test port image, bit by bit with the bits known to the bench
  logic [63:0] image [MACROS][WORDS];
  logic [63:0] image_known [MACROS][WORDS];
  bit test_plane = 1'b0;
  logic [6:0] test_write_check = '0;
  bit test_write_check_known = 1'b0;
  logic [31:0] test_label = '0;
  ecc_test_read_t ecc_test_reads [$];
  ecc_test_read_t test_current;
  bit test_current_valid = 1'b0;
  bit ecc_test_checking = 1'b0;
  int ecc_test_reads_checked = 0;
  int test_element = 0;

  // Name of each step of the test planes run, kept with every read
  function automatic string element_name(int element);
    case (element)
      0: return "march w0 up";
      1: return "march r0 w1 up";
      2: return "march r1 w0 down";
      3: return "march r0 down";
      4: return "write of the test words";
      5: return "read of check bits and zeros above them";
      6: return "write of the inverted words";
      7: return "read of bits 15:0 kept under plane 1 writes";
      default: return "access";
    endcase
  endfunction

  bit ecc_sampling = 1'b0;

  always @(negedge clk) begin : ecc_core_sampler
    if (ecc_sampling) begin
      #(clk_half_ns - SAMPLE_LEAD_NS);
      ecc_sample_core();
    end
  end

  task automatic ecc_sample_core();
    bit patch_fire = patch_valid && patch_ready === 1'b1;
    bit request_fire = req_valid && req_ready === 1'b1;
    ecc_edge_index++;
    if (!ecc_monitor_on) return;

    // Core reset returns no result and cuts every transfer
    if (rst_n !== 1'b1) begin
      if (patch_ready !== 1'b0 || req_ready !== 1'b0 || res_valid !== 1'b0)
        ecc_fail($sformatf("patch_ready %b, req_ready %b, res_valid %b at edge %0d during rst_n", patch_ready, req_ready,
                       res_valid, ecc_edge_index));
      ecc_scoreboard.delete();
      in_patch = 1'b0;
      reset_samples = 0;
      first_descriptor_edge = -1;
      return;
    end
    if (reset_samples < 1000) reset_samples++;
    if (reset_samples == 1) release_edge = ecc_edge_index;
    if (reset_samples <= 2 && (patch_ready !== 1'b0 || req_ready !== 1'b0))
      ecc_fail($sformatf("patch_ready %b, req_ready %b at edge %0d, %0d edges after rst_n was released", patch_ready,
                     req_ready, ecc_edge_index, reset_samples - 1));
    if ((mbist_en || mbist_before) && (patch_ready !== 1'b0 || req_ready !== 1'b0))
      ecc_fail($sformatf("patch_ready %b, req_ready %b at edge %0d around mbist_en", patch_ready, req_ready, ecc_edge_index));

    // Patches
    if (patch_fire) begin
      if (!in_patch) begin
        patches_started++;
        patch_data_beats = 0;
        if (first_descriptor_edge < 0) first_descriptor_edge = ecc_edge_index;
        last_descriptor_edge = ecc_edge_index;
        in_patch = !patch_last;
      end
      else begin
        patch_data_beats++;
        if (patch_last) begin
          in_patch = 1'b0;
          last_beat_edge = ecc_edge_index;
        end
      end
    end

    // Requests and results
    if (request_fire) begin
      if (req_x !== ecc_offered.x || req_y !== ecc_offered.y) ecc_fail("bench: request differs from the one offered");
      ecc_scoreboard.push_back('{ecc_offered, 64'(ecc_edge_index)});
      requests_taken++;
    end
    if (res_valid !== 1'b0) ecc_take_result();
    else if ({res_velocity, res_variance, res_power} !== '0)
      ecc_fail($sformatf("result fields %09h at edge %0d while res_valid is low", {res_velocity, res_variance, res_power},
                     ecc_edge_index));
    if (ecc_scoreboard.size() > 0 && longint'(ecc_scoreboard[0].edge_index) + LATENCY < ecc_edge_index)
      ecc_fail($sformatf("no result for pixel %0d,%0d taken at edge %0d", ecc_scoreboard[0].pixel.x, ecc_scoreboard[0].pixel.y,
                     ecc_scoreboard[0].edge_index));

    ecc_sample_test_port();
    mbist_before = mbist_en;
  endtask

  task automatic ecc_take_result();
    logic [33:0] result = {res_velocity, res_variance, res_power};
    ecc_taken_t request;
    if (res_valid !== 1'b1) ecc_fail($sformatf("res_valid %b at edge %0d", res_valid, ecc_edge_index));
    if (ecc_scoreboard.size() == 0) ecc_fail($sformatf("result %09h at edge %0d without a request", result, ecc_edge_index));
    request = ecc_scoreboard.pop_front();
    ecc_results_seen++;
    if (ecc_edge_index - longint'(request.edge_index) != LATENCY)
      ecc_fail($sformatf("result of pixel %0d,%0d after %0d cycles, %0d expected", request.pixel.x, request.pixel.y,
                     ecc_edge_index - longint'(request.edge_index), LATENCY));
    if (result !== request.pixel.expected)
      ecc_fail($sformatf("%s tile %0d, request %0d, pixel %0d,%0d: result %09h (velocity %0d, variance %0d, power %0d), %09h expected",
                     ecc_name, request.pixel.entry, request.pixel.index, request.pixel.x, request.pixel.y, result,
                     $signed(res_velocity), res_variance, res_power, request.pixel.expected));
  endtask

  // A test access is sampled at edge n and its word is on mbist_dout from
  // edge n + 4 until the next read; the first edge with mbist_en high drops it
  task automatic ecc_sample_test_port();
    bit access = mbist_en && mbist_before && mbist_men;
    if (access && mbist_wen) begin
      logic [63:0] word = image[mbist_sel][mbist_addr];
      logic [63:0] known = image_known[mbist_sel][mbist_addr];
      if (test_plane) begin
        word[63:16] = mbist_din;
        known[63:16] = '1;
      end
      else begin
        word = {9'h0, test_write_check, mbist_din};
        known = {9'h1FF, {7{test_write_check_known}}, 48'hFFFF_FFFF_FFFF};
      end
      image[mbist_sel][mbist_addr] = word;
      image_known[mbist_sel][mbist_addr] = known;
    end
    if (access && mbist_ren) begin
      logic [63:0] word = image[mbist_sel][mbist_addr];
      logic [63:0] known = image_known[mbist_sel][mbist_addr];
      if ((test_plane ? known[63:16] : known[47:0]) !== '1)
        ecc_fail($sformatf("bench: test read of macro %0d, address %0d reaches bits never written", mbist_sel, mbist_addr));
      ecc_test_reads.push_back('{64'(ecc_edge_index), test_plane ? word[63:16] : word[47:0], test_label});
    end
    while (ecc_test_reads.size() > 0 && longint'(ecc_test_reads[0].edge_index) <= ecc_edge_index - TEST_READ_LATENCY) begin
      test_current = ecc_test_reads.pop_front();
      test_current_valid = 1'b1;
      ecc_test_reads_checked++;
    end
    if (ecc_test_checking && test_current_valid && mbist_dout !== test_current.expected)
      ecc_fail($sformatf("mbist_dout %012h at edge %0d, %012h expected, plane %0d %s, macro %0d, address %0d", mbist_dout,
                     ecc_edge_index, test_current.expected, test_plane, element_name(int'(test_current.label[31:16])),
                     test_current.label[15:8],
                     test_current.label[7:0]));
  endtask

  // ---------------------------------------------------------------------
  // APB side monitor and master

  bit apb_locked = 1'b0;
  int ecc_apb_up_samples = 0;
  real apb_ready_edge_ns = 0.0;
  real capture_open_ns = 0.0;

  always @(negedge pclk) begin : ecc_apb_sampler
    if (ecc_sampling) begin
      #(PCLK_NS / 2.0 - SAMPLE_LEAD_NS);
      if (!ecc_monitor_on) begin
        ecc_apb_up_samples = 0;
      end
      else if (presetn !== 1'b1) begin
        ecc_apb_up_samples = 0;
        if (apb_ready !== 1'b0) ecc_fail($sformatf("apb_ready %b during presetn", apb_ready));
      end
      else begin
        ecc_apb_up_samples++;
        if (ecc_apb_up_samples <= 2 && apb_ready !== 1'b0)
          ecc_fail($sformatf("apb_ready %b %0d pclk edges after presetn was released", apb_ready, ecc_apb_up_samples - 1));
        if (apb_ready !== 1'b1 && (apb_rdata !== '0 || apb_slverr !== 1'b0))
          ecc_fail($sformatf("apb_rdata %08h, apb_slverr %b while apb_ready is %b", apb_rdata, apb_slverr, apb_ready));
      end
    end
  end

  // Two threads share the APB, so each transfer, or a reset of the APB side, holds it
  task automatic apb_lock();
    while (apb_locked) @(negedge pclk);
    apb_locked = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_locked = 1'b0;
  endtask

  // One transfer, from the next falling pclk edge or at once, held until apb_ready
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic error, output int access, input bit now = 1'b0);
    access = 0;
    if (!now) at_pclk_drive();
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : '0;
    at_pclk_drive();
    apb_enable = 1'b1;
    forever begin
      #(PCLK_NS / 2.0 - DRIVE_NS - SAMPLE_LEAD_NS);
      access++;
      if (apb_ready === 1'b1) begin
        apb_ready_edge_ns = $realtime + SAMPLE_LEAD_NS - PCLK_NS;
        break;
      end
      if (apb_ready !== 1'b0) ecc_fail($sformatf("apb_ready %b in a transfer to 0x%03h", apb_ready, address));
      if (access > APB_ACCESS_LIMIT) ecc_fail($sformatf("transfer to 0x%03h never completes", address));
      at_pclk_drive();
    end
    rdata = apb_rdata;
    error = apb_slverr;
    at_pclk_drive();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int access;
    apb_lock();
    apb_cycle(write, address, wdata, rdata, error, access);
    apb_unlock();
    if (access != 2)
      ecc_fail($sformatf("%s of 0x%03h took %0d access cycles, 2 expected", write ? "write" : "read", address, access));
  endtask

  task automatic ecc_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0) ecc_fail($sformatf("read of 0x%03h: apb_slverr %b", address, error));
  endtask

  task automatic ecc_expect(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    ecc_read(address, value);
    if (value !== expected) ecc_fail($sformatf("%s: 0x%03h reads %08h, %08h expected", label, address, value, expected));
  endtask

  task automatic ecc_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) ecc_fail($sformatf("write of %08h to 0x%03h: apb_slverr %b", data, address, error));
  endtask

  // A refused transfer ends with apb_slverr and apb_rdata 0
  task automatic ecc_refused(bit write, logic [11:0] address, logic [31:0] data, string label);
    logic [31:0] value;
    logic error;
    apb_access(write, address, data, value, error);
    if (error !== 1'b1 || value !== '0)
      ecc_fail($sformatf("%s: %s of 0x%03h ends with apb_slverr %b, apb_rdata %08h, refused expected", label,
                     write ? "write" : "read", address, error, value));
  endtask

  // Setup transfers, driven and read at the falling pclk edges themselves
  task automatic setup_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error);
    int access = 0;

    // Setup cycle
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
      if (apb_ready === 1'b1 || access >= APB_ACCESS_LIMIT) break;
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
      ecc_fail($sformatf("APB %s at 0x%03h ended after %0d access cycles instead of 2", write ? "write" : "read",
                         address, access));
  endtask

  task automatic setup_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    setup_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) ecc_fail($sformatf("write of %08h to 0x%03h: apb_slverr %b", data, address, error));
  endtask

  // Poll STATUS until no apply is pending, and the core is configured where
  // asked, in two reads in a row
  task automatic setup_wait_status(bit configured, string what);
    logic [31:0] value;
    logic error;
    int settled = 0;
    int polls = 0;
    while (settled < 2) begin
      setup_transfer(1'b0, REG_STATUS, '0, value, error);
      if (error !== 1'b0) ecc_fail($sformatf("read of 0x%03h: apb_slverr %b", REG_STATUS, error));
      if (value[31:3] !== '0) ecc_fail($sformatf("%s: STATUS reads %08h, unused bits set", what, value));
      if (value[APPLY_PENDING] === 1'b0 && (!configured || value[CONFIGURED] === 1'b1)) settled++;
      else settled = 0;
      polls++;
      if (polls > STATUS_POLLS) ecc_fail($sformatf("%s: STATUS still %08h after %0d reads", what, value, polls));
    end
  endtask

  // Write the geometry and apply it while no tile runs
  task automatic ecc_configure(geometry_t geometry);
    setup_wait_status(1'b0, "before the geometry");
    for (int field = 0; field < 6; field++) setup_write(shadow_address(field), shadow_value(geometry, field));
    setup_write(REG_CTRL, 32'h1);
    setup_wait_status(1'b1, "apply");
  endtask

  // ---------------------------------------------------------------------
  // Sets, schedules and test words

  task automatic ecc_load_set(string name);
    string path = {"tests/ecc/cases/", name, "/"};
    int patch = 0;
    foreach (ecc_set_meta[i]) ecc_set_meta[i] = '1;
    $readmemh({path, "meta.hex"}, ecc_set_meta);
    if (ecc_set_meta[0] === '1 || ecc_set_meta[0] > ECC_MAX_TILES || ecc_set_meta[1] > ECC_MAX_BEATS)
      ecc_fail($sformatf("bench: set %s missing or too large, run from the project root", name));
    $readmemh({path, "geometry.hex"}, ecc_set_geometry);
    $readmemh({path, "beats.hex"}, ecc_set_beats);
    $readmemh({path, "requests.hex"}, ecc_set_requests);
    $readmemh({path, "results.hex"}, ecc_set_results);
    $readmemh({path, "neighbours.hex"}, ecc_set_neighbours);

    // Find each patch from its descriptor to its last beat
    for (int beat = 0; beat < int'(ecc_set_meta[1]); beat++) begin
      if (beat == 0 || ecc_set_beats[beat - 1][96]) begin
        ecc_patch_first[patch] = beat;
        ecc_patch_length[patch] = 0;
        patch++;
      end
      ecc_patch_length[patch - 1]++;
    end
    if (patch != int'(ecc_set_meta[2])) ecc_fail($sformatf("bench: set %s holds %0d patches, meta.hex says %0d", name, patch,
                                                   ecc_set_meta[2]));
    note($sformatf("set %s: %0d tiles, %0d beats", name, ecc_set_meta[0], ecc_set_meta[1]));
  endtask

  task automatic load_schedule(string name);
    foreach (schedule[i]) schedule[i] = '1;
    $readmemh({"tests/ecc/cases/schedules/", name, ".hex"}, schedule);
    entries = 0;
    while (entries < MAX_ENTRIES && schedule[entries] !== '1) entries++;
    if (entries == 0) ecc_fail($sformatf("bench: schedule %s missing", name));
    for (int entry = 0; entry < entries; entry++)
      if (entry_tile(entry) >= int'(ecc_set_meta[0])) ecc_fail($sformatf("bench: schedule %s names tile %0d", name,
                                                                  entry_tile(entry)));
    note($sformatf("schedule %s: %0d tiles", name, entries));
  endtask

  function automatic geometry_t set_geometry_of(int tile);
    return geometry_t'(ecc_set_geometry[tile]);
  endfunction

  // ---------------------------------------------------------------------
  // Patch and request drivers
  //
  // A beat or a request is ecc_offered after a falling edge and held until a
  // rising edge takes it. Setting traffic_abort makes both drivers drop
  // their offer and return.

  bit traffic_abort = 1'b0;
  int next_tile_buffer = 0;
  logic [31:0] inject_shadow = '0;
  real clk_fall_ns = 0.0;

  always @(negedge clk) clk_fall_ns = $realtime;

  // Step to the next point where inputs change, unless standing on one
  task automatic align_drive();
    real offset = $realtime - clk_fall_ns - DRIVE_NS;
    if (offset > 0.0005 || offset < -0.0005) at_clk_drive();
  endtask

  task automatic wait_taken(bit patch, output bit taken);
    do begin
      #(clk_half_ns - DRIVE_NS - SAMPLE_LEAD_NS);
      taken = (patch ? patch_ready : req_ready) === 1'b1;
      at_clk_drive();
    end while (!taken && !traffic_abort);
  endtask

  task automatic offer_beat(logic [96:0] beat, output bit taken);
    align_drive();
    patch_valid = 1'b1;
    {patch_last, patch_data} = beat;
    wait_taken(1'b1, taken);
    patch_valid = 1'b0;
    patch_last = 1'b0;
    patch_data = '0;
  endtask

  task automatic offer_request(int entry, int index, output bit taken);
    int tile = entry_tile(entry);
    int position = tile * TILE_PIXELS + index;
    bit weighed = ecc_set_neighbours[position][15:12] != '0;
    ecc_offered.x = ecc_set_requests[position][23:12];
    ecc_offered.y = ecc_set_requests[position][11:0];
    ecc_offered.expected = entry_outcome(entry) == UNCORRECTABLE && weighed ? '0 : ecc_set_results[position];
    ecc_offered.entry = 16'(entry);
    ecc_offered.index = 16'(index);
    align_drive();
    req_valid = 1'b1;
    req_x = ecc_offered.x;
    req_y = ecc_offered.y;
    wait_taken(1'b0, taken);
    req_valid = 1'b0;
  endtask

  task automatic ecc_clk_cycles(int count);
    repeat (count) at_clk_drive();
  endtask

  task automatic wait_results(string label);
    int waited = 0;
    while (ecc_scoreboard.size() != 0 && !traffic_abort) begin
      ecc_clk_cycles(1);
      waited++;
      if (waited > RESULT_WAIT_CYCLES) ecc_fail($sformatf("%s: %0d results still outstanding", label, ecc_scoreboard.size()));
    end
  endtask

  // Hold ECC_INJECT at a value before a descriptor is ecc_offered
  // Positions change only while ARM is 0, and then at least 60 ns after the
  // write that cleared it. A descriptor is ecc_offered four or more clk edges
  // after the write, so that it takes the new ARM.
  task automatic set_injection(logic [31:0] value);
    if (inject_shadow === value) return;
    if (inject_shadow[31] && inject_shadow[13:0] !== value[13:0]) begin
      ecc_write(REG_ECC_INJECT, {1'b0, inject_shadow[30:0]});
      inject_shadow[31] = 1'b0;
      #(POSITION_GAP_NS);
    end
    ecc_write(REG_ECC_INJECT, value);
    inject_shadow = value;
    ecc_clk_cycles(6);
  endtask

  task automatic wait_writer_ready();
    bit ready;
    align_drive();
    do begin
      #(clk_half_ns - DRIVE_NS - SAMPLE_LEAD_NS);
      ready = patch_ready === 1'b1;
      at_clk_drive();
    end while (!ready && !traffic_abort);
  endtask

  // Write ECC_INJECT while the writer waits, so that the descriptor is taken
  // at the fourth clk edge after the pclk edge at which apb_ready rises
  task automatic offer_tight(int entry, output bit taken);
    logic [31:0] value = entry_inject(entry);
    longint due = -1;
    wait_writer_ready();
    if (inject_shadow[31] && inject_shadow[13:0] !== value[13:0]) begin
      ecc_write(REG_ECC_INJECT, {1'b0, inject_shadow[30:0]});
      inject_shadow[31] = 1'b0;
      #(POSITION_GAP_NS);
    end
    fork
      ecc_write(REG_ECC_INJECT, value);
      begin
        wait (apb_sel && apb_write && apb_addr == REG_ECC_INJECT && apb_ready === 1'b1);
        repeat (ARM_EDGES - 1) @(posedge clk);
        at_clk_drive();
        due = ecc_edge_index + 1;
        offer_beat(ecc_set_beats[ecc_patch_first[entry_tile(entry)]], taken);
      end
    join
    inject_shadow = value;
    if (taken && last_descriptor_edge != due)
      ecc_fail($sformatf("bench: descriptor of patch %0d taken at edge %0d, edge %0d intended", entry, last_descriptor_edge,
                     due));
    note($sformatf("descriptor of patch %0d taken at the fourth clk edge after ECC_INJECT became %08h", entry, value));
  endtask

  // Write the patch of each entry into its buffer
  task automatic send_patches(int first, int last);
    bit taken;
    for (int entry = first; entry <= last && !traffic_abort; entry++) begin
      int tile = entry_tile(entry);
      longint after_edge = -1;
      longint last_edge;
      if (entry_flag(entry, TIGHT)) begin
        offer_tight(entry, taken);
      end
      else begin
        set_injection(entry_inject(entry));
        offer_beat(ecc_set_beats[ecc_patch_first[tile]], taken);
      end
      if (!taken) return;
      fork
        begin
          for (int beat = 1; beat < ecc_patch_length[tile] && !traffic_abort; beat++)
            offer_beat(ecc_set_beats[ecc_patch_first[tile] + beat], taken);
          last_edge = last_beat_edge;
        end
        if (entry_flag(entry, WRITE_AFTER)) begin
          ecc_write(REG_ECC_INJECT, entry_after(entry));
          inject_shadow = entry_after(entry);
          after_edge = ecc_edge_index;
        end
      join
      if (traffic_abort) return;
      if (entry_flag(entry, WRITE_AFTER) && after_edge + 4 > last_edge)
        ecc_fail($sformatf("bench: ECC_INJECT written at edge %0d, too late for patch %0d, which ended at edge %0d",
                       after_edge, entry, last_edge));
      if (entry_flag(entry, HOOK)) refuse_position_writes();
    end
  endtask

  // Request each entry's tile and check the registers where the schedule says
  task automatic send_tiles(int first, int last);
    bit taken;
    for (int entry = first; entry <= last && !traffic_abort; entry++) begin
      int buffer = next_tile_buffer;
      int start = entry_flag(entry, PROBE_TILE) ? PROBES : 0;
      next_tile_buffer = 1 - next_tile_buffer;

      // Probes, each captured alone
      for (int probe = 0; probe < start; probe++) begin
        wait_capture_open();
        offer_request(entry, probe, taken);
        if (!taken) return;
        wait_results("probe");
        repeat (FIRST_SETTLE_PCLK) @(negedge pclk);
        check_probe(entry, probe, buffer);
      end

      if (start == 0) wait_capture_open();
      for (int index = start; index < TILE_PIXELS; index++) begin
        offer_request(entry, index, taken);
        if (!taken) return;
      end
      if (entry_flag(entry, CHECK)) begin
        wait_results("tile");
        if (traffic_abort) return;
        repeat (COUNT_SETTLE_PCLK) @(negedge pclk);
        check_registers(entry, buffer);
      end
      if (entries > 20 && entry % 10 == 9) note($sformatf("%s: %0d tiles", ecc_name, entry + 1));
    end
  endtask

  // Take the next request no earlier than needed for its select stage to come
  // 8 pclk periods after the last clear of UNCORRECTABLE, when it must be captured
  task automatic wait_capture_open();
    real earliest = capture_open_ns - SELECT_STAGE_EDGES * 2.0 * clk_half_ns;
    align_drive();
    while (clk_fall_ns + clk_half_ns < earliest) at_clk_drive();
  endtask

  task automatic run_traffic(int first, int last);
    fork
      send_patches(first, last);
      send_tiles(first, last);
    join
    wait_results("end of traffic");
  endtask

  // ---------------------------------------------------------------------
  // Register checks

  function automatic logic [31:0] probe_first(int entry, int probe, int buffer);
    logic [15:0] neighbours = ecc_set_neighbours[entry_tile(entry) * TILE_PIXELS + probe];
    return {1'b1, 12'h0, 3'(4 * buffer + int'(neighbours[9:8])), neighbours[7:0], 1'b0, entry_syndrome(entry)};
  endfunction

  // A probe's capture, then UNCORRECTABLE cleared for all but the last
  task automatic check_probe(int entry, int probe, int buffer);
    logic [31:0] status;
    string label = $sformatf("%s tile %0d, probe %0d (buffer %0d)", ecc_name, entry, probe, buffer);
    ecc_expect(REG_ECC_FIRST, probe_first(entry, probe, buffer), label);
    ecc_read(REG_ECC_STATUS, status);
    if (status[1] !== 1'b1) ecc_fail($sformatf("%s: ECC_STATUS reads %08h, UNCORRECTABLE not set", label, status));
    if (probe == PROBES - 1) return;
    clear_status(32'h2);
    if (probe != 0) return;
    ecc_expect(REG_ECC_FIRST, '0, {label, ", after clearing UNCORRECTABLE"});
    ecc_read(REG_ECC_STATUS, status);
    if (status[1] !== 1'b0) ecc_fail($sformatf("%s: ECC_STATUS reads %08h after clearing UNCORRECTABLE", label, status));
  endtask

  task automatic clear_status(logic [31:0] value);
    ecc_write(REG_ECC_STATUS, value);
    if (value[1]) capture_open_ns = apb_ready_edge_ns + CAPTURE_PCLK * PCLK_NS;
  endtask

  task automatic check_registers(int entry, int buffer);
    string label = $sformatf("%s tile %0d (buffer %0d, ECC_INJECT %08h)", ecc_name, entry, buffer, entry_inject(entry));
    ecc_expect(REG_ECC_CORRECTED, {16'h0, schedule[entry][63:48]}, label);
    ecc_expect(REG_ECC_UNCORRECTED, {16'h0, schedule[entry][47:32]}, label);
    ecc_expect(REG_ECC_STATUS, {24'h0, schedule[entry][71:64]}, label);
    ecc_expect(REG_ECC_FIRST, schedule[entry][31:0], label);
    if (entry_clear(entry) != 0) clear_status(entry_clear(entry));
  endtask

  // Writes that would move a position while ARM is 1 change nothing
  task automatic refuse_position_writes();
    logic [31:0] held = inject_shadow;
    logic [31:0] attempts [3] = '{{held[31:8], held[7:0] ^ 8'h12}, {held[31:16], held[15:8] ^ 8'h21, held[7:0]},
                                   32'h0000_2A2A};
    if (!held[31]) ecc_fail("bench: the refused writes need ARM set");
    foreach (attempts[i]) begin
      ecc_refused(1'b1, REG_ECC_INJECT, attempts[i], $sformatf("ECC_INJECT %08h while armed", attempts[i]));
      ecc_expect(REG_ECC_INJECT, held, $sformatf("ECC_INJECT after the refused write of %08h", attempts[i]));
    end
    note($sformatf("three writes moving a position refused while ECC_INJECT holds %08h", held));
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_schedule(string set_name, string schedule_name, bit plane = 1'b0);
    ecc_load_set(set_name);
    load_schedule(schedule_name);
    ecc_configure(set_geometry_of(0));
    note("geometry applied");
    if (plane) begin
      ecc_write(REG_ECC_CTRL, 32'h1);
      note("test plane 1 selected, which functional use must ignore");
    end
    run_traffic(0, entries - 1);
    note($sformatf("%0d tiles, %0d results checked", entries, ecc_results_seen));
  endtask

  // Every single-bit position in both buffers
  task automatic run_single_bits();
    run_schedule("mixed", "single");
  endtask

  // Double errors with a capture in each macro, cleared and captured again
  task automatic run_double_bits();
    run_schedule("edges", "double", 1'b1);
  endtask

  // A double-error patch, then a smaller clean one over it in each buffer
  task automatic run_past_patch();
    run_schedule("edges", "past");
  endtask

  // ARM changed inside patches, refused writes, positions of 55 to 63
  task automatic run_arming();
    run_schedule("mixed", "arming");
  endtask

  // Both totals to 0xFFFF and one tile past it
  task automatic run_saturation();
    run_schedule("block", "saturation");
  endtask

  // rst_n alone while armed, in mid-tile and mid-patch
  task automatic run_ecc_core_reset();
    logic [31:0] armed;
    ecc_load_set("mixed");
    load_schedule("core_reset");
    ecc_configure(set_geometry_of(0));
    run_traffic(0, 0);
    armed = entry_after(1);
    note("tile 0 captured, now a clean tile with an armed patch written beside it");

    // Cut both streams at request 40 of the tile and beat 20 of the patch
    fork
      begin
        send_patches(1, 2);
        wait (traffic_abort);
      end
      begin
        send_tiles(1, 2);
        wait (traffic_abort);
      end
      begin
        wait (requests_taken >= TILE_PIXELS + 40 && patches_started >= 3 && patch_data_beats >= 20);
        traffic_abort = 1'b1;
      end
    join
    at_clk_drive();
    rst_n = 1'b0;
    note($sformatf("rst_n alone with %0d results in flight and %0d beats of the armed patch taken", ecc_scoreboard.size(),
                   patch_data_beats));
    traffic_abort = 1'b0;
    next_tile_buffer = 0;

    // Offer the patch again from within the reset, and the tile with it
    fork
      begin
        #(RESET_NS);
        at_clk_drive();
        rst_n = 1'b1;
        ecc_expect(REG_ECC_INJECT, armed, "ECC_INJECT after rst_n");
      end
      run_traffic(3, entries - 1);
    join
    if (first_descriptor_edge < 0 || first_descriptor_edge > release_edge + RESET_READY_EDGES)
      ecc_fail($sformatf("first descriptor after rst_n taken at edge %0d, rst_n seen high first at edge %0d",
                     first_descriptor_edge, release_edge));
    note($sformatf("descriptor offered from within rst_n, taken %0d edges after the first edge that saw rst_n high",
                   first_descriptor_edge - release_edge));
  endtask

  // presetn alone while armed, in mid-patch and mid-tile, after a capture and
  // counts that it must clear, with a read in the first cycle after it
  task automatic run_ecc_apb_reset();
    ecc_load_set("mixed");
    load_schedule("apb_reset");
    ecc_configure(set_geometry_of(0));
    fork
      run_traffic(0, entries - 1);
      begin
        logic [31:0] value;
        logic error;
        int access;
        wait (patches_started >= 3 && patch_data_beats >= 10);
        apb_lock();
        at_pclk_drive();
        presetn = 1'b0;
        note($sformatf("presetn alone at beat %0d of the armed patch, %0d results in flight", patch_data_beats,
                       ecc_scoreboard.size()));
        #(RESET_NS);
        at_pclk_drive();
        presetn = 1'b1;
        inject_shadow = '0;
        apb_cycle(1'b0, REG_ECC_INJECT, '0, value, error, access, 1'b1);
        apb_unlock();
        if (error !== 1'b0 || value !== '0)
          ecc_fail($sformatf("ECC_INJECT in the first cycle after presetn: %08h, apb_slverr %b, 0 expected", value, error));
        note($sformatf("ECC_INJECT read from the first cycle after presetn, %0d access cycles", access));
        ecc_expect(REG_ECC_CTRL, '0, "after presetn");
        ecc_expect(REG_ECC_STATUS, '0, "after presetn");
        ecc_expect(REG_ECC_CORRECTED, '0, "after presetn");
        ecc_expect(REG_ECC_UNCORRECTED, '0, "after presetn");
        ecc_expect(REG_ECC_FIRST, '0, "after presetn");
      end
    join
  endtask

  // Reset values, fields, refused writes and the unmapped offsets beside the group
  task automatic run_ecc_registers();
    logic [11:0] group [6] = '{REG_ECC_CTRL, REG_ECC_STATUS, REG_ECC_CORRECTED, REG_ECC_UNCORRECTED, REG_ECC_FIRST,
                               REG_ECC_INJECT};
    logic [11:0] unmapped [4] = '{12'h07C, 12'h098, 12'h02C, 12'h0FC};
    logic [11:0] read_only [3] = '{REG_ECC_CORRECTED, REG_ECC_UNCORRECTED, REG_ECC_FIRST};
    foreach (group[i]) ecc_expect(group[i], '0, "reset value");

    // Fields and unused bits
    ecc_write(REG_ECC_CTRL, '1);
    ecc_expect(REG_ECC_CTRL, 32'h1, "ECC_CTRL written with ones");
    ecc_expect(REG_ECC_CTRL | 12'h3, 32'h1, "ECC_CTRL at its address with apb_addr[1:0] set");
    ecc_write(REG_ECC_CTRL, '0);
    ecc_expect(REG_ECC_CTRL, '0, "ECC_CTRL cleared");
    ecc_write(REG_ECC_STATUS, '1);
    ecc_expect(REG_ECC_STATUS, '0, "ECC_STATUS after writing ones");

    // ARM with positions, and the writes that it refuses
    ecc_write(REG_ECC_INJECT, 32'h7FFF_FFFF);
    ecc_expect(REG_ECC_INJECT, 32'h0000_3F3F, "ECC_INJECT written with ones but ARM");
    ecc_write(REG_ECC_INJECT, '1);
    ecc_expect(REG_ECC_INJECT, 32'h8000_3F3F, "ECC_INJECT armed with its positions");
    ecc_refused(1'b1, REG_ECC_INJECT, 32'h8000_3F3E, "POS0 moved while armed");
    ecc_refused(1'b1, REG_ECC_INJECT, 32'h0000_1F3F, "POS1 moved and ARM cleared while armed");
    ecc_expect(REG_ECC_INJECT, 32'h8000_3F3F, "ECC_INJECT after the refused writes");
    ecc_write(REG_ECC_INJECT, 32'h0000_3F3F);
    ecc_expect(REG_ECC_INJECT, 32'h0000_3F3F, "ECC_INJECT disarmed with its positions");
    #(POSITION_GAP_NS);
    ecc_write(REG_ECC_INJECT, 32'h0000_0512);
    ecc_expect(REG_ECC_INJECT, 32'h0000_0512, "ECC_INJECT with new positions");
    ecc_write(REG_ECC_INJECT, '0);

    // Read-only registers and unmapped offsets
    foreach (read_only[i]) begin
      ecc_refused(1'b1, read_only[i], '1, "write to a read-only register");
      ecc_expect(read_only[i], '0, "read-only register after a refused write");
    end
    foreach (unmapped[i]) begin
      ecc_refused(1'b0, unmapped[i], '0, "unmapped offset");
      ecc_refused(1'b1, unmapped[i], '1, "unmapped offset");
    end
    foreach (group[i]) ecc_expect(group[i], '0, "after the refused transfers");
    note("ECC register group checked");
  endtask

  // ---------------------------------------------------------------------
  // SRAM test planes

  task automatic enter_test();
    at_clk_drive();
    mbist_en = 1'b1;
    at_clk_drive();
    ecc_test_checking = 1'b1;
  endtask

  task automatic leave_test();
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    ecc_clk_cycles(TEST_READ_LATENCY + 2);
    if (ecc_test_reads.size() != 0) ecc_fail("bench: test reads left unchecked");
    ecc_test_checking = 1'b0;
    test_current_valid = 1'b0;
    mbist_en = 1'b0;
    ecc_clk_cycles(2);
  endtask

  // ECC_CTRL changes only while mbist_en is low
  task automatic select_plane(bit plane);
    if (mbist_en) leave_test();
    ecc_write(REG_ECC_CTRL, 32'(plane));
    test_plane = plane;
    ecc_clk_cycles(6);
    enter_test();
  endtask

  task automatic plane_access(int macro, int address, bit write, logic [47:0] data, logic [7:0] check = '0);
    align_drive();
    mbist_sel = 3'(macro);
    mbist_addr = 8'(address);
    mbist_men = 1'b1;
    mbist_wen = write;
    mbist_ren = !write;
    mbist_din = write ? data : '0;
    test_write_check = check[6:0];
    test_write_check_known = check[7];
    test_label = {16'(test_element), 8'(macro), 8'(address)};
    at_clk_drive();
  endtask

  // Four elements, up, up, down, down, over every word of every macro
  task automatic march(bit plane);
    logic [47:0] zeros = '0;
    logic [47:0] ones = '1;
    select_plane(plane);
    for (int macro = 0; macro < MACROS; macro++) begin
      test_element = 0;
      for (int address = 0; address < WORDS; address++) plane_access(macro, address, 1'b1, zeros);
      test_element = 1;
      for (int address = 0; address < WORDS; address++) begin
        plane_access(macro, address, 1'b0, '0);
        plane_access(macro, address, 1'b1, ones);
      end
      test_element = 2;
      for (int address = WORDS - 1; address >= 0; address--) begin
        plane_access(macro, address, 1'b0, '0);
        plane_access(macro, address, 1'b1, zeros);
      end
      test_element = 3;
      for (int address = WORDS - 1; address >= 0; address--) plane_access(macro, address, 1'b0, '0);
    end
    leave_test();
    note($sformatf("plane %0d march on every macro, %0d test reads checked", plane, ecc_test_reads_checked));
  endtask

  function automatic int word_of(int macro, int address);
    return (address + 37 * macro) % WORDS;
  endfunction

  task automatic run_test_planes();
    foreach (image_known[macro, address]) image_known[macro][address] = '0;
    foreach (plane_words[i]) plane_words[i] = '1;
    $readmemh("tests/ecc/cases/planes/words.hex", plane_words);
    if (plane_words[WORDS - 1] === '1) ecc_fail("bench: tests/ecc/cases/planes/words.hex missing, run from the project root");

    march(1'b1);
    march(1'b0);

    // Plane 0 writes, then their check bits read through plane 1
    select_plane(1'b0);
    test_element = 4;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++) begin
        logic [55:0] word = plane_words[word_of(macro, address)];
        plane_access(macro, address, 1'b1, word[47:0], {1'b1, word[54:48]});
      end
    select_plane(1'b1);
    test_element = 5;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++) plane_access(macro, address, 1'b0, '0);
    note("check bits of every plane 0 write read back through plane 1");

    // Plane 1 writes keep bits 15:0
    test_element = 6;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++)
        plane_access(macro, address, 1'b1, ~plane_words[word_of(macro, address)][47:0]);
    select_plane(1'b0);
    test_element = 7;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++) plane_access(macro, address, 1'b0, '0);
    leave_test();
    note($sformatf("bits 15:0 kept by plane 1 writes, %0d test reads checked", ecc_test_reads_checked));
    ecc_expect(REG_ECC_STATUS, '0, "after the test reads, which are never decoded");
    ecc_expect(REG_ECC_CORRECTED, '0, "after the test reads");
    ecc_expect(REG_ECC_UNCORRECTED, '0, "after the test reads");
    ecc_expect(REG_ECC_FIRST, '0, "after the test reads");
  endtask


  // ---------------------------------------------------------------------
  // Code run sequence

  bit in_code_part = 1'b0;

  // Code runs that +test may name alone; core_reset, apb_reset and
  // registers name shared runs there, and +ecc names them alone
  function automatic bit code_run_only(string name);
    case (name)
      "single_bits", "double_bits", "past_patch", "arming", "test_planes", "saturation": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Hand the ports over from the shared run to the code run
  // Both resets go low from a running state. The clocks then stop and start
  // again at the phase that a code run alone has, so the code run sees the
  // same edges as when it runs alone.
  task automatic enter_code_part();
    core_armed = 1'b0;
    apb_armed = 1'b0;
    core_reset_acted = 1'b0;
    apb_reset_acted = 1'b0;
    shared_active = 1'b0;
    at_clk_drive();
    rst_n = 1'b0;
    presetn = 1'b0;
    patch_valid = 1'b0;
    patch_last = 1'b0;
    patch_data = '0;
    req_valid = 1'b0;
    req_x = '0;
    req_y = '0;
    mbist_en = 1'b0;
    mbist_sel = '0;
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_addr = '0;
    mbist_din = '0;
    #(RESET_NS);
    stop_clocks();
    pclk_phase_ns = PCLK_PHASE_NS;
    start_clocks(CLOCKS_FUNCTIONAL);
  endtask

  // Release rst_n, then presetn, each after a falling edge of its own clock
  task automatic release_resets();
    at_clk_drive();
    rst_n = 1'b1;
    at_pclk_drive();
    presetn = 1'b1;
  endtask

  // Run the code run from the start of the clocks
  task automatic run_code_part();
    automatic real watchdog_ns = SHORT_WATCHDOG_NS;
    in_code_part = 1'b1;
    if (ecc_name == "single_bits" || ecc_name == "saturation") watchdog_ns = LONG_WATCHDOG_NS;
    note($sformatf("run %s, clk %0.3f ns", ecc_name, 2.0 * clk_half_ns));
    fork
      begin
        #(watchdog_ns);
        ecc_fail($sformatf("watchdog: run %s still going after %0.0f ns", ecc_name, watchdog_ns));
      end
    join_none

    // Both resets from the start, then released
    // Sampling starts only after time 0, because a simulator may see the
    // first assignment of clk there as a falling edge.
    #(DRIVE_NS);
    ecc_sampling = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(3.0 * PCLK_NS);
    ecc_monitor_on = 1'b1;
    #(RESET_NS);
    release_resets();
    repeat (8) @(negedge pclk);
    note("resets released");

    case (ecc_name)
      "single_bits": run_single_bits();
      "double_bits": run_double_bits();
      "past_patch": run_past_patch();
      "arming": run_arming();
      "test_planes": run_test_planes();
      "saturation": run_saturation();
      "core_reset": run_ecc_core_reset();
      "apb_reset": run_ecc_apb_reset();
      "registers": run_ecc_registers();
      default: ecc_fail($sformatf("unknown run %s", ecc_name));
    endcase

    wait_results("end of run");
    ecc_clk_cycles(LATENCY + 4);
    if (ecc_scoreboard.size() != 0) ecc_fail($sformatf("%0d results missing at the end", ecc_scoreboard.size()));
    note($sformatf("%0d requests, %0d results, %0d test reads, %0d clk cycles", requests_taken, ecc_results_seen,
                   ecc_test_reads_checked, ecc_edge_index));
  endtask

  // ---------------------------------------------------------------------
  // Shared run sequence

  task automatic run_shared_part();
    automatic real watchdog_ns = WATCHDOG_NS;
    automatic int order = 0;
    void'($urandom(seed));
    if (test_name == "framing") watchdog_ns = FRAMING_WATCHDOG_NS;
    choose_pclk_phase();
    note($sformatf("run %s, seed %0d, clk %0.3f ns, pclk %0.1f ns at phase %0.2f ns", test_name, seed,
                   clk_period_ns, PCLK_NS, pclk_phase_ns));
    clock_mode = CLOCKS_FUNCTIONAL;

    fork
      begin
        #(watchdog_ns);
        if (!in_code_part) fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // Judge nothing until both resets have acted
    #(3.0 * PCLK_NS);
    core_armed = 1'b1;
    apb_armed = 1'b1;

    // Power-on reset; the order of release is random in the reset run, and
    // rst_n goes first elsewhere
    if (test_name == "both_resets") order = $urandom_range(2);
    #(100.0 - 3.0 * PCLK_NS);
    at_clk_drive();
    core_reset_falls.push_back(0.0);
    if (order == 2) begin
      at_pclk_drive();
      presetn = 1'b1;
      apb_release_ns = $realtime;
      clk_cycles(4);
      at_clk_drive();
      rst_n = 1'b1;
    end
    else begin
      rst_n = 1'b1;
      if (order == 1) begin
        presetn = 1'b1;
      end
      else begin
        clk_cycles(12);
        at_pclk_drive();
        presetn = 1'b1;
      end
      apb_release_ns = $realtime;
    end
    note("resets released");
    clk_cycles(4);

    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "edges": run_edges();
      "velocity": run_velocity();
      "framing": run_framing("framing");
      "framing_beats": run_framing("framing_beats");
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "mbist": run_mbist();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_traffic(5000, "end of run");
    clk_cycles(LATENCY + 4);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    end
    note($sformatf("%0d requests, %0d results, %0d clk cycles", requests_accepted, results_seen, edge_index));
  endtask

  // ---------------------------------------------------------------------
  // Main sequence
  //
  // +test names a shared run and +ecc a code run that follows it. A code
  // run named alone starts at time 0.

  initial begin : main
    rst_n = 1'b0;
    presetn = 1'b0;
    patch_valid = 1'b0;
    patch_last = 1'b0;
    patch_data = '0;
    req_valid = 1'b0;
    req_x = '0;
    req_y = '0;
    pixel_shown = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    mbist_sel = '0;
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_addr = '0;
    mbist_din = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ecc=%s", ecc_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.5;
    if (ecc_name == "" && code_run_only(test_name)) begin
      ecc_name = test_name;
      test_name = "";
    end
    if (test_name == "" && ecc_name == "") test_name = "workload";

    // Shared run
    if (test_name != "") begin
      run_shared_part();
      if (failures != 0) begin
        $display("BENCH FAIL %0d checks failed", failures);
        $finish;
      end
      if (ecc_name != "") begin
        note($sformatf("shared run %s passed, both resets before run %s", test_name, ecc_name));
        enter_code_part();
      end
    end
    else begin
      shared_active = 1'b0;
      pclk_phase_ns = PCLK_PHASE_NS;
      clock_mode = CLOCKS_FUNCTIONAL;
    end

    // Code run
    if (ecc_name != "") run_code_part();
    $display("BENCH PASS");
    $finish;
  end

endmodule
