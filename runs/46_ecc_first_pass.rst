Run 46: first full pass of the SECDED derivative
================================================

Inputs: the derivative's RTL of commit 2093b2b, in which test reads share
the select stage's buffer select (trial C of run 45), and the floorplan of
run 45. ``make GRADE=ecc PNR_THREAD_LIMIT=8 gds`` built it from synthesis
to GDS into ``build/ecc`` in 22 minutes (final DEF ``95b5697d...``), then
``make signoff-ecc`` built the views and ran the whole sign-off into its
own folder and the project's own checks on the same layout, in 54 minutes.
The own testbench ran on the final netlist with ``make ecc-gate-bench``.

Flow
----

The netlist holds 32,068 cells (4,428 flops), 554,203 um2 with every flop
as its scan twin, which the 53 % rule turns into 338 rows of 3,996 sites::

    floorplan: core 1918.08 x 1277.64 um, 338 rows of 3996 sites, utilization 53.03 %
    floorplan: channel 119.36 um, 568 horizontal tracks for about 364 nets (64 %)

=================  =========  =========  ===========  ===========
Stage              Setup      TNS        Hold, slow   Hold, fast
                   slow (ns)  slow (ns)  (ns)         (ns)
=================  =========  =========  ===========  ===========
placement          +0.175     0          before       before
                                         repair       repair
clock trees        -0.096     -0.142     +0.138       +0.100
global route       +0.008     0          +0.166       +0.099
routed, repaired   +0.018     0          +0.187       +0.068
with the fill      +0.165     0          +0.180       +0.070
=================  =========  =========  ===========  ===========

Global route ended with 6 tracks over on 6 gcell edges, scattered in the
centre column and none at a mouth. Detailed route left no violation and no
antenna violation. The worst path at every stage after placement is
``mbist_en`` to ``req_ready``, from the south edge to the north edge
through the refusal gate, with the port budgets of 3.0 and 3.4 ns leaving
0.875 ns for 1.3 mm. The select stage with its decoders holds +0.48 ns and
more. The repair changed one cell and stopped at +0.018 ns, under its aim
of +0.15 ns.

``make mouth-nets`` counts 191 and 203 nets through the lower mouths and
242 and 173 through the upper ones, against 568 tracks, so the 364 of the
plan were not reached: each channel sends one 64-bit bank word out.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  slack        39 of 39 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  lvs          10 of 10 items passed, 819 s
    PASS  routing      6 of 6 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 2205 s
    PASS  faults       12 of 12 items passed, 245 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sterna_csc_ecc: run once with --record, and commit it
    figures: ... synth_cells=32068 die_area_um2=2.5203e+06 core_area_um2=2.4506e+06 cell_area_um2=6.6913e+05 wire_length_um=2.0646e+06 power_mw=52.296 period_ns=7.5 setup_slack_ns=0.17002 hold_slack_ns=0.076515 ...
    SIGNOFF FAIL sterna_csc_ecc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check but ``record`` passed, in both modes and at both corners:
lock, design, size, structure, placement, bench, antenna, equiv,
crossings, parasitics, electrical, slack, corners, coverage, grid, macros,
constrained, clocks, exceptions, sdc, gatesim, power, mutants, rtl, ir,
lvs, routing, drc, goals and faults. ``record`` failed because the
configuration had no row in ``signoff.csv`` yet; run 47 wrote it. IR drop
0.08 % on VDD and 0.06 % on VSS. The 12 faults are the mainline's three
(one in a shared file, two planted in the derivative's copies) and the
nine of the own bench.

With the own bench, coverage and mutants pass: 100 % of lines and 99.6 %
of branches, 30 of 30 and 18 of 20 mutants (survivors 99 and 105, the
mainline's power-only pair). The release bench alone reaches 92.6 % of
lines, 90.2 % of branches, and 23 of 30 (76.7 %) and 17 of 20 (85.0 %)
mutants, so at a release, where only it counts, the general draw would
miss its bar of 26 of 30. It catches none of the nine faults of the code.

Own checks
----------

All passed: scan shift through the eight chains, the four-state reset
check on the derivative's own RTL and on the netlist, 94.6 % of the 4,428
flops behind 153 clock gates, the clock trees (``clk`` 1.52 to 1.73 ns,
skew 0.206 ns, slow), TopMetal2 empty, utilization 53.03 %, the density of
every layer in every 800 um window, every spare pin reachable (2,967 of
2,967), the SRAM paths, the ready paths and their fault, the release bench
on the final netlist (12 of 12), the own bench on it (9 of 9), the mouths
and the crossing proofs with their faults.

==========================  ===============  ===============  ==============
Power at 7.5 ns             133 MHz grade    SECDED           Bar
                            (release 1.3)    derivative
==========================  ===============  ===============  ==============
sign-off, full load         45.95 mW         52.30 mW
power check, cells, full    27.64 mW         29.77 mW
35 % request duty           44.0 %           43.9 %           at most 45 %
idle                        11.5 %           11.7 %           at most 15 %
flops behind clock gates    95.3 %           94.6 %           at least 90 %
==========================  ===============  ===============  ==============

By group at full load: macros 17.32 mW (estimate, typical-corner macro
model), design flops 11.90, logic 9.37, tree behind the gates 5.35, tree
ahead of them 2.65, clock gates 0.37. The partial ratio is again the
closest of the power targets.

The hand-off views pass ``make view-accuracy`` (no port optimistic by more
than 0.020 ns at either corner) and ``make view-load``.

Not checked
-----------

The outline is the rule's on this netlist and not yet frozen in the
settings or the locked limits. The layout was built once, in the working
build folder, and not again from a clean clone.

Run 47: the figures recorded
----------------------------

``signoff run signoff/sterna_csc_ecc.toml --record`` on the same layout,
into its own folder, took 44 minutes beside other work and wrote the
run's 19 figures to ``signoff.csv`` under ``sterna_csc_ecc``::

    PASS  drc          3 of 3 items passed, 2388 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 253 s
    SIGNOFF PASS sterna_csc_ecc: 30 passed; not applicable: frozen, rebuilt, levels, record

Every figure equals run 46's: power 52.296 mW, setup +0.170 ns, hold
+0.077 ns, 32,068 synthesized cells, die 2,520,332 um2, wire 2,064,550 um.
The derivative's outline is not yet in the locked limits, so ``goals``
judged throughput and latency alone.

Run 48: rebuilt from a clean clone
----------------------------------

A clean clone of commit 936e1ba beside the locked limits, with an empty
build folder, ran ``make signoff-ecc PNR_THREAD_LIMIT=8`` in 74 minutes.
The flow gave the final DEF ``95b5697d...`` again, byte for byte, and the
whole sign-off compared its 21 figures with run 47 (``record`` 21 of 21).
Every check passed but ``faults``, whose twelve copies of the project ran
out of disk space::

    ERROR faults       0 of 12 items passed, 60 s
            error ecc_first_row_bit: the project could not be copied: [Errno 28] No space left on device: ...
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sterna_csc_ecc (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Old build folders were removed to free 30 GB, and ``signoff run
signoff/sterna_csc_ecc.toml --only faults`` on the same clone then passed
12 of 12. All twelve own checks of the target passed, both benches on the
final netlist included. The released layouts were not rebuilt in this
clone.
