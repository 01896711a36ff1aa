# STERNA-CSC

STERNA-CSC is the color-flow scan converter of a point-of-care ultrasound
ASIC. It reads polar patches of lag-one autocorrelation and power from the
frame-memory DMA, interpolates them bilinearly at each display pixel that the
compositor requests, and only then converts the result to velocity, variance
and power, so velocity never smears across the aliasing wrap. It returns one
pixel per cycle with a constant latency of 28 cycles, at 133 MHz or, in its
150 MHz grade, at 150 MHz, and at 133 MHz on an outline 17.9% smaller in its
compact derivative. The block is hardened as one flat level, `sterna_csc`,
on IHP SG13G2, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros as a
double-buffered line store.

![Layout of sterna_csc, 150 MHz grade](doc/layout.png)

![Layout of sterna_csc, compact derivative](doc/layout_compact.png)

The pictures (`make doc/layout.png` and `make doc/layout_compact.png`,
drawn from the final placements of the 150 MHz grade and of the compact
derivative at the same scale) show the eight macros in grey in two columns
at the west and east edges, the density of the standard cells from pale to
dark, and the pins. The wrappers' registers fill the channels between each
facing pair of macros, the select stage and interpolator fill the centre
column, and the coordinate and velocity units fill the north band. The
small spots on a regular grid, also in the pale areas, are the clusters of
spare cells, none of them in the channels. In the compact derivative the
centre column is 368 um wide instead of 534 um and thinned beside the
back-to-back macros, where the buses between the upper and lower channels
pass, and the north band is 379 um high instead of 511 um.

## Release 1.5

Release 1.5 adds the compact derivative of STERNA-CSC: the mainline
function at 133 MHz (`clk` 7.5 ns), with the ports, pin order, edges,
macros and latency of both grades, on an outline 17.9% smaller, sized at
65% starting utilization. Releases 1.3 and 1.4 stand as they were released
and still rebuild byte for byte from this tree.

| Layout | Release | Commit | Runs | Build |
|---|---|---|---|---|
| compact, 133 MHz | 1.5 | the commit of this README; layout of e4477dd | 28 (trials), 29 (sign-off), 30 (trial patch), 31 (release), 32 (clean clone) | `make GRADE=compact gds views`, `build/compact` |
| 150 MHz | 1.4 | 21c5e53; layout of 465d7ff | 25, 26, 27; rebuilt in 32 | `make GRADE=f150 gds views`, `build/f150` |
| 133 MHz | 1.3 | f45c787; base 5e4ca65, ECO 6d314a9 | 19, 20, 21, 22; rebuilt in 25, 27 and 32 | `make eco`, `build/flow` and `build/eco` |
| 133 MHz | 1.2 | 5f96c1d, figures from 3969dad | 16 to 18 | |
| 133 MHz | 1.1 | 0b36a8e (7918156) | 12 to 14 | |
| 133 MHz | 1.0 | ba7f47a (4ed186a) | 09, 10 | |

Area recovered, on the signed-off layouts (sign-off `placement`):

| | 133 MHz and 150 MHz grades | Compact derivative | Recovered |
|---|---|---|---|
| Core | 1,726.56 x 1,149.12 um, 1,984,024 um2 | 1,561.44 x 1,039.50 um, 1,623,117 um2 | 360,907 um2, 18.2% |
| Die | 1,746.72 x 1,171.80 um, 2,046,807 um2 | 1,581.60 x 1,062.18 um, 1,679,944 um2 | 366,863 um2, 17.9% |
| Starting utilization | 53.28% (1.3), 53.62% (1.4) | 65.13% | |
| Final utilization, cells and macros | 57% (1.4) | 69.4% | |

- Run 29, the whole sign-off of the compact derivative with `--record`
  (its own `--out`), on the layout of commit e4477dd: SIGNOFF PASS, 29
  checks, die 1,679,944 um2 within the bound of 1,680,000 um2, with the
  fill timed at its worst, the own checks, `make spare-reach`, `make
  power-groups`, `make sram-paths`, `make view-accuracy` and `make
  view-load` passing on the same layout, and `make density` failing on the
  global Metal2 and Metal3 minimum (`runs/29_compact_signoff.rst`).
- Run 30, a trial metal-only patch on a gated spare flop of that layout,
  in a scratch configuration that is not released: its netlist passed the
  equivalence check against `rtl/`, the scan check and the locked bench at
  gate level (twelve runs), and the patched layout a whole sign-off with
  `[frozen]` against run 29's (SIGNOFF PASS, 30 checks; nothing changed
  from Via3 up, no cell added, removed or moved, 14 nets rerouted,
  `runs/30_trial_patch.rst`).
