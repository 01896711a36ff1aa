// Line store activity checker

`timescale 1ns/1ps

package macro_activity_pkg;

  // Pins of each line store macro and the enable of its capture gate
  logic [7:0]       enable;
  logic [7:0]       write;
  logic [7:0]       read;
  logic [7:0][7:0]  address;
  logic [7:0][47:0] data;
  logic [7:0]       capture_enable;
  logic [7:0]       access_taken;
  logic [7:0]       found = '0;

  // Find m in a path that holds u_sram_<m>.<unit>, or -1
  function automatic int sram_index(string path, string unit);
    for (int i = 0; i + 9 + unit.len() <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_sram_" && path[i + 7] >= "0" && path[i + 7] <= "7" && path[i + 8] == "."
          && path.substr(i + 9, i + 8 + unit.len()) == unit)
        return int'(path[i + 7]) - int'("0");
    return -1;
  endfunction

endpackage

module sram_pin_probe (
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [47:0] A_DIN,
  input logic        GATE,
  input logic        ACCESS
);

  int index = -1;

  task automatic copy_pins();
    macro_activity_pkg::enable[index] = A_MEN;
    macro_activity_pkg::write[index] = A_WEN;
    macro_activity_pkg::read[index] = A_REN;
    macro_activity_pkg::address[index] = A_ADDR;
    macro_activity_pkg::data[index] = A_DIN;
  endtask

  initial begin
    index = macro_activity_pkg::sram_index($sformatf("%m"), "u_pin_probe");
    if (index >= 0) begin
      macro_activity_pkg::found[index] = 1'b1;
      copy_pins();
      macro_activity_pkg::capture_enable[index] = GATE;
      macro_activity_pkg::access_taken[index] = ACCESS;
    end
  end

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) if (index >= 0) copy_pins();

  always @(GATE) if (index >= 0) macro_activity_pkg::capture_enable[index] = GATE;

  always @(ACCESS) if (index >= 0) macro_activity_pkg::access_taken[index] = ACCESS;

endmodule

module macro_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        patch_valid,
  input logic        patch_ready,
  input logic        patch_last,
  input logic [95:0] patch_data,
  input logic        req_valid,
  input logic        req_ready,
  input logic [11:0] req_x,
  input logic [11:0] req_y,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        mbist_en,
  input logic [2:0]  mbist_sel,
  input logic        mbist_men,
  input logic        mbist_wen,
  input logic        mbist_ren,
  input logic [7:0]  mbist_addr,
  input logic [47:0] mbist_din,
  input logic [12:0] apex_x,
  input logic [12:0] apex_y,
  input logic [15:0] angle_start,
  input logic [15:0] beam_scale,
  input logic [15:0] range_scale
);

  localparam int TILE_PIXELS = 1024;
  localparam int READ_DELAY = 12;
  localparam int RELEASE_DELAY = 13;
  localparam int RELEASE_GAP = 4;
  localparam int TEST_DELAY = 2;
  localparam int PRINT_LIMIT = 20;
  localparam int SLOTS = 16;
  localparam int ANGLES [15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1};

  // A data beat must reach its macros within 12 edges of the last beat of
  // its patch, because the first request of the tile may be taken at the
  // next edge and reads the macros 12 edges after that.
  localparam int WRITE_LIMIT = READ_DELAY;

  typedef enum logic [1:0] {
    PIXEL_READ,
    EDGE_READ,
    TEST_ACCESS
  } access_kind_t;

  typedef struct packed {
    access_kind_t kind;
    logic         write;
    logic         read;
    logic [7:0]   address;
    logic [47:0]  data;
  } planned_t;

  typedef struct {
    longint      beat_edge;
    longint      deadline;
    int          patch;
    logic [7:0]  address;
    logic [47:0] data;
    bit          optional;
  } beat_write_t;

  typedef struct {
    logic [11:0] x;
    logic [11:0] y;
    int          tile;
    longint      accept_edge;
  } pixel_t;

  typedef struct {
    bit in_patch;
    int beam;
    int range_cell;
  } patch_index_t;

  longint edge_index = 0;
  bit armed = 1'b0;
  int violations = 0;
  int core_up_edges = 0;
  bit test_seen_before = 1'b0;
  bit [7:0] read_before = '0;
  bit reset_between = 1'b0;

  // Read reuse of the low-power wrapper, judged only with +read_reuse
  // A macro's mark says that its capture register holds the word of its
  // last access, a read alone at reuse_address.
  bit read_reuse = 1'b0;
  bit [7:0] reuse_mark = '0;
  logic [7:0][7:0] reuse_address = '0;
  bit [7:0] mark_clear = '0;

  // Stream and tile position since the last core reset or test access
  bit parser_in_patch = 1'b0;
  logic [95:0] parser_descriptor = '0;
  bit parser_descriptor_ok = 1'b0;
  int parser_expected = 0;
  int parser_beats = 0;
  logic [95:0] patch_descriptors [$];
  bit patch_good [$];
  longint tile_last_edges [$];
  int tile_position = 0;

  // Accesses due at each macro, in slots by edge modulo 16
  planned_t planned [8][SLOTS];
  longint planned_edge [8][SLOTS];
  beat_write_t pending_writes [4][$];
  pixel_t waiting_pixels [$];

  // Figures for the summary
  longint edges_checked = 0;
  int pixel_reads = 0;
  int edge_reads_taken = 0;
  int edge_reads_skipped = 0;
  int outside_pixels = 0;
  int beat_writes = 0;
  int optional_writes_skipped = 0;
  int test_accesses = 0;
  int test_accesses_disabled = 0;
  int capture_loads = 0;
  int pixel_reads_reused = 0;
  longint scan_edges = 0;
  int write_delay_max = 0;
  longint release_margin_min = -1;

  function automatic void violation(string reason);
    violations++;
    if (violations <= PRINT_LIMIT) begin
      $display("BENCH FAIL macro activity: %s (at %0.1f ns)", reason, $realtime);
      $error("%s", reason);
    end
  endfunction

  function automatic bit descriptor_ok(logic [95:0] descriptor);
    int beams = int'(descriptor[4:0]);
    int cells = int'(descriptor[14:8]);
    return beams >= 2 && beams <= 16 && cells >= 2 && cells <= 64 && cells % 2 == 0;
  endfunction

  // Patch indices of a pixel under the active geometry
  function automatic patch_index_t patch_index(logic [95:0] descriptor, logic [11:0] x, logic [11:0] y);
    longint dx = longint'(x) - longint'($signed(apex_x));
    longint dy = longint'(y) - longint'($signed(apex_y));
    longint vector_x;
    longint vector_y;
    int angle;
    longint range_position;
    longint beam_position;
    patch_index_t index;

    // Fold into the right half-plane
    if (dy < 0) begin
      vector_x = -dy;
      vector_y = -dx;
      angle = 32'h8000 - int'(angle_start);
    end
    else begin
      vector_x = dy;
      vector_y = dx;
      angle = -int'(angle_start);
    end
    vector_x = vector_x * 64;
    vector_y = vector_y * 64;

    // Rotate onto the x axis
    for (int i = 0; i < csc_pkg::CORDIC_ITERATIONS; i++) begin
      longint step_x = vector_x >>> i;
      longint step_y = vector_y >>> i;
      if (vector_y >= 0) begin
        vector_x = vector_x + step_y;
        vector_y = vector_y - step_x;
        angle = angle + ANGLES[i];
      end
      else begin
        vector_x = vector_x - step_y;
        vector_y = vector_y + step_x;
        angle = angle - ANGLES[i];
      end
    end

    // Scale and test against the patch
    range_position = ((vector_x * longint'(range_scale)) >>> 12) - longint'(descriptor[41:32]) * 256;
    beam_position = ((longint'($signed(16'(angle))) * longint'(beam_scale)) >>> 12) - longint'(descriptor[23:16]) * 256;
    index.in_patch = range_position >= 0 && range_position <= (longint'(descriptor[14:8]) - 1) * 256
                 && beam_position >= 0 && beam_position <= (longint'(descriptor[4:0]) - 1) * 256;
    index.beam = int'(beam_position >>> 8);
    index.range_cell = int'(range_position >>> 8);
    return index;
  endfunction

  function automatic void plan(int macro, longint at_edge, planned_t access);
    int slot = int'(at_edge % SLOTS);
    if (planned_edge[macro][slot] == at_edge)
      violation($sformatf("two accesses due at macro %0d at edge %0d", macro, at_edge));
    planned[macro][slot] = access;
    planned_edge[macro][slot] = at_edge;
  endfunction

  // Clear the stream and tile position
  // Filling starts again with buffer 0 after either.
  function automatic void restart(bit core_reset);
    parser_in_patch = 1'b0;
    patch_descriptors.delete();
    patch_good.delete();
    tile_last_edges.delete();
    tile_position = 0;
    waiting_pixels.delete();
    foreach (pending_writes[bank]) pending_writes[bank].delete();
    if (core_reset) begin
      foreach (planned_edge[m, slot]) planned_edge[m][slot] = -1;
      reuse_mark = '0;
    end
  endfunction

  // Plan the four reads of a pixel at its stage 13
  function automatic void plan_pixel(pixel_t pixel);
    longint read_edge = pixel.accept_edge + READ_DELAY;
    logic [95:0] descriptor;
    patch_index_t index;
    int buffer;
    if (pixel.tile >= patch_good.size()) begin
      violation($sformatf("tile %0d read at edge %0d before its patch ended", pixel.tile, pixel.accept_edge));
      return;
    end
    descriptor = patch_descriptors[pixel.tile];
    index = patch_index(descriptor, pixel.x, pixel.y);
    if (!patch_good[pixel.tile] || !index.in_patch) begin
      outside_pixels++;
      return;
    end
    buffer = pixel.tile % 2;
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < 2; k++) begin
        int beam = index.beam + j;
        int range_cell = index.range_cell + k;
        bit past = beam >= int'(descriptor[4:0]) || range_cell >= int'(descriptor[14:8]);
        planned_t access = '{past ? EDGE_READ : PIXEL_READ, 1'b0, 1'b1, 8'((beam / 2) * 32 + range_cell / 2), '0};
        plan(4 * buffer + 2 * (beam % 2) + range_cell % 2, read_edge, access);
      end
  endfunction

  // Queue the two writes of data beat k = b * R/2 + j
  function automatic void take_beat();
    int patch = patch_good.size();
    if (!parser_in_patch) begin
      parser_descriptor = patch_data;
      parser_descriptor_ok = descriptor_ok(patch_data);
      parser_expected = int'(patch_data[4:0]) * int'(patch_data[14:8]) / 2;
      parser_beats = 0;
      patch_descriptors.push_back(patch_data);
      if (patch_last) end_patch();
      else parser_in_patch = 1'b1;
      return;
    end

    if (parser_descriptor_ok && parser_beats < parser_expected) begin
      int half = int'(parser_descriptor[14:8]) / 2;
      int beam = parser_beats / half;
      int pair = parser_beats % half;
      for (int q = 0; q < 2; q++)
        pending_writes[2 * (beam % 2) + q].push_back('{edge_index, -1, patch, 8'((beam / 2) * 32 + pair),
                                                      q == 0 ? patch_data[47:0] : patch_data[95:48], 1'b0});
    end
    parser_beats++;
    if (patch_last) end_patch();
  endfunction

  // Set the deadline of the patch's writes
  // Whether the beats of a patch with a framing error are written is left
  // open, so they become optional.
  function automatic void end_patch();
    int patch = patch_good.size();
    bit good = parser_descriptor_ok && parser_beats == parser_expected;
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < pending_writes[bank].size(); i++)
        if (pending_writes[bank][i].patch == patch) begin
          pending_writes[bank][i].deadline = edge_index + WRITE_LIMIT;
          pending_writes[bank][i].optional = !good;
        end
    patch_good.push_back(good);
    parser_in_patch = 1'b0;
  endfunction

  // Match a write with a waiting beat of its bank and buffer
  function automatic void take_write(int macro, logic [7:0] write_address, logic [47:0] write_data);
    int bank = macro % 4;
    int match = -1;
    beat_write_t beat;
    for (int i = 0; i < pending_writes[bank].size(); i++) begin
      bit same_buffer = pending_writes[bank][i].patch % 2 == macro / 4;
      if (match < 0 && same_buffer && pending_writes[bank][i].address === write_address) match = i;
    end
    if (match < 0) begin
      violation($sformatf("macro %0d written at 0x%02h at edge %0d with no data beat waiting for it", macro,
                          write_address, edge_index));
      return;
    end
    beat = pending_writes[bank][match];
    pending_writes[bank].delete(match);
    if (write_data !== beat.data) begin
      violation($sformatf("macro %0d written with %012h at 0x%02h at edge %0d, %012h expected from the beat of edge %0d",
                          macro, write_data, write_address, edge_index, beat.data, beat.beat_edge));
      return;
    end

    // Wait for the release of the buffer by the tile two patches before
    if (beat.patch >= 2) begin
      if (tile_last_edges.size() < beat.patch - 1) begin
        violation($sformatf("macro %0d written at edge %0d while tile %0d still reads its buffer", macro, edge_index,
                            beat.patch - 2));
      end
      else begin
        longint margin = edge_index - (tile_last_edges[beat.patch - 2] + RELEASE_DELAY + RELEASE_GAP);
        if (margin < 0)
          violation($sformatf("macro %0d written at edge %0d, %0d edges after the release of its buffer", macro,
                              edge_index, edge_index - tile_last_edges[beat.patch - 2] - RELEASE_DELAY));
        if (release_margin_min < 0 || margin < release_margin_min) release_margin_min = margin;
      end
    end
    beat_writes++;
    if (edge_index - beat.beat_edge > write_delay_max) write_delay_max = int'(edge_index - beat.beat_edge);
  endfunction

  // Follow the mark of a macro through the access at its pins
  // An access at edge n was decided at edge n - 1, so a clear seen at that
  // edge wins over the mark that the access would set, as in the wrapper.
  function automatic void follow_mark(int macro, bit access, bit read_alone, logic [7:0] access_address);
    if (mark_clear[macro]) reuse_mark[macro] = 1'b0;
    else if (access) reuse_mark[macro] = read_alone;
    if (access) reuse_address[macro] = access_address;
  endfunction

  // Check the capture gate and the pins of each macro
  function automatic void check_macros();
    for (int m = 0; m < 8; m++) begin
      bit enabled = macro_activity_pkg::enable[m] !== 1'b0;
      bit write = macro_activity_pkg::write[m] !== 1'b0;
      bit read = macro_activity_pkg::read[m] !== 1'b0;
      logic [7:0] pin_address = macro_activity_pkg::address[m];
      logic [47:0] pin_data = macro_activity_pkg::data[m];
      bit capture = macro_activity_pkg::capture_enable[m] !== 1'b0;
      int slot = int'(edge_index % SLOTS);
      bit due = planned_edge[m][slot] == edge_index;
      planned_t access = planned[m][slot];
      bit reused = read_reuse && due && access.kind == PIXEL_READ && reuse_mark[m]
                   && reuse_address[m] === access.address;

      if (read_reuse)
        follow_mark(m, enabled, read && !write, pin_address);

      // Load the capture register only in the cycle after a read
      // A read that rst_n cuts off need not be captured.
      if (!scan_en) begin
        if (capture && (!read_before[m] || !rst_n))
          violation($sformatf("capture register of macro %0d loaded at edge %0d %s", m, edge_index,
                              !rst_n ? "during rst_n" : "with no read of its macro before"));
        else if (!capture && read_before[m] && rst_n)
          violation($sformatf("capture register of macro %0d not loaded at edge %0d after a read of its macro", m,
                              edge_index));
        else if (capture)
          capture_loads++;
      end
      read_before[m] = enabled && read;

      // Keep every macro off in reset and in scan mode
      if (!rst_n || scan_mode) begin
        if (enabled)
          violation($sformatf("macro %0d enabled at edge %0d %s", m, edge_index,
                              !rst_n ? "during rst_n" : "in scan mode"));
        if (due && access.kind == TEST_ACCESS) test_accesses_disabled++;
        continue;
      end

      // Match the pins with the access that is due
      if (due && access.kind == TEST_ACCESS) begin
        if (!enabled || write != access.write || read != access.read || pin_address !== access.address
            || (access.write && pin_data !== access.data))
          violation($sformatf("macro %0d at edge %0d: A_MEN %b, A_WEN %b, A_REN %b, 0x%02h, %012h; test access (write %b, read %b) of %012h at 0x%02h expected",
                              m, edge_index, enabled, write, read, pin_address, pin_data, access.write,
                              access.read, access.data, access.address));
        else
          test_accesses++;
      end
      else if (!enabled) begin
        if (reused)
          pixel_reads_reused++;
        else if (due && access.kind == PIXEL_READ)
          violation($sformatf("macro %0d not read at edge %0d for a pixel at 0x%02h", m, edge_index,
                              access.address));
        else if (due)
          edge_reads_skipped++;
      end
      else if (due && !(write && access.kind == EDGE_READ)) begin
        if (write || !read || (access.kind == PIXEL_READ && pin_address !== access.address))
          violation($sformatf("macro %0d at edge %0d: A_WEN %b, A_REN %b at 0x%02h; pixel read at 0x%02h expected", m,
                              edge_index, write, read, pin_address, access.address));
        else if (reused)
          violation($sformatf("macro %0d read at edge %0d for a pixel at 0x%02h, whose word its capture register holds",
                              m, edge_index, access.address));
        else if (access.kind == PIXEL_READ)
          pixel_reads++;
        else
          edge_reads_taken++;
      end
      else if (write && !read) begin
        if (due) edge_reads_skipped++;
        take_write(m, pin_address, pin_data);
      end
      else begin
        violation($sformatf("macro %0d enabled at edge %0d (A_WEN %b, A_REN %b, 0x%02h) with no access due", m,
                            edge_index, write, read, pin_address));
      end
    end

    // Write every beat by its deadline
    foreach (pending_writes[bank])
      while (pending_writes[bank].size() > 0 && pending_writes[bank][0].deadline >= 0
             && edge_index > pending_writes[bank][0].deadline) begin
        beat_write_t lost = pending_writes[bank].pop_front();
        if (lost.optional) optional_writes_skipped++;
        else
          violation($sformatf("beat of edge %0d not written to bank (%0d, %0d) at 0x%02h by edge %0d", lost.beat_edge,
                              bank / 2, bank % 2, lost.address, lost.deadline));
      end
  endfunction

  // Note every fall of rst_n, because a pulse with the clocks stopped falls
  // and ends between two edges
  always @(negedge rst_n) reset_between = 1'b1;

  always @(posedge clk) begin : sampler
    bit core_up;
    bit test_access;
    edge_index++;
    if (!armed && rst_n === 1'b0) begin
      armed = 1'b1;
      if (macro_activity_pkg::found != 8'hFF)
        violation($sformatf("probes found the wrappers %b, all eight expected", macro_activity_pkg::found));
    end
    if (armed) begin
      edges_checked++;
      if (scan_en) scan_edges++;

      // Restart on a core reset or a test access
      // A reset since the last edge has cleared the read marks of the macros.
      if (!rst_n || reset_between) begin
        restart(1'b1);
        read_before = '0;
        core_up_edges = 0;
      end
      else if (mbist_en) begin
        restart(1'b0);
      end
      reset_between = 1'b0;
      core_up_edges = rst_n ? core_up_edges + 1 : 0;
      core_up = core_up_edges > 2;

      // Plan the pixels of the last edge under the active geometry
      while (waiting_pixels.size() > 0) plan_pixel(waiting_pixels.pop_front());

      check_macros();

      // Note the clears of the marks at this edge
      // An access that the wrapper takes with scan_mode high never reaches
      // its disabled macro, so the wrapper's own enable shows it. scan_mode
      // and rst_n come from the top as for the other rules, and the other
      // accesses that set or clear a mark from the macro pins.
      for (int m = 0; m < 8; m++)
        mark_clear[m] = scan_mode !== 1'b0 && macro_activity_pkg::access_taken[m] !== 1'b0;

      // Take the transfers of this edge
      if (patch_valid && patch_ready) take_beat();
      if (req_valid && req_ready) begin
        waiting_pixels.push_back('{req_x, req_y, tile_last_edges.size(), edge_index});
        tile_position++;
        if (tile_position == TILE_PIXELS) begin
          tile_last_edges.push_back(edge_index);
          tile_position = 0;
        end
      end

      // An access at the first edge that sees mbist_en high is dropped
      test_access = core_up && mbist_en && test_seen_before && mbist_men;
      test_seen_before = core_up && mbist_en;
      if (test_access) plan(int'(mbist_sel), edge_index + TEST_DELAY,
                            '{TEST_ACCESS, mbist_wen, mbist_ren, mbist_addr, mbist_wen ? mbist_din : '0});
    end
  end

  initial read_reuse = $test$plusargs("read_reuse");

  final begin
    if (!armed) violation("rst_n never seen low, nothing checked");
    $display("macro activity: %0d edges, %0d pixel reads, %0d pixels outside, %0d beat writes (at most %0d edges after the beat), %0d test accesses, %0d capture loads",
             edges_checked, pixel_reads, outside_pixels, beat_writes, write_delay_max, test_accesses, capture_loads);
    $display("macro activity: neighbours past the patch %0d read and %0d not, optional beat writes skipped %0d, test accesses that scan mode or rst_n disabled %0d, edges with scan_en %0d",
             edge_reads_taken, edge_reads_skipped, optional_writes_skipped, test_accesses_disabled, scan_edges);
    if (release_margin_min >= 0)
      $display("macro activity: smallest margin of a write after the release of its buffer %0d edges", release_margin_min);
    if (read_reuse)
      $display("macro activity: read reuse, %0d pixel reads served from the capture register, %0d from the macro",
               pixel_reads_reused, pixel_reads);
    if (violations == 0) $display("macro activity: PASS");
    else $display("macro activity: FAIL, %0d violations, %0d printed", violations,
                  violations < PRINT_LIMIT ? violations : PRINT_LIMIT);
  end

endmodule

// Take the pins of the macro, of the capture gate cell and the access enable in each wrapper
bind csc_sram sram_pin_probe u_pin_probe (
  .A_MEN  (u_macro.A_MEN),
  .A_WEN  (u_macro.A_WEN),
  .A_REN  (u_macro.A_REN),
  .A_ADDR (u_macro.A_ADDR),
  .A_DIN  (u_macro.A_DIN),
  .GATE   (u_gate_capture.u_cell.GATE),
  .ACCESS (enable_d)
);

bind sterna_csc macro_activity u_macro_activity (
  .clk         (clk),
  .rst_n       (rst_n),
  .patch_valid (patch_valid),
  .patch_ready (patch_ready),
  .patch_last  (patch_last),
  .patch_data  (patch_data),
  .req_valid   (req_valid),
  .req_ready   (req_ready),
  .req_x       (req_x),
  .req_y       (req_y),
  .scan_en     (scan_en),
  .scan_mode   (scan_mode),
  .mbist_en    (mbist_en),
  .mbist_sel   (mbist_sel),
  .mbist_men   (mbist_men),
  .mbist_wen   (mbist_wen),
  .mbist_ren   (mbist_ren),
  .mbist_addr  (mbist_addr),
  .mbist_din   (mbist_din),
  .apex_x      (apex_x),
  .apex_y      (apex_y),
  .angle_start (angle_start),
  .beam_scale  (beam_scale),
  .range_scale (range_scale)
);
