Runs 38 and 39: release 1.7, the bench without its known gaps
=============================================================

Release 1.7 changes the bench, its faults and the project's own checks, and
no RTL, constraint, flow setting or layout. Both runs judge the layouts of
releases 1.3, 1.4 and 1.6 with the new bench.

Run 38: clean clone
-------------------

Inputs: a clean clone of commit 89dec84 in a folder beside the locked
limits, with ``build`` an empty folder. ``make eco``, ``make GRADE=f150 gds
views`` and ``make GRADE=compact gds views`` with ``PNR_THREAD_LIMIT=8``
built the four layouts from the committed files in 53 minutes. The clone
was then brought forward to commit 5cf4cfa, which changes the bench, the
faults and the checks but no input of the flow, and ``make signoff
PNR_THREAD_LIMIT=8`` rebuilt nothing but the base's sources, signed off
each layout in turn and ran its own checks and the TILE_COUNT wrap bench,
in 106 minutes:

::

    PASS  mutants      2 of 2 items passed, 148 s
    PASS  faults       3 of 3 items passed, 100 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 32 passed; not applicable: rebuilt, levels
    own-checks: PASS, 6 checks
    PASS: every layer of the block meets its global and window bars
    check-ready-paths: PASS
    ready fault: PASS, the check named the planted gate and the planted arc
    PASS  mutants      2 of 2 items passed, 196 s
    PASS  faults       3 of 3 items passed, 95 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sterna_csc_f150: 31 passed; not applicable: frozen, rebuilt, levels
    reach: 10 clock gates listed as unreachable, 10 of them found so
    PASS  mutants      2 of 2 items passed, 147 s
    PASS  faults       3 of 3 items passed, 106 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_compact: 31 passed; not applicable: frozen, rebuilt, levels
    reach: 41 clock gates tried with GATE moved to the tie-high net, 41 reachable
    tile count: PASS in 383 s
    4 passed, 0 failed

Every final DEF came out byte for byte that of the released layout:
release 1.3's base (``08563fda...``, run 19) and ECO (``2a6bd001...``, run
20), release 1.4's 150 MHz grade (``89719a72...``, run 25) and the compact
derivative of release 1.6 (``a077ef55...``, run 35). Each GDS is equal to
the working tree's on every layer (``scripts/gds_layers.py``). The figures
of every record check are those of the releases (setup +0.147, +0.269 and
+0.204 ns, hold +0.083, +0.068 and +0.070 ns, 45.955, 52.705 and 46.39 mW),
and the own power check gave the same idle and partial figures as before,
so the power windows did not move. The whole sign-offs ran one at a time.

Each configuration now counts the fault check, which release 1.6 had
nothing for. Each fault was caught by its own run:

::

    mbist_en_stuck        bench:run/test=mbist: BENCH FAIL mbist_dout 000000000000 at edge 1287, 001efff7fffe expected from test read 1
    error_count_wraps     bench:run/test=framing: BENCH FAIL past the limit: ERROR_COUNT reads 1, 65535 to 65535 expected after 65537 to 65537 events
    index_valid_no_reset  bench:run/test=core_reset,seed=5: BENCH FAIL res_valid 1 at edge 11415, 18 edges after rst_n in scan mode, which returns no result

At 6.666 ns the edges are 1314 and 11469. The mutant check drew the same 30
mutants and 20 control mutants in each configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All, before (run) and now
     - Control, before and now
     - Survivors now
   * - ``sterna_csc_eco``
     - 29 of 30 (20), 30 of 30
     - 18 of 20, 18 of 20
     - 98, 105
   * - ``sterna_csc_f150``
     - 29 of 30 (25), 30 of 30
     - 18 of 20, 18 of 20
     - 98, 105
   * - ``sterna_csc_compact``
     - 29 of 30 (35), 30 of 30
     - 18 of 20, 18 of 20
     - 98, 105

Times of the twelve runs in the bench and gate-level checks, per start
(walltimes summed from the logs, seed 1; other work shared the machine):

.. list-table::
   :header-rows: 1

   * - Configuration
     - RTL
     - synthesized netlist
     - final netlist
     - final netlist before (run)
   * - ``sterna_csc_eco``
     - 5.1 s
     - 13.7 s
     - 135.8 s
     - 137.1 s (20)
   * - ``sterna_csc_f150``
     - 4.5 s
     - 18.8 s
     - 160.2 s
     - 127.6 s (25)
   * - ``sterna_csc_compact``
     - 4.8 s
     - 14.6 s
     - 131.3 s
     - 115.3 s (31, release 1.5's layout)

The final netlists take far more than the 40 s that the RTL runs are held
to, as they did before; the framing run alone takes about 70 s there. The
f150 gate-level runs shared the machine with CI. A side-by-side run of the
framing run before and after the change showed no cost of the bench's new
compares.

Commits after 5cf4cfa add steps to ``make signoff`` that run 38 did not
run. They ran in the working tree on the same layouts: ``make gate-bench``
passed all twelve runs four-state on each final netlist in about 20 s, and
``make mutant7-proof`` passed in 8 minutes at commit b25a904 (proof with z3
in 25 s and yices in 153 s, witness at step 14, cuts as in the bench guide)
and its cuts again in 2 minutes at commit 2ce8041.

Run 39: release runs
--------------------

Inputs: the layouts in the working tree's ``build`` (the same final DEFs as
run 38), ``signoff run signoff/sterna_csc_NAME.toml --release`` for each of
the three configurations in its own folder, one at a time, at commit
3b81376, whose sign-off inputs are those of 5cf4cfa:

::

    PASS  faults       3 of 3 items passed, 102 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_eco: 32 passed; not applicable: rebuilt, levels
    PASS  faults       3 of 3 items passed, 104 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sterna_csc_f150: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       4 of 4 items passed, 980 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sterna_csc_compact: 31 passed; not applicable: frozen, rebuilt, levels

The runs took 851, 804 and 1,575 s, nothing pending. As release runs, DRC
ran without the kit's extra rules, which run 38 ran. The compact
configuration's release run also tried the TILE_COUNT fault, which runs the
wrap bench on a clean copy and on the faulty one:

::

    tile_count_saturates  the command exited with 2 and printed 'BENCH FAIL TILE_COUNT reads 65535 after 65536 tiles, 0 expected'

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME``: 17 passed, 0 failed, in
424 s on commit b25a904.
