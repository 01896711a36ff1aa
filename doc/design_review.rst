Design review
=============

The plan of STERNA-CSC was reviewed against its requirements before design
work began, and again later on a second set of cases. Each fault below was
shown with a failing case. The fix is now part of the specification or the
interface description, and the last column names the testbench run
(``+test=NAME``) or the flow run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The last pixel of a tile lies outside the patch, skips the SRAM
       read, and its buffer is never released, so patches and requests
       stall for ever.
     - serious
     - The last-of-tile flag and the tag travel ungated, and the buffer is
       released when that pixel reaches the SRAM capture stage, read or
       not.
     - edges (last pixel outside, tile wholly outside, back to back)
   * - 2
     - A lag-one phase beyond about 100 degrees. Without a fold the
       CORDIC turns only 99.9 degrees, so velocity sticks near 284.
     - serious
     - Both CORDICs fold their input into the right half-plane first.
     - velocity (full circle and the wrap); model accuracy check
   * - 3
     - One descriptor held for both buffers. The next descriptor is taken
       during tile n, and most of tile n uses the wrong first beam and
       counts.
     - serious
     - Each buffer keeps its own descriptor, selected by the pixel's tag at
       the patch-index stage.
     - edges (back-to-back tiles with differing descriptors)
   * - 4
     - Three CORDIC or divider steps a cycle need about 8.1 ns at the
       slow corner, and two a cycle gave 32 to 34 registers against the
       30-cycle bound.
     - serious
     - Two iterations a cycle, patch index merged into scaling, variance by
       a reciprocal formed alongside the velocity CORDIC: 28 registers.
     - trial synthesis of one CORDIC stage, placed timing at the slow
       corner (runs)
   * - 5
     - An outside or below-threshold pixel after an inside one returns its
       predecessor's result from gated registers.
     - serious
     - Flags travel ungated, the result register loads on valid and forces
       zeros from the flags.
     - edges, velocity (every order of outside, below and above)
   * - 6
     - Events crossed as toggles: either reset alone gains or loses an
       event.
     - serious
     - Event counts kept in the core as Gray codes; the APB side reloads
       its reference without counting around resets.
     - core_reset, apb_reset (counters read right after each reset)
   * - 7
     - ``presetn`` during a pending apply corrupts the shadows while the
       core copies them, or drops the request while req_ready is held.
     - serious
     - Shadows have no reset; the core copies only while the request is
       high and resumes if it falls; the APB side stays pending until the
       acknowledge is low.
     - apb_reset (``presetn`` in each cycle of an apply)
   * - 8
     - ``rst_n`` alone resets the geometry silently, and the writer takes a
       data beat as a descriptor.
     - serious
     - Configured bit, automatic resend, sticky status bit; the DMA and
       compositor restart with ``rst_n``.
     - core_reset, both_resets
   * - 9
     - A descriptor of 20 beams wraps onto beams 0 to 3; counts of 0 or 1
       underflow the inside test; an odd range count misaligns cells.
     - serious
     - Counts checked when the descriptor is taken; a bad one is a framing
       error and its buffer goes to the reader invalid.
     - framing
   * - 10
     - Two minimum patches within one ``pclk`` period lose both toggled
       events.
     - minor
     - Gray-coded counts (finding 6).
     - apb_reset (back-to-back minimum patches), framing
   * - 11
     - The test read latency was given as two cycles, but the path has
       three or four register edges.
     - minor
     - The interface description gives four cycles, and five since the
       test port was registered (finding 26).
     - mbist (all eight macros)
   * - 12
     - A pixel on the last beam or cell reads an unwritten word past the
       patch, which is X in simulation.
     - minor
     - The select stage forces such neighbours to zero; the last line is
       inside.
     - edges (first patch after reset)
   * - 13
     - A magnitude at or above the power, a zero magnitude, zero power
       with a zero threshold, or the zero vector overflows or is undefined.
     - minor
     - Variance saturates at 0 and 255, power at or below the threshold
       counts as below, and the zero vector has velocity 0.
     - velocity; model accuracy check
   * - 14
     - In scan_mode the disabled macros put X on the capture registers at
       every capture.
     - minor
     - No bypass, because the read path has no room for a multiplexer;
       the specification lists what capture cannot observe.
     - scan shift simulation through every chain (runs)
   * - 15
     - The latency moved with the iteration count.
     - minor
     - One latency, 14 + 2 ceil(N/2) = 28 cycles at N = 13, stated once.
     - every traffic run prints ``latency_cycles``; goals on its maximum
       and spread
   * - 16
     - Useful skew on the macro clocks leaves their data and address hold
       short by up to 0.33 ns.
     - minor
     - Delay cells on the macro inputs, A_CLK slew within 0.2 ns.
     - hold at the slow and fast corners after the clock tree and routing
       (runs)
   * - 17
     - About 228 nets cross each channel's 80 um end, 75% of its tracks.
     - minor
     - Buffer select in the channel and test data on the shared write bus,
       about 130 nets.
     - global-route congestion at the channel mouths (runs)
   * - 18
     - The 0.9 mm hop from the centre column to the north band lands on
       the first velocity CORDIC stage.
     - minor
     - The beam-interpolation output register (stage 19) is placed in the
       north band, so the hop has a stage of its own.
     - placed timing at the slow corner (runs)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - Software has written part of a new geometry after an apply when
       ``rst_n`` alone pulses. The automatic resend activates the
       half-written geometry.
     - serious
     - Any accepted shadow write clears the applied flag, and only an
       apply sets it. Without it nothing is resent and the core waits for
       software.
     - core_reset (half-written geometry)
   * - 20
     - A valid descriptor with too few or too many beats goes to the reader
       as valid, so stale or power-up data are shown, and a long patch
       wraps onto beam 0.
     - serious
     - Any beat-count mismatch marks the buffer invalid, and beats beyond
       the descriptor's count are never written.
     - framing (short and long beat counts, 514 beats)
   * - 21
     - A scan bypass selected by scan_mode is used only in capture, which
       neither timing mode would cover.
     - minor
     - No bypass is built (finding 14). The shift mode sets only
       scan_mode by case analysis and leaves scan_en free, so the capture
       paths are timed too.
     - sign-off timing of the shift mode
   * - 22
     - ``rst_n`` clears all Gray bits at once. If the count reaches
       ``pclk`` one cycle before the core-in-reset indication, the APB
       side adds thousands of false events.
     - serious
     - The synchronized counts pass two more ``pclk`` stages than the
       indication before any difference is taken, and the minimum
       ``rst_n`` length covers that delay.
     - reset runs with synchronizers that settle a cycle late at random
       (make skew-sim); the same runs fail when the counts skip their two
       stages (make skew-sim-fault)

Implementation review
---------------------

