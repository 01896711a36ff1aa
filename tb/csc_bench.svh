// Common items of the smaller benches

  // Clocks and resets
  localparam real CLK_NS = 7.5;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real TESTER_NS = 40.0;
  localparam real RESET_NS = 80.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.1;

  // Block figures
  localparam int TILE_PIXELS = 1024;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_APEX_X = 12'h008;
  localparam logic [11:0] REG_PATCH_COUNT = 12'h020;
  localparam logic [11:0] REG_TILE_COUNT = 12'h024;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h028;
  localparam int APPLY_PENDING = 0;
  localparam int CONFIGURED = 1;

  // APB limits
  localparam int APB_ACCESS_LIMIT = 50;
  localparam int STATUS_POLLS = 200;

  // Geometry in register order, and a patch descriptor
  typedef struct {
    int apex_x;
    int apex_y;
    int angle_start;
    int beam_scale;
    int range_scale;
    int threshold;
  } geometry_t;

  typedef struct {
    int beams;
    int cells;
    int first_beam;
    int first_cell;
  } descriptor_t;

  // Core side ports, idle and out of reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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

  // APB ports, idle
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // Scan and SRAM test ports, idle in functional use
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

  // Free-running clocks, clk from low and pclk rising first at its phase
  // Call each from an initial block of its own. The simulator's compiled
  // two-state mode builds a program several times slower when a clock is
  // forked from a task or takes its delay from a task argument, so the half
  // period of clk is a variable that a bench may set before the clocks start.
  real clk_half_ns = CLK_NS / 2.0;

  task automatic run_clk();
    forever #(clk_half_ns) clk = ~clk;
  endtask

  task automatic run_pclk();
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  endtask

  // Wait for the point after a falling edge where inputs change
  task automatic at_clk_drive();
    @(negedge clk);
    #(DRIVE_NS);
  endtask

  task automatic at_pclk_drive();
    @(negedge pclk);
    #(DRIVE_NS);
  endtask

  // Release rst_n, then presetn, each after a falling edge of its own clock
  task automatic release_resets();
    at_clk_drive();
    rst_n = 1'b1;
    at_pclk_drive();
    presetn = 1'b1;
  endtask

  function automatic logic [95:0] descriptor_word(descriptor_t descriptor);
    logic [95:0] word = '0;
    word[4:0] = 5'(descriptor.beams);
    word[14:8] = 7'(descriptor.cells);
    word[23:16] = 8'(descriptor.first_beam);
    word[41:32] = 10'(descriptor.first_cell);
    return word;
  endfunction

  // One APB transfer, from the next falling edge of pclk
  // Inputs change at falling edges, and apb_ready is read there too, where it
  // shows what the next rising edge samples. A transfer takes exactly three
  // pclk cycles.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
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

  // Poll STATUS until no apply is pending, and the core is configured where
  // asked, in two reads in a row
  task automatic wait_status(bit configured, string what);
    logic [31:0] value;
    int settled = 0;
    int polls = 0;
    while (settled < 2) begin
      reg_read(REG_STATUS, value);
      if (value[31:3] !== '0) fail($sformatf("%s: STATUS reads %08h, unused bits set", what, value));
      if (value[APPLY_PENDING] === 1'b0 && (!configured || value[CONFIGURED] === 1'b1)) settled++;
      else settled = 0;
      polls++;
      if (polls > STATUS_POLLS) fail($sformatf("%s: STATUS still %08h after %0d reads", what, value, polls));
    end
  endtask

  // Shadow register of a geometry field, with its unused bits 0
  function automatic logic [31:0] shadow_value(geometry_t geometry, int field);
    int values [6] = '{geometry.apex_x, geometry.apex_y, geometry.angle_start, geometry.beam_scale,
                       geometry.range_scale, geometry.threshold};
    return 32'(values[field]) & (field < 2 ? 32'h1FFF : 32'hFFFF);
  endfunction

  // Write the geometry and apply it while no tile runs
  task automatic configure(geometry_t geometry);
    wait_status(1'b0, "before the geometry");
    for (int field = 0; field < 6; field++) reg_write(REG_APEX_X + 12'(4 * field), shadow_value(geometry, field));
    reg_write(REG_CTRL, 32'h1);
    wait_status(1'b1, "apply");
  endtask
