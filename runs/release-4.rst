=====================================================================
release-4: the release run of releases 1.0, 1.1, 1.2 and 1.3
=====================================================================

We cloned the repository at commit ``dc29f0b`` (which holds ``runs/signoff.csv`` with the
rows of signoff-8 for the four configurations; the commits after ``822d062``, which
signoff-8 ran, change only records, documents and ``tools/README.rst``) into a fresh
folder, linked its build folder to an empty folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` once. It rebuilt release 1.0 (layout full-7) with its views,
checked that its final DEF is the released one, made the 1.1 ECO on its routed database
(layout eco-1) with its views, built the 975 MHz grade (layout g975-4 and its timing ECO,
g975-5) and the compact derivative (layout compact-2 and its ECO, compact-2e) with their
views, ran the own checks on every layout, and signed off the four configurations under
the release bars, where an open item fails. It ended with exit 0 after 192 minutes 46
seconds; the same command took 219 minutes 39 seconds in signoff-8.

Schedule
========

The builds and views took the first 34 minutes. The sign-off runs of 1.0, 1.1 and 1.3
started side by side at four jobs each; 1.0's ended first, after 5,350 s, and the grade's
run started then, at six jobs. The highest of our readings of the memory in use, taken about
every half hour, was 34 GB of the machine's 47 GB, and no process was killed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under ``--release``
     - Time of its sign-off run
   * - ``signoff/lsu.toml`` (1.0)
     - SIGNOFF PASS, 29 passed
     - 5,350 s
   * - ``signoff/lsu_eco.toml`` (1.1)
     - SIGNOFF PASS, 30 passed
     - 5,485 s
   * - ``signoff/lsu_975.toml`` (1.2)
     - SIGNOFF PASS, 30 passed
     - 4,122 s, started when 1.0's ended
   * - ``signoff/lsu_compact.toml`` (1.3)
     - SIGNOFF PASS, 29 passed
     - 6,603 s

Each run has one item more than in signoff-8: the record check, which under ``--release``
compares the run's figures with its row of ``runs/signoff.csv`` (20 of 20 items passed for
1.0, 1.1 and 1.2, 21 of 21 for the derivative, which adds its aspect). The figures lines of
the four equal those of signoff-8: setup +24.0 ps at SS and hold +8.0 ps at FF for 1.0 and
1.1 (159.73 mW), +3.3 ps and +8.8 ps for the grade (173.06 mW), +11.1 ps and +11.9 ps for
the derivative (159.77 mW, die 44,715 um2 at 1.4994, 46,850 cells after synthesis).

Release 1.0 and 1.1
===================

::

  check-eco-start: PASS, build/flow/results/asap7/lsu/base/6_final.def is the released layout
  eco: 2 cells added, 3 fill cells removed, nets edited: _023658_, _023660_, _023661_, _023671_, _023687_, eco_id_revision_0_out, eco_id_revision_1_out
  SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2, the 975 MHz grade
==============================

::

  timing_eco: before: setup -6.8 ps at SS (20 under 5 ps), hold 7.3 ps at FF (2 under 8 ps)
  timing_eco: 16 registers on 8 clock nets take a delay buffer on their clock
  timing_eco: 26 cells added or resized, 0 moved, 56 nets routed again
  SIGNOFF PASS lsu_975: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3, the compact derivative
===================================

Its ECO, as in compact-2e and signoff-8::

  timing_eco: before: setup 8.6 ps at SS (0 under 5 ps), hold 12.3 ps at FF (0 under 8 ps)
  timing_eco: 1 cells added or resized, 0 moved, 2 nets routed again

Sign-off of ``signoff/lsu_compact.toml`` under the release bars (notes left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 245 s
  PASS  lvs          7 of 7 items passed, 572 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 1072 s
  PASS  grid         7 of 7 items passed, 1105 s
  PASS  rtl          6 of 6 items passed, 1145 s
  PASS  parasitics   3 of 3 items passed, 1410 s
  PASS  electrical   13 of 13 items passed, 1414 s
  PASS  slack        36 of 36 items passed, 1417 s
  PASS  corners      11 of 11 items passed, 1417 s
  PASS  power        3 of 3 items passed, 1702 s
  PASS  coverage     3 of 3 items passed, 1871 s
  PASS  crossings    2 of 2 items passed, 1957 s
  PASS  bench        14 of 14 items passed, 1980 s
  PASS  ir           2 of 2 items passed, 2238 s
  PASS  macros       11 of 11 items passed, 2263 s
  PASS  routing      6 of 6 items passed, 3105 s
  PASS  gatesim      22 of 22 items passed, 3726 s
  PASS  drc          3 of 3 items passed, 4911 s
        note: the deck ran on 94 of the die's 468 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 5070 s
  PASS  exceptions   3 of 3 items passed, 6600 s
  PASS  clocks       13 of 13 items passed, 6601 s
  PASS  constrained  19 of 19 items passed, 6601 s
  PASS  sdc          20 of 20 items passed, 6603 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS lsu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
==========

Every own check passed on the four layouts, with the figures of signoff-8: floorplan and pin
order on the placed and routed layouts (the derivative's against
``flow/compact/pin_order_pipes.txt``, 1,634 ports, 69.1% of the core routed), scan shift
through the 8 chains of 1,295 to 1,296 flops, the four-state check on the RTL, the
synthesized netlist and the routed netlists of the grade and the derivative (``scan_out``
reported, not judged), insertion at the port registers and the Vt mix (SLVT 8.76%, 8.76%,
11.92% and 9.78%). The derivative's ``clk`` insertion: 251.9 to 303.2 ps at SS (skew 51.3
ps), 143.3 to 178.8 ps at FF (35.5 ps); ``cfg_clk`` 264.1 to 266.4 ps at SS and 150.5 to
152.9 ps at FF.

Views of the derivative
=======================

The run wrote the derivative's views into ``build/flow/views_compact``, with the abstract in
the derivative's pin order and checked against it. Reading its manifest afterwards, we found
that it named the layout "run compact-1", the layout before the L2 band's clock buffers were
kept in the band, and did not name the ECO on the routed database: the run name in
``mk/compact.mk`` had not been moved on with compact-2. Commit ``46b4ff3`` names run compact-2
and its ECO. In the build folder of this run we then wrote the derivative's views again from
``46b4ff3``, and a second time with the old run name into another folder, and compared the two
sets file by file: the GDS, abstract, netlist, Liberty, SPEF and insertion reports are
byte for byte the same, the four stand-alone SDC files differ only in their second line (the
comment that names the layout run), and the manifest in its run, checkout, ECO and time
lines and in the digests of those four SDC files. No sign-off check reads the views'
manifest or these comments, so the verdicts above stand; the manifest that
``make compact-views`` writes from ``46b4ff3`` on names compact-2.

Timing views per corner
=======================

Each corner's timing view is written in a session of its own, with only that corner's
Liberty loaded. We read the first entry of the first clock-to-output table of each of the
564 outputs in the derivative's two views from this run: the fastest is ``l2_st_data[14]``
at 354.1 ps in ``lsu_slow.lib`` and 194.6 ps in ``lsu_fast.lib``, the slowest
``res1_valid`` at 517.0 ps and 279.9 ps, and every output is faster in the fast view, so
the fast view carries the fast corner's delays. Only that one entry per output was read.

The verdict of the four releases is SIGNOFF PASS under the release bars. The limits that
they leave to estimates or samples are the SRAMs' typical-only views and the sampled DRC
(116 of 580 windows for 1.0, 1.1 and 1.2 and 94 of 468 for the derivative per run), as
listed in the README.
