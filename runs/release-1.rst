=====================================
release-1: the release run of 1.0
=====================================

We cloned the repository at commit ``e81c219`` (which holds ``runs/signoff.csv`` from
signoff-4) into a fresh folder with an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` once. It rebuilt layout full-7 again
(the same routed netlist as signoff-4's), wrote the views, ran sign-off whole under the
release bars, where an open item fails, and then the own checks. It ended with exit 0
after 42 minutes 28 seconds.

Sign-off's lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 43 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  lvs          7 of 7 items passed, 299 s
  PASS  crossings    2 of 2 items passed, 416 s
  PASS  macros       11 of 11 items passed, 434 s
  PASS  rtl          6 of 6 items passed, 437 s
  PASS  equiv        6 of 6 items passed, 438 s
  PASS  parasitics   3 of 3 items passed, 636 s
  PASS  electrical   13 of 13 items passed, 636 s
  PASS  slack        36 of 36 items passed, 638 s
  PASS  corners      11 of 11 items passed, 638 s
  PASS  bench        14 of 14 items passed, 756 s
  PASS  coverage     3 of 3 items passed, 771 s
  PASS  power        3 of 3 items passed, 1122 s
  PASS  routing      6 of 6 items passed, 1230 s
  PASS  ir           2 of 2 items passed, 1402 s
  PASS  gatesim      22 of 22 items passed, 1472 s
  PASS  drc          3 of 3 items passed, 1655 s
  PASS  mutants      2 of 2 items passed, 1671 s
  PASS  exceptions   3 of 3 items passed, 2201 s
  PASS  clocks       13 of 13 items passed, 2202 s
  PASS  constrained  19 of 19 items passed, 2202 s
  PASS  sdc          20 of 20 items passed, 2203 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held every main figure within 2% of ``runs/signoff.csv`` (a slack within
2% of the period). The own checks of the same command passed: the floorplan and pin order
check on the placed and routed layout, scan shift through the eight chains of the routed
netlist, the four-state reset check on the RTL and the netlist, the insertion delay at
both corners, the Vt mix, and in ``make views`` the four hand-off SDC checks and the
abstract's pin order check. The views' manifest names layout full-7 and checkout
``e81c219``.

The verdict of release 1.0 is SIGNOFF PASS under the release bars. The limits that it
leaves to estimates or samples are the same as signoff-4's: the SRAMs' typical-only
views, and DRC on 116 of 580 windows in the run (two more draws in signoff-4's record).
