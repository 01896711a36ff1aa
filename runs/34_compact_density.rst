Run 34: global density of the compact derivative
================================================

Inputs: the routed layout of run 29 (``10_eco`` of release 1.5's compact
derivative), the fill stage run again with new fill settings for this
layout alone, ``make GRADE=compact gds`` and ``make GRADE=compact
density``. The stages up to ``10_eco`` were not run again, since their
inputs are those of run 29.

Cause
-----

``make density`` failed on the GDS of run 29 (final DEF ``b7bfd7d9...``) on
two bars, while every 800 um window met MFil.h::

    FAIL: 2 density bars missed
      Metal2 30.23% over the outline, below M2.j 35%
      Metal3 31.58% over the outline, below M3.j 35%

The metal fill now reports each layer by part of the outline and by cause
(flow guide, Metal fill). Run with run 29's settings on run 29's layout, it
drew the same fill, byte for byte, and gave these shares, in % of each
part's area. The empty area goes to the first cause that covers it, in the
order of the columns. Other is the outline band, the pins and the tile
edges. The outline row is in % of the outline.

Metal2:

================  =========  =======  =====  ====  ======  =====  ========  =========  ========  ======  ========  =====
Part              um2        Density  Drawn  Fill  Macros  Clock  Critical  Metal sp.  Fill sp.  Narrow  Unfilled  Other
================  =========  =======  =====  ====  ======  =====  ========  =========  ========  ======  ========  =====
north band        585,885    23.6     9.0    14.6  0.0     16.8   4.8       28.4       13.8      9.5     2.9       0.2
centre column     238,629    24.9     11.2   13.7  0.0     11.4   3.0       34.6       13.1      9.8     3.1       0.2
channel west 130  49,603     27.8     6.0    21.8  0.0     26.7   0.0       15.7       18.6      7.8     2.9       0.5
channel west 461  49,603     32.4     5.6    26.8  0.0     24.0   0.0       14.8       18.9      7.2     2.5       0.2
channel east 130  49,603     30.9     5.3    25.6  0.0     24.1   0.0       14.2       19.9      7.7     2.5       0.7
channel east 461  49,603     37.8     4.5    33.3  0.0     22.2   0.0       10.9       20.3      6.2     2.3       0.2
halos             33,390     25.9     8.0    17.9  18.9    2.7    0.0       22.5       16.1      10.8    2.9       0.1
macros            566,799    36.9     36.9   0.0   63.1    0.0    0.0       0.0        0.0       0.0     0.0       0.0
die margin        56,827     50.1     1.6    48.5  3.6     0.1    0.2       5.8        29.3      5.0     1.2       4.6
outline           1,679,944  30.2     18.0   12.2  21.8    10.4   2.1       17.1       10.3      6.0     1.9       0.3
================  =========  =======  =====  ====  ======  =====  ========  =========  ========  ======  ========  =====

Metal3:

================  =========  =======  =====  ====  ======  =====  ========  =========  ========  ======  ========  =====
Part              um2        Density  Drawn  Fill  Macros  Clock  Critical  Metal sp.  Fill sp.  Narrow  Unfilled  Other
================  =========  =======  =====  ====  ======  =====  ========  =========  ========  ======  ========  =====
north band        585,885    23.2     10.4   12.8  0.0     24.6   4.8       24.8       11.8      6.8     3.8       0.2
centre column     238,629    26.7     12.3   14.5  0.0     20.8   3.6       27.3       11.7      6.3     3.4       0.1
channel west 130  49,603     30.4     17.1   13.3  0.0     25.5   0.0       27.2       8.8       5.1     2.8       0.2
channel west 461  49,603     30.3     15.3   15.0  0.0     23.5   0.0       27.3       9.6       5.5     3.8       0.1
channel east 130  49,603     29.8     15.8   14.0  0.0     22.7   0.0       29.2       9.8       5.4     2.7       0.4
channel east 461  49,603     33.6     12.3   21.3  0.0     22.1   0.0       22.6       12.9      4.7     4.0       0.1
halos             33,390     28.5     8.9    19.6  19.4    7.2    0.0       20.9       14.7      6.2     3.0       0.1
macros            566,799    40.6     40.6   0.0   59.4    0.0    0.0       0.0        0.0       0.0     0.0       0.0
die margin        56,827     52.0     0.5    51.5  3.8     0.2    0.3       1.4        31.1      4.7     0.6       5.9
outline           1,679,944  31.6     21.1   10.5  20.6    14.4   2.2       16.1       8.3       4.2     2.3       0.3
================  =========  =======  =====  ====  ======  =====  ========  =========  ========  ======  ========  =====

