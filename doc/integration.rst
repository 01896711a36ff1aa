Integration notes
=================

STERNA-CSC is delivered to chip integration as one hard block,
``sterna_csc``, of 1,746.72 by 1,171.80 um, with its supply pins on
TopMetal1 and its signal pins on Metal3 and Metal4. It comes in two speed
grades with the same function, ports, pin order, outline, macros and
latency, so either takes the same place on the chip: the 133 MHz grade of
release 1.3 and the 150 MHz grade of release 1.4 (see The 150 MHz grade).
The compact derivative of releases 1.5 and 1.6 runs at 133 MHz on a die of
1,581.60 by 1,062.18 um, with the same pins in the same order on the same
edges (see The compact derivative), and its low-power revision of release
1.8 takes its place with a quarter less power (see The low-power revision).
This page tells you how to place the block, supply it, clock it, time it and
test it in the chip. Figures name the run that measured them. Run 20 is the
sign-off of the 133 MHz layout of release 1.3, the metal-only ECO on the
base of run 19, run 25 that of the 150 MHz layout and run 35 that of the
compact derivative of release 1.6, recorded in the runs folder. Figures that name a make target or the flow's reports were measured
on the layout of the grade they name, or of release 1.3 where none is named.

Views
-----

``make eco`` builds every view of release 1.3 from a clean checkout: the
base, then the ECO on it. The base takes about 15 minutes with its fill, and
the ECO about 4. ``make GRADE=f150 gds views`` builds the 150 MHz grade's,
in about 20 minutes, into ``build/f150/flow/views`` and
``build/f150/flow/final``, under the same file names, and ``make
GRADE=compact gds views`` the compact derivative's into ``build/compact``.

All files lie in ``build/eco/flow/views`` but the GDS, which is
``build/eco/flow/final/sterna_csc.gds``. The base's own views, in
``build/flow``, are those of the function of release 1.2.

+----------------------------------+----------------------------------------------+
| File                             | Content                                      |
+==================================+==============================================+
| ``sterna_csc.gds``               | layout with the cells, macros and fill       |
+----------------------------------+----------------------------------------------+
| ``sterna_csc.lef``               | abstract with pins, obstructions and the     |
|                                  | TopMetal1 supply pins                        |
+----------------------------------+----------------------------------------------+
| ``sterna_csc.v``                 | routed netlist, without filler cells         |
+----------------------------------+----------------------------------------------+
| ``sterna_csc_slow.spef``         | parasitics at maximum RC (slow corner),      |
|                                  | with the fill as grounded metal              |
+----------------------------------+----------------------------------------------+
| ``sterna_csc_fast.spef``         | parasitics at minimum RC (fast corner),      |
|                                  | with the fill as grounded metal              |
+----------------------------------+----------------------------------------------+
| ``sterna_csc_slow_nofill.spef``, | the same without the fill                    |
| ``sterna_csc_fast_nofill.spef``  |                                              |
+----------------------------------+----------------------------------------------+
| ``sterna_csc_slow.lib``,         | late timing models of ``func``, slow and     |
| ``sterna_csc_fast.lib``          | fast corner, with the fill as grounded metal |
+----------------------------------+----------------------------------------------+
| ``sterna_csc_slow_nofill.lib``,  | early timing models of ``func``, without     |
| ``sterna_csc_fast_nofill.lib``   | the fill                                     |
+----------------------------------+----------------------------------------------+
| ``sterna_csc_shift_*.lib``       | the same four models of ``shift``            |
+----------------------------------+----------------------------------------------+
| ``func.sdc``, ``shift.sdc``      | the block's constraints of each mode, as     |
|                                  | timed, without port drivers                  |
+----------------------------------+----------------------------------------------+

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

The 150 MHz grade
-----------------

The 150 MHz grade runs ``clk`` at 6.666 ns. Its RTL is the mainline's, with
the function of release 1.3, and its layout keeps the outline, pins, pin
order, macro columns and power grid of the 133 MHz grade. Everything else
in these notes holds for both grades unless a figure names one of them.

=====================================================  ======================  ======================
Figure                                                 133 MHz (release 1.3)   150 MHz (release 1.4)
=====================================================  ======================  ======================
``clk`` in function                                    7.5 ns                  6.666 ns
views                                                  ``build/eco/flow``      ``build/f150/flow``
result latency                                         28 cycles               28 cycles
``clk`` insertion delay, slow corner                   1.47 to 1.65 ns         1.38 to 1.66 ns
``clk`` skew, all sinks / port registers, slow corner  0.181 / 0.108 ns        0.278 / 0.203 ns
macro ``A_CLK`` arrival, slow corner                   1.46 to 1.54 ns         1.38 to 1.40 ns
capture register after its macro                       +0.07 to +0.14 ns       +0.09 to +0.21 ns
read path slack, slow, with the fill                   +1.35 to +1.45 ns       +0.55 to +0.64 ns
hold into the macros, fast, with fill                  at least +0.082 ns      at least +0.071 ns
paths from ``mbist_en`` to the ready outputs           one cycle               two cycles
reset and crossing bound                               7.5 ns                  6.666 ns
=====================================================  ======================  ======================

