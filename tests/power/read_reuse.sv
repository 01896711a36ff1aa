// Line store reuse probe
// Counts, at each macro, the reads whose address repeats that of the macro's
// last access with no write or test access since, and the capture loads
// whose data equals the capture register's; at the select stage, the pixels
// whose four cells equal the last pixel's. It binds itself to the SRAM
// wrappers and the fetch unit, so the bench runs unchanged. It prints
// figures and judges nothing.

`timescale 1ns/1ps

module read_reuse_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic        capture,
  input logic [47:0] macro_data,
  input logic [47:0] held_data
);

  longint reads = 0;
  longint repeated = 0;
  longint writes = 0;
  longint loads = 0;
  longint same_data = 0;
  logic [7:0] last_address;
  bit last_is_read = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_is_read = 1'b0;
    end else begin
      if (A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN !== 1'b1) begin
        reads++;
        if (last_is_read && A_ADDR === last_address) repeated++;
        last_address = A_ADDR;
        last_is_read = 1'b1;
      end else if (A_MEN === 1'b1) begin
        writes++;
        last_is_read = 1'b0;
      end
      if (capture === 1'b1) begin
        loads++;
        if (macro_data === held_data) same_data++;
      end
    end
  end

  final $display("read reuse: %m reads %0d repeated %0d writes %0d capture loads %0d same data %0d", reads,
                 repeated, writes, loads, same_data);

endmodule

module select_reuse_probe (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  load,
  input logic [1:0][1:0][47:0] next_cells,
  input logic [1:0][1:0][47:0] cells
);

  longint loads = 0;
  longint same = 0;

  always @(posedge clk) begin
    if (rst_n && load === 1'b1) begin
      loads++;
      if (next_cells === cells) same++;
    end
  end

  final $display("read reuse: %m select loads %0d same cells %0d", loads, same);

endmodule

bind csc_sram read_reuse_probe u_reuse_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .A_MEN      (u_macro.A_MEN),
  .A_WEN      (u_macro.A_WEN),
  .A_REN      (u_macro.A_REN),
  .A_ADDR     (u_macro.A_ADDR),
  .capture    (read_done),
  .macro_data (macro_dout),
  .held_data  (read_data)
);

bind csc_fetch select_reuse_probe u_select_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .load       (capture_valid && capture_inside),
  .next_cells (cell_d),
  .cells      (select_cell)
);
