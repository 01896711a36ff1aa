Run 05: repair on the routed layout
===================================

Inputs: commit b91db07 with the flow of this run. Against run 04 the RTL
resets two more register stages in ``csc_apb_regs``, and each scan output is
gated with ``scan_mode``. The synthesized netlist has the sha256 checksum
984dfc4e4a035bbd....

Cause
-----

With the new netlist the routed layout missed setup by 0.114 ns in ``func``
at the slow corner, by the flow's own extraction. Global route had shown
+0.087 ns for the worst path and +0.357 ns for the one that failed, which runs
from ``mbist_en`` to the enable of the data clock gate of ``u_sram_7``::

     5    0.078    0.733    0.724    6.077 v _25944_/Y (sg13g2_nand2_1)
     2    0.135    1.730    1.676    7.753 ^ _26097_/Y (sg13g2_nor2_1)
                   1.730    0.030    7.783 ^ u_sram_7.u_gate_data.u_cell/GATE (sg13g2_slgcp_1)
    ...
                                    -0.114   slack (VIOLATED)

Setup repair on the global routes sizes every cell for slack and area, and
took 169 cells down a size, ``_26097_`` among them. Global route estimated
its net at 0.088 pF, which gave a 1.16 ns edge and left 0.357 ns of slack.
The routed net came to 0.135 pF, and the NOR2 of the smallest size then needed
0.45 ns more. Nothing repaired timing after detailed routing. Over the whole
layout, the routed wire load of one net in ten (of those with over 0.02 pF)
was at least 1.5 times its estimate.

Fix
---

A new stage, ``10_eco`` (``eco.tcl``), extracts the routed layout and repairs
it where a scene misses its margin (0.1 ns setup, 0.05 ns hold) or a limit
is broken. Only new, resized and moved cells are legalized and only their
nets are routed again. On the routed layout above it resized ``_26097_`` to
``sg13g2_nor2_2`` and rerouted five nets in 10 s::

    eco: setup slack -0.114 ns against a margin of 0.100, hold slack 0.088 ns against 0.050, 0 limit violations
    eco: 1 cells changed, 0 of them new
    eco: 5 nets to route again
    eco: 0 router violations, 0 antenna violations
    eco: func_slow worst setup slack 0.129 ns, hold slack 0.179 ns

So that such a cell is not left on a long net in the first place, the
global route stage now repairs slew after setup, with 64 % of the 2.5 ns
limit in hand (0.9 ns). Of the nets above 0.9 ns at global route, three were
on paths with under 0.4 ns of slack, with edges of 0.96 to 1.16 ns. Two of
them were enables of the clock gates of ``u_sram_7`` and ``u_sram_3``, and
the third fed ``u_buffer_ctrl.ready_q``. The repair added 81 buffers and
resized 65 cells, and put ``_26097_`` and ``_26105_`` back to size 2 and
``remap6110`` to ``sg13g2_nand2_2``. The path to ``u_sram_7``'s gate then has +0.662 ns after
routing, and the routed layout meets both margins, so the new stage only
saves it::

    routed: func_slow worst setup slack 0.131 ns, hold slack 0.176 ns
    eco: setup slack 0.131 ns against a margin of 0.100, hold slack 0.086 ns against 0.050, 0 limit violations
    eco: nothing to repair

The finish stage is now ``11_finish``, and the picture, the GDS and the views
follow it.

Result
------

The flow ran from synthesis to the views in 100 s on 8 threads. Sign-off
passed every check that was run::

    PASS  antenna      1 of 1 items passed, 34 s
    PASS  electrical   19 of 19 items passed, 67 s
    PASS  slack        39 of 39 items passed, 67 s
    PASS  routing      6 of 6 items passed, 133 s
    figures: wire_length_um=1.9679e+06 period_ns=7.5 setup_slack_ns=0.085293 hold_slack_ns=0.07414

The equivalence checker proved the netlist of ``11_finish`` equal to the RTL
in 20 s (``make equivalence EQUIVALENCE_NETLIST=build/flow/11_finish.odb``).

Setup slack, from the flow's extraction unless marked. "Repair alone" is the
new stage on the routed layout without the change at global route.

=====  ======  =========  ============  =========  ===========
Mode   Corner  Before     Repair alone  Final      Final
                                                   (sign-off)
=====  ======  =========  ============  =========  ===========
func   slow    -0.114 ns  +0.129 ns     +0.131 ns  +0.085 ns
func   fast    +0.574 ns  +0.574 ns     +0.575 ns  +0.625 ns
shift  slow    +2.605 ns  +2.605 ns     +2.533 ns  +2.370 ns
shift  fast    +5.506 ns  +5.506 ns     +5.478 ns  +5.548 ns
=====  ======  =========  ============  =========  ===========

Hold slack:

=====  ======  =========  ============  =========  ===========
Mode   Corner  Before     Repair alone  Final      Final
                                                   (sign-off)
=====  ======  =========  ============  =========  ===========
func   slow    +0.179 ns  +0.179 ns     +0.176 ns  +0.180 ns
func   fast    +0.088 ns  +0.088 ns     +0.086 ns  +0.074 ns
shift  slow    +0.243 ns  +0.243 ns     +0.241 ns  +0.278 ns
shift  fast    +0.088 ns  +0.088 ns     +0.086 ns  +0.074 ns
=====  ======  =========  ============  =========  ===========

================================  ===========  ===========
Figure                            Before       Final
================================  ===========  ===========
Setup WNS at global route         +0.087 ns    +0.087 ns
Cells, fill excluded              34,642       34,723
Cell area, fill excluded          541,553 um2  542,424 um2
Tracks over kept-back capacity    132          132
Router violations                 0            0
Antenna violations                0            0
================================  ===========  ===========

At sign-off the worst setup path is the enable of ``u_sram_6``'s data clock
gate, which the flow timed at +0.258 ns. Its NOR2 drives 0.166 pF with a
1.08 ns edge there, against 0.149 pF and 0.97 ns in the flow, and the path
read 0.17 ns worse. The worst register path (``u_velocity.variance_q[6]``)
read 0.044 ns worse, at +0.087 ns.

Unchecked
---------

Sign-off ran only slack, electrical, routing and antenna. DRC and LVS, IR
drop, power, clocks, placement, the crossings and the testbench on the routed
netlist were not run. The layout before the fix and the one repaired by the
new stage alone were not signed off. The repair branch of the new stage ran
only on the layout before the fix, where it resized one cell, and its
antenna repair has not been exercised on this design. The setup margin
of the new stage does not cover the SRAM clock gate enables, whose gap to
sign-off (0.17 ns) is over the margin of 0.1 ns.
