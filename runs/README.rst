Runs
====

Each run that decided something about the layout has a record in this folder,
named in the table. Slacks are from the flow's own extraction after routing,
the worst over both modes at the named corner. Overflow counts the global
route's tracks over the capacity that the layer adjustments keep back, because
no run overflowed the tracks themselves. DRC is the detailed router's count of
violations, and area is the standard-cell area without filler cells.

===  =========================  ==========  ========  =====  ========  ========  ===  ========
Run  Inputs                     Stage       WNS slow  TNS    Hold      Overflow  DRC  Area
                                                                 fast                 (um2)
===  =========================  ==========  ========  =====  ========  ========  ===  ========
01   commit 129e395, new        GDS         +0.676    0      +0.066    122       0    521,005
     stages
02   run 01, channel regions    global      n/a       n/a    n/a       failed    n/a  n/a
                                route
03   run 01, capture            GDS         +0.548    0      +0.061    239       0    521,834
     registers at the pins
04   commit 60aaf82, netlist    GDS, views  +0.716    0      +0.075    95        0    542,716
     024c65d5
05   commit b91db07, repair     GDS, views  +0.131    0      +0.086    132       0    542,424
     after routing
06   commit 944b2e4, whole      sign-off    +0.085    0      +0.074    132       0    542,424
     sign-off
07   layout of run 05, timed    timing      +0.086    0      +0.074    n/a       n/a  542,424
     at sign-off's RC corners
08   commit 4a9c49f, test       GDS, views  +0.102    0      +0.056    111       0    548,847
     port registered
09   commit 848d917, whole      sign-off    +0.102    0      +0.055    111       0    548,847
     sign-off
10   commit 4ed186a, clean      sign-off,   +0.102    0      +0.055    111       0    548,847
     clone, release             release
11   commit a009de9, fill,      GDS, views  +0.136    0      +0.055    111       0    548,860
     repair 0.05 ns higher,
     +0.129 with the fill
12   commit 7918156, whole      sign-off    +0.136    0      +0.055    111       0    548,860
     sign-off of the filled
     layout
13   layout of run 12,          release     +0.136    0      +0.055    111       0    548,860
     release run
14   commit 99fddc7, clean      sign-off    +0.136    0      +0.055    111       0    548,860
     clone
15   commit a7cfd0f, own        GDS, views  +0.136    0      +0.055    111       0    548,860
     metal fill, decaps,
     +0.114 with the fill
16   commit 3969dad, whole      sign-off    +0.136    0      +0.055    111       0    548,860
     sign-off
17   layout of run 16,          release     +0.136    0      +0.055    111       0    548,860
     release run
18   release commit, clean      sign-off    +0.136    0      +0.055    111       0    548,860
     clone at the project
19   commit 5e4ca65, base       sign-off    +0.147    0      +0.083    446       0    559,931
     with spare cells, own
     TopMetal1 fill, +0.101
     with the fill
20   commit 6d314a9, metal-     sign-off    +0.147    0      +0.083    n/a       0    559,931
     only ECO on run 19
21   layout of run 20,          release     +0.147    0      +0.083    n/a       0    559,931
     release run
22   commit 5abd2c8, clean      sign-off    +0.147    0      +0.083    446       0    559,931
     clone, base and ECO
23   layouts of releases 1.2    power by    n/a       n/a    n/a       n/a       n/a  n/a
     and 1.3                    cell group
24   mainline at 6.666 ns,      trials to   +0.165    0      +0.059    213, 40   0    n/a
     spares of 1.3, then of     GDS and to
     the 150 MHz grade          route
25   commit 465d7ff, 150 MHz    sign-off    +0.267    0      +0.059    40        0    570,466
     grade, whole sign-off;
     release 1.3 rebuilt
26   layout of run 25,          release     +0.267    0      +0.059    40        0    570,466
     release run
27   commit 8550fbc, clean      sign-off    +0.267    0      +0.059    40        0    570,466
     clone, both grades
28   mainline at 7.5 ns,        trials to   +0.161    0      +0.068    1,180 to  0    n/a
     compact outline, nine      global                                 471
     floorplan trials           route, GDS
29   commit e4477dd, compact    sign-off    +0.161    0      +0.068    471       0    560,428
     derivative, whole
     sign-off