The layout that was first signed off was read again against the
specification, the sign-off command's own scripts and the flow's reports.
The runs named are records in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - The flow times the routed layout at nominal RC with every via at
       2 milliohms, while sign-off reads maximum RC at the slow corner and
       minimum RC at the fast one. The worst clock-gate enable path read
       0.17 ns better in the flow than at sign-off, more than the ECO
       margin, so a change could pass the flow and fail sign-off.
     - serious
     - Routed stages are extracted with the technology LEF's cut
       resistances and the kit's rules in the extractor that sign-off
       uses, and each corner reads its own copy at 1.12 or 0.88 times the
       nominal capacitance. Port delays count from the register that
       sign-off picks at the slow corner.
     - runs 07 and 08 (flow against sign-off per mode and corner)
   * - 24
     - The slow and fast SPEF of the hand-off are the same file, and the
       slow timing model is built on nominal RC.
     - serious
     - Each corner's SPEF and timing model are written from that corner's
       parasitics, each in a session of its own. The shift mode has models
       too.
     - make views; make view-accuracy (models against the flat layout)
   * - 25
     - In the shift mode clk and pclk both carry the tester's clock, but
       the constraints kept them asynchronous, so a capture cycle that
       pulses both had no hold check across the domains.
     - serious
     - The shift mode times the two as one clock, with setup and hold
       between them, and the crossing entries of the sign-off
       configuration apply to the functional mode only. The flow's hold
       repair pads the capture paths from pclk to clk.
     - sign-off timing and crossings in both modes (run 09)
   * - 26
     - The worst setup path ran from the mbist_en port, which the test
       controller may drive 3.0 ns into the cycle, through a small NOR
       driving 0.166 pF to the enable of a macro's data clock gate.
     - serious
     - The test port is registered at the south edge, so the paths to the
       macros start at a register. The read latency of the test port is
       five cycles, stated in the interface description.
     - mbist (latency, dropped and kept accesses at the edges of
       mbist_en); run 08 (next worst paths)
   * - 27
     - Two mutants that only raise power survive: the fetch reading
       macros in empty slots and on the other buffer, and a capture
       register loading in every cycle.
     - minor
     - The sign-off bench may not reach inside the design, so a separate
       bench checks the macro enables and capture loads against the
       specification. It fails on both mutants.
     - make activity-sim, make activity-sim-fault
   * - 28
     - A compiled Python file of the case generator is in the repository.
     - minor
     - Removed, and compiled files are ignored.
     - none needed
   * - 29
     - The reason given for the read data capacitance exception calls the
       kit's Liberty a unit slip. The kit's own file gives 0.064 pF, and
       only the copy in OpenROAD-flow-scripts' platform gives 6.4e-14.
     - minor
     - The exception, the constraints and the settings name each file and
       its value.
     - reading of the files
   * - 30
     - The layout picture shows the power grid over the macros and the
       channels, so the floorplan cannot be read from it.
     - minor
     - The picture leaves out the grid and the routing, fills and frames
       the macros and shows the cell density.
     - doc/layout.png (make doc/layout.png)

Fill and extraction review
--------------------------

