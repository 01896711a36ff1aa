Runs 13 and 14: release 1.1
===========================

Release run (run 13)
--------------------

Inputs: the layout of run 12 (commit 7918156; commit 99fddc7 changes only
documents), ``signoff run signoff/sterna_csc.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 421 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 7 minutes on 8 cores. Its report marks the run as a
release, with no check left out and nothing pending. For a release of this
size the command runs the kit's DRC deck without its extra rules, which run
12 and the clean checkout below did run, and passed.

Clean checkout (run 14)
-----------------------

Inputs: a fresh clone of commit 99fddc7, with no build folder. ``make
signoff`` ran synthesis, the whole flow with the fill, the views, the whole
sign-off and the project's own checks in 32 minutes on 8 cores::

    final: func_slow worst setup slack 0.108 ns, hold slack 0.098 ns
    fill timing: func_slow setup 0.129 ns, hold 0.096 ns, met
    fill timing: func_fast setup 0.598 ns, hold 0.055 ns, met
    PASS  drc          3 of 3 items passed, 968 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=29016 die_area_um2=2.0468e+06 power_mw=46.118 setup_slack_ns=0.1355 hold_slack_ns=0.055496
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check-power: idle over full load 9.3%, at most 15%
    check-power: partial over full load 42.6%, at most 45%
    own-checks: PASS, 6 checks

The final DEF is byte for byte that of run 12, and its GDS equals run 12's
shape for shape (KLayout's layout comparison), differing only in the date
stamps of the file. Every figure of the record equals run 12's. The first
line is the router's own timer on the port-to-port path from mbist_en to
req_ready, which it derates more than sign-off does (run 07).

Hand-off views
--------------

On the layout of run 12, in the project's checkout, ``make view-load`` read
every hand-off set in OpenROAD, the flat netlist with both SPEF files of
each corner and each model with its early twin::

    load: flat func slow corner, worst setup 0.129 ns, hold 0.096 ns
    load: flat func fast corner, worst setup 0.615 ns, hold 0.055 ns
    load: flat shift slow corner, worst setup 5.280 ns, hold 0.300 ns
    load: flat shift fast corner, worst setup 6.627 ns, hold 0.074 ns
    load: model func slow corner, 389 pins in sterna_csc_slow
    load: model shift fast corner, 389 pins in sterna_csc_shift_fast

The flat sets are read without port drivers, so their slacks differ from
the flow's by a few picoseconds. Each model load also reads the early model
and fails unless both hold the same pins.

``make view-accuracy`` compared each func model pair with the flat layout
at every port, setup and hold::

    accuracy: slow: PASS, no port optimistic by more than 0.020 ns, 2 checks pessimistic
    accuracy: fast: PASS, no port optimistic by more than 0.020 ns, 2 checks pessimistic

At every port with a port budget the models lie within 0.010 ns (slow) and
0.006 ns (fast) of the flat layout, ``rst_n`` 0.006 ns and ``presetn``
12.5 ns on the safe side. On release 1.0's models the same check failed at
``rst_n`` (+1.401 ns) and ``presetn`` (+0.812 ns); with a late model alone
at the slow corner it failed at 221 checks, up to +0.105 ns of hold at
``res_valid``. ``make density`` gave the table of run 11.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 99fddc7, with an empty ``HOME``,
ended with ``10 passed, 0 failed`` in 3 minutes. The fill and the layout
after global placement are not part of CI; ``make signoff`` above builds
them.

Unchecked
---------

The lock check has nothing to compare in a clone outside the project's
folder; it passed in runs 12 and 13. Sign-off does not see the fill in its
extraction, and its density rules were not run (run 11).