- Run 31, `signoff run --release` on that layout: SIGNOFF PASS as a
  release, 30 checks, its record check comparing every figure with run 29's,
  nothing pending.
- Run 32, `make signoff` in a clean clone of commit 73bd11a placed beside
  the locked limits: all three layouts rebuilt from the committed files in
  129 minutes, SIGNOFF PASS for release 1.3's ECO layout (31 checks, lock,
  frozen and record compared), for the 150 MHz grade (30 checks) and for
  the compact derivative (30 checks, lock and record compared), the own
  checks passing on each, and the reach, power-group and SRAM reports on
  the 150 MHz grade and the compact derivative. Every final DEF came out
  byte for byte that of runs 19, 20, 25 and 29, and every GDS equal on
  every layer (`runs/31_release.rst`).
- CI (`.ci/run`, empty `HOME`, fresh clone): 16 passed, 0 failed, in 5.9
  minutes on commit 6178a7a. The commits after it change records and
  documents only.

What changed since 1.4:

- The compact derivative (`GRADE=compact`): `flow/config_compact.tcl`,
  `signoff/sterna_csc_compact.toml` with `design_compact.json`, and the
  133 MHz grade's constraints. No RTL change. Its floorplan plan, the
  figures it assumes and what the trials changed stand in the flow guide
  (Compact derivative); the trials are run 28.
- Outline from the 65% rule at aspect 1.5 on the mainline netlist, held to
  the specification's die bound and then frozen at 3,253 sites by 275 rows.
- Channels of 92.90 um, and 40% blockages over the channels and over the
  centre column beside the back-to-back macros during global placement:
  global route overflow fell from 1,180 tracks on the first trial to 478,
  all on gcell edges with free tracks, and the detailed route closes
  clean.
- TopMetal1 straps centred on the narrower core (21 of each supply).
- A clock port that the tree builder leaves driving several buffers gets
  one root buffer.
- Spares as in the 150 MHz grade, on a grid of 170 by 140 um that keeps
  every cluster cell at least 60 um from a channel, which the spare check
  now tests cell by cell, and every row point outside the channels within
  122 um of a cluster.
- The antenna violations that the Metal2 holds over spare pins brought in
  the 150 MHz grade were traced: the holds left three Metal2 wires too
  short beside held pins, so the route never closed and the router skipped
  its own antenna repair, and the flow's repair then bridged 128 nets with
  metal. The compact derivative releases the pins and mends the route
  before the antenna check: no antenna violation is left to repair.
- A trial metal-only patch on a gated spare flop of the compact layout, in a
  scratch configuration (`trial.mk`, `signoff/sterna_csc_compact_trial.toml`),
  not released: bit 2 of the APB start-up count moved onto the
  gated spare flop of `spare_c40` and spare gates, the gate's GATE re-tied
  from `scan_en` to the tie-high net. Moving GATE needed a new step of the
  ECO stage, which takes an input pin off a held net without routing it
  again (the net runs above Metal3 at 38 of 41 clusters); release 1.3's ECO
  comes out byte for byte as before. The integration notes' ECO how-to now
  gives what the trial showed.
- `make signoff` signs off release 1.3's ECO, the 150 MHz grade and the
  compact derivative, each with its own checks; CI adds the compact
  derivative's flow through placement, its equivalence and its early
  sign-off. A `GRADE` given to `make signoff` no longer reaches the steps
  of another layout. The flow stage alias `eco` is now `repair`.

What is signed off for the compact derivative: the mainline RTL against its
locked testbench at 7.5 ns, coverage and mutants, the synthesized and
final netlists against the RTL, both modes' constraints and timing at the
slow, typical and fast corners, the clock trees, the power grid and IR
drop, power at full load, routing with the fill, antennas, DRC and LVS of
the filled GDS, and the die within its bound. For releases 1.3 and 1.4,
the same of their layouts as released.

What remains open or weak:

- The compact derivative's global route leaves 478 tracks over the
  capacity that the layer adjustments keep back, against release 1.4's
  40. The congestion report puts 302 of them at the lower west mouth, on
  the read data of banks 0 and 4, which cross that mouth whatever the
  channel's height (taller channels drew more cells in and did worse). All
  lie on gcell edges with free tracks, and the detailed route closes with
  no violation.
