STERNA-CSC specification
========================

STERNA-CSC is the color-flow scan converter of a point-of-care ultrasound
ASIC. It takes polar patches of lag-one autocorrelation and power from the
frame-memory DMA, and returns one display pixel per cycle to the display
compositor. For every pixel it finds range and angle about the probe apex,
reads the four neighbouring cells of the patch in one cycle, interpolates the
real and imaginary parts of the lag-one term and the power, and only then
converts the interpolated term to velocity and variance. Velocity therefore
never smears across the aliasing wrap.

The block is one flat level, ``sterna_csc``, on IHP SG13G2. It runs at
133 MHz (7.5 ns) at the slow corner (1.08 V, 125 C), holds its line store in
eight RM_IHPSG13_1P_256x48_c2_bm_bist macros, and returns each result a
constant 28 cycles after its request. Ports, registers and what is seen at
them are given in the interface description. This document gives the
function bit by bit, the pipeline, the clocking and resets, and the
floorplan.

Sizing parameter
----------------

``CORDIC_ITERATIONS`` in the package ``csc_pkg`` sets the iteration count N
of both CORDICs. It is 13. Every figure below that depends on it is given as
a formula and for N = 13. Each CORDIC stage performs two iterations, so a
CORDIC takes C = ceil(N/2) cycles (7), and the reciprocal performs
S = 2C quotient steps (14).

Data formats
------------

All values are two's complement where they are called signed. ``>>`` is an
arithmetic (flooring) shift for signed values and a logical shift for
unsigned ones. Angles are binary angle units of 16 bits, in which 65,536
units are one full turn and sums wrap modulo 2^16.

=========================  ======  =========================================
Quantity                   Width   Format
=========================  ======  =========================================
Cell real part             16      signed
Cell imaginary part        16      signed
Cell power                 16      unsigned
Pixel x, y                 12      unsigned, display pixels
Apex x, y (APEX_X/Y)       13      signed, display pixels
Angle start (ANGLE_START)  16      binary angle of frame beam 0
Beam scale (BEAM_SCALE)    16      unsigned, 2^20 / angle units per beam
Range scale (RANGE_SCALE)  16      unsigned, 2^14 / (K * pixels per cell)
Power threshold            16      unsigned
Result velocity            10      signed, binary angle, 1/1024 turn
Result variance            8       unsigned
Result power               16      unsigned
=========================  ======  =========================================

Patches and the line store
--------------------------

A patch is one descriptor beat followed by its data beats on the 96-bit
patch stream. The descriptor gives the beam count B (2 to 16), the range
cell count R (2 to 64, even), and the frame indices of the first beam and
the first range cell. Data beat k = b * R/2 + j carries range cells 2j and
2j + 1 of beam b, so the beams follow each other and a patch has B * R / 2
data beats (512 at most).

The line store holds two buffers of four banks. Bank (p, q) of a buffer
holds the cells whose beam parity is p and whose range parity is q, at
address {b[3:1], r[5:1]}. The four neighbours (b, r), (b, r+1), (b+1, r)
and (b+1, r+1) of any pixel therefore lie in four different banks of one
buffer. Macro m = 4 * buffer + 2 * p + q holds bank (p, q) of its buffer.
Each word holds one cell in the stream's layout (real part in bits 15:0,
imaginary part in 31:16, power in 47:32), which the SRAM test port writes
and reads.

Data beat k writes cell 2j to bank (b[0], 0) and cell 2j + 1 to bank
(b[0], 1) of the buffer being filled, both at address {b[3:1], j[4:0]}.

Function of one pixel
---------------------

The steps below give every result exactly. The reference model in
``model/csc_model.py`` implements them and is the reference for every
test.

Offset and fold
~~~~~~~~~~~~~~~

::

    dx = x - APEX_X                  14 bits signed
    dy = y - APEX_Y                  14 bits signed
    if dy < 0:  X0 = -dy, Y0 = -dx, Z0 = 0x8000 - ANGLE_START
    else:       X0 =  dy, Y0 =  dx, Z0 =      - ANGLE_START
    X0 = X0 * 64,  Y0 = Y0 * 64      22 bits signed

