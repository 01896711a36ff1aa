Run 35: the compact derivative of release 1.6 signed off
========================================================

Inputs: the settings of run 33's trial 12 and the fill of run 34, ``make
GRADE=compact gds views`` into ``build/compact``, then ``signoff run
signoff/sterna_csc_compact.toml --record`` into its own folder, and the
project's own checks and reports on the same layout. The layout was built
from commit 84bdaea with the fill of d3af523. Commit 9c1cc9c changed the
selection of the nets left unbuffered through global placement and the
stop of the timing with the fill; the layout built again from it came out
with the same global placement and the same final DEF (``a077ef55...``),
so the sign-off stands for that commit.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 92 s
    PASS  power        4 of 4 items passed, 302 s
    PASS  ir           2 of 2 items passed, 392 s
    PASS  lvs          10 of 10 items passed, 484 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=5.8435e+05 wire_length_um=1.7398e+06 power_mw=46.39 period_ns=7.5 setup_slack_ns=0.20424 hold_slack_ns=0.070357 ...
    SIGNOFF PASS sterna_csc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 21 minutes. The record check wrote the run's 19 figures
to ``signoff.csv`` under ``sterna_csc_compact``, over those of run 29.
Setup +0.204 ns at the slow corner, hold +0.070 ns at the fast corner.
Power 46.39 mW at full load, IR drop 0.113 % on VDD (1.36 mV) and 0.080 %
on VSS. Die 1,679,944 um2, 38,899 placed cells, 584,355 um2 of cells
against run 29's 560,428 (the tie cells), wire 1,739,770 um against
1,988,660. The kit's whole DRC deck found 0 markers; the SRAM is a black
box to it. Mutants 96.7 % and 90 %, survivors 7, 98 and 105 as before.

Global route and detailed route
-------------------------------

::

    route: 41 nets into the spare clock gates' GATE kept on Metal2-Metal3
    route: west channel at y 130, mouth at x 606.6: Metal3 111 of 110 (101 %) Metal5 143 of 187 (76 %), 254 in all
    route: west channel at y 461, mouth at x 606.6: Metal3 96 of 110 (87 %) Metal5 123 of 187 (66 %), 219 in all
    route: east channel at y 130, mouth at x 975.0: Metal3 100 of 110 (91 %) Metal5 136 of 187 (73 %), 236 in all
    route: east channel at y 461, mouth at x 975.0: Metal3 80 of 110 (73 %) Metal5 116 of 187 (62 %), 196 in all
    [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.
    route: detailed route took 12 s, 0 violations
    route: with the spare pins released 0 violations
    route: 0 antenna violations

Global route left 32 tracks over the adjusted capacity after the first
route and 37 after the repair, against 471 and 478 in run 29, and the
lower west mouth's Metal3 one track over its share. The repair on the
routed layout changed 9 cells, 1 of them new, and routed 22 nets again
with no violation.

Flow timing
-----------

Worst slack in ns, setup / hold, in the flow's timing sessions, one mode
and corner each (``make timing-without-fill``, ``make fill-timing``):

==========  ===============  ===============
Scene       No fill          With the fill
==========  ===============  ===============
func slow   +0.204 / +0.131  +0.173 / +0.126
func fast   +0.584 / +0.070  +0.583 / +0.068
shift slow  +4.385 / +0.350  +4.258 / +0.342
shift fast  +6.293 / +0.105  +6.254 / +0.101
==========  ===============  ===============

Every scene keeps the repair margins with the fill, and the timing with
the fill now stops the flow where one is missed: run with a setup margin
of 0.50 ns on this layout it stopped with
``fill timing: func_slow is below the repair margins with the fill``.
Cross-domain hold with the fill in the shift mode at the fast corner:
pclk to clk +0.155 ns, clk to pclk +0.331 ns.

Checks and reports on the same layout
-------------------------------------

- Placement checks (``make place``): the flow check, 9,395 floorplan and
  scan checks and the spare check pass; the channels are 29 to 32 % full.
- Own checks: PASS, 6 checks. Scan: 8 chains (312 and 511 to 513 flops,
  the spare flops at their ends) shifted clean. Clocks: ``clk`` 3,554
  sinks, insertion delay 1.324 to 1.603 ns (slow), skew 0.279 ns, port
  registers within 0.066 ns of the mean. Utilization 70.9 % at the end.
- Power at 7.5 ns (``make check-power``, typical, grounded fill): full load
  28.28 mW in the cells and 13.16 mW in the macros, idle 2.81 mW (9.9 %),
  35 % request duty 12.16 mW (43.0 %); 95.3 % of the design's flops and
  41 of 41 spare flops behind clock gates.
- ``make density``: PASS on every layer, Metal2 37.53 % (lowest window
  33.55 %), Metal3 38.10 % (33.17 %), Metal4 42.04 %, Metal5 44.78 %.
- ``make spare-reach``: 2,829 of 2,829 pins, and 41 of 41 clock gates with
  GATE moved off ``scan_en`` to the tie-high net, each leaf routed again.
- ``make spare-report``: 41 clusters, 738 spare cells, every cell at least
  60 um from a channel, farthest row point 122 um from a cluster; the
  wrappers' median cells 178 to 358 um from the nearest cluster.
- ``make sram-paths``: A_CLK 1.324 to 1.530 ns and read slack +1.323 to
  +1.469 ns at the slow corner with the fill, hold into the macros at least
  +0.068 ns at the fast corner.
- ``make view-accuracy``: no port optimistic by more than 0.020 ns, ``presetn``
  12.5 ns pessimistic. ``make view-load``: every set loads. The LEF's pins
  and outline equal release 1.5's; its antenna figures differ.
- ``make mouth-nets``: 244, 214, 228 and 191 nets through the four mouths
  (release 1.5: 327, 264, 279 and 201).
- ``make trial-layout``: run 30's patch on this layout took ``spare_c40``,
  routed its gate's GATE leaf again, and routed with 0 violations and 0
  antenna violations. ``make trial-equivalence`` (equivalent to ``rtl/``),
  ``make trial-scan`` and ``make trial-bench`` (12 runs) passed on it; its
  sign-off against the base was not run.

What was not run here: the clean-clone rebuild and the release run, which
are runs 37 and 36.
