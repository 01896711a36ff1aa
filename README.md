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

The picture (`make doc/layout.png`, reduced from the final layout) shows the
two macro columns at the west and east edges, with the wrappers' registers in
the channels between each facing pair, the select stage and interpolator in
the centre column, and the coordinate and velocity units in the north band.

## Status

STERNA-CSC is signed off. The whole sign-off run of the layout of commit
944b2e4 ended in SIGNOFF PASS (29 checks passed, record in
`runs/06_signoff.rst`), and the project's own checks passed on that layout.
`make signoff` in a fresh clone of commit 6163138 rebuilt the same layout
and repeated the verdict and every figure. Every figure below comes from
that run or from `make own-checks` on the same layout, unless it says
otherwise.

RTL freeze was declared at commit 098edd1. The RTL changed once after it,
in d540437, because the four-state run of the own checks found two register
stages of the APB side that never left the unknown state, so the frozen RTL
is that of d540437. The outline was
frozen at commit 8c6b7e6: a core of 1,726.56 by 1,149.12 um and a die of
1,746.72 by 1,171.80 um. The design has one level, so flat timing across a
hierarchy does not apply.

What remains open or weak:

- Setup slack at the slow corner is only +0.085 ns at sign-off. The worst
  paths run from the quasi-static `mbist_en` to the SRAM wrappers' clock
  gates, which are clocked 0.66 ns before the flops, and sign-off's maximum
  RC corner reads them 0.17 ns worse than the flow's extraction.
- 210 to 273 nets cross each channel mouth at global route, against 130
  planned, because synthesis merges the buffer select into the parity
  rotation. They take at most 111% of Metal3's and 101% of Metal5's kept
  capacity at one mouth and fit the tracks; detailed routing is clean.
- Three mutants survive. The testbench README explains why no port
  stimulus shows them (two change only power, one is cleared by the minimum
  reset).
- The IR drop is fed at every TopMetal1 pin of the block, so the chip's own
  grid above it is left out, and metal density was not checked (no metal
  fill).
- The kit's extraction rules hold one RC model, so the slow and fast SPEF
  views are the same file and the corners differ by library only.
- Partial-load power is 42.3% of full load against a bar of 45%, measured at
  the typical corner.
- An event counted in the last 80 ns before `rst_n` can be lost, as the
  interface description says.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.5 ns, 133 MHz | setup +0.085 ns, hold +0.074 ns over both modes and all corners | sign-off `slack` |
| APB and shift clocks | 20 ns, 40 ns | shift setup +2.37 ns | sign-off `slack` |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | bench, full-load run |
| Result latency | constant, at most 30 cycles | 28 cycles in every run, spread 0 | bench, all runs |
| Size | about 31,000 placed cells, ceiling 62,000 | 34,715 placed, 28,949 synthesized, 3,791 flops | sign-off `placement`, `size` |
| Starting utilization, outline | 53%, aspect 1.5 | 53.08%, core 1,726.56 x 1,149.12 um (1.50) | floorplan, frozen |
| Flops behind clock gates | at least 90% | 95.3% (3,612 of 3,791, 92 gates) | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 8.7% (2.46 of 28.21 mW) | `make check-power`, typical corner |
| Power at 35% request duty | at most 45% of full load | 42.3% (11.92 mW) | `make check-power`, typical corner |
| Total power, full load | | 46.4 mW, of it 13.2 mW in the macros | sign-off `power`, typical corner |
| Static IR drop per rail | at most 3% | 0.10% (1.16 mV), fed at the TopMetal1 pins | sign-off `ir` |
| Clock skew at port registers | sign-off bars | 0.084 ns, insertion 1.52 ns (clk, slow) | sign-off `clocks` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | sign-off `drc`, `lvs`, `antenna` |
| TopMetal2 | no shape of the block | none | `make check-topmetal2` |
| Scan | 8 chains, chain 0 on pclk | 308 and 497 to 498 flops, shifted clean at 25 MHz | `make check-scan` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 85% overall, 70% in control | 96.7% and 90% | sign-off `mutants` |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the reference model and the generated test cases, runs the
testbench with its coverage and mutants through the sign-off command, runs
the reset tests with skewed synchronizers, runs the flow through global
placement and scan stitching with its floorplan, scan and constraint checks,
proves the stitched netlist equal to the RTL, and holds the placed design's
constraints to their limits (`signoff run --early`). It ends with a line
`N passed, N failed`.

`make signoff` builds the layout from a clean checkout (synthesis, floorplan,
scan, power grid, placement, clock trees, routing, ECO, GDS) and the hand-off
views, then runs the whole sign-off and the project's own checks (scan shift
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
| `doc/interface.rst` | ports, port timing, registers, handshakes, resets, requests that meet |
| `doc/integration.rst` | pin order, supplies, clocks and views for chip integration |
| `doc/design_review.rst` | review findings of the plan, their fixes and the tests that cover them |
| `flow/README.rst` | the layout flow, its stages, outline, macro columns, grid and scan |
| `flow/constraints/README.rst` | derivation of the constraints by mode |
| `tb/README.rst` | testbench runs and what each covers |
| `scripts/checks/README.rst` | the project's own checks |
| `runs/README.rst` | every layout run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and what each one runs |