The angle is measured from the +y axis (down the display) toward +x, so a
pixel straight below the apex has angle 0. The fold by a half turn brings
every vector into the right half-plane, where the micro-rotations converge.
Subtracting ANGLE_START here makes the CORDIC deliver the angle relative to
frame beam 0 directly. The six guard bits keep the flooring shifts of the
iterations below 0.1 pixel of range error.

CORDIC
~~~~~~

Both CORDICs use the same vectoring iteration, for i = 0 to N - 1::

    if Y >= 0:  X' = X + (Y >> i),  Y' = Y - (X >> i),  Z' = Z + A[i]
    else:       X' = X - (Y >> i),  Y' = Y + (X >> i),  Z' = Z - A[i]

The angle table A holds round(atan(2^-i) * 65536 / (2 pi)):

=====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7
A[i]   8192   4836   2555   1297   651    326    163    81
i      8      9      10     11     12     13     14
A[i]   41     20     10     5      3      1      1
=====  =====  =====  =====  =====  =====  =====  =====

X never decreases, so X_N is not negative. X_N is the vector's magnitude
times K and the guard scale (64 for the coordinates, 16 for velocity),
where K = 1.6467602 is the CORDIC gain, and Z_N is its angle plus Z0. Both
CORDICs work on 22-bit values, and neither overflows for any input. The apex
pixel itself (dx = dy = 0) is no special case: X_N is 0 and Z_N is the sum
of the table less ANGLE_START, about 99.9 degrees past frame beam 0.

Scaling and patch indices
~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel's buffer gives the descriptor (B, R, first beam FB, first cell
FC) and whether its patch is valid::

    RP = ((X_N * RANGE_SCALE) >> 12) - FC * 256    range in 1/256 cell
    BP = ((Z_N * BEAM_SCALE)  >> 12) - FB * 256    beam in 1/256 beam

Z_N is read as signed. RANGE_SCALE is 2^14 / (K * pixels per range cell),
rounded, so the CORDIC gain and the guard bits are folded into it. RP and BP
are formed at full width (26 and 21 bits signed), so no pixel far outside
wraps into the patch. The pixel is inside when its patch is valid and::

    0 <= RP <= (R - 1) * 256   and   0 <= BP <= (B - 1) * 256

The last beam and the last range cell of the patch are inside, with a
fraction of zero. For an inside pixel, r = RP[13:8], fr = RP[7:0],
b = BP[11:8] and fb = BP[7:0].

Neighbours
~~~~~~~~~~

The four neighbours are c[j][k] = cell(b + j, r + k) for j, k in {0, 1}.
Where b = B - 1, the neighbours c[1][k] lie one beam past the patch, and
where r = R - 1, the neighbours c[j][1] lie one cell past it. Those
neighbours have weight zero and their data are forced to zero, so that no
unwritten word reaches the interpolator.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

Each of the three channels (real, imaginary, power) is interpolated along
range, then along the beam. Power is taken as a positive 17-bit signed
value::

    v[j] = (c[j][0] * 256 + (c[j][1] - c[j][0]) * fr + 128) >> 8
    w    = (v[0]    * 256 + (v[1]    - v[0])    * fb + 128) >> 8

This equals c0 * (256 - f) + c1 * f rounded half up, and the result lies
within the range of its inputs, so it keeps the 16-bit format. The
interpolated values are WR, WI and WP.

Threshold and velocity
~~~~~~~~~~~~~~~~~~~~~~

The pixel is above threshold when WP > THRESHOLD, unsigned. A pixel whose
power is at or below the threshold skips the velocity unit, so zero power
never reaches the reciprocal.

The velocity CORDIC takes the interpolated lag-one term::

    if WR < 0:  X0 = -WR, Y0 = -WI, Z0 = 0x8000
    else:       X0 =  WR, Y0 =  WI, Z0 = 0
    X0 = X0 * 16,  Y0 = Y0 * 16      22 bits signed

    velocity = ((Z_N + 32) mod 65536) >> 6     10 bits, read as signed

Velocity is the angle of the lag-one term in 1/1024 turn, to the accuracy
given under Reciprocal and variance, so it wraps from +511 to -512 at the
aliasing limit. The zero vector (WR = WI = 0) is forced to velocity 0,
where the iteration would give the sum of the table.

Reciprocal and variance
~~~~~~~~~~~~~~~~~~~~~~~