The plan for metal fill and for timing with fill was read after a trial of
the kit's generator on a copy of the layout and before any fill reached
sign-off, for the faults that fill most often brings: fill on a pin or in a
keep-out, fill inside a macro or over cells, shorts, coupling on the worst
paths, density over a maximum, and a timing bound on the wrong side. The
trial named is the kit's generator on a copy of the 1.0 layout with only the
outline, macro and cell keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 31
     - With the distances that the kit's generator uses in batch mode
       (1.5 um between squares on Metal1 and Metal2, 2.0 um above), the
       trial left Metal1 to Metal5 between 24.0% and 27.7% against the
       35% global minimum, Metal2 to Metal5 below 25% in some 800 um
       windows, and Activ at 34.1% against 35%. The keep-outs of the plan
       take away more.
     - serious
     - Not fixed. The fill is the kit's generator, run unchanged, and only
       its dialog changes the distances. The kit's other generator, for
       Magic, was run once on the same input and its fill reached outside
       the outline, so it was not taken further. The integration notes
       give the shortfall of each layer, so that the chip can reach the
       global minima outside the block. Activ cannot be raised inside the
       rows, since no device layer may lie over a cell.
     - make density, run 11
   * - 32
     - The GDS carries no mark of the fill, so the chip's own run of the
       kit's generator would fill the block again, inside the macros and
       in the keep-outs.
     - serious
     - The GDS holds nofill shapes over the whole outline on Activ,
       Metal1 to Metal5 and TopMetal1, and on GatPoly in tiles of 399 um
       with 1 um gaps, because GFil.i allows no larger GatPoly nofill
       shape (a single shape failed sign-off's DRC in run 12). The
       integration notes say that the chip fills only TopMetal2 over the
       block.
     - stream log of make gds, sign-off DRC and LVS (run 12)
   * - 33
     - The timing keep-outs took only the worst path to each endpoint, and
       the plan and the settings gave different thresholds.
     - minor
     - Every path under 0.30 ns of setup slack, up to 1,000 to an
       endpoint, in every scene, gives its nets the keep-out. The settings
       hold the one threshold.
     - 11_fill plan log (run 11)
   * - 34
     - Sign-off cannot see the fill, so the flow's bound is the only timing
       check of the filled layout, and the plan did not say what a miss
       does.
     - minor
     - Each mode and corner is timed in a session of its own, which fails
       on a miss and then stops the GDS. It failed once on a layout with
       its capacitance tripled.
     - make fill-timing (run 11)
   * - 35
     - A band of 1.1 um at the outline keeps Activ fill from most of the
       chip's shapes, but AFil.i asks for 1.5 um from PWell:block.
     - minor
     - The band on Activ is 1.5 um.
     - settings, sign-off DRC (run 12)
   * - 36
     - The pin keep-out is on the pin's own layer only, so a via that the
       chip drops onto a pin may land 0.42 um from fill on the next layer.
     - minor
     - The keep-out around each pin, 1 um beyond it, holds on the layers
       directly above and below too.
     - 11_fill prepare log (run 11)

Density review
--------------

The density plan of release 1.2 was read after a trial of the new metal fill
on the routed layout of release 1.1 and before the first run of the fill
stage, for the faults that fill for density most often brings: windows at
the edges and over the macros, a maximum exceeded over dense routing, fill
spacing and the slits of larger shapes, keep-outs lost at a pin or a clock
net, and a timing bound on the wrong side.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - The trial fill had 103 pairs of squares closer than MnFil.b
       (0.42 um) on Metal2 to Metal5, such as two Metal3 squares 0.26 um
       apart near (617, 741) um. KLayout's fill with a per-polygon origin
       fills one polygon in several passes and keeps no spacing between
       them.
     - serious
     - Each fill stage runs on fixed grids, at the tile's corner and
       shifted by half a step, and each pass fills only what lies beyond
       the spacing of the fill already placed. A repeat of the trial had
       no fill closer than 0.42 um.
     - sign-off DRC (run 16)
   * - 38
     - Metal1 (31.4%) and Activ (33.8%) stayed below the global minimum
       of 35%, and the plan gave no figure for the decap cells.
     - serious
     - Decap cells in the row gaps raise Activ to 38.6% and Metal1 to
       41.4% on the trial. ``make density`` holds every layer to its
       global minimum.
     - ``make density`` (run 15)
   * - 39
     - ``make density`` wrote "below" in its table and still passed.
     - minor
     - It fails on any missed global or window bar and names the window.
       It failed on the GDS of release 1.1 with ten missed bars.
     - ``make density`` (run 15)
   * - 40
     - The trial's densities and keep-out timings came from an older fill
       with other Metal1 stages, whose squares also met across tile lines.
     - minor
     - Tiles keep half the widest spacing from their edges. The trial was
       repeated with the fill as built, and run 15 measures the layout
       itself.
     - run 15

Spare and ECO review
--------------------

The plan of the spare cells and of the metal-only ECO of release 1.3 was read
before the first flow run with spares, for the faults that such a plan most
often brings: a spare input left floating, spare flops that stop the tree
builder or break the chains, spares too far from the logic they must serve,
a cell or diode added by repair or the router, base-layer fill drawn anew, a
patched path left untimed across clk and pclk, an antenna on a long ECO net,
and a base rebuilt from the wrong RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 41
     - The first grid (250 by 160 um from (120, 171) um, two OR2 a
       cluster) left the 16 flops of the error total, at x 170 to 197 and
       y 764 to 909 um, with clusters 73 to 190 um away and ten forcing
       gates within reach, for 16 needed. The nearest-spare choice sent
       bits 10 to 15 some 260 um away.
     - serious
     - One more cluster at the median of ``u_apb_regs``, and three OR2 in
       every cluster. The patch took 9 of its 19 spares from that cluster,
       and the farthest spare lies 162 um (x plus y) from the middle of
       the cells that it serves.
     - spare check (run 19), ECO stage log (run 20)
   * - 42
     - The stage routed every changed net whole, and the data nets of bits
       4 and 5 run 43 um on Metal4 through two Via3, so Metal4 and Via3
       would change.
     - serious
     - The stage refuses a patch that would route again a net with wires
       above Metal3. Bits 4 and 5 are forced at the B1 input of their
       OAI21 drivers, whose nets lie on Metal1 to Metal3.
     - sign-off ``frozen``, Via3 and up unchanged, and the GDS compared
       layer by layer (run 20)
   * - 43
     - The plan did not name the base that the ECO is made against, and
       ECO settings in ``config.tcl`` would rebuild every base stage.
     - serious
     - The base with spares is signed off on its own (run 19). The ECO's
       settings stand in ``eco_settings.tcl``, the changed sources in a
       patch in ``eco/``, and ``make eco`` stops unless the rebuilt base's
       final DEF has the checksum in ``eco/base_layout.sha256``.
     - run 19, clean clone (run 22)
   * - 44
     - A row point at the south edge of the centre column, such as
       (745, 13) um, lay 201 um from the nearest cluster.
     - minor
     - The grid starts at y = 11 um, which adds three clusters in the
       south edge band. The farthest row point now lies 149 um from a
       cluster.
     - spare check (run 19)
   * - 45
     - Spare flops outside the chains would leave a used one without scan.
     - minor
     - The spare flops are scan flops in the chains, with D tied low and
       the reset tied high so that they shift.
     - scan check (run 19)
   * - 46
     - Leaving the spare flops out of the clock gating figure changes what
       it measures.
     - minor
     - The bar stays on the design's flops, which it was set for, and a
       second line gives the share with the 49 spare flops. Both are above
       90%.
     - clock gating check (runs 19 and 20)
   * - 47
     - The ECO's sign-off would read ``design.json``, which names the
       unpatched RTL and bench.
     - minor
     - The ECO's configuration read ``build/eco/design.json``, which named
       the patched copies. Since release 1.4 the mainline carries that
       function, and it reads ``design.json`` (row 50).
     - sign-off ``rtl`` and ``bench`` (run 20)
   * - 48
     - A NOR2 driving seven ORs 570 um apart would give a 1.5 ns edge at
       the slow corner, over the flow's own 0.9 ns.
     - minor
     - Both overflow gates stand in the cluster at the APB registers, so
       the longer overflow net runs about 290 um, and sign-off's slew check
       passes on the ECO layout.
     - sign-off ``electrical`` (run 20)
   * - 49
     - The plan's counts left out the tie cells, and the flow notes still
       gave the core of an older netlist.
     - minor
     - The integration notes give the tie cells (294), and the flow notes
       the frozen core of 1,726.56 by 1,149.12 um.
     - documents

Release 1.3 review
------------------

Release 1.3 was read after its release: the spare plan and table, the ECO
stage and its gate patch, the frozen check's settings, the mask comparison,
the bench's saturation test and the README. No flow was run for that
reading. Its four findings are answered in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 50
     - The released function lived only in a patch applied to a copy, so
       any new layout built from ``rtl/`` would wrap ERROR_COUNT again.
     - serious
     - ``rtl/`` and ``model/`` carry the saturation, as the locked bench
       expects. The base of release 1.3 is built from a copy with the
       patch reversed, checked against the sources of release 1.2
       (``eco/base_sources.sha256``).
     - sign-off ``bench`` of the 150 MHz grade (run 25); the base and ECO
       of release 1.3 rebuilt byte for byte (run 25, clean clone)
   * - 51
     - Idle power rose from 9.4% to 11.5% of full load and partial load
       from 42.7% to 44.0%, put on the spare flops without a trace.
     - serious
     - Traced by cell group (run 23): the spare flops and their ungated
       tree branches give 1.77 of 2.08 idle points. In the 150 MHz grade
       each spare flop sits behind its own clock gate, enable tied off,
       test enable on ``scan_en``.
     - ``make power-groups`` (runs 23 and 25), ``make check-power``
   * - 52
     - ``spare_c27_or2_0`` had an output pin shut in by the base's wires,
       and no other spare was tried, so the spare table overstated what an
       ECO could use.
     - serious
     - ``make spare-reach`` routes a trial wire to every spare pin with
       every other net frozen. On the base of release 1.3 it fails on 32
       shut-in outputs in 19 clusters. The 150 MHz grade holds Metal2
       free over every open spare pin while it routes.
     - ``make spare-reach`` (runs 24 and 25)
   * - 53
     - Global route overflow rose from 111 to 446 tracks, most on Metal3
       at the channel mouths, where clusters stood in the channels and
       the mouths.
     - serious
     - No cluster within 60 um of a macro channel in the 150 MHz grade:
       the overflow fell to 40 tracks (29 after repair).
     - run 24, run 25

150 MHz grade review
--------------------

The timing plan of the 150 MHz grade and its spare changes were read after
the trial layouts of run 24 and before the layout that was signed off, for
the commonest faults of a faster grade: the read path's skew eating the
select stage, hold at the macro inputs, a gated spare flop that stops
shifting or stops the tree builder, power at the faster clock, congestion
with larger cells, the 1.3 base rebuilt from the wrong sources, and CI and
``make signoff`` over two grades.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 54
     - The two-cycle path from mbist_en to the ready outputs rests on a
       rule for the DMA and the compositor that no document gave, while
       the interface promised ready low whenever mbist_en is high. A
       neighbour that offers, or registers ready, at the edge where
       mbist_en first reads high could see a late ready.
     - serious
     - The interface now forbids a beat or request at that edge and says
       that ready may show the rise one edge late in this grade, and the
       constraints guide and integration notes give the chip the same two
       cycles and the rule. A registered ready is forbidden there too. The
       bench's stimulus obeys the rule on every run; the chip's must.
     - ``make mbist-idle-sim`` and its fault run; the integration notes
   * - 55
     - A patch that ties the gate's SCE high would leave the used spare
       flop unclocked in function mode to sign-off's timer, which takes
       GCLK as constant while GATE is, and the flow cut every spare
       gate's clock arc.
     - serious
     - A patch moves GATE to the cluster's tie-high net instead, which the
       timer follows; the flow keeps such a gate's arc and the spare check
       reports it as used.
     - a trial on a copy of the grade's layout (the flop's scan input then
       timed at 6.666 ns); integration notes
   * - 56
     - Every chain now ends on a spare flop that takes no clock in
       function mode, so scan_out might stay unknown after reset.
     - serious
     - The scan outputs are gated by ``scan_mode`` and read 0 in function
       mode; the reset check reads them.
     - ``make check-reset-x`` (run 25)
   * - 57
     - The routed-layout repair left two router violations and went on.
     - serious
     - Both routing stages route again after releasing the held pins, and
       stop on a violation left.
     - run 25, sign-off ``drc``
   * - 58
     - Without clusters in the channels, the wrappers of banks 0, 2, 4 and
       6 lay 311 to 349 um from the nearest cluster in a trial (265 to 291
       um in run 25), and the check's bar for channel rows (650 um) is set
       apart from the 180 um elsewhere.
     - serious
     - Kept: a cluster in a channel stands on its read and write buses,
       which the release 1.3 review asked to keep clear. A patch in a
       channel reaches a cluster at its mouth over at most 600 um of
       Metal2 and Metal3. The figures stand in the integration notes.
     - ``make spare-report`` (run 25)
   * - 59
     - Power of the grade was neither planned nor measured, and each spare
       flop's gate still hangs on the ungated tree.
     - serious
     - Measured at 6.666 ns on the grade's layout, by group.
     - ``make check-power power-groups`` (run 25)
   * - 60
     - The 1.3 base now comes from the mainline with a patch reversed, so a
       later mainline change would silently build another base.
     - serious
     - The reversed sources must match the checksums of release 1.2's, and
       the rebuilt base's final DEF those of run 19.
     - ``eco/base_sources.sha256``; clean clone
   * - 61
     - CI now runs two grades' function checks and more simulations,
       untimed.
     - serious
     - Timed on a fresh clone: 13 steps in 4.8 minutes, of 20 allowed.
     - CI (runs 26 and 27)
   * - 62
     - The per-macro read slacks of the plan stood in no report, and the
       select stage after the capture registers was not named.
     - minor
     - ``make sram-paths`` reports both for each macro with the fill.
     - run 25
   * - 63
     - The plan said that hold keeps 0.10 ns, while the routed stage keeps
       0.05 ns.
     - minor
     - The plan gives both margins.
     - documents
   * - 64
     - ``make spare-reach`` was in neither CI nor the grade's sign-off
       target, and had run only on a trial route.
     - minor
     - ``make signoff`` runs it on the final layout of the 150 MHz grade.
     - run 25

