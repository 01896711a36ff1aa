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

## Release 1.1

This is release 1.1 of STERNA-CSC, a block that fills its own layers and is
timed with its fill. `make signoff` in a fresh clone of commit 99fddc7
rebuilt the filled layout from the committed files and ended in SIGNOFF
PASS (29 checks passed), and the project's own checks passed on it
(`runs/13_release.rst`). Its layout is that of run 12, the whole sign-off
with `--record` (SIGNOFF PASS, `runs/12_signoff.rst`), and
`signoff run --release` on it ended in SIGNOFF PASS as a release, with 30
checks passed and nothing pending. Every figure below comes from run 12, or
from `make own-checks`, `make fill-timing` and `make density` on the same
layout (`runs/11_fill.rst`), unless it says otherwise. Release 1.0 is
commit ba7f47a, with figures from a clean clone of commit 4ed186a
(`runs/10_release.rst`).

What changed since 1.0 (function, RTL, outline, floorplan, pins and the
locked limits are unchanged):

- The kit's fill generator fills Metal1 to Metal5, TopMetal1 and, in the
  band outside the rows, Activ and GatPoly, in a flow stage of its own
  after the repair on the routed layout. The fill keeps away from the
  outline, the pins, the macros, and the clock nets and the nets of the
  worst paths. TopMetal2 stays empty for the chip. The GDS marks the outline
  as filled, so the chip's generator leaves the block alone.
- The extractor that the flow and sign-off use does not see fill, so the
  flow extracts the layout a second time with the fill as grounded metal and
  times every mode and corner with the fill at its worst on both sides of
  each check. Setup repair on the routed layout aims 0.05 ns above its
  margin so that the filled layout keeps the margin (`runs/11_fill.rst`).
- The timing models come in pairs, a late one with the grounded fill and an
  early one without it, and their reset arcs carry the block's reset bound.
  `make view-accuracy` fails where a model is optimistic by more than
  0.02 ns at any port, and no port is.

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

Without the fill the flow's timing equals sign-off's in every scene (run
11). With the fill counted at its worst the worst setup slack is +0.129 ns
and the worst hold slack +0.055 ns, against repair margins of 0.10 and
0.05 ns.

What remains open or weak:

- Sign-off's extraction does not see the fill: it reads the same
  capacitance on every net as the flow without the fill, so sign-off's
  timing is that of the unfilled layout. The flow's own bound, with the
  fill as grounded metal, stands in for timing with the fill
  (`make fill-timing`), and its figures are the ones given here with fill.
- Activ and Metal1 to Metal5 stay below the kit's global minimum density of
  35% (Activ 33.8%, Metal1 27.4%, Metal2 to Metal5 22.7 to 23.5%), and
  Metal2 to Metal5 fall below 25% in some 800 um windows. The kit's
  generator spaces its squares widely, and Activ cannot rise inside the
  rows. The chip must make up these layers' global density outside the
  block; the integration notes give the shortfall. Sign-off's density rules
  stay off, because they judge TopMetal2 too, which the block leaves to the
  chip.
- The chip's TopMetal2 grid and fill above the block are not in the
  block's extraction.
- Setup slack at the slow corner is +0.136 ns without the fill and
  +0.129 ns with it. The worst paths are stages of the coordinate and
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
- Partial-load power is 42.6% of full load against a bar of 45%, at the
  typical corner.
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.5 ns, 133 MHz | setup +0.136 ns, hold +0.055 ns over both modes and all corners; with the fill at its worst +0.129 ns and +0.055 ns | sign-off `slack`; `make fill-timing` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +5.27 ns, hold +0.078 ns, clk and pclk timed as one tester clock; with the fill +5.21 ns and +0.077 ns | sign-off `slack`; `make fill-timing` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 34,967 placed, 29,016 synthesized, 3,854 flops | sign-off `placement`, `size` |
| Starting utilization, outline | 53%, aspect 1.5 | 53.21%, core 1,726.56 x 1,149.12 um (1.50), die 2,046,806 um2 | `make check-utilization`, sign-off `goals` |
| Flops behind clock gates | at least 90% | 95.3% (3,674 of 3,854, 93 gates) | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 9.3% (2.58 of 27.75 mW) | `make check-power`, typical corner, grounded fill |
| Power at 35% request duty | at most 45% of full load | 42.6% (11.82 mW) | `make check-power`, typical corner, grounded fill |
| Total power, full load | | 46.1 mW, of it 13.2 mW in the macros, without the fill | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.071% (0.86 mV), fed at the TopMetal1 pins | sign-off `ir` |
| Clock skew at port registers | sign-off bars | 0.118 ns, mean insertion 1.53 ns (clk, slow) | sign-off `clocks` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation, with the fill in the GDS | sign-off `drc`, `lvs`, `antenna` |
| Fill | the layers the block owns | Metal1 27.4%, Metal2 to Metal5 22.7 to 23.5%, TopMetal1 25.1%, Activ 33.8%, GatPoly 24.3%, TopMetal2 empty | `make density` |
| Timing models | never optimistic | within 0.010 ns at every budgeted port, reset ports on the safe side | `make view-accuracy` |
| TopMetal2 | no shape of the block | none | `make check-topmetal2` |
| Scan | 8 chains, chain 0 on pclk | 308 and 506 to 507 flops, shifted clean at 25 MHz | `make check-scan` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 96.7% and 90% (survivors 8, 98, 105; 98 and 105 caught by `make activity-sim-fault`) | sign-off `mutants` |

## Hand-off views

`make gds views` builds the filled GDS, the abstract LEF, the routed
netlist, the SPEF at the slow corner's maximum RC and the fast corner's
minimum RC, each with the fill as grounded metal and without it, a late and
an early timing model of each mode at each of those corners, and the
constraints of each mode. `make view-load` loads every set as the chip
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
  Python 3 and ImageMagick (for the README picture only),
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
