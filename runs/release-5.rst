=====================================================================
release-5: release run of the four releases on the revised RTL
=====================================================================

The run
=======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit ``4044f4f``
beside the locked files, with an empty build folder, from 01:25 to 03:11 UTC (exit 0 after 106 min 12 s).
The layouts rebuilt are those of signoff-10: full-9, eco-3, g975-7 and compact-4
(``check-eco-start`` PASS: 1.0's final DEF is the released one). 1.0, 1.1 and 1.3 were signed
off side by side at four jobs each, the grade at six jobs once the first of them had ended,
while the own checks ran.

Sign-off under the release bars
===============================

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time of its slowest check
     - Lock and record
   * - ``signoff/lsu.toml`` (1.0, full-9)
     - SIGNOFF PASS, 29 passed
     - 2,828 s
     - lock 3 of 3; record 21 of 21 against ``runs/signoff.csv``
   * - ``signoff/lsu_eco.toml`` (1.1, eco-3)
     - SIGNOFF PASS, 30 passed
     - 2,800 s
     - lock 2 of 2; record 21 of 21
   * - ``signoff/lsu_compact.toml`` (1.3, compact-4)
     - SIGNOFF PASS, 29 passed
     - 2,638 s
     - lock 3 of 3; record 22 of 22
   * - ``signoff/lsu_975.toml`` (1.2, g975-7)
     - SIGNOFF PASS, 30 passed
     - 2,804 s
     - lock 3 of 3; record 21 of 21

The record check compares each run's figures with the rows that signoff-10 wrote to
``runs/signoff.csv``, so every figure of signoff-10 (``runs/signoff-10.rst``) holds for this
run. The release run compares and does not write, so ``runs/signoff.csv`` is unchanged.

Own checks
==========

As in signoff-10, all passed: ``check-eco-start``; floorplan and pin order on all four
layouts; the grade's abstract against 1.0's; the bench derivation checks of the grade and the
derivative; scan shift; the four-state checks; insertion at both corners; Vt mix.

What it decided
===============

All four releases on the revised RTL pass sign-off under the release bars, with the lock
compared: 1.0, 1.1, 1.2 and 1.3 are released.
