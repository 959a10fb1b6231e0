======================================================================
signoff-8: the four configurations signed off in one recorded run
======================================================================

We cloned commit ``822d062`` into a fresh folder, linked its build folder to an empty folder
and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once. It rebuilt release 1.0 (its
final DEF equal to the released one, ``check-eco-start: PASS``), made the 1.1 ECO, built the
975 MHz grade with its timing ECO and the compact derivative with its ECO, wrote the views of
all four, ran the own checks on every layout, and signed off the four configurations. It
ended with exit 0 after 219 minutes 39 seconds (commits after ``822d062`` change only records
and documents).

Schedule
========

The builds and views took the first 32 minutes, and the own checks ran beside the sign-off
runs. The sign-off runs of 1.0,
1.1 and 1.3 started side by side at four jobs each; 1.1's ended first, after 102 minutes,
and the grade's run started then, at six jobs (``make signoff``'s schedule since commit
``3111765``, run whole here for the first time). The highest of our readings of the memory in use,
taken about every half hour, was 31 GB of the machine's 47 GB, and no process was killed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time of its sign-off run
     - Figures
   * - ``signoff/lsu.toml`` (1.0)
     - SIGNOFF PASS, 28 passed
     - 6,277 s
     - setup +24.0 ps at SS, hold +8.0 ps at FF, clock slew 43.3 ps, IR 2.48%, 159.73 mW
   * - ``signoff/lsu_eco.toml`` (1.1)
     - SIGNOFF PASS, 29 passed
     - 6,115 s
     - as 1.0; 58,500 placed cells
   * - ``signoff/lsu_975.toml`` (1.2)
     - SIGNOFF PASS, 29 passed
     - 5,123 s, started after 1.1's ended
     - setup +3.3 ps at SS, hold +8.8 ps at FF, clock slew 50.7 ps, IR 2.69%, 173.06 mW
   * - ``signoff/lsu_compact.toml`` (1.3)
     - SIGNOFF PASS, 28 passed
     - 8,399 s
     - setup +11.1 ps at SS, hold +11.9 ps at FF, clock slew 31.7 ps at TT, port registers
       within 24.7 ps of their mean (bar 55.6 ps), IR 2.93%, 159.77 mW, die 44,715.1 um2 at
       1.4994, 46,850 cells after synthesis and 58,420 placed, DRC clean in 94 of 468 windows

The figures of 1.0, 1.1 and 1.2 equal those of signoff-6 and release-3. Each run's record item
wrote its figures to ``runs/signoff.csv`` ("18 figures were written to runs/signoff.csv, not
compared"; 19 for the derivative, which adds its aspect). The rows of 1.0, 1.1 and 1.2 came out
unchanged, and the derivative's rows are new; the file is committed from this run.

Excerpts of the derivative's report::

  PASS  clocks       13 of 13 items passed, 8397 s
        slew/func/TT: 31.683 ps (at most 60), u_write_path.g_entry[1].data_q[53]$_DFF_P_/CLK; 0 of 10368 pins over
        port_skew/func/SS/clk: 0.024575 ns (at most 0.05555), u_store_queue.g_entry[7].data_q[75]$_DFF_P_/CLK at 0.3064, mean 0.2818; 0 of 3788 port registers over
  PASS  electrical   13 of 13 items passed, 1502 s
  PASS  ir           2 of 2 items passed, 3258 s
  PASS  drc          3 of 3 items passed
        note: the deck ran on 94 of the die's 468 windows; --seed draws others
  SIGNOFF PASS lsu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew that failed the derivative in signoff-7 (71.8 ps at refill data registers in
the L2 band) is 31.7 ps here, at a write path register outside the band: the band's leaf
buffers now stand among their registers (compact-2, DR-40).

Own checks
==========

Every own check passed on the four layouts: floorplan and pin order on the placed and routed
layouts (each with its own pin order and window; the derivative 68.3% placed, 69.1% routed),
scan shift through the 8 chains (1,295 to 1,296 flops, every flop shifted), the four-state
check (RTL, synthesized netlist, and the routed netlists of the grade and the derivative with
``scan_out`` reported: unknown in 195 and 180 of 708 cycles after the resets), insertion delay
at both corners, and the Vt mix (SLVT 8.76%, 8.76%, 11.92% and 9.78%).

The derivative's insertion at the port registers of ``clk``: 251.9 to 303.2 ps at SS (skew 51.3
ps), 143.3 to 178.8 ps at FF (35.5 ps); ``cfg_clk`` 264.1 to 266.4 ps at SS. Its routed DEF is
byte for byte the one of compact-2e (same md5 sum), so the record of compact-2 describes this
layout.

Not made by this run: the release run (``--release``) of the four, which is the next whole
run. The power split of this run is ``runs/power-3.rst``.