The macros are not what keeps the outline low. The kit's SRAM layout holds
Metal2 over 36.9 % of its area and Metal3 over 40.6 %, and the fill's 1 um
halo beside them costs 0.4 % of the outline. The north band and the centre
column, half of the outline, reach only 23 to 27 %. There the clock nets'
keep-outs take 11 to 25 % of the area and the spacing to drawn metal 25 to
35 %, with the settings of both grades, and the squares fill only about
40 % of the free area that is left on Metal2. The rest is spacing around
small squares, gaps under 1 um wide between wires, and strips wide enough
for fill that no square on its grid met. The channels fill better than the
rows, but they are 12 % of the outline.

Trials
------

Each trial ran the metal fill alone on the layout of run 29 with the
keep-outs of run 29, changing one thing. The figures are the fill report's
global densities, which equal those of ``make density`` on the same fill.

=========================================================  =======  =======  =======
Trial                                                      Metal2   Metal3   Metal4
=========================================================  =======  =======  =======
Stages of run 29                                           30.23 %  31.58 %  35.50 %
Bars of 1.6 and 1.0 by 5 um along the routing on M2, M3    30.72 %  32.03 %  35.50 %
The same bars, every stage on grids at quarter steps       32.37 %  33.20 %  36.73 %
Clock keep-out on the layers above and below at 1 um       30.43 %  32.34 %  37.04 %
Clock keep-out on the layers above and below at 0          30.68 %  33.53 %  40.04 %
Clock keep-out at 1 um on every layer                      31.58 %  32.80 %  37.79 %
Fitted rectangles after every square stage                 32.40 %  34.01 %  37.02 %
Fitted rectangles after the 5 and 3 um squares             37.07 %  37.59 %  41.18 %
Fitted rectangles after the 5 um squares                   37.91 %  38.35 %  42.40 %
=========================================================  =======  =======  =======

No change of the keep-outs reaches 35 % on Metal2, even with the clock
nets' keep-out gone from the layers above and below. Rectangles cut to the
free area do, because they fill the strips and pockets that the squares
leave. The last trial went through the flow to the timing with the fill,
where ``u_velocity.u_cordic.g_stage[3].g_pair.g_carry.y_q[18]`` kept the
setup margin by 1 ps::

    fill timing: func_slow setup 0.101 ns, hold 0.199 ns, met

Its path holds +0.334 ns without the fill, so its nets had no keep-out, and
the grounded fill cost it 0.233 ns (0.139 ns with the squares of run 29).
Its 34 nets carry 0.094 pF without the fill, 0.106 pF with the squares and
0.115 pF with the fitted rectangles, grounded.

Fix
---

For the compact derivative alone, ``fill_settings.tcl`` gives Metal2 to
Metal4 the stages ``5.0/0.6 1.0-5.0/0.42`` (5 um squares, then rectangles
fitted to what is left) and keeps fill 2 um from the nets of paths under
0.45 ns of setup slack rather than 0.30 ns. The fill plan then lists 2,723
nets rather than 941::

    fill: 1037 clock nets and 2723 nets on paths under 0.45 ns of setup slack, 34275 wire shapes
    fill: Metal2 41597 fill shapes, 19.22% of the outline
    fill: Metal3 33954 fill shapes, 16.27% of the outline
    fill: Metal4 31290 fill shapes, 19.34% of the outline

Density of each part, drawn and filled, in % of its area (fill report of
run 29 with its own settings, and of this run):

================  ===============  ===============  ===============
Part              Metal2           Metal3           Metal4
================  ===============  ===============  ===============
north band        23.6 to 33.0     23.2 to 31.9     28.4 to 37.0
centre column     24.9 to 35.0     26.7 to 33.9     28.1 to 32.4
channel west 130  27.8 to 41.7     30.4 to 37.6     23.9 to 36.3
channel west 461  32.4 to 44.3     30.3 to 38.2     26.2 to 37.1
channel east 130  30.9 to 45.0     29.8 to 37.7     27.6 to 40.7
channel east 461  37.8 to 49.1     33.6 to 43.7     29.0 to 39.2
halos             25.9 to 38.5     28.5 to 40.1     35.5 to 48.3
macros            36.9             40.6             47.7
die margin        50.1 to 66.5     52.0 to 67.2     49.1 to 61.8
outline           30.2 to 37.2     31.6 to 37.3     35.5 to 41.2
================  ===============  ===============  ===============

