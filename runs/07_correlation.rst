Run 07: flow and sign-off timing on one layout
==============================================

Inputs: the layout of run 05 (commit 944b2e4, signed off in run 06), timed
again by the flow's post-route stages before and after commit b3b76ca, and
sign-off's figures of run 06 for the same layout.

Cause
-----

Sign-off reads the slow corner at maximum RC and the fast corner at minimum
RC. It extracts once with the kit's nominal rules, with every cut at the
resistance that the technology LEF gives (2.2 to 22 ohms), and scales the
capacitance by 1.12 and 0.88. The flow's ECO, finish and views stages
extracted with the same rules but at nominal capacitance for both corners,
and after the platform's RC script had set every via to 2 milliohms. The
enable of ``u_sram_6``'s data clock gate shows the gap. Its net has 19 cuts
and measured 368 ohms in the flow against 749 at sign-off, and the path from
``mbist_en`` read 0.17 ns better in the flow. That is more than the ECO
stage's setup margin of 0.1 ns, so a later change could pass the flow and
fail sign-off.

Fix
---

A routed stage is now extracted in a session of its own, with the
technology LEF's cut resistances, and each corner reads a copy of the result
with its capacitance unit scaled by 1.12 (slow) or 0.88 (fast). The
router's own extraction, with the cut resistances set right, still read a
median 7% more capacitance per net than sign-off's (9% on nets under 5 fF),
and 0.10 ns more delay on the worst register path, so the extraction runs in OpenROAD, the
extractor that sign-off uses. Its files equal sign-off's line for line.

One gap was left in the timer. Port delays count from the register whose
clock arrives nearest the mean. Sign-off picks that register at each corner
alone, while the flow, with both corners loaded, picked the register
nearest the mean at both at once, which arrived 0.065 ns later at the slow
corner. The constraints are now read a second time while only the slow
scenes exist, so the flow takes sign-off's register at the slow corner and
keeps it at the fast one.

Results
-------

Worst slack in ns, setup / hold, on the layout of run 05. Sign-off's typical
corner is not timed by the flow.

===========  ===============  ===============  ===============
Scene        Flow before      Flow after       Sign-off
===========  ===============  ===============  ===============
func slow    +0.131 / +0.176  +0.086 / +0.180  +0.085 / +0.180
func fast    +0.575 / +0.086  +0.560 / +0.074  +0.625 / +0.074
shift slow   +2.533 / +0.241  +2.368 / +0.272  +2.370 / +0.278
shift fast   +5.478 / +0.086  +5.548 / +0.081  +5.548 / +0.074
===========  ===============  ===============  ===============

Every figure now lies within 0.01 ns of sign-off's but func fast setup,
which reads 0.065 ns worse. That path runs from ``mbist_en`` straight to
``req_ready``, so both of its port delays count from the reference register.
The flow's timer derates that register's clock path late at the launch and
early at the capture, while sign-off's takes one arrival for both::

    flow      0.6818  clock network delay (propagated), launch
              0.6168  clock network delay (propagated), capture
    sign-off  0.6743  beam_scale[1]/CLK, launch and capture

The flow is the more careful of the two here, and the path has 0.56 ns of
slack, so it is left as it is.

Unchecked
---------

The flow does not time the typical corner, which sign-off also reads. Slow
corner figures of the flow before the fix come from the finish stage of run
05, and after it from a session that loaded the same database with the new
procedures.
