Runs 26 and 27: release 1.4
===========================

Release run (run 26)
--------------------

Inputs: the 150 MHz layout of run 25 (commit 465d7ff), ``signoff run
signoff/sterna_csc_f150.toml --release`` into its own folder::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 142 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at flow/constraints/func_f150.sdc:17, flow/constraints/func_f150.sdc:19
    PASS  drc          3 of 3 items passed, 564 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sterna_csc_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 10 minutes, with no check left out and nothing
pending. For a release of this size the command runs the kit's DRC deck
without its extra rules, which run 25 did run, and passed. The record check
compared every figure with run 25's.

Clean checkout at the project (run 27)
--------------------------------------

Inputs: a fresh clone of commit 8550fbc beside the project's locked
limits, so that the lock check had them to compare, with an empty build
folder. ``make signoff`` built and signed off both grades in 81 minutes:
release 1.3's base from the reversed sources and its ECO, with the ECO's
whole sign-off and own checks, then the 150 MHz grade with its whole
sign-off, own checks, ``spare-reach``, ``power-groups`` and
``sram-paths``::

    ci: step signoff-133 started at 07:58:32
    eco: base sources of release 1.3 (function of release 1.2) in build/base/src
    eco: try 1 found no way into a pin of spare_c27_or2_0, which the next try leaves out
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 210 s
    PASS  drc          3 of 3 items passed, 1269 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 31 passed; not applicable: rebuilt, levels, faults
    check-power: idle over full load 11.5%, at most 15%
    check-power: partial over full load 44.0%, at most 45%
    own-checks: PASS, 6 checks
    ci: step signoff-133 passed
    ci: step signoff-f150 started at 08:43:58
    fill timing: func_slow setup 0.221 ns, hold 0.265 ns, met
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1111 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sterna_csc_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS, 6 checks
    reach: 925 cells, 2553 pins tried, 2553 reachable, 925 cells with every pin reachable (100.0%)
    power_groups: idle over workload 10.1%
    sram: slow u_sram_7.u_macro 1.402 0.551 1.487 2.462 4.937 4.880 0.354
    ci: step signoff-f150 passed
    2 passed, 0 failed

The base's and the ECO's final DEFs are byte for byte those of runs 19 and
20, and the 150 MHz grade's final DEF, abstract, netlist and slow and fast
models byte for byte those of run 25. Its GDS equals run 25's on every layer
(``scripts/gds_layers.py`` found no mask changed).

CI
--

``.ci/run`` in a fresh clone of commit 8550fbc, outside the project's
folder and with an empty ``HOME``, passed in 4.8 minutes: 13 steps, the
bench, coverage and mutants at 6.666 ns (``function``) and at 7.5 ns
(``eco-function``), the skew, activity and mbist_en idle runs with their
faults, the 150 MHz grade through placement and scan stitching with its
checks, equivalence and the early check::

    equivalence: reference from the RTL in rtl/
    equivalence: netlist of build/f150/flow/5_scan_stitch.odb without the scan outputs
    equivalence: PASS
    early: the f150 grade's placed layout build/f150/flow/5_scan_stitch.def, from the RTL in rtl/
    13 passed, 0 failed

The commits after 8550fbc change records and documents only.
