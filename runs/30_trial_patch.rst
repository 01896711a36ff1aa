Run 30: a trial patch on a gated spare flop
===========================================

Inputs: the compact derivative's final layout of run 29 as the base,
``eco/spare_flop_trial.tcl`` through the ECO stage of ``eco.mk`` (``make
trial-layout``), then ``make trial-equivalence``, ``trial-scan`` and
``trial-bench``, and ``make trial-signoff TRIAL_RECORD=1`` into
``build/compact_trial/signoff``. The same patch was first laid out on the
150 MHz layout of run 25 (``TRIAL_BASE=f150``). The layout is scratch and is
not released.

The patch
---------

Bit 2 of the APB start-up count (``u_apb_regs.startup_q[2]``) moves onto
the nearest gated spare flop on ``pclk``. The count stops at 4, so the bit
takes q2 ^ (q1 & q0) in every state, with no enable and no clock gate: a
spare NAND2 of bits 1 and 0 and a spare XNOR2 of it and the new bit feed D.
The flop's reset pin joins the old flop's reset tree, its Q stays on its
scan chain, and a spare inverter on Q_N drives the bit to every functional
load of the old flop (three inputs). The old flop keeps only its scan data
load, and its gate's GATE moves from ``scan_en`` to the cluster's tie-high
net.

::

    eco: try 1 found no way into a pin of spare_c12_slgcp_0, which the next try leaves out
    eco: net1142 has 8 loads, so the reset comes from net1138
    eco: startup_q2 on spare_c40_sdfrbp_0, 119.2 um from u_apb_regs.startup_q\[2\]$_DFFE_PP0P_
    eco: spare_c40_slgcp_0/GATE taken off net4630, 6 of its shapes cut
    eco: 5 spares used, 12 nets to route
    eco: 0 routing violations, 0 antenna violations
    eco splice: net4630 cut, 1 pins and 6 wire elements taken off
    eco splice: fill removed near the new wires: Metal2 94, Metal3 73

What failed on the way
----------------------

The GATE net of a spare flop's gate is a leaf of the ``scan_en`` tree. It
runs above Metal3 at 38 of the 41 clusters of the compact layout and at all
four on ``pclk`` (25 of 37 in the 150 MHz layout), so moving GATE would
have routed a held net again, which the stage refuses and which the frozen
check fails. The stage now takes an input pin off a held net without
routing it: the Via1 on the pin and the wire that then leads nowhere, up to
Metal3, are cut from the frozen copy and from the base's DEF, and every
other wire stays. A first version also cut a Metal3 landing under a Via3
and left two minimum-area violations; a shape that meets a via above Metal3
now stays. On the 150 MHz layout, with ``spare_c29``'s gate forced, the cut
net passed LVS and the frozen check.

The spare flop's Q net, which carries its chain, runs above Metal3 at 38 of
41 clusters (33 of 37), so the bit is taken from Q_N through an inverter.

The equivalence checker ended without an answer (exit 2, "no relation
between the registers was found") on the 150 MHz trial, also with clock
gates taken as enables, without the synthesis hints, and with the reset
named (no answer in 30 minutes). It pairs registers through the names of
the synthesis stages: with the spare flop named as the register and the old
flop left out, it proved the netlist in seconds, and with the XNOR2 made an
XOR2 it found the difference (exit 1) at that gate. The patch now records
the move in ``11_eco_route.moved`` for ``EQUIVALENCE_MOVED``.

The first sign-off failed ``electrical``: the old flop's reset net was
full, and the new pin gave ``rebuffer1142/X`` nine loads (at most 8). The
patch now takes the reset from the net before a full reset buffer. It also
failed ``record``, since the configuration had no figures in
``signoff.csv`` yet.

Results
-------

::

    make trial-equivalence: Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one)
    make trial-scan: chains 312, 512, 513, 511, 512, 511, 513 and 511 flops, 0 mismatches, SCAN SHIFT PASS
    make trial-bench: the bench's twelve runs on the routed netlist at 7.5 ns, PASS
    PASS  frozen       12 of 12 items passed, 213 s
    PASS  electrical   19 of 19 items passed, 784 s
    PASS  lvs          10 of 10 items passed, 1052 s
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1544 s
    SIGNOFF PASS sterna_csc_compact_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The whole sign-off took 29 minutes, and its 19 figures went to
``signoff.csv`` under ``sterna_csc_compact_trial``. The frozen check found
no change from Via3 up, no cell added, removed or moved, and 14 nets
rerouted. The scan chains are those of the base, flop for flop.

Against the base of run 29:

=============================  ===============  ===============
Figure                         Run 29           Run 30
=============================  ===============  ===============
setup, slow (sign-off)         +0.169 ns        +0.169 ns
hold, fast (sign-off)          +0.068 ns        +0.068 ns
func slow setup, with fill     +0.155 ns        +0.155 ns
func fast hold, with fill      +0.063 ns        +0.063 ns
clock pins in function mode    3,862            3,863
timed endpoints                21,302           21,305
power, full load               45.470 mW        45.473 mW
wire length                    1,988,661 um     1,989,232 um
=============================  ===============  ===============

The spare flop takes ``pclk`` in function mode, with GATE at a constant 1
to the timer. Its D input has +18.24 ns of setup at the slow corner and
+0.296 ns of hold at the fast one, its recovery check +18.57 ns, and the
chain into its scan input +0.167 ns of hold in the shift mode. The old
flop, which now takes its next state from the new bit, keeps +0.269 ns of
hold (OpenROAD, flow extraction without the fill).

Not checked
-----------

The bench ran at gate level with the kit's cell models and no delays, so
the new paths' timing rests on sign-off's timer. The power check and the
project's other own checks were not run on the trial. DRC ran without the
density rules, as in run 29. The gate patch on the 150 MHz layout had the
equivalence, scan and bench checks and a partial sign-off (frozen, equiv,
rtl, lvs), not a whole one.
