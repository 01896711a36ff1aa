Run 16: whole sign-off of the layout of release 1.2
===================================================

Inputs: commit 3969dad, the layout of run 15 with its own metal fill and
decap cells. Before it, a run with ``--only drc,lvs`` on the same layout
passed both in 17 minutes on 7 cores, with the kit's extra rules. The whole
run with ``--record`` then took 19 minutes on 12 cores, most of it in the
kit's DRC deck::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 94 s
    PASS  power        4 of 4 items passed, 265 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  lvs          10 of 10 items passed, 497 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  drc          3 of 3 items passed, 1131 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=29016 die_area_um2=2.0468e+06 power_mw=46.165 setup_slack_ns=0.1355 hold_slack_ns=0.055496
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed: lock, design, size, placement, structure, antenna,
bench, coverage, grid, macros, crossings, equiv, parasitics, electrical,
slack, corners, mutants, clocks, exceptions, constrained, sdc, gatesim,
routing, power, ir, rtl, lvs, drc and goals. ``signoff.csv`` holds this
run's figures. The DRC ran 862 rules of the kit's deck, the fill's width and
spacing rules among them, and found no marker with 377,592 fill shapes and
61,352 decap cells in the GDS. LVS passed with the decaps.

What sign-off saw
-----------------

Sign-off's slow-corner SPEF gives the 35,351 nets 312.41 pF in all, exactly
the flow's extraction without the fill, against 335.32 pF with the fill as
grounded metal. Its slacks equal the flow's timing without the fill in
every scene (run 15), so its timing is the lower bound and
``make fill-timing`` stands in for timing with the fill.

=====================  ===========  ===========
Figure                 Run 12       Run 16
=====================  ===========  ===========
Setup slack            +0.136 ns    +0.136 ns
Hold slack             +0.055 ns    +0.055 ns
Setup, fill at worst   +0.129 ns    +0.114 ns
Hold, fill at worst    +0.055 ns    +0.052 ns
Cell area              548,860 um2  548,860 um2
Wire length            1.8774 m     1.8774 m
Power, full load       46.118 mW    46.165 mW
IR drop, VDD / VSS     0.071% /     0.080% /
                       0.065%       0.063%
Port clock skew        0.118 ns     0.118 ns
DRC markers            0            0
=====================  ===========  ===========

The routed nets and cells are those of run 12. Power rose by the decaps'
leakage (0.047 mW). The static drop on VDD is found at another instance
and reads 0.1 mV more; its cause was not traced, and it stays far below the
3% bar. The project's own checks
passed on the same layout (``make own-checks``, 6 checks): idle 9.4% and
partial load 42.7% of full load, 27.99 mW of standard cells at full load,
with the fill as grounded metal.

Not checked
-----------

Sign-off's density rules were not run, because they judge TopMetal2, which
the block leaves to the chip; ``make density`` stands in for them. Sign-off
does not time the fill.