Release 1.4 review
------------------

Release 1.4 was read after its release: the timing plan and its per-macro
table, the two-cycle paths from ``mbist_en``, the grade's flow settings, the
trial and sign-off records, the lock files, the README and the layout
picture. No flow was run for that reading. Its three findings are answered
in release 1.5 on the compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 65
     - A patch on a gated spare flop, which moves its gate's GATE from
       ``scan_en`` to the tie-high net, had been tried only in the timer,
       so the first real one could break the frozen check, a scan chain,
       the scan check or the flop's clocking.
     - serious
     - One trial patch on a scratch copy of the compact layout: bit 2 of
       the APB start-up count moved onto ``spare_c40``'s gated spare flop
       and spare gates, its gate's GATE re-tied from ``scan_en`` to the
       tie-high net, the old flop left with its scan load alone. It found
       four faults, each mended: the GATE net runs above Metal3 at 38 of
       41 clusters (the ECO stage now takes an input pin off a held net
       without routing it again), the flop's Q carries its chain above
       Metal3 (the bit is taken from Q_N through an inverter), the
       equivalence checker gave no answer with a register moved (the
       spare flop is named as the register), and the reset net gained a
       ninth load (the reset is taken before its buffer). The integration
       notes' ECO how-to says all four. The nearest cluster's GATE pin
       could not be reached, though ``make spare-reach`` passed; the check
       now tries it (row 83).
     - run 30: ``make trial-equivalence``, ``trial-scan``,
       ``trial-bench``, and a whole sign-off frozen against the base
       (SIGNOFF PASS, 30 checks)
   * - 66
     - Holding Metal2 over the open spare pins brought 57 antenna
       violations on nets far from the spares, repaired by diodes, with no
       known cause; at a higher density the same cause would bring more.
     - serious
     - Traced on the 150 MHz grade's detailed route: the holds left three
       Metal2 wires too short beside held pins of spare tie nets, so the
       route never closed and the router skipped its own antenna repair at
       the end of a route. The flow's repair then bridged every net within
       30 % of the limit, 128 nets, 57 of them over it, with metal jumpers
       (no diode: the 247 diodes are those of the input ports). Released
       and mended first, the same route closed in 2 s and the router
       bridged the 57 nets itself. The compact derivative releases the pins
       before the antenna check (``spare_pins_mend_first``); release 1.4
       keeps its order so that it rebuilds byte for byte.
     - run 29: 0 antenna violations left by the router, no repair
   * - 67
     - The SRAM wrappers of banks 0, 2, 4 and 6 lay 265 to 291 um from the
       nearest cluster.
     - serious
     - Kept the 60 um keep-out and given each wrapper's distance: the
       lower channels' wrappers (banks 0, 2, 4 and 6), with macros above
       and below, lie 348 to 385 um from the nearest cluster, beyond the
       mouth, and the upper ones 178 to 249 um, against 122 um for the
       farthest row outside the channels. A cluster in a channel would
       stand on its read and write buses, and the compact mouths already
       carry 204 to 350 nets. The integration notes give the figures and
       the cost of a patch there.
     - ``make spare-report`` (run 29)

Compact derivative review
-------------------------

