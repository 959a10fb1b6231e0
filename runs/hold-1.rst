Hold repair at its cause (full-5 to full-7)
===========================================

Layout full-4 carried 9,004 hold cells (BUFx2 and BUFx4 named ``hold*``), 14% of its
64,903 standard cells. We counted them by the pin that each chain of hold cells ends at,
on the routed database of full-4:

* scan inputs (SI of the scan flops): 6,469
* functional data inputs (D): 1,782
* SRAM inputs: 159
* other logic inputs: 594

The flow inserted 6,454 of them at the clock tree stage (5,953 endpoints below the margin)
and 2,550 more at global route.

Reading the paths
-----------------

We timed every scan hop of full-4 again in a session with the fast corner alone, its own
SPEF and the shift constraints. The hops that carry hold cells end with 20 to 40 ps of
hold slack, so the cells were not bought for sign-off's figure. The example below is one
hop at the clock tree stage, with the estimate that the flow used (the same with one
corner or both loaded, 14.4 ps either way)::

   launch  u_funnel0.s6_lanes[20]  under clock gate u_funnel0.u_s6_gate   149.3 ps
   capture u_bank0.read_data[10]   under clock gate u_bank0.u_output_gate 176.8 ps
   clock-to-output 30.0, hold time 5.5, uncertainty 8.0, pessimism removal -9.9

The hop joins two flops under different clock gates. Each gate has its own small tree, so
the capture clock comes 27.5 ps after the launch clock, and the hop needs delay before the
15 ps margin is even reached. The scan stitch ordered flops by position alone, so such
hops were common: 225 clock nets feed the 10,367 scan flops, and only 832 flops hang on
the ungated clock.

Fixes
-----

* The chains now keep the flops under one clock gate together, at the place of the group's
  middle flop in the chain (``flow/scan_stitch.tcl``). Flops on the ungated clock keep
  their places, so the chains still run north and back south in their stripes.
* The hold margin is 8 ps instead of 15. On full-4 sign-off's worst hold was 3.7 ps below
  the flow's final figure, so 8 ps keeps sign-off positive.
* The platform bars every xp cell, the HB delay cells among them. The flow now takes a
  list that bars the same cells less the HB family (``LAYOUT_DONT_USE_CELLS``), so one
  delay cell can stand where two or three buffers stood.
* The port buffer step at global route treated an input whose first cell is an HB delay
  cell as unbuffered and put a BUFx2 in front of 671 inputs in full-6. It now counts HB
  cells as buffers, as in full-7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - full-4
     - full-5
     - full-6
     - full-7
   * - Change
     - before
     - pin order, HB cells, margin 8 ps
     - and chains grouped by clock gate
     - and port buffers after HB cells
   * - Hold cells at clock tree / global route
     - 6,454 / 2,550
     - 3,701 / 3,269
     - 1,172 / 1,360
     - 1,172 / 1,360
   * - Hold cells in the final layout
     - 9,004
     - 6,970
     - 2,529
     - 2,529
   * - of which end at SI / D / SRAM / other
     - 6,469 / 1,782 / 159 / 594
     - 5,168 / 1,327 / 148 / 327
     - 635 / 1,484 / 109 / 301
     - not counted again
   * - Standard cells
     - 64,903
     - 63,852
     - 59,167
     - 58,498
   * - Cell area (um2)
     - 30,292
     - 29,991
     - 29,682
     - 29,683
   * - Global route overflow (final report)
     - 3
     - 2
     - 7
     - 7
   * - Flow setup / hold, final (ps)
     - 12.2 / 12.0
     - 22.7 / 8.4
     - 23.1 / 8.1
     - 22.8 / 8.1
   * - Sign-off setup / hold (ps)
     - 13.8 / 11.3
     - not run
     - 23.0 / 8.0
     - in the whole run

The hold cells of full-6 are HB1xp67 (2,165), HB2xp67 (260), HB3xp67 (82), HB4xp67 (19)
and three BUFx3. The detailed router left no violation in any of the three runs. On
full-6 sign-off's slack, electrical and routing checks passed (setup +23.0 ps at SS,
hold +8.0 ps at FF, worst on a scan hop in ``u_refill``). The hold repair that remains is
mostly on functional paths (1,484 cells), where the port budgets' zero minimum delay and
the SRAMs' 50 ps hold time ask for it.

Setup path
----------

The worst setup path of full-4 ran from ``cmp_flush_sqid`` into the store queue's entry
clock-gate enables. On full-6 sign-off's worst setup path starts at the same port and
ends at the store queue's hit flags, +23.0 ps at SS. It spends 555 ps in the port budget
and about 420 ps in twenty cells of the flush compare, all SLVT, and 16 ps on the wire
from the north-west pin to its input buffer. The margin grew by 9 ps with the new pin
order and the smaller repair, so nothing more was changed for it. The 28 delay buffers in
front of early clock gates, which the clock tree stage adds by its own rule, stay.
