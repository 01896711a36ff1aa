Run 15: fill for window density
===============================

Inputs: the routed layout of release 1.1 (commit 0b36a8e) for the trials,
then the whole flow from synthesis with the new fill stage. Function, RTL,
outline, floorplan, pins and the locked limits are those of release 1.1.
The flow up to the repair on the routed layout was not changed, and its
database ``10_eco`` came out byte for byte that of release 1.1.

Cause
-----

In release 1.1 Metal2 to Metal5 fell to 16.5 to 18.1% in 800 um windows
over the centre column, against the kit's window minimum of 25% (MFil.h).
The outline is 1,747 um wide, so whatever the chip's window grid, windows
lie wholly inside the block, and the block's nofill markers keep the chip's
fill out of them. The chip could not have passed its density check. Three
things kept the density low: the kit's generator in batch mode spaces its
squares 1.5 or 2.0 um apart, the keep-outs at the clock and critical nets
took 5 to 10% of each layer, and nothing could add Activ or Metal1 inside
the rows.

Means
-----

The kit's generator takes its distances only from a dialog, so it was kept
for TopMetal1, Activ and GatPoly (with ``no_metal``), and Metal1 to Metal5
are now filled by the project's own script on KLayout's fill functions,
with the widths and spacings of the kit's rule deck and rule values read in
place (``flow/README.rst``, Metal fill). The Magic generator was not tried
again, since the own fill met every bar on the first trial. Decap cells take
the row gaps.

The trials ran on the routed layout of release 1.1. The first metal fill
used KLayout's per-polygon origin and its densities are not comparable: the
review of the plan found 103 pairs of its squares closer than 0.42 um
(design review 37), and the fill was changed to fixed grids before any
further figure was taken. Densities below are those of ``make density``
(lowest 800 um window in brackets), timing that of ``fill_timing.tcl`` with
the fill grounded for late paths.

Keep-outs at the nets
---------------------

Each trial filled the 1.1 layout with the same stages and changed only the
keep-out beside the wires of the 828 nets on paths under 0.30 ns of setup
slack and of the 931 clock nets, on the wire's layer and on the layers above
and below. The trials ran without the decaps, which change only Activ and
Metal1. The layout without fill reads +0.136 ns setup (func slow) and
+0.055 ns hold (func fast). The flow's run with 2 um gave the same figures
as the trial of that row.

+---------------------------+-----------+-----------+---------------+---------------+
| Keep-out, nets / clock    | Setup     | Hold      | Metal2        | Metal3        |
| (own layer, other layers) | func slow | func fast |               |               |
+===========================+===========+===========+===============+===============+
| 1.0, 1.0 / 2.0, 2.0       | +0.104    | +0.052    | 36.7% (28.3%) | 37.1% (28.5%) |
+---------------------------+-----------+-----------+---------------+---------------+
| 1.5, 1.0 / 1.5, 1.5       | +0.103    | +0.051    | 37.2% (29.0%) | 37.7% (29.4%) |
+---------------------------+-----------+-----------+---------------+---------------+
| 2.0, 2.0 / 2.0, 2.0       | +0.114    | +0.052    | 36.6% (28.2%) | 37.0% (28.3%) |
+---------------------------+-----------+-----------+---------------+---------------+
| 3.0, 2.0 / 2.0, 2.0       | +0.115    | +0.052    | 36.5% (28.1%) | 36.9% (28.3%) |
+---------------------------+-----------+-----------+---------------+---------------+

