Integration notes
=================

STERNA-CSC is delivered to chip integration as one hard block,
``sterna_csc``, with its supply pins on TopMetal1. This page gives what you
need to place it in the chip: the pin order of the display-pipeline port,
the supplies, the clocks and resets, and the views that come with the block.

Display-pipeline port
---------------------

Every wide port enters from the north (long) edge, in the order below, from
west to east. A bus runs from bit 0 in the west to its top bit in the east.
The DMA's and the compositor's ports must follow the same order, so that the
wires between them and the block do not cross.

=====  ===================  =====  ====================================
Order  Port                 Width  Neighbour
=====  ===================  =====  ====================================
1      ``patch_valid``      1      frame-memory DMA
2      ``patch_ready``      1      frame-memory DMA
3      ``patch_last``       1      frame-memory DMA
4      ``patch_data``       96     frame-memory DMA
5      ``clk``              1      clock, at the middle of the edge
6      ``rst_n``            1      reset, at the middle of the edge
7      ``req_valid``        1      display compositor
8      ``req_ready``        1      display compositor
9      ``req_x``            12     display compositor
10     ``req_y``            12     display compositor
11     ``res_valid``        1      display compositor
12     ``res_velocity``     10     display compositor
13     ``res_variance``     8      display compositor
14     ``res_power``        16     display compositor
=====  ===================  =====  ====================================

The patch ports take the west half of the edge and the request and result
ports the east half. The APB ports are on the west edge, from ``pclk`` and
``presetn`` at the south end upward. The scan and SRAM test ports are on the
south edge between the macro columns, next to the SRAM test access, for the
chip's memory test controller. Vertical pins are on Metal4 and horizontal
pins on Metal3. The flow reads the order from ``flow/pins.txt``, which is
the only place where it is written.

Supplies
--------

The block has one supply, VDD (1.2 V nominal) and VSS. Its supply pins are
the TopMetal1 straps across the core (2.2 um wide at a 75.6 um pitch). Join
them from the chip's TopMetal2 grid. TopMetal2 belongs to the chip: the
block has no shape on it, so the chip's TopMetal2 lines keep the kit's
spacing rule for wide lines on their own. The block has no ring.

The static IR drop of the block stays within 3% of the supply on each rail
when fed at its TopMetal1 pins. The chip's own drop down to those pins comes
on top and must be budgeted by the chip.

Clocks, resets and modes
------------------------

``clk`` runs at 133 MHz and ``pclk`` at 50 MHz in function, both at 25 MHz
in scan shift. They are asynchronous. Both resets are asserted
asynchronously, must be held low for at least 80 ns with both clocks
running, and may be released in either order. ``rst_n`` resets the whole
color path: the DMA and the compositor must restart their current patch and
tile with it. The port budgets are listed in the interface description
(Port timing).

Scan and SRAM test
------------------

Scan is full scan with eight chains: chain 0 on ``pclk``, chains 1 to 7 on
``clk``. Drive scan_mode to 1 and scan_en to 1 for shift, and stop the
clocks before you change a reset in scan mode. In scan_mode the SRAM macros
are disabled, so the capture registers at their outputs load unknown data
and must be masked after a capture cycle.

The eight SRAM macros are reached through the SRAM test port while mbist_en
is high, with a read latency of five cycles. The macros' own BIST pins are
tied inactive inside the block.

Views
-----

``make gds views`` builds every view that integration receives, from a clean
checkout, into ``build/flow/final`` and ``build/flow/views``:

==================  ===================================================
View                Content
==================  ===================================================
GDS                 the block with its cells and macros merged
LEF                 abstract with pins, obstructions and supply pins
Liberty             timing models at the slow and the fast corner
Verilog             routed netlist
SPEF                parasitics at the slow and the fast corner
SDC                 the constraints of the func and shift modes
==================  ===================================================

Each timing model is written in a session of its own, from constraints
without the driving cells of the slow library, so that the fast model holds
fast delays. The measured power ratios are in the README.
