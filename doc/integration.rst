Integration notes
=================

STERNA-CSC is delivered to chip integration as one hard block,
``sterna_csc``, of 1,746.72 by 1,171.80 um, with its supply pins on
TopMetal1 and its signal pins on Metal3 and Metal4. This page tells you how
to place it, supply it, clock it, time it and test it in the chip. Figures
name the run that measured them. Run 20 is the sign-off of the layout of
release 1.3, the metal-only ECO on the base of run 19, recorded in the runs
folder. Figures that name a make target or the flow's reports were measured
on that same layout.

Views
-----

``make eco`` builds every view of release 1.3 from a clean checkout: the
base, then the ECO on it. The base takes about 15 minutes with its fill, and
the ECO about 4.

All files lie in ``build/eco/flow/views`` but the GDS, which is
``build/eco/flow/final/sterna_csc.gds``. The base's own views, in
``build/flow``, are those of the function of release 1.2.

==================================  ============================================
File                                Content
==================================  ============================================
``sterna_csc.gds``                  layout with the cells, macros and fill
``sterna_csc.lef``                  abstract with pins, obstructions and the
                                    TopMetal1 supply pins
``sterna_csc.v``                    routed netlist, without filler cells
``sterna_csc_slow.spef``            parasitics at maximum RC (slow corner),
                                    with the fill as grounded metal
``sterna_csc_fast.spef``            parasitics at minimum RC (fast corner),
                                    with the fill as grounded metal
``sterna_csc_slow_nofill.spef``,    the same without the fill
``sterna_csc_fast_nofill.spef``
``sterna_csc_slow.lib``,            late timing models of ``func``, slow and
``sterna_csc_fast.lib``             fast corner, with the fill as grounded metal
``sterna_csc_slow_nofill.lib``,     early timing models of ``func``, without
``sterna_csc_fast_nofill.lib``      the fill
``sterna_csc_shift_*.lib``          the same four models of ``shift``
``func.sdc``, ``shift.sdc``         the block's constraints of each mode, as
                                    timed, without port drivers
==================================  ============================================