- `make density` fails on the compact derivative: Metal2 and Metal3 reach
  30.2% and 31.6% of the outline, under the kit's global minimum of 35%,
  though every 800 um window meets its rule. The macros cover 33.8% of the
  smaller outline and the fill keeps off them below Metal5, so the chip's
  own area must make up the difference, as the integration notes say.
- The compact derivative's SRAM wrappers lie 178 to 385 um from the nearest
  spare cluster (the lower channels' 348 to 385 um), since no cluster
  stands in a channel; a patch there runs through mouths that carry 204 to
  350 nets.
- The floorplan stage's guard on the nets across a channel mouth stands at
  65% of its tracks for the compact derivative, where both grades keep
  half, since the 150 MHz grade routed clean at 63 to 65%.
- The compact derivative reads the 150 MHz grade's spare and routing
  settings (`flow/config_f150.tcl`), so a change there changes both.
- Release 1.4 keeps the antenna order that gave 57 violations, bridged by
  the flow's repair on 128 nets, so that it rebuilds byte for byte; only
  the compact derivative releases the spare pins first.
- `make spare-reach` reaches every spare pin, yet the trial patch found no
  way into the GATE pin of `spare_c12`'s clock gate once it was to leave
  `scan_en`, and took the next cluster: the reach check routes a trial wire
  to each pin with its base net in place, not to a pin taken off a held net.
- The trial patch ran on a scratch copy only. A released patch on the
  compact derivative or the 150 MHz grade needs its base's checksum and
  targets of its own; on the 150 MHz grade the same patch passed the
  equivalence, scan and bench checks and a partial sign-off (frozen,
  equivalence, RTL, LVS), not a whole one.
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
  compare points of the interpolator's products (runs 25 and 29); the
  project's own equivalence check proves the netlists equal.
- The timing models carry the reset bound as setup arcs, 12.5 ns
  pessimistic at `presetn` in the compact derivative and the 133 MHz grade,
  13.3 ns in the 150 MHz grade.
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.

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

Figures of the compact derivative are from run 29 on the layout of commit
e4477dd or from the make targets named on the same layout; those of the
150 MHz grade from run 25 on the layout of commit 465d7ff; those of the
133 MHz grade from runs 19 and 20 on the layouts of release 1.3. This tree
rebuilds all three byte for byte.

| Target | Specification | Compact derivative (release 1.5) | 150 MHz grade (release 1.4) | 133 MHz grade (release 1.3) | Source |
|---|---|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.5 ns, or 6.666 ns in the 150 MHz grade | setup +0.169 ns, hold +0.068 ns over both modes and all corners; with the fill at its worst +0.155 ns and +0.063 ns | setup +0.269 ns, hold +0.068 ns; with the fill +0.221 ns and +0.064 ns | setup +0.147 ns, hold +0.083 ns; with the fill +0.101 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +3.29 ns, hold +0.090 ns; with the fill +3.21 ns and +0.095 ns (flow) | shift setup +2.86 ns, hold +0.059 ns; with the fill +2.80 ns and +0.064 ns | shift setup +3.45 ns, hold +0.084 ns; with the fill +3.33 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| SRAM read path | capture registers at the pins, no logic between | +1.35 to +1.46 ns at the slow corner with the fill, capture registers 0.03 to 0.15 ns after their macro | +0.55 to +0.64 ns, 0.09 to 0.21 ns after | +1.35 to +1.45 ns | `make sram-paths` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same | the same | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | the same | the same | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 36,187 placed (738 spares, 41 gates of spare flops and 246 tie cells of spares among them), 29,134 synthesized, 3,854 flops and 41 spare flops | 36,890 placed, 29,874 synthesized | 36,049 placed, 29,134 synthesized | sign-off `placement`, `size` |
| Starting utilization, outline | 53% at aspect 1.5; the compact derivative at least 65% and a die of at most 1,680,000 um2 | 65.13% on the frozen core of 1,561.44 x 1,039.50 um (1.50), die 1,679,944 um2 | 53.62% on the core of 1,726.56 x 1,149.12 um, die 2,046,806 um2 | 53.28% | `make check-utilization`, sign-off `goals` |
| Flops behind clock gates | at least 90% | 95.3% of the design's flops, 95.4% with the spare flops (41 of 41 gated) | 95.3%, 95.4% (37 of 37) | 95.3%, 94.1% with the spare flops | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 9.3% (2.54 of 27.26 mW) | 10.1% (3.27 of 32.28 mW) | 11.5% (3.19 of 27.64 mW) | `make check-power`, typical corner, grounded fill |
| Power at 35% request duty | at most 45% of full load | 42.6% (11.62 mW) | 43.2% (13.95 mW) | 44.0% (12.17 mW) | `make check-power` |
| Total power, full load | | 45.5 mW, of it 13.2 mW in the macros, without the fill | 52.7 mW | 46.0 mW | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.128% (1.54 mV), fed at the TopMetal1 pins | 0.117% | 0.087% | sign-off `ir` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, with the fill in the GDS | the same | 0 markers, LVS clean | sign-off `drc`, `lvs`, `antenna` |
| Global route overflow | | 471 tracks (478 after repair), all with free tracks, 302 at the lower west mouth | 40 (29) | 446 (415) | flow, global route |
| Fill | the kit's global and window density | every window within its bars, lowest Metal2 26.2%; Metal2 30.2% and Metal3 31.6% of the outline, under the global 35% (`make density` fails) | every layer within its bars | the same | `make density` |
| Timing models | never optimistic | no port optimistic by more than 0.020 ns, all eight sets load | the same | within 0.009 ns | `make view-accuracy`, `make view-load` |
| Scan | 8 chains, chain 0 on pclk | 312 and 511 to 513 flops, spare flops at the ends, shifted clean | 312 and 511 or 512 | 312 and 513 | `make check-scan` |
| Spare cells | 1 to 3% of the synthesized cells, every pin reachable | 738 (2.5%) in 41 clusters, 41 gated spare flops; 2,829 of 2,829 pins reachable | 666 (2.2%) in 37 clusters; 2,553 of 2,553 | 882 (3.0%) in 49 clusters; 32 outputs shut in | `make spare-report`, `make spare-reach` |
| Coverage | 90% of lines and branches | 100% and 100% | the same | the same | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 96.7% and 90% (survivors 7, 98, 105; 98 and 105 caught by `make activity-sim-fault`) | the same | the same | sign-off `mutants` |

## Hand-off views

`make GRADE=compact gds views` builds the compact derivative with its
hand-off views in `build/compact/flow/views` and its GDS in
`build/compact/flow/final`, `make GRADE=f150 gds views` the 150 MHz grade
into `build/f150/flow`, and `make eco` release 1.3, the base and then the
ECO layout, into `build/eco/flow`. Each set holds the
filled GDS, the abstract LEF, the routed netlist, the SPEF at the slow
corner's maximum RC and the fast corner's minimum RC, each with the fill as
grounded metal and without it, a late and an early timing model of each mode
at each of those corners (both written from the two SPEF files, so they are
equal), and the constraints of each mode. `make view-load` loads every set
as the chip would, and `make view-accuracy` compares each model pair with
the flat layout and fails where a model is optimistic (add
`GRADE=133 FLOW_DIR=build/eco/flow` for release 1.3). The integration notes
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
check, each with its faults, runs the 150 MHz grade's flow through global
placement, spares and scan stitching with its floorplan, spare, scan and
constraint checks, proves the stitched netlist equal to the mainline RTL,
and holds the placed design's constraints to their limits
(`signoff run --early`), and then does the same three steps for the
compact derivative. Each step names the netlist and the RTL it reads. It
ends with a line `N passed, N failed`.

`make signoff` builds and signs off all three released layouts from a clean
checkout, each with the project's own checks (scan shift through every
chain, a four-state reset run, power ratios, clock latency and skew,
TopMetal2, utilization) even after another fails:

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
| `doc/integration.rst` | views and how to load them, the two grades and the compact derivative, pin order, supplies, power, clocks, scan, SRAM test, fill and density, spare cells and metal-only ECOs |
| `doc/design_review.rst` | review findings of the plan, the implementation, the fill, the spare and ECO plan, releases 1.3 and 1.4, the 150 MHz grade and the compact derivative, their fixes and the tests that cover them |
| `flow/README.rst` | the layout flow, its stages, outline, macro columns, grid, spare cells, scan, fill, the metal-only ECO, the 150 MHz grade's timing plan and the compact derivative's floorplan plan |
| `flow/constraints/README.rst` | derivation of the constraints by mode |
| `tb/README.rst` | testbench runs, the macro activity and `mbist_en` idle checks and what each covers |
| `scripts/checks/README.rst` | the project's own checks |
| `runs/README.rst` | every layout run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and what each one runs |
