Run 23: power of release 1.3 by cell group
==========================================

Inputs: the final layouts of release 1.2 (commit 5f96c1d) and of the base of
release 1.3 (commit 5e4ca65, run 19), each with its own power check's window
VCDs, split by ``scripts/power_groups.tcl`` (now ``make power-groups`` after
``make check-power``).

From release 1.2 to release 1.3 the idle standard-cell power rose from 9.4%
to 11.5% of full load, and the partial load from 42.7% to 44.0%. To find
where, the standard-cell power of both layouts was split into cell groups
(``scripts/power_groups.tcl``) at the typical corner, with each layout's
typical SPEF with fill and the activity of its own power check.

Inputs
------

================  =========================================  ===============================================
Layout            Layout and parasitics                      Activity
================  =========================================  ===============================================
Release 1.2       final DEF and ``12_finish_typ_fill.spef``  window VCDs of its power check
                  of the release 1.2 build
Release 1.3 base  ``build/flow/final/sterna_csc.def`` and    window VCDs simulated again on the base netlist
                  ``build/flow/12_finish_typ_fill.spef``     with the power check of commit f45c787
Release 1.3 ECO   ``build/eco/flow/final/sterna_csc.def``    window VCDs in ``build/checks/power``
                  and its ``12_finish_typ_fill.spef``
================  =========================================  ===============================================

Note that the window VCDs in ``build/checks/power`` are those of the
project's checks on the ECO layout (run 20), which replaced the base's of
run 19. Both runs gave 11.5% and 44.0%. The base's VCDs were therefore made
again by the power check, which passed on the base with the same figures.
The groups of the base and of the ECO layout agree to 0.001 mW in every
run, so the tables give the base alone. The 19 spare cells that the ECO
uses stay in the spare groups.

The groups are found as follows. The spare flops are the cells named
``spare_c*_sdfrbp_*`` and the other ``spare_c*`` cells are the spare gates
and their tie cells. A clock tree cell is any other combinational cell that
drives a clock net, and it lies behind the gates when its clock passes a
clock gate on the way from the port. The design flops are the remaining
sequential cells. The sum of the groups equals the design's standard-cell
power in every run.

Results
-------

Standard-cell power at typical (1.20 V, 25 C) in mW, with the cell counts,
of release 1.2 and of the base of release 1.3:

==============================  ======  ======  =======  =======  =======  =======  ======  ======
Group                           Cells   Cells   Full     Full     Partial  Partial  Idle    Idle
                                1.2     1.3     1.2      1.3      1.2      1.3      1.2     1.3
==============================  ======  ======  =======  =======  =======  =======  ======  ======
Spare flops                     0       49      0        0.147    0        0.139    0       0.134
Spare gates and tie cells       0       1127    0        0.000    0        0.000    0       0.000
Clock tree ahead of the gates   115     173     2.021    2.431    2.021    2.431    2.021   2.431
Clock tree behind the gates     721     777     5.099    4.171    1.836    1.499    0.000   0.000
Clock gates                     93      93      0.352    0.341    0.237    0.233    0.171   0.172
Design flops                    3854    3854    11.610   11.597   4.539    4.534    0.401   0.401
Logic and repair buffers        29937   29729   8.859    8.910    3.265    3.285    0.004   0.004
Fill, decap and diodes          89496   91106   0.047    0.046    0.047    0.046    0.047   0.046
Standard cells                                  27.987   27.643   11.944   12.167   2.644   3.188
Share of full load                              100%     100%     42.7%    44.0%    9.4%    11.5%
Macros, apart                                   13.164   13.163   1.818    1.818    0.001   0.001
==============================  ======  ======  =======  =======  =======  =======  ======  ======

The change from 1.2 to 1.3, in mW, and each group's part of the change in
the ratios, in percentage points. A group's part is its change in the run
less the 1.2 ratio times its change at full load, over the 1.3 full load,
so the parts add up to the change in the ratio:

==============================  =========  =======  =======  ==========  ==========
Group                           Full load  Partial  Idle     Idle ratio  Partial
                                                                         ratio