The power is normalized, and its reciprocal is formed alongside the velocity
CORDIC by S restoring division steps, two a cycle::

    lz = leading zeros of WP (16 bits)         0 to 15
    M  = WP << lz                              2^15 <= M < 2^16
    U  = floor(D / M)                          S bits

The dividend D = round(2^(S+15) / K_N) folds the CORDIC gain into the
reciprocal. K_N is the product of sqrt(1 + 2^-2i) over i = 0 to N - 1.

====  ====  ==============
N     S     D
====  ====  ==============
11    12    81,504,122
12    12    81,504,112
13    14    326,016,440
14    14    326,016,438
15    16    1,304,065,749
====  ====  ==============

The division starts from the remainder D >> S, which is below M, and takes
one bit of D into the remainder at each step, from bit S - 1 down to bit 0.
Then, with X_N of the velocity CORDIC::

    RHO      = (X_N * U) >> (S + 11 - lz)      |R1| / P in 1/256
    variance = 0 if RHO >= 256, else min(255, 256 - RHO)

Variance saturates at 255 for a magnitude of zero and at 0 where the
magnitude reaches the power.

Against the exact angle and ``256 * (1 - |R1| / P)``, the accuracy check
(``make model-accuracy``, 60,000 random cases) measures velocity within 0.57
step for ``|R1|`` of 2,048 or more and variance within 1.04 for P of 1,024
or more. Smaller terms are coarser: its worst cases are 13 steps of
velocity and 42 of variance, as at R1 = (-1, 0) and at R1 = (1, 1), P = 2.

Result
~~~~~~

==========================  ===========  ==========  ==========
Pixel                       Velocity     Variance    Power
==========================  ===========  ==========  ==========
Outside the patch           0            0           0
At or below threshold       0            0           WP
Above threshold             velocity     variance    WP
==========================  ===========  ==========  ==========

A pixel of a patch that was marked invalid is outside. The result of one
pixel never depends on the pixel before it.

Pipeline
--------

The block accepts one request a cycle and returns results in order, one for
each accepted request. Each stage is one register.

======  =================================  =================================
Stage   Registers                          Work
======  =================================  =================================
1       request                            req_x, req_y, buffer tag
2       offset                             offset, fold, Z0
3-9     coordinate CORDIC (C = 7)          two iterations a cycle
10      scaling                            both products
11      patch index                        descriptor by tag, inside test,
                                           index and fraction
12      bank address                       wrapper input registers
13      SRAM access                        macro read
14      SRAM capture                       capture at the macro pins
15      select                             buffer select, parity rotation,
                                           zero forcing
16-17   range interpolation                products, then sums
18-19   beam interpolation                 products, then sums, threshold,
                                           fold, normalization
20-26   velocity CORDIC (C = 7)            two iterations and two
                                           reciprocal steps a cycle
27      variance                           product, shift, saturation
28      result                             result register, zeros forced
======  =================================  =================================

The latency is L = 14 + 2 C cycles: 28 for N = 13 (26 for N = 11, 30 for
N = 15). A request accepted at clock edge n (req_valid and req_ready high
before it) has its result on the result port with res_valid high from edge
n + L - 1 to edge n + L, so the compositor samples it at edge n + L. The
latency does not change with traffic, stalls, thresholds or inside flags.

The valid bit, the buffer tag, the last-of-tile flag, the inside flag and
the above-threshold flag travel in every stage without clock gating. All
other stage registers sit behind a clock gate enabled by the previous
stage's valid bit and by the flags that say the stage is still needed:
stages 12 to 19 only for inside pixels, and stages 20 to 27 only for pixels
above threshold. The power that a pixel at or below the threshold still
returns travels through stages 20 to 27 on a line of its own, gated by the
inside flag. Every multiplier and every CORDIC stage has AND gates on its
operands, driven by the same enable. The result register is reset, and
loads in every cycle that brings a valid pixel and in the cycle after, so
its fields are zero whenever res_valid is low. The result stage forces the
zeros of the result table from the ungated flags.

The reciprocal is exact to its S bits, and the clipping of RHO is the only
saturation in the datapath.

Tiles and buffers
-----------------

