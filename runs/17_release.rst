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

Clean checkout at the project (run 18)
--------------------------------------

Inputs: a fresh clone of commit 06f1b10 beside the project's locked limits,
so that the lock check had them to compare, with an empty build folder.
``make signoff`` ran synthesis, the whole flow with the fill, the views,
the whole sign-off and the project's own checks in 41 minutes, part of it
beside the CI run below::

    decap: 56967 sg13g2_decap_8
    fill: Metal2 84340 fill squares, 21.97% of the outline
    fill timing: func_slow setup 0.114 ns, hold 0.090 ns, met
    fill timing: func_fast setup 0.596 ns, hold 0.052 ns, met
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1326 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=29016 die_area_um2=2.0468e+06 power_mw=46.165 setup_slack_ns=0.1355 hold_slack_ns=0.055496
    SIGNOFF PASS sterna_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-power: idle over full load 9.4%, at most 15%
    check-power: partial over full load 42.7%, at most 45%
    own-checks: PASS, 6 checks

The final DEF is byte for byte that of run 16, its GDS equals run 16's
shape for shape (KLayout's layout comparison), differing only in the date
stamps, and every timing model is byte for byte the same. In the same
checkout ``make density`` passed on every layer and window, and
``make view-accuracy`` and ``make view-load`` passed.

CI
--

``.ci/run`` in a fresh clone of commit 06f1b10, with an empty ``HOME``,
passed in 3 minutes::

    10 passed, 0 failed
