# STERNA-CSC

STERNA-CSC is the color-flow scan converter of a point-of-care ultrasound
ASIC. It reads polar patches of lag-one autocorrelation and power from the
frame-memory DMA, interpolates them bilinearly at each display pixel that the
compositor requests, and only then converts the result to velocity, variance
and power, so velocity never smears across the aliasing wrap. It returns one
pixel per cycle with a constant latency of 28 cycles, at 133 MHz or, in its
150 MHz grade, at 150 MHz, and at 133 MHz on an outline 17.9% smaller in its
compact derivative, whose low-power revision draws a quarter less at full
load. Its SECDED derivative of release 1.9, whose line store corrects
single-bit errors and detects double-bit errors, runs at 133 MHz on an
outline 23% larger. The block is hardened as one flat level, `sterna_csc`,
on IHP SG13G2, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros (256x64 in
the SECDED derivative) as a double-buffered line store.

![Layout of sterna_csc, 150 MHz grade](doc/layout.png)

![Layout of sterna_csc, compact derivative](doc/layout_compact.png)

![Layout of sterna_csc, low-power revision](doc/layout_lowpower.png)

The pictures (`make doc/layout.png`, `make doc/layout_compact.png` and
`make doc/layout_lowpower.png`, drawn from the final placements of the 150
MHz grade, the compact derivative and its low-power revision at the same
scale) show the eight macros in grey in two columns
at the west and east edges, the density of the standard cells from pale to
dark, and the pins. The wrappers' registers fill the channels between each
facing pair of macros, the select stage and interpolator fill the centre
column, and the coordinate and velocity units fill the north band. The
small spots on a regular grid, also in the pale areas, are the clusters of
spare cells, none of them in the channels. In the compact derivative the
centre column is 368 um wide instead of 534 um and thinned beside the
back-to-back macros, where the buses between the upper and lower channels
pass, and the north band is 379 um high instead of 511 um.

## Release 1.9

Release 1.9 is the SECDED derivative (`make GRADE=ecc gds views`,
`build/ecc`): STERNA-CSC with a line store that corrects a single-bit error
and detects a double-bit error in every cell that a pixel reads, so a
bit-cell fault that appears in the field is corrected or reported instead
of reaching the display unseen. It has the 133 MHz grade's function, ports,
pin edges and order, clocks, modes, port budgets, constraints and 28-cycle
latency, with eight RM_IHPSG13_1P_256x64_c2_bm_bist macros whose words
carry a (55,48) odd-weight-column code, the registers ECC_CTRL to
ECC_INJECT at 0x080 to 0x094, and an SRAM test port with two planes
(specification, SECDED derivative; interface, Error correction). It takes a
slot of its own on the chip (integration notes, The SECDED derivative).
Releases 1.3, 1.4, 1.6 and 1.8 keep their sources, settings and layouts,
and rebuild byte for byte; the one flow change of this release, the routed
repair's decision in OpenROAD's timer, is set for the derivative alone.

![Layout of sterna_csc, SECDED derivative](doc/layout_ecc.png)

| Layout | Release | Commit | Runs | Build |
|---|---|---|---|---|
| SECDED, 133 MHz | 1.9 | the commit of this README; RTL of 2093b2b, layout of 8c112c7, bench of 5fa1e0a, the clean clone at 48e8eb5 | 45 to 48 (first pass), 49 (outline and repair), 50 (sign-off), 51 (bench), 52 (release and clean clone) | `make GRADE=ecc gds views`, `build/ecc` |

The RTL has been frozen since commit 2093b2b. The outline is the one that
the rule of 53% starting utilization at aspect 1.5 gave on the frozen
netlist (32,068 cells, 554,203 um2 with scan flops, and 745,444 um2 of
macros), now frozen in the settings at 338 rows of 3,996 sites and bounded
by the specification. The final DEF is `7cbe550a` (run 49); it moved from
the first pass's `95b5697d` because the routed repair no longer changes one cell
for a path that the router's timer misreads (row 119 below).

Targets of the derivative, on the layout of run 49:

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `--record` (run 50) | `signoff run signoff/sterna_csc_ecc.toml` |
| Release | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS as a release, 31 checks, nothing open, its record compared with run 50's (21 of 21), from a clean clone (run 52) | `make signoff SIGNOFF_FLAGS=--release`, run 52 |
| Outline | die at most 2,520,333 um2 | 1,938.24 x 1,300.32 um = 2,520,332 um2, core 1,918.08 x 1,277.64 um | sign-off `goals`, run 50 |
| Setup, slow corner | at least +0.10 ns, with the fill too | +0.170 ns at sign-off (`mbist_en` to `req_ready`, registers +0.296 ns); +0.165 ns with the fill at its worst | sign-off `slack`, `make fill-timing`, runs 49 and 50 |
| Hold, fast corner | at least +0.05 ns, with the fill too | +0.077 ns at sign-off; +0.070 ns with the fill at its worst | sign-off `slack`, `make fill-timing`, runs 49 and 50 |
| Throughput, latency | one pixel a cycle, constant 28 | 1000 pixels per 1000 cycles, 28 cycles in every run | sign-off `bench`, `goals`, run 50 |
| Idle, 35% duty | at most 15% and 45% of full load | 11.7% and 43.9% of 29.77 mW of standard cells | `make check-power`, run 50 |
| Flops behind clock gates | at least 90% | 94.6% (4,191 of 4,428), 43 of 43 spare flops gated | `make check-power`, run 50 |
| Full-load power | | 52.30 mW (133 MHz grade 45.95 mW), of it about 17.3 mW in the macros, an estimate from the typical-corner macro model | sign-off `power`, `make power-groups`, run 50 |
| Size | at most 66,000 cells | 32,068 synthesized (31,726 without buffers and ties), 43,780 placed | sign-off `size`, `placement`, run 50 |
| Density, IR drop, DRC, LVS, antennas | the kit's density; at most 3%; clean | every layer in every window (Metal2 at least 27.2%); 0.082% on VDD, 0.065% on VSS; 0 markers; LVS clean; no antenna violation | `make density`, sign-off `ir`, `drc`, `lvs`, `antenna`, run 50 |
| Bench of the level | its own, under the bench's rules | twelve runs in 11.5 s, each with a watchdog | sign-off `bench`, run 51 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20, by the level's bench alone | 100% of lines, 99.6% of branches; 30 of 30 and 18 of 20 | sign-off `coverage`, `mutants`, runs 51 and 52 |
| Faults | each caught | 12 of 12, each by a named run of the level's bench | sign-off `faults`, runs 51 and 52 |
| Release bench of 1.7 | passes on the RTL and the final netlist | 12 of 12 on the RTL, 12 of 12 four-state on the final netlist | sign-off `bench` in run 50, where it was still the level's bench; `make gate-bench`, runs 50 and 52 |
| Hand-off views | abstract, models at both corners, netlist, GDS, constraints per mode, checked | no port optimistic by more than 0.020 ns, all eight sets load, abstract equal to the layout and the frozen outline, pins in release 1.3's edges and order | `make view-accuracy`, `view-load`, `abstract-check`, run 50 |
| Spare reach, ready and SRAM paths, scan, reset, mouths | as the other layouts | 2,967 of 2,967 spare pins and 43 of 43 gates reachable; no path from a valid to a ready; read paths +1.40 to +1.54 ns; chains shift clean; four-state reset passes; 191 to 242 nets a mouth on 568 tracks | own checks, run 50 |

What each bench catches, by itself:

| Bench | Lines, branches | Mutants, all and control | Faults of the configuration |
|---|---|---|---|
| the derivative's (`tb/ecc/sterna_csc_ecc_tb.sv`), the level's bench | 100%, 99.6% | 30 of 30, 18 of 20 (survivors 99 and 105) | all 12: the three of the mainline and the nine of the code |
| the release bench of release 1.7 (`tb/sterna_csc_tb.sv`), an extra bench | 92.6%, 90.2% | 23 of 30, 17 of 20 | the three of the mainline, none of the code |

The derivative's bench holds the release bench's twelve runs with the same
stimulus, checks and `FIGURE` lines, and follows nine of them with a run of
the code in the same simulation, after both resets: single-bit errors at
every position in every macro, double errors with ECC_FIRST and the sticky
bits, a neighbour past the patch, arming across descriptors, both test
planes, saturation, each reset alone while armed, and the register group
(`tb/ecc/README.rst`). The workload, partial and idle runs carry no code
run, so the power windows and the figures that the goals read are those of
the release bench. Mutants 99 and 105 show at no port, since they change
only when a macro or its capture register is clocked, and the macro
activity check catches both on the derivative (`make GRADE=ecc
activity-sim-fault`, CI), as it does 98 and 105 in the mainline.

Answers to the review of the first pass (design review, rows 117 to 120):

- Row 117: the level's bench is now the derivative's own, as above, and the
  release bench stays an extra bench, which `make signoff-ecc` also runs
  on the final netlist.
- Row 118: run 48 rebuilt the same DEF from a clean clone, but its `faults`
  check failed when the disk filled, so until run 52 no clean-clone run of
  the derivative had given SIGNOFF PASS. Run 52 is the first that has,
  with every check of every layout passing, `faults` included, and 68 GB
  of the disk still free at its end.
- Row 119: both stages time the same extraction of their own database. The
  router's timer derates the clock of the register that the port budgets
  count from, late at the launch and early at the capture (1.599 and 1.447
  ns), while OpenROAD's timer, which sign-off and the fill timing use,
  takes 1.619 ns at both ends: +0.018 ns against +0.170 ns on the same
  routed database. The derivative's routed repair now decides on
  OpenROAD's figures of each mode and corner alone and finds nothing to
  repair; every released layout's decision is the same under either timer
  (flow guide, Repair on the routed layout; run 49).
- Row 120: the path from `mbist_en` to `req_ready` keeps its logic, and the
  integration notes give the 3.0 ns budget that it assumes on `mbist_en`
  at the chip.

- Run 49, the derivative rebuilt with its outline frozen and its routed
  repair judged in OpenROAD's timer: the same figures as run 46 to detailed
  route, no repair, final DEF `7cbe550a`, +0.165 ns and +0.070 ns with the
  fill (`runs/49_ecc_release.rst`).
- Run 50, the whole sign-off with `--record`: SIGNOFF PASS, 30 checks, in
  42 minutes, three figures moved by less than 0.01%, and the 16 own
  checks of `make signoff-ecc` passing on the same layout.
- Run 51, the derivative's bench as the level's bench (`--only
  design,bench,coverage,mutants,gatesim,faults`): every check passed,
  twelve runs in 11.5 s, 24 of 24 gate-level runs, 12 of 12 faults, the
  bench figures equal to run 50's.
- Run 52, `make signoff SIGNOFF_FLAGS=--release PNR_THREAD_LIMIT=8` once
  in a clean clone beside the locked limits at commit 48e8eb5, from an
  empty `build` with 81 GB free: SIGNOFF PASS as a release for release
  1.3's ECO (32 checks), the 150 MHz grade, the compact derivative, the
  low-power revision and the SECDED derivative (31 each), every own check,
  `make tile-count-sim` and `make mutant7-proof` passing, "7 passed, 0
  failed" in 143 minutes. The final DEFs came out byte for byte those of
  their releases (`08563fda`, `2a6bd001`, `89719a72`, `a077ef55`,
  `58395b0f`) and the derivative's `7cbe550a`, and every GDS equal on all
  21 layers to the working build's.
- CI (`.ci/run`, empty `HOME`, fresh clone): 37 passed, 0 failed, in 8.3
  minutes on commit 5bdccca with its steps in two lanes, alone on the
  machine, and in 10.2 minutes on commit ef6ba08 beside run 52; in one lane
  on commit ba891ef, beside run 52, it had taken 19.4 minutes, the
  derivative's function check 6.3 of them.

Open in release 1.9:

- The derivative's copies in `rtl/ecc/` repeat most of the mainline files
  they replace, and its bench repeats about 2,300 lines of the release
  bench, which is locked and cannot be split into shared files, and some
  declarations of the two benches that it joins; the released layouts are
  built from an unchanged `rtl/` and `tb/`.
- The macro power of 17.3 mW is an estimate from the typical-corner macro
  model with independent enable duties.
- Only the derivative's routed repair decides on OpenROAD's figures. The
  released layouts keep the router's, which give them the same decisions
  (run 49); a new layout should set `eco_judge_by_scene`. The repair
  itself still works in the router's timer, which reads port paths 0.15 ns
  worse.
- The derivative's bench takes about 4.5 minutes to compile in Verilator
  on one core, since its main sequence becomes one coroutine of about
  95,000 lines of C++; CI runs the derivative's function check in a lane
  of its own for that reason.
- The release bench's figures alone (92.6%, 90.2%, 23 of 30, 17 of 20)
  are those of run 46 on the same RTL and were not measured again.
- The interface's figures in edges and `pclk` periods around the resets,
  the apply, the event counts and the SRAM test port were worked out from
  the RTL of every grade and derivative, not measured in a run. The
  monitors assert the refusal at the first edge after mbist_en falls, not
  at the second.
- Everything listed open for release 1.8 below stays open.

Release note, 1.9: the SECDED derivative of STERNA-CSC, a 133 MHz block of
1,938.24 by 1,300.32 um with the 133 MHz grade's ports, pin order and
edges, function and latency. Its 256x64 line store corrects any single-bit
error and detects any double-bit error in the words that a pixel reads; an
uncorrectable pixel returns zeros, and both kinds are counted, flagged and
located in the registers at 0x080 to 0x094. Error injection lets the chip
test both paths in the field, and the SRAM test port reaches all 64 bits
of each word in two passes. After scan test give `presetn` as well as
`rst_n`. Views: `build/ecc/flow/views` and `build/ecc/flow/final`.

## Release 1.8

Release 1.8 is a low-power revision of the compact derivative, as a
drop-in for it: the same outline, pins, pin order and edges, port budgets,
function and 28-cycle latency at 133 MHz. Its SRAM wrapper serves a fetch
read that repeats the macro's last address from the capture register
instead of the macro (specification, Read reuse). At full load the
sign-off reads 34.79 mW against the compact derivative's 46.39 mW, 25%
less and under the goal of 41.75 mW. Releases 1.3, 1.4 and 1.6 keep their
sources, settings and layouts, and rebuild byte for byte.

| Layout | Release | Commit | Runs | Build |
|---|---|---|---|---|
| low-power, 133 MHz | 1.8 | the commit of this README; layout of c592db8 | 40 (power split), 41 (attempts), 42 (sign-off), 43 (release), 44 (clean clone) | `make GRADE=lowpower gds views`, `build/lowpower` |

Targets of the revision, on the layout of run 42:

| Target | Required | Measured | Source |
|---|---|---|---|
| Full-load power at 7.5 ns | at most 41.75 mW | 34.79 mW, of it 2.69 mW in the macros (an estimate, see below) | sign-off `power`, run 42 |
| Idle standard-cell power | at most 15% of the new full load | 10.7% (2.93 of 27.42 mW) | `make check-power`, run 42 |
| 35% request duty | at most 45% of the new full load | 43.5% (11.92 mW) | `make check-power`, run 42 |
| Flops behind clock gates | at least 90% | 95.3% (3,682 of 3,862), 41 of 41 spare flops gated | `make check-power`, run 42 |
| Setup and hold | SIGNOFF PASS, at least +0.10 ns setup (slow) and +0.05 ns hold (fast), with the fill too | +0.224 ns and +0.090 ns; with the fill at its worst +0.207 ns and +0.083 ns | sign-off `slack`, `make fill-timing`, run 42 |
| Outline, pins, views | die at most 1,680,000 um2; LEF pins and outline those of release 1.6; models within the accuracy rules | die 1,679,944 um2; outline and all 376 pins equal (`make lef-pins`); no port optimistic by more than 0.020 ns, all eight models load | sign-off `goals`, `make lef-pins`, `make view-accuracy`, `make view-load`, run 42 |
| Density, IR drop | the kit's density; at most 3% | every layer within its bars (Metal2 to Metal5 at least 33.95% in every window); 0.117% | `make density`, sign-off `ir`, run 42 |
| Spare reach, ready and SRAM paths, scan, reset, gate bench | as the compact derivative | 2,829 of 2,829 spare pins and 41 of 41 gates reachable; no path from a valid to a ready; read paths +1.32 to +1.41 ns; chains shift clean; four-state reset and twelve gate-level runs pass | `make spare-reach`, `check-ready-paths`, `sram-paths`, `own-checks`, `gate-bench`, run 42 |
| Mutants | not below release 1.7's 30 of 30 and 18 of 20 | 29 of 30 and 18 of 20 (the draw differs, see below) | sign-off `mutants`, run 42 |

Power before and after, full load. The sign-off figures take the activity
of the whole workload run; the power check's, of the standard cells alone,
that of its full-load window at the typical corner with the fill grounded.
The macro figures rest on the kit's typical-corner macro model with the
duties of its enables taken as independent, so they are estimates: counted
access by access at the same energies, the macros would draw about 24.9 mW
in the compact derivative and about 11.4 mW here (run 40).

| Group | Compact, sign-off (run 35) | Low-power, sign-off (run 42) | Compact, power check | Low-power, power check |
|---|---|---|---|---|
| Macros | 13.16 mW | 2.69 mW | 13.16 mW | 2.69 mW |
| Flops | 16.64 mW | 16.03 mW | 11.54 mW | 11.15 mW |
| Clock trees and gates | 7.70 mW | 7.16 mW | 7.75 mW (ahead of the gates 2.13, behind 5.26, gates 0.35) | 7.21 mW (2.25, 4.62, 0.34) |
| Logic | 8.88 mW | 8.91 mW | 8.88 mW | 8.96 mW |
| Total | 46.39 mW | 34.79 mW | 41.44 mW | 30.11 mW |
| Standard cells at 35% duty, idle | | | 12.16, 2.81 mW | 11.92, 2.93 mW |

Each saving of the plan (specification, Power plan) against what it gave:

| Saving | Estimate, sign-off | Measured, sign-off | Taken |
|---|---|---|---|
| Read reuse: macros | -10.7 mW | -10.47 mW | yes (RTL) |
| Read reuse: capture flops | -0.7 mW | -0.61 mW (all flops) | yes |
| Read reuse: their clock leaves | -0.1 mW | -0.54 mW (all trees and gates) | yes |
| Address compares | cost, not estimated | +0.03 mW (logic) | yes |
| Total | -11.5 mW, to about 34.9 mW | -11.60 mW, to 34.79 mW | |
| Select stage held, writer enables, smaller tree leaves, downsizing | -0.6, -0.2, -0.8, -0.4 mW | not built | no: the goal was met with margin, and each adds timing or review risk |

The trees behind the gates fell more than planned, because the capture
registers now load at about a quarter of the cycles. The flow keeps the
compact derivative's settings but two, both for timing (flow guide,
Low-power revision): the clock skew is bounded at 0.10 ns, which took the
worst register path from +0.094 to +0.207 ns with the fill, and the repair
on the routed layout aims hold 0.02 ns above its margin for what the fill
costs. Naming inverters for the clock trees cost power on all three loads
and was dropped (run 41).

The sign-off's mutant draw comes from each file's text, and this
configuration reads its own SRAM wrapper, so its draw differs from the
mainline's. It caught 29 of 30 and 18 of 20. The survivors are 98 and 105,
as in every release, and 29, the macro enable of u_sram_0 set at every
edge, which only adds macro reads and changes no output; in the mainline the
same mutant moves only the macro's pins and was set aside. The macro
activity check, which now judges the reuse rule, catches it in all 13 of
its runs (`make GRADE=lowpower activity-sim-fault`). The configuration
plants seven faults, all caught in run 42:

| Fault (`tests/faults`) | Caught by |
|---|---|
| `mbist_en_stuck`, `error_count_wraps`, `index_valid_no_reset` | the mbist, framing and core_reset runs, as in the mainline |
| `reuse_address_after_access` (address register loads after an access) | the workload run |
| `reuse_held_after_write` (a write keeps the mark) | the edges run |
| `reuse_held_in_scan` (an access in scan mode sets the mark) | `make reuse-lockstep-sim`, scenario j |
| `reuse_address_range_bit` (compare without a range bit) | `make reuse-lockstep-sim`, scenario b |

`make reuse-lockstep-sim` drives the revision and the mainline with the
same inputs in ten scenarios of held data (buffer swaps, a tile's first
pixel, the writer filling the other buffer, test accesses, core resets,
resets and captures in scan mode, pixels outside the patch, random streams)
and compares every output at every edge; `make read-reuse-probe` counts the
repeats behind the plan. The review of the plan and of the first wrapper
is in the design review (rows 108 to 116).

- Run 42, the whole sign-off with `--record`: SIGNOFF PASS, 30 checks, in
  33 minutes; the own checks, `make density`, `make fill-timing`, `make
  spare-reach`, `make sram-paths`, `make check-ready-paths` and its fault,
  `make gate-bench`, `make view-accuracy`, `make view-load` and `make
  lef-pins` passing on the same layout (`runs/42_lowpower_signoff.rst`).
- Run 43, `signoff run --release` on that layout: SIGNOFF PASS as a
  release, 31 checks, its record check comparing every figure with run
  42's, all seven faults caught, nothing pending (`runs/43_release.rst`).