A tile is exactly 1,024 accepted requests. Each buffer is empty, filling,
full or reading, and keeps its own descriptor. The patch writer takes a
descriptor only when the buffer it will fill next is empty. The two buffers
are filled and read alternately, starting with buffer 0 after reset. Each
request carries the tag of the buffer that its tile reads, so the first
pixel of a tile can follow the last pixel of the previous tile in the next
cycle. req_ready is high only while the buffer that the next request will
read is full or reading.

A buffer is released to the writer when the last pixel of its tile reaches
the SRAM capture stage (stage 14), whether or not that pixel read the
macros. The writer's first write to the released buffer reaches the macros
no earlier than four cycles later.

Full load is back-to-back tiles, each 1,024 cycles, while the next patch is
written in at most 512 beats alongside, so the block sustains one pixel a
cycle.

Framing errors
~~~~~~~~~~~~~~

The writer checks the descriptor when it takes it. A beam count outside 2 to
16, or a range count that is odd or outside 2 to 64, is a framing error: the
writer writes nothing and drops beats up to patch_last. A patch whose data
beats, up to and including the one with patch_last, are fewer or more than
B * R / 2 is a framing error too: beats beyond B * R / 2 are dropped and not
written. In every case the patch ends at patch_last, one framing error is
counted, and the buffer is handed to the reader marked invalid, so its tile
returns zeros and the tile count stays aligned. patch_last on the
descriptor beat ends a patch with no data beats, which is a framing error
even for a legal descriptor.

Software reads the framing errors in ERROR_COUNT to judge the link. That
total saturates at 0xFFFF and never wraps, while PATCH_COUNT and TILE_COUNT
wrap at 65,536 (STERNA-CSC interface, Event counts).

Clocks and modes
----------------

===========  ======================  ===========================================
Clock        Period                  Use
===========  ======================  ===========================================
``clk``      7.5 ns (func, 133 MHz   core, SRAM macros, patch, request, result
             grade), 6.666 ns        and SRAM test ports
             (func, 150 MHz grade),
             40 ns (shift)
``pclk``     20 ns (func), 40 ns     APB registers
             (shift)
===========  ======================  ===========================================

In function the clocks are asynchronous. Setup uncertainty is 225 ps and
hold uncertainty 50 ps on ``clk``. In mode ``func``, scan_en and scan_mode
are 0. In mode ``shift``, scan_mode is 1 and scan_en is left free, so that
both the shift paths and the capture paths are timed at 40 ns. The tester
drives both clock ports from one scan clock, so in ``shift`` the two clocks
are timed as one, with setup and hold checked on every path between them.

In function the only crossings are the apply handshake, the shadow registers (held
static while the core copies them), the configured bit, the core's event
counts (Gray coded), and the two reset releases. Each crossing uses a
two-flop synchronizer behind the wrapper ``csc_sync``.

Resets
------

``rst_n`` resets the whole color path. It is asserted asynchronously and
released through a two-flop synchronizer on ``clk``. It clears the pipeline,
both buffers (empty), the writer (waiting for a descriptor), the active
geometry and the configured bit. The DMA and the compositor must restart
their current patch and tile with it: after it, the first beat is a
descriptor and the next request is the first of a tile.

``presetn`` resets the APB side. It is asserted asynchronously and released
through a two-flop synchronizer on ``pclk``. It clears the control and
status registers and the event totals. It does not clear the shadow
registers, which software writes after power-up.

Each reset must be held low for at least 80 ns (four ``pclk`` periods) with
both clocks running. This covers the synchronizers on both sides and the
reload of the event references described in the interface description.
Either reset may come alone, at any time, or together with the other, in
either order of release.

In scan_mode both reset synchronizers are bypassed, so that the reset ports
control the flops directly.

SRAM macros
-----------

The macro's clock to output is 5.32 ns at the slow corner, so its read data
go into capture registers at the macro's pins with no logic between. That
leaves about 1.3 ns of setup slack after uncertainty and 5% derate at
7.5 ns, and about 0.55 ns at 6.666 ns in the 150 MHz grade. Buffer
select follows in the channel and parity rotation in the centre column,
in the select stage. The macro needs up to 1.1 ns of hold on its data inputs
and up to 1.4 ns on its address at the slow corner, which the flow meets
with delay cells on the macro inputs. A_CLK slew must stay within 0.2 ns.
The bit masks are tied high, because the writer always writes whole cells,
A_DLY is tied high, and the macros' own BIST pins are tied inactive.