The floorplan plan of the compact derivative was read before its first
layout against the commonest faults of such a plan: a macro arrangement
that crosses the data flow, channels too narrow for the read buses, pin
pitch on the shorter north edge, straps and IR drop over a denser core,
hold at the macro inputs with shorter wires, spares in the channels, three
layouts sharing build folders or make targets, and ``make signoff`` and CI
over three layouts. The reading also took in the first placements (run 28).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 68
     - The channels were sized for the 251 nets of the 150 MHz grade, but
       up to 367 crossed a mouth, Metal3 was over its adjusted share at
       every mouth, and global route overflowed by 401 to 1,180 tracks,
       against the plan's bar of 40. The floorplan's guard of half the
       mouth's tracks was raised to let the plan through.
     - serious
     - The channels were kept clear of the centre column's cells (40 %
       blockage), and taller channels were tried and dropped, since they
       drew more cells in (run 28). The layout's overflow, 478 tracks, all
       with free tracks, is read from the congestion report: 302 at the
       lower west mouth, on the read data of banks 0 and 4. The guard
       stands at 65 %, the share at which the 150 MHz grade's mouths
       routed clean. The bar of 40 tracks was met in release 1.6 (row 81).
     - runs 28 and 29, detailed route with no violation
   * - 69
     - All the width taken from the core comes out of the centre column,
       which every upright bus between the upper and lower mouths crosses;
       584 of 720 overflow tracks were upright there.
     - serious
     - A 40 % blockage over the centre column beside the back-to-back
       macros during global placement. The upright overflow there fell to
       16 to 36 tracks.
     - run 28 (trial D), run 29
   * - 70
     - ``make GRADE=compact signoff`` ran the 150 MHz grade's sign-off on
       the compact layout and passed, since a GRADE on the command line
       outranks the one that each step sets in the environment.
     - serious
     - Each step's GRADE goes on its own make command line.
     - a make of the same shape run with another GRADE on its command
       line: the step's own GRADE wins
   * - 71
     - The TopMetal1 straps kept the offset of both grades: 20 VDD straps
       and the east 73.6 um of the core without one. The placement
       stage's estimate of the VDD drop was 2.4 %, of 3 % allowed.
     - serious
     - Straps centred on the core, 21 of each supply.
     - placement estimate 0.66 %; sign-off ``ir`` (run 29)
   * - 72
     - The plan's spare grid left row points 182 to 185 um from a cluster,
       over the 180 um bar, and later grids passed by under 3 um.
     - serious
     - A grid of 170 by 140 um, whose farthest row point lies 122 um from
       a cluster.
     - ``make spare-report`` (run 29)
   * - 73
     - The compact outline followed every mainline netlist, so 1 % less
       cell area would move every pin, macro and spare.
     - serious
     - Frozen at 3,253 sites by 275 rows; the floorplan check holds it, and
       the utilization check holds the netlist to at least 65 %.
     - ``make check-utilization``, floorplan check
   * - 74
     - The mouth clusters' cells stood inside the 60 um keep-out, since the
       spare check tested grid points only.
     - minor
     - The spare check tests every spare cell. Legalization moved cells of
       the mouth clusters up to 12 um, so their blocks stand 20 um clear.
     - floorplan and spare checks of every placed stage
   * - 75
     - The plan expected fewer hold cells at the macros with shorter wires,
       while the trials needed 1,264 to 1,573, more than the 150 MHz
       grade's 1,196.
     - minor
     - The plan gives the trials' count and no longer expects fewer.
     - ``make sram-paths`` (run 29)
   * - 76
     - The path from ``mbist_en`` to the ready outputs, the worst after
       repair, had no row in the plan.
     - minor
     - The plan gives its budget, 0.65 ns after uncertainty, one cycle at
       7.5 ns.
     - sign-off ``slack`` (run 29)
   * - 77
     - Targets and folders were shared: the base's and the ECO's own checks
       wrote ``build/checks``, the function run one folder for every
       grade, the stage alias ``eco`` built the default grade's repair,
       and ``config_compact.tcl`` reads ``config_f150.tcl``.
     - minor
     - The ECO's checks write ``build/eco/checks``, the function run
       ``build/signoff/function_GRADE``, the stage alias is ``repair``.
       The compact derivative keeps reading the 150 MHz grade's spare
       settings, which the flow guide says.
     - clean clone (run 32)
   * - 78
     - CI proved no compact netlist, and a failed placement check skipped
       its early sign-off.
     - minor
     - The compact derivative's flow, equivalence and early sign-off are
       CI steps of their own.
     - CI
   * - 79
     - Plan figures were contradicted by the files: strap count, tracks
       per pin, the run cited for the mouth counts, the track count of a
       90 um channel, the blockage and the spare grid.
     - minor
     - The plan was written again from the layout of run 29.
     - documents

Release 1.5 review
------------------

Release 1.5 was read after its release: the compact floorplan plan and its
trials, the sign-off, release and clean-clone records, the trial patch on a
gated spare flop, rows 65 to 79, the lock files, the README, the integration
notes and the compact layout picture. No flow was run for that reading. Its
four findings are answered in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 80
     - ``make density`` fails on the compact derivative: Metal2 30.2 % and
       Metal3 31.6 % of the outline against 35 % (M2.j, M3.j), and the
       integration notes hand the shortfall to the chip.
     - serious
     - The fill stage now reports each layer by part of the outline and by
       cause, and maps it. The macros hold 36.9 % and 40.6 %, so the rows
       were short: squares on a fixed grid filled 40 % of their free area
       on Metal2. Metal2 to Metal4 take rectangles fitted to what the 5 um
       squares leave, and the nets of paths under 0.45 ns keep the fill
       2 um away. Metal2 37.5 %, Metal3 38.1 %, every window within its
       bars, every scene within the repair margins with the fill.
       ``make signoff`` now runs ``make density`` on every layout.
     - runs 34 and 35, ``make density``, ``make fill-timing``
   * - 81
     - Global route leaves 478 tracks over the adjusted capacity, 302 at
       the lower west mouth, which carries 350 crossings of nets, Metal3
       at 139 % of its share; a patch near the wrappers of banks 0 and 4
       would pass through it.
     - serious
     - ``make mouth-nets`` sorted the mouth's 327 nets: 172 of the macros'
       read data, write data and addresses, the rest leaf nets of trees,
       scan links and logic, built around the read data capture registers
       while placement had them in the centre column, before the trees
       stage moved them to their pins. The registers now stand at their
       pins through global placement, the wide nets stay unbuffered until
       placement, each tie cell stands beside its pin, each channel's flops
       form one scan loop, and the channels and the centre column beside
       the back-to-back macros are thinned. Overflow 37 tracks; the lower
       west mouth 244 nets, Metal3 111 of 110, 1 track over (pending in
       the README). No RTL, macro or adjustment change.
     - runs 33 and 35, ``make mouth-nets``, the route stage's mouth lines
   * - 82
     - ``config_compact.tcl`` reads ``config_f150.tcl``, so a change made
       for one layout silently moves the other (row 77).
     - minor
     - The settings that both share stand in ``config_spares.tcl``, which
       each reads, and the 150 MHz grade's file sets nothing of its own.
       The 150 MHz grade rebuilt byte for byte (``89719a72...``).
     - run 37, clean clone
   * - 83
     - ``make spare-reach`` passed 2,829 of 2,829 pins, yet run 30's patch
       could not reach the GATE of ``spare_c12``'s clock gate once it was
       to leave ``scan_en``.
     - serious
     - The check now moves each spare clock gate's GATE to its cluster's
       tie-high net as a patch does, cutting or rerouting its leaf of
       ``scan_en``. On release 1.5's layout it fails at 12 of 41 gates,
       ``spare_c12`` among them: the cut leaves the Via2 of a via stack,
       a piece of Metal2 under the minimum area, or the leaf itself on or
       beside the pin. The compact derivative routes those leaves on
       Metal2 and Metal3, so a patch reroutes them: 41 of 41 pass. Release
       1.4, which must rebuild byte for byte, shuts in 10 of 37 gates,
       which the make file lists and the integration notes name.
     - ``make spare-reach`` (runs 35 and 37), ``make trial-layout``

