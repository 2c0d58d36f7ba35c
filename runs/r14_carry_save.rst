Run 14: hub adders and products in carry-save form
===================================================

Run 14 takes the RTL of commit c07c94e through the flow of run 13 (commit 44315c0) to
global route, to judge the RTL change there before paying for a detailed route.

Cause and change
----------------

Runs 11 to 13 missed setup at global route on three families of single-cycle hub paths,
none of which has a free cycle in the slot timeline (specification, Lane and hub
timelines):

::

  lane_sum_im[35]            -0.56 ns  closed sums of three lanes into a 36-bit adder (run 11)
  mma_im[10], mma_re[10]     -0.39 ns  16 x 18 multimodulus product (run 11)
  u_feedback.product_re[29]  -0.31 ns  feedback tap product (run 11)
  b_re[12]                   -0.27 ns  B from the tap register of cycle 6 (run 13)

No register changes its load cycle and no port its behaviour. The lane sum is held as a
sum word and a carry word after one full-adder level and its carries resolve in the
adder that forms A. The multimodulus factor is recoded into radix-4 Booth digits before
its register, since z is stable from cycle 6, and the product is an eight-row Booth tree.
The feedback tap register holds the decision's Booth digits and the sums pre-shifted by
``3 - qam``, with the shift registered a cycle ahead, and the tap products are kept as
sum and carry words. The new assertion ``shift_check`` failed on a copy without the
cycle-0 history correction (7 of 12 bench runs, first at 1,785 ns in ``workload``).

On the synthesized netlist with ideal clocks at the slow corner, closed sum to lane sum
went from 4.04 to 0.71 ns, the multimodulus product from 5.20 to 3.98 ns, the feedback
product from 5.21 to 3.73 ns and B from 5.21 to 4.85 ns. Flops went from 5,338 to
5,563 and cells from 41,678 to 40,416. The bench passed bit-exact in every run,
coverage stayed at 984 of 984 lines and 303 of 303 branches, and the mutants at 30 of 30
and 19 of 20.

Results
-------

==================================  ================  ================
Slow corner                         Run 13            Run 14
==================================  ================  ================
setup after placement               -0.202 ns         -0.079 ns
setup after the tree (estimate)     +0.158 ns         -0.136 ns
setup at global route, stage end    -0.270 ns         -0.523 ns
TNS at global route                 -6.45 ns          -4.42 ns
hold at global route                +0.044 ns         -0.199 ns
antenna diodes at global route      173               143
other misses at global route        none              one SRAM ``B_DIN`` slew
                                                      (0.71 ns), one clock
                                                      net fanout 11 with
                                                      diodes
==================================  ================  ================

Every path of the three families meets at global route in run 14. All 22 endpoints that
still miss lie in the error unit's squarer and instantaneous power, which the change did
not touch and which met in run 13:

::

  u_error.part_high[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.67   10.19   -0.52 (VIOLATED)
  u_error.part_high[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.70   10.22   -0.51 (VIOLATED)
  u_error.instant[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)      9.63   10.04   -0.42 (VIOLATED)

The squarer takes one of z and e through a four-way multiplexer into a 9 x 9 and a 9 x 8
multiplier in one cycle, and its partial products pass through a four-term adder and the
energy sum into ``instant`` in the next. Its paths came out worse than in run 13 because
placement changed with the hub's new logic. Commit 002b2a3 gives that unit the same
treatment: an operand register loaded a cycle ahead with two copies of the operand and
its Booth digits (z_re taken from the slicer's saturated sum, since z_re itself loads at
that edge), the energy held in carry-save form, and two new assertions, each seen to fail
once on a broken copy. On the synthesized netlist with ideal clocks the first stage went
from 1.14 to 3.70 ns of slack and ``instant`` from 2.40 to 3.30 ns; the bench, coverage
(1,043 of 1,043 lines, 314 of 314 branches) and mutants pass. It has not been through
layout.

The detailed route of run 14 was stopped in its second iteration (17,618 and 3,771
violations) to give run 13's route the machine, since run 13 was the better candidate
for the release at global route.

.. image:: img/run14_global_route.png