The clock figures are from ``make check-clocks`` and the macro figures from
``make sram-paths``, both with the fill as grounded metal, on each grade's
final layout (the 133 MHz grade's rebuilt byte for byte from release 1.3).
The capture registers at the macros' read data pins hang behind the
wrappers' capture clock gates, so they are clocked later than their macro,
which the read path gains; no useful skew was added in either grade, and
the select stage after the capture registers keeps at least +2.46 ns at
150 MHz.

The grade's worst register path is +0.267 ns of setup at the slow corner
(+0.221 ns with the fill at its worst), and its worst hold +0.060 ns at the
fast corner (+0.064 ns with the fill bound, run 25 and ``make
fill-timing``). Its timing models were checked like the 133 MHz grade's
(``make view-accuracy``): no port is optimistic by more than 0.020 ns, the
largest difference at a port with a budget is 0.045 ns pessimistic (hold at
``req_valid``, slow corner), and ``presetn`` is 13.3 ns pessimistic because
its arc is written from the 6.666 ns bound against the 20 ns ``pclk``.
``make view-load`` loaded all eight sets. The reset arcs in function, from
a 0 to a 2.5 ns transition, are 0.93 to 1.56 ns (slow) and 0.37 to 0.75 ns
(fast) for ``rst_n`` and 13.64 to 14.14 ns and 13.46 to 13.72 ns for
``presetn``.

Two paths of mbist_en
~~~~~~~~~~~~~~~~~~~~~

The block refuses beats and requests while ``mbist_en`` is high, and the
refusal is combinational from the port (STERNA-CSC interface, SRAM test
access). At 6.666 ns that path from the south edge to the north edge cannot
fit between the 3.0 ns and 3.4 ns budgets, so the grade gives the paths from
``mbist_en`` to ``patch_ready`` and ``req_ready`` two cycles. The block's
timing model carries them as one-cycle arcs. At the chip:

- Give the same paths two cycles, through the block's instance (here
  ``u_csc``)::

      set ready [get_pins {u_csc/patch_ready u_csc/req_ready}]
      set_multicycle_path -setup 2 -through [get_pins u_csc/mbist_en] -through $ready
      set_multicycle_path -hold 1 -through [get_pins u_csc/mbist_en] -through $ready

- Raise ``mbist_en`` only while the DMA offers no beat and the compositor no
  request at the next edge, and let neither of them load ``patch_ready`` or
  ``req_ready`` into a register at that edge. The ready outputs may show the
  rise one edge late. A fall changes neither at the next edge, where the
  block's own registers hold both low.

Power at 150 MHz
~~~~~~~~~~~~~~~~

Measured as for the 133 MHz grade (``make check-power``), with the bench at
6.666 ns on the grade's final layout:

===================================  ========  ========  =========================
Load                                 Cells     Macros    Activity
===================================  ========  ========  =========================
Full load                            32.28 mW  14.81 mW  back-to-back tiles
Partial load, 43.2% of full          13.95 mW  2.05 mW   requests at 35% duty
Idle, 10.1% of full                  3.27 mW   0.00 mW   clocks running, no traffic
===================================  ========  ========  =========================

The spare flops of this grade sit behind clock gates of their own and take
no clock in function mode (0.000 mW in idle, against 0.134 mW for the 49
ungated ones of release 1.3). Their gates draw 0.077 mW in every run and the
ungated tree that reaches them and the design's gates 2.51 mW
(``make power-groups``). Of the design's flops, 95.3% are behind clock
gates, and 95.4% with the spare flops counted.

Spare cells of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the cluster of release 1.3 (below), with three changes:

- Each spare flop sits behind its own ``sg13g2_slgcp_1``
  (``spare_cNN_slgcp_0``), with GATE on ``scan_en`` and SCE tied low by the
  cluster's tie cell, so it shifts in scan and takes no clock in function
  mode. The spare flops end each scan chain of their clock.
- No cluster stands within 60 um of a macro channel, so the channels' read
  and write buses and their mouths stay clear: 37 clusters, with 666 spare
  cells (2.2% of the 29,882 synthesized cells), 37 clock gates and 222 tie
  cells. The wrappers of banks 0, 2, 4 and 6 lie 265 to 291 um from the
  nearest cluster, those of banks 1, 3, 5 and 7 136 to 197 um. No point of a
  row outside the channels lies more than 177 um from a cluster, and none in
  a channel more than 529 um.
- Metal2 was held free over every open spare pin while the base was routed,
  and ``make spare-reach`` reached every pin of every spare with a trial wire
  on Metal2 and Metal3, every other net frozen: 2,553 pins, all reachable.
- A patch that uses a spare flop takes its gate's GATE off ``scan_en``.
  At 10 of the 37 gates the leaf of ``scan_en`` reaches GATE through a via
  stack from above Metal3 or runs on across the pin, and the ECO stage's
  cut leaves Metal2 of the leaf on or beside the pin, or a piece under the
  minimum area: ``spare_c01``, ``c03``, ``c11``, ``c12``, ``c19``, ``c20``,
  ``c25``, ``c26``, ``c27`` and ``c28``. Their flops cannot take a patch;
  use the flop of another cluster. ``make GRADE=f150 spare-reach`` tries
  every gate and passes only with exactly these ten unreachable.

=====================  ========  ========  ==========================
Cell                   Per       Total     Reachable by a trial wire
                       cluster