The slow corner is 1.08 V and 125 C with the kit's nominal extraction rules
and 1.12 times their capacitance. The fast corner is 1.32 V and -40 C (the
macros' fast view is at -55 C) with 0.88 times the capacitance. These are
the corners that sign-off reads. The block holds floating metal fill (see
Metal density and fill), which the extractor does not see. Each corner
therefore has two SPEF files. The one with the fill extracted as grounded
metal gives every net at least the capacitance that the floating fill adds,
and the one without the fill gives every net at most that. Each model was
written in a session with its corner alone, from both files: the one
without the fill for early paths and the one with the grounded fill for late
paths, so that its setup and hold checks and its delays each take the fill
at its worst. Each corner and mode has a late model and an early one
(``_nofill``). Since release 1.2 both are written the same way and are equal
but for their names, and either serves setup and hold.

Loading the views
~~~~~~~~~~~~~~~~~

For the chip's timing with the model, read the corner's Liberty and the LEF
with the chip's own libraries, and instantiate ``sterna_csc``::

    read_lef sterna_csc.lef
    read_liberty -max sterna_csc_slow.lib
    read_liberty -min sterna_csc_slow_nofill.lib

A timer that cannot read two models of one cell may read the late model
alone.

For flat timing, read the routed netlist and give its SPEF the block's
instance path::

    read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog sterna_csc.v
    read_spef -path u_csc -min sterna_csc_slow_nofill.spef
    read_spef -path u_csc -max sterna_csc_slow.spef

With ``-min`` and ``-max`` each check takes the fill at its worst: setup
paths and the capture clock of hold checks see the grounded fill, the other
side sees none. A timer that reads one SPEF a corner should take the
grounded-fill file for setup and the file without fill for hold, which is
not a bound for the clock paths of hold checks.

``make view-load`` reads every set in OpenROAD as above, the flat netlist
with each corner's SPEF and each mode's SDC, and each model in a wrapper. It
fails if a file does not load or if a driver of a net is left without
parasitics (the open outputs of free spare cells drive no net). All eight
sets loaded on the layout of release 1.3 (``FLOW_DIR=build/eco/flow``). Read the flat
netlist, its SPEF and ``shift.sdc`` to time scan at the chip. The shift
models serve the same purpose where the chip times the block by model.

How close the models are
~~~~~~~~~~~~~~~~~~~~~~~~

``make view-accuracy`` times each ``func`` model pair with the block's own
port budgets and compares the slack at each port with the flat layout's,
read with both SPEF files of the corner. It fails if a model is more than
0.02 ns optimistic at a port, in setup or hold, or leaves untimed a port
that the flat layout times. Ports where a model is pessimistic by more than
that pass and are listed. On the layout of release 1.3:

==================================  ===============  ===============
Ports                               Slow corner      Fast corner
==================================  ===============  ===============
Every port with a port budget       within 0.009 ns  within 0.009 ns
``rst_n``                           -0.007 ns        -0.005 ns
``presetn``                         -12.502 ns       -12.501 ns
==================================  ===============  ===============

The figure is the model's slack less the flat layout's, the largest in size
of setup and hold, so a negative figure is on the safe side. ``presetn`` is
pessimistic because of the way its arc is written (see below). A late model
written from the grounded fill alone, as in release 1.1, was optimistic by
0.020 ns in setup at ``scan_in[5]`` at the slow corner, because its capture
clock took the fill too, and failed the check.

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
every related-pin transition. On the layout of release 1.3, ``make views``
wrote these values into every model, from a 0 ns to a 2.50 ns transition:

===========  =====  =====  ======  ===================  ===================
Port         Mode   Clock  Period  Slow corner          Fast corner
===========  =====  =====  ======  ===================  ===================
``rst_n``    func   clk    7.5 ns  0.818 to 1.331 ns    0.319 to 0.587 ns
``presetn``  func   pclk   20 ns   12.798 to 13.295 ns  12.624 to 12.886 ns
``rst_n``    shift  clk    40 ns   36.603 to 37.116 ns  34.091 to 34.359 ns
``presetn``  shift  pclk   40 ns   33.826 to 34.335 ns  33.039 to 33.310 ns
===========  =====  =====  ======  ===================  ===================

A reset that the chip launches from a register on the related clock, one
period before the capturing edge, then gets the block's 7.5 ns bound, less
the chip's own clock uncertainty and skew. If you bound a reset port with a
max delay instead, as the block does, the arc is stricter than the bound by
the period less 7.5 ns. That is nothing for ``rst_n`` in ``func``, 12.5 ns
for ``presetn`` in ``func`` and 32.5 ns for both in ``shift``. To avoid it,
launch ``presetn`` from a ``pclk`` register or time it on the flat netlist.

A model also leaves out the following:

- the paths between registers inside the block (the worst are +0.147 ns
  setup at the slow corner and +0.083 ns hold at the fast corner, run 20,
  and +0.101 ns and +0.081 ns with the fill at its worst),
- the bounded crossings between ``clk`` and ``pclk``,
- all but the worst requirement of each port and clock edge, for example
  mbist_en's worst check inside the block (+1.001 ns at the slow corner),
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

The static IR drop of the block is 0.087% on VDD (1.046 mV) at full load
(run 20). That figure assumes ideal supplies at all 23
TopMetal1 pins of each net, so the drop in the chip's grid down to those
pins comes on top and must be budgeted by the chip.

Power
-----

Power was measured at the typical corner (1.2 V, 25 C) on the routed
netlist with its parasitics, the fill extracted as grounded metal, from the
activity of three testbench runs (``make check-power``, layout of release
1.3).

===================================  ========  ========  =========================
Load                                 Cells     Macros    Activity
===================================  ========  ========  =========================
Full load                            27.64 mW  13.16 mW  back-to-back tiles with the
                                                         next patch written alongside
Partial load, 44.0% of full          12.17 mW  1.82 mW   requests at 35% duty
Idle, 11.5% of full                  3.19 mW   0.00 mW   clocks running, no traffic
===================================  ========  ========  =========================

The ratios count standard cells only, against bars of 45% and 15%. The 49
spare flops, which run on the clock trees without a clock gate, raise the
idle figure from 9.4% in release 1.2 to 11.5% and the partial one from
42.7% to 44.0%. The cells' leakage of 0.054 mW includes the decap cells'.
The whole block draws 46.0 mW at full load, macros and leakage included, as
sign-off extracts it without the fill (run 20). Of the design's flops,
95.3% are behind clock gates, and 94.1% with the spare flops counted.

Clocks, resets and modes
------------------------

``clk`` runs at 133 MHz (7.5 ns) and ``pclk`` at 50 MHz in function, both
at 25 MHz in scan shift. In function they are asynchronous. The clock trees
start at the ports with no source latency assumed.

=====  ===================  ===================  ======================
Clock  Sinks                Insertion delay      Skew
=====  ===================  ===================  ======================
clk    3,554                1.53 to 1.74 ns      0.219 ns (slow corner)
pclk   308                  0.96 to 0.98 ns      0.020 ns (slow corner)
=====  ===================  ===================  ======================

The figures are from ``make check-clocks``, with the fill as grounded
metal. The port budgets count from the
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
safe if both ports see the edge together. At the fast corner, with the fill
counted at its worst, the worst hold across the domains is +0.129 ns from
``pclk`` to ``clk`` and +0.436 ns from ``clk`` to ``pclk``
(``make fill-timing``, layout of release 1.3). So ``clk`` may reach the
block at most 0.12 ns after ``pclk``, and ``pclk`` at most 0.43 ns after
``clk``, less the chip's own uncertainty.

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

The block fills its own layers, so that no 800 um window inside the outline
needs the chip's fill. Metal1 to Metal5 carry squares of 1 to 5 um (and
Metal1 bars of 1 by 2.5 um between the rails of a row) at the kit's fill
spacings, TopMetal1 squares of 10 and 5 um 3 um apart, and the band
between the core and the outline Activ squares with GatPoly bars. The row
gaps hold decap cells, 59,995 of them, which add Activ and Metal1 inside the
rows and about 2.0 nF between the supplies. There is nothing on
TopMetal2, which belongs to the chip. All fill lies in the GDS's top cell.

