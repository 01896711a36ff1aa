Run 24: trial layouts of the 150 MHz grade
==========================================

Inputs: the mainline RTL with the function of release 1.3, synthesized and
laid out at 6.666 ns (``make GRADE=f150``), first with the spares of release
1.3 and then with the grade's spare changes, in trial folders. These trials
gave the figures of the timing plan (Layout flow, 150 MHz grade) and the
faults below, each mended before the grade's layout of run 25.

Timing at 6.666 ns
------------------

The first synthesis at 6.666 ns missed by 0.49 ns by its own estimate, on the
path from ``mbist_en`` to ``req_ready``. That path is combinational by the
interface, and 3.0 ns in and 3.4 ns out of 6.666 ns leave 0.04 ns after
uncertainty, which no buffer meets. With the two-cycle path of
``func_f150.sdc`` the estimate met the period with 0.06 ns to spare, and the
worst path became two CORDIC iterations of ``u_coord``. No RTL changed.

=====================  ===========  ==========  ==========  =========================
Stage (first trial)    Setup, slow  Hold, slow  Hold, fast  Note
=====================  ===========  ==========  ==========  =========================
placement (ideal)      +0.453       -0.727      -0.301      before the trees
clock trees            +0.247       +0.195      +0.100
global route           +0.098       +0.198      +0.096      overflow 213 tracks
routed, extracted      +0.113       +0.207      +0.059
after repair           +0.165       +0.207      +0.059      7 cells resized
with the fill bound    +0.151       +0.204      +0.067      ``make fill-timing``
=====================  ===========  ==========  ==========  =========================

Each macro's read path (clock to output 5.57 ns at its pin load, the
capture flop's setup 0.32 ns) read +0.487 to +0.637 ns after routing, with
the capture registers clocked 0.10 to 0.15 ns later than their macro, since
they hang behind the wrappers' capture clock gates. No useful skew was
needed. Hold into the macros was at least +0.077 ns.

Congestion and the spares
-------------------------

The first trial's global route overflowed the kept-back capacity by 213
tracks. The congestion report put 164 of them on horizontal edges inside the
west channels and 25 on vertical edges at the west mouths, with spare
clusters c03 to c05 and c13 to c15 standing there. With the grade's keep-out
of 60 um around every channel, 12 clusters were dropped, and the overflow
fell to 40 tracks (29 after repair), below release 1.2's 103 (111).

With Metal2 held free over each open spare pin by one obstruction over its
bounding box, detailed routing left 945 violations, all between the spare
tie nets and the obstructions, because an output pin's box covers the
cluster's input pins beside it. Holding only the pin's shapes left 3 (Metal2
minimum area on tie nets) and 57 antenna violations on nets far from the
spares, against none without the held pins; the cause of the antennas was
not traced. The stage now repairs antennas while the pins are held, routes
again once they are released, and stops on any violation left: 0 and 0. The
trial route reached every pin of every spare by ``make spare-reach`` (2,553
pins, 100%).

Faults found and mended
-----------------------

- The gated spare flops take no clock in function mode. The router's timer
  does not follow the constant through the gate and clocked them there, and
  the sign-off helper's mean clock arrival, which it measures over every
  scene of a session, took ``spare_c01_sdfrbp_0/CLK`` as the reference of
  the port delays. In function mode that pin has no clock, so the port
  delays lost their latency: the routed layout read -0.404 ns of hold on the
  APB inputs, and the repair added 27 hold buffers. The flow now cuts the
  spare gates' clock arcs in function mode and reads each mode's constraints
  with that mode current. The same inputs then read +0.36 ns (APB) and
  +0.89 ns (``req_valid``) of hold.
- The routed-layout repair left two Metal2 minimum-area violations beside
  held pins and went on. It now routes again after releasing them and stops
  on a violation.
- With GATE tied low and SCE on ``scan_en``, sign-off's timer left the spare
  flops unclocked in both modes, and the early check failed 34 and 35
  endpoints unconstrained. With ``scan_en`` on GATE and the tie on SCE, and
  the spare flops at the ends of the chains, the early check passes.
- The placement check held the starting utilization to 53%, which only the
  netlist that froze the outline had. The grade's netlist starts at 53.62%
  on the frozen outline, and the check now holds a frozen outline to its
  size.
