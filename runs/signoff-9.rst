======================================================================
signoff-9: 1.0, 1.1 and 1.3 on the revised RTL, each signed off
======================================================================

The RTL revision (commits ``f126c65``, ``91d9a4e`` and ``dd6a4c5``: the AXI4-Lite readies
and valids gated by ``cfg_rst_n``, two misses of one cycle on different sets, eight write
path entries) and the locked bench and limits of commit ``10b1b25`` go into a new layout of
each release. The runs below were made in one working build on eight threads, not as a whole
``make signoff`` from a clean checkout. Each sign-off ran with ``--record`` and four jobs, on
its own configuration, with the files of commit ``d097164`` (the last of its changes were
committed as the runs started).

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Result
   * - full-8
     - 1.0 from the revised RTL, flow and settings unchanged
     - flow: setup +9.3 ps SS, hold +7.2 ps FF; sign-off (stopped after the electrical check):
       slack passed, slew 409 ps at the hold delay cell ``hold26028`` (HB1xp67), which the
       global route stage's hold repair had put on two tag SRAM address pins 40 and 86 um
       away, against 320 ps
   * - eco-2
     - the 1.1 ECO on full-8
     - the ECO first stopped: read_id's decode is now an AND3, so one select net has no
       inverse; ``eco/id_revision.tcl`` then cleared bit 0 with one AOI22 (commit
       ``d3189e8``); sign-off failed on the same slew as full-8
   * - full-9
     - full-8 from the global route stage, which now repairs slew again after its hold
       repair (``GRT_SLEW_MARGIN`` 10%, commit ``71455bc``, DR-41)
     - 4 cells resized, 1 hold buffer added; flow: setup +9.0 ps SS, hold +6.7 ps FF; no
       pin over the slew limit in the flow's extraction
   * - eco-3
     - the 1.1 ECO on full-9 (``check-eco-start`` PASS against the new digest)
     - 2 cells added in fill sites (AOI22 for bit 0, OR2 for bit 1), 8 nets routed again
   * - compact-3
     - the derivative from the revised RTL, with its ECO
     - flow: setup +18.4 ps SS, hold +8.6 ps FF; sign-off (stopped after the electrical
       check): 9 pins of the scan enable nets at 329 to 342 ps against 320 ps
   * - compact-4
     - compact-3 with the ECO's slew repair seeing ``scan_en`` (commit ``15ffcf4``, DR-42)
     - ECO: 4 cells added or resized, 7 nets routed again; ``rebuffer14174/A`` at 253 ps in the
       flow's extraction with the case lifted
   * - g975-6
     - the grade from the revised RTL
     - not closed: ``runs/g975-6.rst``

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time of its slowest check
     - Figures
   * - ``signoff/lsu.toml`` (1.0, full-9)
     - SIGNOFF PASS, 28 passed
     - 5,724 s
     - setup +12.3 ps SS (``cmp_flush_sqid[1]`` to ``u_store_queue.hit[35]``), hold +6.0 ps
       FF, clock slew 57.9 ps at TT, port registers within 31.5 ps of their mean, IR 2.65%
       VDD, 160.0 mW, 49,498 cells after synthesis and 60,772 placed, DRC clean in 116 of 580
       windows, 1.00 stores and 2.00 loads per cycle
   * - ``signoff/lsu_eco.toml`` (1.1, eco-3)
     - SIGNOFF PASS, 29 passed
     - 5,513 s
     - as 1.0; frozen: ports, pins, pin order, outline, placement and clock tree unchanged;
       2 cells added, 0 moved, 0 removed, 8 nets routed again
   * - ``signoff/lsu_compact.toml`` (1.3, compact-4)
     - SIGNOFF PASS, 28 passed
     - 5,940 s
     - setup +15.2 ps SS, hold +8.0 ps FF, clock slew 27.2 ps at TT, port registers within
       42.3 ps of their mean, IR 2.93% VDD, 160.8 mW, 48,979 cells after synthesis and 62,152
       placed, DRC clean in 94 of 468 windows, 1.00 stores and 2.00 loads per cycle

Each time is that of the run's slowest check in its report. 1.0 and 1.3 ran side by side
from 19:42, 1.1 from 19:55, and the three logs ended at 21:17, 21:21 and 21:28. Every run wrote its figures to
``runs/signoff.csv`` ("19 figures were written", 20 for the derivative), which is committed
from these runs; the grade's rows there are still those of signoff-8.

In all three the mutants check caught 29 of 30 and 20 of 20 in control. The survivor is
``rtl/lsu_refill.sv`` line 228, bit 2 of ``~early_reserved[pipe]`` stuck at 0. Coverage is
100% of lines and 99.75% of branches (line 450 of the same file not taken).

Own checks
==========

Run by hand in the same build, with the commands of ``make signoff``: every one passed.
Floorplan and pin order on the placed and routed layouts (1.0 55.5% placed, 56.2% routed;
the derivative 69.6% and 70.6% in its own window), scan shift through 8 chains of 1,409
flops, every flop shifted; the four-state check on the RTL and the synthesized netlists,
and on the derivative's routed netlist with ``scan_out`` reported (unknown in 196 of 708
cycles); insertion at the port registers of ``clk``: 1.0 and 1.1 234.6 to 279.3 ps SS
(skew 44.7), 137.4 to 163.5 ps FF; the derivative 251.0 to 319.5 ps SS (68.5), 144.4 to
188.8 ps FF; SLVT 8.30% (1.0, 1.1) and 9.21% (1.3).

What it decided
===============

Releases 1.0, 1.1 and 1.3 are signed off on the revised RTL. The grade is not, and no whole
run or release run has been made on the revision.
