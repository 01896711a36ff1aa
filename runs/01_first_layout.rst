Run 01: first layout to GDS
===========================

Inputs: the flow of commit 129e395 with the new stages ``7_cts`` to
``10_finish``, and the read data nets of the macros marked dont_touch from
global placement on.

Cause
-----

Placement buffered all 384 read data bits behind the macros' A_DOUT pins,
because the copy of the macro's Liberty in OpenROAD-flow-scripts' IHP
platform gives these pins a capacitance limit of 6.4e-14 pF, which no wire
meets (the kit's own copy gives 0.064 pF). The run checks that the nets stay bare when
they are marked dont_touch, and takes the layout through the clock trees,
routing and extraction for the first time.

Result
------

No read data net carried a buffer, and every A_DOUT pin drove its capture
register directly. The trees met the fanout limit of 8 on every clock net,
and the worst A_CLK slew was 0.11 ns. Hold repair with a margin of 0.1 ns
added 977 cells, most of them delay cells on the macro inputs::

    [INFO RSZ-0046] Found 574 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.731 | -243.279 | u_sram_5.u_macro/A_DIN[26]
    final |     114 |     977 |            0 |    +1.4% |   0.100 |   0.000 | u_sram_5.u_macro/A_ADDR[5]

The detailed route ended clean in 7 s. The extracted layout showed the next
fault: the capture registers had drifted toward the select logic, and the
A_DOUT wires reached 0.12 pF, twice the 0.064 pF that the macro's tables
cover::

    u_sram_4.u_macro/A_DOUT[0]              0.00    0.12   -0.12 (VIOLATED)

==============================  ==============  ===========  ===========
Figure                          Commit 129e395  Run 01       Run 01
                                placed          placed       final
==============================  ==============  ===========  ===========
Setup WNS, func slow            +0.579 ns       +0.552 ns    +0.676 ns
Hold, worst scene               -0.739 ns       -0.741 ns    +0.066 ns
Buffers on read data bits       384             0            0
Largest A_DOUT load             0.07 pF         n/a          0.12 pF
Router violations               n/a             n/a          0
==============================  ==============  ===========  ===========

Unchecked
---------

Sign-off was not run on this layout. The global route left 122 tracks over
the capacity that the layer adjustments keep back, on 94 gcell edges next to
the upper west channel mouth, although every edge still had free tracks.
