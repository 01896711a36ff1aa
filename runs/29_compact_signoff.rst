Run 29: the compact derivative signed off
=========================================

Inputs: the settings of trial I of run 28, ``make GRADE=compact gds views``
into ``build/compact``, then ``signoff run signoff/sterna_csc_compact.toml
--record`` into its own folder, and the project's own checks and reports on
the same layout. The layout was then built again from the committed files
(e4477dd) with its final DEF byte for byte the same
(``b7bfd7d9...``), so the sign-off stands for that commit.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 156 s
    PASS  slack        39 of 39 items passed, 99 s
    PASS  ir           2 of 2 items passed, 385 s
    PASS  lvs          10 of 10 items passed, 490 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=29134 die_area_um2=1.6799e+06 core_area_um2=1.6231e+06 power_mw=45.47 period_ns=7.5 setup_slack_ns=0.16888 hold_slack_ns=0.068308 ... latency_spread_cycles=0
    SIGNOFF PASS sterna_csc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 18 minutes. The record check wrote the run's 19 figures
to ``signoff.csv`` under ``sterna_csc_compact``. The worst setup path is the
variance stage (``u_velocity.g_step[6].quotient_q[3]`` to
``u_velocity.variance_q[5]``), +0.169 ns at the slow corner, and the worst
hold +0.068 ns at the fast corner, into ``u_sram_7``'s ``A_ADDR[5]``. The port
to port path from ``mbist_en`` to ``req_ready`` keeps +0.296 ns (slow). IR
drop 0.128% on VDD (1.54 mV) and 0.069% on VSS, fed at the 21 TopMetal1
straps of each supply. Power 45.47 mW at full load, 13.16 mW of it in the
macros. Die 1,581.60 x 1,062.18 um (1,679,944 um2, bound 1,680,000), core
1,561.44 x 1,039.50 um, 36,187 placed cells, 69.4% of the core with the
macros. Mutants 96.7% and 90%, survivors 7, 98 and 105 as in both grades;
coverage 100% of lines and branches.

Flow timing
-----------

Worst slack in ns, the flow's extraction, without the fill and with it at
its worst (grounded for late paths, none for early ones, ``make
fill-timing``):

==========  ========  ========  ==========  ==========
Scene       Setup     Hold      Setup,      Hold,
                                with fill   with fill
==========  ========  ========  ==========  ==========
func slow   +0.161    +0.202    +0.155      +0.200
func fast   +0.556    +0.068    +0.611      +0.063
shift slow  +3.285    +0.313    +3.212      +0.356
shift fast  +5.884    +0.090    +5.862      +0.095
==========  ========  ========  ==========  ==========

Cross-domain hold with the fill, shift fast: pclk to clk +0.145 ns, clk to
pclk +0.361 ns. Every scene keeps the repair margins of 0.10 ns setup and
0.05 ns hold with the fill. Global route: 471 tracks over the adjusted
capacity (478 after the repair on the global routes); detailed route 19 s,
7 violations with the spare pins held, 0 once they were released and the
route mended, and 0 antenna violations, so no antenna repair ran. The
routed-layout stage changed 6 cells, 2 of them new (setup +0.095 to +0.161
ns, hold +0.009 to +0.068 ns).

Checks and reports on the same layout
-------------------------------------

- Own checks: PASS, 6 checks. Scan: 8 chains (312 and 511 to 513 flops, the
  41 spare flops at their ends) shifted clean. Clocks: ``clk`` 3,554 sinks,
  insertion delay 1.309 to 1.539 ns (slow), skew 0.230 ns, port registers
  within 0.045 ns of the mean; ``pclk`` 0.822 to 0.868 ns. Utilization:
  starting 65.13%, final 69.4%.
- Power at 7.5 ns (``make check-power``, typical, grounded fill): full load
  27.26 mW in the cells and 13.16 mW in the macros; idle 2.54 mW, 9.3%;
  35% request duty 11.62 mW, 42.6%. 3,674 of 3,854 design flops (95.3%)
  behind 134 clock gates, 41 of 41 spare flops gated. ``make power-groups``:
  spare flops 0.005 mW and their gates 0.076 mW at full load.
- ``make sram-paths`` (slow, with the fill): A_CLK 1.309 to 1.432 ns, read
  slack +1.351 to +1.457 ns, capture registers clocked 0.03 to 0.15 ns
  after their macro, select stage at least +3.225 ns; hold into the macros
  at least +0.063 ns at the fast corner.
- ``make spare-reach``: 2,829 of 2,829 pins of the 1,025 cluster cells
  reachable by a trial wire with every other net frozen.
- ``make spare-report``: 41 clusters, 738 spare cells (2.5% of 29,142
  synthesized), 41 clock gates and 246 tie cells, every cell at least 60 um
  from a channel, farthest row point outside the channels 122 um from a
  cluster, in the channels 584 um.
- ``make view-accuracy``: no port optimistic by more than 0.020 ns at
  either corner; ``presetn`` 12.5 ns pessimistic. ``make view-load``: all
  eight sets load.
- ``make density``: FAIL on two bars. Every 800 um window meets its window
  rule, but Metal2 and Metal3 reach 30.2% and 31.6% of the outline,
  under the kit's global minimum of 35% (M2.j, M3.j). The macros cover
  33.8% of the compact outline (27.7% in both grades) and the fill keeps
  off them on Metal1 to Metal4, while the routing between them leaves few
  gaps wide enough for a fill square: the fill adds 12.2% of the outline on
  Metal2, against 20.7% in the 150 MHz grade. A
  trial with the critical nets at 0.20 ns and 1 um of keep-out raised Metal2
  by 0.2 points and cost 28 ps of setup with the fill, and was dropped.
