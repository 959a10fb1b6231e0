=============================================================
release-3: the release run of releases 1.0, 1.1 and 1.2
=============================================================

We cloned the repository at commit ``de421e4`` (which holds ``runs/signoff.csv`` with the
rows of signoff-6 for the three configurations) into a fresh folder with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` once. It rebuilt release
1.0 (layout full-7) with its views, checked that its final DEF is the released one, made
the 1.1 ECO on its routed database (layout eco-1) with its views, built the 975 MHz grade
(synthesis at the grade's clock, layout g975-4 and the timing ECO that makes g975-5) with
its views, ran the own checks on every layout, and signed off the three configurations
under the release bars, where an open item fails, whole and side by side. It ended with
exit 0 after 8,134 s (135 minutes 34 seconds); the same command took 105 minutes 25
seconds in signoff-6.

Release 1.0 and 1.1
===================

::

  check-eco-start: PASS, build/flow/results/asap7/lsu/base/6_final.def is the released layout
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  eco: 2 cells added, 3 fill cells removed, nets edited: _023658_, _023660_, _023661_, _023671_, _023687_, eco_id_revision_0_out, eco_id_revision_1_out
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those of signoff-6 and signoff-5 (setup +24.0 ps at SS, hold +8.0 ps at
FF, power 159.73 mW, 47,978 and 46,790 cells after synthesis), and the record check held
every main figure within its bar of ``runs/signoff.csv``.

Release 1.2, the 975 MHz grade
==============================

The timing ECO, as in g975-5 and signoff-6::

  timing_eco: before: setup -6.8 ps at SS (20 under 5 ps), hold 7.3 ps at FF (2 under 8 ps)
  timing_eco: 16 registers on 8 clock nets take a delay buffer on their clock
  timing_eco: 26 cells added or resized, 0 moved, 56 nets routed again

Sign-off of ``signoff/lsu_975.toml`` under the release bars::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 136 s
  PASS  structure    7 of 7 items passed, 151 s
  PASS  design       14 of 14 items passed, 178 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 488 s
  PASS  crossings    2 of 2 items passed, 768 s
  PASS  lvs          7 of 7 items passed, 822 s
  PASS  equiv        6 of 6 items passed, 920 s
  PASS  frozen       4 of 4 items passed, 1095 s
  PASS  grid         7 of 7 items passed, 1938 s
  PASS  rtl          6 of 6 items passed, 1997 s
  PASS  macros       11 of 11 items passed, 2429 s
  PASS  bench        14 of 14 items passed, 2430 s
  PASS  routing      6 of 6 items passed, 2506 s
  PASS  coverage     3 of 3 items passed, 2560 s
  PASS  electrical   13 of 13 items passed, 2842 s
  PASS  parasitics   3 of 3 items passed, 2845 s
  PASS  slack        36 of 36 items passed, 2849 s
  PASS  corners      11 of 11 items passed, 2849 s
  PASS  power        3 of 3 items passed, 3050 s
  PASS  gatesim      22 of 22 items passed, 3254 s
  PASS  ir           2 of 2 items passed, 3468 s
  PASS  drc          3 of 3 items passed, 5045 s
  PASS  mutants      2 of 2 items passed, 5119 s
  PASS  exceptions   3 of 3 items passed, 6258 s
  PASS  clocks       13 of 13 items passed, 6259 s
  PASS  constrained  19 of 19 items passed, 6260 s
  PASS  sdc          20 of 20 items passed, 6262 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lsu_975: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line equals signoff-6's: ``synth_cells=48001 die_area_um2=55923
cell_area_um2=8895.6 wire_length_um=8.6081e+05 power_mw=173.06 period_ns=1.0256
setup_slack_ns=0.003291 hold_slack_ns=0.008807 bench_loads_per_cycle=2
bench_load_to_use_cycles=8``. The own checks on the grade's layout passed with the figures
of signoff-6: floorplan and pin order (1,634 ports), eight chains of 1,295 to 1,296 flops
with 10,367 of 10,367 flops shifted, the four-state check on the RTL, the synthesized and
the routed netlist (``scan_out`` reported, not judged, as in signoff-6), insertion at the
port registers ``clk`` 235.6 to 297.9 ps at SS (skew 62.4 ps) and 134.2 to 180.3 ps at FF,
``cfg_clk`` 254.4 to 261.4 ps at SS, SLVT 11.92% of the cells, and the abstract's 1,634
signal pins equal to 1.0's in order, direction, layers and places.

The manifest of the grade's views (``build/flow/views_975/MANIFEST``) names checkout
``de421e4``, the grade (``clk`` 1.0256 ns, ``cfg_clk`` 2.0512 ns, ID 0x4C53_5503), the
layout run g975-4 and the timing ECO on its routed database (together the layout g975-5).

Timing views per corner
=======================

Each corner's timing view is written in a session of its own, with only that corner's
Liberty loaded, from the hand-off SDC without ``set_driving_cell`` (``flow/views.tcl``),
since with both corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the parent. We read the first entry of the clock-to-output tables of the
grade's two views from this run: the fastest output is ``cfg_arready`` at 344.6 ps in
``lsu_slow.lib`` and 195.0 ps in ``lsu_fast.lib``, the slowest ``cfg_rdata[3]`` at
617.6 ps and 326.3 ps, so the fast view carries the fast corner's delays. The views of
1.0 and 1.1, written by the same steps, read the same way: ``cfg_bvalid`` 334.4 ps slow
and 186.9 ps fast, ``scan_out[6]`` 536.7 ps slow and ``scan_out[5]`` 290.4 ps fast as the
slowest. Only the first entry of each output's first clock-to-output table was read
(564 outputs per view).

The verdict of the three releases is SIGNOFF PASS under the release bars. The limits
that they leave to estimates or samples are the SRAMs' typical-only views and the sampled
DRC (116 of 580 windows per run; runs/drc-1.rst for 1.1), as listed in the README.
