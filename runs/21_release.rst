Runs 21 and 22: release 1.3
===========================

Release run (run 21)
--------------------

Inputs: the ECO layout of run 20 (commit 6d314a9), ``signoff run
signoff/sterna_csc_eco.toml --release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 262 s
    PASS  drc          3 of 3 items passed, 709 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 31 passed; not applicable: rebuilt, levels, faults

The release run took 14 minutes on 12 cores, with no check left out and
nothing pending. For a release of this size the command runs the kit's DRC
deck without its extra rules, which run 20 did run, and passed. The record
check compared every figure with run 20's.

Clean checkout at the project (run 22)
--------------------------------------

Inputs: a fresh clone of commit 5abd2c8 beside the project's locked
limits, so that the lock check had them to compare, with an empty build
folder. ``make signoff`` synthesized the RTL of the base and the patched
RTL, built the base with its spares and fill, checked its final DEF against
``eco/base_layout.sha256``, made the ECO on it, wrote the views of both, and
ran the ECO's whole sign-off and the project's own checks on the ECO layout,
in 49 minutes::

    eco: sources patched by eco/error_count.patch in build/eco/src
    fill timing: func_slow setup 0.101 ns, hold 0.186 ns, met
    eco: try 1 found no way into a pin of spare_c27_or2_0, which the next try leaves out
    eco: 19 spares used, 52 nets to route
    eco splice: 33 nets rewired, 19 nets added, 35619 nets in all
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 222 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 31 passed; not applicable: rebuilt, levels, faults
    check-power: idle over full load 11.5%, at most 15%
    check-power: partial over full load 44.0%, at most 45%
    own-checks: PASS, 6 checks

The base's final DEF and the ECO's are byte for byte those of runs 19 and
20, both GDS files equal theirs on every layer (``scripts/gds_layers.py``
found no difference), and the ECO's timing models, abstract and netlist are
byte for byte the same.

CI
--

``.ci/run`` in a fresh clone of commit 5abd2c8, outside the project's folder
and with an empty ``HOME``, passed in 5 minutes. The equivalence and early
steps name what they compare::

    ci: step eco-function passed
    equivalence: reference from the RTL in rtl/
    equivalence: netlist of build/flow/5_scan_stitch.odb without the scan outputs
    equivalence: PASS
    early: the base's placed layout build/flow/5_scan_stitch.def, from the RTL in rtl/
    11 passed, 0 failed