Release 1.6 plan review
-----------------------

The mouth plan and the density plan of release 1.6 were written once the
trials of runs 33 and 34 had found the causes, not before the first run,
and were read before the release's sign-off run, against the commonest
faults of such plans: fill
that costs the hold margin at the fast corner or lands in the macros'
halos against the kit's rules, a macro turned so that its pins face away
from its wrapper, pins or views that move, and a release 1.4 DEF that no
longer rebuilds byte for byte. The reading took in the layout of run 35
and the final DEFs of releases 1.3 and 1.4. None of those faults was found:
hold with the fill at least +0.068 ns, fill 1.00 um from the macros and 0
markers of the kit's fill rules, every macro facing its wrapper, every pin
and macro where release 1.5 had it, and the final DEFs of releases 1.3 and
1.4 unchanged. These findings were made:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 84
     - The global density bar that the density plan is for is judged by
       no step of ``make signoff``, so a later change could lose it while
       the sign-off still passes, as release 1.5 did.
     - serious
     - ``make signoff`` runs ``make density`` on release 1.3's ECO layout,
       the 150 MHz grade and the compact derivative. It failed on release
       1.5's compact GDS (run 34) and passes on all three layouts.
     - ``make signoff`` (run 37)
   * - 85
     - The timing with the fill failed only on negative slack, and printed
       a scene below the repair margins without stopping.
     - minor
     - A scene below the margins now stops the flow.
     - ``make fill-timing``, its run on a margin above the layout's
       slack (run 35)
   * - 86
     - The wide nets left to placement were any net of 64 loads or more,
       with no reason for 64 and no guard against a functional net.
     - minor
     - Only tie nets and nets into scan enable or reset pins alone count,
       beyond two levels of the fanout limit of 8; the log names them.
     - the global placement stage's log (run 35)
   * - 87
     - The mouth plan's table and the floorplan plan's rows gave trial 10
       of run 33 and release 1.5, not the layout that was kept; the plan
       claimed every mouth within its share while the lower west one is 1
       track over, and gave no cost.
     - minor
     - The tables and rows give release 1.6's layout, the 1-track excess,
       the tie cells' area (3,793 against 434, 71 % of the core against
       69 %) and the power ratios.
     - flow guide, ``make mouth-nets``, ``make check-power``
   * - 88
     - The integration notes still gave release 1.5's density shortfall
       for the chip, its spare reach and mouths, and did not name release
       1.4's ten unreachable gates.
     - minor
     - The notes give release 1.6's density and spares, say that nothing
       changes at the pins and views but the LEF's antenna figures, and
       name the ten gates.
     - integration notes
   * - 89
     - Records cited a design review row and a run that did not exist
       yet, and one claim of the density plan was off (2 points where
       Metal4 gained 4.5).
     - minor
     - The rows and run records were written; the claim names Metal2 and
       Metal3.
     - documents

Release 1.6 review
------------------

Release 1.6 was read after its release, with its records, the lock files,
the README and the integration notes, and without a flow run. Its layouts
stand. The bench that signs them off had gaps that its guide listed since
release 1.3, and these findings are answered in release 1.7 in the bench and
the project's own checks, with no change of RTL, constraint, flow setting or
layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 90
     - A test read that returns an unknown word passes: the bench compared
       mbist_dout with ``!=``, and a copy of the RTL whose registered
       mbist_en stays 0 passed the mbist run in the four-state simulator
       with 6,379 test reads checked.
     - serious
     - Every compare of an output is four-state, each listed in the bench
       guide's compare audit, and a run fails on any unknown output once
       its side's reset has acted. The copy fails at test read 1 in both
       simulators.
     - mbist; ``make mbist-read-fault`` (CI); the ``[[fault]]``
       ``mbist_en_stuck`` of each configuration (runs 38 and 39)
   * - 91
     - Mutant 7, ``u_coord.index_valid`` without its reset, survived every
       run on an argument that the reset rule hides it.
     - serious
     - In scan mode the reset synchronizer is bypassed and the tester may
       change ``rst_n`` with the clocks stopped, so the core_reset run now
       pulses ``rst_n`` that way with a tile in flight and lets one tester
       clock run 40 edges, with no result allowed. The mutant returns a
       result at the 18th edge. All 30 mutants of the draw are caught.
     - core_reset; the ``[[fault]]`` ``index_valid_no_reset``; sign-off
       ``mutants`` (runs 38 and 39)
   * - 92
     - TILE_COUNT's wrap past 65,535 had never run.
     - minor
     - A bench of its own runs 65,537 tiles through the ports and reads
       65,535, 0 and 1. It takes about 6.5 minutes, so ``make signoff``
       runs it. A total that saturates fails it at the wrap read.
     - ``make tile-count-sim``, ``make tile-count-sim-fault``; the
       ``[[fault]]`` ``tile_count_saturates`` of the compact derivative's
       release run (run 39)
   * - 93
     - No fault in ERROR_COUNT's saturation was shown to be caught by what
       signs the block off.
     - serious
     - A ``[[fault]]`` that takes the saturation out, in every
       configuration built from ``rtl/``: the framing run reads 1 past the
       limit where 0xFFFF is expected.
     - framing; the ``[[fault]]`` ``error_count_wraps`` (runs 38 and 39)
   * - 94
     - The bench guide listed what it did not cover without a reason for
       each, among them that the ready outputs do not depend on the valid
       of the same cycle.
     - minor
     - Each item is either covered or kept with the reason that no allowed
       stimulus reaches it. ``make check-ready-paths`` traces each released
       netlist and its timing models, must find the known path from
       mbist_en, and fails on a copy with req_valid ANDed into req_ready.
       The window in which the bench lets an event be lost before ``rst_n``
       is the interface's 80 ns, not eight pclk cycles.
     - ``make check-ready-paths``, ``make check-ready-paths-fault`` (run
       38); both_resets

Release 1.7 plan review
-----------------------

