Runs 36 and 37: release 1.6
===========================

Run 36: release run
-------------------

Inputs: the layout of run 35 (commit 9c1cc9c), ``signoff run
signoff/sterna_csc_compact.toml --release`` into its own folder.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  slack        39 of 39 items passed, 102 s
    PASS  ir           2 of 2 items passed, 420 s
    PASS  lvs          10 of 10 items passed, 552 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 10 minutes, with the figures of run 35 and nothing pending. As
a release run, DRC ran without the kit's extra rules, which run 35 ran.

Run 37: clean clone, three layouts
----------------------------------

Inputs: a clean clone of commit 625a6b8 in a folder beside the locked
limits, with ``build`` an empty folder, then ``make signoff
PNR_THREAD_LIMIT=8``. It rebuilt every layout from the committed files and
signed each off in turn, with its own checks, its density and, on the 150
MHz grade and the compact derivative, the reach, power-group and SRAM
reports, in 143 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 204 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 31 passed; not applicable: rebuilt, levels, faults
    own-checks: PASS, 6 checks
    PASS: every layer of the block meets its global and window bars
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sterna_csc_f150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS, 6 checks
    PASS: every layer of the block meets its global and window bars
    reach: 925 cells, 2553 pins tried, 2553 reachable, 925 cells with every pin reachable (100.0%)
    reach: 10 clock gates listed as unreachable, 10 of them found so
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS, 6 checks
    PASS: every layer of the block meets its global and window bars
    reach: 1025 cells, 2829 pins tried, 2829 reachable, 1025 cells with every pin reachable (100.0%)
    reach: 41 clock gates tried with GATE moved to the tie-high net, 41 reachable
    3 passed, 0 failed

Every final DEF came out byte for byte that of the released layout:
release 1.3's base (``08563fda...``) and ECO (``2a6bd001...``), release
1.4's 150 MHz grade (``89719a72...``) and the compact derivative of run 35
(``a077ef55...``). Each GDS is equal to the working tree's on every layer
(``scripts/gds_layers.py``, no mask changed). The commits after 625a6b8
change records and documents only. The clone's whole sign-offs ran one at
a time, and none overlapped another whole sign-off.
