Runs 31 and 32: release 1.5
===========================

Run 31: release run
-------------------

Inputs: the layout of run 29 (commit e4477dd), ``signoff run
signoff/sterna_csc_compact.toml --release`` into its own folder.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  slack        39 of 39 items passed, 86 s
    PASS  ir           2 of 2 items passed, 336 s
    PASS  lvs          10 of 10 items passed, 450 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 8 minutes, with the figures of run 29 and nothing pending. As
a release run, DRC ran without the kit's extra rules, which run 29 ran.

Run 32: clean clone, three layouts
----------------------------------

Inputs: a clean clone of commit 73bd11a in a folder beside the locked
limits, with ``build`` an empty folder, then ``make signoff``. It rebuilt
every layout from the committed files and signed each off in turn, with its
own checks, in 129 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 196 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 31 passed; not applicable: rebuilt, levels, faults
    own-checks: PASS, 6 checks
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sterna_csc_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS, 6 checks
    reach: 925 cells, 2553 pins tried, 2553 reachable, 925 cells with every pin reachable (100.0%)
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS, 6 checks
    reach: 1025 cells, 2829 pins tried, 2829 reachable, 1025 cells with every pin reachable (100.0%)
    3 passed, 0 failed

``make power-groups`` and ``make sram-paths`` passed on the 150 MHz grade
and on the compact derivative. Every final DEF came out byte for byte that
of the released layout: release 1.3's base (``08563fda...``) and ECO
(``2a6bd001...``), release 1.4's 150 MHz grade (``89719a72...``) and the
compact derivative of run 29 (``b7bfd7d9...``). Each GDS is equal to the
working tree's on every layer (``scripts/gds_layers.py``, no mask changed).
The commits after 73bd11a change records, documents and the trial's
make file only.