The plan for the bench's gaps, in the bench guide, was read before the bench
was changed, against the commonest faults of such work: a check loosened
elsewhere or a compare that fails on unknown values before the reset has
acted, a proof whose assumptions no trace satisfies, a fault that passes
because its build breaks, and a run that overruns its share of the 40 s at
gate level. These findings were made, and the changed bench was read again
before the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 95
     - Any change of the bench stops ``make GRADE=133 base-sources``: the
       ECO's source patch no longer reverses onto release 1.2's bench, and
       the ECO build stops with it.
     - serious
     - ``make base-bench-patch`` writes the bench's part of the patch again
       from release 1.2's commit, so the base keeps that bench byte for
       byte.
     - ``make GRADE=133 base-sources``; ``make signoff-133`` (run 38)
   * - 96
     - The plan held that no allowed run shows mutant 7, but the interface
       lets the tester pulse ``rst_n`` in scan mode with the clocks stopped,
       and the synchronizer is bypassed there.
     - serious
     - Answered by that run (row 91).
     - core_reset
   * - 97
     - A proof under the functional rules would not fail with the reset rule
       cut to one edge, since the synchronizer gives two edges whatever the
       pulse, so the planned sensitivity test could not fail.
     - serious
     - The run of row 91 answers mutant 7. The proof for functional use
       was kept beside it: the cuts to one edge and to no edge prove, and
       the cut with no edge and the synchronizer bypassed gives the
       counterexample, which the target requires, as it requires a
       witness of a reset followed by a request.
     - ``make mutant7-proof``
   * - 98
     - Delaying every judgement until a reset has acted would drop the
       existing checks during reset (readies, res_valid and apb_ready low).
     - serious
     - Only the new check for unknown outputs waits for the reset. Every
       other check keeps its start.
     - every run; the compare audit
   * - 99
     - The check for unknown outputs would fail on the scan outputs of a
       netlist, whose chains end on flops without reset, in scan mode.
     - minor
     - scan_out is judged while scan_mode is low only. The twelve runs
       passed four-state on the compact derivative's final netlist.
     - the gate-level four-state runs of the bench
   * - 100
     - The TILE_COUNT bench was planned for CI, but 67 million cycles take
       minutes, and a fault that runs it twice in every configuration
       would add about 40 minutes to ``make signoff``.
     - minor
     - The bench runs in ``make signoff``, and its fault in the compact
       derivative's release runs only, since all three configurations read
       the same ``rtl/``.
     - run 39
   * - 101
     - The ready-path check could pass with a blind trace.
     - minor
     - It must find the known combinational path from mbist_en to both
       readies, and was seen to fail on copies with that path cut.
     - ``make check-ready-paths``
   * - 102
     - Fault entries named only the bench, so a failure in any run would
       count as the catch.
     - minor
     - Each names its run (``bench:run/test=mbist``, ``test=framing``,
       ``test=core_reset,seed=5``).
     - sign-off ``faults``
   * - 103
     - The changed bench was read before the sign-off runs. The core_reset
       run's scan-mode phase expects no result after ``rst_n``, but the
       interface description stated that outcome only for a reset held
       with both clocks running.
     - serious
     - The interface description now states what ``rst_n`` does in scan
       mode: it clears the pipeline and both buffers at once, so no result
       is returned for an earlier request, and the event totals are not
       defined until ``presetn``. The specification's asynchronous reset
       of the whole color path gives that outcome, and the RTL was not
       changed.
     - core_reset; interface description, Each reset alone
   * - 104
     - A cut of the mutant 7 proof whose trace search ended without a
       counterexample passed as "bounded", so the counterexample with
       scan_mode free was not enforced.
     - minor
     - Such a search now fails, and scan_free must give a counterexample
       as bypass_zero must. Seen to fail with the search cut to four steps.
     - ``make mutant7-proof-cut``
   * - 105
     - The check for unknown outputs never ran four-state on a netlist in
       any make target, since sign-off's gate-level runs are two-state.
     - minor
     - ``make gate-bench`` runs the twelve runs four-state from X on each
       released layout's final netlist, in ``make signoff``. It passed on
       all three (about 20 s each) and failed on a copy whose res_valid
       buffer had no input.
     - ``make gate-bench``, ``make eco-gate-bench``
   * - 106
     - ``make mutant7-proof`` ran from no other target.
     - minor
     - ``make signoff`` runs it last.
     - ``make signoff``
   * - 107
     - The TILE_COUNT fault is tried only by release runs, which no make
       target starts, and ``make tile-count-sim-fault`` runs from no other
       target.
     - minor
     - Kept so: each takes about 13 minutes, and the release runs are made
       by hand for each release, as run 39 was. The bench itself runs in
       ``make signoff``.
     - run 39

Low-power plan review
---------------------

The power plan and the first draft of the low-power wrapper were read
against the requirements before the wrapper was committed, for the hazards
of held data: a buffer swap, a tile's first pixel after another tile, the
writer filling the other buffer, a test access and the first edge after it,
a core reset, a reset in scan mode with the clocks stopped, scan capture and
shift, and pixels outside the patch. Each was run in lockstep against the
mainline design on the twelve runs of the bench and on a wrapper-level run
of 400,000 random cycles. All but the scan cases gave equal outputs. The
rows below are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 108
     - A fetch read, then one scan capture edge while the same read is
       offered, then function again with no reset: the draft reuses the
       word that the disabled macro never read (``222222222222``), the
       mainline reads ``111111111111``. After a shift, the mark is a scan
       flop and returns the shifted word. No document required a reset
       after scan test.
     - serious
     - The interface description now requires ``rst_n`` with scan_mode low
       before functional use after scan test, for every release: a capture
       edge also drops the macro read of the pixel in flight in the
       mainline, and a shift leaves the pipeline's valid bits as loaded. The
       mark is loaded only at an access, and one taken with scan_mode high
       clears it. Gating the reuse with scan_mode was not added, since it
       closes case A alone and the rule covers every case.
     - interface description, Each reset alone; ``make
       reuse-lockstep-sim`` scenarios f, g and j
   * - 109
     - The plan gave 10.2 % idle and 42.8 % at 35 % request duty. It left
       out its own +0.25 mW of idle growth and took the partial load as
       saving half of the full load's saving; at global route the ratios
       were 11.5 % and 44.1 %.
     - serious
     - The plan now gives about 11 % and 44 %, with the reason, and names
       the partial ratio as the closest target. The wrapper's mark and
       address register moved behind the control gate, which took the
       eight new gates and free-running marks off the tree ahead of the
       gates.
     - run 41; ``make check-power``
   * - 110
     - The macro saving of 10.7 mW is the sign-off's figure on duties taken
       as independent; 1.7 mW of it lies in write terms that the revision
       does not change. Counted by access, the saving is 13.5 mW.
     - minor
     - The plan gives both, marked as estimates, and the README gives both.
     - run 40; ``make read-reuse-probe``
   * - 111
     - The macro activity check fails on the draft (22,134 violations in
       the workload run), a reuse that never fires passes every bench run,
       and no CI or sign-off target builds the revision.
     - serious
     - The checker has a mode for the reuse rule (``+read_reuse``) that
       expects a skip exactly where the rule allows one, and the revision
       runs it with three mutants of its own. CI and ``make signoff`` run
       the revision.
     - ``make GRADE=lowpower activity-sim activity-sim-fault``; ``make
       ci``; ``make signoff``
   * - 112
     - The planted fault (no clear of the mark at a write) changes nothing,
       because a write loads the mark with its own read flag of 0. The
       clears at hold and test_mode can never change an output either.
     - minor
     - The clears were dropped. A write that keeps the mark is the fault of
       the configuration, caught by the bench's edges run, and the
       lockstep run catches it too.
     - sign-off ``faults``; ``make reuse-lockstep-sim-fault``
   * - 113
     - The timing cost of the address compare was given as one more level.
       It takes about 0.85 ns on the macro enable path, +2.20 ns to
       +1.36 ns at the trees stage.
     - minor
     - Given in the plan. The path meets timing with room, and the design's
       worst path is elsewhere.
     - run 41
   * - 114
     - The upper west channel mouth carries 255 nets at global route,
       against 219 in the compact derivative.
     - note
     - Recorded with the mouths of the final layout.
     - run 41; ``make mouth-nets``
   * - 115
     - Run 40 had no record, the probe no make target, a flow comment
       pointed to the wrong guide, and the wrapper began with a summary.
     - note
     - Record and target added, the pointer and the header mended.
     - run 40; ``make read-reuse-probe``
   * - 116
     - The specification's rule no longer matched the changed wrapper.
     - note
     - The rule was written again for it.
     - specification, Read reuse

