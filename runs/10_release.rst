Run 10: release 1.0
===================

Clean checkout
--------------

Inputs: a fresh clone of commit 4ed186a, with no build folder. ``make
signoff`` ran synthesis, the whole flow and the views (about 3 minutes),
then the whole sign-off and the project's own checks, in 25 minutes on
8 cores::

    final: func_slow worst setup slack 0.102 ns, hold slack 0.098 ns
    final: func_fast worst setup slack 0.538 ns, hold slack 0.056 ns
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=29016 die_area_um2=2.0468e+06 power_mw=46.116 setup_slack_ns=0.10221 hold_slack_ns=0.055493
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check-power: idle over full load 9.3%, at most 15%
    check-power: partial over full load 42.6%, at most 45%
    own-checks: PASS, 6 checks

The final DEF is byte for byte that of run 09, and every figure of the
record equals run 09's. The lock check had nothing to compare in a clone
outside the project's folder; it passed in run 09 and in the release run
below.

Release run
-----------

Inputs: the layout of run 09 (commit 848d917, the same layout as above),
``signoff run signoff/sterna_csc.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 419 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 7 minutes on 8 cores. Its report marks the run as a
release, with no check left out and nothing pending. For a release of this
size the command runs the kit's DRC deck without its extra rules, which run
09 and the clean checkout did run, and passed.

Hand-off views
--------------

On the layout of run 09, in the project's checkout, ``make view-load`` read
every hand-off set in OpenROAD::

    load: flat func slow corner, worst setup 0.102 ns, hold 0.098 ns
    load: flat func fast corner, worst setup 0.622 ns, hold 0.055 ns
    load: flat shift slow corner, worst setup 5.337 ns, hold 0.302 ns
    load: flat shift fast corner, worst setup 6.644 ns, hold 0.075 ns
    load: model func slow corner, 389 pins in sterna_csc_slow
    load: model shift fast corner, 389 pins in sterna_csc_shift_fast

The flat sets are read without port drivers, so their slacks differ from
sign-off's by a few picoseconds at the fast corner. The target failed, as it
must, on a copy of the views whose slow SPEF lacked one net.

``make view-accuracy`` compared each func model with the flat layout at
every port, setup and hold::

    accuracy: slow: largest difference +1.401 ns, setup at rst_n
    accuracy: fast: largest difference +0.610 ns, setup at rst_n

At every port with a port budget the models lie within 0.010 ns (slow) and
0.006 ns (fast) of the flat layout. The reset ports are the exception, as
the integration notes explain. ``make density`` measured every metal layer
of the GDS below the kit's minimum density (Metal1 26.6%, Metal5 12.8%,
TopMetal1 5.7%), with the block holding no fill.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 4ed186a, with an empty ``HOME``,
ended with ``10 passed, 0 failed`` in 3 minutes 49 seconds.

Unchecked
---------

The items that run 09 lists as unchecked stand: density, which sign-off's
DRC leaves out and the block does not meet without the chip's fill, the
random part of the RTL comparison, and the two mutants that only the macro
activity check catches.