30   layout of run 29, trial    ECO,        +0.161    0      +0.068    n/a       0    560,428
     patch on a gated spare     sign-off
     flop
31   layout of run 29,          release     +0.161    0      +0.068    471       0    560,428
     release run
32   commit 73bd11a, clean      sign-off    +0.161    0      +0.068    471       0    560,428
     clone, three layouts
33   mainline at 7.5 ns,        trials to   n/a       n/a    n/a       478 to    n/a  n/a
     compact outline, channel   global                                 37
     mouths, 21 trials          route
34   layout of run 29, fitted   GDS         +0.161    0      +0.068    471       0    560,428
     fill on Metal2 to Metal4,
     keep-outs at 0.45 ns,
     +0.152 with the fill
35   commit 9c1cc9c, compact    sign-off    +0.204    0      +0.070    37        0    584,355
     derivative of release
     1.6, whole sign-off,
     +0.173 with the fill
36   layout of run 35,          release     +0.204    0      +0.070    37        0    584,355
     release run
37   commit 625a6b8, clean      sign-off    +0.204    0      +0.070    37        0    584,355
     clone, three layouts
38   commit 5cf4cfa, clean      sign-off    +0.204    0      +0.070    37        0    584,355
     clone, bench of release
     1.7, three layouts
39   layouts of run 38,         release     +0.204    0      +0.070    37        0    584,355
     release runs
40   layout of run 35, power    power by    n/a       n/a    n/a       n/a       n/a  n/a
     split and read repeats     cell group
41   low-power revision, four   global      +0.089    0      +0.090    33        0    n/a
     attempts                   route, GDS
42   commit c592db8, low-power  sign-off    +0.089    0      +0.090    33        0    584,090
     revision, whole sign-off,
     +0.207 with the fill
43   layout of run 42,          release     +0.089    0      +0.090    33        0    584,090
     release run
44   commit 07134bc, clean      sign-off    +0.089    0      +0.090    33        0    584,090
     clone, four layouts
45   SECDED derivative's first  global      +0.037    0      +0.098    337       n/a  668,652
     RTL, floorplan and RTL     route
     trials
46   RTL of commit 2093b2b,     sign-off    +0.018    0      +0.068    6         0    669,129
     SECDED derivative, first
     full pass
47   layout of run 46,          sign-off    +0.018    0      +0.068    6         0    669,129
     SECDED derivative, whole
     sign-off with --record
48   commit 936e1ba, clean      sign-off    +0.018    0      +0.068    6         0    669,129
     clone, SECDED derivative
49   commit 8c112c7, outline    GDS, views  +0.170    0      +0.077    6         0    669,127
     frozen, routed repair
     judged by OpenROAD
50   layout of run 49, whole    sign-off    +0.170    0      +0.077    6         0    669,127
     sign-off with --record
51   commit 5fa1e0a, the        bench,      n/a       n/a    n/a       n/a       n/a  n/a
     derivative's level bench   faults
52   commit 48e8eb5, clean      sign-off,   +0.170    0      +0.077    6         0    669,127
     clone, all six layouts at  release
     the release bars
===  =========================  ==========  ========  =====  ========  ========  ===  ========

=====  ==============================
Run    Record
=====  ==============================
01     ``01_first_layout.rst``
02     ``02_channel_regions.rst``
03     ``03_capture_registers.rst``
04     ``04_port_buffers.rst``
05     ``05_eco.rst``
06     ``06_signoff.rst``
07     ``07_correlation.rst``
08     ``08_test_port.rst``
09     ``09_signoff.rst``
10     ``10_release.rst``
11     ``11_fill.rst``
12     ``12_signoff.rst``
13     ``13_release.rst``
14     ``13_release.rst``
15     ``15_density.rst``
16     ``16_signoff.rst``
17     ``17_release.rst``
18     ``17_release.rst``
19     ``19_base.rst``
20     ``20_eco.rst``
21     ``21_release.rst``
22     ``21_release.rst``
23     ``23_power_trace.rst``
24     ``24_f150_trials.rst``
25     ``25_f150_signoff.rst``
26     ``26_release.rst``
27     ``26_release.rst``
28     ``28_compact_trials.rst``
29     ``29_compact_signoff.rst``
30     ``30_trial_patch.rst``
31     ``31_release.rst``
32     ``31_release.rst``
33     ``33_compact_mouths.rst``
34     ``34_compact_density.rst``
35     ``35_compact_signoff.rst``
36     ``36_release.rst``
37     ``36_release.rst``
38     ``38_bench.rst``
39     ``38_bench.rst``
40     ``40_power_split.rst``
41     ``41_lowpower_attempts.rst``
42     ``42_lowpower_signoff.rst``
43     ``43_release.rst``
44     ``43_release.rst``
45     ``45_ecc_floorplan.rst``
46     ``46_ecc_first_pass.rst``
47     ``46_ecc_first_pass.rst``
48     ``46_ecc_first_pass.rst``
49     ``49_ecc_release.rst``
50     ``49_ecc_release.rst``
51     ``49_ecc_release.rst``
52     ``49_ecc_release.rst``
=====  ==============================

