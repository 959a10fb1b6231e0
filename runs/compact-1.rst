=======================================================
compact-1: the compact derivative's layout and its ECO
=======================================================

We built the derivative with arrangement ``pipes`` and the settings of
``flow/compact/config.mk`` as chosen in compact-trial (commit ``df3ddc9``), from the
synthesized patched copy (46,872 cells), on eight threads: ``make compact-final``, then
the scripted ECO on its routed database, ``make compact-eco-final`` (variant ``compacte``,
commit ``d8ec0f4``, four threads). The own checks ran on both layouts and sign-off ran once
whole on the layout before the ECO.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own timing, with its margins)
   * - Floorplan
     - 3,118 sites by 943 rows, die 44,715.1 um2, 66.5% full; bands 40.62 um (north) and
       24.61 um (south), 33.55 um between the rows; 10 M9 sets
   * - Placement
     - 68.3% of the core; 498 L2 port registers held to a 12 um east band; setup met with
       ideal clocks
   * - Clock tree
     - clock gate delay rounds 29, 12 and 1 gates; no early port register; 22 SRAM clock
       buffers on nets at least 15 ps ahead of the registers' mean; setup -14.6 ps (5
       endpoints), hold +8.1 ps at FF
   * - Global route
     - overflow 26 tracks (M2 3, M4 7, M6 16), 1.028 m; setup -10.6 ps (3 endpoints),
       hold +11.2 ps
   * - Detailed route
     - 0 violations after the router's iterations (8,977 in the first); 874,147 um
   * - Final
     - setup +10.5 ps at SS, hold +12.4 ps at FF (extracted)

Sign-off before the ECO
=======================

``signoff run signoff/lsu_compact.toml -j 8`` on the layout of ``make compact-final``
passed every check it had finished when the ECO was made, but one::

  FAIL  electrical   11 of 13 items passed, 648 s
        fail slew/func/SS: 4 pins over; worst hold27450/Y 0.3432 ns (at most 0.32), hold27820/Y 0.3417 ns (at most 0.32)

The four pins are outputs of HB1xp67 hold delay cells that hold repair put on long nets.
Our own session on the flow's extraction read the same four and a fifth (hold27816/Y, 323.8
ps); the flow does not repair slew after routing.

The run went on to its end (78 minutes, with other runs beside it for most of that time).
Its figures: setup +6.8 ps at SS and hold +12.0 ps at FF (sign-off's extraction and 5% OCV),
IR drop 2.93% on VDD at bank 7's SRAM in the south-east and 2.37% on VSS (bar 3%), power
159.8 mW, die 44,715 um2 at 1.4994. These checks passed: lock, size, structure, placement,
grid, crossings, design, equiv, lvs, parasitics, slack, corners, macros, rtl, bench,
coverage, routing, gatesim, power, ir, drc, mutants and goals. The timing audit of the
functional mode at SS did not finish within sign-off's time-out of 60 minutes, so sdc,
exceptions, clocks and constrained ended in error::

  ERROR clocks       0 of 1 items passed, 4636 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The machine was oversubscribed for the last half hour of it, when a whole run was started
beside it. The configurations now set ``patience = 6``. The record item failed as well,
since no row of the derivative was in ``runs/signoff.csv`` yet.

The ECO
=======

``flow/timing_eco.tcl`` with ``SLEW_MARGIN=10`` repairs slew and capacitance within 10% of
their limits before setup and hold, on the extracted routed database, and routes again only
the changed nets::

  timing_eco: before: setup 7.1 ps at SS (0 under 5 ps), hold 12.4 ps at FF (0 under 8 ps)
  [INFO RSZ-0034] Found 12 slew violations.
  [INFO RSZ-0039] Resized 12 instances.
  timing_eco: 12 cells added or resized, 0 moved, 24 nets routed again

After it the five pins read 225 to 247 ps in our session, and no pin is over its limit.
Setup +10.5 ps at SS and hold +12.4 ps at FF are unchanged, and the router left no
violation.

Own checks on the ECO layout
============================

- Floorplan and pin order on the placed (68.3%) and the routed layout (69.1%, window 65.5 to
  74.5%): every rule passed, 1,634 pins at their places in ``flow/compact/pin_order_pipes.txt``.
- Scan shift: 8 chains of 1,295 to 1,296 flops, 10,367 of 10,367 shifted.
- Four-state check: RTL, synthesized netlist and routed netlist pass; on the routed netlist
  ``scan_out`` is unknown in 180 of 708 checked cycles (8 to 194 after the resets), reported
  and not judged, as for the grade.
- Insertion at the port registers of ``clk``: 245.6 to 297.2 ps at SS (skew 51.7 ps), 141.0
  to 176.0 ps at FF (35.0 ps); ``cfg_clk`` 262.1 to 265.1 ps at SS.
- SRAM clock pins (``make sram-clock``, SS): -9.9 to +32.3 ps from the registers' mean of
  294.0 ps; the tag SRAMs at +0.5 to +32.3 ps (the grade's: 48 to 72 ps late).
- Vt mix: SLVT 9.65% of the standard cells.

Not checked here: sign-off of the ECO layout, which the whole run signs off. The IR drop on
VDD (2.93% before the ECO) leaves 0.07 points of the 3% bar; the ECO resized 12 cells and
does not change the grid.