- Run 44, `make signoff` in a clean clone beside the locked limits, the
  layouts built from an empty `build`: SIGNOFF PASS for release 1.3's ECO
  layout (32 checks), the 150 MHz grade (31), the compact derivative (31)
  and the low-power revision (31, its record compared with run 42's), the
  own checks and `make density` on each, and `make tile-count-sim` (511
  s) and `make mutant7-proof` passing, in 175 minutes; "6 passed, 0
  failed". Every final
  DEF came out byte for byte that of runs 19, 20, 25 and 35 and the
  low-power one that of run 42, and every GDS equal on every layer
  (`runs/43_release.rst`).
- CI (`.ci/run`, empty `HOME`, fresh clone): 23 passed, 0 failed, in 11.3
  minutes on commit 1d6a385, with run 43 on the machine beside it.

Open in release 1.8:

- The general mutant draw of the revision catches 29 of 30 where the
  mainline's caught 30 of 30 in release 1.7. The survivor, mutant 29, is a
  power-only change that no port can show; the macro activity check
  catches it.
- The reuse rule is shown by runs and no proof of it was run: the lockstep
  run and the bench compare the revision with the mainline on the stimulus
  they have. A proof against the mainline wrapper would need a model of the
  macro's contents, which the project's proof set-up does not have (it cuts
  the macros out), so it was not attempted.
- The tree builder chooses buffers or inverters by itself, and at 4
  threads it built the revision's tree behind the gates of inverters, for
  about 1.5 mW less at full load and higher ratios. The release builds at 8
  threads, where it chose buffers.
- The macro power is an estimate from the typical-corner model with
  independent enable duties; by access count it would be about 11.4 mW.
- The trial patch on a gated spare flop (`make trial TRIAL_BASE=lowpower`)
  took the flop of `spare_c12`, 111.8 um from the old flop, with four more
  spares, and routed its 12 nets with no violation; equivalence, the scan
  shift and the twelve gate-level runs passed. Its sign-off against the
  base (`make trial-signoff`) was not run, since that configuration reads
  the mainline's sources.
- The low-power SRAM wrapper repeats most of the mainline's, since the
  released layouts are built from an unchanged `rtl/`.
- Everything listed open for release 1.7 below stays open.

## Release 1.7

Release 1.7 is the bench that signs off every released layout, without the
gaps that its guide had listed since release 1.3. The RTL, the constraints,
every flow setting and the layouts of releases 1.3, 1.4 and 1.6 are those
of release 1.6, and their final DEFs rebuild byte for byte. The bench keeps
its twelve runs, its FIGURE lines and the stimulus of the power windows.
The figures of each layout stay those of its release and the runs named
below; runs 38 and 39 judged the same layouts again with the new bench.

| Layouts | Release | Commit | Runs | Build |
|---|---|---|---|---|
| all three below, unchanged | 1.7 | the commit of this README; bench, faults and checks of 5cf4cfa to 2ce8041 | 38 (clean clone, `make signoff`), 39 (release runs) | as for each layout below |

| Gap up to release 1.6 | What the bench and the own checks do now | Shown to fail on |
|---|---|---|
| A test read that returns an unknown word passed, since mbist_dout was compared with `!=` | every compare of an output is four-state (the compare audit in `tb/README.rst`), and a run fails on any unknown output once its side's reset has acted | a copy whose registered mbist_en stays 0: test read 1 fails in the four-state simulator (`make mbist-read-fault`, CI) and in sign-off's bench (fault `mbist_en_stuck`) |
| Mutant 7, `u_coord.index_valid` without its reset, survived | the core_reset run pulses `rst_n` in scan mode with the clocks stopped and a tile in flight, as the tester may, then runs 40 edges of one tester clock with no result allowed | the mutant, whose stale valid returns a result at the 18th edge (fault `index_valid_no_reset`, and the sign-off mutant check) |
| TILE_COUNT's wrap had never run | `make tile-count-sim` runs 65,537 tiles through the ports and reads 65,535, 0 and 1 (383 s, in `make signoff`) | a tile total that saturates (`make tile-count-sim-fault`, fault `tile_count_saturates` in the compact derivative's release run) |
| No fault in ERROR_COUNT's saturation was shown caught | the framing run reads the count past 0xFFFF | a count that wraps (fault `error_count_wraps`) |
| That the readies do not follow the valids of the same cycle was not checked | `make check-ready-paths` traces each released netlist and its eight timing models, and must find the known path from mbist_en | a copy with req_valid ANDed into req_ready (`make check-ready-paths-fault`, in `make signoff`) |
| An event lost within eight pclk cycles before `rst_n` passed | within the interface's 80 ns only | |

The sign-off mutant check draws the same 30 mutants and 20 in control
logic in each configuration, since all three read the same `rtl/`:

| Configuration | All mutants, release 1.6 / 1.7 | Control mutants, release 1.6 / 1.7 | Survivors, 1.7 |
|---|---|---|---|
| release 1.3's ECO (`sterna_csc_eco`) | 29 / 30 of 30 (run 20) | 18 / 18 of 20 | 98, 105 |
| 150 MHz grade (`sterna_csc_f150`) | 29 / 30 of 30 (run 25) | 18 / 18 of 20 | 98, 105 |
| compact derivative (`sterna_csc_compact`) | 29 / 30 of 30 (run 35) | 18 / 18 of 20 | 98, 105 |

Mutants 98 and 105 change only when a macro or its capture register is
clocked, which no port shows, and the macro activity check fails both
(`make activity-sim-fault`, CI). Mutant 7 is caught by the core_reset run,
and `make mutant7-proof` proves that in functional use it changes no output
and no macro pin; cut to one edge of reset, or to none, the proof still
holds, and it fails only once the reset synchronizer is bypassed as well.

Each fault is planted by the sign-off command in a copy of the project:

| Fault (`tests/faults`) | Configurations | Caught by | Seen caught in |
|---|---|---|---|
| `mbist_en_stuck` | ECO, 150 MHz, compact | `bench:run/test=mbist`, at test read 1 | run 38 (all three), run 39 |
| `error_count_wraps` | ECO, 150 MHz, compact | `bench:run/test=framing`, ERROR_COUNT reads 1 past 0xFFFF | run 38 (all three), run 39 |
| `index_valid_no_reset` | ECO, 150 MHz, compact | `bench:run/test=core_reset,seed=5`, a result 18 edges after the reset in scan mode | run 38 (all three), run 39 |
| `tile_count_saturates` | compact, release runs only | `make tile-count-sim`, TILE_COUNT reads 65535 after 65,536 tiles | run 39 |

- Run 38, `make signoff` in a clean clone beside the locked limits: the
  layouts built from an empty `build` at commit 89dec84, then the clone
  brought forward to commit 5cf4cfa (bench, faults and checks only) and
  `make signoff` run, in 106 minutes. SIGNOFF PASS for release 1.3's ECO
  layout (32 checks, lock, frozen, faults and record compared), the 150 MHz
  grade (31 checks) and the compact derivative (31 checks), the own checks,
  `make density` and `make check-ready-paths` with its fault passing on
  each, and `make tile-count-sim` passing in 383 s. Every final DEF came out
  byte for byte that of runs 19, 20, 25 and 35, every GDS equal on every
  layer, every recorded figure and the power ratios unchanged
  (`runs/38_bench.rst`).
- Run 39, `signoff run --release` on each of the three layouts: SIGNOFF
  PASS as a release for `sterna_csc_eco` (32 checks), `sterna_csc_f150` (31)
  and `sterna_csc_compact` (31, with the TILE_COUNT fault caught), nothing
  pending (`runs/38_bench.rst`).
- `make gate-bench` and `make mutant7-proof`, which `make signoff` runs
  since commits after run 38's, passed in the working tree on the same
  layouts: the twelve runs four-state on each final netlist in about 20 s,
  the proof in 8 minutes.
- CI (`.ci/run`, empty `HOME`, fresh clone): 17 passed, 0 failed, in 7.1
  minutes on commit b25a904.

Open in release 1.7:

- The twelve runs take about 5 s on the RTL and 14 s per start on the
  synthesized netlist, but about 135 s per start on the final netlist of
  each layout in sign-off's gate-level check (70 s of it in the framing
  run), over the 40 s that the RTL runs are held to. This was so in
  release 1.6 too (137 s in run 20), and the bench changes of this release
  add no measurable time (a side-by-side run of the framing run).
- After a core reset in scan mode with the clocks stopped, each event
  total gains (256 - count) mod 256, because with one tester clock the APB
  side sees the reset for one pclk cycle, shorter than the path of the
  cleared counts. The specification gives the totals only for a reset held
  with both clocks running, so the core_reset run gives `presetn` before it
  reads them again. This is an RTL matter and is left for a later release.
- The TILE_COUNT bench is two-state in `make tile-count-sim`; its four-state
  run passed once (604 s) and has no make target.
- The base of release 1.3 keeps the bench of release 1.2 byte for byte, so
  the gaps above stay open for `signoff/sterna_csc.toml`, which no
  released layout signs off with.
