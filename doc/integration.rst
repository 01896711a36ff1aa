Integration notes
=================

STERNA-CSC is delivered to chip integration as one hard block,
``sterna_csc``, of 1,746.72 by 1,171.80 um, with its supply pins on
TopMetal1 and its signal pins on Metal3 and Metal4. This page tells you how
to place it, supply it, clock it, time it and test it in the chip. Figures
name the run that measured them. Run 09 is the sign-off of the layout of
commit 848d917, recorded in the runs folder. Figures that name a make target
or the flow's reports were measured on that same layout.

Views
-----

``make gds views`` builds every view from a clean checkout. Synthesis,
layout and views take about three minutes.

=======================================  ==========================================
File                                     Content
=======================================  ==========================================
``build/flow/final/sterna_csc.gds``      layout with the cells and macros merged
``build/flow/views/sterna_csc.lef``      abstract with pins, obstructions and the
                                         TopMetal1 supply pins
``build/flow/views/sterna_csc.v``        routed netlist, without filler cells
``build/flow/views/sterna_csc_slow.spef``  parasitics at maximum RC (slow corner)
``build/flow/views/sterna_csc_fast.spef``  parasitics at minimum RC (fast corner)
``build/flow/views/sterna_csc_slow.lib``   timing model of ``func``, slow corner
``build/flow/views/sterna_csc_fast.lib``   timing model of ``func``, fast corner
``sterna_csc_shift_slow.lib``,           timing models of ``shift``, in the same
``sterna_csc_shift_fast.lib``            folder
``build/flow/views/func.sdc``,           the block's constraints of each mode, as
``build/flow/views/shift.sdc``           timed, without port drivers
=======================================  ==========================================