In scan_mode the macros are disabled. Scan capture cannot observe the
macro inputs (the wrapper input registers' outputs and the logic between
them and the macro), and the capture registers load unknown data from the
disabled macros. A tester must mask the capture registers after a capture
cycle. No scan bypass is built, because the read path has no logic between
the macro and its capture register to spare for a multiplexer.

Clock gating and operand isolation
----------------------------------

Clock gates are sg13g2_slgcp_1 cells behind the wrapper ``csc_clock_gate``.
Their test enable is scan_en, so every gate is open during shift. At least
90% of the flops are behind clock gates. Only the valid bits and flags, the
buffer state, the synchronizers, the reset logic and the handshake flops run
ungated.

Low-power revision
------------------

The low-power revision is a drop-in for the compact derivative: the same
outline, pins, edges, port budgets, function and latency at 7.5 ns. It
differs in the SRAM wrapper alone, which serves a fetch read that repeats
the macro's last address from the capture register instead of the macro.
The releases built from the mainline keep their own wrapper unchanged.

Read reuse
~~~~~~~~~~

At each macro, a fetch read is skipped when the macro's last access read
alone (a fetch read, or a test read without a write) at the same address,
with scan_mode low, and no core reset has come since. The macro is then not
enabled and its capture register is not loaded, so the select stage takes
the data of that access, which the macro still holds. Every other fetch
read enables the macro as before. A skipped read is no access, so a run of
reads at one address costs one.

Each wrapper keeps the mark in a flop with an asynchronous reset and the
address of its last access in the address register, both behind the clock
gate of its control registers and loaded only at an access. The comparison
of the fetch address with that register decides the macro enable of the
same cycle, so the pipeline and its latency do not change. The macros are
off in scan mode, so an access taken there clears the mark. A shift loads
the mark and the capture registers like every other flop, so after scan
test the core must be reset before functional use, as for the rest of the
pipeline.

Power plan
~~~~~~~~~~

The plan was written from the compact derivative of release 1.6 as measured
in run 40. At full load the sign-off gives 46.39 mW: 13.16 mW in the
macros, 16.64 mW in the flops, 7.70 mW in the clock trees and gates and
8.88 mW in the logic. The power check gives 28.28 mW of standard cells at
full load, 12.16 mW (43.0 %) at 35 % request duty and 2.81 mW (9.9 %) idle.
72.6 to 73.6 % of the fetch reads of each macro repeat the address of its
last access, and 53 % of the select stage's loads repeat the last pixel's
four cells.

The macro figures rest on the kit's typical-corner macro model, and are
estimates. The sign-off takes the duties of A_MEN, A_WEN and A_REN as
independent, which gives 9.41 mW of reads. Counted access by access at the
model's energies, the macros would draw about 24.9 mW, and read reuse
would save about 13.5 mW of it rather than the 10.7 mW below.

+-----------------------------+----------+------------+------------------------+-----------+
| Saving                      | Sign-off | Standard   | Cost                   | In this   |
|                             | estimate | cells (own |                        | revision  |
|                             |          | check)     |                        |           |
+=============================+==========+============+========================+===========+
| Read reuse in the SRAM      | -11.5 mW | -0.8 mW    | 8 comparators and 8    | yes (RTL) |
| wrapper (macros -10.7,      |          |            | flops; about 0.85 ns   |           |
| capture flops -0.7, their   |          |            | on the macro enable    |           |
| clock leaves -0.1)          |          |            | path, which has 2.2 ns |           |
+-----------------------------+----------+------------+------------------------+-----------+
| Select stage held where its | -0.6 mW  | -0.4 mW    | a flag through stages  | no        |
| four cells repeat           |          |            | 13 and 14, RTL         |           |
+-----------------------------+----------+------------+------------------------+-----------+
| Finer clock enables in the  | -0.2 mW  | -0.1 mW    | RTL                    | no        |
| patch writer                |          |            |                        |           |
+-----------------------------+----------+------------+------------------------+-----------+
| Smaller buffers at the      | -0.8 mW  | -0.8 mW    | clock skew and slew,   | no        |
| clock tree's leaves         |          |            | hold repair            |           |
+-----------------------------+----------+------------+------------------------+-----------+
| Glitch power behind the     | 0        | 0          | neither power figure   | no        |
| operand isolation           |          |            | counts glitches        |           |
+-----------------------------+----------+------------+------------------------+-----------+
| Downsizing on paths with    | -0.4 mW  | -0.4 mW    | setup slack toward     | no        |
| slack                       |          |            | the ECO margins        |           |
+-----------------------------+----------+------------+------------------------+-----------+

