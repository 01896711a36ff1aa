Run 25: the 150 MHz grade signed off, release 1.3 rebuilt
=========================================================

Inputs: commit 465d7ff, ``make GRADE=f150 gds views`` into ``build/f150``,
then ``signoff run signoff/sterna_csc_f150.toml --record`` into its own
folder, and the project's own checks and reports on the same layout.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 148 s
    PASS  slack        39 of 39 items passed, 95 s
    PASS  exceptions   3 of 3 items passed, 178 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at flow/constraints/func_f150.sdc:17, flow/constraints/func_f150.sdc:19
    PASS  ir           2 of 2 items passed, 446 s
    PASS  lvs          10 of 10 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1268 s
    figures: ... power_mw=52.705 period_ns=6.666 setup_slack_ns=0.2689 hold_slack_ns=0.068239 ... multicycles=3 latency_spread_cycles=0
    SIGNOFF PASS sterna_csc_f150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 21 minutes. The record check wrote the run's 20 figures
to ``signoff.csv`` under ``sterna_csc_f150``. The multicycle paths that the
exceptions check names are the two from ``mbist_en`` to the ready outputs,
whose assertion is ``make mbist-idle-sim`` (32,769 rises, all idle) with its
fault run. Mutants 96.7% and 90%, survivors 7, 98 and 105 as before.
IR drop 0.117% (1.41 mV) on VSS and 0.098% on VDD, full-load power 52.7 mW
at typical with 14.8 mW in the macros, 36,890 placed cells, 29,874
synthesized, utilization 57.3%, 0 DRC markers over 862 rules, LVS clean.

The flow and the project's checks
---------------------------------

================  ==========  ==========  ==========  ==========
Scene             Setup       Hold        Setup,      Hold,
                                          fill        fill
================  ==========  ==========  ==========  ==========
func slow         +0.267      +0.266      +0.221      +0.265
func fast         +2.172      +0.060      +2.138      +0.064
shift slow        +2.961      +0.302      +2.797      +0.292
shift fast        +5.197      +0.059      +5.148      +0.064
================  ==========  ==========  ==========  ==========

The flow's figures are of its own extraction without the fill and, in the
last two columns, with the fill bound from both sides (``make
fill-timing``); sign-off read +0.269 ns and +0.068 ns. Every scene keeps the
repair margins of 0.10 ns and 0.05 ns with the fill. Global route overflowed
the kept-back capacity by 40 tracks (29 after repair), and detailed routing
held Metal2 free over 1,998 shapes of open spare pins, repaired 57 antenna
violations with the pins held, and ended with 0 violations once they were
released.

- ``make own-checks``: PASS, 6 checks. Scan shifted clean through all eight
  chains (312 and 511 or 512 flops). The reset check read every output known
  after reset, ``scan_out`` at 0, on RTL and netlist. Power at 6.666 ns:
  idle 10.1% and partial 43.2% of the full load of 32.28 mW. 95.3% of the
  design's flops and 37 of 37 spare flops are behind clock gates.
- ``make power-groups``: the spare flops draw 0.000 mW in idle (0.134 mW
  for the 49 ungated ones of release 1.3 at 7.5 ns), their gates 0.077 mW,
  and the ungated trees 2.51 mW.
- ``make spare-reach``: 2,553 of 2,553 pins reachable (925 cells, the 37
  clock gates and 222 tie cells with them).
- ``make spare-report``: 37 clusters of 18 spares and a clock gate, no row
  point outside the channels more than 177 um from a cluster, the channels'
  rows within 529 um.
- ``make sram-paths``: read slack +0.551 to +0.638 ns per macro at the slow
  corner with the fill, select stage at least +2.462 ns, hold into the
  macros at least +0.071 ns at the fast corner.
- ``make view-accuracy``: no port optimistic by more than 0.020 ns, largest
  difference at a budgeted port 0.045 ns pessimistic; ``make view-load``
  loaded all eight sets. ``make density``: every layer within its bars.

Release 1.3 rebuilt
-------------------

``make GRADE=133 gds views`` and ``make GRADE=133 eco-layout`` rebuilt the
base and the ECO of release 1.3 from the reversed sources, which matched
``eco/base_sources.sha256``. Both final DEFs are byte for byte those of runs
19 and 20 (``08563fda...`` and ``2a6bd001...``), and both GDS files equal
theirs on every layer (``scripts/gds_layers.py``: no mask changed).

A first attempt of ``make signoff-base`` from the default grade built the
base from the mainline RTL with the 150 MHz constraints, because the parent
make exported its RTL and constraint lists and the sub-make kept them. Its
sign-off was stopped, and ``make eco-layout`` refused that base at once::

    eco: the rebuilt base is not the layout that the ECO was made on

The grade now sets both lists itself (commit ef60992), and the rebuild above
was made after the fix. ``make signoff-base`` then signed off that base::

    PASS  drc          3 of 3 items passed, 1261 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
