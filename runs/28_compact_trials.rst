Run 28: floorplan trials of the compact derivative
==================================================

Inputs: the mainline RTL synthesized at 7.5 ns (``make GRADE=compact``),
29,142 cells, 490,298 um2 with every flop as its scan twin, on the outline
of 3,253 sites by 275 rows (core 1,561.44 x 1,039.50 um, 65.13 %). Each
trial was run to global route from the settings of ``config_compact.tcl``
at that step, and judged on the placed timing, the nets across the channel
mouths and the congestion report. The commit e3f10db holds the settings of
trial G; the layout of run 29 those of trial I.

Trials
------

Slacks are the flow's, func mode, slow corner, at placement (ideal clocks),
after the trees and at global route. Overflow is global route's count of
tracks over the capacity that the layer adjustments leave, after the first
route and after the repair on the global routes. Mouths are the nets across
the mouths of the west lower, west upper, east lower and east upper channels.

=====  ===========================  ========  ========  ========  ===============  =============
Trial  Change, from a report        Placed    Trees     Global    Mouths           Overflow
                                                        route
=====  ===========================  ========  ========  ========  ===============  =============
A      the plan, channels 92.90     +0.081    +0.007    +0.109    292 367 264 271  1,180 / 895
       um, 60 % over them
B      40 % over the channels       +0.081    -0.008    +0.047    289 295 268 250  708 / 723
C      routability-driven           +0.079    -0.250    +0.087    289 299 268 244  693 / 717
       placement asked for
D      40 % over the centre column  +0.082    +0.003    +0.087    339 279 292 209  466 / 401
       beside the back-to-back
       macros
E      channels 108.02 um           +0.093    -0.232    +0.087    346 347 315 371  1,010 / 1,218
F      channels 92.90 um again,     +0.084    +0.002    +0.111    316 274 291 201  266 / 194
       straps centred, outline
       frozen
G      spare grid 222.6 x 140 um    n/a       n/a       -0.007    345 279 284 212  483 / 509
H      spare grids 201 and 190 um   +0.088    n/a       n/a       n/a              n/a
I      spare grid 170 x 140 um      +0.085    n/a       +0.146    350 277 284 204  471 / 478
=====  ===========================  ========  ========  ========  ===============  =============

- A: in the upper west channel the placer put 61 cells of the patch writer
  and 94 other cells of the centre column beside the wrappers' registers,
  whose mouth then carried 367 nets. The first trial's spare grid (245 by
  160 um) left the north corners 184 and 185 um from a cluster.
- B: the blockage over the channels at 40 % left them 21 to 23 % full, the
  wrappers' registers and little else. 415 of the congested gcell edges then
  ran upright in the centre column beside the back-to-back macros, where the
  upper macros' read data, the MBIST and write data buses and the select
  stage's outputs pass, one or two tracks over on most.
- C: the placer's routability mode did not engage, since its own estimate,
  without the route's layer adjustments, saw no crowding. Dropped.
- D: thinning the cells beside the back-to-back macros cut the upright
  overflow there to 16 tracks and moved the rest to the lower west mouth.
- E: taller channels drew more cells of the centre column in at 40 %, and
  every mouth carried more nets than at 92.90 um. Dropped.
- F: with the TopMetal1 straps centred (21 of each supply, against 21 VSS and
  20 VDD with the east 73.6 um of the core without VDD), the placement
  stage's estimate of the VDD drop fell from 2.4 to 0.66 %. The tree builder
  hung two first-level buffers of ``pclk`` on the port, which the stage now
  mends with a root buffer. The spare grid's edge points lay outside the
  rows and were dropped.
- G: the first trial routed in detail, with 0 violations in 15 s and no
  antenna violation once the spare pins were released before the check, but
  the mouth clusters' cells stood inside the 60 um keep-out after
  legalization, which the spare check now tests cell by cell.
- H: legalization moved mouth clusters' cells up to 12 um toward the
  channels.
- I: the layout of run 29.

Congestion of the layout
------------------------

Global route left 478 tracks over the adjusted capacity, all on gcell edges
with free tracks, against 415 in release 1.3's base, which routed clean. By
the congestion report (446 tracks on the edges that it lists) 302 of them
lie at the lower west mouth, horizontal,
on the read data of banks 0 and 4 (the capture registers' outputs), the
patch writer's write data and the MBIST data. The mouth carries 350 nets on
Metal3 and Metal5, 139 % and 105 % of what the adjustments leave there (69
and 89 % of the tracks). The other mouths and the centre column hold the
rest. The detailed route closed on every trial that reached it. Holding the
overflow to release 1.4's 40 tracks was not reached: taller channels (E)
made it worse, and the lower mouths carry the read data of four macros
whatever the channel's height.
