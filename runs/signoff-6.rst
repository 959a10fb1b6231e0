=====================================================================
signoff-6: the whole recorded run of releases 1.0, 1.1 and 1.2
=====================================================================

We cloned the repository at commit ``eedc872`` into a fresh folder with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once. It synthesized the
frozen RTL, rebuilt release 1.0 (layout full-7) with its views, checked that its final DEF
is the released one, made the 1.1 ECO on its routed database (layout eco-1) with its views,
built the 975 MHz grade (synthesis at the grade's clock, layout g975-4, the timing ECO that
makes g975-5) with its views, ran the own checks on every layout, and signed off the three
configurations whole and side by side. It ended with exit 0 after 6,325 s (105 minutes 25
seconds). The three configurations wrote their figures to ``runs/signoff.csv``, which is
committed (``037df65``): the rows of 1.0 and 1.1 came out equal to those of signoff-5, and
the grade's rows are new.

An earlier start of the same run, from commit ``c33663b``, was cut off when the machine
restarted, with its build folder; it had reached the sign-off of the three configurations
(1.1 had ended in SIGNOFF PASS) and is not counted.

Release 1.0 and 1.1
===================

::

  check-eco-start: PASS, build/flow/results/asap7/lsu/base/6_final.def is the released layout
  SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  eco: 2 cells added, 3 fill cells removed, nets edited: _023658_, _023660_, _023661_, _023671_, _023687_, eco_id_revision_0_out, eco_id_revision_1_out
  SIGNOFF PASS lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of both equals signoff-5's: setup +24.0 ps at SS, hold +8.0 ps at FF, IR drop
2.48%, power 159.7 mW. Own checks on both layouts passed with the figures of signoff-5
(floorplan and pin order, scan shift of 10,367 of 10,367 flops in 8 chains, the four-state
check on the RTL and the synthesized netlist, insertion ``clk`` 236.9 to 282.0 ps at SS and
132.9 to 158.0 ps at FF, SLVT 8.76%).

Release 1.2, the 975 MHz grade
==============================

The timing ECO, as in g975-5::

  timing_eco: before: setup -6.8 ps at SS (20 under 5 ps), hold 7.3 ps at FF (2 under 8 ps)
  timing_eco: 16 registers on 8 clock nets take a delay buffer on their clock
  timing_eco: 26 cells added or resized, 0 moved, 56 nets routed again

Sign-off of ``signoff/lsu_975.toml``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 67 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  structure    7 of 7 items passed, 99 s
  PASS  placement    4 of 4 items passed, 114 s
  PASS  crossings    2 of 2 items passed, 484 s
  PASS  frozen       4 of 4 items passed, 667 s
  PASS  equiv        6 of 6 items passed, 721 s
  PASS  grid         7 of 7 items passed, 818 s
  PASS  lvs          7 of 7 items passed, 875 s
  PASS  coverage     3 of 3 items passed, 1520 s
  PASS  parasitics   3 of 3 items passed, 1870 s
  PASS  electrical   13 of 13 items passed, 1870 s
  PASS  slack        36 of 36 items passed, 1874 s
  PASS  corners      11 of 11 items passed, 1874 s
  PASS  bench        14 of 14 items passed, 2152 s
  PASS  rtl          6 of 6 items passed, 2156 s
  PASS  power        3 of 3 items passed, 2401 s
  PASS  macros       11 of 11 items passed, 2566 s
  PASS  routing      6 of 6 items passed, 3275 s
  PASS  ir           2 of 2 items passed, 3442 s
  PASS  gatesim      22 of 22 items passed, 3716 s
  PASS  drc          3 of 3 items passed, 4670 s
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 4707 s
  PASS  exceptions   3 of 3 items passed, 5121 s
  PASS  clocks       13 of 13 items passed, 5121 s
  PASS  constrained  19 of 19 items passed, 5121 s
  PASS  sdc          20 of 20 items passed, 5123 s
          note: the design's flow.sdc names constraints/lsu_func.sdc, which the main [[mode]] does not list
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lsu_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline against 1.0's routed layout) showed no
change. The figures of the grade's sign-off (``build/signoff/g975/report.json``) equal those
of g975-5 in the working build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (1.1 the same unless named)
     - 1.2
   * - setup_slack_ns (SS), hold_slack_ns (FF)
     - 0.02403, 0.008009
     - 0.003291, 0.008807
   * - port_skew_ns, clock_slew_ps
     - 0.02551, 43.263
     - 0.03330, 50.659
   * - ir_drop_pct
     - 2.482
     - 2.687
   * - power_mw, leakage_power_mw
     - 159.729, 2.943
     - 173.063, 2.968
   * - synth_cells, placed_cells
     - 47,978, 58,498 (1.1: 46,790, 58,500)
     - 48,001, 59,238
   * - cell_area_um2, wire_length_um
     - 8,828.83, 871,258 (1.1: 8,829.02, 871,264)
     - 8,895.62, 860,809
   * - lines_percent, branches_percent, mutants
     - 100, 99.748, 30 of 30 and 20 of 20
     - 100, 99.748, 30 of 30 and 20 of 20

The own checks on the grade's layout, all in the same command, passed:

::

  PASS pin_order: 1634 ports at their places in the pin order, within half a track   (placed and routed)
  PASS scan_chains: 8 chains of 1295 to 1296 flops (1296, 1296, 1296, 1296, 1296, 1296, 1296, 1295)
  scan_shift: 8 chains, 1295 to 1296 flops, 10367 of 10367 flops shifted
  SCAN SHIFT PASS
  XPROP PASS                                                    (RTL, synthesized netlist)
  xprop: scan_out unknown in 195 of 708 checked cycles, cycles 8 to 203 after the resets fell (reported, not judged: the last flop of each chain, data in functional mode)
  XPROP PASS                                                    (routed netlist)
  clk             3784    235.6    262.7    297.9     62.4      350       80  PASS   (SS)
  cfg_clk           84    254.4    260.0    261.4      7.1      420       80  PASS   (SS)
  clk             3784    134.2    153.0    180.3     46.1      350       80  PASS   (FF)
  cfg_clk           84    146.5    152.1    154.1      7.6      420       80  PASS   (FF)
  PASS: SLVT is 11.92% of the standard cells, limit 32%
  compare_lef_pins: PASS, .../views_975/lsu.lef has the 1634 signal pins of .../views/lsu.lef in the same order, direction, layers and places, on a 193.752 x 288.63 um macro

The grade's views are in ``build/flow/views_975``. Their manifest names checkout
``eedc872``, the grade (``clk`` 1.0256 ns, ``cfg_clk`` 2.0512 ns, ID 0x4C53_5503), the
layout run g975-4 and the timing ECO on its routed database, which together are the layout
that the runs call g975-5.

What this run leaves open
=========================

* The sdc check of the grade notes that the grade's design file names 1.0's constraints
  (``constraints/lsu_func.sdc``) as its flow SDC. The grade's design file is derived from
  the locked one by replacing the ID value and the period only, so its flow entry still
  names 1.0's file; the grade's flow and its sign-off modes use
  ``constraints/lsu_975_func.sdc``. The note is not a failure, and the file was not changed
  after this run, since that would change an input of the recorded sign-off.
* Further DRC draws were not run on the grade's layout.
* The release run with ``--release`` followed from commit ``de421e4`` (release-3,
  ``runs/release-3.rst``).
