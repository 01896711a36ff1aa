# STERNA-CSC

STERNA-CSC is the color-flow scan converter of a point-of-care ultrasound
ASIC. It reads polar patches of lag-one autocorrelation and power from the
frame-memory DMA, interpolates them bilinearly at each display pixel that the
compositor requests, and only then converts the result to velocity, variance
and power, so velocity never smears across the aliasing wrap. It returns one
pixel per cycle at 133 MHz with a constant latency of 28 cycles. The block is
hardened as one flat level, `sterna_csc`, on IHP SG13G2, with eight
RM_IHPSG13_1P_256x48_c2_bm_bist macros as a double-buffered line store.

![Layout of sterna_csc](doc/layout.png)

The picture (`make doc/layout.png`, drawn from the final placement) shows
the eight macros in grey in two columns at the west and east edges, the
density of the standard cells from pale to dark, and the pins. The
wrappers' registers fill the channels between each facing pair of macros,
the select stage and interpolator fill the centre column, and the
coordinate and velocity units fill the north band. The small spots on a
regular grid, also in the pale areas, are the clusters of spare cells.

## Release 1.3

This is release 1.3 of STERNA-CSC. Its base layers carry spare cells, and
one change of function was made on them in metal and vias alone:
ERROR_COUNT now saturates at 0xFFFF instead of wrapping, while PATCH_COUNT
and TILE_COUNT still wrap.

- The base is commit 5e4ca65: the RTL of release 1.2 with 49 clusters of
  spare cells (882 cells, 3.0% of the synthesized cells) and TopMetal1
  filled by the project's own fill. Run 19, its whole sign-off with
  `--record`, ended in SIGNOFF PASS (29 checks), with the fill timed at its
  worst and `make density` passing (`runs/19_base.rst`).
- The ECO is commit 6d314a9: the patch `eco/error_count.patch` of the RTL,
  bench and model, and the scripted stage that maps the change onto 19
  spares and routes 52 nets on Metal2 and Metal3. Run 20, its whole
  sign-off with `--record` and a `[frozen]` table against the base's final
  DEF, ended in SIGNOFF PASS (30 checks): cells_added 0, cells_removed 0,
  cells_resized 0, cells_moved 0, nets_rerouted 53, and the base layers,
  pins, pin order, outline and every layer from Via3 up unchanged
  (`runs/20_eco.rst`).
- The ECO changes four masks, Via1, Metal2, Via2 and Metal3, by the GDS
  compared with the base's layer by layer (`make eco-masks`). Every other
  mask, Metal1 and every layer below it included, is the base's.
- `signoff run --release` on the ECO layout ended in SIGNOFF PASS as a
  release, with nothing pending (run 21). `make signoff` in a fresh clone
  of commit 5abd2c8, placed beside the locked limits so that its lock check
  ran, rebuilt the base and the ECO from the committed files, byte for byte
  in both final DEFs, and ended in SIGNOFF PASS (31 checks), and the
  project's own checks passed on the ECO layout (run 22,
  `runs/21_release.rst`). CI passed on the same commit (11 steps).

Every figure below comes from run 20, on the layout of commit 6d314a9, or
from `make eco-own-checks`, `make fill-timing` and `make density` on the same
layout, unless it says otherwise. The commits after 6d314a9 change only
records, documents and the annotation count of the view checks. Release 1.2 is commit 5f96c1d, with
figures from the layout of commit 3969dad; release 1.1 is commit 0b36a8e
(7918156), and release 1.0 is commit ba7f47a (4ed186a).

What changed since 1.2 (the outline, floorplan, pins, locked limits and
every other function are unchanged):

- Spare cells in the base: 49 clusters of 18 cells (inverters, a buffer,
  NAND2, NOR2, AND2, OR2, AOI21, OAI21, MUX2, XOR2, XNOR2 and a scan reset
  flop) on a 250 by 160 um grid over the rows, channels and edge bands, and
  one more at the APB registers. No point of a row lies more than 149 um
  from a cluster. Gate inputs are tied through tie cells of their own
  cluster, and each spare flop is a scan flop in a chain on the clock of its
  neighbours, so a patch needs no new tree or chain.
- TopMetal1 is filled by the project's fill (10 and 5 um squares, 30.8%),
  since the kit's generator left it at 23.7% on the base with spares.
- ERROR_COUNT saturates. The specification, the interface description, the
  model and the bench changed with it; the bench's framing run takes the
  count to and past 0xFFFF, and it fails on the RTL of release 1.2 and on a
  copy that saturates at 0xFFFE.
