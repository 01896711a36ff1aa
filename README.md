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
coordinate and velocity units fill the north band.

## Release 1.2

This is release 1.2 of STERNA-CSC, a block whose fill meets the kit's
window density in every 800 um window inside its outline, so that the chip
needs to put no fill into it. `make signoff` in a fresh clone of commit
06f1b10, placed beside the locked limits so that its lock check ran,
rebuilt the filled layout from the committed files and ended in SIGNOFF
PASS (30 checks passed), and the project's own checks passed on it (run 18,
`runs/17_release.rst`). Its layout is that of run 16, the whole sign-off
with `--record` (SIGNOFF PASS, `runs/16_signoff.rst`), and
`signoff run --release` on it ended in SIGNOFF PASS as a release, with
nothing pending (run 17). Every figure below comes from run 16, on the
layout of commit 3969dad, or from `make own-checks`, `make fill-timing` and
`make density` on the same layout (`runs/15_density.rst`), unless it says
otherwise. The commits after 3969dad change only records and documents. Release 1.1 is commit 0b36a8e, with figures from the layout of
commit 7918156, and release 1.0 is commit ba7f47a, with figures from a
clean clone of commit 4ed186a.

What changed since 1.1 (function, RTL, outline, floorplan, pins and the
locked limits are unchanged, and the routed layout before the fill is the
same, byte for byte):

- Metal1 to Metal5 are filled by the project's own script on KLayout's
  fill functions, with the widths and spacings of the kit's rule deck, in
  squares of 5 um down to 1 um. The kit's generator now fills only
  TopMetal1, Activ and GatPoly.
- Decap cells replace the filler cells in the row gaps, one site away from
  any other cell, which lifts Activ and Metal1 above their global minima and
  adds 2.1 nF between the supplies.
- Every layer the block owns now meets the kit's global minimum and every
  800 um window inside the outline its window minimum (the lowest is
  Metal2 at 28.2%), and `make density` fails where a bar is missed. The
  chip's fill no longer needs to enter the outline, and the chip has no
  shortfall of the block to make up.
- The keep-outs at the clock and critical nets were sized by measurement:
  2 um keeps 14 ps more of the setup margin than 1 um for about 0.1 point
  of density. With the denser fill at its worst, the worst setup slack is
  +0.114 ns and the worst hold slack +0.052 ns, against repair margins of
  0.10 and 0.05 ns.
- Each timing model is written from the parasitics without the fill for
  early paths and with the grounded fill for late ones, since the router
  now reads both. The late and early models of a corner are therefore equal.

What is signed off: the RTL against its testbench, coverage and mutants,
the synthesized and final netlists against the RTL, both modes' constraints
and timing at the slow, typical and fast corners, the clock trees, the
power grid and IR drop, power at full load, routing with the fill, antennas,
DRC and LVS of the filled GDS, and the outline. The hand-off views (below)
are built by `make gds views` from the same commit.

RTL freeze was declared at commit 098edd1. The RTL has changed twice since,
each time for a reason from a report: d540437 reset two register stages
that the four-state run found stuck at unknown, and 4a9c49f registered the
SRAM test port, because sign-off's worst setup path ran from the mbist_en
port to a macro's clock gate. The outline was frozen at commit 8c6b7e6: a
core of 1,726.56 by 1,149.12 um and a die of 1,746.72 by 1,171.80 um, which
the sign-off configuration holds as a goal. The design has one level, so
flat timing across a hierarchy does not apply.

Without the fill the flow's timing equals sign-off's in every scene (runs
15 and 16). With the fill counted at its worst the worst setup slack is
+0.114 ns and the worst hold slack +0.052 ns, against repair margins of 0.10
and 0.05 ns.

What remains open or weak:

- Sign-off's extraction does not see the fill: it reads the same
  capacitance on every net as the flow without the fill, so sign-off's
  timing is that of the unfilled layout. The flow's own bound, with the
  fill as grounded metal, stands in for timing with the fill
  (`make fill-timing`), and its figures are the ones given here with fill.
- Sign-off's density rules stay off, because they judge TopMetal2 too,
  which the block leaves to the chip. `make density` judges every other
  layer against the kit's rule values in their place.
- TopMetal1 meets its global minimum of 25% by 0.1 point (25.1%), and has
  no window rule; the chip's TopMetal1 around the block should not fall
  below 25%.
- The fill adds 7.3% to the capacitance of the average net when it is
  extracted as grounded metal, against 2.0% in release 1.1. The nets of the
  worst paths, which are kept 2 um from the fill, gain 0.5 to 1.6%.
- The chip's TopMetal2 grid and fill above the block are not in the
  block's extraction.
- Setup slack at the slow corner is +0.136 ns without the fill and
  +0.114 ns with it, and hold slack at the fast corner +0.052 ns with it.
  The worst paths are stages of the coordinate and
  velocity CORDICs and the interpolator's products.
- The IR drop is fed at every TopMetal1 pin of the block, so the chip's own
  grid above it is left out.
- Mutant 8 of the sign-off draw (`u_coord.index_valid` never reset)
  survives; the testbench README explains why no legal stimulus shows it.
  Two mutants that only raise power survive the sign-off bench, which may
  not look inside the design, and are caught by the macro activity check
  (`make activity-sim-fault`).