- `make mutant7-proof` covers the RTL in `rtl/`, not the netlists. It
  takes about eight minutes, so `make signoff` runs it and CI does not.
- Scan capture is run only for the core reset in scan mode; an SRAM test
  access near a change of scan_mode, a test read in scan mode, and
  req_ready at the first edge after mbist_en falls stay unrun, each with the
  reason in `tb/README.rst`.
- The register map constants stood in the locked bench, the TILE_COUNT
  bench and the reset check, as a scan of the tree for repeated lines
  showed. Since release 1.8 the project's own benches take them from one
  shared file, `tb/csc_bench.svh`; the locked bench keeps its own copy.
- Everything listed open for release 1.6 below stays open, but the
  mbist_dout compare, the saturation logic without a fault, TILE_COUNT's
  wrap and mutant 7, which this release closes.

## Release 1.6

Release 1.6 is the compact derivative at the kit's density, with room at
its channel mouths, as a drop-in for release 1.5: the same outline, pins,
pin order and edges, views' ports, macros, function and 28-cycle latency at
133 MHz. `make density` now passes on it, its channel mouths carry little
but what the function needs (global route 37 tracks over the adjusted
capacity, against 478), each layout's settings stand on their own, and
every spare clock gate's GATE can be taken off `scan_en` by a metal-only
patch. Releases 1.3 and 1.4 stand as they were released and
still rebuild byte for byte from this tree.

| Layout | Release | Commit | Runs | Build |
|---|---|---|---|---|
| compact, 133 MHz | 1.6 | 89dec84; layout of 9c1cc9c | 33 (mouth trials), 34 (fill trials), 35 (sign-off), 36 (release), 37 (clean clone) | `make GRADE=compact gds views`, `build/compact` |
| compact, 133 MHz | 1.5 | 86c142e; layout of e4477dd | 28 to 32 | in a clone at 86c142e: `make GRADE=compact gds views` |
| 150 MHz | 1.4 | 21c5e53; layout of 465d7ff | 25, 26, 27; rebuilt in 32 and 37 | `make GRADE=f150 gds views`, `build/f150` |
| 133 MHz | 1.3 | f45c787; base 5e4ca65, ECO 6d314a9 | 19 to 22; rebuilt in 25, 27, 32 and 37 | `make eco`, `build/flow` and `build/eco` |
| 133 MHz | 1.2 | 5f96c1d, figures from 3969dad | 16 to 18 | |
| 133 MHz | 1.1 | 0b36a8e (7918156) | 12 to 14 | |
| 133 MHz | 1.0 | ba7f47a (4ed186a) | 09, 10 | |

This tree does not rebuild release 1.5's compact layout, since its
settings changed. To rebuild it, clone the repository, check out 86c142e
and run `make GRADE=compact gds views` there; its final DEF is
`b7bfd7d9...` (run 32).

- Run 35, the whole sign-off of the compact derivative with `--record`
  (its own `--out`), on the layout of commit 9c1cc9c: SIGNOFF PASS, 29
  checks, DRC with the kit's whole deck 0 markers, LVS clean, die
  1,679,944 um2 within the bound. On the same layout the own checks,
  `make density`, `make fill-timing`, `make spare-reach`, `make
  sram-paths`, `make view-accuracy`, `make view-load` and the placement
  checks pass (`runs/35_compact_signoff.rst`).
- Run 36, `signoff run --release` on that layout: SIGNOFF PASS as a
  release, 30 checks, its record check comparing every figure with run
  35's, nothing pending (`runs/36_release.rst`).
- Run 37, `make signoff` in a clean clone of commit 625a6b8 placed beside
  the locked limits: all three layouts rebuilt from the committed files in
  143 minutes, SIGNOFF PASS for release 1.3's ECO layout (31 checks, lock,
  frozen and record compared), for the 150 MHz grade (30 checks) and for
  the compact derivative (30 checks, lock and record compared), the own
  checks and `make density` passing on each, and the reach, power-group
  and SRAM reports on the 150 MHz grade and the compact derivative. Every
  final DEF came out byte for byte that of runs 19, 20, 25 and 35, and every
  GDS equal on every layer (`runs/36_release.rst`).
- CI (`.ci/run`, empty `HOME`, fresh clone): 16 passed, 0 failed, in 6.4
  minutes on commit 625a6b8, the compact derivative's flow, equivalence
  and early sign-off among them.

![Density of each metal layer, compact derivative](doc/density_compact.png)

The map (`make doc/density_compact.png`, from the fill stage of run 35)
shows each metal layer's density, drawn and filled, from dark red (under
25%) through yellow (35%) to blue (75%), with the macros outlined.

Release 1.5 and release 1.6 of the compact derivative, side by side:

| Figure | Release 1.5 (runs 29, 34) | Release 1.6 (run 35) | Source |
|---|---|---|---|
| Metal1 over the outline (lowest 800 um window) | 40.57% (39.66%) | 40.28% (39.36%) | `make density` |
| Metal2 | 30.23% (26.22%), under M2.j 35% | 37.53% (33.55%) | `make density` |
| Metal3 | 31.58% (27.20%), under M3.j 35% | 38.10% (33.17%) | `make density` |
| Metal4 | 35.50% (29.74%) | 42.04% (34.96%) | `make density` |
| Metal5 | 44.07% (37.00%) | 44.78% (36.21%) | `make density` |
| TopMetal1 | 29.99% (28.23%) | 29.11% (26.71%) | `make density` |
| Activ, GatPoly | 37.83%, 22.33% | 37.90%, 21.94% | `make density` |
| Global route overflow, first route / after repair | 471 / 478 tracks | 32 / 37 tracks | flow, global route |
| West lower mouth, Metal3 / Metal5 of 110 / 187 | 153 / 197 (327 nets) | 111 / 143 (244 nets) | flow, global route; `make mouth-nets` |
| West upper mouth | 120 / 157 (264 nets) | 96 / 123 (214 nets) | the same |
| East lower mouth | 117 / 167 (279 nets) | 100 / 136 (228 nets) | the same |
| East upper mouth | 82 / 122 (201 nets) | 80 / 116 (191 nets) | the same |
| func slow, setup / hold, without / with the fill | +0.169 / +0.202, +0.155 / +0.200 | +0.204 / +0.131, +0.173 / +0.126 | `make timing-without-fill`, `make fill-timing` |
| func fast | +0.612 / +0.068, +0.611 / +0.063 | +0.584 / +0.070, +0.583 / +0.068 | the same |
| shift slow | +3.286 / +0.363, +3.212 / +0.356 | +4.385 / +0.350, +4.258 / +0.342 | the same |
| shift fast | +5.884 / +0.099, +5.862 / +0.095 | +6.293 / +0.105, +6.254 / +0.101 | the same |
| Sign-off, setup / hold | +0.169 / +0.068 ns | +0.204 / +0.070 ns | sign-off `slack` |
| Full load at 7.5 ns, cells / macros | 27.26 / 13.16 mW | 28.28 / 13.16 mW | `make check-power`, typical, grounded fill |
| Idle, share of full load | 2.54 mW, 9.3% (bar 15%) | 2.81 mW, 9.9% | `make check-power` |
| 35% request duty, share of full load | 11.62 mW, 42.6% (bar 45%) | 12.16 mW, 43.0% | `make check-power` |
| Flops behind clock gates | 95.3% (bar 90%) | 95.3% | `make check-power` |
| Sign-off power, IR drop on VDD / VSS | 45.47 mW, 0.128% / 0.069% | 46.39 mW, 0.113% / 0.080% | sign-off `power`, `ir` |
| Spare pins reachable | 2,829 of 2,829 | 2,829 of 2,829 | `make spare-reach` |
| Spare clock gates whose GATE a patch can tie high | 29 of 41 (the check of this release, run on release 1.5's layout) | 41 of 41 | `make spare-reach` |
| SRAM wrappers from the nearest cluster | 178 to 385 um | 178 to 358 um | `make spare-report` |

The slacks come from the flow's own timing sessions, one mode and corner
each, with the fill grounded for late paths and left out for early ones.
The figures of release 1.5 come from its layout of run 29, its density
from run 34's reading of the released GDS (run 29 gave 30.2% and 31.6%),
and its gate count from this release's reach check run on that layout.

What changed since 1.5:

- Mouths (flow guide, Mouth plan; run 33). The read data capture registers
  stand at their macro pins from the start of global placement, where the
  clock tree stage had moved them only after the placer's timing repair,
  the tie cells, the scan chains and the scan enable tree had been built
  around them in the centre column. Wide nets (ties, scan enable, resets)
  stay unbuffered until placement, each tie cell stands beside its pin,
  each channel's flops form one loop of a scan chain, the channels are held
  to 28% and the centre column beside the back-to-back macros to 30% during
  global placement. No RTL, macro order or orientation, or layer
  adjustment changed.
- Density (flow guide, Density plan; run 34). The fill stage reports each
  layer by part of the outline and by cause and maps it
  (`11_fill_density.png`). Metal2 to Metal4 take rectangles fitted to what
  the 5 um squares leave, and the fill keeps 2 um from the nets of paths
  under 0.45 ns of setup slack, in the compact derivative only.
- Settings. `flow/config_compact.tcl` no longer reads
  `flow/config_f150.tcl`. What the two layouts share (spare cells and their
  clock gates, the chains' tails, the Metal2 holds over open spare pins,
  the reading of each mode's constraints) stands in `flow/config_spares.tcl`,
  which both read.
- Spare clock gates. `make spare-reach` also moves each spare clock gate's
  GATE off `scan_en` to its cluster's tie-high net as a patch does, cutting
  or rerouting the leaf, and fails where it cannot. On release 1.5's layout
  it fails at 12 of 41 gates, `spare_c12` among them. In release 1.6 the
  leaves of `scan_en` into those gates stay on Metal2 and Metal3, so a
  patch routes the leaf again, and all 41 pass. On release 1.4, which
  rebuilds byte for byte, 10 of 37 gates fail and are listed by name in the
  make file, so that the check passes only with exactly those ten.
- `make mouth-nets` sorts the nets through each channel mouth by what drives
  them and what they reach.
- `make signoff` runs `make density` on every released layout, since the
  sign-off command leaves the global density rules out; it failed on
  release 1.5's compact GDS and passes on all three layouts. The timing
  with the fill now stops the flow below the repair margins (0.10 ns
  setup, 0.05 ns hold), not only below zero.
- The plans were read in review before the sign-off run (design review,
  rows 84 to 89).

Pending, each with its best figure and what limits it:

| Item | Bar | Best figure | What limits it |
|---|---|---|---|
| Lower west mouth, Metal3 | within the 110 tracks that the layer adjustments leave | 111 of 110 at global route (run 35), from 153; Metal5 143 of 187 | After the mouths were cleared, 96 of the mouth's 244 nets are the read data of banks 0 and 4 and 79 their write data and addresses. Trial 10 of run 33 had it at 109; the scan enable leaves into the spare clock gates, kept on Metal2 and Metal3 so that a patch can take GATE off them, took it to 112, and thinning the centre column to 111. The channels at 25% took it to 116 and the wrappers' input registers at their pins to 141. The detailed route closes with no violation. |

What is signed off for the compact derivative: the mainline RTL against its
locked testbench at 7.5 ns, coverage and mutants, the synthesized and
final netlists against the RTL, both modes' constraints and timing at the
slow, typical and fast corners, the clock trees, the power grid and IR
drop, power at full load, routing with the fill, antennas, DRC and LVS of
the filled GDS, and the die within its bound. For releases 1.3 and 1.4,
the same of their layouts as released.

What remains open or weak:

- The lower west mouth's Metal3 stays 1 track over its share (above).
- The mouth and density plans were written once the trials of runs 33 and
  34 had found the causes, not before the first run; they were read in
  review before the sign-off run (design review, rows 84 to 89).
- `flow/mouth_nets.tcl` repeats the route stage's six-line test of a global
  route crossing a mouth. Sharing it would change the route stage of all
  three released layouts, which were rebuilt and compared without that
  change, so it was left.
- The fill keeps 2 um from the nets of paths under 0.45 ns of setup slack,
  a threshold judged from the fitted fill's cost on this layout (0.233 ns
  on a path outside the keep-outs). A later floorplan must judge it again.
- The compact derivative's SRAM wrappers lie 178 to 358 um from the nearest
  spare cluster, since no cluster stands in a channel; a patch there runs
  through mouths that now carry 191 to 244 nets.
- The floorplan stage's guard on the nets across a channel mouth stands at
  65% of its tracks for the compact derivative, where both grades keep
  half.
- Release 1.4 cannot change: at 10 of its 37 spare clock gates a patch that
  takes GATE off `scan_en` leaves Metal2 of the cut leaf on or beside the
  pin, or a piece under the minimum area. `make spare-reach` lists them,
  and a patch on that grade must use another cluster. The ECO stage's cut
  keeps every shape that touches a via above Metal3, so it leaves the
  Via2 of such a stack; the compact derivative avoids the cut by keeping
  those leaves on Metal2 and Metal3.
- Release 1.4 keeps the antenna order that gave 57 violations, bridged by
  the flow's repair on 128 nets, so that it rebuilds byte for byte.
- The trial patch of run 30 ran on a scratch copy of release 1.5. On release
  1.6 the same stage moved the start-up count bit onto `spare_c40` with 0
  routing and 0 antenna violations, GATE's leaf routed again
  (`make trial-layout`), and its netlist passed the equivalence check
  against `rtl/`, the scan check and the locked bench at gate level (twelve
  runs); its sign-off against the base was not run again. On the 150 MHz
  grade the same patch passed only a partial sign-off.
- `make mouth-nets` sorts a net that reaches only buffer inputs by its
  driver, so its groups are close, not exact.
- The 150 MHz grade's two-cycle paths from `mbist_en` rest on a rule that
  the chip's DMA and compositor must keep (no beat or request, and no
  registered ready, at the edge where `mbist_en` first reads high). The
  bench keeps it; the block cannot enforce it, and its timing model carries
  the paths as one-cycle arcs that the chip must relax.
- Release 1.3 keeps what it left open: its 32 shut-in spare outputs, its
  ungated spare flops (idle 11.5%, partial 44.0%), setup with the fill
  +0.101 ns (1 ps over the repair margin), sign-off's frozen check counting
  each new Via1 as a Metal1 change (its `[frozen]` table holds Via3 and up,
  the Metal1 mask is unchanged in the GDS), a gate patch written by hand
  and proved by equivalence, and 220 to 293 nets at each channel mouth.
- The locked bench compares mbist_dout with `!=`, so a test read that
  returns unknown data passes it; the macro activity check catches a test
  access that does not happen.
- No mutant of the sign-off draw falls in the saturation logic; TILE_COUNT's
  wrap is not simulated. Mutant 7 (`u_coord.index_valid` never reset)
  survives, and 98 and 105 are caught by `make activity-sim-fault`.
- Sign-off's extraction does not see the fill, so the flow's bound with the
  fill as grounded metal stands in for timing with the fill, and sign-off's
  density rules stay off, because they judge TopMetal2; `make density`
  judges every other layer.
