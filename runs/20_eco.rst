Run 20: the metal-only ECO of ERROR_COUNT
=========================================

Inputs: commit 6d314a9, the base of run 19 (final DEF checksum in
``eco/base_layout.sha256``), ``make eco``, and
``signoff run signoff/sterna_csc_eco.toml --record`` into its own folder.

The change and its test
-----------------------

``eco/error_count.patch`` makes the error total of ``csc_apb_regs`` hold at
0xFFFF, and adds to the bench's framing run a test that takes ERROR_COUNT to
0xFFFD, then to exactly 0xFFFF and past it with two errors inside one pclk
period each, and checks that PATCH_COUNT wraps to 6 after 65,542 patches.
The framing run then takes about 2 s of the bench's 4 s on the RTL. The test
was run once on two wrong designs, in copies of the sources, each failing
the framing run alone (15 of 16 items of the bench)::

    RTL of release 1.2 (wraps):
    BENCH FAIL past the limit: ERROR_COUNT reads 1, 65535 to 65535 expected after 65537 to 65537 events (at 1293813.1 ns)
    a copy that saturates at 0xFFFE:
    BENCH FAIL at the limit: ERROR_COUNT reads 65534, 65535 to 65535 expected after 65535 to 65535 events (at 1293393.1 ns)

No mutant of the sign-off draw falls in the new saturation logic, so these
two runs are the evidence that the test sees a fault there.

The changed cone
----------------

``make eco-cone``, the base's routed netlist against the netlist of the
patched RTL with registers paired by name::

    equivalence: differs at u_apb_regs.g_total[2].total_q[0]$_DFFE_PP0P_:data (golden u_apb_regs.g_total[2].total_q[0]$_DFFE_PP0P_:data, 1 frames)
    ...
    equivalence: 16 differing points, 0 not expected

The base's netlist thus fails against the new function at the 16 bits of
the error total and nowhere else. The first tries, with the RTL itself as
reference, ended without an answer (exit 2, "registers without partner"):
the reference lacks the spare flops, which are now left out of the netlist
for this comparison.

The ECO stage
-------------

::

    eco: try 1 found no way into a pin of spare_c27_or2_0, which the next try leaves out
    eco: 19 spares used, 52 nets to route
    eco: 35567 nets frozen as fixed shapes
    eco: 0 routing violations, 0 antenna violations
    eco splice: fill removed near the new wires: Metal2 514, Metal3 359
    finish: 0 antenna violations

The first mapping routed the data nets of bits 4 and 5 again, whole, and
those run 43 um on Metal4 in the base, so their Metal4 and Via3 would have
gone. A trial that kept their wires and let the router reach Metal4 had the
router move the Metal4 wire. The stage now refuses a patch that changes a
net with wires above Metal3, and the patch forces those two bits at the B1
input of their OAI21 drivers. A first full ECO also put a ninth pin on one
tie cell; constants now go to the cluster's tie net with the fewest pins.
Metal1 fill is no longer cut, since no new wire lies on Metal1 outside a
pin.

``make eco-masks``, the GDS against the base's, layer by layer::

    gds layers: Metal2 10/0 differs, ...
    gds layers: masks changed (4): Metal2, Metal3, Via1, Via2
    gds layers: masks held (17): Activ, Cont, DigiBnd, GatPoly, Metal1, Metal4, Metal5, NWell, Recog, SRAM, TEXT, TopMetal1, TopVia1, Via3, Via4, pSD, prBoundary

``make eco-equivalence`` proved the ECO's routed netlist equal to the
patched RTL (EQUIVALENT, exit 0). The fill timing is the base's to the
picosecond (func slow setup +0.101 ns, func fast hold +0.081 ns, shift fast
hold +0.081 ns). ``make density`` passed (Metal2 35.68%, Metal3 35.84% of
the outline), and ``make view-accuracy`` (every budgeted port within
0.009 ns) and ``make view-load`` passed on the ECO's views. Both targets
first failed on the 863 open outputs of the free spares, which the timer
lists as drivers without parasitics; they now leave out driver pins that
drive no net, and still fail where a net has none (a copy of the slow SPEF
without the net of ``apb_addr[0]`` gave "load: 1 drivers of nets without
full parasitics").

Sign-off
--------

::

    PASS  frozen       12 of 12 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  rtl          7 of 7 items passed, 470 s
    PASS  drc          3 of 3 items passed, 1529 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53
    figures: synth_cells=29134 power_mw=45.955 setup_slack_ns=0.14722 hold_slack_ns=0.082796
    SIGNOFF PASS sterna_csc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held the base layers, pins, pin order, outline and every
layer from Via3 to TopMetal2. It counts 53 nets rerouted where the final DEF
differs from the base's in 52 nets, 19 of them new, which are the nets that
the stage routed. With Metal1 added to its list it failed on the
43 new Via1 of the ECO, which it counts on Metal1 although their Metal1 lies
inside the cells' pins. The whole run took 26 minutes on 12 cores, and its
figures are in ``signoff.csv`` under ``sterna_csc_eco``.
