Run 33: the compact derivative's channel mouths
===============================================

Inputs: the mainline RTL at 7.5 ns on the frozen compact outline, as in run
29, each trial run from the committed flow with its settings changed, to
global route, four threads. Each trial was judged on the placed slack (slow
corner, ideal clocks), the slack at global route after its repair, the nets
across each mouth by layer, and global route's overflow after the first
route and after the repair on the global routes. ``make mouth-nets`` sorted
the nets through each mouth by what drives them and what they reach.

Cause
-----

On the global routes of run 29 the lower west mouth carried 327 nets. 98
were the read data of banks 0 and 4 and 74 the write data, addresses and
controls of the two macros. The other 155 were leaf nets of the tie, scan
enable and reset trees (60) and scan links, clock nets and logic (95), for
no reason of the function. Their loads were the read data capture
registers. Global placement put those registers in the centre column,
beside the select stage, and the placer's own timing repair, the tie cells,
the chains and the scan enable tree were built there around them. The trees
stage then moved the 384 capture registers to their macro pins, as the
flow has done since run 03, and every net on them came to cross a mouth::

    net3754  tie  u_sram_2.read_data[10]..._3754 at (822.7, 128.5)
                  -> u_sram_2.read_data[10] RESET_B at (1095.4, 136.1)

Trials
------

Slacks in ns, func mode, slow corner. Mouths are the route stage's nets
across the west lower, west upper, east lower and east upper mouths, each
layer counted (Metal3 + Metal5). Overflow is in tracks over the adjusted
capacity, after the first route and after the repair.

=====  ===============================  ======  ======  ===============  ===========
Trial  Change                           Placed  Global  Mouths           Overflow
                                                route
=====  ===============================  ======  ======  ===============  ===========
29     release 1.5                      +0.085  +0.146  350 277 284 204  471 / 478
1      buffer trees of wide nets taken  +0.087  +0.009  324 273 300 205  234 / 222
       down, each channel's loads on
       a buffer of their own, a scan
       loop through each channel
2      as 1, through inverters too      +0.144  +0.037  333 271 294 201  581 / 603
3      as 2, tie nets left alone        +0.088  +0.115  351 271 287 212  661 / 688
4      as 1, channels at 28 % in        +0.146  -0.024  319 267 275 230  184 / 184
       global placement, channel
       boxes 8 um wider for the loop
5      as 4, wide nets unbuffered in    +0.062  +0.060  335 316 285 289  614 / 683
       global placement, a tie cell
       for each pin before it
6      as 5, the tie cells made after   +0.080  +0.088  337 299 328 262  1,592 /
       global placement again                                            1,677
7      as 6, each tie cell moved        +0.080  +0.096  339 296 335 256  1,630 /
       beside its pin                                                    1,712
8      as 7, capture registers held at  +0.070  -0.020  243 211 244 192  37 / 51
       their pins in global placement
8a     as 8, channels at 40 %           +0.001  +0.122  256 304 252 220  85 / 62
8b     as 8, wide nets buffered in      +0.167  -0.031  278 232 214 198  76 / 74
       global placement
8c     as 8, no channel buffers         +0.065  -0.023  252 199 246 200  51 / 36
9      as 8, input registers of the     +0.021  -0.079  319 320 223 278  145 / 137
       macros held at their pins too
10     trial 8c from the committed      +0.065  -0.023  252 199 246 200  51 / 36
       settings
10a    as 10, no scan loops             +0.064  +0.037  264 203 254 201  60 / 32
10b    as 10, centre column at 30 %     +0.015  +0.096  254 222 236 197  30 / 43
11     as 10, the scan enable leaves    +0.065  +0.087  252 201 244 202  67 / 46
       into the spare clock gates on
       Metal2 and Metal3
12     as 11, centre column at 30 %     +0.015  +0.080  254 219 236 196  32 / 37
12a    as 12, channels at 25 %          +0.051  +0.078  262 222 241 184  33 / 42
=====  ===============================  ======  ======  ===============  ===========

- 1 to 3: the trees that global placement builds are of buffers and
  inverter pairs, so taking them down by buffers left most leaf nets in
  place, and taking them down through inverters also took down the tie
  nets' trees, whose leaves the placer then spread. Dropped.
- 4: holding the channels to 28 % kept most of the patch writer's
  registers and other logic of the centre column out of them. Kept.
- 5 to 7: with the tie nets and the scan enable unbuffered, their leaves
  crossed the mouths all the same, since their loads, the capture
  registers, were still in the centre column. Moving a tie cell beside its
  pin moved it beside a capture register that the trees stage later took
  away.
- 8: the capture registers held at their pins removed the cause. The
  trees and chains are built around them where they stay.
- 8a, 8b, 10a: each of the channels' 28 %, the unbuffered wide nets and the
  scan loops is needed; without any of them a lower mouth is over its
  Metal3 share.
- 8c: the channel buffers of trial 1 no longer help and were taken out.
- 9: holding the 464 input registers at their pins as well spread the
  write data over more tracks. Dropped.
- 10b: thinning the centre column beside the back-to-back macros lowered
  the first route's overflow but raised the repaired one's. Dropped then.
- 11: the leaves of ``scan_en`` into the spare clock gates' GATE kept on
  Metal2 and Metal3, so that a patch can take GATE off them (design review
  row 83), put the lower west mouth's Metal3 2 tracks over its share, and
  the overflow at 46 tracks after the repair. By the congestion report 29
  of them ran upright in the centre column beside the west column, on
  Gcell edges of 11 to 17 tracks, carrying the upper west macros' read data
  down to the select stage and the MBIST read register.
- 12: the centre column beside the back-to-back macros thinned to 30 %, as
  in trial 10b, for those upright tracks: 32 tracks over after the first
  route and 37 after the repair. The lower west mouth's Metal3 stays 1
  track over its share (111 of 110). Kept.
- 12a: the channels at 25 % took more of the write data into the lower
  west mouth (116 of 110 on Metal3). Dropped.

Trial 12 is the layout of run 35.
