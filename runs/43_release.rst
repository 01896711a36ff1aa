Runs 43 and 44: release 1.8
===========================

Run 43: the release run
-----------------------

``signoff run signoff/sterna_csc_lowpower.toml --release`` on the layout of
run 42 (final DEF ``58395b0f...``), in its own folder, at commit 1d6a385,
whose record holds run 42's figures:

::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 219 s
    PASS  slack        39 of 39 items passed, 144 s
    PASS  power        4 of 4 items passed, 401 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 144 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_lowpower: 31 passed; not applicable: frozen, rebuilt, levels

The report marks the run as a release with nothing pending. Its figures are
those of run 42: 34.79 mW, setup +0.224 ns, hold +0.090 ns. All seven
faults were caught as in run 42, and the mutant draw gave 29 of 30 and 18
of 20 again, with survivors 29, 98 and 105.

Run 44: make signoff in a clean clone
-------------------------------------

``make signoff PNR_THREAD_LIMIT=8`` in a clean clone of the repository
placed beside the locked limits, with ``build`` a link to an empty cache
folder. The four released layouts were built at commit 77cc5af in 56
minutes, then the clone was brought forward to commit c592db8, which ran
the repair stage of each released layout again with the same result (the
new hold aim is unset there) and built the low-power revision in 21
minutes, and then to commit 07134bc, where ``make signoff`` ran:

::

    SIGNOFF PASS sterna_csc_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS sterna_csc_f150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sterna_csc_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sterna_csc_lowpower: 31 passed; not applicable: frozen, rebuilt, levels

Each configuration compared the lock and its record, and the low-power one
its record with run 42's figures. The own checks, ``make density`` and the
ready-path check with its fault passed on every layout, and the gate-level
bench, reach, power-group and SRAM reports on the 150 MHz grade, the
compact derivative and the low-power revision (check-power 43.5 % and
10.7 % again). ``make tile-count-sim`` passed in 511 s and ``make
mutant7-proof`` with its cuts, and the run ended with "6 passed, 0 failed"
after 175 minutes.

Every final DEF came out byte for byte that of runs 19, 20, 25 and 35
(``08563fda``, ``2a6bd001``, ``89719a72``, ``a077ef55``) and the low-power
one that of run 42 (``58395b0f``), and every GDS equal on every layer to
that of the main build (``scripts/gds_layers.py``, 21 layers held, none
changed). The base of release 1.3 was built and its ECO signed off; the
base's own sign-off (``make signoff-base``, with the bench of release 1.2)
was not run in this clone.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of commit 1d6a385: 23
passed, 0 failed, in 677 s, with the release run of run 43 beside it
on the machine. Its new steps are the low-power revision's activity check
and mutants, the lockstep run and its faults, and its flow through scan
stitching, equivalence and early sign-off.