The figures for the savings not taken are rough, from the group split
alone. Read reuse alone brings the estimate to about 34.9 mW, 6.8 mW under
the goal of 41.75 mW, so the revision takes it alone and leaves the timing
and cell sizes of the compact derivative as they are.

Both power ratios are taken over the new full load, which read reuse lowers
more than it lowers the partial load, since it saves in proportion to the
reads and the partial load has about half of them. The partial load keeps
the whole tree ahead of the gates (2.13 mW), and the eight marks and the
address registers add to the idle load. The plan therefore expects about
11 % idle (bar 15 %) and about 44 % at 35 % request duty (bar 45 %), which
leaves the partial ratio the closest target. A saving that takes power out
of the tree ahead of the gates lowers both ratios, and one that takes it
out of the gated trees raises them.

SECDED derivative
-----------------

The SECDED derivative (``make GRADE=ecc``) is the 133 MHz grade with a line
store that corrects a single-bit error and detects a double-bit error in
every cell that a pixel reads. A bit-cell fault that appears in the field,
after manufacturing test, is then corrected or reported, and never reaches
the display unseen. Its function, ports, clocks, modes, constraints and
latency (28 cycles at 13 iterations) are the 133 MHz grade's. It holds the
line store in eight RM_IHPSG13_1P_256x64_c2_bm_bist macros in the same
banking, adds the registers at 0x080 to 0x094 (STERNA-CSC interface, Error
correction), and gives the SRAM test port two planes. Its outline follows
the rule of Floorplan on its own netlist.

Word and code
~~~~~~~~~~~~~

=======  ===========================================================
Bits     Content
=======  ===========================================================
47:0     the cell (real, imaginary, power), as in the mainline
54:48    check bits c0 to c6 of the (55,48) code over bits 47:0
63:55    0 on every functional write, never read in function
=======  ===========================================================

The code is an odd-weight-column (Hsiao) code. Check bit ck, word bit
48 + k, is the exclusive OR of the data bits in row k below. The columns of
the data bits are the 35 columns of weight 3 and 13 of weight 5, and the
column of check bit ck has weight 1, so every column is odd and no two are
equal.

=====  ==============================================================
Row    Data bits
=====  ==============================================================
0      0-14, 36-40, 43-47
1      0-4, 15-24, 37-42, 44-46
2      0, 5-8, 15-18, 25-30, 35, 38-41, 43, 45-47
3      1, 5, 9-11, 15, 19-21, 25-27, 31-33, 35, 36, 39-42, 44, 46, 47
4      2, 6, 9, 12, 13, 16, 19, 22, 23, 25, 28, 29, 31, 32, 34-37, 40-43,
       45, 47
5      3, 7, 10, 12, 14, 17, 20, 22, 24, 26, 28, 30, 31, 33-38, 41-44, 46,
       47
6      4, 8, 11, 13, 14, 18, 21, 23, 24, 27, 29, 30, 32-39, 42-45
=====  ==============================================================

The syndrome S of a word read is 7 bits, with Sk the exclusive OR of ck and
the data bits of row k, so S is 0 for a word as written. The column of word
bit i is the 7-bit value whose bit k is 1 where bit i takes part in Sk.

Decoding
~~~~~~~~

The select stage decodes each bank's word after the buffer select, in the
same cycle as the parity rotation, so no register is added and the latency
does not change.

===============================================  ==================  ==============
Syndrome                                         Data used           Outcome
===============================================  ==================  ==============
0                                                bits 47:0 as read   clean
equal to the column of bit i (odd weight)        bits 47:0 with bit  corrected
                                                 i inverted (none
                                                 for i of 48 to 54)
nonzero and even, or odd and equal to no column  none                uncorrectable
===============================================  ==================  ==============