SECDED derivative plan review
-----------------------------

The plan of the SECDED derivative was read against the requirements, the
mainline plan, the specification, the interface description and the
release bench, across normal operation, limits with errors, mode changes
and budgets. The read-stage slack, the select stage with syndrome and
correction (about 5.2 ns of 7.5 ns), the floorplan arithmetic and the
latency of 28 were recomputed and hold. The runs named below are those of
the derivative's own bench (``tb/ecc/sterna_csc_ecc_tb.sv``) unless the
release bench is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - ECC_CTRL and ECC_INJECT as shadow registers without reset: the
       release bench never writes them, its first apply copies unknown
       bits into the arm, positions and plane, the writer stores flipped
       bits, and the SRAM test and every traffic run fail. A ``presetn``
       reset of a shadow would instead change it under the core's copy.
     - serious
     - Both reset to zero with ``presetn`` and are not shadows. The plane
       crosses through a two-flop synchronizer and is used only in test
       mode, the positions are qualified by the synchronized arm, a write
       that changes them while armed gets apb_slverr, and the writer takes
       arm and positions at each descriptor.
     - release bench on the derivative's RTL and netlists (sign-off
       ``bench`` and ``gatesim``, from unknown and random starts);
       ``arming``, ``core_reset``, ``apb_reset``; ``make
       ecc-crossing-proof``
   * - E2
     - Only bits 54:0 were captured, so bits 63:55 could not reach
       mbist_dout in plane 1, and wiring them past the capture register
       leaves about 1.2 ns for 1.4 ns of wire and an eight-way select. A
       controller that writes a 48-bit background and compares 48 bits
       fails a good part against bits 63:48 with zeros above.
     - serious
     - All 64 bits are captured at the pins, bits 63:55 only on test
       reads. Plane 1 is a raw 48-bit window over bits 63:16, with bits
       15:0 held by the bit masks and no encoding.
     - ``test_planes`` (48-bit march in both planes on every macro);
       ``make ecc-stuck-bit-sim`` (a bit of 63:55 stuck in the macro model
       is seen)
   * - E3
     - ``rst_n`` alone cleared the core's copy of the arm, so the first
       patch after it was written unarmed and later ones armed.
     - minor
     - The arm lives on the APB side, and its synchronizer has no reset, so
       it survives ``rst_n``.
     - ``core_reset``
   * - E4
     - Test data join the shared write bus after the writer's encoders, so
       a plane-0 test write would store check bits unrelated to mbist_din.
     - minor
     - A third encoder serves the test port after its port register.
     - ``test_planes`` (plane-1 read-back of the check bits after plane-0
       writes)
   * - E5
     - "Every unmapped offset stays unmapped" contradicted the new group
       at 0x080 to 0x094.
     - minor
     - The group takes 0x080 to 0x094, and every other unmapped offset
       stays unmapped.
     - release bench ``registers`` (its unmapped phase); ``registers``
   * - E6
     - The plan misquoted the 256x64's slow clock to output (5.04 to
       5.46 ns) and the mainline's mouth counts (210 to 273). Scaled by
       64/48, the worst mouth carries about 364 nets on 388 tracks.
     - minor
     - Figures corrected, and each channel's height set from its count.
     - ``make GRADE=ecc mouth-nets`` at global route

SECDED derivative first-pass review
-----------------------------------

The first pass of the SECDED derivative was read with its run records,
its sign-off configuration, its design file, the README and the layout
picture, without a flow run. The findings were answered in release 1.9.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 117
     - The derivative's function was not judged at a release. Its design
       file named the release bench of release 1.7 alone, the only bench
       that a release counts, and that bench caught 23 of the 30 mutants
       of the general draw (bar 26) and none of the nine faults of the
       code, so a decoder that never corrects could have been released.
     - serious
     - The design file now names the derivative's own bench, which holds
       the release bench's twelve runs unchanged and runs a part of the
       code after each of nine of them, in twelve runs. It meets the
       coverage and mutant bars alone and catches every fault of the
       configuration by its run. The release bench stays an extra bench
       and passes on the RTL and the final netlist.
     - sign-off ``bench``, ``coverage``, ``mutants``, ``gatesim`` and
       ``faults`` (runs 51 and 52); ``make gate-bench``
   * - 118
     - The README said that run 48 rebuilt the same DEF from a clean clone
       with figures equal to run 47's, and not that its ``faults`` check
       failed when the disk filled, so no clean-clone run had given
       SIGNOFF PASS.
     - minor
     - Said plainly until the clean-clone run of the release replaced it.
     - README; run 52
   * - 119
     - On ``mbist_en`` to ``req_ready`` the routed repair read +0.018 ns
       and stopped under its aim of +0.15 ns, where the filled layout read
       +0.165 ns and sign-off +0.170 ns.
     - question
     - The parasitics are the same. The router's timer derates the clock
       of the register that port budgets count from, late at the launch
       and early at the capture (1.599 and 1.447 ns), and OpenROAD's
       timer, which sign-off and the fill timing use, takes 1.619 ns at
       both ends. The derivative's repair now decides on OpenROAD's
       figures of each scene and finds nothing to repair. The released
       layouts keep their decisions, which are the same under either
       timer.
     - flow guide, Repair on the routed layout; run 49
   * - 120
     - ``req_ready`` depends combinationally on ``mbist_en``, from the
       south edge to the north edge, in every grade.
     - note
     - No RTL change. The integration notes state the budget that the
       path assumes on ``mbist_en`` at the chip.
     - integration notes, The SECDED derivative