Slacks up to run 06 come from the flow's own extraction at nominal RC.
From run 07 on, the flow extracts at sign-off's RC corners and its figures
lie within 0.02 ns of sign-off's. From run 11 on the block holds metal
fill, which the extractor does not see. The slacks from run 11 on are
those without the fill, which sign-off reads, and runs 11 and 15 give them
with the fill counted at its worst as well. Run 12 signed off the layout of
release 1.1, and runs 13 and 14 released it and rebuilt it from a clean
clone. Run 15 filled the same routed layout for window density, run 16
signed it off, and runs 17 and 18 released it and rebuilt it from a clean
clone placed beside the locked limits, so that the lock check ran. Run 19 built
and signed off the base of release 1.3, with spare cells, from the RTL of
release 1.2, and run 20 signed off the metal-only ECO on it against the
patched sources and the base. Run 19 is the layout in ``build/flow/final``,
and run 20 the one in ``build/eco/flow/final``. Run 21 released the ECO
layout, and run 22 rebuilt base and ECO from a clean clone beside the
locked limits. ``signoff.csv`` holds the
main figures of run 19 under ``sterna_csc`` and of run 20 under
``sterna_csc_eco``, which the record check compares with every later run of
each configuration.

Run 23 split the power of releases 1.2 and 1.3 by cell group. Run 24 laid
out the mainline at 6.666 ns in trial folders, and run 25 signed off the
150 MHz grade in ``build/f150/flow/final`` and rebuilt release 1.3's base and
ECO from this tree. ``signoff.csv`` holds run 25's figures under
``sterna_csc_f150``. Runs 26 and 27 released the 150 MHz grade and rebuilt
both grades from a clean clone beside the locked limits.

Run 28 tried nine floorplans of the compact derivative at 7.5 ns to global
route, and run 29 signed off its layout in ``build/compact/flow/final``,
whose figures ``signoff.csv`` holds under ``sterna_csc_compact``. Run 30
laid out a trial metal-only patch on a gated spare flop of that layout, in
a scratch configuration that is not released. Run 31 released the compact
derivative, and run 32 rebuilt all three released layouts from a clean
clone beside the locked limits. Run 33 tried the compact derivative's
placement to global route until its channel mouths carried what the
function needs, and run 34 filled the routed layout of run 29 again, so
that Metal2 and Metal3 meet the kit's global density. Run 35 signed off
the compact derivative of release 1.6, built with both, in
``build/compact/flow/final``, and its figures replace run 29's in
``signoff.csv`` under ``sterna_csc_compact``. Run 36 released it, and run
37 rebuilt all three released layouts from a clean clone beside the locked
limits. Run 38 rebuilt them again from a clean clone and signed each off
with the bench of release 1.7, and run 39 released each with it; neither
changed a layout or a figure of ``signoff.csv``. Run 45 laid out the SECDED
derivative to global route on its first RTL in ``build/ecc``, and tried a
change of its RTL in a scratch folder. Run 46 took the frozen RTL of the
derivative through the whole flow and sign-off, run 47 wrote its figures
to ``signoff.csv`` under ``sterna_csc_ecc``, and run 48 rebuilt it from a
clean clone to the same final DEF. Run 49 froze the derivative's outline and
judged its routed repair in OpenROAD's timer, which moved its final DEF,
run 50 signed that layout off with ``--record``, run 51 judged the
derivative's own bench as the level's bench, and run 52 signed off all six
layouts from a clean clone at the release bars. From run 49 on, the slow
setup slack of the derivative is OpenROAD's, which sign-off also gives; the
router's timer reads +0.018 ns on the same layout.
