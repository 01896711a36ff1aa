Run 11: metal fill and timing with the fill
===========================================

Inputs: the layout of release 1.0 (commit 22fdbd1) for the trials, then the
whole flow from synthesis with the fill stage, ``11_fill``, between the
repair on the routed layout and the final stage. Function, RTL, outline,
floorplan and pins are those of release 1.0.

Cause
-----

Release 1.0 held no fill, and every layer that the block owns lay below the
kit's minimum density, so the chip would have had to fill inside the
outline, and the block's timing with that fill was not known.

Fill
----

The kit's fill generator (``filler.py`` with its Activ and GatPoly, Metal
and TopMetal macros) runs unchanged on a copy of the routed layout. It fills
only inside an EdgeSeal frame and leaves out whatever its nofill layers
cover, so the copy carries a frame just outside the outline and the
keep-outs that ``flow/README.rst`` lists. A first trial on the 1.0 layout,
with only the frame, the macro and the cell keep-outs, took 9 minutes and
added these points of density: Metal1 1.0, Metal2 9.4, Metal3 7.1, Metal4
8.1, Metal5 12.0, TopMetal1 26.5, Activ 0.85, GatPoly 0.52. The plan was
reviewed after this trial, and the review's findings (31 to 36 of the design
review) came back while the first run of the stage in the flow was under
way. The runs after it widened the keep-outs at the pins and the outline,
took every path under the slack threshold, and marked the outline as
filled, as the review asked. No fill reached sign-off before then.

The kit's other generator, the Magic script ``generate_fill.py``, was run
once on the same input in 4.5 minutes. It fills more densely (for example
32.8% of Metal1 fill against 1.0%), but its fill reached outside the outline
on every layer but TopMetal1, and it was not taken further.

Extraction with the fill
------------------------

A test on the routed database of release 1.0 placed 470 squares of 1 um on
Metal3 at 0.42 um on either side of the longest Metal3 segment (587 um, net
``net5204``) and extracted it three ways with the kit's rules in OpenROAD:

==========================================  ==================
The squares as                              Total capacitance
==========================================  ==================
absent                                      0.06989 pF
fill objects of the database                0.06989 pF
special wires of VSS                        0.08562 pF (+22.5%)
==========================================  ==================

The extractor's command help names no option for fill. It ignores fill
objects, so the flow extracts a filled stage a
second time with every fill shape made a ground wire in memory, the upper
bound of each net's capacitance. Sign-off reads the final DEF with its fill
objects and extracts as the flow does: its slow-corner SPEF of run 12 and
the flow's ``12_finish_slow.spef`` give every one of the 35,351 nets the
same capacitance, 312.41 pF in all, where the grounded fill gives 318.59 pF
(+2.0%). Sign-off's timing is therefore that of the layout without the
fill. This is a limit of the method, and the flow's bound stands in for it.

Timing-aware fill
-----------------

Without keep-outs at the nets, the trial fill as grounded metal cost the
worst register path 35 ps at the slow corner (+0.102 to +0.067 ns). The
nets of every path under 0.30 ns of setup slack and every clock net then
got 2 um free of fill beside their wires, which left the nets of the five
worst paths 0.1 to 0.5% more capacitance. The fill still cost the worst path
6 to 7 ps, 5 ps of it through the launch clock, and with the repair aiming
at its margin of 0.10 ns the filled layout kept only +0.096 ns. Widening
the keep-out on the layers above and below from 1 um to 2 um gained 1 ps.
The repair on the routed layout therefore aims 0.05 ns above its margin.
It reached +0.124 ns on its estimates, and the final layout reads +0.136 ns
without the fill and +0.129 ns with it.

Capacitance of the nets of the five worst setup paths, slow corner, without
the fill and with the fill grounded (``scripts/fill_capacitance.py``):

=====  =======  ====  ===========  ===========  =====  ======================================
Scene  Slack    Nets  Without pF   With pF      Added  Endpoint
=====  =======  ====  ===========  ===========  =====  ======================================
func   +0.129   32    0.1014       0.1019       0.5%   ``u_coord.u_cordic.g_stage[4].z_q[15]``
func   +0.156   37    0.1171       0.1176       0.4%   ``u_velocity.variance_q[6]``
func   +0.157   36    0.1185       0.1186       0.1%   ``u_bilinear.range_product_q[72]``
func   +0.166   33    0.0795       0.0799       0.5%   ``u_coord...g_stage[1]...y_q[21]``
func   +0.181   36    0.1162       0.1163       0.1%   ``u_bilinear.range_product_q[98]``
shift  +5.207   12    0.2295       0.2506       9.2%   ``u_velocity.u_cordic.stage_valid[0]``
=====  =======  ====  ===========  ===========  =====  ======================================

The shift path, a reset path with 5 ns of slack, has no keep-out and shows
what the fill adds to a net that is not kept apart.

Results
-------

Worst slack in ns, setup / hold, on the final layout of commit a009de9.
Without the fill, the flow's OpenROAD sessions (``make timing-without-fill``)
and sign-off (run 12) read the same layout and parasitics. With the fill,
each session reads the parasitics without the fill for early paths and with
the grounded fill for late ones (``make fill-timing``). Sign-off does not
time the typical corner with the fill.

===========  ===============  ===============  ===============
Scene        Flow, no fill    Sign-off         Flow, fill
===========  ===============  ===============  ===============
func slow    +0.136 / +0.098  +0.136 / +0.098  +0.129 / +0.096
func typ     not timed        +0.474 / +0.077  not timed
func fast    +0.599 / +0.055  +0.599 / +0.055  +0.598 / +0.055
shift slow   +5.268 / +0.302  +5.268 / +0.302  +5.207 / +0.300
shift fast   +6.623 / +0.078  +6.623 / +0.078  +6.604 / +0.077
===========  ===============  ===============  ===============

Every scene keeps the repair margins of 0.10 ns setup and 0.05 ns hold with
the fill. The router's own timer, in the final stage, reads func slow at
+0.108 ns, on the port-to-port path from mbist_en to req_ready, which it
derates more than sign-off does (run 07); its worst register path reads
+0.135 ns.

The fill-timing session failed, as it should, on a copy of the final layout
whose grounded-fill parasitics had three times the capacitance
(``fill timing: func_slow setup -7.303 ns, hold -0.839 ns, missed``, exit
1, no result file written).

Density
-------

``make density`` on the final GDS, over the outline (the table of every
800 um window is in the integration notes):

==========  =============  ===========
Layer       Release 1.0    Release 1.1
==========  =============  ===========
Activ       33.2%          33.8%
GatPoly     24.0%          24.3%
Metal1      26.6%          27.4%
Metal2      14.6%          23.4%
Metal3      17.2%          23.4%
Metal4      17.4%          23.5%
Metal5      12.8%          22.7%
TopMetal1   5.7%           25.1%
TopMetal2   0.0%           0.0%
==========  =============  ===========

TopMetal1 and GatPoly meet the kit's minima. Activ and Metal1 to Metal5 stay
below 35%, for the reasons that the integration notes give. The fill holds
143,309 shapes: 927 each on Activ and GatPoly, 4,355 on Metal1, 36,051 on
Metal2, 22,765 on Metal3, 28,566 on Metal4, 41,769 on Metal5 and 7,949 on
TopMetal1.

Not checked
-----------

Sign-off's density rules were not run, since they judge TopMetal2 too. The
chip's TopMetal2 grid and fill above the block are not in the extraction.
The extractor's handling of fill was tested on one net, and its count of
ground wires is taken as the upper bound without a field solver's check.
