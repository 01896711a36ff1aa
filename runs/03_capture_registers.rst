Run 03: capture registers at the macro pins
===========================================

Inputs: as run 01, with ``cts.tcl`` moving each read data capture register to
the front of its A_DOUT pin before the trees are built.

Cause
-----

In run 01 the A_DOUT wires reached 0.12 pF, beyond the 0.064 pF that the
macro's tables cover and that the constraints now set on these pins. The plan
puts the capture registers at the macro pins with no logic between.

Fix
---

Before the trees, ``cts.tcl`` finds the load of every A_DOUT net and places it
in the first row of the channel at the pin's x, then legalizes and repairs
the read data nets, which now run from the channel to the select logic.
Legalization moved the registers at most 19 um from the places given.

Result
------

The largest A_DOUT load fell to 6.3 fF. The read data nets now cross the
mouths in place of the A_DOUT nets, so the mouth counts stayed about where
they were, and the kept-back capacity was exceeded by 239 tracks before
repair and 196 after it. The detailed route still ended clean, in 5 s.
Sign-off passed slack and failed electrical::

    PASS  slack        39 of 39 items passed, 59 s
    FAIL  electrical   18 of 19 items passed, 59 s
            fail port_buffers: 169 ports meet logic with no buffer or pad between

================================  ===========  ===========
Figure                            Run 01       Run 03
================================  ===========  ===========
Largest A_DOUT load               0.12 pF      6.3 fF
Setup WNS, func slow, final       +0.676 ns    +0.548 ns
Hold, worst scene, final          +0.066 ns    +0.061 ns
Upper west mouth, guides          258          275
Tracks over kept-back capacity    122          239
Router violations                 0            0
================================  ===========  ===========

Unchecked
---------

Sign-off ran only slack and electrical. The netlist still predated the
committed constraints, so these slack figures are not comparable with run 04.
