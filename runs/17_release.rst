Runs 17 and 18: release 1.2
===========================

Release run (run 17)
--------------------

Inputs: the layout of run 16 (commit 3969dad),
``signoff run signoff/sterna_csc.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 583 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 11 minutes on 12 cores. Its report marks the run as a
release, with no check left out and nothing pending. For a release of this
size the command runs the kit's DRC deck without its extra rules, which run
16 and its DRC and LVS run before it did run, and passed. The record check
compared every figure with run 16's.
