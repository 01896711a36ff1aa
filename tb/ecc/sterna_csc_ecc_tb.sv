// SECDED derivative testbench

`timescale 1ns/1ps

module sterna_csc_ecc_tb;

  `include "tb/csc_bench.svh"

  // Block figures
  localparam int LATENCY = 28;
  localparam int TEST_READ_LATENCY = 5;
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
  localparam int MAX_TILES = 4;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_ENTRIES = 256;
  localparam int RESULT_WAIT_CYCLES = 4000;
  localparam int COUNT_SETTLE_PCLK = 12;
  localparam int FIRST_SETTLE_PCLK = 5;
  localparam real POSITION_GAP_NS = 80.0;
  localparam real SHORT_WATCHDOG_NS = 400000.0;
  localparam real LONG_WATCHDOG_NS = 1600000.0;

  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [33:0] expected;
    logic [15:0] entry;
    logic [15:0] index;
  } pixel_t;

  typedef struct packed {
    pixel_t pixel;
    logic [63:0] edge_index;
  } taken_t;

  typedef struct packed {
    logic [63:0] edge_index;
    logic [47:0] expected;
    logic [31:0] label;
  } test_read_t;

  string test_name = "registers";

  // Set and schedule
  logic [31:0] set_meta [0:2];
  logic [95:0] set_geometry [0:MAX_TILES-1];
  logic [96:0] set_beats [0:MAX_BEATS-1];
  logic [23:0] set_requests [0:MAX_TILES*TILE_PIXELS-1];
  logic [33:0] set_results [0:MAX_TILES*TILE_PIXELS-1];
  logic [15:0] set_neighbours [0:MAX_TILES*TILE_PIXELS-1];
  logic [167:0] schedule [0:MAX_ENTRIES-1];
  logic [55:0] plane_words [0:WORDS-1];
  int patch_first [MAX_TILES];
  int patch_length [MAX_TILES];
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

  bit monitor_on = 1'b0;
  longint edge_index = 0;
  longint requests_taken = 0;
  longint results_seen = 0;
  longint patches_started = 0;
  longint release_edge = -1;
  longint first_descriptor_edge = -1;
  longint last_descriptor_edge = -1;
  longint last_beat_edge = -1;
  int patch_data_beats = 0;
  int reset_samples = 0;
  bit in_patch = 1'b0;
  bit mbist_before = 1'b0;
  taken_t scoreboard [$];
  pixel_t offered;

  // SRAM test port image, bit by bit with the bits known to the bench
  logic [63:0] image [MACROS][WORDS];
  logic [63:0] image_known [MACROS][WORDS];
  bit test_plane = 1'b0;
  logic [6:0] test_write_check = '0;
  bit test_write_check_known = 1'b0;
  logic [31:0] test_label = '0;
  test_read_t test_reads [$];
  test_read_t test_current;
  bit test_current_valid = 1'b0;
  bit test_checking = 1'b0;
  int test_reads_checked = 0;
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

  always @(negedge clk) begin : core_sampler
    #(clk_half_ns - SAMPLE_LEAD_NS);
    sample_core();
  end

  task automatic sample_core();
    bit patch_fire = patch_valid && patch_ready === 1'b1;
    bit request_fire = req_valid && req_ready === 1'b1;
    edge_index++;
    if (!monitor_on) return;

    // Core reset returns no result and cuts every transfer
    if (rst_n !== 1'b1) begin
      if (patch_ready !== 1'b0 || req_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("patch_ready %b, req_ready %b, res_valid %b at edge %0d during rst_n", patch_ready, req_ready,
                       res_valid, edge_index));
      scoreboard.delete();
      in_patch = 1'b0;
      reset_samples = 0;
      first_descriptor_edge = -1;
      return;
    end
    if (reset_samples < 1000) reset_samples++;
    if (reset_samples == 1) release_edge = edge_index;
    if (reset_samples <= 2 && (patch_ready !== 1'b0 || req_ready !== 1'b0))
      fail($sformatf("patch_ready %b, req_ready %b at edge %0d, %0d edges after rst_n was released", patch_ready,
                     req_ready, edge_index, reset_samples - 1));
    if ((mbist_en || mbist_before) && (patch_ready !== 1'b0 || req_ready !== 1'b0))
      fail($sformatf("patch_ready %b, req_ready %b at edge %0d around mbist_en", patch_ready, req_ready, edge_index));

    // Patches
    if (patch_fire) begin
      if (!in_patch) begin
        patches_started++;
        patch_data_beats = 0;
        if (first_descriptor_edge < 0) first_descriptor_edge = edge_index;
        last_descriptor_edge = edge_index;
        in_patch = !patch_last;
      end
      else begin
        patch_data_beats++;
        if (patch_last) begin
          in_patch = 1'b0;
          last_beat_edge = edge_index;
        end
      end
    end

    // Requests and results
    if (request_fire) begin
      if (req_x !== offered.x || req_y !== offered.y) fail("bench: request differs from the one offered");
      scoreboard.push_back('{offered, 64'(edge_index)});
      requests_taken++;
    end
    if (res_valid !== 1'b0) take_result();
    else if ({res_velocity, res_variance, res_power} !== '0)
      fail($sformatf("result fields %09h at edge %0d while res_valid is low", {res_velocity, res_variance, res_power},
                     edge_index));
    if (scoreboard.size() > 0 && longint'(scoreboard[0].edge_index) + LATENCY < edge_index)
      fail($sformatf("no result for pixel %0d,%0d taken at edge %0d", scoreboard[0].pixel.x, scoreboard[0].pixel.y,
                     scoreboard[0].edge_index));

    sample_test_port();
    mbist_before = mbist_en;
  endtask

  task automatic take_result();
    logic [33:0] result = {res_velocity, res_variance, res_power};
    taken_t request;
    if (res_valid !== 1'b1) fail($sformatf("res_valid %b at edge %0d", res_valid, edge_index));
    if (scoreboard.size() == 0) fail($sformatf("result %09h at edge %0d without a request", result, edge_index));
    request = scoreboard.pop_front();
    results_seen++;
    if (edge_index - longint'(request.edge_index) != LATENCY)
      fail($sformatf("result of pixel %0d,%0d after %0d cycles, %0d expected", request.pixel.x, request.pixel.y,
                     edge_index - longint'(request.edge_index), LATENCY));
    if (result !== request.pixel.expected)
      fail($sformatf("%s tile %0d, request %0d, pixel %0d,%0d: result %09h (velocity %0d, variance %0d, power %0d), %09h expected",
                     test_name, request.pixel.entry, request.pixel.index, request.pixel.x, request.pixel.y, result,
                     $signed(res_velocity), res_variance, res_power, request.pixel.expected));
  endtask

  // A test access is sampled at edge n and its word is on mbist_dout from
  // edge n + 4 until the next read; the first edge with mbist_en high drops it
  task automatic sample_test_port();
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
        fail($sformatf("bench: test read of macro %0d, address %0d reaches bits never written", mbist_sel, mbist_addr));
      test_reads.push_back('{64'(edge_index), test_plane ? word[63:16] : word[47:0], test_label});
    end
    while (test_reads.size() > 0 && longint'(test_reads[0].edge_index) <= edge_index - TEST_READ_LATENCY) begin
      test_current = test_reads.pop_front();
      test_current_valid = 1'b1;
      test_reads_checked++;
    end
    if (test_checking && test_current_valid && mbist_dout !== test_current.expected)
      fail($sformatf("mbist_dout %012h at edge %0d, %012h expected, plane %0d %s, macro %0d, address %0d", mbist_dout,
                     edge_index, test_current.expected, test_plane, element_name(int'(test_current.label[31:16])),
                     test_current.label[15:8],
                     test_current.label[7:0]));
  endtask

  // ---------------------------------------------------------------------
  // APB side monitor and master

  bit apb_locked = 1'b0;
  int apb_up_samples = 0;
  real apb_ready_edge_ns = 0.0;
  real capture_open_ns = 0.0;

  always @(negedge pclk) begin : apb_sampler
    #(PCLK_NS / 2.0 - SAMPLE_LEAD_NS);
    if (!monitor_on) begin
      apb_up_samples = 0;
    end
    else if (presetn !== 1'b1) begin
      apb_up_samples = 0;
      if (apb_ready !== 1'b0) fail($sformatf("apb_ready %b during presetn", apb_ready));
    end
    else begin
      apb_up_samples++;
      if (apb_up_samples <= 2 && apb_ready !== 1'b0)
        fail($sformatf("apb_ready %b %0d pclk edges after presetn was released", apb_ready, apb_up_samples - 1));
      if (apb_ready !== 1'b1 && (apb_rdata !== '0 || apb_slverr !== 1'b0))
        fail($sformatf("apb_rdata %08h, apb_slverr %b while apb_ready is %b", apb_rdata, apb_slverr, apb_ready));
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
      if (apb_ready !== 1'b0) fail($sformatf("apb_ready %b in a transfer to 0x%03h", apb_ready, address));
      if (access > APB_ACCESS_LIMIT) fail($sformatf("transfer to 0x%03h never completes", address));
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
      fail($sformatf("%s of 0x%03h took %0d access cycles, 2 expected", write ? "write" : "read", address, access));
  endtask

  task automatic ecc_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h: apb_slverr %b", address, error));
  endtask

  task automatic ecc_expect(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    ecc_read(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%03h reads %08h, %08h expected", label, address, value, expected));
  endtask

  task automatic ecc_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to 0x%03h: apb_slverr %b", data, address, error));
  endtask

  // A refused transfer ends with apb_slverr and apb_rdata 0
  task automatic ecc_refused(bit write, logic [11:0] address, logic [31:0] data, string label);
    logic [31:0] value;
    logic error;
    apb_access(write, address, data, value, error);
    if (error !== 1'b1 || value !== '0)
      fail($sformatf("%s: %s of 0x%03h ends with apb_slverr %b, apb_rdata %08h, refused expected", label,
                     write ? "write" : "read", address, error, value));
  endtask

  // ---------------------------------------------------------------------
  // Sets, schedules and test words

  task automatic load_set(string name);
    string path = {"tests/ecc/cases/", name, "/"};
    int patch = 0;
    foreach (set_meta[i]) set_meta[i] = '1;
    $readmemh({path, "meta.hex"}, set_meta);
    if (set_meta[0] === '1 || set_meta[0] > MAX_TILES || set_meta[1] > MAX_BEATS)
      fail($sformatf("bench: set %s missing or too large, run from the project root", name));
    $readmemh({path, "geometry.hex"}, set_geometry);
    $readmemh({path, "beats.hex"}, set_beats);
    $readmemh({path, "requests.hex"}, set_requests);
    $readmemh({path, "results.hex"}, set_results);
    $readmemh({path, "neighbours.hex"}, set_neighbours);

    // Find each patch from its descriptor to its last beat
    for (int beat = 0; beat < int'(set_meta[1]); beat++) begin
      if (beat == 0 || set_beats[beat - 1][96]) begin
        patch_first[patch] = beat;
        patch_length[patch] = 0;
        patch++;
      end
      patch_length[patch - 1]++;
    end
    if (patch != int'(set_meta[2])) fail($sformatf("bench: set %s holds %0d patches, meta.hex says %0d", name, patch,
                                                   set_meta[2]));
    note($sformatf("set %s: %0d tiles, %0d beats", name, set_meta[0], set_meta[1]));
  endtask

  task automatic load_schedule(string name);
    foreach (schedule[i]) schedule[i] = '1;
    $readmemh({"tests/ecc/cases/schedules/", name, ".hex"}, schedule);
    entries = 0;
    while (entries < MAX_ENTRIES && schedule[entries] !== '1) entries++;
    if (entries == 0) fail($sformatf("bench: schedule %s missing", name));
    for (int entry = 0; entry < entries; entry++)
      if (entry_tile(entry) >= int'(set_meta[0])) fail($sformatf("bench: schedule %s names tile %0d", name,
                                                                  entry_tile(entry)));
    note($sformatf("schedule %s: %0d tiles", name, entries));
  endtask

  function automatic geometry_t set_geometry_of(int tile);
    logic [95:0] word = set_geometry[tile];
    geometry_t geometry;
    geometry.apex_x = int'($signed(word[95:80]));
    geometry.apex_y = int'($signed(word[79:64]));
    geometry.angle_start = int'(word[63:48]);
    geometry.beam_scale = int'(word[47:32]);
    geometry.range_scale = int'(word[31:16]);
    geometry.threshold = int'(word[15:0]);
    return geometry;
  endfunction

  // ---------------------------------------------------------------------
  // Patch and request drivers
  //
  // A beat or a request is offered after a falling edge and held until a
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
    bit weighed = set_neighbours[position][15:12] != '0;
    offered.x = set_requests[position][23:12];
    offered.y = set_requests[position][11:0];
    offered.expected = entry_outcome(entry) == UNCORRECTABLE && weighed ? '0 : set_results[position];
    offered.entry = 16'(entry);
    offered.index = 16'(index);
    align_drive();
    req_valid = 1'b1;
    req_x = offered.x;
    req_y = offered.y;
    wait_taken(1'b0, taken);
    req_valid = 1'b0;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) at_clk_drive();
  endtask

  task automatic wait_results(string label);
    int waited = 0;
    while (scoreboard.size() != 0 && !traffic_abort) begin
      clk_cycles(1);
      waited++;
      if (waited > RESULT_WAIT_CYCLES) fail($sformatf("%s: %0d results still outstanding", label, scoreboard.size()));
    end
  endtask

  // Hold ECC_INJECT at a value before a descriptor is offered
  // Positions change only while ARM is 0, and then at least 60 ns after the
  // write that cleared it. A descriptor is offered four or more clk edges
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
    clk_cycles(6);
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
        due = edge_index + 1;
        offer_beat(set_beats[patch_first[entry_tile(entry)]], taken);
      end
    join
    inject_shadow = value;
    if (taken && last_descriptor_edge != due)
      fail($sformatf("bench: descriptor of patch %0d taken at edge %0d, edge %0d intended", entry, last_descriptor_edge,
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
        offer_beat(set_beats[patch_first[tile]], taken);
      end
      if (!taken) return;
      fork
        begin
          for (int beat = 1; beat < patch_length[tile] && !traffic_abort; beat++)
            offer_beat(set_beats[patch_first[tile] + beat], taken);
          last_edge = last_beat_edge;
        end
        if (entry_flag(entry, WRITE_AFTER)) begin
          ecc_write(REG_ECC_INJECT, entry_after(entry));
          inject_shadow = entry_after(entry);
          after_edge = edge_index;
        end
      join
      if (traffic_abort) return;
      if (entry_flag(entry, WRITE_AFTER) && after_edge + 4 > last_edge)
        fail($sformatf("bench: ECC_INJECT written at edge %0d, too late for patch %0d, which ended at edge %0d",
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
      if (entries > 20 && entry % 10 == 9) note($sformatf("%s: %0d tiles", test_name, entry + 1));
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
    logic [15:0] neighbours = set_neighbours[entry_tile(entry) * TILE_PIXELS + probe];
    return {1'b1, 12'h0, 3'(4 * buffer + int'(neighbours[9:8])), neighbours[7:0], 1'b0, entry_syndrome(entry)};
  endfunction

  // A probe's capture, then UNCORRECTABLE cleared for all but the last
  task automatic check_probe(int entry, int probe, int buffer);
    logic [31:0] status;
    string label = $sformatf("%s tile %0d, probe %0d (buffer %0d)", test_name, entry, probe, buffer);
    ecc_expect(REG_ECC_FIRST, probe_first(entry, probe, buffer), label);
    ecc_read(REG_ECC_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("%s: ECC_STATUS reads %08h, UNCORRECTABLE not set", label, status));
    if (probe == PROBES - 1) return;
    clear_status(32'h2);
    if (probe != 0) return;
    ecc_expect(REG_ECC_FIRST, '0, {label, ", after clearing UNCORRECTABLE"});
    ecc_read(REG_ECC_STATUS, status);
    if (status[1] !== 1'b0) fail($sformatf("%s: ECC_STATUS reads %08h after clearing UNCORRECTABLE", label, status));
  endtask

  task automatic clear_status(logic [31:0] value);
    ecc_write(REG_ECC_STATUS, value);
    if (value[1]) capture_open_ns = apb_ready_edge_ns + CAPTURE_PCLK * PCLK_NS;
  endtask

  task automatic check_registers(int entry, int buffer);
    string label = $sformatf("%s tile %0d (buffer %0d, ECC_INJECT %08h)", test_name, entry, buffer, entry_inject(entry));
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
    if (!held[31]) fail("bench: the refused writes need ARM set");
    foreach (attempts[i]) begin
      ecc_refused(1'b1, REG_ECC_INJECT, attempts[i], $sformatf("ECC_INJECT %08h while armed", attempts[i]));
      ecc_expect(REG_ECC_INJECT, held, $sformatf("ECC_INJECT after the refused write of %08h", attempts[i]));
    end
    note($sformatf("three writes moving a position refused while ECC_INJECT holds %08h", held));
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_schedule(string set_name, string schedule_name, bit plane = 1'b0);
    load_set(set_name);
    load_schedule(schedule_name);
    configure(set_geometry_of(0));
    note("geometry applied");
    if (plane) begin
      ecc_write(REG_ECC_CTRL, 32'h1);
      note("test plane 1 selected, which functional use must ignore");
    end
    run_traffic(0, entries - 1);
    note($sformatf("%0d tiles, %0d results checked", entries, results_seen));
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
  task automatic run_core_reset();
    logic [31:0] armed;
    load_set("mixed");
    load_schedule("core_reset");
    configure(set_geometry_of(0));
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
    note($sformatf("rst_n alone with %0d results in flight and %0d beats of the armed patch taken", scoreboard.size(),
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
      fail($sformatf("first descriptor after rst_n taken at edge %0d, rst_n seen high first at edge %0d",
                     first_descriptor_edge, release_edge));
    note($sformatf("descriptor offered from within rst_n, taken %0d edges after the first edge that saw rst_n high",
                   first_descriptor_edge - release_edge));
  endtask

  // presetn alone while armed, in mid-patch and mid-tile, after a capture and
  // counts that it must clear, with a read in the first cycle after it
  task automatic run_apb_reset();
    load_set("mixed");
    load_schedule("apb_reset");
    configure(set_geometry_of(0));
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
                       scoreboard.size()));
        #(RESET_NS);
        at_pclk_drive();
        presetn = 1'b1;
        inject_shadow = '0;
        apb_cycle(1'b0, REG_ECC_INJECT, '0, value, error, access, 1'b1);
        apb_unlock();
        if (error !== 1'b0 || value !== '0)
          fail($sformatf("ECC_INJECT in the first cycle after presetn: %08h, apb_slverr %b, 0 expected", value, error));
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
  task automatic run_registers();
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
    test_checking = 1'b1;
  endtask

  task automatic leave_test();
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    clk_cycles(TEST_READ_LATENCY + 2);
    if (test_reads.size() != 0) fail("bench: test reads left unchecked");
    test_checking = 1'b0;
    test_current_valid = 1'b0;
    mbist_en = 1'b0;
    clk_cycles(2);
  endtask

  // ECC_CTRL changes only while mbist_en is low
  task automatic select_plane(bit plane);
    if (mbist_en) leave_test();
    ecc_write(REG_ECC_CTRL, 32'(plane));
    test_plane = plane;
    clk_cycles(6);
    enter_test();
  endtask

  task automatic test_access(int macro, int address, bit write, logic [47:0] data, logic [7:0] check = '0);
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
      for (int address = 0; address < WORDS; address++) test_access(macro, address, 1'b1, zeros);
      test_element = 1;
      for (int address = 0; address < WORDS; address++) begin
        test_access(macro, address, 1'b0, '0);
        test_access(macro, address, 1'b1, ones);
      end
      test_element = 2;
      for (int address = WORDS - 1; address >= 0; address--) begin
        test_access(macro, address, 1'b0, '0);
        test_access(macro, address, 1'b1, zeros);
      end
      test_element = 3;
      for (int address = WORDS - 1; address >= 0; address--) test_access(macro, address, 1'b0, '0);
    end
    leave_test();
    note($sformatf("plane %0d march on every macro, %0d test reads checked", plane, test_reads_checked));
  endtask

  function automatic int word_of(int macro, int address);
    return (address + 37 * macro) % WORDS;
  endfunction

  task automatic run_test_planes();
    foreach (image_known[macro, address]) image_known[macro][address] = '0;
    foreach (plane_words[i]) plane_words[i] = '1;
    $readmemh("tests/ecc/cases/planes/words.hex", plane_words);
    if (plane_words[WORDS - 1] === '1) fail("bench: tests/ecc/cases/planes/words.hex missing, run from the project root");

    march(1'b1);
    march(1'b0);

    // Plane 0 writes, then their check bits read through plane 1
    select_plane(1'b0);
    test_element = 4;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++) begin
        logic [55:0] word = plane_words[word_of(macro, address)];
        test_access(macro, address, 1'b1, word[47:0], {1'b1, word[54:48]});
      end
    select_plane(1'b1);
    test_element = 5;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++) test_access(macro, address, 1'b0, '0);
    note("check bits of every plane 0 write read back through plane 1");

    // Plane 1 writes keep bits 15:0
    test_element = 6;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++)
        test_access(macro, address, 1'b1, ~plane_words[word_of(macro, address)][47:0]);
    select_plane(1'b0);
    test_element = 7;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < WORDS; address++) test_access(macro, address, 1'b0, '0);
    leave_test();
    note($sformatf("bits 15:0 kept by plane 1 writes, %0d test reads checked", test_reads_checked));
    ecc_expect(REG_ECC_STATUS, '0, "after the test reads, which are never decoded");
    ecc_expect(REG_ECC_CORRECTED, '0, "after the test reads");
    ecc_expect(REG_ECC_UNCORRECTED, '0, "after the test reads");
    ecc_expect(REG_ECC_FIRST, '0, "after the test reads");
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    run_clk();
  end

  initial run_pclk();

  initial begin : main
    automatic real watchdog_ns = SHORT_WATCHDOG_NS;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "single_bits" || test_name == "saturation") watchdog_ns = LONG_WATCHDOG_NS;
    note($sformatf("run %s, clk %0.3f ns", test_name, 2.0 * clk_half_ns));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // Both resets from the start, then released
    #(DRIVE_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(3.0 * PCLK_NS);
    monitor_on = 1'b1;
    #(RESET_NS);
    release_resets();
    repeat (8) @(negedge pclk);
    note("resets released");

    case (test_name)
      "single_bits": run_single_bits();
      "double_bits": run_double_bits();
      "past_patch": run_past_patch();
      "arming": run_arming();
      "test_planes": run_test_planes();
      "saturation": run_saturation();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_results("end of run");
    clk_cycles(LATENCY + 4);
    if (scoreboard.size() != 0) fail($sformatf("%0d results missing at the end", scoreboard.size()));
    note($sformatf("%0d requests, %0d results, %0d test reads, %0d clk cycles", requests_taken, results_seen,
                   test_reads_checked, edge_index));
    $display("BENCH PASS");
    $finish;
  end

endmodule