- The chip's TopMetal2 grid and fill are not in the extraction, and the IR
  drop is fed at every TopMetal1 pin.
- Sign-off's RTL comparison rests on random simulation for 208 of 13,425
  compare points of the interpolator's products; the project's own
  equivalence check proves the netlists equal.
- The timing models carry the reset bound as setup arcs, 12.5 ns
  pessimistic at `presetn` in the compact derivative and the 133 MHz grade,
  13.3 ns in the 150 MHz grade.
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.

## Release 1.5

Release 1.5 (commit 86c142e, layout of e4477dd) added the compact
derivative: the mainline function at 133 MHz on an outline 17.9% smaller,
sized at 65% starting utilization and frozen at 3,253 sites by 275 rows,
with the ports, pin order, edges, macros and latency of both grades. Run 29
signed it off (SIGNOFF PASS, 29 checks), run 31 released it (30 checks) and
run 32 rebuilt all three layouts from a clean clone
(`runs/29_compact_signoff.rst`, `runs/31_release.rst`). Run 30 tried a
metal-only patch on a gated spare flop of it in a scratch configuration
(`runs/30_trial_patch.rst`). Its floorplan plan and trials stand in the
flow guide (Compact derivative) and in run 28. It left `make density`
failing on Metal2 and Metal3 and 478 tracks of global route overflow, which
release 1.6 mends.

Area recovered against both grades, on the signed-off layouts (sign-off
`placement`), unchanged in release 1.6:

| | 133 MHz and 150 MHz grades | Compact derivative | Recovered |
|---|---|---|---|
| Core | 1,726.56 x 1,149.12 um, 1,984,024 um2 | 1,561.44 x 1,039.50 um, 1,623,117 um2 | 360,907 um2, 18.2% |
| Die | 1,746.72 x 1,171.80 um, 2,046,807 um2 | 1,581.60 x 1,062.18 um, 1,679,944 um2 | 366,863 um2, 17.9% |
| Starting utilization | 53.28% (1.3), 53.62% (1.4) | 65.13% | |

## Release 1.4

Release 1.4 (commit 21c5e53, layout of 465d7ff) added the 150 MHz grade, a
drop-in for the 133 MHz grade of release 1.3 with `clk` at 6.666 ns: run 25
signed it off (SIGNOFF PASS, 29 checks), run 26 released it (30 checks) and
run 27 rebuilt both grades from a clean clone (`runs/25_f150_signoff.rst`,
`runs/26_release.rst`). Its paths from `mbist_en` to `patch_ready` and
`req_ready` have two cycles, under a rule for the chip that the integration
notes give and `tb/mbist_idle.sv` asserts; its spare flops sit behind clock
gates of their own, no cluster stands within 60 um of a channel, Metal2 is
held free over open spare pins while the base is routed, and `make
spare-reach` proves every spare pin reachable. Its timing plan stands in
the flow guide (150 MHz grade).

## Release 1.3

Release 1.3 (commit f45c787) made ERROR_COUNT saturate at 0xFFFF by a
metal-only ECO on spare cells of the base layers: the base is commit
5e4ca65 (run 19, SIGNOFF PASS, 29 checks), the ECO commit 6d314a9 (run 20,
SIGNOFF PASS, 30 checks, no cell added, removed, resized or moved, four
masks changed), the release run 21 and the clean clone run 22 passed
(`runs/19_base.rst`, `runs/20_eco.rst`, `runs/21_release.rst`). Its base and
ECO are rebuilt from this tree byte for byte in their final DEFs, with GDS
equal on every layer (runs 25 and 27).

## Targets and results

Figures of the compact derivative are from run 35 on the layout of commit
9c1cc9c or from the make targets named on the same layout; those of the
150 MHz grade from run 25 on the layout of commit 465d7ff; those of the
133 MHz grade from runs 19 and 20 on the layouts of release 1.3. This tree
rebuilds all three byte for byte.

| Target | Specification | Compact derivative (release 1.6) | 150 MHz grade (release 1.4) | 133 MHz grade (release 1.3) | Source |
|---|---|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.5 ns, or 6.666 ns in the 150 MHz grade | setup +0.204 ns, hold +0.070 ns over both modes and all corners; with the fill at its worst +0.173 ns and +0.068 ns | setup +0.269 ns, hold +0.068 ns; with the fill +0.221 ns and +0.064 ns | setup +0.147 ns, hold +0.083 ns; with the fill +0.101 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +4.39 ns, hold +0.105 ns; with the fill +4.26 ns and +0.101 ns (flow) | shift setup +2.86 ns, hold +0.059 ns; with the fill +2.80 ns and +0.064 ns | shift setup +3.45 ns, hold +0.084 ns; with the fill +3.33 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| SRAM read path | capture registers at the pins, no logic between | +1.32 to +1.47 ns at the slow corner with the fill, capture registers 0.00 to 0.18 ns after their macro | +0.55 to +0.64 ns, 0.09 to 0.21 ns after | +1.35 to +1.45 ns | `make sram-paths` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same | the same | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | the same | the same | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 38,899 placed (738 spares, 41 gates of spare flops and 246 tie cells of spares among them, and a tie cell beside each tied pin), 29,134 synthesized, 3,854 flops and 41 spare flops | 36,890 placed, 29,874 synthesized | 36,049 placed, 29,134 synthesized | sign-off `placement`, `size` |
| Starting utilization, outline | 53% at aspect 1.5; the compact derivative at least 65% and a die of at most 1,680,000 um2 | 65.13% on the frozen core of 1,561.44 x 1,039.50 um (1.50), die 1,679,944 um2 | 53.62% on the core of 1,726.56 x 1,149.12 um, die 2,046,806 um2 | 53.28% | `make check-utilization`, sign-off `goals` |
| Flops behind clock gates | at least 90% | 95.3% of the design's flops, 95.4% with the spare flops (41 of 41 gated) | 95.3%, 95.4% (37 of 37) | 95.3%, 94.1% with the spare flops | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 9.9% (2.81 of 28.28 mW) | 10.1% (3.27 of 32.28 mW) | 11.5% (3.19 of 27.64 mW) | `make check-power`, typical corner, grounded fill |
| Power at 35% request duty | at most 45% of full load | 43.0% (12.16 mW) | 43.2% (13.95 mW) | 44.0% (12.17 mW) | `make check-power` |
| Total power, full load | | 45.5 mW, of it 13.2 mW in the macros, without the fill | 46.4 mW, of it 13.2 mW in the macros, without the fill | 46.0 mW | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.113% (1.36 mV), fed at the TopMetal1 pins | 0.117% | 0.087% | sign-off `ir` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, with the fill in the GDS | the same | 0 markers, LVS clean | sign-off `drc`, `lvs`, `antenna` |
| Global route overflow | | 32 tracks (37 after repair), all with free tracks; the lower west mouth's Metal3 111 of 110 | 40 (29) | 446 (415) | flow, global route |
| Fill | the kit's global and window density | every layer within its global and window bars: Metal2 37.5% (lowest window 33.6%), Metal3 38.1% (33.2%) | every layer within its bars | the same | `make density` |
| Timing models | never optimistic | no port optimistic by more than 0.020 ns, all eight sets load | the same | within 0.009 ns | `make view-accuracy`, `make view-load` |
| Scan | 8 chains, chain 0 on pclk | 312 and 511 to 513 flops, spare flops at the ends, each channel's flops in one loop, shifted clean | 312 and 511 or 512 | 312 and 513 | `make check-scan` |
| Spare cells | 1 to 3% of the synthesized cells, every pin reachable | 738 (2.5%) in 41 clusters, 41 gated spare flops; 2,829 of 2,829 pins reachable, and 41 of 41 gates with GATE taken off scan_en | 666 (2.2%) in 37 clusters; 2,553 of 2,553 | 882 (3.0%) in 49 clusters; 32 outputs shut in | `make spare-report`, `make spare-reach` |
| Coverage | 90% of lines and branches | 100% and 100% | the same | the same | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 100% and 90% with the bench of release 1.7 (survivors 98 and 105, caught by `make activity-sim-fault`); 96.7% and 90% with that of release 1.6 | the same | the same | sign-off `mutants` (run 38) |

