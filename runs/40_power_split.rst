Run 40: where the compact derivative's power goes
=================================================

Inputs: the compact derivative of release 1.6 as signed off in runs 35 and
39 (final DEF ``a077ef55...``), at commit 18ca557. The sign-off figure and
its per-instance table are those of run 39. ``make GRADE=compact check-power
power-groups`` split the standard cells of the power check's three windows
(typical corner, grounded fill), now also by clock tree level and cell. The
macros were split by access kind from the sign-off's activity of each macro
pin, and the repeats were counted by ``tests/power/read_reuse.sv``, a probe
that binds itself to the SRAM wrappers and the fetch unit, in the four-state
simulator on the RTL with the bench's workload and partial runs.

Full load
---------

The sign-off gives 46.39 mW on the whole workload run (61,433 ns):

============================  ========  ==================================
Group                         mW        Note
============================  ========  ==================================
Macros                        13.16     estimate, typical macro model
Flops                         16.64     3,895 flops, 16.35 mW in
                                        sg13g2_sdfrbpq_1
Clock trees and gates         7.70
Logic                         8.88
Total                         46.39     internal 35.89, switching 10.47
============================  ========  ==================================

The power check's windows, standard cells only:

======================  ========  ========  ========
Group                   Full      35 %      Idle
                        load      duty
======================  ========  ========  ========
Tree ahead of gates     2.133     2.133     2.133
Tree behind gates       5.265     1.896     0.000
Clock gates             0.353     0.237     0.171
Design flops            11.543    4.518     0.400
Logic                   8.880     3.279     0.004
Spare cells             0.079     0.077     0.077
Fill, decap, diodes     0.022     0.022     0.022
Standard cells          28.275    12.163    2.808
Share of full load      100 %     43.0 %    9.9 %
======================  ========  ========  ========

The sign-off counts 4.7 mW more in the flops than the power check. Its
activity is that of the whole run, and a flop's power there fits 0.0193 pJ
per clock edge and 0.044 pJ per data edge (3,809 flops, RMS error 0.46 uW).
The four pipeline units hold most of it: the velocity unit 4.76 mW (852
flops), the coordinate unit 3.41 mW (546), the interpolator 2.92 mW (488)
and the fetch unit 1.60 mW (275).

Macros by access kind
---------------------

The macro model gives a read 37.82 pJ, a write 48.44 pJ and an edge with
both enables 55.14 pJ, on the duties of A_MEN, A_WEN and A_REN taken as
independent. With the duties of the workload run (A_MEN 0.549 to 0.590,
A_REN 0.455 to 0.465, A_WEN 0.094 to 0.125) that is 9.41 mW of reads,
1.73 mW of writes, 1.68 mW of edges with both enables, which a macro never
sees, and 0.34 mW on the other pins. The workload has no test access.
Counted access by access at the same energies, the macros would draw about
24.9 mW, so the sign-off's macro figure is low by about half.

Repeats
-------

======  =======  ========  ======  ============  ========
Macro   Reads    Address   Writes  Capture       Same
                 repeats           loads         data
======  =======  ========  ======  ============  ========
0       3,741    2,715     1,024   3,741         2,715
1       3,741    2,740     1,024   3,741         2,740
2       3,741    2,755     1,024   3,741         2,755
3       3,741    2,759     1,024   3,741         2,759
4       3,808    2,801     1,024   3,808         2,801
5       3,809    2,803     1,024   3,809         2,803
6       3,808    2,775     1,024   3,808         2,775
7       3,809    2,786     1,024   3,809         2,786
======  =======  ========  ======  ============  ========

72.6 to 73.6 % of the fetch reads repeat the address of the macro's last
access, with no write between, and the capture register then loads the
data that it holds. The partial run gives 70.6 to 78.8 %. The select stage
loaded the same four cells as for the pixel before at 4,011 of its 7,550
loads (53.1 %).

Clock trees
-----------

All 714 cells behind the gates and all 168 ahead of them are buffers. At
full load the tree behind the gates draws 4.82 mW in 595 sg13g2_buf_4 and
sg13g2_buf_8 at levels 4 to 7, 1.42 to 1.83 mW a level. Ahead of the gates
32 sg13g2_buf_16 take 1.17 of the 2.13 mW. The 93 clock gates stand at
levels 1 to 5 and draw 0.35 mW.

The tree builder's log of this layout says that it kept to the buffer
family because the clock paths should be alike (CTS-0934). The 133 MHz
base of release 1.3, built with the same tree settings, has a tree of 768
inverters and 182 buffers (run 23 found the change and did not trace it).
Of the logs of the base, the 150 MHz grade, the compact derivative and the
first low-power layout (run 41), those of the 150 MHz grade and the
compact derivative carry that note, and exactly their trees are all
buffers. The builder's own choice, and no setting of the flow, decides
the cells.

Not checked
-----------

The split by access kind rests on the sign-off's duties, not on a count
of the macros' pin states cycle by cycle. The glitch power of the logic is
not in either figure, since both take their activity from zero-delay
simulation.