Nine odd syndromes are no column: the eight unused columns of weight 5 and
the one of weight 7. A word with three or more bits in error may be
decoded as corrected with a wrong bit inverted, as with every SECDED code.

Only the neighbours that the pixel weighs are checked: those of an inside
pixel that lie inside its patch. A neighbour one past the patch is forced to
zero as in the mainline, whatever its word holds, and its word may never
have been written. A pixel outside the patch reads nothing and is not
checked. The pixel's outcome is:

- uncorrectable, when any checked neighbour is uncorrectable. The pixel
  returns the zeros of a pixel outside the patch (velocity, variance and
  power 0), with the same latency;
- corrected, when no checked neighbour is uncorrectable and at least one is
  corrected. The result is that of the words as written;
- clean otherwise.

Each pixel adds at most one to ECC_CORRECTED or to ECC_UNCORRECTED, so
each total rises by at most one per ``clk`` cycle. SRAM test reads are
never decoded or counted.

Error injection
~~~~~~~~~~~~~~~

ECC_INJECT holds two bit positions, POS0 and POS1, and ARM. The patch
writer takes ARM and the positions when it takes a descriptor, and keeps
them for that patch, so a patch is written wholly armed or wholly unarmed.
In an armed patch every word written (both cells of each data beat) has the
bits at POS0 and POS1 inverted after encoding. Equal positions invert one
bit, and a position of 55 to 63 inverts none. So a patch armed with one
position reads back as corrected in every inside pixel, and one armed with
two different positions below 55 as uncorrectable in every inside pixel.

ARM crosses to ``clk`` through a two-flop synchronizer without reset. The
positions are quasi-static. They can change only while ARM is 0 (a write
that would change them while ARM is 1 gets apb_slverr), and a change comes
two ``pclk`` periods (40 ns) or more after ARM fell, whatever the APB
master does (``make ecc-crossing-proof``). The synchronized ARM falls
within three ``clk`` periods plus the 7.5 ns bound on the crossing, so the
writer, which uses the positions only with the synchronized ARM at 1,
never takes them while they change. The one exception is ``presetn``,
which clears ARM and the positions at once: a descriptor taken within three
``clk`` cycles after it is asserted may take the old ARM with positions
partly cleared. A descriptor taken at the fourth ``clk`` edge or later after the
``pclk`` edge at which the write's apb_ready rises takes the written ARM,
and one taken earlier may take either value.

Test planes
~~~~~~~~~~~

ECC_CTRL.PLANE selects which 48 of the 64 bits the SRAM test port reaches.
It crosses to ``clk`` through a two-flop synchronizer and is used only
while mbist_en is high, so software writes it while mbist_en is low.

=====  ============================================  ===============================
Plane  Test write                                    Test read (mbist_dout)
=====  ============================================  ===============================
0      bits 47:0 from mbist_din, 54:48 its check     bits 47:0 as read
       bits, 63:55 zero, every bit mask set
1      bits 63:16 from mbist_din, no check bits;     bits 63:16 as read
       bits 15:0 kept by their bit masks
=====  ============================================  ===============================

A third encoder serves the test port, after its port register, so a plane 0
write stores check bits of mbist_din. The test read latency stays five
cycles in both planes. A memory test that writes a 48-bit background and
compares all 48 bits passes a good part in both planes, and the two planes
reach every bit cell.

Capture and totals
~~~~~~~~~~~~~~~~~~

The capture registers at the macro pins take all 64 bits. Bits 63:55 load
only on test reads. The core counts corrected and uncorrectable pixels in
8-bit Gray counters, which cross to ``pclk`` with the event counts of the
mainline and under the same rules, and the APB side keeps 16-bit totals
that saturate at 0xFFFF. The core also captures the macro, address and
syndrome of the first uncorrectable neighbour, and passes it to ECC_FIRST
through a four-phase handshake with the APB side (interface, Error
correction). The encoders stand in the patch writer after its beat
register and in the SRAM test access after its port register, ahead of the
shared write bus. The decoders stand in the select stage, behind its clock
gate.

Model and margins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/csc_ecc_model.py`` extends the reference model with the code, the
injection, the pixel outcome, the totals and ECC_FIRST, and
``make ecc-code-check`` holds its matrix, the table above and the RTL
package equal. The 256x64 macro's clock to output is 5.04 to 5.46 ns over
its slow-corner tables. On the layout of the frozen RTL (run 46) the read
paths keep +1.40 to +1.54 ns of setup slack at the slow corner, and the
select stage with its decoders +0.48 ns at placement, while the worst path
of the layout is ``mbist_en`` to ``req_ready`` across the die.

