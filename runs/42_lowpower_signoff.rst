Run 42: the low-power revision signed off
=========================================

Inputs: commit c592db8, ``make GRADE=lowpower PNR_THREAD_LIMIT=8 gds views``
into ``build/lowpower`` (final DEF ``58395b0f...``), then ``signoff run
signoff/sterna_csc_lowpower.toml --record`` into its own folder, and the
project's own checks on the same layout (``make signoff-lowpower``'s steps,
``make view-accuracy`` and ``make view-load``). The benches of commit 66bc4e0
share their code in ``tb/csc_bench.svh`` and build nothing that the layout
reads.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 159 s
    PASS  slack        39 of 39 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 237 s
    PASS  power        4 of 4 items passed, 378 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  lvs          10 of 10 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 164 s
    figures: ... die_area_um2=1.6799e+06 cell_area_um2=5.8409e+05 wire_length_um=1.7205e+06 power_mw=34.791 period_ns=7.5 setup_slack_ns=0.22365 hold_slack_ns=0.090219 ...
    SIGNOFF PASS sterna_csc_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, record

The whole run took 33 minutes and wrote the run's 19 figures to
``signoff.csv`` under ``sterna_csc_lowpower``. Power 34.79 mW at full load
against the goal of 41.75 mW, setup +0.224 ns at the slow corner, hold
+0.090 ns at the fast corner, IR drop 0.117 % (1.40 mV). Die 1,679,944 um2,
38,941 placed cells, 584,090 um2 of cells, wire 1,720,466 um, DRC with the
kit's whole deck 0 markers, LVS clean. Coverage 100 % of lines and
branches.

==================  ==========================  ==========================
Sign-off power      Compact, release 1.6        Low-power revision
                    (run 35)                    (run 42)
==================  ==========================  ==========================
Macros              13.16 mW                    2.69 mW
Flops               16.64 mW                    16.03 mW
Clock trees, gates  7.70 mW                     7.16 mW
Logic               8.88 mW                     8.91 mW
Total               46.39 mW                    34.79 mW (-25.0 %)
==================  ==========================  ==========================

The macro figures rest on the kit's typical-corner model and the sign-off's
independent duties of the enables, and are estimates.

Mutants and faults
------------------

The draw of this configuration differs from the mainline's, since one of
its files does. 29 of 30 mutants and 18 of 20 in control logic were
caught. The survivors are 98 and 105, which change only when a macro or a
capture register is clocked, as in every release, and 29, the macro enable
of u_sram_0 set at every edge. That one only adds macro reads, since each
such edge loads the mark with 0 and the next repeated read goes to the
macro, so no port shows it. In the mainline the same mutant changes the
macro's pins alone and was set aside. The macro activity check catches it
in all 13 of its runs (``make GRADE=lowpower activity-sim-fault``, mutant
``enable_without_access``).

All seven faults were caught: ``mbist_en_stuck`` by the mbist run,
``error_count_wraps`` by the framing run, ``index_valid_no_reset`` by
core_reset, ``reuse_address_after_access`` by the workload run,
``reuse_held_after_write`` by the edges run, and ``reuse_held_in_scan``
and ``reuse_address_range_bit`` by ``make reuse-lockstep-sim`` (scenarios j
and b).

Own checks
----------

::

    check-power: idle over full load 10.7%, at most 15%
    check-power: partial over full load 43.5%, at most 45%
    gating: 3682 of 3862 design flops behind 134 clock gates, 95.3% (at least 90%)
    fill timing: func_slow setup 0.207 ns, hold 0.220 ns, met
    fill timing: func_fast setup 0.595 ns, hold 0.083 ns, met
    reach: 41 clock gates tried with GATE moved to the tie-high net, 41 reachable
    accuracy: slow: PASS, no port optimistic by more than 0.020 ns, 4 checks pessimistic
    lef pins: PASS, outline and pins equal

The own checks (scan shift, four-state reset, power, clocks, TopMetal2,
utilization 65.15 %), ``make density`` (Metal2 to Metal5 at least 33.95 %
in every window), ``make spare-reach`` (2,829 of 2,829 pins),
``make sram-paths`` (read paths +1.32 to +1.41 ns at the slow corner with
the fill, hold into the macros at least +0.083 ns), ``make
check-ready-paths`` and its fault, ``make gate-bench`` (twelve runs
four-state on the final netlist), ``make read-reuse-probe``, ``make
mouth-nets``, ``make view-accuracy``, ``make view-load`` and ``make
lef-pins`` passed. Power by load, standard cells at the typical corner
with the fill grounded, against the compact derivative of release 1.6:

=================  ===========  ===========
Load               Compact      Low-power
=================  ===========  ===========
Full               28.28 mW     27.42 mW
35 % duty          12.16 mW     11.92 mW
                   (43.0 %)     (43.5 %)
Idle               2.81 mW      2.93 mW
                   (9.9 %)      (10.7 %)
Macros, full load  13.16 mW     2.69 mW
=================  ===========  ===========

Not checked
-----------

The trial patch on a gated spare flop ran on this layout afterwards
(``make trial TRIAL_BASE=lowpower``): it took the flop of ``spare_c12``,
111.8 um from the old flop, and four more spares, routed 12 nets with no
violation and no antenna violation, and passed equivalence, the scan shift
and the twelve gate-level runs. Its sign-off against the base was not run.
The mutant count of the general draw, 29 of 30, is one
below release 1.7's 30 of 30 for the mainline's draw; the survivor changes
no output.
