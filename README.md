# STERNA-CSC

STERNA-CSC is the color-flow scan converter of a point-of-care ultrasound
ASIC. It reads polar patches of lag-one autocorrelation and power from the
frame-memory DMA, interpolates them bilinearly at each display pixel that the
compositor requests, and only then converts the result to velocity, variance
and power, so velocity never smears across the aliasing wrap. It returns one
pixel per cycle with a constant latency of 28 cycles, at 133 MHz or, in its
150 MHz grade, at 150 MHz. The block is
hardened as one flat level, `sterna_csc`, on IHP SG13G2, with eight
RM_IHPSG13_1P_256x48_c2_bm_bist macros as a double-buffered line store.

![Layout of sterna_csc](doc/layout.png)

The picture (`make doc/layout.png`, drawn from the final placement of the
150 MHz grade) shows the eight macros in grey in two columns at the west
and east edges, the density of the standard cells from pale to dark, and
the pins. The wrappers' registers fill the channels between each facing
pair of macros, the select stage and interpolator fill the centre column,
and the coordinate and velocity units fill the north band. The small spots
on a regular grid, also in the pale areas, are the clusters of spare cells,
none of them in the channels.

## Release 1.4

Release 1.4 adds a 150 MHz speed grade of STERNA-CSC, a drop-in for the
133 MHz grade of release 1.3: the same function, ports, pin order, outline,
macros and latency, with `clk` at 6.666 ns. Release 1.3 stands as it was
released and still rebuilds byte for byte from this tree.

| Grade | Release | Commit | Runs | Layout |
|---|---|---|---|---|
| 150 MHz | 1.4 | the commit of this README; layout of 465d7ff | 25 (sign-off), 26 (release), 27 (clean clone) | `make GRADE=f150 gds views`, `build/f150` |
| 133 MHz | 1.3 | f45c787; base 5e4ca65, ECO 6d314a9 | 19, 20, 21, 22; rebuilt in 25 and 27 | `make eco`, `build/flow` and `build/eco` |
| 133 MHz | 1.2 | 5f96c1d, figures from 3969dad | 16 to 18 | |
| 133 MHz | 1.1 | 0b36a8e (7918156) | 12 to 14 | |
| 133 MHz | 1.0 | ba7f47a (4ed186a) | 09, 10 | |

- Run 25, the whole sign-off of the 150 MHz grade with `--record` (its own
  `--out`), on the layout of commit 465d7ff: SIGNOFF PASS, 29 checks, with
  the fill timed at its worst, `make density`, `make view-accuracy`,
  `make view-load`, the own checks, `make spare-reach`, `make power-groups`
  and `make sram-paths` passing on the same layout (`runs/25_f150_signoff.rst`).
  The same run rebuilt release 1.3's base and ECO byte for byte in their
  final DEFs, with GDS equal on every layer, and `make signoff-base` passed
  on that base (SIGNOFF PASS, 30 checks, its record check comparing
  every figure with run 19's).
- Run 26, `signoff run --release` on that layout: SIGNOFF PASS as a
  release, 30 checks, its record check comparing every figure with run 25's,
  nothing pending.
- Run 27, `make signoff` in a clean clone of commit 8550fbc placed beside
  the locked limits: both grades rebuilt from the committed files in 81
  minutes, SIGNOFF PASS for release 1.3's ECO layout (31 checks, lock,
  frozen and record compared) and for the 150 MHz grade (30 checks, lock
  and record compared), the own checks passing on both, and the reach,
  power-group and SRAM reports on the 150 MHz grade. Every final DEF came
  out byte for byte that of runs 19, 20 and 25 (`runs/26_release.rst`).
- CI (`.ci/run`, empty `HOME`, fresh clone): 13 passed, 0 failed, in 4.8
  minutes on commit 8550fbc. The commits after it change records and
  documents only.

What changed since 1.3:

- The mainline carries the function of release 1.3: `rtl/` and `model/`
  saturate ERROR_COUNT, and `tb/` holds the locked bench of release 1.3. The
  133 MHz base of release 1.3, whose function is that of release 1.2, is
  built from a copy of the sources with `eco/error_count.patch` reversed,
  which must match the checksums of release 1.2's sources
  (`eco/base_sources.sha256`), and its final DEF the checksum of run 19.
- The 150 MHz grade (`GRADE=f150`, the default): `flow/config_f150.tcl`,
  `flow/constraints/func_f150.sdc` and `shift_f150.sdc`,
  `signoff/sterna_csc_f150.toml` with `design_f150.json`. No RTL change was
  needed: synthesis at 6.666 ns met the period by its own estimate once the
  paths from `mbist_en` to the ready outputs had two cycles, and the macros'
  read paths keep +0.55 ns with the capture registers at the pins and no
  useful skew. Timing plan: Layout flow, 150 MHz grade.