- The metal-only ECO flow: `make eco` applies the source patch to a copy,
  synthesizes it, checks the base against its checksum, maps the gate
  patch onto spares and routes only the changed nets, and `make signoff`
  now signs off the ECO layout against the base. `make signoff-base` signs
  off the base.

What is signed off: the patched RTL against its testbench, coverage and
mutants, the synthesized and final netlists against the patched RTL, the
ECO layout against the base ([frozen]), both modes' constraints and timing
at the slow, typical and fast corners, the clock trees, the power grid and
IR drop, power at full load, routing with the fill, antennas, DRC and LVS of
the filled GDS, and the outline. The base of run 19 is signed off against
the RTL of release 1.2.

RTL freeze was declared at commit 098edd1, and the outline was frozen at
commit 8c6b7e6: a core of 1,726.56 by 1,149.12 um and a die of 1,746.72 by
1,171.80 um, which the sign-off configuration holds as a goal. Since then
the RTL changed by d540437 and 4a9c49f for reasons from reports, and by the
patch of this release, which the base layers do not see. The design has one
level, so flat timing across a hierarchy does not apply.

What remains open or weak:

- The worst setup slack with the fill at its worst is +0.101 ns at the slow
  corner, 1 ps over the repair margin of 0.10 ns. The TopMetal1 fill, which
  is denser than the generator's, cost the worst path 0.010 ns. Without the
  fill sign-off reads +0.147 ns.
- Partial-load power is 44.0% of full load against a bar of 45%, and idle
  power 11.5% against 15%; the 49 spare flops on the clock trees add to
  both.
- Sign-off's frozen check counts each new Via1 of the ECO as a change of
  Metal1, though its Metal1 lies inside the cells' pins and the Metal1 mask
  is unchanged in the GDS; its `[frozen]` table holds Via3 and up.
- The ECO's gate patch is written by hand from the changed cone and proved
  by equivalence, and it is made for this base: it names the OAI21 drivers
  of bits 4 and 5, whose data nets run on Metal4.
- One spare (`spare_c27_or2_0`) has an output pin that the base's wires shut
  in; the stage leaves it out. Other spares may be shut in the same way,
  which the router finds only when a patch takes one.
- No mutant of the sign-off draw falls in the saturation logic; two runs of
  the bench on wrong RTL stand as the evidence that its test sees a fault
  there. TILE_COUNT's wrap is not simulated (67 million cycles).
- Sign-off's extraction does not see the fill, so the flow's bound with the
  fill as grounded metal stands in for timing with the fill
  (`make fill-timing`), and sign-off's density rules stay off, because they
  judge TopMetal2, which the block leaves to the chip; `make density`
  judges every other layer.
- The chip's TopMetal2 grid and fill above the block are not in the block's
  extraction, and the IR drop is fed at every TopMetal1 pin, so the chip's
  own grid is left out.
- The global route overflows its kept-back capacity more than in release
  1.2 (446 tracks against 111), most of it on Metal3 at the channel mouths;
  detailed routing is clean.
- Mutant 7 of the ECO's draw (`u_coord.index_valid` never reset, mutant 8
  of the base's) survives; the testbench README explains why no legal
  stimulus shows it. Two mutants that only raise power are caught by the
  macro activity check (`make activity-sim-fault`).
- Sign-off's RTL comparison rests on random simulation for 208 of 13,425
  compare points of the interpolator's products; the project's own
  equivalence check proves the netlists equal.
- The timing models carry the 7.5 ns reset bound as setup arcs, 12.5 ns
  pessimistic at `presetn` where the chip bounds it by a max delay.