The fill keeps the kit's fill spacing to every shape of its layer, and more
in these places:

====================================  =========================================
Where                                 Kept free of fill
====================================  =========================================
along the outline                     0.42 um on Metal1 to Metal5, 3.0 um on
                                      TopMetal1, 1.5 um on Activ, 1.1 um on
                                      GatPoly
each signal pin                       1 um beyond the pin, on its layer and the
                                      layers above and below
each macro                            Metal1 to Metal4, 1 um beyond it
rows and macros                       Activ and GatPoly, 2 um beyond them
clock nets, and nets on paths with    2 um beside their wires, on the wire's
less than 0.30 ns of setup slack      layer and the layers above and below
====================================  =========================================

``make density`` measures every layer of the final GDS over the outline
and over every 800 um window wholly inside it, on a 10 um grid from either
edge, macros included, and fails when a layer misses a bar. On the layout
of release 1.3 (run 20):

==========  =======  =======================  =======================  ====================
Layer       Outline  Lowest window            Highest window           Kit's rules, global
                                                                       and window
==========  =======  =======================  =======================  ====================
Activ       38.5%    37.3% at (0, 0)          40.2% at (287, 360)      35 to 55%, 25 to 65%
GatPoly     25.4%    23.1% at (0, 0)          27.0% at (610, 360)      at least 15%
Metal1      41.2%    40.2% at (840, 250)      41.5% at (0, 370)        35 to 60%, 25 to 75%
Metal2      35.7%    27.4% at (437, 122)      36.7% at (947, 372)      35 to 60%, 25 to 75%
Metal3      35.8%    27.1% at (490, 130)      36.3% at (947, 0)        35 to 60%, 25 to 75%
Metal4      37.9%    28.3% at (350, 130)      40.1% at (947, 370)      35 to 60%, 25 to 75%
Metal5      46.4%    35.9% at (350, 130)      49.2% at (947, 0)        35 to 60%, 25 to 75%
TopMetal1   30.8%    26.4% at (190, 142)      32.8% at (940, 12)       25 to 70%
TopMetal2   0.0%     0.0%                     0.0%                     the chip's
==========  =======  =======================  =======================  ====================

