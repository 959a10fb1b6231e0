=========================================================
signoff-5: the whole recorded run of release 1.0 and 1.1
=========================================================

We cloned the repository at commit ``bc97b82`` into a fresh folder with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once. It synthesized the
frozen RTL, rebuilt release 1.0 (layout full-7) with its views, checked that its final DEF
is the released one, made the ECO on its routed database (layout eco-1) with the views of
that layout, and signed off both layouts whole, each followed by the project's own checks.
It ended with exit 0 after 92 minutes 44 seconds. Both configurations wrote their figures
to ``runs/signoff.csv``, which is committed.

Release 1.0
===========

::

  check-eco-start: PASS, build/flow/results/asap7/lsu/base/6_final.def is the released layout
  SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rebuilt layout is full-7 byte for byte (the same final DEF digest as release 1.0), so
every figure of signoff-4 stands: setup +24.0 ps at SS, hold +8.0 ps at FF, IR drop 2.48%,
power 159.7 mW, 47,978 cells after synthesis. The own checks passed on the placed and the
routed layout: floorplan and pin order, scan shift through the 8 chains (1,295 to 1,296
flops, 10,367 of 10,367 shifted), the four-state check on the RTL and the synthesized
netlist, insertion delay (``clk`` 236.9 to 282.0 ps at SS, 132.9 to 158.0 ps at FF) and the
Vt mix (SLVT 8.76%).

Release 1.1
===========

::

  eco: read_data[0]: OA21x2_ASAP7_75t_R eco_id_revision_0 at (20.034, 7.830) um drives _061063_/A1, was _023660_; 2 fill cells removed
  eco: read_data[1]: OR2x2_ASAP7_75t_R eco_id_revision_1 at (19.980, 8.370) um drives _061069_/A1, was _023671_; 1 fill cells removed
  eco: 2 cells added, 3 fill cells removed, nets edited: _023658_, _023660_, _023661_, _023671_, _023687_, eco_id_revision_0_out, eco_id_revision_1_out

Sign-off of ``signoff/lsu_eco.toml``::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  placement    4 of 4 items passed, 53 s
  PASS  size         2 of 2 items passed, 61 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  design       14 of 14 items passed, 139 s
  PASS  frozen       6 of 6 items passed, 313 s
  PASS  crossings    2 of 2 items passed, 417 s
  PASS  equiv        6 of 6 items passed, 420 s
  PASS  lvs          7 of 7 items passed, 442 s
  PASS  electrical   13 of 13 items passed, 601 s
  PASS  parasitics   3 of 3 items passed, 605 s
  PASS  corners      11 of 11 items passed, 607 s
  PASS  slack        36 of 36 items passed, 608 s
  PASS  macros       11 of 11 items passed, 841 s
  PASS  rtl          6 of 6 items passed, 842 s
  PASS  coverage     3 of 3 items passed, 889 s
  PASS  bench        14 of 14 items passed, 889 s
  PASS  power        3 of 3 items passed, 1251 s
  PASS  routing      6 of 6 items passed, 1295 s
  PASS  gatesim      22 of 22 items passed, 1359 s
  PASS  ir           2 of 2 items passed, 1444 s
  PASS  drc          3 of 3 items passed, 1755 s
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1761 s
  PASS  exceptions   3 of 3 items passed, 2413 s
  PASS  clocks       13 of 13 items passed, 2414 s
  PASS  constrained  19 of 19 items passed, 2414 s
  PASS  sdc          20 of 20 items passed, 2420 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
  SIGNOFF PASS lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline, placement, clock tree) showed 0 changes.
Equivalence proved the ECO netlist equal to the synthesis of the patched copy, and the RTL
check matched it to the patched RTL. The testbench, its gate simulation on the ECO netlist
(the config run reads 0x4C53_5502), mutants (30 of 30, 20 of 20) and coverage (100% of
lines, 99.7% of branches) ran on the patched copy. Every timing figure equals release
1.0's, since the worst paths lie far from the two new cells (runs/eco-1.rst). The own checks
on the ECO layout all passed, with the same figures as on 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - cell_area_um2
     - 8,828.83
     - 8,829.02
   * - wire_length_um
     - 871,258
     - 871,264
   * - synth_cells
     - 47,978
     - 46,790 (the patched copy)
   * - setup_slack_ns, hold_slack_ns
     - 0.02403, 0.008009
     - 0.02403, 0.008009
   * - power_mw
     - 159.729
     - 159.729

The views of the ECO layout are in ``build/flow/views_eco``, and their manifest names the
layout run eco-1 and the ECO.

Not run here: further DRC draws (runs/drc-1.rst) and the release run, which follows with
``--release``.
