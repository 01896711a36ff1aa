Run 45: first floorplan of the SECDED derivative
=================================================

Inputs: the derivative's first RTL (``design_ecc.json``) at 7.5 ns,
``make GRADE=ecc`` from synthesis to global route on 8 threads, and two
trials in scratch folders. Each was judged on the placed slack at the slow
corner (ideal clocks, scan flops, clock gates, 5 % derate and 0.225 ns of
uncertainty), global route's tracks over the adjusted capacity after the
first route and after the repair, its congestion report and the nets
through each mouth (``make mouth-nets``).

The netlist holds 32,007 cells, 553,844 um2 with every flop as its scan
twin, which the 53 % rule turns into 338 rows of 3,995 sites::

    floorplan: core 1917.60 x 1277.64 um, 338 rows of 3995 sites, utilization 53.03 %
    floorplan: channel 119.36 um, 568 horizontal tracks for about 364 nets (64 %)

Cause
-----

The first layout met its placed timing, +0.030 ns, but global route left
377 tracks over after the first route. 110 of them stood upright in the
centre column beside the back-to-back macros. Sorted by the registers that
start and end them, 605 nets crossed the middle of that part of the column:
139 carried the lower banks' read words up to the select stage, which
stands at the upper mouths, 110 carried the upper banks' words down to the
SRAM test read register at the south end, and about 130 were the lower
banks' write bus.

204 more tracks lay in the east die margin, where the test-only bits 63:55
of the upper east macros ran down to the lower east channel::

    u_sram_7.upper_q\[0\]: _38400_/A2(sg13g2_a22oi_1)@1846,236 u_sram_7.upper_q\[0\]$_DFF_P_/Q@1843,600

The test read multiplexer takes all 64 bits of all eight capture words, and
synthesis paired banks 6 and 7 in its first level. In the east column
those bits sit at the far end of the macros, so the placer put the gate
between the two channels, where no upright track crosses the macros and
the router went round them through the margin.

Fix and trials
--------------

The centre column beside the back-to-back macros is held to 30 % during
global placement (``neck_max_density``), so that the buses keep its tracks.
The cause in the margin lies in the RTL, so a copy of it in a scratch
folder let test reads use the select stage's buffer select, widened to 64
bits, and took ``mbist_dout`` from the four bank words (trial C). Trial D
is trial C without the cap.

=====  ===========================  ======  ======  ===================  =========
Trial  Change                       Placed  Global  Mouths (route        Overflow
                                            route   stage)
=====  ===========================  ======  ======  ===================  =========
A      first floorplan              +0.030  +0.053  316 292 263 237      377 / 364
B      centre column at 30 %        +0.054  +0.037  283 305 280 245      328 / 337
C      as B, test reads through     +0.175  +0.008  210 257 194 175      6 / 8
       the buffer select (RTL)
D      as C, no cap                 +0.170  +0.000  211 248 199 219      71 / 70
=====  ===========================  ======  ======  ===================  =========

Mouths are west lower, west upper, east lower and east upper, each layer
counted. Trial B is the committed floorplan. Of its 337 tracks, 264 lie in
the east margin and beside the east column, and about 70 in the centre
column, most of them at the upper mouths. ``make mouth-nets`` counts 263 to 283 nets a
mouth in trial B and 173 to 242 in trial C, where the read words leave each
channel once.

The worst path of trial B is ``mbist_en`` to ``req_ready``, from the south
edge to the north edge, at +0.054 ns placed and +0.037 ns at global route.
Of the new logic, the select stage's flags into ``u_fetch.select_inside``
hold +0.479 ns placed, 1.6 ns of it the wire from the far end of the lower
west channel, and the writer's encoders +1.479 ns.

Not checked
-----------

The layout was not routed in detail, so DRC, the routed timing and the
power were not judged. Trials C and D ran on a scratch copy of the RTL that
no bench has run. The early sign-off passed its sdc, constrained and
exceptions checks on the placed DEF of trial B.
