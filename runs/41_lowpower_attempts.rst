Run 41: the low-power revision from plan to layout
==================================================

Inputs: the compact derivative's flow settings with the low-power SRAM
wrapper, ``make GRADE=lowpower`` into ``build/lowpower`` or a scratch copy of
it. Each attempt was judged at global route with ``make check-power`` on
parasitics estimated from the placement and with ``make power-groups``, and
the ones that went on were routed and timed with the fill. Power is that of
the standard cells at the typical corner, in mW.

Attempts
--------

=====  =================================  ===========  ======  ======  ======  ========  ========
Try    Change                             Stage        Full    35 %    Idle    Setup     Hold
                                                       load    duty            slow      fast
=====  =================================  ===========  ======  ======  ======  ========  ========
base   compact derivative, release 1.6    global       28.79   12.42   2.91    +0.080    +0.100
                                          route                43.1 %  10.1 %
1      draft wrapper, 4 threads           global       27.40   12.08   3.15    +0.140    +0.098
                                          route                44.1 %  11.5 %
1      the same                           final, fill  26.91   11.81   3.03    +0.285    +0.081
                                                               43.9 %  11.2 %
2      trees named as inverters           global       27.59   12.19   3.24    +0.152    +0.099
                                          route                44.2 %  11.7 %
3      wrapper after review, 8 threads    final, fill                          +0.094    n/a
4      skew bound 0.10 ns                 global                               +0.079    +0.094
                                          route
4      the same, hold aim 0.07 ns         final, fill  27.42   11.92   2.93    +0.207    +0.083
                                                               43.5 %  10.7 %
=====  =================================  ===========  ======  ======  ======  ========  ========

Try 1 took the macros from 13.16 to 2.69 mW at full load and the standard
cells from 28.79 to 27.40 mW: the clock trees 1.34 mW less, the flops 0.37
mW less and the logic 0.31 mW more, the address compares. At 35 % duty the
cells fell by only 0.34 mW, and idle rose by 0.25 mW, the eight
free-running marks and the clock pins of the eight new gates, so both
ratios rose. The sign-off on its final layout read 34.29 mW, setup +0.292
ns and hold +0.086 ns.

Most of try 1's saving in the trees came from the tree builder, which built
the tree behind the gates of 848 inverters (3.71 mW at full load) where the
compact derivative has 714 buffers (5.26 mW). Try 2 named inverters for the
whole tree: ahead of the gates it took 294 inverters for 2.55 mW against
177 cells for 2.31 mW, and behind them 881 for 4.17 mW, so all three loads
rose, and at 8 threads the builder stopped with CTS-0900. Try 2 was dropped.

Try 3 moved the wrapper's mark and address register behind its control
gate, as the review asked, and ran at the thread count of the release
builds. The builder then chose buffers (CTS-0934), with 188 ps of skew. The
worst register path, in the coordinate CORDIC, lost 0.150 ns to the skew,
the repair on the routed layout stopped at +0.093 ns (RSZ-9933), also
when allowed to trade 20 times more area for a ps, and the filled layout
missed the 0.10 ns margin at +0.094 ns (+0.090 ns with that trade). The
sign-off on it read 34.45 mW, setup +0.147 ns and hold +0.082 ns.

Try 4 bounded the skew at 0.10 ns, which gave 137 ps and +0.207 ns with the
fill, and moved the worst hold to a macro's address pins at the fast corner,
+0.050 ns with the fill. The repair then aimed hold 0.02 ns above its
margin, added three delay cells, and the filled layout kept +0.083 ns. This
is the released layout (run 42).

The released layout against the compact derivative, standard cells by
group at full load in mW (``make power-groups``):

========================  ========  ========  ========
Group                     Compact   Try 4     Change
========================  ========  ========  ========
Tree ahead of gates       2.133     2.252     +0.118
Tree behind gates         5.265     4.618     -0.646
Clock gates               0.353     0.337     -0.016
Design flops              11.543    11.153    -0.390
Logic                     8.880     8.956     +0.076
Spare cells, fill         0.101     0.100
Standard cells            28.275    27.417    -0.858
Macros                    13.163    2.690     -10.473
========================  ========  ========  ========

The trees behind the gates are buffers in both (656 cells against 714), and
draw less because the capture registers are loaded at about a quarter of
the cycles that they were. The tree ahead of the gates feeds the same 93
gates and free-running flops and came out three cells larger.

Channel mouths
--------------

Global route left 33 tracks over the adjusted capacity on 23 edges
(compact derivative: 37). ``make mouth-nets`` on try 4:

=====================  =====  =====  ==========  ======
Mouth                  Read   Write  Tie, scan,  All
                       data          other
=====================  =====  =====  ==========  ======
west channel at y 130  96     88     45          229
west channel at y 461  79     101    61          241
east channel at y 130  96     76     36          208
east channel at y 461  81     71     49          201
=====================  =====  =====  ==========  ======

The compact derivative of release 1.6 carried 254, 219, 236 and 196.

Not checked
-----------

Tries 1 and 2 ran at 4 threads and tries 3 and 4 at 8, so try 1's tree
cells against try 3's are the builder's choice at another thread count as
well as another netlist. Try 2's power on its final layout was not taken.