A window's position is its lower left corner in um from the outline's lower
left corner. The lowest windows of Metal2 to Metal5 lie over the centre
column, where the routing and the clock and critical nets' keep-outs are
densest, and the highest at the east edge. Every layer meets its global
minimum and maximum, and every window meets the kit's window minimum and
maximum, so no window inside the outline needs the chip's fill and the chip
has no shortfall of the block to make up outside it. TopMetal1 has no
window rule and stands at 30.8%. The ECO took out fill on Metal2 and Metal3
within 2 um of its new wires, 514 and 359 squares near the APB registers,
which no lowest window holds.

Sign-off's density rules stay off (``decks.density``), because they also
judge TopMetal2, which the block leaves empty for the chip. The table above
stands in for them, against the same rule values.

Fill at the chip
~~~~~~~~~~~~~~~~

Do not let the chip's fill enter the outline on Activ, GatPoly, Metal1 to
Metal5 or TopMetal1. The GDS carries a nofill shape over the whole outline
on each of those layers (datatype 23), on GatPoly in tiles of 399 um with
1 um gaps because GFil.i allows no larger one, and the kit's generator
honours them when it fills the chip. The chip's shapes may come up to the outline, since
the block's fill keeps each layer's fill spacing from it.

TopMetal2 over the block is the chip's, for its grid and its fill. The
block's TopMetal1 fill keeps 3.0 um from the TopMetal1 pins, so a TopVia2
may land anywhere along a pin. No rule spaces TopMetal2 from TopMetal1
fill. The block routes its signals no higher than Metal5, so TopMetal2
lines and fill above it were not included in the block's timing. Keep the
chip's TopMetal2 fill at the kit's spacing from the chip's own TopMetal2
lines, as anywhere on the die.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

The fill floats, and the extractor that the flow and sign-off use does not
see fill objects. The flow therefore extracts the final layout twice: as
sign-off does, which gives every net the least capacitance that the fill can
leave it, and with the fill as grounded metal, which gives it the most. The
flow times each mode and corner with the first for early paths and the
second for late ones (``make fill-timing``), so the fill is counted at its
worst on both sides of every check. Sign-off's timing is that of the layout
without the fill, and runs 19 and 20 record both.

Spare cells and metal-only ECOs
-------------------------------

The base layers carry 49 clusters of spare cells, so that a change of
function after the masks are made costs metal and vias only. Each cluster
holds the same 18 cells, with five tie-low cells and one tie-high cell of
its own. Every spare gate input is tied low, outputs are open, and the spare
flop of each cluster is a scan flop in a chain, with D tied low and its reset
tied high. Release 1.3 used 19 spares for its own ECO (see below):

===================  ========  ========  ======  ====================================
Cell                 Per       Total     Used    Left after release 1.3
                     cluster
===================  ========  ========  ======  ====================================
``sg13g2_inv_1``     2         98        1       97
``sg13g2_buf_2``     1         49        0       49
``sg13g2_nand2_1``   2         98        0       98
``sg13g2_nor2_1``    2         98        2       96
``sg13g2_and2_1``    1         49        0       49
``sg13g2_or2_1``     3         147       8       139
``sg13g2_a21oi_1``   1         49        0       49
``sg13g2_o21ai_1``   1         49        0       49
``sg13g2_mux2_1``    2         98        5       93
``sg13g2_xor2_1``    1         49        3       46
``sg13g2_xnor2_1``   1         49        0       49
``sg13g2_sdfrbp_1``  1         49        0       49
tie cells            6         294       (tie nets rewired, no tie cell used up)
===================  ========  ========  ======  ====================================

