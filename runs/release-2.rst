=====================================
release-2: the release run of 1.1
=====================================

We cloned the repository at commit ``840151c`` (which holds ``runs/signoff.csv`` from
signoff-5 for both configurations) into a fresh folder with an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` once. It rebuilt release 1.0 (layout
full-7, the same final DEF digest), made the ECO again (layout eco-1, the same final DEF as
signoff-5's), wrote the views of both layouts, and signed off both configurations under the
release bars, where an open item fails, each followed by the own checks. It ended with exit
0 after 94 minutes 1 second.

Release 1.0, ``signoff/lsu.toml``::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff/lsu_eco.toml``::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  grid         7 of 7 items passed, 92 s
  PASS  design       14 of 14 items passed, 201 s
  PASS  frozen       6 of 6 items passed, 240 s
  PASS  crossings    2 of 2 items passed, 273 s
  PASS  lvs          7 of 7 items passed, 365 s
  PASS  equiv        6 of 6 items passed, 406 s
  PASS  macros       11 of 11 items passed, 675 s
  PASS  coverage     3 of 3 items passed, 1015 s
  PASS  electrical   13 of 13 items passed, 1029 s
  PASS  parasitics   3 of 3 items passed, 1031 s
  PASS  corners      11 of 11 items passed, 1036 s
  PASS  slack        36 of 36 items passed, 1036 s
  PASS  routing      6 of 6 items passed, 1094 s
  PASS  rtl          6 of 6 items passed, 1099 s
  PASS  bench        14 of 14 items passed, 1241 s
  PASS  gatesim      22 of 22 items passed, 1296 s
  PASS  power        3 of 3 items passed, 1384 s
  PASS  ir           2 of 2 items passed, 1526 s
  PASS  mutants      2 of 2 items passed, 1745 s
  PASS  drc          3 of 3 items passed, 1749 s
  PASS  exceptions   3 of 3 items passed, 2700 s
  PASS  clocks       13 of 13 items passed, 2701 s
  PASS  constrained  19 of 19 items passed, 2701 s
  PASS  sdc          20 of 20 items passed, 2703 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held every main figure of both configurations within 2% of
``runs/signoff.csv``. The own checks passed on both layouts: floorplan and pin order, scan
shift through the eight chains, the four-state reset check on the RTL and the synthesized
netlist, insertion delay at both corners and the Vt mix, and in ``make views`` and ``make
eco-views`` the hand-off SDC checks and the abstract's pin order check. The manifest of the
1.1 views names the layout run eco-1, checkout ``840151c`` and the ECO
(``eco/id_revision.tcl on the routed database of run full-7, ID register 0x4C53_5502``).

The verdict of release 1.1 is SIGNOFF PASS under the release bars. The limits that it
leaves to estimates or samples are the SRAMs' typical-only views and the sampled DRC
(runs/drc-1.rst).
