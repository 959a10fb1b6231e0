==============================================================
signoff-7: the first whole recorded run with four configurations
==============================================================

We cloned the repository at commit ``afdd2a6`` into a fresh folder with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once. It rebuilt release
1.0 (its final DEF equal to the released one, ``check-eco-start: PASS``), made the 1.1 ECO,
built the 975 MHz grade with its timing ECO and the compact derivative with its ECO, wrote
the views of all four, ran the own checks on every layout, and started the four sign-off
runs side by side at four jobs each. It ended with exit 2 after 9,870 s (164.5 minutes).
The derivative is not signed off by it, and neither is the grade.

An earlier start from commit ``49d2f70`` was stopped by us during the grade's build, before
any sign-off, once the derivative's own sign-off (runs/compact-1.rst) had shown that its
timing audit outlasts the default time-out; ``afdd2a6`` sets ``patience = 6``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``signoff/lsu.toml`` (1.0)
     - SIGNOFF PASS, 28 passed
     - as signoff-6: setup +24.0 ps, hold +8.0 ps, IR 2.48%, 159.73 mW
   * - ``signoff/lsu_eco.toml`` (1.1)
     - SIGNOFF PASS, 29 passed
     - as signoff-6
   * - ``signoff/lsu_975.toml`` (1.2)
     - none: the run was killed after 12 checks had passed (lock to coverage)
     -
   * - ``signoff/lsu_compact.toml`` (1.3)
     - SIGNOFF FAIL, 27 passed, clocks failed
     - setup +6.8 ps at SS, hold +12.0 ps at FF, IR 2.93% (VDD), 159.80 mW, die 44,715 um2
       at 1.4994, 46,850 cells after synthesis, DRC clean in 94 of 468 windows

The grade's sign-off run was killed by the kernel at 19:21 for want of memory::

  Out of memory: Killed process 19149 (python3) total-vm:12018168kB, anon-rss:7559384kB

Each sign-off run holds 6 to 8 GB itself, and with four of them and their timing sessions
(about 1.7 GB each) the machine's 47 GB ran out. ``make signoff`` now starts the grade's
run only when the first of the other three has ended (commit ``3111765``).

The derivative failed one item of its clock check, in both modes::

  FAIL  clocks       11 of 13 items passed, 7490 s
        fail slew/func/TT: 71.799 ps (at most 60), u_refill.beat_data[41]$_DFF_P_/CLK; 60 of 10368 pins over

The 60 pins are refill data registers in the 12 um east band, on three leaves of one clock
gate. Our own session at SS finds those leaves at 71 to 81 ps, and their BUFx8 drivers 45 to
80 um from their 25 to 35 registers, near the root at (155, 90) um while the registers lie
between 12 and 46 um. The port registers are within 28.7 ps of their mean (bar 55.6 ps).

Two ECO trials on the routed database, made after the run and not kept: upsizing the three
leaf drivers to BUFx16f left one leaf at 71.6 ps at TT (the delay is in the wire), and
moving them to the middle of their registers had the legalizer place them 40 um west of
the band, after which timing repair changed 370 cells and setup fell to -113.6 ps. A third trial rebuilt the
derivative from placement with the clock tree options that the flow's own default adds
(``-sink_clustering_enable -repair_clock_nets``, which ``CTS_ARGS`` replaces): the router
reports that it always clusters sinks, and timing after the tree and after global route
came out the same as compact-1's to the tenth of a picosecond, so the options change
nothing here. The fix belongs in the derivative's clock tree stage, where the leaf buffers
are placed, and is not made yet.

Own checks
==========

Every own check passed on the four layouts: floorplan and pin order (each with its own pin
order and window), scan shift through the 8 chains, the four-state check (RTL, synthesized
netlist, and the routed netlists of the grade and the derivative with ``scan_out`` reported),
insertion delay at both corners, and the Vt mix (SLVT 8.76%, 8.76%, 11.92% and 9.65%). The
derivative's figures equal compact-1's after its ECO.

Records
=======

The run wrote the derivative's figures to ``runs/signoff.csv`` in the clone. They are not
committed, since the derivative failed; 1.0's and 1.1's rows came out unchanged.