Resets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the core's Gray counters, its first-error capture and the
writer's copy of ARM and the positions. It does not touch ECC_CTRL or
ECC_INJECT, which are APB registers, nor the synchronizers of ARM and
PLANE, which have no reset. The first patch after ``rst_n`` alone is
therefore written armed when ARM is set, as every later one.

``presetn`` clears ECC_CTRL, ECC_INJECT, the totals, ECC_STATUS and
ECC_FIRST, and restarts the first-error handshake. A patch that the writer
is writing keeps the ARM that it took at its descriptor. The minimum
length of each reset stays 80 ns.

Floorplan
---------

The outline is a rectangle, long edge north, with an aspect of 1.5 to 1, at
53% starting utilization (synthesized standard-cell area with scan flops,
plus the macros, over the core). The macros stand in two columns of four
against the west and east core edges, from the south edge up. The west
column holds beam parity 0 and the east column beam parity 1. In each
column the two buffers' macros of one bank face each other in MX (below) and
R0 (above) across a shared horizontal channel of at least 80 um, pins
inward, with the range-parity-0 pair lowest. A channel is reached only
through its end at the centre column, because the macros block Metal1 to
Metal4. Macros are never rotated, because their Metal4 supply pins must be
crossed by Metal5 straps.

The centre column holds the select stage, the bilinear interpolator and, at
its south end, the SRAM test access. The north band holds, from west to
east, the APB registers, the patch writer, the request register and
coordinate unit, and the velocity unit with the result registers. The hop
of about 0.9 mm from beam interpolation to the velocity CORDIC is stage
19, whose register is placed in the north band.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps that
also cross the macros' Metal4 supply pins, and TopMetal1 straps, which are
the block's supply pins. TopMetal2 belongs to the chip and carries no shape
of the block. Static IR drop must stay within 3% on each rail.

Scan
----

Scan is full scan with eight chains, stitched by placement. Chain 0 is on
``pclk`` and chains 1 to 7 on ``clk``, and no chain crosses clocks or ends
on a synchronizer's first stage. scan_in[i] and scan_out[i] are chain i.
The SRAM test port is registered at the south edge, so that the paths from
its pins end beside it.

Sizes and margins
-----------------

The main sizes follow from the kit's views at the slow corner, and the
figures below were read from the frozen RTL's synthesis and layout.

SRAM read path
   The macro's clock to output is 5.26 to 5.55 ns over its slew and load
   tables, 5.59 ns at its pin load with the 5% derate. A capture register
   needs 0.33 ns of setup, and the clock has 0.225 ns of uncertainty, which
   leaves about 1.35 ns of the 7.5 ns period for clock skew between the macro
   and its capture register and for the wire, and about 0.5 ns of the
   6.666 ns period of the 150 MHz grade. No logic can stand between the
   macro and the capture register.

CORDIC stage
   Two iterations at 22 bits, with the operand gates and the angle step,
   take 3.1 ns when synthesis maps them for speed. Mapped for area at
   7.5 ns, the placed stages arrive at about 6.3 ns, including about 0.6 ns
   for the valid bit's fan-out to the operand gates. Three iterations a
   cycle would not fit when mapped for area.

Channels
   Each channel is 81.56 um high. Only Metal3 and Metal5 run along it, with
   194 tracks each at 0.42 um, so its mouth at the centre column has 388
   tracks. The plan counted 130 nets through a mouth (34%). Global route
   counts 210 to 273, because synthesis merges the buffer select of each
   bank into the parity rotation, so both read buses of a bank leave the
   channel.

Core
   The frozen RTL synthesizes to 486,295 um2 of standard cells with every
   flop counted as its scan twin, and the macros take 566,799 um2. At 53%
   starting utilization and an aspect of 1.5 the core is 1,726.56 by
   1,149.12 um (304 rows of 3,597 sites, 53.08%). The die adds 10.08 um at
   the sides and 11.34 um at the top and bottom for the pins, 1,746.72 by
   1,171.80 um.