The 882 spare cells are 3.0% of the 29,016 synthesized cells. 45 spare flops
are on ``clk`` and the 4 near the APB registers on ``pclk``. The clusters
stand near these points, in um, with cluster numbers counting from the
south-west (``spare_c00`` to ``spare_c48``):

=============  ================================================================
Row of points  Clusters (x of each)
=============  ================================================================
y = 11         c00 to c02 at 620, 870, 1120 (south edge band, centre column)
y = 171        c03 to c09 at 120, 370, 620, 870, 1120, 1370, 1620 (channels)
y = 331        c10 to c12 at 620, 870, 1120 (centre column)
y = 491        c13 to c19 at 120 to 1620 (channels)
y = 651        c20 to c26 at 120 to 1620 (first rows above the macros)
y = 811        c27 to c33 at 120 to 1620 (north band)
y = 971        c34 to c40 at 120 to 1620 (north band)
y = 1131       c41 to c47 at 120 to 1620 (north edge band)
APB registers  c48 at (187, 818)
=============  ================================================================

No point of a row lies more than 149 um from a cluster. Within 200 um of the
median cell of each unit lie at least 17 free spare gates and one spare
flop (the SRAM wrappers beside the macros), and 85 gates and 5 flops for
the APB registers. ``make spare-report`` prints these figures, the clusters
and the use of every spare for the base, and ``make eco-spares`` for the ECO
layout.

The ECO of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

ERROR_COUNT was made to saturate by 19 spares of clusters c48, c27 and c34,
no more than 162 um from the cells that each serves: an inverter and two
NOR2 flag an addition that passes 0xFFFF, and eight OR2, five MUX2 and three
XOR2 force the 16 bits of the total to one. Bits 4 and 5 are forced at the
B1 input of their OAI21 drivers, since their data nets run on Metal4. 52
nets were routed again on Metal2 and Metal3, 19 of them new (sign-off's
frozen check reports 53 nets rerouted). Compared with the base's GDS
layer by layer, the ECO changes the Via1, Metal2, Via2 and Metal3 masks and
holds every other mask, Metal1 included (each new Via1 lands inside a cell
pin, so the Metal1 mask does not change, though sign-off's frozen check
counts each new via as a Metal1 change and is set to hold Via3 and up).

Making the next metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Write the change as a patch of ``rtl``, ``tb`` and ``model`` in ``eco/``,
   and name it in ``ECO_NAME``. ``make eco-function`` runs the bench, its
   coverage and mutants on the patched copy.
2. Run ``make eco-cone``. It compares the base's routed netlist with the
   patched RTL's netlist register by register, and lists the registers whose
   next state differs (``ECO_CHANGED`` gives the pattern that they must
   match). Those registers' data cones are what the gate patch must change.
3. Write the gate patch ``eco/NAME.tcl`` with the stage's commands:
   ``eco_instance`` and ``eco_net_of`` find base cells and nets,
   ``eco_gate`` takes the nearest free spare of the kinds it names and wires
   its inputs, ``@high`` and ``@low`` standing for the cluster's tie nets,
   ``eco_connect`` moves a pin to another net, and ``eco_held`` tells
   whether a net runs above Metal3, in which case the patch must make its
   change elsewhere. Take the spares' counts from the table above, less the
   ones used.
4. Run ``make eco``. It builds the base, checks its final DEF against
   ``eco/base_layout.sha256``, maps and routes the patch, and writes the ECO
   layout and its views in ``build/eco/flow``. Then run ``make eco-masks``
   for the masks that the ECO changes, ``make eco-equivalence``, and
   ``make signoff``, which signs off the ECO against the base with its
   ``[frozen]`` table.
5. A later ECO joins its changes to this one's source patch and gate
   patch, so that make rebuilds both on the same base.