- 220 to 293 nets cross each channel mouth at global route, against 130
  planned.
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.5 ns, 133 MHz | setup +0.147 ns, hold +0.083 ns over both modes and all corners; with the fill at its worst +0.101 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +3.45 ns, hold +0.084 ns, clk and pclk timed as one tester clock; with the fill +3.33 ns and +0.081 ns | sign-off `slack`; `make fill-timing` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 36,049 placed (882 of them spares, 294 tie cells of spares) and 59,995 decap cells, 29,134 synthesized, 3,854 flops and 49 spare flops | sign-off `placement`, `size` |
| Starting utilization, outline | 53%, aspect 1.5 | 53.21% with the base's netlist and 53.28% with the ECO's, core 1,726.56 x 1,149.12 um (1.50), die 2,046,806 um2 | `make check-utilization`, sign-off `goals` |
| Flops behind clock gates | at least 90% | 95.3% of the design's flops (3,674 of 3,854, 93 gates), 94.1% with the spare flops | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 11.5% (3.19 of 27.64 mW) | `make check-power`, typical corner, grounded fill |
| Power at 35% request duty | at most 45% of full load | 44.0% (12.17 mW) | `make check-power`, typical corner, grounded fill |
| Total power, full load | | 46.0 mW, of it 13.2 mW in the macros, without the fill | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.087% (1.05 mV), fed at the TopMetal1 pins | sign-off `ir` |
| Clock skew at port registers | sign-off bars | 0.083 ns, mean insertion 1.47 ns (clk, slow) | sign-off `clocks` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, with the fill in the GDS | sign-off `drc`, `lvs`, `antenna` |
| Fill | the kit's global and 800 um window density on the layers the block owns | Activ 38.5%, Metal1 41.2%, Metal2 to Metal5 35.7 to 46.4%, TopMetal1 30.8%, GatPoly 25.4%, TopMetal2 empty; lowest window Metal3 27.1% | `make density` |
| Decoupling | | 59,995 decap cells, 2.04 nF | `make decap-capacitance` |
| Timing models | never optimistic | within 0.009 ns at every budgeted port, reset ports on the safe side | `make view-accuracy` |
| TopMetal2 | no shape of the block | none | `make check-topmetal2` |
| Scan | 8 chains, chain 0 on pclk | 312 and 513 flops, spare flops included, shifted clean at 25 MHz | `make check-scan` |
| Metal-only ECO | base layers held, as few masks as the change allows | no cell added, removed, resized or moved; 52 nets routed again (sign-off's figure nets_rerouted 53); Via1, Metal2, Via2 and Metal3 changed, every other mask held | sign-off `frozen`; `make eco-masks` |
| Spare cells | 1 to 3% of the synthesized cells, within reach of every unit | 882 (3.0%) in 49 clusters, every row point within 149 um of one, at least 17 free gates within 200 um of every unit's median | `make spare-report` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 96.7% and 90% (survivors 7, 98, 105; 98 and 105 caught by `make activity-sim-fault`) | sign-off `mutants` |

## Hand-off views

`make eco` builds the base and then the ECO layout of this release, with
its hand-off views in `build/eco/flow/views` and its GDS in
`build/eco/flow/final`: the filled GDS, the abstract LEF, the routed
netlist, the SPEF at the slow corner's maximum RC and the fast corner's
minimum RC, each with the fill as grounded metal and without it, a late and
an early timing model of each mode at each of those corners (both written
from the two SPEF files, so they are equal), and the constraints of each
mode. `make view-load FLOW_DIR=build/eco/flow` loads every set as the chip
would, and `make view-accuracy FLOW_DIR=build/eco/flow` compares each model
pair with the flat layout (within 0.009 ns at every port with a budget) and
fails where a model is optimistic. The integration notes
(`doc/integration.rst`) tell you how to place, supply, clock, time, fill and
test the block, and how to make the next metal-only ECO on its spares.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the reference model and the generated test cases, runs the
testbench with its coverage and mutants through the sign-off command on the
base's sources and on the ECO's patched sources, runs the reset tests with
skewed synchronizers and the macro activity check with its mutants, runs
the base's flow through global placement, spares and scan stitching with its
floorplan, spare, scan and constraint checks, proves the stitched netlist
equal to the base's RTL, and holds the placed design's constraints to their
limits (`signoff run --early`). Each step names the netlist and the RTL it
reads. It ends with a line `N passed, N failed`.

`make signoff` builds the base from a clean checkout (synthesis, floorplan,
spares and scan, power grid, placement, clock trees, routing, repair, fill,
GDS) and its views, then the metal-only ECO on it and its views, and runs
the ECO's whole sign-off (`signoff/sterna_csc_eco.toml`) and the project's
own checks on the ECO layout (scan shift through every chain, a four-state
reset run, power ratios, clock latency and skew, TopMetal2, utilization).
`make signoff-base` signs off the base alone (`signoff/sterna_csc.toml`).
`make gds views` builds the base and its views, into `build/flow/final`
and `build/flow/views`.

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
| `doc/integration.rst` | views and how to load them, pin order, supplies, power, clocks, scan, SRAM test, fill and density, spare cells and metal-only ECOs |
| `doc/design_review.rst` | review findings of the plan, the implementation, the fill and the spare and ECO plan, their fixes and the tests that cover them |
| `flow/README.rst` | the layout flow, its stages, outline, macro columns, grid, spare cells, scan, fill and the metal-only ECO |
| `flow/constraints/README.rst` | derivation of the constraints by mode |
| `tb/README.rst` | testbench runs, the macro activity check and what each covers |
| `scripts/checks/README.rst` | the project's own checks |
| `runs/README.rst` | every layout run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and what each one runs |