==============================  =========  =======  =======  ==========  ==========
Spare flops                     +0.147     +0.139   +0.134   +0.43       +0.27
Spare gates and tie cells       0.000      0.000    0.000    0.00        0.00
Clock tree ahead of the gates   +0.410     +0.410   +0.410   +1.34       +0.85
Clock tree behind the gates     -0.928     -0.337   0.000    +0.32       +0.21
Clock gates                     -0.011     -0.004   +0.001   +0.01       0.00
Design flops                    -0.013     -0.005   0.000    0.00        0.00
Logic and repair buffers        +0.051     +0.020   0.000    -0.02       -0.01
Fill, decap and diodes          -0.001     -0.001   -0.001   0.00        0.00
Standard cells                  -0.344     +0.223   +0.543   +2.08       +1.34
==============================  =========  =======  =======  ==========  ==========

From the runs on release 1.2 (internal, switching, leakage and total power
in mW)::

    power_groups: idle: clock tree ahead of the gates     1.0243    0.9968    0.0001    2.0212
    power_groups: workload: clock tree behind the gates       2.5819    2.5167    0.0004    5.0990
    power_groups: idle over workload 9.4%

and on the base of release 1.3::

    power_groups: idle: spare flops                       0.1338    0.0000    0.0000    0.1339
    power_groups: idle: clock tree ahead of the gates     1.2464    1.1848    0.0001    2.4313
    power_groups: workload: clock tree behind the gates       0.8675    3.3028    0.0003    4.1706
    power_groups: idle over workload 11.5%

Cause
-----

The spare flops and the tree that reaches them explain most of the rise.
The flops themselves draw 0.134 mW in idle, which is the clock pin power of
45 flops on ``clk`` (2.9 uW each at 133 MHz) and 4 on ``pclk`` (1.1 uW each
at 50 MHz). The trees ahead of the clock gates, which every spare flop hangs
on, grew from 115 to 173 cells and from 2.021 to 2.431 mW. The part on
``clk``, which took 45 spare flops, rose by 0.420 mW, about 9 uW for each
spare flop, while the part on ``pclk``, which took 4, fell by 0.010 mW. The
spare flops stand on a grid over the whole die, far from the other ungated
sinks, so each needs a long branch of its own. Together the spare flops and
these trees give 1.77 of the 2.08 points of the idle rise and 1.12 of the
1.34 points of the partial rise.

The rest of the rise comes from a smaller full load. The trees behind the
clock gates of release 1.3 are built of inverters (748 of 777 cells), where
those of release 1.2 are buffers (all 721). Their internal power at full
load fell from 2.582 to 0.868 mW and their switching power rose from 2.517
to 3.303 mW, so they draw 0.928 mW less. The full load fell by 0.344 mW in
all, and the ratios rose by 0.32 (idle) and 0.21 (partial) points through
the divisor alone. The tree settings are the same in both releases, and the
cause of the change of cells was not traced.

Because the spare flops cost about 12 uW each in idle on an ungated tree,
putting them behind a clock gate, as the 150 MHz grade does, is expected to
remove most of this part of the rise. That was not measured.

Not checked
-----------

The growth of the trees ahead of the gates is put down to the spare flops
by the sinks that they added (the other ungated sinks are the same in both
releases) and by the 13 tree cells that drive spare flops alone (0.088 mW).
The trees were not built again without the spare flops to measure it
directly. The VCDs of release 1.2 were made with the bench of that release,
whose checkout is gone. The bench is the same in both release commits, and
the runs print the same windows and counts. Only the typical corner was
measured.

The figures are those of the router that the power check uses, which
reproduce the check's to 0.001 mW. OpenROAD's own build gives every flop
twice the internal power per clock edge, 5.8 uW for an idle spare flop
where its Liberty tables give 2.9 uW. With it the ratios come out as 9.2%
and 42.8% for release 1.2 and 11.3% and 44.2% for release 1.3, and the
groups share the rise in the same order (idle: 1.13 points for the trees
ahead of the gates, 0.73 for the spare flops and 0.26 for the trees behind
the gates).
