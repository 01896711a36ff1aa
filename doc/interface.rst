STERNA-CSC interface
====================

This is what you see at the ports and registers of ``sterna_csc``. The
function of each pixel and the pipeline are given in the specification. All
ports other than the clocks and resets are synchronous to the clock named in
the table, sampled and driven on its rising edge.

Ports
-----

=====================  ====  =====  ======  =====================================
Port                   Dir   Width  Clock   Meaning
=====================  ====  =====  ======  =====================================
``clk``                in    1              core clock
``rst_n``              in    1              core reset, active low, asynchronous
``patch_valid``        in    1      clk     a beat is offered
``patch_ready``        out   1      clk     the beat is taken
``patch_last``         in    1      clk     last data beat of the patch
``patch_data``         in    96     clk     descriptor or two cells
``req_valid``          in    1      clk     a pixel is requested
``req_ready``          out   1      clk     the request is taken
``req_x``              in    12     clk     pixel column
``req_y``              in    12     clk     pixel row
``res_valid``          out   1      clk     a result is on the result port
``res_velocity``       out   10     clk     velocity, signed
``res_variance``       out   8      clk     variance
``res_power``          out   16     clk     power
``pclk``               in    1              APB clock
``presetn``            in    1              APB reset, active low, asynchronous
``apb_sel``            in    1      pclk    PSEL
``apb_enable``         in    1      pclk    PENABLE
``apb_write``          in    1      pclk    PWRITE
``apb_addr``           in    12     pclk    PADDR, byte address
``apb_wdata``          in    32     pclk    PWDATA
``apb_rdata``          out   32     pclk    PRDATA
``apb_ready``          out   1      pclk    PREADY
``apb_slverr``         out   1      pclk    PSLVERR
``scan_en``            in    1              scan shift enable
``scan_mode``          in    1              scan test mode
``scan_in``            in    8              scan chain inputs, chain i on bit i
``scan_out``           out   8              scan chain outputs
``mbist_en``           in    1      clk     SRAM test access enable
``mbist_sel``          in    3      clk     macro selected for test
``mbist_men``          in    1      clk     macro enable
``mbist_wen``          in    1      clk     write enable
``mbist_ren``          in    1      clk     read enable
``mbist_addr``         in    8      clk     word address
``mbist_din``          in    48     clk     write data
``mbist_dout``         out   48     clk     read data
=====================  ====  =====  ======  =====================================

Chain 0 of the scan ports is clocked by ``pclk`` and chains 1 to 7 by
``clk``. In functional use, scan_en, scan_mode and mbist_en must be 0.

Port timing
-----------

Each budget is the time that the neighbour outside takes of the clock
period, counted from the mean clock arrival at the block's registers. An
input may change at the clock edge (minimum delay 0).

==============================  ======  ========  ========  =================
Ports                           Clock   Mode      Budget    Note
==============================  ======  ========  ========  =================
patch_*                         clk     both      3.0 ns    DMA adjacent
req_*, res_*                    clk     both      3.4 ns    compositor
apb_*                           pclk    both      10 ns
mbist_*                         clk     both      3.0 ns    test controller
scan_in[0], scan_out[0]         pclk    func      3.0 ns
scan_in[7:1], scan_out[7:1]     clk     func      3.0 ns
scan_in, scan_out, scan_en      both    shift     10 ns     tester
==============================  ======  ========  ========  =================

