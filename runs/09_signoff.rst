Run 09: whole sign-off at the frozen outline
============================================

Two whole runs of the sign-off command were made on the layout of run 08,
each in about 23 minutes on 8 cores, most of it in the kit's DRC deck.

First run
---------

Inputs: the layout of run 08 with a testbench that watched the macro pins
through ``bind`` statements. The sign-off design check refuses a bench that
reaches inside the design, and the gate-level runs could not find the
clock gate cells by those names::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/sterna_csc_tb.sv:80 bind RM_IHPSG13_1P_256x48_c2_bm_bist, tb/sterna_csc_tb.sv:88 bind sg13g2_slgcp_1
    FAIL  gatesim      12 of 24 items passed, 269 s
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 1252, recorded as 5357 (within 0.02)
            fail wire_length_um: 1.8774e+06, recorded as 1.9679e+06 (within 3.94e+04)
    SIGNOFF FAIL sterna_csc (not signed off): 27 passed; failed: design, gatesim, record

The probes moved to a checker of their own, ``tb/macro_activity.sv``, which
``make activity-sim`` binds beside the bench and which the sign-off bench
does not name. The record failed because the layout and the constraints had
changed: the functional mode now bounds the crossings by clock, which
excepts fewer endpoints, and the layout is new. Every other check passed,
DRC, LVS, IR drop and power among them.

Final run
---------

Inputs: commit 848d917, the layout of run 08 rebuilt with the same figures,
run with ``--record``::

    PASS  crossings    12 of 12 items passed, 108 s
            note: declared related, and left to timing where the SDC times them together: clk, pclk
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 144 s
            note: survivor 8 (all): rtl/csc_coord.sv:243: u_coord.index_valid is never reset
            note: survivor 98 (control): rtl/csc_fetch.sv:94: 'index_valid && index_inside && (index_tag == m[2])' stuck at 1, in the logic of u_fetch.read_enable
            note: survivor 105 (control): rtl/csc_sram.sv:117: u_sram_6.read_done stuck at 1
    PASS  gatesim      24 of 24 items passed, 236 s
    PASS  ir           2 of 2 items passed, 356 s
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=29016 die_area_um2=2.0468e+06 power_mw=46.116 setup_slack_ns=0.10221 hold_slack_ns=0.055493
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed: lock, design, size, placement, structure, antenna,
bench, coverage, grid, macros, crossings, equiv, parasitics, electrical,
slack, corners, mutants, clocks, exceptions, constrained, sdc, gatesim,
routing, power, ir, rtl, lvs, drc and goals. The outline goal holds the die
to 2,046,807 um2. ``signoff.csv`` holds this run's figures.

=====================  ===========  ===========
Figure                 Run 06       Run 09
=====================  ===========  ===========
Setup slack            +0.085 ns    +0.102 ns
Hold slack             +0.074 ns    +0.055 ns
Synthesized cells      28,949       29,016
Cell area              542,424 um2  548,847 um2
Wire length            1.968 m      1.877 m
Power, full load       46.45 mW     46.12 mW
Excepted endpoints     5,357        1,252
=====================  ===========  ===========

The project's own checks passed on the same layout (``make own-checks``):
eight scan chains shifted clean, the four-state reset run, 95.3% of flops
behind clock gates, idle power 9.3% and partial-load power 42.6% of full
load at the typical corner, clock latency and skew within their bars at
both corners, no TopMetal2 shape and a starting utilization of 53.21%.

Unchecked
---------

Sign-off's DRC leaves out the kit's density rules, and the block has no
fill (see the integration notes, Metal density and fill). Its RTL
comparison rests on random simulation for 208 of 13,425 compare points in
the interpolator's products. Two mutants that only raise power survive the
sign-off bench and are caught by ``make activity-sim-fault``.