## Hand-off views

`make GRADE=compact gds views` builds the compact derivative with its
hand-off views in `build/compact/flow/views` and its GDS in
`build/compact/flow/final`, `make GRADE=lowpower gds views` its low-power
revision into `build/lowpower/flow`, `make GRADE=f150 gds views` the 150 MHz
grade into `build/f150/flow`, `make GRADE=ecc gds views` the SECDED
derivative into `build/ecc/flow`, and `make eco` release 1.3, the base and
then the ECO layout, into `build/eco/flow`. Each set holds the
filled GDS, the abstract LEF, the routed netlist, the SPEF at the slow
corner's maximum RC and the fast corner's minimum RC, each with the fill as
grounded metal and without it, a late and an early timing model of each mode
at each of those corners (both written from the two SPEF files, so they are
equal), and the constraints of each mode. `make view-load` loads every set
as the chip would, and `make view-accuracy` compares each model pair with
the flat layout and fails where a model is optimistic (add
`GRADE=133 FLOW_DIR=build/eco/flow` for release 1.3). `make GRADE=ecc
abstract-check` holds the SECDED derivative's abstract to its final
layout, its frozen outline and release 1.3's pin edges and order. The
integration notes
(`doc/integration.rst`) tell you how to place, supply, clock, time, fill and
test the block in each layout, and how to make the next metal-only ECO on
its spares.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the reference model and the generated test cases, runs the
testbench with its coverage and mutants through the sign-off command on the
mainline sources at 6.666 ns and at 7.5 ns, runs the reset tests with
skewed synchronizers, the macro activity check and the `mbist_en` idle
check, each with its faults, and the SRAM test run on a copy whose test
reads never arrive (`make mbist-read-fault`), runs the 150 MHz grade's flow through global
placement, spares and scan stitching with its floorplan, spare, scan and
constraint checks, proves the stitched netlist equal to the mainline RTL,
and holds the placed design's constraints to their limits
(`signoff run --early`), and then does the same three steps for the
compact derivative, for its low-power revision and for the SECDED
derivative. For the revision it also runs the macro activity check with
its reuse rule and mutants, and the lockstep run against the mainline with
its faults (`make reuse-lockstep-sim-fault`). For the SECDED derivative it
runs the derivative's bench with the release bench as an extra bench,
coverage and mutants, the macro activity check with the two power-only
mutants, the checks of its code, model and cases, the plane-1 march with a
stuck bit in the macro model (`make ecc-stuck-bit-sim`), each code run
alone with its fault (`make ecc-bench-fault`) and the proofs of its two
qualified crossings with their faults (`make ecc-crossing-proof`). Each step names
the netlist and the RTL it reads. The derivative's function check and the
flows run in one lane, whose lines begin with `flow lane:`, and the other
simulations beside it in another. It ends with a line `N passed, N
failed` over both lanes.

`make signoff` builds and signs off all five released layouts from a
clean checkout, and `make signoff SIGNOFF_FLAGS=--release` applies the
release bars to each, each with the project's own checks (scan shift through every
chain, a four-state reset run, power ratios, clock latency and skew,
TopMetal2, utilization), `make density`, the check that the readies do
not follow the valids (`make check-ready-paths` and its fault) and the
twelve runs four-state on the final netlist (`make gate-bench`) even after
another fails, and then runs the TILE_COUNT wrap bench (`make
tile-count-sim`, about 6.5 minutes) and the mutant 7 proof (`make
mutant7-proof`, about 8 minutes). Each sign-off configuration plants the
faults of `signoff/sterna_csc_faults.toml` in copies of the project:

- `make signoff-133` builds the 133 MHz base of release 1.3 and its views,
  then the metal-only ECO on it and its views, and runs the ECO's whole
  sign-off (`signoff/sterna_csc_eco.toml`) and the own checks on the ECO
  layout. `make signoff-base` signs off the base alone
  (`signoff/sterna_csc.toml`).
- `make signoff-f150` builds the 150 MHz grade (synthesis, floorplan,
  spares and scan, power grid, placement, clock trees, routing, repair,
  fill, GDS) and its views, and runs its whole sign-off
  (`signoff/sterna_csc_f150.toml`), the own checks, `make spare-reach`,
  `make power-groups` and `make sram-paths`.
- `make signoff-compact` does the same for the compact derivative
  (`signoff/sterna_csc_compact.toml`).
- `make signoff-lowpower` does the same for the low-power revision
  (`signoff/sterna_csc_lowpower.toml`, which plants four faults of its
  own), and adds `make gate-bench`, `make read-reuse-probe`, `make
  mouth-nets` and `make lef-pins`, which holds its abstract's outline and
  pins to the compact derivative's.
- `make signoff-ecc` does the same for the SECDED derivative
  (`signoff/sterna_csc_ecc.toml`, with its own bench, the release bench as
  an extra bench and nine faults of its own), and adds `make gate-bench`
  (the release bench on the final netlist), `make ecc-gate-bench` (the code
  runs alone on it), `make mouth-nets`, the crossing proofs, `make
  abstract-check` with its fault, `make view-accuracy` and `make
  view-load`.

`make mutant7-proof` (Yosys and SBY) proves that mutant 7 changes nothing
at the ports in functional use, and runs its witness and its cuts.

You need:

- the `signoff` command, which is the project's sign-off; only its verdict
  SIGNOFF PASS signs the block off,
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the step each runs,
- OpenROAD, KLayout (with its Python module in `$PYTHON_EXE`), Verilator,
  Python 3, ngspice (for `make decap-capacitance` only), ImageMagick
  (for the README picture only), and Yosys with SBY, yices and z3 (for
  `make mutant7-proof` and `make ecc-crossing-proof`),
- the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform
  in `$FLOW_HOME`.

Keep `build/` out of the checkout, for example as a link to a cache folder:
every result is rebuilt from committed files, and each stage reruns only when
its inputs change by content.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function bit by bit, pipeline, clocks, resets, floorplan |
| `doc/interface.rst` | ports, port timing, registers, handshakes, resets, requests that meet, SRAM test access |
| `doc/integration.rst` | views and how to load them, the two grades, the compact derivative, its low-power revision and the SECDED derivative, pin order, supplies, power, clocks, scan, SRAM test, fill and density, spare cells and metal-only ECOs |
| `doc/design_review.rst` | review findings of the plan, the implementation, the fill, the spare and ECO plan, releases 1.3 to 1.8, the 150 MHz grade, the compact derivative, the low-power revision and the SECDED derivative, their fixes and the tests that cover them |
| `flow/README.rst` | the layout flow, its stages, outline, macro columns, grid, spare cells, scan, fill, the metal-only ECO, the 150 MHz grade's timing plan and the compact derivative's floorplan, mouth and density plans |
| `flow/constraints/README.rst` | derivation of the constraints by mode |
| `tb/README.rst` | testbench runs, the compare audit, the macro activity and `mbist_en` idle checks, the TILE_COUNT wrap bench, the mutant 7 proof and what each covers; `tb/ecc/README.rst` the SECDED derivative's bench |
| `scripts/checks/README.rst` | the project's own checks |
| `runs/README.rst` | every layout run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and what each one runs |