With the first, sparser fill, keep-outs of 0.42 um (the rule's spacing) cost
the worst path 78 ps (+0.058 ns) and hold 11 ps (+0.044 ns), and 1 um
without the other layers cost 43 ps and 7 ps, so both miss the repair
margins. Widening the nets' keep-out from 1 to 2 um bought 10 ps for about
0.1 point of density in the worst window, and 3 um bought 1 ps more. The
clock nets' keep-out sets hold and most of the density: narrowing it to
1.5 um gained 0.7 point and lost 1 ps of hold, which would leave 1 ps above
the hold margin. The flow keeps 2 um at both kinds of net. No window is
starved by it, so no slack had to be taken back in the layout.

Decap cells
-----------

``decap.tcl`` placed 56,967 ``sg13g2_decap_8`` and 4,385 ``sg13g2_decap_4``
in the row gaps of the 1.1 layout, one site from any other cell. On the
trial they raised Activ from 33.8% to 38.6% (windows 37.4 to 40.4%) and
Metal1 from 31.4% to 41.4%. At the typical corner (1.2 V, small signal at
1 MHz, the kit's ngspice models) a decap_8 holds 35.5 fF and a decap_4
17.9 fF, 2.10 nF between the supplies in all (``make decap-capacitance``).
Their leakage in the library is 0.79 and 0.40 nW a cell, 47 uW in all.

Review
------

The density plan was reviewed after the first trial and before the first
run of the fill stage in the flow. The review found the spacing fault of
the first fill, the global minima of Metal1 and Activ still missed, a
density check that never failed and trial figures from older code (design
review 37 to 40). All four were fixed before the flow's run, and the trials
above were taken again with the fill as built.

Flow run
--------

The whole flow ran from synthesis on commit a7cfd0f. Every stage up to the
repair on the routed layout gave the database of release 1.1 again
(``10_eco.def`` byte for byte), so the fill stage alone differs::

    decap: 56967 sg13g2_decap_8
    decap: 4385 sg13g2_decap_4
    fill: 931 clock nets and 828 nets on paths under 0.30 ns of setup slack, 20159 wire shapes
    fill: Metal1 8924 fill squares, 2.20% of the outline
    fill: Metal2 84340 fill squares, 21.97% of the outline
    fill: Metal3 76659 fill squares, 19.77% of the outline
    fill: Metal4 83568 fill squares, 22.28% of the outline
    fill: Metal5 114298 fill squares, 35.50% of the outline
    fill: TopMetal1 7949 fill shapes, 19.42% of the outline

The fill stage took about 9 minutes, most of it in the kit's generator for
Activ, GatPoly and TopMetal1. The metal fill took 25 seconds on 4 threads.

Timing
------

Worst slack in ns, setup / hold, on the final layout. Without the fill, the
flow's sessions (``make timing-without-fill``) read the same figures as
release 1.1, since the routed layout is the same. With the fill, each
session reads the parasitics without the fill for early paths and with the
grounded fill for late ones (``make fill-timing``). Sign-off's figures are
those of run 16.

===========  ===============  ===============  ===============  ===============
Scene        Flow, no fill    Sign-off         Flow, fill 1.1   Flow, fill 1.2
===========  ===============  ===============  ===============  ===============
func slow    +0.136 / +0.098  +0.136 / +0.098  +0.129 / +0.096  +0.114 / +0.090
func fast    +0.599 / +0.055  +0.599 / +0.055  +0.598 / +0.055  +0.596 / +0.052
shift slow   +5.268 / +0.302  +5.268 / +0.302  +5.207 / +0.300  +5.146 / +0.296
shift fast   +6.623 / +0.078  +6.623 / +0.078  +6.604 / +0.077  +6.585 / +0.075
===========  ===============  ===============  ===============  ===============

Every scene keeps the repair margins of 0.10 ns setup and 0.05 ns hold
with the fill at its worst. Across the clock domains in the shift mode at
the fast corner, hold is +0.144 ns from pclk to clk and +0.399 ns from clk
to pclk with the fill.

Capacitance of the nets of the five worst setup paths at the slow corner,
without the fill and with the fill grounded (``scripts/fill_capacitance.py``):

=====  =======  ====  ===========  ===========  ======  ========================================
Scene  Slack    Nets  Without pF   With pF      Added   Endpoint
=====  =======  ====  ===========  ===========  ======  ========================================
func   +0.114   32    0.1014       0.1030       1.6%    ``u_coord.u_cordic.g_stage[4].z_q[15]``
func   +0.142   37    0.1171       0.1181       0.8%    ``u_velocity.variance_q[6]``
func   +0.147   36    0.1185       0.1191       0.5%    ``u_bilinear.range_product_q[72]``
func   +0.151   33    0.0795       0.0808       1.6%    ``u_coord...g_stage[1]...y_q[21]``
func   +0.169   32    0.0798       0.0810       1.5%    ``u_coord...g_stage[1]...y_q[19]``
shift  +5.146   12    0.2295       0.2883       25.6%   ``u_velocity.u_cordic.stage_valid[0]``
=====  =======  ====  ===========  ===========  ======  ========================================

The average net has 8.84 fF without the fill and 9.49 fF with it grounded
(+7.3% over 35,351 nets, against +2.0% in release 1.1). The shift path is a
reset path with 5 ns of slack and no keep-out, and shows what the fill adds
to a net that is not kept apart.

Density
-------

``make density`` on the final GDS over the outline, with the lowest 800 um
window inside it:

==========  ===================  ===================
Layer       Release 1.1          Release 1.2
==========  ===================  ===================
Activ       33.8% (33.9%)        38.6% (37.4%)
GatPoly     24.3% (22.4%)        25.6% (23.3%)
Metal1      27.4% (25.2%)        41.4% (40.3%)
Metal2      23.4% (16.5%)        36.6% (28.2%)
Metal3      23.4% (16.7%)        37.0% (28.3%)
Metal4      23.5% (16.5%)        39.7% (30.0%)
Metal5      22.7% (18.1%)        48.3% (37.7%)
TopMetal1   25.1% (21.0%)        25.1% (21.0%)
==========  ===================  ===================

The highest window is Metal5 at 51.2%, against 75%. ``make density``
passed. On the GDS of release 1.1 it failed, as it should, with ten missed
bars::

    FAIL: 10 density bars missed
      Activ 33.77% over the outline, below AFil.g 35%
      Metal1 27.36% over the outline, below M1.j 35%
      Metal2 23.40% over the outline, below M2.j 35%
      Metal2 16.48% in the window at (510.00, 130.00), below M2Fil.h 25%

Power and views
---------------

At the typical corner with the fill grounded (``make check-power``), the
cells draw 27.99 mW at full load (27.75 mW in release 1.1), 2.64 mW idle
(9.4%) and 11.94 mW at partial load (42.7%). Leakage rose from 0.008 to
0.055 mW with the decaps. The own checks passed (6 checks).

``make view-accuracy`` first failed on the new layout with the models of
release 1.1's kind, the late one read from the grounded fill alone::

    accuracy: slow: scan_in[5] setup optimistic by 0.020 ns (model 3.063, flat 3.043)
    accuracy: slow: FAIL, the model is optimistic or leaves a port untimed at 2 checks

The capture clock of the model's setup checks took the fill too. Each model
now reads both files, the one without the fill for early paths, and the
check passed within 0.010 ns at the slow corner and 0.006 ns at the fast
one (``presetn`` 12.5 ns pessimistic by its arc). ``make view-load`` loaded
all eight sets.

Not checked
-----------

Sign-off's density rules were not run, since they judge TopMetal2 too;
``make density`` stands in. The fill's spacing was judged by sign-off's
DRC alone (run 16). The keep-outs take the wires' segments but not their
vias, so a net routed by vias alone has no keep-out, and a via pad at the
end of a segment is covered only by the segment's keep-out. The grounded fill is taken as the upper bound of each
net's capacitance without a field solver's check. The decap cells'
capacitance rests on the kit's typical models at one bias and frequency.