The slow corner is 1.08 V and 125 C with the kit's nominal extraction rules
and 1.12 times their capacitance. The fast corner is 1.32 V and -40 C (the
macros' fast view is at -55 C) with 0.88 times the capacitance. These are
the corners that sign-off reads. Each model was written in a session with
its corner alone, from that corner's SPEF.

Loading the views
~~~~~~~~~~~~~~~~~

For the chip's timing with the model, read the corner's Liberty and the LEF
with the chip's own libraries, and instantiate ``sterna_csc``::

    read_lef sterna_csc.lef
    read_liberty sterna_csc_slow.lib

For flat timing, read the routed netlist and give its SPEF the block's
instance path::

    read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog sterna_csc.v
    read_spef -path u_csc sterna_csc_slow.spef

``make view-load`` reads every set in OpenROAD as above, the flat netlist
with each corner's SPEF and each mode's SDC, and each model in a wrapper. It
fails if a file does not load or if a driver is left without parasitics.
All eight sets loaded on the layout of commit 848d917. Read the flat
netlist, its SPEF and ``shift.sdc`` to time scan at the chip. The shift
models serve the same purpose where the chip times the block by model.

How close the models are
~~~~~~~~~~~~~~~~~~~~~~~~

``make view-accuracy`` times each ``func`` model with the block's own port
budgets and compares the slack at each port with the flat layout's. It
fails if a model is more than 0.02 ns optimistic at a port, in setup or
hold, or leaves untimed a port that the flat layout times. Ports where a
model is pessimistic by more than that pass and are listed. On the layout
of release 1.0:

==================================  ===============  ===============
Ports                               Slow corner      Fast corner
==================================  ===============  ===============
Every port with a port budget       within 0.010 ns  within 0.006 ns
``rst_n``                           -0.006 ns        -0.004 ns
``presetn``                         -12.502 ns       -12.501 ns
==================================  ===============  ===============

The figure is the model's slack less the flat layout's, the largest in size
of setup and hold, so a negative figure is on the safe side. ``presetn`` is
pessimistic because of the way its arc is written (see below).

Reset arcs
~~~~~~~~~~

The block bounds the paths from each reset port to the reset pins that it
reaches by 7.5 ns with ``set_max_delay -ignore_clock_latency``, and has no
hold or removal check on them. A Liberty model can only carry this as a
setup arc to a clock pin. The arc that OpenROAD writes counts the clock
insertion delay inside the block, which the bound ignores, and was
optimistic by 1.401 ns at ``rst_n`` and 0.812 ns at ``presetn`` at the slow
corner. ``make views`` therefore writes each reset arc again
(``scripts/reset_arcs.py``). The flat layout is timed at every
constrained-pin transition of the arc's table, and each entry is the period
of the related clock less the flat slack at that transition, the same for
every related-pin transition. On the layout of release 1.0, ``make views``
wrote these values, from a 0 ns to a 2.50 ns transition:

===========  =====  =====  ======  ===================  ===================
Port         Mode   Clock  Period  Slow corner          Fast corner
===========  =====  =====  ======  ===================  ===================
``rst_n``    func   clk    7.5 ns  0.410 to 0.922 ns    0.172 to 0.443 ns
``presetn``  func   pclk   20 ns   12.792 to 13.286 ns  12.621 to 12.882 ns
``rst_n``    shift  clk    40 ns   34.663 to 35.176 ns  33.356 to 33.627 ns
``presetn``  shift  pclk   40 ns   33.601 to 34.108 ns  32.966 to 33.236 ns
===========  =====  =====  ======  ===================  ===================

A reset that the chip launches from a register on the related clock, one
period before the capturing edge, then gets the block's 7.5 ns bound, less
the chip's own clock uncertainty and skew. If you bound a reset port with a
max delay instead, as the block does, the arc is stricter than the bound by
the period less 7.5 ns. That is nothing for ``rst_n`` in ``func``, 12.5 ns
for ``presetn`` in ``func`` and 32.5 ns for both in ``shift``. To avoid it,
launch ``presetn`` from a ``pclk`` register or time it on the flat netlist.

A model also leaves out the following:

- the paths between registers inside the block (the worst are +0.102 ns
  setup at the slow corner and +0.055 ns hold at the fast corner, run 09),
- the bounded crossings between ``clk`` and ``pclk``,
- all but the worst requirement of each port and clock edge, for example
  mbist_en's check at ``u_core_regs.g_count[1]``'s clock gate (+1.189 ns),
  which lies behind its worst register path (+0.960 ns),
- the 5% derate of the block's constraints, which the model's arcs do not
  carry. Apply your own on-chip variation to the model.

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
south edge between the macro columns. Vertical pins are on Metal4 and
horizontal pins on Metal3. The flow reads the order from ``flow/pins.txt``,
which is the only place where it is written.

Supplies
--------

The block has one supply, VDD (1.2 V nominal) and VSS, and no ring. Its
supply pins are 23 vertical TopMetal1 straps of each net, 2.2 um wide, that
alternate every 37.8 um, so each net repeats every 75.6 um. The first, a
VSS strap, is centred at x = 23.68 um (13.6 um into the core), and every
strap runs from y = 11.12 um to 1,160.68 um. TopMetal2 belongs to the chip, and the block has no shape on it
(``make check-topmetal2``).

Join the block from the chip's horizontal TopMetal2 grid with TopVia2 where
a TopMetal2 line of a net crosses a TopMetal1 pin of the same net. TopVia2
is 0.9 um square, at least 1.06 um apart, and both metals must enclose it by
0.5 um. A TopMetal2 line is at least 2.0 um wide and 2.0 um from its
neighbour. Where a TopMetal2 line is wider than 5.0 um and runs beside
another for more than 50 um, keep them 5.0 um apart (TM2.bR of the kit's
layout rules, a recommended rule that the kit's deck checks). The block's
own TopMetal1 pins are 75.6 um apart, so the chip's TopMetal2 lines can take
any pitch that keeps these spaces.

The static IR drop of the block is 0.071% on VDD (0.857 mV) and 0.065% on
VSS at full load (run 09). That figure assumes ideal supplies at all 23
TopMetal1 pins of each net, so the drop in the chip's grid down to those
pins comes on top and must be budgeted by the chip.

Power
-----

Power was measured at the typical corner (1.2 V, 25 C) on the routed
netlist with its parasitics, from the activity of three testbench runs
(``make check-power``).

===================================  ========  ========  =========================
Load                                 Cells     Macros    Activity
===================================  ========  ========  =========================
Full load                            27.68 mW  13.16 mW  back-to-back tiles with the
                                                         next patch written alongside
Partial load, 42.6% of full          11.79 mW  1.82 mW   requests at 35% duty
Idle, 9.3% of full                   2.58 mW   0.00 mW   clocks running, no traffic
===================================  ========  ========  =========================

The ratios count standard cells only, against bars of 45% and 15%. The
whole block draws 46.1 mW at full load, macros and leakage included (run
09). Of the flops, 95.3% are behind clock gates.

Clocks, resets and modes
------------------------

``clk`` runs at 133 MHz (7.5 ns) and ``pclk`` at 50 MHz in function, both
at 25 MHz in scan shift. In function they are asynchronous. The clock trees
start at the ports with no source latency assumed.

=====  ===================  ===================  ======================
Clock  Sinks                Insertion delay      Skew
=====  ===================  ===================  ======================
clk    3,554                1.50 to 1.73 ns      0.228 ns (slow corner)
pclk   308                  0.95 to 0.97 ns      0.024 ns (slow corner)
=====  ===================  ===================  ======================

The figures are from ``make check-clocks``. The port budgets count from the
mean arrival, and are listed in the interface description (Port timing).

Both resets are asserted asynchronously, must be held low for at least
80 ns with both clocks running, and may be released in either order.
``rst_n`` resets the whole color path: the DMA and the compositor must
restart their current patch and tile with it.

Scan
----

Scan is full scan with eight chains: chain 0 on ``pclk`` (308 flops) and
chains 1 to 7 on ``clk`` (506 or 507 flops each). Drive scan_mode to 1 and
scan_en to 1 for shift, and scan_en to 0 for capture. The tester drives
scan_in and scan_en and strobes scan_out within 10 ns of each 40 ns cycle.
Stop the clocks before you change a reset in scan mode. In scan_mode the
SRAM macros are disabled, so the capture registers at their outputs load
unknown data and must be masked after a capture cycle.

Drive ``clk`` and ``pclk`` from the one scan clock in shift and in capture.
The block times the two as one clock in the shift mode, with hold checked
on every path between the domains, so a capture cycle that pulses both is
safe if both ports see the edge together. At the fast corner, the worst
hold across the domains is +0.153 ns from ``pclk`` to ``clk`` and +0.402 ns
from ``clk`` to ``pclk`` (the flow's timing of the layout of run 09). So ``clk`` may reach the block at most
0.15 ns after ``pclk``, and ``pclk`` at most 0.40 ns after ``clk``, less
the chip's own uncertainty.

SRAM test port
--------------

The eight macros are reached through the SRAM test port on ``clk``, for
the chip's memory test controller. The port is registered at the south edge
of the block. The protocol is in the interface description (SRAM test
access). In short:

- Raise mbist_en only while the block is idle. Patches and requests are
  refused while it is high and at the first edge after it falls.
- An access is sampled at a rising edge n: a write with mbist_men and
  mbist_wen high, a read with mbist_men and mbist_ren high, on the macro
  that mbist_sel selects, at mbist_addr. Bit masks are all ones.
- The access sampled at the first edge that sees mbist_en high is dropped.
- The word read is on mbist_dout from edge n + 4 until the next read, so
  sample it at edge n + 5 (a read latency of five cycles).

The test port has the same 3.0 ns budget as the DMA's ports. The macros'
own BIST pins are tied inactive inside the block.

Metal density and fill
----------------------

The block has no metal fill. ``make density`` measures each layer of the
final GDS over the outline and over every 800 um window inside it, macros
included:

==========  ========  ================  ============================
Layer       Outline   800 um windows    Kit's minimum, global/window
==========  ========  ================  ============================
Metal1      26.6%     24.8 to 30.5%     35% / 25%
Metal2      14.6%     9.4 to 20.5%      35% / 25%
Metal3      17.2%     10.5 to 24.1%     35% / 25%
Metal4      17.4%     9.9 to 26.0%      35% / 25%
Metal5      12.8%     7.0 to 18.8%      35% / 25%
TopMetal1   5.7%      5.7 to 6.1%       25% / none
TopMetal2   0.0%      0.0%              25% / none
==========  ========  ================  ============================

Every layer lies below the kit's minimum, and no window comes near the
maxima (60% global, 75% in a window). The chip's fill must therefore enter
the outline on Metal1 to TopMetal2, keeping the kit's fill rules to the
block's shapes. The views hold no fill, so the block's timing with the
chip's fill is not characterized. Its setup margin at the slow corner is
+0.102 ns.
