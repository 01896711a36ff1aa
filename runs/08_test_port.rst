Run 08: registered test port and the tester clock in shift
==========================================================

Inputs: commit 4a9c49f, the whole flow from synthesis. Against run 05 the
SRAM test port is registered at the south edge, the shift mode times clk and
pclk as one clock, and the routed stages are extracted at sign-off's RC
corners (run 07). Synthesis gives 29,024 cells, 3,854 of them flops (63 more
than run 05, the port registers).

Cause
-----

At sign-off of run 05 the worst setup path ran from the mbist_en port to the
enable of ``u_sram_6``'s data clock gate. The test controller may drive the
port 3.0 ns into the 7.5 ns cycle, and the path then crossed the block to
the macro columns through weak gates::

     5    85.6443    0.8026    0.7736    6.1698 v _25944_/Y (sg13g2_nand2_1)
     4    61.3979    0.3251    0.5314    6.7012 v rebuffer1391/X (sg13g2_buf_1)
     2   166.1821    1.0813    0.9536    7.6548 ^ _26039_/Y (sg13g2_nor2_2)
                     1.0882    0.0745    7.7293 ^ u_sram_6.u_gate_data.u_cell/GATE (sg13g2_slgcp_1)
                                         0.0853   slack (MET)

A larger driver would have gained a few tenths of a nanosecond, but the path
would still have to reach eight macros up to 0.9 mm away within the 4.5 ns
that the port budget leaves.

Fix
---

The test inputs are registered beside the port, behind a clock gate that
opens while mbist_en or its registered copy is high, and everything inside
the block works from the registered copies. The paths to the macros' input
clock gates now start at a register, and the worst of them has 0.81 ns of
slack at the slow corner (``u_sram_3.u_gate_data``). The read latency of the
test port is five cycles.

Results
-------

Worst slack in ns, setup / hold, on the layout of this run. The flow's
figures are from the finish stage and sign-off's from a run with
``--only slack,electrical`` and the timing checks.

===========  ===============  ===============
Scene        Flow             Sign-off
===========  ===============  ===============
func slow    +0.102 / +0.098  +0.102 / +0.098
func typ     not timed        +0.481 / +0.077
func fast    +0.538 / +0.056  +0.605 / +0.055
shift slow   +5.268 / +0.285  +5.268 / +0.302
shift typ    not timed        +6.151 / +0.180
shift fast   +6.623 / +0.078  +6.623 / +0.078
===========  ===============  ===============

The flow lies within 0.02 ns of sign-off in every scene but func fast
setup. There the worst path is the port-to-port path from mbist_en to
req_ready, which the flow's timer reads with the reference register's clock
derated late at the launch and early at the capture (run 07). At the slow
corner the same path reads +0.114 ns in the flow and +0.27 ns at sign-off,
so the flow is the more careful reader of port-to-port paths.

In the shift mode the capture paths from pclk to clk now have hold checks.
The clock tree stage padded them, and the worst has +0.49 ns at the slow
corner and +0.15 ns at the fast one.

The ECO stage found setup at +0.009 ns against its 0.1 ns margin and
resized nine cells and added one buffer, which took the layout to +0.102 ns.

Next worst paths
----------------

All are in ``func`` at the slow corner, by sign-off's reports.

==========================================================  =======  =============================================
Path                                                        Slack    What limits it
==========================================================  =======  =============================================
``u_coord.u_cordic`` stage 2 to stage 3 (``z_q[15]``)       +0.102   logic depth of a stage of two iterations
``u_coord.u_cordic`` stage_valid[3] to stage 4 (``z_q``)    +0.111   the same, started by the stage's valid
``u_coord.u_cordic`` stage 2 to stage 3 (``y_q[21]``)       +0.127   the same
``u_bilinear.beam_above`` to velocity CORDIC stage 0        +0.132   threshold result, fold and two iterations
``u_velocity.variance_q[6]`` from ``stage_valid[6]``        +0.146   logic depth of the variance arithmetic
==========================================================  =======  =============================================

In each of these about 40 cells lie between the registers, no net carries
more than 40 fF and the wires add little. The CORDIC stages are bound by the
second iteration, whose direction waits for the sign of the first
iteration's y. The next step would be to compute the second iteration for
both directions and select it by that sign, or to take the direction from
the top bits of y ahead of the full sum. Both are RTL changes, and neither
was tried. The variance path would need its arithmetic split over one more
register, which the fixed latency of 28 cycles only allows if another stage
gives one up.

Unchecked
---------

The flow does not time the typical corner. The whole sign-off of this
layout is run 09.
