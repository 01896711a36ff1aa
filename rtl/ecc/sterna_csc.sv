// STERNA-CSC color-flow scan converter

module sterna_csc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic        patch_last,
  input  logic [95:0] patch_data,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [11:0] req_x,
  input  logic [11:0] req_y,
  output logic        res_valid,
  output logic [9:0]  res_velocity,
  output logic [7:0]  res_variance,
  output logic [15:0] res_power,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  input  logic [2:0]  mbist_sel,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [7:0]  mbist_addr,
  input  logic [47:0] mbist_din,
  output logic [47:0] mbist_dout
);

  logic                  core_rst_n;
  logic                  apb_rst_n;

  logic                  apply_request;
  logic                  apply_acknowledge;
  logic                  configured;
  logic                  core_active;
  logic [12:0]           shadow_apex_x;
  logic [12:0]           shadow_apex_y;
  logic [15:0]           shadow_angle_start;
  logic [15:0]           shadow_beam_scale;
  logic [15:0]           shadow_range_scale;
  logic [15:0]           shadow_threshold;
  logic [12:0]           apex_x;
  logic [12:0]           apex_y;
  logic [15:0]           angle_start;
  logic [15:0]           beam_scale;
  logic [15:0]           range_scale;
  logic [15:0]           threshold;
  logic [7:0]            patch_count;
  logic [7:0]            tile_count;
  logic [7:0]            error_count;
  logic [7:0]            corrected_count;
  logic [7:0]            uncorrected_count;
  logic                  first_release;
  logic                  first_full;
  logic [2:0]            first_macro;
  logic [7:0]            first_address;
  logic [6:0]            first_syndrome;
  logic                  ecc_plane;
  logic                  inject_arm;
  logic [5:0]            inject_position_0;
  logic [5:0]            inject_position_1;

  logic                  descriptor_accept;
  logic [4:0]            descriptor_beams;
  logic [6:0]            descriptor_ranges;
  logic [7:0]            descriptor_first_beam;
  logic [9:0]            descriptor_first_cell;
  logic                  patch_end;
  logic                  patch_error;
  logic                  fill_buffer;
  logic                  fill_free_next;
  logic                  write_valid;
  logic                  write_buffer;
  logic                  write_parity;
  logic [7:0]            write_address;
  logic [1:0][63:0]      write_word;

  logic                  request_open_next;
  logic                  request_accept;
  logic                  request_tag;
  logic                  request_last;
  logic                  tile_boundary;
  logic                  tile_boundary_next;
  logic                  tile_end;
  logic                  release_tile;
  logic                  release_tag;
  logic [1:0][4:0]       desc_beams;
  logic [1:0][6:0]       desc_ranges;
  logic [1:0][7:0]       desc_first_beam;
  logic [1:0][9:0]       desc_first_cell;
  logic [1:0]            desc_valid;

  logic                  index_valid;
  logic                  index_tag;
  logic                  index_last;
  logic                  index_inside;
  logic [3:0]            index_beam;
  logic [5:0]            index_range;
  logic [7:0]            index_beam_frac;
  logic [7:0]            index_range_frac;
  logic                  index_last_beam;
  logic                  index_last_range;

  logic [7:0]            read_enable;
  logic [3:0][7:0]       read_address;
  logic [7:0][63:0]      read_data;
  logic                  test_pick;
  logic                  test_buffer;
  logic [3:0][63:0]      bank_read;
  logic                  sram_test_mode;
  logic                  functional_off;
  logic                  sram_hold;
  logic [7:0]            bus_select;
  logic                  bus_write;
  logic                  bus_read;
  logic [7:0]            bus_address;
  logic [1:0][63:0]      bus_data;
  logic                  bus_plane;

  logic                  select_valid;
  logic                  select_inside;
  logic [1:0][1:0][47:0] select_cell;
  logic [7:0]            select_beam_frac;
  logic [7:0]            select_range_frac;
  logic                  select_corrected;
  logic                  select_uncorrectable;
  logic [2:0]            error_macro;
  logic [7:0]            error_address;
  logic [6:0]            error_syndrome;

  logic                  beam_valid;
  logic                  beam_inside;
  logic                  beam_above;
  logic                  beam_zero;
  logic [21:0]           beam_x0;
  logic [21:0]           beam_y0;
  logic [15:0]           beam_z0;
  logic [15:0]           beam_power;
  logic [15:0]           beam_norm_power;
  logic [3:0]            beam_shift;

  logic                  coord_busy;
  logic                  fetch_busy;
  logic                  bilinear_busy;
  logic                  velocity_busy;
  logic                  pipeline_busy;

  // Reset synchronizers
  csc_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  csc_reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_rst_n)
  );

  // Register file on pclk
  csc_apb_regs u_apb_regs (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .scan_en            (scan_en),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .apply_request      (apply_request),
    .apply_acknowledge  (apply_acknowledge),
    .configured         (configured),
    .core_active        (core_active),
    .patch_count        (patch_count),
    .tile_count         (tile_count),
    .error_count        (error_count),
    .corrected_count    (corrected_count),
    .uncorrected_count  (uncorrected_count),
    .first_full         (first_full),
    .first_macro        (first_macro),
    .first_address      (first_address),
    .first_syndrome     (first_syndrome),
    .first_release      (first_release),
    .ecc_plane          (ecc_plane),
    .inject_arm         (inject_arm),
    .inject_position_0  (inject_position_0),
    .inject_position_1  (inject_position_1),
    .shadow_apex_x      (shadow_apex_x),
    .shadow_apex_y      (shadow_apex_y),
    .shadow_angle_start (shadow_angle_start),
    .shadow_beam_scale  (shadow_beam_scale),
    .shadow_range_scale (shadow_range_scale),
    .shadow_threshold   (shadow_threshold)
  );

  // Active registers and event counts on clk
  csc_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .apply_request      (apply_request),
    .apply_acknowledge  (apply_acknowledge),
    .configured         (configured),
    .core_active        (core_active),
    .shadow_apex_x      (shadow_apex_x),
    .shadow_apex_y      (shadow_apex_y),
    .shadow_angle_start (shadow_angle_start),
    .shadow_beam_scale  (shadow_beam_scale),
    .shadow_range_scale (shadow_range_scale),
    .shadow_threshold   (shadow_threshold),
    .apex_x             (apex_x),
    .apex_y             (apex_y),
    .angle_start        (angle_start),
    .beam_scale         (beam_scale),
    .range_scale        (range_scale),
    .threshold          (threshold),
    .pipeline_busy      (pipeline_busy),
    .tile_boundary      (tile_boundary),
    .tile_boundary_next (tile_boundary_next),
    .request_ready      (req_ready),
    .request_open_next  (request_open_next),
    .patch_end          (patch_end),
    .patch_error        (patch_error),
    .tile_end           (tile_end),
    .pixel_corrected    (select_corrected),
    .pixel_uncorrectable (select_uncorrectable),
    .error_macro        (error_macro),
    .error_address      (error_address),
    .error_syndrome     (error_syndrome),
    .first_release      (first_release),
    .patch_count        (patch_count),
    .tile_count         (tile_count),
    .error_count        (error_count),
    .corrected_count    (corrected_count),
    .uncorrected_count  (uncorrected_count),
    .first_full         (first_full),
    .first_macro        (first_macro),
    .first_address      (first_address),
    .first_syndrome     (first_syndrome)
  );

  // Patch stream into the idle buffer
  csc_patch_writer u_patch_writer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .functional_off        (functional_off),
    .patch_valid           (patch_valid),
    .patch_ready           (patch_ready),
    .patch_last            (patch_last),
    .patch_data            (patch_data),
    .fill_buffer           (fill_buffer),
    .fill_free_next        (fill_free_next),
    .inject_arm            (inject_arm),
    .inject_position_0     (inject_position_0),
    .inject_position_1     (inject_position_1),
    .descriptor_accept     (descriptor_accept),
    .descriptor_beams      (descriptor_beams),
    .descriptor_ranges     (descriptor_ranges),
    .descriptor_first_beam (descriptor_first_beam),
    .descriptor_first_cell (descriptor_first_cell),
    .patch_end             (patch_end),
    .patch_error           (patch_error),
    .write_valid           (write_valid),
    .write_buffer          (write_buffer),
    .write_parity          (write_parity),
    .write_address         (write_address),
    .write_word            (write_word)
  );

  // Buffer state, descriptors and pixel requests
  csc_buffer_ctrl u_buffer_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .functional_off        (functional_off),
    .descriptor_accept     (descriptor_accept),
    .descriptor_beams      (descriptor_beams),
    .descriptor_ranges     (descriptor_ranges),
    .descriptor_first_beam (descriptor_first_beam),
    .descriptor_first_cell (descriptor_first_cell),
    .patch_end             (patch_end),
    .patch_error           (patch_error),
    .fill_buffer           (fill_buffer),
    .fill_free_next        (fill_free_next),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .request_open_next     (request_open_next),
    .request_accept        (request_accept),
    .request_tag           (request_tag),
    .request_last          (request_last),
    .tile_boundary         (tile_boundary),
    .tile_boundary_next    (tile_boundary_next),
    .tile_end              (tile_end),
    .release_tile          (release_tile),
    .release_tag           (release_tag),
    .desc_beams            (desc_beams),
    .desc_ranges           (desc_ranges),
    .desc_first_beam       (desc_first_beam),
    .desc_first_cell       (desc_first_cell),
    .desc_valid            (desc_valid)
  );

  // Stages 1 to 11
  csc_coord u_coord (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request_accept   (request_accept),
    .request_x        (req_x),
    .request_y        (req_y),
    .request_tag      (request_tag),
    .request_last     (request_last),
    .apex_x           (apex_x),
    .apex_y           (apex_y),
    .angle_start      (angle_start),
    .beam_scale       (beam_scale),
    .range_scale      (range_scale),
    .desc_beams       (desc_beams),
    .desc_ranges      (desc_ranges),
    .desc_first_beam  (desc_first_beam),
    .desc_first_cell  (desc_first_cell),
    .desc_valid       (desc_valid),
    .index_valid      (index_valid),
    .index_tag        (index_tag),
    .index_last       (index_last),
    .index_inside     (index_inside),
    .index_beam       (index_beam),
    .index_range      (index_range),
    .index_beam_frac  (index_beam_frac),
    .index_range_frac (index_range_frac),
    .index_last_beam  (index_last_beam),
    .index_last_range (index_last_range),
    .busy             (coord_busy)
  );

  // Stages 12 to 15
  csc_fetch u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .index_valid       (index_valid),
    .index_tag         (index_tag),
    .index_last        (index_last),
    .index_inside      (index_inside),
    .index_beam        (index_beam),
    .index_range       (index_range),
    .index_beam_frac   (index_beam_frac),
    .index_range_frac  (index_range_frac),
    .index_last_beam   (index_last_beam),
    .index_last_range  (index_last_range),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .test_pick         (test_pick),
    .test_buffer       (test_buffer),
    .bank_read         (bank_read),
    .select_valid      (select_valid),
    .select_inside     (select_inside),
    .select_cell       (select_cell),
    .select_beam_frac  (select_beam_frac),
    .select_range_frac (select_range_frac),
    .select_corrected  (select_corrected),
    .select_uncorrectable (select_uncorrectable),
    .error_macro       (error_macro),
    .error_address     (error_address),
    .error_syndrome    (error_syndrome),
    .release_tile      (release_tile),
    .release_tag       (release_tag),
    .busy              (fetch_busy)
  );

  // Line store, where macro m holds buffer m[2], beam parity m[1] and range parity m[0]

  csc_sram u_sram_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[0]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[0]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0])
  );

  csc_sram u_sram_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[1]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[1]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1])
  );

  csc_sram u_sram_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[2]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[0]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (read_data[2])
  );

  csc_sram u_sram_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[3]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[1]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3])
  );

  csc_sram u_sram_4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[4]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[0]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[4]),
    .read_address (read_address[0]),
    .read_data    (read_data[4])
  );

  csc_sram u_sram_5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[5]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[1]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[5]),
    .read_address (read_address[1]),
    .read_data    (read_data[5])
  );

  csc_sram u_sram_6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[6]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[0]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[6]),
    .read_address (read_address[2]),
    .read_data    (read_data[6])
  );

  csc_sram u_sram_7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .hold         (sram_hold),
    .test_mode    (sram_test_mode),
    .bus_select   (bus_select[7]),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_address  (bus_address),
    .bus_data     (bus_data[1]),
    .bus_plane    (bus_plane),
    .read_enable  (read_enable[7]),
    .read_address (read_address[3]),
    .read_data    (read_data[7])
  );

  // SRAM test access and the shared write bus
  csc_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .mbist_sel     (mbist_sel),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_din     (mbist_din),
    .mbist_dout    (mbist_dout),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_parity  (write_parity),
    .write_address (write_address),
    .write_word    (write_word),
    .ecc_plane     (ecc_plane),
    .functional_off (functional_off),
    .test_mode     (sram_test_mode),
    .hold          (sram_hold),
    .bus_select    (bus_select),
    .bus_write     (bus_write),
    .bus_read      (bus_read),
    .bus_address   (bus_address),
    .bus_data      (bus_data),
    .bus_plane     (bus_plane),
    .test_pick     (test_pick),
    .test_buffer   (test_buffer),
    .bank_read     (bank_read)
  );

  // Stages 16 to 19
  csc_bilinear u_bilinear (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .select_valid      (select_valid),
    .select_inside     (select_inside),
    .select_cell       (select_cell),
    .select_beam_frac  (select_beam_frac),
    .select_range_frac (select_range_frac),
    .threshold         (threshold),
    .beam_valid        (beam_valid),
    .beam_inside       (beam_inside),
    .beam_above        (beam_above),
    .beam_zero         (beam_zero),
    .beam_x0           (beam_x0),
    .beam_y0           (beam_y0),
    .beam_z0           (beam_z0),
    .beam_power        (beam_power),
    .beam_norm_power   (beam_norm_power),
    .beam_shift        (beam_shift),
    .busy              (bilinear_busy)
  );

  // Stages 20 to 28
  csc_velocity u_velocity (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beam_valid      (beam_valid),
    .beam_inside     (beam_inside),
    .beam_above      (beam_above),
    .beam_zero       (beam_zero),
    .beam_x0         (beam_x0),
    .beam_y0         (beam_y0),
    .beam_z0         (beam_z0),
    .beam_power      (beam_power),
    .beam_norm_power (beam_norm_power),
    .beam_shift      (beam_shift),
    .res_valid       (res_valid),
    .res_velocity    (res_velocity),
    .res_variance    (res_variance),
    .res_power       (res_power),
    .busy            (velocity_busy)
  );

  assign pipeline_busy = coord_busy || fetch_busy || bilinear_busy || velocity_busy;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