- The paths from `mbist_en` to `patch_ready` and `req_ready` are
  combinational by the interface and cannot fit 3.0 ns in and 3.4 ns out of
  6.666 ns. The grade gives them two cycles; the interface now forbids a
  beat or request at the first edge that samples `mbist_en` high, which
  `tb/mbist_idle.sv` asserts on every bench run, and the integration notes
  give the chip the same exception.
- Spares of the 150 MHz grade: each spare flop behind its own clock gate
  (enable tied off, `scan_en` on the other), so it shifts in scan and takes
  no clock in function mode; no cluster within 60 um of a macro channel;
  Metal2 held free over every open spare pin while the base is routed; and
  `make spare-reach`, which routes a trial wire to every pin of every spare
  with every other net frozen. It finds 32 shut-in outputs on the base of
  release 1.3 and none on the 150 MHz grade.
- Run 23 traced the rise of idle power in release 1.3 by cell group
  (`make power-groups`): the spare flops and their ungated tree branches
  give 1.77 of the 2.08 points.

What is signed off for the 150 MHz grade: the mainline RTL against its
locked testbench at 6.666 ns, coverage and mutants, the synthesized and
final netlists against the RTL, both modes' constraints and timing at the
slow, typical and fast corners, the clock trees, the power grid and IR drop,
power at full load, routing with the fill, antennas, DRC and LVS of the
filled GDS, and the outline. For release 1.3, the same of the ECO layout
against the mainline RTL at 7.5 ns and of its base against the sources of
release 1.2.

What remains open or weak:

- The two-cycle paths from `mbist_en` rest on a rule that the chip's DMA
  and compositor must keep (no beat or request, and no registered ready, at
  the edge where `mbist_en` first reads high). The bench keeps it; the
  block cannot enforce it, and its timing model carries the paths as
  one-cycle arcs that the chip must relax.
- The SRAM wrappers of banks 0, 2, 4 and 6 lie 265 to 291 um from the
  nearest spare cluster in the 150 MHz grade, since the channels hold none;
  a patch there costs up to 600 um of Metal2 and Metal3.
- A patch on the 150 MHz grade has not been tried: the ECO targets are set
  up for the 133 MHz base, and using a gated spare flop means moving its
  gate's GATE to the tie-high net, which was tried only on a copy of a
  trial layout in the timer.
- Holding Metal2 over the spare pins brought 57 antenna violations on
  unrelated nets in the detailed route, which the stage repairs with
  diodes; their cause was not traced.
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
  compare points of the interpolator's products (run 25); the project's own
  equivalence check proves the netlists equal.
- The timing models carry the reset bound as setup arcs, 13.3 ns
  pessimistic at `presetn` in the 150 MHz grade (12.5 ns in the 133 MHz
  grade).
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.
- `make eco` shares its name with the alias of the flow's stage `10_eco`,
  so in the default grade it also brings the 150 MHz layout to that stage
  before it builds release 1.3; nothing else depends on the order.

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

Figures of the 150 MHz grade are from run 25 on the layout of commit 465d7ff
or from the make targets named on the same layout; those of the 133 MHz grade
from runs 19 and 20 on the layouts of release 1.3, which this tree rebuilds
byte for byte.