- Sign-off's RTL comparison rests on random simulation for 208 of 13,425
  compare points of the interpolator's products. The project's own
  equivalence check proves the stitched netlist equal to the RTL.
- The timing models carry the 7.5 ns reset bound as setup arcs to `clk`
  and `pclk`. A chip that bounds `presetn` with a max delay instead of
  launching it from `pclk` sees 12.5 ns less than the block allows in
  function, as the integration notes explain.
- 194 to 276 nets cross each channel mouth at global route, against 130
  planned, because synthesis merges the buffer select into the parity
  rotation. Detailed routing is clean.
- Partial-load power is 42.7% of full load against a bar of 45%, at the
  typical corner.
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.5 ns, 133 MHz | setup +0.136 ns, hold +0.055 ns over both modes and all corners; with the fill at its worst +0.114 ns and +0.052 ns | sign-off `slack`; `make fill-timing` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +5.27 ns, hold +0.078 ns, clk and pclk timed as one tester clock; with the fill +5.15 ns and +0.075 ns | sign-off `slack`; `make fill-timing` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 34,967 placed and 61,352 decap cells, 29,016 synthesized, 3,854 flops | sign-off `placement`, `size` |
| Starting utilization, outline | 53%, aspect 1.5 | 53.21%, core 1,726.56 x 1,149.12 um (1.50), die 2,046,806 um2 | `make check-utilization`, sign-off `goals` |
| Flops behind clock gates | at least 90% | 95.3% (3,674 of 3,854, 93 gates) | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 9.4% (2.64 of 27.99 mW) | `make check-power`, typical corner, grounded fill |
| Power at 35% request duty | at most 45% of full load | 42.7% (11.94 mW) | `make check-power`, typical corner, grounded fill |
| Total power, full load | | 46.2 mW, of it 13.2 mW in the macros, without the fill | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.080% (0.96 mV), fed at the TopMetal1 pins | sign-off `ir` |
| Clock skew at port registers | sign-off bars | 0.118 ns, mean insertion 1.53 ns (clk, slow) | sign-off `clocks` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, with the fill in the GDS | sign-off `drc`, `lvs`, `antenna` |
| Fill | the kit's global and 800 um window density on the layers the block owns | Activ 38.6%, Metal1 41.4%, Metal2 to Metal5 36.6 to 48.3%, TopMetal1 25.1%, GatPoly 25.6%, TopMetal2 empty; lowest window Metal2 28.2% | `make density` |
| Decoupling | | 61,352 decap cells, 2.10 nF | `make decap-capacitance` |
| Timing models | never optimistic | within 0.010 ns at every budgeted port, reset ports on the safe side | `make view-accuracy` |
| TopMetal2 | no shape of the block | none | `make check-topmetal2` |
| Scan | 8 chains, chain 0 on pclk | 308 and 506 to 507 flops, shifted clean at 25 MHz | `make check-scan` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 96.7% and 90% (survivors 8, 98, 105; 98 and 105 caught by `make activity-sim-fault`) | sign-off `mutants` |

## Hand-off views

`make gds views` builds the filled GDS, the abstract LEF, the routed
netlist, the SPEF at the slow corner's maximum RC and the fast corner's
minimum RC, each with the fill as grounded metal and without it, a late and
an early timing model of each mode at each of those corners (both written
from the two SPEF files, so they are equal), and the constraints of each
mode. `make view-load` loads every set as the chip
would, and `make view-accuracy` compares each model pair with the flat
layout (within 0.010 ns at every port with a budget) and fails where a
model is optimistic. The integration notes (`doc/integration.rst`) tell you
how to place, supply, clock, time, fill and test the block.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the reference model and the generated test cases, runs the
testbench with its coverage and mutants through the sign-off command, runs
the reset tests with skewed synchronizers and the macro activity check with
its mutants, runs the flow through global placement and scan stitching with
its floorplan, scan and constraint checks, proves the stitched netlist equal
to the RTL, and holds the placed design's constraints to their limits
(`signoff run --early`). It ends with a line `N passed, N failed`.

`make signoff` builds the layout from a clean checkout (synthesis, floorplan,
scan, power grid, placement, clock trees, routing, ECO, fill, GDS) and the
hand-off views, then runs the whole sign-off and the project's own checks (scan shift
through every chain, a four-state reset run, power ratios, clock latency and
skew, TopMetal2, utilization). `make gds views` builds the layout and the
views alone, into `build/flow/final` and `build/flow/views`.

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
| `doc/integration.rst` | views and how to load them, pin order, supplies, power, clocks, scan, SRAM test, fill and density |
| `doc/design_review.rst` | review findings of the plan, the implementation and the fill, their fixes and the tests that cover them |
| `flow/README.rst` | the layout flow, its stages, outline, macro columns, grid, scan and fill |
| `flow/constraints/README.rst` | derivation of the constraints by mode |
| `tb/README.rst` | testbench runs, the macro activity check and what each covers |
| `scripts/checks/README.rst` | the project's own checks |
| `runs/README.rst` | every layout run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and what each one runs |
