Runs 49 to 52: release 1.9, the SECDED derivative
==================================================

Run 49: outline frozen, repair judged as sign-off times
-------------------------------------------------------

Inputs: the derivative's RTL of commit 2093b2b, unchanged, with its outline
frozen in ``config_ecc.tcl`` at 338 rows of 3,996 sites (commit f8dd086)
and the routed repair judged on OpenROAD's timer, one mode and corner a
session (commit 8c112c7). ``make GRADE=ecc gds views PNR_THREAD_LIMIT=8``
rebuilt it from synthesis in the working build folder.

The floorplan printed the same rows and sites as the rule had given, and
every stage to detailed route gave run 46's figures to the picosecond
(placement +0.175 ns, clock trees -0.096 ns, global route +0.008 ns,
routed +0.018 ns in the router's timer). The repair stage then printed::

    eco: router's timer, setup slack 0.018 ns, hold slack 0.068 ns
    eco: func_slow in OpenROAD's timer, setup slack 0.170 ns, hold slack 0.187 ns
    eco: func_fast in OpenROAD's timer, setup slack 0.549 ns, hold slack 0.077 ns
    eco: setup slack 0.170 ns against a margin of 0.150, hold slack 0.077 ns against 0.050, 0 limit violations
    eco: nothing to repair

In run 46 the router's figure had started a repair that resized one cell,
rerouted four nets and gained nothing. That change is gone, so the final
DEF moved from ``95b5697d`` to ``7cbe550a``. The timing with the fill is
that of run 46: +0.165 ns setup at the slow corner and +0.070 ns hold at
the fast one.

The cause of the gap between the router's +0.018 ns and sign-off's +0.170
ns on ``mbist_en`` to ``req_ready`` was found by timing the routed
database at ``func_slow`` alone in both timers with the same parasitics
(``9_detail_route_slow.spef``): the router's timer gave +0.018 ns and
OpenROAD's +0.170 ns. The router takes the clock of the register that the
port budgets count from at 1.599 ns at the launch and 1.447 ns at the
capture, the same arrival derated late and early, and OpenROAD takes 1.619
ns at both ends. With the fill the path reads +0.165 ns, 0.026 ns less
than without it.

The same timing of every released layout's routed database gave the same
repair decision under either timer (flow guide, Repair on the routed
layout), and the released layouts that were built again with the new
stage in a clean clone (run 52) came out byte for byte.

Run 50: the derivative signed off with --record
-----------------------------------------------

``signoff run signoff/sterna_csc_ecc.toml --record`` on the layout of run
49, into its own folder, with the design file of part 1 (the release bench
as the level's bench), in 42 minutes::

    PASS  bench        16 of 16 items passed, 119 s
    PASS  slack        39 of 39 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  drc          3 of 3 items passed, 2304 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 206 s
    SIGNOFF PASS sterna_csc_ecc: 30 passed; not applicable: frozen, rebuilt, levels, record

``goals`` now judges the die against the locked outline (2,520,332 um2,
at most 2,520,333). Of the 19 figures written, three moved by less than
0.01 %: cell area 669,129 to 669,127 um2, hold +0.076515 to +0.076501 ns,
power 52.296 to 52.2959 mW. Setup stays +0.170 ns (``mbist_en`` to
``req_ready``; the worst register path +0.296 ns), IR drop 0.082 % on VDD
and 0.065 % on VSS, DRC 0 markers.

The own checks of ``make signoff-ecc`` ran on the same layout, all 16
passing: scan shift, four-state reset, 94.6 % of flops behind clock gates
(4,191 of 4,428), the clock trees (``clk`` 1.52 to 1.73 ns, skew 0.206 ns,
slow), TopMetal2 empty, utilization 53.03 %, density of every layer in
every window, spare reach (2,967 of 2,967 pins, 43 of 43 gates), power
groups (partial 43.9 %, idle 11.7 % of 29.77 mW of cells), SRAM paths (read
paths +1.40 to +1.54 ns slow, hold into the macros at least +0.073 ns
fast), the ready paths and their fault, the release bench on the final
netlist (12 of 12), the code runs on it (9 of 9), the mouths (191, 173,
203 and 242 nets), the crossing proofs and their faults, the abstract
check and its fault, ``make view-accuracy`` (no port optimistic by more
than 0.020 ns) and ``make view-load``.

Run 51: the derivative's bench as the level's bench
---------------------------------------------------

Commit 5fa1e0a names the derivative's own bench in ``design_ecc.json``
(twelve runs: workload, partial and idle alone, the other nine release
runs each followed by a code run) and keeps the release bench of release
1.7 as an extra bench. ``signoff run signoff/sterna_csc_ecc.toml --only
design,bench,coverage,mutants,gatesim,faults`` on the layout of run 49, into
its own folder, in 35 minutes beside the clean clone's sign-off::

    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  bench        16 of 16 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 485 s
    PASS  gatesim      24 of 24 items passed, 724 s
    PASS  faults       12 of 12 items passed, 1351 s
    figures: bench_pixels_per_kcycle=1000 bench_window_from_ns=5741.1 bench_window_to_ns=67174 bench_latency_cycles=28 bench_request_duty_permille=349

The bench figures equal run 50's, which the release bench gave, so nothing
was recorded again. The twelve runs took 11.5 s together in Verilator, and
passed on the synthesized and the final netlist from three random starts
and from ones. What each bench catches by itself, from the notes of the
coverage and mutant checks:

=============================  ===========  ===========  ============  ===========  ==========
Bench                          Lines        Branches     Mutants, all  Control      Faults
=============================  ===========  ===========  ============  ===========  ==========
derivative's, level's bench    100 %        99.6 %       30 of 30      18 of 20     12 of 12
release bench of 1.7 alone     92.6 %       90.2 %       23 of 30      17 of 20     3 of 12
bar at a release               90 %         90 %         26 of 30      14 of 20     every one
=============================  ===========  ===========  ============  ===========  ==========

The release bench's figures are those of run 46 on the same RTL, not
measured again. The survivors are 99 (the fetch read enable stuck at 1)
and 105 (the read done flag of u_sram_6 stuck at 1), which only add macro
reads. ``make GRADE=ecc activity-sim-fault`` catches both, in 11 and 12 of
its 12 runs. Each fault was caught by the run that its ``fails`` names:

================================  ==========================================
Fault                             Run of the derivative's bench
================================  ==========================================
``index_valid_no_reset``          ``test=core_reset,seed=5,ecc=core_reset``
``mbist_en_stuck_ecc``            ``test=mbist,ecc=test_planes``
``error_count_wraps_ecc``         ``test=framing,ecc=past_patch``
``ecc_check_bit_6_missed``        ``test=edges,ecc=single_bits``
``ecc_first_row_bit``             ``test=velocity,seed=3,ecc=double_bits``
``ecc_past_range_parity``         ``test=framing,ecc=past_patch``
``ecc_arm_per_beat``              ``test=framing_beats,ecc=arming``
``ecc_test_check_early``          ``test=mbist,ecc=test_planes``
``ecc_sticky_below_saturation``   ``test=both_resets,seed=11,ecc=saturation``
``ecc_arm_sync_reset``            ``test=core_reset,seed=5,ecc=core_reset``
``ecc_release_no_restart``        ``test=apb_reset,seed=7,ecc=apb_reset``
``ecc_group_block_decode``        ``test=registers,ecc=registers``
================================  ==========================================

The shared part of each run gave the release bench's own output lines,
line for line, in Verilator and in the simulator, and each code part those
of the code run alone shifted in time. ``make ecc-bench``, ``make
ecc-bench-fault``, ``make ecc-stuck-bit-sim``, ``make ecc-model-check`` and
``make ecc-cases-check`` pass with it.

Run 52: release and clean clone, all six layouts
------------------------------------------------

A clean clone of the repository, placed beside the locked limits, with
``build`` a link to an empty cache folder. Old build folders of the working
copy were removed first, and 81 GB of the disk were free at the start (68
GB at the end). The released layouts and the derivative were built at
commits f8dd086 (the 133 MHz base and ECO, the 150 MHz grade), ee7ce81
(compact, low-power, the derivative), and then, at commit 48e8eb5, ``make
signoff SIGNOFF_FLAGS=--release PNR_THREAD_LIMIT=8`` ran once over all of
them, every whole sign-off at the release bars. It ran the routed repair
stage of the 133 MHz base and of the 150 MHz grade again, since its inputs
had changed, with the same decision and the same database. It took 143
minutes::

    SIGNOFF PASS sterna_csc_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS sterna_csc_f150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sterna_csc_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sterna_csc_lowpower: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sterna_csc_ecc: 31 passed; not applicable: frozen, rebuilt, levels
    tile count: PASS in 326 s
    mutant 7 cut: PASS, every cut decided and the bypassed synchronizer shows the mutant
    7 passed, 0 failed

Each report marks its run as a release with nothing open. Each compared
the lock (0 of 32 locked files changed) and its record. The derivative
compared all 21 of its figures with run 50's. Its release run, check by
check:

::

    PASS  lock, design, size, structure, antenna, equiv, crossings, parasitics,
          electrical, corners, slack, grid, bench, placement, macros, coverage,
          exceptions, clocks, constrained, sdc, power, drc, gatesim, mutants,
          rtl, ir, lvs, routing, goals, faults (12 of 12), record (21 of 21)
    N/A   frozen, rebuilt, levels

At the release only the derivative's bench counts. It gave 100 % of lines,
99.6 % of branches, 30 of 30 and 18 of 20 mutants (survivors 99 and 105),
and every fault was caught by its named run. Sign-off figures: setup
+0.170 ns, hold +0.077 ns, 52.30 mW, IR drop 0.082 %, 0 DRC markers. Every
layout's own checks passed, ``make density`` among them. The power ratios
were 43.2 % and 10.1 % (150 MHz), 43.0 % and 9.9 % (compact), 43.5 % and
10.7 % (low-power) and 43.9 % and 11.7 % (derivative). The derivative's
own checks also ran ``make gate-bench`` (the release bench, 12 of 12 on
the final netlist), ``make ecc-gate-bench``, the crossing proofs, ``make
abstract-check`` with its fault, ``make view-accuracy`` and ``make
view-load``.

=====================  ============  ============  ==============================
Layout                 Final DEF     Release       Compared with
=====================  ============  ============  ==============================
133 MHz base           ``08563fda``  1.3           run 19, byte for byte
133 MHz ECO            ``2a6bd001``  1.3           run 20, byte for byte
150 MHz                ``89719a72``  1.4           run 25, byte for byte
compact                ``a077ef55``  1.6           run 35, byte for byte
low-power              ``58395b0f``  1.8           run 42, byte for byte
SECDED                 ``7cbe550a``  1.9           run 49, byte for byte
=====================  ============  ============  ==============================

Every GDS of the clone was equal on all 21 of its layers to that of the
working build (``scripts/gds_layers.py``). The base of release 1.3 was
built and its ECO signed off. The base's own sign-off (``make
signoff-base``) was not run in this clone.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of commit ba891ef, in
one lane beside run 52: 37 passed, 0 failed, in 1,165 s. The derivative's
function check took 379 s of that, because its bench's C++ takes about 4.5
minutes to compile on one core. With the steps in two lanes (commit
ef6ba08), in a fresh clone beside run 52: 37 passed, 0 failed, in 610 s,
and on commit 5bdccca alone on the machine in 495 s.