Density
-------

``make density`` on the final GDS, over the outline, with the lowest 800 um
window in brackets:

==========  ===================  ===================
Layer       Run 29               Run 34
==========  ===================  ===================
Activ       37.83 % (37.29 %)    37.83 % (37.29 %)
GatPoly     22.33 % (21.92 %)    22.33 % (21.92 %)
Metal1      40.57 % (39.66 %)    40.54 % (39.63 %)
Metal2      30.23 % (26.22 %)    37.24 % (33.45 %)
Metal3      31.58 % (27.20 %)    37.32 % (33.01 %)
Metal4      35.50 % (29.74 %)    41.18 % (34.82 %)
Metal5      44.07 % (37.00 %)    43.19 % (35.94 %)
TopMetal1   29.99 % (28.23 %)    29.46 % (27.42 %)
==========  ===================  ===================

The highest window is Metal5 at 47.25 %, against 75 %. ``make density``
passed::

    PASS: every layer of the block meets its global and window bars

Metal1, Metal5 and TopMetal1 lose a little to the wider keep-outs.

Timing
------

Worst slack in ns, setup / hold, in the timing sessions of ``make
fill-timing`` and ``make timing-without-fill``. The layout without the fill
is that of run 29.

===========  ===============  ===============  ===============
Scene        No fill          Fill, run 29     Fill, run 34
===========  ===============  ===============  ===============
func slow    +0.169 / +0.202  +0.155 / +0.200  +0.152 / +0.199
func fast    +0.612 / +0.068  +0.611 / +0.063  +0.610 / +0.061
shift slow   +3.286 / +0.363  +3.212 / +0.356  +3.172 / +0.346
shift fast   +5.884 / +0.099  +5.862 / +0.095  +5.850 / +0.092
===========  ===============  ===============  ===============

Every scene keeps the repair margins of 0.10 ns setup and 0.05 ns hold with
the fill at its worst. Across the clock domains in the shift mode at the
fast corner, hold is +0.142 ns from pclk to clk and +0.360 ns from clk to
pclk with the fill. Of the endpoints under 1 ns in the func mode at the slow
corner, those at 0.45 to 0.6 ns without the fill lose up to 0.153 ns to it
and end at +0.382 ns or more, and those under 0.45 ns lose up to 0.059 ns.

Checks
------

- The fill's shapes of Metal1 to Metal5 were checked with the kit's deck on
  the final GDS: the filler rules of the extra deck (MnFil.a1, MnFil.b,
  MnFil.d) in a copy of the deck cut to those rules, 0 markers, and the
  tables ``metalnfiller`` (MnFil.c, MnFil.a2) and ``offgrid`` of the main
  deck, 0 markers but for 6,144 on ``metal1_pin_Offgrid``. Those lie on 192
  Metal1 pin shapes of the kit's SRAM layout, off the 5 nm grid, in each of
  the eight macros.
- The metal fill with the settings of run 29 gave ``11_fill_metal.rects`` of
  run 29 byte for byte on its layout, as it did with the settings of the
  base and of the 150 MHz grade on theirs. Their fill settings are unchanged,
  so their plans are too, and the keep-outs that ``fill.py`` draws from each
  plan are polygon for polygon those of release 1.5.
- The fill stage took 9 min 52 s, nearly all of it in the kit's generator
  for Activ and GatPoly, and the metal fill with its report and map 1 min
  50 s on 4 threads. With the final stage, both extractions, the timing with
  the fill and the GDS, ``make GRADE=compact gds`` took 13 min 50 s. The
  stage was run once more after the last edit of the fill's files and gave
  the same final DEF (``adb53470...``), so the timing above stands for it.

Not checked
-----------

Sign-off was not run on this layout, so the kit's whole deck, LVS, IR drop
and sign-off's own timing are not judged. The hand-off views, the power
figures with the grounded fill and the trial patch of run 30 were not built
again. The fitted fill's spacing to drawn metal was judged only by the
restricted deck above and by the fill's own check.
