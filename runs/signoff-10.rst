=====================================================================
signoff-10: whole run of the four releases on the revised RTL
=====================================================================

The run
=======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit ``58cadf4``
with an empty build folder, from 23:22 to 01:17 UTC (exit 0 after 114 min 45 s). It built release
1.0 (full-9 again), the 1.1 ECO on it (eco-3), the grade (g975-7, ``runs/g975-7.rst``) and
the derivative (compact-4 again) with their views in 15 minutes, then signed off 1.0, 1.1 and
1.3 side by side at four jobs each and the grade at six jobs once they had ended, while the
own checks ran.

The clone stood outside the project's folder, where sign-off finds no locked files to
compare with, so the lock check of all four reads "N/A, nothing was compared"; the other
checks ran in full. The lock check passed (3 of 3 items) in the sign-off of the grade alone in
the working build, with the files of the same commit (``--record -j 8``, 22:48 to 23:34,
29 passed, SIGNOFF PASS), whose figures this run's equal. The release run is made from a clone beside the locked files.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time of its slowest check
     - Figures
   * - ``signoff/lsu.toml`` (1.0, full-9)
     - SIGNOFF PASS, 27 passed (lock N/A)
     - 3,082 s
     - as in signoff-9: setup +12.3 ps SS, hold +6.0 ps FF, 160.0 mW, 49,498 cells after
       synthesis; ``runs/signoff.csv`` unchanged by the run
   * - ``signoff/lsu_eco.toml`` (1.1, eco-3)
     - SIGNOFF PASS, 28 passed (lock N/A)
     - 3,123 s
     - as in signoff-9; frozen: 2 cells added, 0 moved, 0 removed, 8 nets routed again
   * - ``signoff/lsu_compact.toml`` (1.3, compact-4)
     - SIGNOFF PASS, 27 passed (lock N/A)
     - 3,144 s
     - as in signoff-9: setup +15.2 ps SS, hold +8.0 ps FF, 160.8 mW
   * - ``signoff/lsu_975.toml`` (1.2, g975-7)
     - SIGNOFF PASS, 28 passed (lock N/A)
     - 2,861 s
     - setup +4.8 ps SS (``cmp_flush_sqid[1]`` to the address gate enable of store queue entry
       5), hold +8.2 ps FF, clock slew 50.1 ps at TT, port registers within 44.4 ps of their
       mean (bar 51.3 ps), IR 2.69% VDD and 2.57% VSS, 173.3 mW, 49,846 cells after synthesis
       and 61,616 placed, DRC clean in 116 of 580 windows, frozen ports, pins, pin order and
       outline unchanged, 1.00 stores and 2.00 loads per cycle

Every run wrote its figures to ``runs/signoff.csv``. For 1.0, 1.1 and 1.3 they equal the
rows that signoff-9 wrote, byte for byte; the grade's rows are new (setup 0.00477 ns, hold
0.008222 ns, 173.28 mW, 49,846 cells, store rate 1).

In all four the mutants check caught 29 of 30 and 20 of 20 in control; the survivor is
``rtl/lsu_refill.sv`` line 228, bit 2 of ``~early_reserved[pipe]`` stuck at 0. Coverage is
100% of lines and 99.75% of branches (line 450 of the same file not taken).

Own checks
==========

All passed, in the run: ``check-eco-start`` (1.0's rebuilt final DEF is the released one);
floorplan and pin order on the placed and routed layouts of all four; the grade's abstract
against 1.0's (1,634 pins, same order, layers and places); the bench derivation checks of the
grade and the derivative; scan shift through 8 chains of 1,409 flops in each layout; the
four-state check on the RTL and synthesized netlists, and on the routed netlists of the
grade and the derivative with ``scan_out`` reported (unknown in 182 and 196 of 708 cycles,
up to cycle 203 after the resets); insertion at the port registers of ``clk``, SS: 1.0 and
1.1 234.6 to 279.3 ps (skew 44.7), the grade 229.8 to 303.7 ps (73.9), the derivative as in
signoff-9; Vt mix, SLVT 8.30% (1.0, 1.1), 11.62% (grade), 9.21% (derivative).

What it decided
===============

All four releases are signed off on the revised RTL. The release run follows.
