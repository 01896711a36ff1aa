Run 19: the base with spare cells
=================================

Inputs: commit 5e4ca65, the RTL of release 1.2 (``rtl/``), the whole flow
from synthesis, and ``signoff run signoff/sterna_csc.toml --record`` into its
own folder.

Spare cells
-----------

The placement stage's log and the spare check on the final DEF::

    spares: 49 clusters, 882 spare cells and 294 tie cells, dropped on macros (120, 11), (370, 11), (1370, 11), (1620, 11), (120, 331), (370, 331), (1370, 331), (1620, 331)
    spares: 45 spare flops on clk
    spares: 4 spare flops on pclk
    spares: farthest row point (992, 573) um lies 149 um from c23 (at most 180 um)
    spares: u_apb_regs: median (198, 822) um, 85 gates and 5 flops, 34 gates at u_apb_regs.apb_rdata[16]$_DFF_PP0_ (fewest of its 306 flops)
    spares: PASS

The 882 spare cells are 3.0% of the 29,016 synthesized cells. The 49 spare
flops lie in the chains (chain 1 starts at ``spare_c00_sdfrbp_0``, chain 0
ends at ``spare_c41_sdfrbp_0``), and the clock gating figure is 95.3% of the
design's flops (94.1% with the spare flops counted in).

A first fill
------------

The first build with spares kept the fill of release 1.2. The kit's
generator then filled TopMetal1 to 23.7% of the outline, under its global
minimum of 25%, and ``make density`` failed::

    FAIL: 1 density bars missed
      TopMetal1 23.66% over the outline, below TM1.c 25%

The keep-outs of the clock wires on Metal5, which cover TopMetal1 as the
layer above, took 8.4% of the outline, and the generator draws only 5 um
squares on a fixed grid. Dropping that cover for TopMetal1 met the minimum
but cost the worst setup path 0.036 ns with the fill (0.075 ns against the
0.10 ns margin), because the clock trunks took the fill. The cover stays,
and ``metal_fill.py`` fills TopMetal1 itself with 10 um and then 5 um
squares, 3 um apart, from the kit's TM1Fil rules (30.8%, lowest window
26.4%). The fill of Metal1 to Metal5 is the same square for square.

A sign-off of this first fill was started and is not counted: the flow
rebuilt the fill stage while it ran.

Results
-------

The flow, with the fill at its worst (grounded for late paths, none for
early ones), in ns::

    fill timing: func_slow setup 0.101 ns, hold 0.186 ns, met
    fill timing: func_fast setup 0.613 ns, hold 0.081 ns, met
    fill timing: shift_slow setup 3.332 ns, hold 0.298 ns, met
    fill timing: shift_fast setup 5.891 ns, hold 0.081 ns, met
    fill timing: shift_fast hold from pclk to clk 0.129 ns

``make density``: every layer and window within its bars, TopMetal1 30.76%
(lowest window 26.37%), Metal2 35.84% (27.40%), Metal3 35.95% (27.13%).

Sign-off::

    PASS  equiv        6 of 6 items passed, 87 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  lvs          10 of 10 items passed, 591 s
    PASS  drc          3 of 3 items passed, 1397 s
    figures: synth_cells=29016 cell_area_um2=5.5993e+05 wire_length_um=1.9837e+06 power_mw=45.954 setup_slack_ns=0.14722 hold_slack_ns=0.082796 timed_endpoints=21326
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  =============
Figure                      Release 1.2   Run 19
==========================  ============  =============
placed cells                34,967        36,049
global route overflow       111           446
cell area (um2)             548,860       559,931
setup, func slow (ns)       +0.136        +0.147
hold, func fast (ns)        +0.055        +0.083
setup with fill (ns)        +0.114        +0.101
power (mW)                  46.165        45.954
IR drop (% of VDD)          0.080         0.087
wire length (m)             1.88          1.98
==========================  ============  =============

The overflow is that of the global route over the capacity that the layer
adjustments keep back, most of it on Metal3 (332) at the channel mouths;
detailed routing was clean, as before. The whole run took 23 minutes on 12
cores. While it ran, a change of a
comment in a file that every stage reads made the flow rebuild the base
from synthesis; the new final DEF had the same checksum as the one being
signed off, and its GDS was streamed from it with the same fill. The
clean clone of run 22 built the same final DEF and a GDS equal to it on
every layer (``scripts/gds_layers.py``). The
``--record`` figures of this run are in ``signoff.csv`` under
``sterna_csc``; they were written back from the run's report after the
working copy of that file had been reset.
