Run 04: port buffers
====================

Inputs: commit 60aaf82 with the flow of this run. The synthesized netlist has
the sha256 checksum 024c65d51e6bae3b... and the inputs of ``7_cts`` have
237d5155f078be43....

Cause
-----

Sign-off failed electrical in run 03, because 169 ports drove or were driven
by logic directly. Placement buffers only ports that break a limit.

Fix
---

``cts.tcl`` now puts a buffer on every input and output port before the
capture registers are moved, which added 225 input and 127 output buffers.
The ports that are left are the two clock ports, each of which drives the root
of its tree, and 18 APB inputs that nothing reads.

Result
------

The flow ran from synthesis to GDS in 75 s on 8 threads, and the views took
8 s more. Of that, ``7_cts`` took 24 s, ``8_global_route`` 11 s,
``9_detail_route`` 7 s, ``10_finish`` 4 s and the GDS stream 5 s. The trees have 1,037 clock nets with at most 8 pins each, and the
A_CLK slew is 0.073 ns at most. Sign-off passed every check that was run::

    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        39 of 39 items passed, 65 s
    figures: period_ns=7.5 setup_slack_ns=0.64535 hold_slack_ns=0.053243
    PASS  placement    3 of 3 items passed, 13 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  clocks       16 of 16 items passed, 156 s
    PASS  routing      6 of 6 items passed, 193 s

The equivalence checker proved the netlist of ``10_finish`` equal to the RTL
in 18 s (``make equivalence EQUIVALENCE_NETLIST=build/flow/10_finish.odb``), with
the filler cells dropped and the 247 port diodes taken as loads only.

Slack after routing, from the flow's own extraction and from sign-off:

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup (flow)   Hold (flow)   Setup          Hold
                                            (sign-off)     (sign-off)
=====  ======  =============  ============  =============  ============
func   slow    +0.716 ns      +0.222 ns     +0.645 ns      +0.250 ns
func   fast    +2.771 ns      +0.075 ns     +2.848 ns      +0.053 ns
shift  slow    +2.402 ns      +0.296 ns     +2.212 ns      +0.250 ns
shift  fast    +5.416 ns      +0.092 ns     +5.471 ns      +0.053 ns
=====  ======  =============  ============  =============  ============

The worst setup path runs from mbist_en to a clock gate's enable in the upper
west channel, and the worst hold path from req_x[3] to its request register.
Hold into the macros is at least 0.075 ns in the flow. The registers on port
paths lie within 0.104 ns of the mean clock arrival at the slow corner.

================================  ===========  ===========
Figure                            Run 03       Run 04
================================  ===========  ===========
Ports meeting logic directly      169          0
Setup WNS, func slow (sign-off)   +0.307 ns    +0.645 ns
Hold, worst scene (sign-off)      +0.044 ns    +0.053 ns
Tracks over kept-back capacity    239          95
Router violations                 0            0
Cells, fill excluded              n/a          34,779
Cell area, fill excluded          n/a          542,716 um2
Utilization with macros           n/a          55.9 %
================================  ===========  ===========

Channel mouths at global route, nets by the route guides against the tracks
left after the layer adjustments (97 on Metal3, 164 on Metal5):

==================  ===========  ===========  =====
Channel             Metal3       Metal5       All
==================  ===========  ===========  =====
west, y 130         93 (96 %)    132 (80 %)   225
west, y 449         108 (111 %)  165 (101 %)  273
east, y 130         92 (95 %)    118 (72 %)   210
east, y 449         90 (93 %)    131 (80 %)   221
==================  ===========  ===========  =====

Unchecked
---------

DRC and LVS, IR drop, power, the crossings and the testbench on the routed
netlist were not run. There is no metal fill, and the kit's density rules were not checked.
The global route still leaves 95 tracks over the kept-back capacity on 87
gcell edges, all with free tracks, and the detailed router cleared them.