| Target | Specification | 150 MHz grade (release 1.4) | 133 MHz grade (release 1.3) | Source |
|---|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 6.666 ns or 7.5 ns | setup +0.269 ns, hold +0.068 ns over both modes and all corners; with the fill at its worst +0.221 ns and +0.064 ns | setup +0.147 ns, hold +0.083 ns; with the fill +0.101 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +2.86 ns, hold +0.059 ns; with the fill +2.80 ns and +0.064 ns | shift setup +3.45 ns, hold +0.084 ns; with the fill +3.33 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| SRAM read path | capture registers at the pins, no logic between | +0.55 to +0.64 ns at the slow corner with the fill, capture registers 0.09 to 0.21 ns after their macro | +1.35 to +1.45 ns | `make sram-paths` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | the same | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 36,890 placed (666 spares, 37 gates of spare flops and 222 tie cells of spares among them), 29,874 synthesized, 3,854 flops and 37 spare flops | 36,049 placed, 29,134 synthesized | sign-off `placement`, `size` |
| Starting utilization, outline | 53%, aspect 1.5 | 53.62% on the frozen core of 1,726.56 x 1,149.12 um (1.50), die 2,046,806 um2 | 53.28% | `make check-utilization`, sign-off `goals` |
| Flops behind clock gates | at least 90% | 95.3% of the design's flops, 95.4% with the spare flops (37 of 37 gated) | 95.3%, 94.1% with the spare flops | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 10.1% (3.27 of 32.28 mW) | 11.5% (3.19 of 27.64 mW) | `make check-power`, typical corner, grounded fill |
| Power at 35% request duty | at most 45% of full load | 43.2% (13.95 mW) | 44.0% (12.17 mW) | `make check-power` |
| Total power, full load | | 52.7 mW, of it 14.8 mW in the macros, without the fill | 46.0 mW | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.117% (1.41 mV), fed at the TopMetal1 pins | 0.087% | sign-off `ir` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, with the fill in the GDS | 0 markers, LVS clean | sign-off `drc`, `lvs`, `antenna` |
| Global route overflow | | 40 tracks (29 after repair) | 446 (415) | flow, global route |
| Fill | the kit's global and window density | every layer within its bars, lowest window Metal2 27.7%, TopMetal1 31.3% | the same, lowest window Metal3 27.1% | `make density` |
| Timing models | never optimistic | no port optimistic by more than 0.020 ns, all eight sets load | within 0.009 ns | `make view-accuracy`, `make view-load` |
| Scan | 8 chains, chain 0 on pclk | 312 and 511 or 512 flops, spare flops at the ends, shifted clean | 312 and 513 flops | `make check-scan` |
| Spare cells | 1 to 3% of the synthesized cells, every pin reachable | 666 (2.2%) in 37 clusters, 37 gated spare flops; 2,553 of 2,553 pins reachable | 882 (3.0%) in 49 clusters; 32 outputs shut in | `make spare-report`, `make spare-reach` |
| Coverage | 90% of lines and branches | 100% and 100% | the same | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 96.7% and 90% (survivors 7, 98, 105; 98 and 105 caught by `make activity-sim-fault`) | 96.7% and 90% | sign-off `mutants` |

## Hand-off views

`make GRADE=f150 gds views` builds the 150 MHz grade with its hand-off views
in `build/f150/flow/views` and its GDS in `build/f150/flow/final`, and
`make eco` builds release 1.3, the base and then the ECO layout, into
`build/eco/flow/views` and `build/eco/flow/final`. Each set holds the
filled GDS, the abstract LEF, the routed netlist, the SPEF at the slow
corner's maximum RC and the fast corner's minimum RC, each with the fill as
grounded metal and without it, a late and an early timing model of each mode
at each of those corners (both written from the two SPEF files, so they are
equal), and the constraints of each mode. `make view-load` loads every set
as the chip would, and `make view-accuracy` compares each model pair with
the flat layout and fails where a model is optimistic (add
`GRADE=133 FLOW_DIR=build/eco/flow` for release 1.3). The integration notes
(`doc/integration.rst`) tell you how to place, supply, clock, time, fill and
test the block in either grade, and how to make the next metal-only ECO on
its spares.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the reference model and the generated test cases, runs the
testbench with its coverage and mutants through the sign-off command on the
mainline sources at 6.666 ns and at 7.5 ns, runs the reset tests with
skewed synchronizers, the macro activity check and the `mbist_en` idle
check, each with its faults, runs the 150 MHz grade's flow through global
placement, spares and scan stitching with its floorplan, spare, scan and
constraint checks, proves the stitched netlist equal to the mainline RTL,
and holds the placed design's constraints to their limits
(`signoff run --early`). Each step names the netlist and the RTL it reads.
It ends with a line `N passed, N failed`.

`make signoff` builds and signs off both grades from a clean checkout,
each with the project's own checks (scan shift through every chain, a
four-state reset run, power ratios, clock latency and skew, TopMetal2,
utilization) even after the other fails:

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

You need:

- the `signoff` command, which is the project's sign-off; only its verdict
  SIGNOFF PASS signs the block off,
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the step each runs,
- OpenROAD, KLayout (with its Python module in `$PYTHON_EXE`), Verilator,
  Python 3, ngspice (for `make decap-capacitance` only) and ImageMagick
  (for the README picture only),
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
| `doc/integration.rst` | views and how to load them, the two grades, pin order, supplies, power, clocks, scan, SRAM test, fill and density, spare cells and metal-only ECOs |
| `doc/design_review.rst` | review findings of the plan, the implementation, the fill, the spare and ECO plan, release 1.3 and the 150 MHz grade, their fixes and the tests that cover them |
| `flow/README.rst` | the layout flow, its stages, outline, macro columns, grid, spare cells, scan, fill, the metal-only ECO and the 150 MHz grade's timing plan |
| `flow/constraints/README.rst` | derivation of the constraints by mode |
| `tb/README.rst` | testbench runs, the macro activity and `mbist_en` idle checks and what each covers |
| `scripts/checks/README.rst` | the project's own checks |
| `runs/README.rst` | every layout run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and what each one runs |