=====================  ========  ========  ==========================
``sg13g2_inv_1``       2         74        74
``sg13g2_buf_2``       1         37        37
``sg13g2_nand2_1``     2         74        74
``sg13g2_nor2_1``      2         74        74
``sg13g2_and2_1``      1         37        37
``sg13g2_or2_1``       3         111       111
``sg13g2_a21oi_1``     1         37        37
``sg13g2_o21ai_1``     1         37        37
``sg13g2_mux2_1``      2         74        74
``sg13g2_xor2_1``      1         37        37
``sg13g2_xnor2_1``     1         37        37
``sg13g2_sdfrbp_1``    1         37        37
``sg13g2_slgcp_1``     1         37        37 (the spare flop's gate)
tie cells              6         222       222
=====================  ========  ========  ==========================

A patch on this grade is made as in Making the next metal-only ECO below,
with these differences. The compact derivative has the same spares, and
each point was tried there with a whole sign-off on a scratch layout that
moves one register bit onto a gated spare flop (run 30, ``trial.mk``).

- A patch that uses a spare flop moves the flop's RESET_B from the cluster's
  tie-high net (``spare_cNN_high_0``) to the reset net of the register that
  it replaces, or to the net before that net's buffer where the net already
  drives eight loads (the cells' limit, which sign-off's electrical check
  holds). It moves its gate's GATE from ``scan_en`` to that tie-high net, so
  that the flop takes the clock in both modes. Sign-off's timer then clocks
  it in function mode and times its data, reset and scan inputs. A gate
  whose GATE stays on ``scan_en`` leaves the flop unclocked to that timer in
  function mode, even with SCE tied high.
- The net on GATE is a leaf of the ``scan_en`` tree, and at most clusters it
  runs above Metal3 (25 of 37 in the 150 MHz layout, 38 of 41 in the
  compact one). The ECO stage takes an input pin off such a net without
  routing the net again: it cuts the Via1 on the pin and the wires that then
  lead nowhere, up to Metal3, keeps every other wire of the net, and prints
  ``eco: PIN taken off NET, N of its shapes cut``. A patch may not add a pin
  to a held net.
- The spare flop's Q drives the next spare flop of its chain or the chain's
  output gate, and that net runs above Metal3 at almost every cluster (33 of
  37 in the 150 MHz layout, 38 of 41 in the compact one). Take the
  register's value from Q_N, which is open, through a spare inverter, and
  leave Q on the chain.
- Move every functional load of the old flop to the new net, and leave its
  scan data load (SCD of the next flop in its chain), so that the chain stays
  whole. The old flop then holds a copy that only the chain reads, and the
  chains keep their lengths.
- The equivalence checker pairs registers through the names of the
  synthesis stages, and with a register moved it ends without an answer
  (exit 2, "no relation between the registers was found"). The patch writes
  each moved register and its spare flop to ``11_eco_route.moved``, and
  ``EQUIVALENCE_MOVED`` gives that file to ``make equivalence-netlist``,
  which names the spare flop as the register and leaves the old flop out of
  the netlist that it proves.
- The ECO targets of ``eco.mk`` are set up for the 133 MHz base
  (``build/flow``, ``eco/base_layout.sha256``). ``make trial-layout`` runs the
  same stage on the final DEF of the compact derivative, or of this grade
  with ``TRIAL_BASE=f150``, without a checksum of the base (``ECO_BASE_SUM``
  empty). A patch that is to be released needs the checksum of its base and
  targets of its own.

The compact derivative
----------------------

The compact derivative runs ``clk`` at 7.5 ns with the mainline function,
the ports, pin order, edges, macros and latency of both grades, on a
smaller outline: 1,581.60 by 1,062.18 um (1,679,944 um2, 17.9% less die
than the grades' 1,746.72 by 1,171.80 um). It takes a slot of its own on
the chip, with its pins in the same order on the same edges at other
places. Everything else in these notes holds for it unless a figure names
a grade; its figures are from run 35, on the layout of release 1.6.

Release 1.6 changes nothing that the chip sees at the pins: the outline,
every pin's name, layer, shape, place and order, and the macros' places and
orientations are those of release 1.5, the LEF's pins and outline equal, and
the timing models have the same ports. The LEF's antenna figures of the
pins change with the routing inside, so run the chip's antenna check again.
The timing and power figures below change a little, and the block now
meets the kit's global density by itself.

=====================================================  ======================  ======================
Figure                                                 133 MHz (release 1.3)   compact (release 1.6)
=====================================================  ======================  ======================
die                                                    1,746.72 x 1,171.80 um  1,581.60 x 1,062.18 um
``clk`` in function                                    7.5 ns                  7.5 ns
views                                                  ``build/eco/flow``      ``build/compact/flow``
result latency                                         28 cycles               28 cycles
``clk`` insertion delay, slow corner                   1.47 to 1.65 ns         1.32 to 1.60 ns
``clk`` skew, all sinks / port registers, slow corner  0.181 / 0.108 ns        0.279 / 0.122 ns
macro ``A_CLK`` arrival, slow corner                   1.46 to 1.54 ns         1.32 to 1.53 ns
capture register after its macro                       +0.07 to +0.14 ns       +0.00 to +0.18 ns
read path slack, slow, with the fill                   +1.35 to +1.45 ns       +1.32 to +1.47 ns
hold into the macros, fast, with fill                  at least +0.082 ns      at least +0.068 ns
reset and crossing bound                               7.5 ns                  7.5 ns
=====================================================  ======================  ======================

Pins keep their edges and order. The die's corners are the origin and
(1,581.60, 1,062.18) um. The north edge carries 162 pins from x = 30.1 to
1,551.5 um, the patch port over the west half, ``clk`` and ``rst_n`` in the
middle, and the request and result ports over the east half. The west
edge carries the 83 APB pins from y = 692.3 to 1,030.8 um, above the west
macro column, and the south edge the 129 scan and SRAM test pins from x =
626.6 to 955.0 um, between the columns. ``make GRADE=compact views``
writes the pin places into the LEF. The supply pins are 21 TopMetal1 straps
of each supply, 2.2 um wide every 75.6 um, from x = 14.80 um (VSS) and
52.60 um (VDD).

The worst register path is +0.169 ns of setup at the slow corner (+0.155
ns in the flow with the fill at its worst), the port to port path from
``mbist_en`` to ``req_ready`` +0.296 ns, one cycle as in the 133 MHz grade,
and the worst hold +0.068 ns at the fast corner (+0.063 ns with the fill
bound). The timing models pass ``make view-accuracy`` (no port optimistic
by more than 0.020 ns, ``presetn`` 12.5 ns pessimistic) and ``make
view-load``.

Power, measured as for the 133 MHz grade at 7.5 ns (``make check-power``):

===================================  ========  ========  =========================
Load                                 Cells     Macros    Activity
===================================  ========  ========  =========================
Full load                            28.28 mW  13.16 mW  back-to-back tiles
Partial load, 43.0% of full          12.16 mW  1.82 mW   requests at 35% duty
Idle, 9.9% of full                   2.81 mW   0.00 mW   clocks running, no traffic
===================================  ========  ========  =========================

Sign-off reads 45.47 mW in all at full load, against 46.0 mW for the 133
MHz grade. The static IR drop is 0.128% on VDD and 0.069% on VSS, fed at
every TopMetal1 pin, so the chip's grid above the smaller core carries the
same current as for either grade.

Release 1.6 uses about 1 mW more in the cells at full load than release
1.5 (27.26 mW), mostly in the tie cells that now stand one beside each
tied pin and in the clock tree. Every ratio stays within its bar.

The block meets the kit's density rules by itself on every layer, globally
and in every 800 um window (``make GRADE=compact density``, run 35):

==========  ==============  ==============  ==============
Layer       Outline         Lowest window   Release 1.5
==========  ==============  ==============  ==============
Metal1      40.3%           39.4%           40.6%
Metal2      37.5%           33.6%           30.2%
Metal3      38.1%           33.2%           31.6%
Metal4      42.0%           35.0%           35.5%
Metal5      44.8%           36.2%           44.1%
TopMetal1   29.1%           26.7%           30.0%
==========  ==============  ==============  ==============

With release 1.5 the chip had to carry about 4.8 points of Metal2 and 3.4
of Metal3 over the block's 1.68 mm2 in its own area, since the block's
nofill markers keep the chip's fill out of its outline. With release 1.6
it carries nothing for the block.

Spare cells of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the spares of the 150 MHz grade: the same cluster,
each spare flop behind its own clock gate, no cluster cell within 60 um of
a macro channel, and Metal2 held free over every open spare pin while the
base was routed. The clusters stand on a grid of 170 by 140 um from (18.6,
17) um: two in the centre column on each row of the grid, beside the
channels' mouths, ten on each row over the north band, and one more at the
APB registers, 41 in all.

=====================  ========  ========  ==========================
Cell                   Per       Total     Reachable by a trial wire
                       cluster
=====================  ========  ========  ==========================
spare gates            17        697       697
``sg13g2_sdfrbp_1``    1         41        41
``sg13g2_slgcp_1``     1         41        41, and 41 with GATE taken
                                           off ``scan_en`` and tied high
tie cells              6         246       246
=====================  ========  ========  ==========================

The 738 spare cells are 2.5% of the 29,142 synthesized cells. ``make
GRADE=compact spare-reach`` reached all 2,829 pins, and moved each spare
clock gate's GATE off ``scan_en`` to its cluster's tie-high net as a patch
does: all 41 reached. The leaves of ``scan_en`` into those gates run on
Metal2 and Metal3 alone, so a patch routes the leaf again and cuts nothing.
In release 1.5, whose leaves ran above Metal3 at 38 of 41 gates, the same
check fails at 12 gates, ``spare_c12`` among them. No point of a row
outside the channels lies more than 122 um from a cluster. The SRAM
wrappers stand in the channels, where no cluster may stand, and their
median cells lie farther from a cluster:

=========  =================  ================  ==========
Wrapper    Median cell (um)   Nearest cluster   Distance
=========  =================  ================  ==========
u_sram_0   (342, 146)         c02               358 um
u_sram_4   (348, 208)         c02               356 um
u_sram_2   (1218, 146)        c03               349 um
u_sram_6   (1220, 206)        c03               355 um
u_sram_1   (331, 474)         c12               244 um
u_sram_5   (340, 539)         c12               179 um
u_sram_3   (1212, 471)        c17               246 um
u_sram_7   (1216, 539)        c17               178 um
=========  =================  ================  ==========

The lower channels' wrappers have macros above and below them, so their
nearest place outside the 60 um keep-out is the centre column beyond the
mouth, and the upper ones reach the first rows above the columns. A patch
in a wrapper therefore runs up to about 400 um of Metal2 and Metal3,
through a mouth that carries 191 to 244 nets (``make mouth-nets``, run 35).
The lower west mouth leaves one track of Metal3 fewer than the global
route's share for it (111 of 110). The keep-out is kept,
since a cluster in a channel stands on its read and write buses, as the
release 1.3 review found.

Metal-only patches on the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A patch on the derivative is made as on the 150 MHz grade (Spare cells of
the 150 MHz grade), except that any cluster's gated spare flop may take it.
Run 30 tried one on a scratch copy of the release 1.5 layout: bit 2 of the
APB start-up count moved onto the flop of ``spare_c40``, 119 um from the
old flop, with an inverter and an XNOR2 of that cluster and a NAND2 of
``spare_c12``. The nearest cluster, ``spare_c12``, was left out, since no
new wire could reach its gate's GATE pin, and the flop's reset came from the
net before the old flop's reset buffer, which already drove eight loads.
The patched layout signed off against the base with its ``[frozen]`` table
(``make trial-signoff``): nothing changed from Via3 up, no cell was added or
moved, and the timing, power and scan chains were those of the base.

On release 1.6 the same patch (``make trial-layout``) took the flop of
``spare_c40``, then 101.5 um from the old flop, routed its gate's GATE leaf
again on Metal2 and Metal3 without a cut, and routed with no violation and
no antenna violation. Its netlist passed ``make trial-equivalence``,
``make trial-scan`` and ``make trial-bench`` (twelve runs); its sign-off
against the base was not run again on this release.

The low-power revision
----------------------

The low-power revision of release 1.8 is a drop-in for the compact
derivative: the same outline, every pin's name, layer, shape, place and
order, the same macros in the same places, the same port budgets and timing
model ports, and the same function and 28-cycle latency at 7.5 ns. ``make
lef-pins`` holds its abstract's outline and pins to the compact
derivative's. It differs inside, in the SRAM wrappers, which serve a read
that repeats a macro's last address from the capture register (see the
specification, Read reuse), so the macros are read about a quarter as
often. Build it with ``make GRADE=lowpower gds views`` into
``build/lowpower``; the view files have the names of the table in Views.
Its figures are from run 42.

===================================  ======================  ======================
Figure                               compact (release 1.6)   low-power (release 1.8)
===================================  ======================  ======================
views                                ``build/compact/flow``  ``build/lowpower/flow``
``clk`` mean arrival, skew, slow     1.37 ns, 0.203 ns         1.55 ns, 0.170 ns
worst setup, slow corner             +0.204 ns               +0.224 ns
worst hold, fast corner              +0.070 ns               +0.090 ns
with the fill at its worst           +0.173, +0.068 ns       +0.207, +0.083 ns
read path slack, slow, with fill     +1.32 to +1.47 ns       +1.32 to +1.41 ns
full-load power, sign-off            46.39 mW                34.79 mW
full load, power check, cells        28.28 mW                27.42 mW
35 % request duty, idle              43.0 %, 9.9 %           43.5 %, 10.7 %
static IR drop, VDD                  0.113 %                 0.117 %
===================================  ======================  ======================

The macro figures in the power are estimates from the kit's typical-corner
macro model. Counted access by access at that model's energies, the macros
draw about 11.4 mW at full load in the revision against about 24.9 mW in
the compact derivative, so budget the chip's supply and heat from the
access counts, not from the sign-off figure. The power at 35 % duty and
idle stays within the same bars as before. The timing models pass ``make
view-accuracy`` and ``make view-load``. The reset after scan test (Scan)
also clears each wrapper's mark of its capture register, which a shift
loads like every other flop.

The SECDED derivative
---------------------

The SECDED derivative of release 1.9 has the 133 MHz grade's ports, pin
edges and order, port budgets, function and 28-cycle latency. Its line
store holds a (55,48) code in 256x64 macros, so a single-bit error in a
cell that a pixel reads is corrected and a double-bit error returns the
pixel as zeros and is counted (specification, SECDED derivative). It adds
the registers at 0x080 to 0x094 (interface, Error correction). Build it
with ``make GRADE=ecc gds views`` into ``build/ecc``. The view files have
the names of the table in Views and lie in ``build/ecc/flow/views`` and
``build/ecc/flow/final``. Its figures are from run 50, the sign-off of its layout, and the own
checks run on the same layout.

Outline and pins
~~~~~~~~~~~~~~~~

The derivative takes a slot of its own on the chip. Its pins keep the 133
MHz grade's names, layers, shapes, edges and order, at other places along
the longer edges. ``make GRADE=ecc abstract-check`` holds the abstract to
the final layout, to the outline of the settings and to the edges, order
and layers of release 1.3's abstract.

=====================================  ========================  ========================
Figure                                 133 MHz (release 1.3)     SECDED (release 1.9)
=====================================  ========================  ========================
die                                    1,746.72 x 1,171.80 um    1,938.24 x 1,300.32 um
core                                   1,726.56 x 1,149.12 um    1,918.08 x 1,277.64 um
macros                                 eight 256x48              eight 256x64
north edge, 162 pins                   x = 30.1 to 1,716.6 um    x = 30.1 to 1,908.2 um
south edge, 129 pins                   x = 626.6 to 1,120.2 um   x = 814.6 to 1,123.7 um
west edge, 83 pins                     y = 669.6 to 1,140.5 um   y = 745.2 to 1,269.0 um
TopMetal1 supply straps, VSS and VDD   23 and 23                 26 and 25
views                                  ``build/eco/flow``        ``build/ecc/flow``
=====================================  ========================  ========================

The supply straps are 2.2 um wide, every 75.6 um for each net, the first
VSS strap centred at x = 23.68 um and the first VDD strap at 61.48 um, from
y = 11.12 um to 1,289.2 um. Join them from TopMetal2 as in Supplies.

Timing and power
~~~~~~~~~~~~~~~~

=====================================================  ========================  =========================
Figure                                                 133 MHz (release 1.3)     SECDED (release 1.9)
=====================================================  ========================  =========================
worst setup, slow corner                               +0.147 ns                 +0.170 ns (port to port),
                                                                                 +0.296 ns (registers)
worst hold, fast corner                                +0.083 ns                 +0.077 ns
with the fill at its worst                             +0.101, +0.081 ns         +0.165, +0.070 ns
``clk`` insertion delay, slow corner                   1.47 to 1.65 ns           1.52 to 1.73 ns
``clk`` skew, all sinks / port registers, slow corner  0.181 / 0.108 ns          0.206 / 0.127 ns
``pclk`` insertion delay, slow                         0.86 to 0.91 ns           0.92 to 0.97 ns
read path slack, slow, with the fill                   +1.35 to +1.45 ns         +1.40 to +1.54 ns
hold into the macros, fast, with fill                  at least +0.082 ns        at least +0.073 ns
full-load power, sign-off                              45.95 mW                  52.30 mW
full load, power check, cells                          27.64 mW                  29.77 mW
35 % request duty, idle                                44.0 %, 11.5 %            43.9 %, 11.7 %
flops behind clock gates                               95.3 %                    94.6 % (4,191 of 4,428)
static IR drop, VDD                                    0.087 %                   0.082 %
=====================================================  ========================  =========================

The macros draw about 17.3 mW of the full load at the typical corner
(``make GRADE=ecc power-groups``), an estimate from the kit's typical-corner
macro model with the duties of its enables taken as independent, against
13.16 mW for the 256x48 macros. Budget the chip's supply and heat with
that margin. The standard cells draw 2.13 mW more than in the 133 MHz
grade at full load (power check). The timing models pass ``make view-accuracy`` (no port optimistic by more than
0.020 ns, ``presetn`` 12.5 ns pessimistic) and ``make view-load``.

Registers
~~~~~~~~~

The group sits on the APB port beside the mainline's registers, and every
field resets to 0 with ``presetn``. Fields are given in the interface
description (Error correction).

=======  ===============  =======  ==============================================
Offset   Register         Access   Use at the chip
=======  ===============  =======  ==============================================
0x080    ECC_CTRL         RW       SRAM test plane, written while mbist_en is low
0x084    ECC_STATUS       R, W1C   sticky CORRECTED and UNCORRECTABLE, for an
                                   interrupt or a poll
0x088    ECC_CORRECTED    R        pixels corrected, saturating at 0xFFFF
0x08C    ECC_UNCORRECTED  R        pixels returned as zeros, saturating
0x090    ECC_FIRST        R        macro, address and syndrome of the first
                                   uncorrectable word, with VALID
0x094    ECC_INJECT       RW       error injection for the field self-test
=======  ===============  =======  ==============================================

A word that reads uncorrectable again at the same macro and address after
a new patch was written there points at a bit cell, not at a passing upset.
Software can log ECC_FIRST, clear UNCORRECTABLE and watch for it again.

Resets and scan
~~~~~~~~~~~~~~~

==================================  ===================================  ===================================
State                               ``rst_n`` alone                      ``presetn`` alone
==================================  ===================================  ===================================
ECC_CTRL, ECC_INJECT                kept                                 cleared (PLANE 0, ARM 0)
writer's copy of ARM and positions  cleared, and the next descriptor     kept for the patch in progress
                                    takes ECC_INJECT again
ECC totals, ECC_STATUS              kept                                 cleared
ECC_FIRST                           kept                                 cleared
core's first-error capture          cleared                              cleared through its handshake
==================================  ===================================  ===================================

Everything else follows the mainline (Clocks, resets and modes). Scan test
leaves ECC_INJECT with whatever the chains shifted in, and ``rst_n`` does
not clear it, so after scan test give ``presetn`` as well as ``rst_n``,
both with scan_mode low, before functional use. Otherwise ARM may stay set
and every patch would be written with injected errors.

Path from mbist_en to req_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block refuses requests while ``mbist_en`` is high, and ``req_ready``
follows ``mbist_en`` through logic alone, from the south edge to the north
edge, as in every grade. The path is timed in one ``clk`` cycle between
the port budgets: ``mbist_en`` may arrive up to 3.0 ns after the mean
clock arrival at the block's registers, and the compositor takes 3.4 ns of
the next cycle for ``req_ready``. Of the 7.5 ns, 0.225 ns of clock
uncertainty and the two budgets leave 0.875 ns inside the block, where the
path takes 0.705 ns at the slow corner. So at the chip:

- Let ``mbist_en`` settle no later than 3.0 ns after the block's mean
  ``clk`` arrival, counting the chip's clock arrival at the test
  controller's register and the wire to the south edge. A controller far
  from the block needs a register on ``clk`` near that edge.
- Raise and lower ``mbist_en`` only while the block is idle (SRAM test
  port).

Memory test in two planes
~~~~~~~~~~~~~~~~~~~~~~~~~

The test port stays 48 bits wide, and ECC_CTRL.PLANE selects which 48 of
the 64 bits of each word it reaches. A controller that writes a 48-bit
background and compares 48 bits runs its test twice:

1. With mbist_en low, write ECC_CTRL = 0 (plane 0, bits 47:0 with their
   check bits).
2. Raise mbist_en and run the test on every macro. Check bits follow the
   data, so every write leaves a word that decodes clean.
3. Lower mbist_en, write ECC_CTRL = 1 (plane 1, bits 63:16).
4. Raise mbist_en and run the test again. Bits 15:0 keep what the first
   pass left, and the check bits and bits 63:55 take the background.
5. Lower mbist_en and write ECC_CTRL = 0.

The two passes reach every bit cell. Test reads are never corrected, so a
stuck bit anywhere in the 64 shows as a miscompare. The second pass leaves
check bits unrelated to the data, which does not matter, because both
buffers are empty when mbist_en falls and every patch is written again.
Write ECC_CTRL only while mbist_en is low, since the block reads it through
a synchronizer.

Field self-test by injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip can show in the field that both paths of the code work, through
the ports and registers alone:

1. Write ECC_STATUS = 3 to clear the sticky bits and ECC_FIRST, and read
   ECC_CORRECTED and ECC_UNCORRECTED.
2. Write ECC_INJECT with POS0 = POS1 = p (one bit, p below 55) and ARM = 1,
   then send a patch and request its tile. Every pixel inside the patch
   returns the result of the clean patch, ECC_CORRECTED rises by their
   number, and ECC_STATUS.CORRECTED is set.
3. Write ECC_INJECT with ARM = 0 and the same positions, then with POS0
   and POS1 two different bits below 55 and ARM = 1, and send the next
   patch. Every pixel inside it returns zeros, ECC_UNCORRECTED rises by
   their number, and ECC_FIRST shows the first neighbour with VALID set.
4. Write ECC_INJECT with ARM = 0 and the same positions, and write
   ECC_STATUS = 3.

The writer takes ARM at each descriptor, so a patch is armed wholly or
not at all, and ARM survives ``rst_n``. Give the write of ARM three ``clk``
cycles or more before the descriptor that must take it. Keep ARM low in
normal imaging, since every word of an armed patch carries the injected
error.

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
1.3 at 7.5 ns; the 150 MHz grade's figures stand in The 150 MHz grade).

===================================  ========  ========  =========================
Load                                 Cells     Macros    Activity
===================================  ========  ========  =========================
Full load                            27.64 mW  13.16 mW  back-to-back tiles with the
                                                         next patch written alongside
Partial load, 44.0% of full          12.17 mW  1.82 mW   requests at 35% duty
Idle, 11.5% of full                  3.19 mW   0.00 mW   clocks running, no traffic
===================================  ========  ========  =========================

The ratios count standard cells only, against bars of 45% and 15%. The 49
spare flops, which run on the clock trees without a clock gate, and the
tree branches that reach them raise the idle figure from 9.4% in release
1.2 to 11.5% and the partial one from 42.7% to 44.0% (1.77 of the 2.08
idle points and 1.12 of the 1.34 partial points, run 23); the rest comes
from a smaller full load. The cells' leakage of 0.054 mW includes the decap cells'.
The whole block draws 46.0 mW at full load, macros and leakage included, as
sign-off extracts it without the fill (run 20). Of the design's flops,
95.3% are behind clock gates, and 94.1% with the spare flops counted.

Clocks, resets and modes
------------------------

``clk`` runs at 133 MHz (7.5 ns) or 150 MHz (6.666 ns), by grade, and
``pclk`` at 50 MHz in function, both at 25 MHz in scan shift. In function
they are asynchronous. The clock trees start at the ports with no source
latency assumed.

=======  =====  ======  ===================  ======================
Grade    Clock  Sinks   Insertion delay      Skew
=======  =====  ======  ===================  ======================
133 MHz  clk    3,599   1.47 to 1.65 ns      0.181 ns (slow corner)
133 MHz  pclk   312     0.86 to 0.91 ns      0.048 ns (slow corner)
150 MHz  clk    3,554   1.38 to 1.66 ns      0.278 ns (slow corner)
150 MHz  pclk   308     0.84 to 0.87 ns      0.030 ns (slow corner)
=======  =====  ======  ===================  ======================

The figures are from ``make check-clocks``, with the fill as grounded
metal, on the ECO layout of release 1.3 (run 20) and the 150 MHz layout. In
the 150 MHz grade the 37 spare flops and their gates take no clock in
function mode and are not counted. The port budgets count from the mean
arrival, and are listed in the interface description (Port timing).

Both resets are asserted asynchronously, must be held low for at least
80 ns with both clocks running, and may be released in either order.
``rst_n`` resets the whole color path: the DMA and the compositor must
restart their current patch and tile with it.

Scan
----

Scan is full scan with eight chains: chain 0 on ``pclk`` and chains 1 to 7
on ``clk``, with 312 and 513 flops in the 133 MHz grade and 312 and 511 or
512 in the 150 MHz grade, spare flops included. In the 150 MHz grade each
chain ends with its run of spare flops. Drive scan_mode to 1 and
scan_en to 1 for shift, and scan_en to 0 for capture. The tester drives
scan_in and scan_en and strobes scan_out within 10 ns of each 40 ns cycle.
Stop the clocks before you change a reset in scan mode. A ``rst_n`` given
so clears the pipeline and both buffers at once, but leaves the event
totals undefined, so give ``presetn`` before software reads them again. In
scan_mode the SRAM macros are disabled, so the capture registers at their
outputs load unknown data and must be masked after a capture cycle. Scan
test leaves every register as the tester loaded it, so give ``rst_n`` with
scan_mode low before functional use.

Drive ``clk`` and ``pclk`` from the one scan clock in shift and in capture.
The block times the two as one clock in the shift mode, with hold checked
on every path between the domains, so a capture cycle that pulses both is
safe if both ports see the edge together. At the fast corner, with the fill
counted at its worst, the worst hold across the domains is +0.129 ns from
``pclk`` to ``clk`` and +0.436 ns from ``clk`` to ``pclk``
(``make fill-timing``, layout of release 1.3). So ``clk`` may reach the
block at most 0.12 ns after ``pclk``, and ``pclk`` at most 0.43 ns after
``clk``, less the chip's own uncertainty. In the 150 MHz grade the figures
are +0.176 ns and +0.385 ns, so 0.17 ns and 0.38 ns.

SRAM test port
--------------

The eight macros are reached through the SRAM test port on ``clk``, for
the chip's memory test controller. The port is registered at the south edge
of the block. The protocol is in the interface description (SRAM test
access). In short:

- Raise mbist_en only while the block is idle, with no beat or request
  offered at the first edge that samples it high. Patches and requests are
  refused while it is high and at the first two edges after it falls. In the
  150 MHz grade see Two paths of mbist_en.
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

+------------------------------------+-------------------------------------------+
| Where                              | Kept free of fill                         |
+====================================+===========================================+
| along the outline                  | 0.42 um on Metal1 to Metal5, 3.0 um on    |
|                                    | TopMetal1, 1.5 um on Activ, 1.1 um on     |
|                                    | GatPoly                                   |
+------------------------------------+-------------------------------------------+
| each signal pin                    | 1 um beyond the pin, on its layer and the |
|                                    | layers above and below                    |
+------------------------------------+-------------------------------------------+
| each macro                         | Metal1 to Metal4, 1 um beyond it          |
+------------------------------------+-------------------------------------------+
| rows and macros                    | Activ and GatPoly, 2 um beyond them       |
+------------------------------------+-------------------------------------------+
| clock nets, and nets on paths with | 2 um beside their wires, on the wire's    |
| less than 0.30 ns of setup slack   | layer and the layers above and below      |
+------------------------------------+-------------------------------------------+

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

===================  ========  ========  ======  =========  ==================================
Cell                 Per       Total     Used    Shut in    Left after release 1.3, reachable
                     cluster
===================  ========  ========  ======  =========  ==================================
``sg13g2_inv_1``     2         98        1       6          91
``sg13g2_buf_2``     1         49        0       4          45
``sg13g2_nand2_1``   2         98        0       0          98
``sg13g2_nor2_1``    2         98        2       1          95
``sg13g2_and2_1``    1         49        0       6          43
``sg13g2_or2_1``     3         147       8       7          132
``sg13g2_a21oi_1``   1         49        0       0          49
``sg13g2_o21ai_1``   1         49        0       0          49
``sg13g2_mux2_1``    2         98        5       7          86
``sg13g2_xor2_1``    1         49        3       0          46
``sg13g2_xnor2_1``   1         49        0       0          49
``sg13g2_sdfrbp_1``  1         49        0       1 (Q_N)    49, by Q
tie cells            6         294       0       0          294 (tie nets rewired, none used up)
===================  ========  ========  ======  =========  ==================================

A spare is shut in when the base's wires cover one of its pins so that no
new wire can reach it. ``make GRADE=133 spare-reach`` tries a wire to every
pin of every spare of the base, every other net frozen as in an ECO, and
finds 32 output pins shut in, in 19 clusters, each under a Metal2 wire of
the base that runs straight over it: the outputs of ``spare_c00_and2_0``,
``c01_mux2_1``, ``c05_buf_0``, ``c07_inv_0``, ``c10_mux2_0``,
``c10_mux2_1``, ``c10_or2_1``, ``c10_or2_2``, ``c11_and2_0``,
``c11_mux2_1``, ``c11_or2_1``, ``c12_or2_2``, ``c16_buf_0``, ``c16_inv_1``,
``c17_mux2_0``, ``c18_inv_1``, ``c18_mux2_0``, ``c22_and2_0``,
``c22_buf_0``, ``c22_inv_0``, ``c22_inv_1``, ``c22_or2_2``,
``c23_mux2_0``, ``c23_nor2_0``, ``c27_or2_0``, ``c29_sdfrbp_0`` (Q_N),
``c31_and2_0``, ``c33_inv_0``, ``c38_or2_1``, ``c39_and2_0``,
``c42_and2_0`` and ``c42_buf_0``. Every input and every tie cell is
reachable, and so are the 19 spares that release 1.3 used. A patch on this
base must leave these out; the ECO stage leaves out a spare that it cannot
reach and takes the next.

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

1. Make the change in the mainline's ``rtl``, ``tb`` and ``model``, and
   add it to the source patch in ``eco/`` (named by ``ECO_NAME``), which
   leads from the base's sources to the mainline's: ``make GRADE=133
   base-sources`` reverses it on the mainline and stops unless the result
   is the base's sources (``eco/base_sources.sha256``). ``make
   eco-function`` runs the bench, its coverage and mutants on the mainline
   at 7.5 ns.
2. Run ``make eco-cone``. It compares the base's routed netlist with the
   mainline RTL's netlist register by register, and lists the registers whose
   next state differs (``ECO_CHANGED`` gives the pattern that they must
   match). Those registers' data cones are what the gate patch must change.
3. Write the gate patch ``eco/NAME.tcl`` with the stage's commands:
   ``eco_instance`` and ``eco_net_of`` find base cells and nets,
   ``eco_gate`` takes the nearest free spare of the kinds it names and wires
   its inputs, ``@high`` and ``@low`` standing for the cluster's tie nets,
   ``eco_connect`` moves a pin to another net, and ``eco_held`` tells
   whether a net runs above Metal3. The patch may take input pins off such a
   net, which the stage then cuts off it, but must make any other change to
   it elsewhere. Take the spares' counts from the table above, less the
   ones used.
4. Run ``make eco``. It builds the base, checks its final DEF against
   ``eco/base_layout.sha256``, maps and routes the patch, and writes the ECO
   layout and its views in ``build/eco/flow``. Then run ``make eco-masks``
   for the masks that the ECO changes, ``make eco-equivalence``, and
   ``make signoff``, which signs off the ECO against the base with its
   ``[frozen]`` table.
5. A later ECO joins its changes to this one's source patch and gate
   patch, so that make rebuilds both on the same base. The 150 MHz grade
   is built from the mainline too, so it carries every such change from its
   next layout on.
