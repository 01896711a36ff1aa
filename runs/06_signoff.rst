Run 06: whole sign-off runs
===========================

Three whole runs of the sign-off command were made on routed layouts. Each
took about 25 minutes on 8 cores, most of it in the kit's DRC deck.

First run: layout of run 04
---------------------------

Inputs: commit 13a09d4, the layout of run 04. The bench of ``design.json``
then named only the full-load run, because the other eleven runs were not
yet in. Every layout, timing and deck check passed; coverage and mutants
failed on that single run, and the record check had no figures to compare::

    FAIL  coverage     1 of 3 items passed, 142 s
            fail lines: 89.696 % (at least 90), 531 of 592 covered
            fail branches: 85.263 % (at least 90), 162 of 190 covered
    FAIL  mutants      1 of 2 items passed, 511 s
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  drc          3 of 3 items passed, 1403 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sterna_csc (not signed off): 27 passed; failed: coverage, mutants, record

With all twelve runs named, coverage reached 100% of lines and 99.5% of
branches, and 17 of 20 control mutants were caught.

Second run: RTL freeze
----------------------

Inputs: commit 8c6b7e6 (RTL of 098edd1, outline frozen). The mbist run had
found ``patch_ready`` and ``req_ready`` high at the first edge with
``mbist_en`` high, and both readies were gated by ``mbist_en``, which put a
path from ``mbist_en`` to the ready ports at +0.19 ns::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.18573 hold_slack_ns=0.078174 power_mw=46.639
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then failed on this layout: the four-state run left
``scan_out[7:1]`` unknown after reset, and the count delay stages of the APB
side never left the unknown state. Commits d540437 and 114dcd2 reset those
stages and gate each scan output with ``scan_mode``, and run 05 closed the
setup miss that the new netlist brought.

Final run
---------

Inputs: commit 944b2e4, the layout of run 05. Every check passed::

    PASS  bench        16 of 16 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  clocks       16 of 16 items passed, 373 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  lvs          10 of 10 items passed, 462 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  ir           2 of 2 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 579 s
    PASS  drc          3 of 3 items passed, 1343 s
    SIGNOFF PASS sterna_csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==========  ==========  ==========
Figure                 First       Second      Final
=====================  ==========  ==========  ==========
Setup slack (ns)       +0.645      +0.186      +0.085
Hold slack (ns)        +0.053      +0.078      +0.074
Placed cells           34,779      34,757      34,715
Cell area (um2)        542,716     542,086     542,424
Power, full load (mW)  42.4        46.6        46.4
IR drop (%)            0.06        0.07        0.10
DRC markers            0           0           0
=====================  ==========  ==========  ==========

The worst setup path of the final run is the enable of the data clock gate of
``u_sram_6``, from ``mbist_en``. Its gate is clocked 0.66 ns before the flops,
and sign-off reads it 0.17 ns worse than the flow's own extraction, which has
no maximum RC corner. The worst hold path ends at a request register at the
fast corner.

Not checked by the command and left to the project's own checks: the scan
shift through every chain, the four-state reset run, the power ratios, clock
latency and skew at the port registers per corner, the absence of TopMetal2
and utilization (``make own-checks``). All passed on this layout, the scan
check after its chain trace learned to follow the scan outputs' gate through
the buffered ``scan_mode`` net (commit after 944b2e4). The IR
drop is fed at every TopMetal1 pin of the block, so it leaves out the chip's
grid above it. Metal density was not checked, and the block has no metal
fill.

Clean checkout
--------------

``make signoff`` was then run in a fresh clone of commit 6163138, with an
empty build folder. It rebuilt the layout from synthesis to the views and
repeated the final run with the same figures, the record check included,
and the project's own checks passed::

    PASS  drc          3 of 3 items passed, 1353 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.085293 hold_slack_ns=0.07414 ...
    SIGNOFF PASS sterna_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: PASS, 6 checks
    2 passed, 0 failed