Every input is driven as by an sg13g2_buf_4, and every output drives 10 fF
(a neighbour's port buffer behind about 35 um of wire). In the shift mode
(25 MHz on both clocks) scan_mode is 1 and the tester changes the resets
only while the clocks are stopped. Paths between ``clk`` and ``pclk``, and
from the reset ports, are bounded to one ``clk`` period.

The block comes in two speed grades with the same ports, budgets, pin order
and outline:

=========  ==========  =====================================================
Grade      ``clk``     Note
=========  ==========  =====================================================
133 MHz    7.5 ns      release 1.3
150 MHz    6.666 ns    the paths from mbist_en to patch_ready and req_ready
                       take two cycles (SRAM test access)
=========  ==========  =====================================================

Patch stream
------------

A beat is taken at a rising edge of ``clk`` where patch_valid and
patch_ready are both high. patch_ready does not depend on patch_valid in the
same cycle. The first beat of a patch is its descriptor:

===========  ===============================================
Bits         Field
===========  ===============================================
4:0          beam count B, 2 to 16
14:8         range cell count R, 2 to 64, even
23:16        frame index of the first beam
41:32        frame index of the first range cell
others       ignored
===========  ===============================================

Each data beat carries two cells, the even range cell in bits 47:0 and the
odd one in bits 95:48. A cell holds the real part in bits 15:0, the
imaginary part in bits 31:16 and the power in bits 47:32. patch_last marks
the last data beat. The order of beats and the framing rules are given in
the specification.

patch_ready is low while the writer waits for its next buffer to be
released, while ``rst_n`` is low or its synchronizer has not released the
core, and while mbist_en is high and for two edges after it falls. After
``rst_n`` rises, the first beat can be taken at the fourth ``clk`` edge, or
at the fifth where the rise falls close to an edge. patch_ready is high for
every data beat of a patch once the descriptor is taken, so a patch of 512
data beats takes 513 cycles when the DMA never pauses.

Pixel requests and results
--------------------------

A request is taken at a rising edge of ``clk`` where req_valid and req_ready
are both high. req_ready does not depend on req_valid in the same cycle.
Every 1,024 requests form one tile, which reads the next full buffer. The
compositor must present the pixels of the tile that the patch covers; the
block does not check them.

req_ready is low while the core is in reset or not yet configured since its
last reset, while mbist_en is high, while an apply is held at a tile
boundary, and while the buffer that the next request will read is not full.

Each accepted request gives one result, in order, exactly 28 cycles later
(the latency is defined in the specification). The result port has no
ready signal. res_valid is high for one cycle per result, and the result
fields are 0 whenever res_valid is low.

APB
---

The APB port follows the AMBA APB protocol with PREADY and PSLVERR. A
transfer takes three ``pclk`` cycles: the setup cycle (apb_sel high,
apb_enable low), a first access cycle with apb_ready low, and a second
access cycle with apb_ready high. The register is written, or its read
value taken, at the edge that ends the first access cycle. apb_rdata and
apb_slverr are valid while apb_ready is high and 0 otherwise.
apb_addr[1:0] is ignored.

apb_ready stays low while ``presetn`` is low or its synchronizer has not
released the APB side. A transfer that is open then completes after the
release, so the master must hold it.

Registers
---------

=======  ===============  =======  =============================================
Offset   Name             Access   Fields
=======  ===============  =======  =============================================
0x000    CTRL             W        bit 0 APPLY: writing 1 starts an apply
0x004    STATUS           R, W1C   bit 0 APPLY_PENDING (R), bit 1 CONFIGURED
                                   (R), bit 2 CORE_RESET (W1C)
0x008    APEX_X           RW       12:0 apex column, signed, shadow
0x00C    APEX_Y           RW       12:0 apex row, signed, shadow
0x010    ANGLE_START      RW       15:0 angle of frame beam 0, shadow
0x014    BEAM_SCALE       RW       15:0 shadow
0x018    RANGE_SCALE      RW       15:0 shadow
0x01C    THRESHOLD        RW       15:0 power threshold, shadow
0x020    PATCH_COUNT      R        15:0 patches ended
0x024    TILE_COUNT       R        15:0 tiles ended
0x028    ERROR_COUNT      R        15:0 framing errors, saturating
=======  ===============  =======  =============================================

Unused bits read 0. A read of CTRL returns 0, and a write of CTRL with
APPLY = 0 does nothing. A write to STATUS clears CORE_RESET where bit 2 is
1 and ignores the other bits. A write to a read-only register, or any
access to another offset, completes with apb_slverr high and changes
nothing. apb_rdata is 0 for writes and for transfers with apb_slverr.

The six shadow registers hold the geometry and the threshold that software
writes. They have no reset: a reset never changes them, so software writes
them once after power-up. The core uses its own active copies, which an
apply loads.

STATUS.CONFIGURED is the core's configured bit, synchronized to ``pclk``.
STATUS.CORE_RESET is set while the APB side sees the core in reset, and
stays set until software writes 1 to it after the core has left reset. A
write of 1 clears it when taken five ``pclk`` periods or more after
``rst_n`` rises; an earlier one may leave it set.

Apply
~~~~~

Writing CTRL.APPLY = 1 while no apply is pending sets APPLY_PENDING and
raises a request to the core. The core copies the six shadow registers into
its active registers at the first tile boundary at which its pipeline is
empty and the synchronized request is still high, sets its configured bit
and acknowledges. From the next tile boundary until the copy, the core holds
req_ready low, so no tile mixes two geometries. If the request falls before
the copy, the core goes back to work with its old geometry. After
``presetn`` falls, the core stops holding req_ready within four ``clk``
edges, or five where the fall comes close to an edge. The APB side drops
the request when it sees the acknowledge, and clears APPLY_PENDING when it
sees the acknowledge low again.

At a busy boundary the core copies at edge n + 29, where edge n took the
tile's last request, and takes requests again from edge n + 30. An apply
that reaches an idle boundary is copied within five ``clk`` edges of the
``pclk`` edge that takes the write. APPLY_PENDING reads 0 from ten ``pclk``
periods after the copy.

While APPLY_PENDING is set, a write to a shadow register, or a write of CTRL
with APPLY = 1, completes with apb_slverr high and changes nothing.

Automatic resend
~~~~~~~~~~~~~~~~

The APB side keeps an internal applied flag. An accepted CTRL.APPLY sets it.
An accepted write to any shadow register, and ``presetn``, clear it. When the
APB side sees the synchronized configured bit fall, it sets STATUS.CORE_RESET
and, if the applied flag is set, starts an apply by itself once no apply is
pending. If the flag is clear, nothing is sent, and the core keeps req_ready
low until software applies. The core therefore never runs with a geometry
that software has not applied.

Event counts
~~~~~~~~~~~~

The core counts ended patches, ended tiles and framing errors in 8-bit Gray
counters, which ``rst_n`` clears. A patch, and its framing error, is counted
when its patch_last beat is taken (also on a descriptor beat), and a tile
when its 1,024th request is taken. Each count reaches ``pclk`` through a
two-flop synchronizer and two more register stages, so that it always
arrives two cycles after the synchronized indication that the core is in
reset. A read whose value is taken seven ``pclk`` periods or more after the
event includes it, unless a reset lost it as below. The APB side adds the
difference between each new count and its reference to the 16-bit total,
modulo 256, and takes the new count as the reference. While the core is in
reset, and for four cycles after its own reset ends, it loads the reference
without counting. ``rst_n`` alone therefore never adds an event, and
``presetn`` clears the totals. An event taken while ``presetn`` is low, or
in the four ``pclk`` periods after it rises, may go uncounted; ``presetn``
loses no later event. An event counted in the last four ``pclk`` periods
(80 ns) before ``rst_n`` is asserted can be lost, because the reset clears
the count before the APB side has taken it. PATCH_COUNT and TILE_COUNT wrap
at 65,536, so software can take the difference of two reads. ERROR_COUNT
saturates: an addition that would pass 0xFFFF leaves it at 0xFFFF, where it
stays until ``presetn``. A link with many framing errors therefore never
reads as a small count.

Each reset alone
----------------

======================  ==================================  ==================================
State                   ``rst_n`` alone                     ``presetn`` alone
======================  ==================================  ==================================
pipeline, results       cleared, no result is returned      unchanged
buffers, writer         emptied, next beat is a descriptor  unchanged
active geometry         cleared, configured bit cleared     unchanged
shadow registers        unchanged                           unchanged
pending apply           core side restarts                  request dropped, APPLY_PENDING
                                                            set until the acknowledge is low
event totals            unchanged                           cleared
STATUS.CORE_RESET       set                                 cleared
======================  ==================================  ==================================

A beat taken at either of the last two ``clk`` edges before ``rst_n`` falls
may not reach its macro. After ``rst_n`` alone, the APB side resends the
shadow registers if software has applied them since the last ``presetn`` and
has not written a shadow register since. After both resets, the core waits
for software's first apply, and CORE_RESET reads 1 if ``rst_n`` rose three
``pclk`` periods or more after ``presetn``, 0 if it rose three or more
before, and either value between.

In scan mode both reset synchronizers are bypassed (see the specification,
Resets), and the tester changes the resets only while the clocks are
stopped. ``rst_n`` then clears the pipeline and both buffers at once, so
that, as in functional use, no result is returned for a request taken
before it. The event totals are not defined after such a reset, because the
APB side sees it for a shorter time than the cleared counts take to reach
it, so ``presetn`` must follow before they are read.

Scan test leaves every register as the tester loaded it, the pipeline's
valid bits included, so ``rst_n`` must be applied with scan_mode low before
functional use. In the low-power revision that includes the mark of each
SRAM wrapper's capture register (see the specification, Read reuse).

Requests that meet
------------------

+-----------------------------------------------+-----------------------------------------------+
| Case                                          | Outcome                                       |
+===============================================+===============================================+
| shadow write or APPLY = 1 while an apply is   | apb_slverr, nothing changes                   |
| pending                                       |                                               |
+-----------------------------------------------+-----------------------------------------------+
| apply while tiles run                         | copy at the next tile boundary with an empty  |
|                                               | pipeline, req_ready low until then            |
+-----------------------------------------------+-----------------------------------------------+
| patch beat or request while mbist_en is high  | not taken (ready low)                         |
| or at the two edges after it falls            |                                               |
+-----------------------------------------------+-----------------------------------------------+
| patch beat or request during ``rst_n`` or     | not taken (ready low)                         |
| before its synchronizer releases              |                                               |
+-----------------------------------------------+-----------------------------------------------+
| APB transfer during ``presetn`` or before its | held until the release, then completed        |
| synchronizer releases                         |                                               |
+-----------------------------------------------+-----------------------------------------------+
| release of a buffer and a new descriptor      | the descriptor is taken no earlier than the   |
|                                               | cycle after the release                       |
+-----------------------------------------------+-----------------------------------------------+
| last data beat and the first request of that  | the request is taken no earlier than the      |
| tile                                          | cycle after the last beat                     |
+-----------------------------------------------+-----------------------------------------------+
| both resets released                          | either order; each side waits for its own     |
|                                               | release, and the core for an apply            |
+-----------------------------------------------+-----------------------------------------------+
| ``rst_n`` during an apply                     | the core copies after its release, if the     |
|                                               | request is still high                         |
+-----------------------------------------------+-----------------------------------------------+
| ``presetn`` during an apply                   | the core may or may not have copied; software |
|                                               | must apply again                              |
+-----------------------------------------------+-----------------------------------------------+
| counter read while the core counts            | old or new total, order free                  |
+-----------------------------------------------+-----------------------------------------------+

SRAM test access
----------------

The chip's memory test controller reaches each macro through the SRAM test
ports. mbist_en may change only while the block is idle, and at the first
edge that samples it high no beat or request may be offered (patch_valid and
req_valid low). Idle means that no beat or request is offered and every
accepted request has its result (28 cycles after the last one taken). A
patch or tile in progress is abandoned, and the DMA and the compositor start
it again after the test. In the 150 MHz grade the ready outputs may show a
rise of mbist_en only one edge later, so a transfer offered at that edge
could be seen as taken by the neighbour and refused by the block. The test
port is registered at the south edge, so each test access takes effect one
cycle after it is sampled. The block refuses patches and requests while
mbist_en is high and at the first two edges that see it low again; the test
port drives the macro that mbist_sel selects (macro m = 4 * buffer + 2 *
beam parity + range parity). In the cycle in which the registered copy of
mbist_en changes, every macro is disabled, so that no access is half
functional and half test. A test access sampled at the first edge that sees
mbist_en high is therefore dropped, and every other access sampled while it
is high is performed, the one at the last edge included. No macro is
accessed by the core at the second edge after mbist_en falls. While mbist_en
is high, both buffers are emptied, the writer waits for a descriptor and the
tile count starts again at the first request. The first patch after the test
fills buffer 0. The geometry, the configured bit and the event counts are
kept. mbist_dout is unknown until the first test read. While mbist_en is
low, the other test inputs are ignored.

Either reset may come while mbist_en is high. ``rst_n`` cuts a test access
in flight, whose word is then unknown, and the port starts again as at a
rise of mbist_en. The other words are kept, and mbist_dout is unknown until
the next read. ``presetn`` leaves the port alone, except that in the SECDED
derivative it returns the plane to 0.

A test access is sampled at a rising edge n: a write when mbist_men and
mbist_wen are high, a read when mbist_men and mbist_ren are high.
mbist_wen and mbist_ren must not both be high in one access. The macro
takes it at edge n + 2. The word read is on mbist_dout from edge n + 4 until
the next read, so the controller samples it at edge n + 5 (a read latency of
five cycles: the port register, the wrapper's input register, the macro,
the capture register and the selected word's output register). Bit masks
are always all ones.

Error correction
----------------

The SECDED derivative has the ports, registers and behaviour above, and
adds the group below. Every other offset that the mainline leaves unmapped
stays unmapped. The code, the decoding and the test planes are given in
the specification (SECDED derivative).

=======  ===============  =======  =============================================
Offset   Name             Access   Fields
=======  ===============  =======  =============================================
0x080    ECC_CTRL         RW       bit 0 PLANE: SRAM test plane (0: bits 47:0,
                                   1: bits 63:16)
0x084    ECC_STATUS       R, W1C   bit 0 CORRECTED, bit 1 UNCORRECTABLE
0x088    ECC_CORRECTED    R        15:0 corrected pixels, saturating
0x08C    ECC_UNCORRECTED  R        15:0 uncorrectable pixels, saturating
0x090    ECC_FIRST        R        6:0 SYNDROME, 15:8 ADDRESS, 18:16 MACRO,
                                   bit 31 VALID
0x094    ECC_INJECT       RW       5:0 POS0, 13:8 POS1, bit 31 ARM
=======  ===============  =======  =============================================

Unused bits read 0. Every field resets to 0 with ``presetn``, and none is a
shadow register: a write takes effect at once. A write to ECC_CORRECTED,
ECC_UNCORRECTED or ECC_FIRST completes with apb_slverr high and changes
nothing. A write to ECC_STATUS clears each bit whose bit is 1 in the
written word.

ECC_CORRECTED counts the pixels with a corrected neighbour and no
uncorrectable one, and ECC_UNCORRECTED those with an uncorrectable
neighbour. They follow the rules of the event counts (Event counts): 8-bit
Gray counters in the core, which ``rst_n`` clears, 16-bit totals on the APB
side, which ``presetn`` clears, and the same loss of events counted in the
last 80 ns before ``rst_n``. Both saturate at 0xFFFF like ERROR_COUNT.
ECC_STATUS.CORRECTED and UNCORRECTABLE are set when the APB side adds at
least one to the total of their kind, even at 0xFFFF, and stay set until
software writes 1 to them or ``presetn``.

ECC_FIRST holds the first uncorrectable neighbour that the core found since
UNCORRECTABLE was last cleared: its macro (m = 4 * buffer + 2 * beam parity
+ range parity), its address in the macro and its syndrome. If several
neighbours of that pixel are uncorrectable, it holds the one in the lowest
macro. The core captures it and raises a full flag, and the APB side copies
it and sets VALID when it sees the synchronized flag while VALID is 0.
ECC_FIRST shows it no later than 8 ``pclk`` periods after the pixel's result
has left the block. Writing 1 to UNCORRECTABLE clears VALID and the fields,
and raises a release request, which the core answers by clearing its flag.
The core captures nothing while it sees the request, and the APB side drops
it once it has held it for four ``pclk`` periods and sees the flag low, so
that a flag still crossing from before the request cannot end it. ``presetn`` clears ECC_FIRST and raises the
same request. An uncorrectable pixel whose select stage comes 8 ``pclk``
periods or more after the write (or after the release of ``presetn``) is
captured if it is the first; one that comes earlier is counted and may not
be captured.

ECC_INJECT.ARM arms the patch writer (specification, Error injection).
While ARM is 1, a write that would change POS0 or POS1 completes with
apb_slverr high and changes nothing. A write with both positions equal to
those held may set or clear ARM. To inject one error, write the same
position into both fields.

ECC_CTRL.PLANE selects the SRAM test plane while mbist_en is high. Change
it only while mbist_en is low.

==================================  ==================================  ==================================
State                               ``rst_n`` alone                     ``presetn`` alone
==================================  ==================================  ==================================
ECC_CTRL, ECC_INJECT                unchanged                           cleared (ARM 0, PLANE 0)
writer's copy of ARM and positions  cleared; the next descriptor takes  unchanged for the patch in
                                    ECC_INJECT again                    progress
ECC totals, ECC_STATUS              unchanged                           cleared
core's first-error capture          cleared                             cleared through the handshake
ECC_FIRST                           unchanged                           cleared
==================================  ==================================  ==================================

+-----------------------------------------------+-----------------------------------------------+
| Case                                          | Outcome                                       |
+===============================================+===============================================+
| write to ECC_INJECT that changes a position   | apb_slverr, nothing changes                   |
| while ARM is 1                                |                                               |
+-----------------------------------------------+-----------------------------------------------+
| ARM written within three ``clk`` edges of a   | the patch takes the old or the new ARM, and   |
| descriptor                                    | is written wholly one way                     |
+-----------------------------------------------+-----------------------------------------------+
| uncorrectable pixel during the release        | counted; captured only if it comes 8 ``pclk`` |
| handshake                                     | periods or more after the write               |
+-----------------------------------------------+-----------------------------------------------+
| ECC total read while the core counts          | old or new total, order free                  |
+-----------------------------------------------+-----------------------------------------------+
| W1C of a sticky bit in the cycle in which its | the bit stays set                             |
| total takes an addition                       |                                               |
+-----------------------------------------------+-----------------------------------------------+
| W1C of UNCORRECTABLE in the cycle in which    | ECC_FIRST is cleared and that capture is      |
| ECC_FIRST would take a capture                | dropped                                       |
+-----------------------------------------------+-----------------------------------------------+

In an SRAM test access, plane 0 writes mbist_din into bits 47:0 with its
check bits and zeros above, and reads bits 47:0. Plane 1 writes mbist_din
into bits 63:16 with bits 15:0 kept, and reads bits 63:16. No test read is
corrected. The read latency is five cycles in both planes.
