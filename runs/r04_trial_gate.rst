Run 4: trial netlist within the placement gate
==============================================

The RTL of commit 28bf2d6, with the hub pipelined and three lanes, was placed with
``make place`` after the placement stage gained ``repair_timing -setup``. The lanes'
own experiment in run 2 had shown that ``repair_design`` alone leaves chains of small
buffers on the wide fanouts, which timing repair resolves.

The run met the trial gate of the design review: worst setup slack at the slow corner,
with scan flip-flops, clock gates, 5% derates, 0.22 ns setup uncertainty and ideal
clocks, within 5% of the period (no worse than -0.36 ns).

============================  ============  ============
Figure                        Run 2         Run 4
============================  ============  ============
worst setup slack             -4.74 ns      -0.130 ns
total negative slack          -648 ns       -5.19 ns
worst hold slack (untreated)  --            -0.545 ns
cells after synthesis         41,821        41,132
design area                   --            1.290 mm2
utilization of the L core     --            47%
============================  ============  ============

The worst path is the feedback coefficient update, from the registered update term to
the 20-bit saturating add of each coefficient::

  Startpoint: u_feedback.u_update.term_re_of_re[10]
  Endpoint:   u_feedback.coefficient[274]
  slack -0.130 (VIOLATED)

One max-capacitance limit is exceeded by less than 1 fF at the lane 0 copy of
``upd_freeze``. Hold is repaired after the clock tree. Run times at six threads:
synthesis 69 s, floorplan 5 s, global placement 131 s, detailed placement with repair
195 s.

The figures are placement estimates with ideal clocks. The first full pass must show
the same within 2% of the period after the clock tree, with the SRAM advance in,
before the RTL is frozen (review finding 7).
