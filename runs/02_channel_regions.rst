Run 02: placement regions for the channels
==========================================

Inputs: the netlist and floorplan of run 01, with a region over each channel
added before global placement in a scratch copy of the flow. Nothing of this
run is in the flow.

Cause
-----

The design review expects about 130 nets through each channel mouth, with the
buffer select in the channel, but placement let 186 to 231 nets cross. The
global route of run 01 overflowed its kept-back capacity at the upper west
mouth, where Metal3 carried 113 nets against 97 tracks. The count by kind
showed why:

==============================================================  ==========
Nets through the upper west mouth                               Run 01
==============================================================  ==========
A_DOUT to capture registers outside                             80
read data to the buffer select outside                          17
write data, addresses, controls, scan, reset and their buffers  134
all                                                             231
==============================================================  ==========

Synthesis merged the buffer select into the parity rotation, so each read
bit drives two AND-OR gates, one for each neighbour position that it can
reach. Two nets leave the channel for every bit wherever these gates stand.

Fix tried
---------

Three groups were fenced into their channels before global placement: every
register of the two wrappers of a bank, the capture registers with the gates
that read both buffers' data, and those gates alone. Each was tried with the
inclusive, exclusive and suggested region types.

Result
------

Every variant made the mouths worse, from 578 to 767 nets each, and the
global route failed. With the capture registers and select gates fenced, 620
nets had to leave the upper west channel across 320 tracks::

    [ERROR GRT-0116] Global routing finished with congestion.

The buffers that repair adds to the reset, scan enable and select nets join no
group, so they stay outside the fence and each drives a few registers inside
it through the mouth. The region types made no difference.

==============================  ==========  =============
Figure                          Run 01      With regions
==============================  ==========  =============
Nets through a mouth            186 to 231  578 to 767
Setup WNS after the tree        +0.676 ns   +0.405 to
                                            +0.579 ns
Global route                    routed      failed
==============================  ==========  =============

The regions were dropped. Halving the mouth count needs the buffer select as
a cell of its own for each bit, which is a matter of the RTL and synthesis,
not of placement.
