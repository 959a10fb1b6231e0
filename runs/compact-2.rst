==================================================================
compact-2: the derivative's clock buffers kept in the L2 band
==================================================================

Cause
=====

signoff-7 failed the derivative on clock slew at TT: 71.8 ps against 60 ps at 60 refill data
registers in the 12 um east band that ``flow/compact/regions.tcl`` keeps the L2 port registers to
(runs/signoff-7.rst). We listed every clock leaf buffer of compact-1's database after the clock
tree that stands more than 20 um from the centroid of its loads. Ten leaf buffers of one clock
gate (net ``_012996_``) stood together at (154 to 158, 89) um, just north of bank 7's low SRAM and
west of the band, while their 3 to 35 registers lay in the band between y = 4 and 74 um: up to
82 um away. The band is the region of a group, and the legalizer keeps every cell that is not a
member outside it. The tree builder puts each leaf buffer at its registers' centroid, inside the
band, and the legalizer that follows the tree moved each one out to the nearest free place.

Fix
===

``flow/compact/clock_tree_post.tcl`` (commit ``822d062``) is the derivative's step after the tree.
A buffer whose loads are all register clock pins in the band's group, or buffers that have joined
it, joins the group and goes back to its loads' centroid, clamped into the band, and the design is
legalized. Then release 1.0's steps after the tree run unchanged (``flow/clock_tree_post.tcl``), and
the buffers that those put on clock nets of the band would join after them. Releases 1.0, 1.1 and
1.2 do not use the step; their settings and scripts are unchanged.

The run
=======

``make compact-cts`` and ``make compact-eco-final`` from compact-1's placement (same netlist,
settings and scripts up to the clock tree), eight threads, commit ``822d062``.

.. list-table::
   :header-rows: 1

   * - Stage
     - compact-2 (the flow's own timing, with its margins)
     - compact-1
   * - Clock tree
     - 24 clock buffers joined the band, moved up to 88.9 um, each legalized within 1.2 um of
       its place; clock gate delay rounds 27, 17 and 6 gates; setup -11.1 ps (1 endpoint), hold
       +8.1 ps at FF
     - rounds 29, 12 and 1; setup -14.6 ps (5 endpoints), hold +8.1 ps
   * - Global route
     - overflow 31 tracks (M2 4, M4 7, M6 20); setup +3.7 ps, hold +11.7 ps
     - 26 tracks; setup -10.6 ps, hold +11.2 ps
   * - Detailed route
     - 0 violations (8,823 in the first iteration); 872,109 um
     - 0 violations; 874,147 um
   * - Final
     - setup +14.9 ps at SS, hold +12.3 ps at FF; 29,609 um2 of cells, 69%
     - setup +10.5 ps, hold +12.4 ps
   * - ECO (``compacte``)
     - 1 cell resized for slew, 2 nets routed again; timing unchanged
     - 12 cells resized, 24 nets

After the clock tree no leaf buffer with loads in the band stands more than 20 um from their
centroid. Ten leaf buffers elsewhere still do (20.0 to 55.2 um, each with 1 to 8 loads outside
the band); none of their nets is among the eight slowest clock nets at TT below, which run from
48.8 down to 32.4 ps.

Clock figures of the routed layout after the ECO
================================================

- Clock slew at TT, in a session of our own that read the TT Liberty of the three flavours, the
  flow's extracted SPEF and the functional constraints, and listed the slowest clock pin per
  net: 48.8 ps at bank 7's high SRAM (its own clock buffer), 33.5 ps at the slowest register
  net. The same session on compact-1e read 70.6 ps at ``clknet_leaf_7__012996_`` (sign-off:
  71.8 ps). This is a diagnosis, not sign-off's figure: the whole run signoff-8 judges it.
- Insertion at the port registers (``make insertion-delay``): ``clk`` 251.9 to 303.2 ps at SS
  (mean 272.4, skew 51.3 ps), 143.3 to 178.8 ps at FF (skew 35.5 ps); ``cfg_clk`` 264.1 to 266.4
  ps at SS. All limits met. The port registers lie within 30.8 ps of their mean at SS (sign-off's
  bar 55.6 ps).
- SRAM clock pins (``make sram-clock``, SS): -14.2 to +30.3 ps from the registers' mean of
  298.3 ps (compact-1e: -9.9 to +32.3 ps).

Not run here: sign-off and the other own checks on this layout; the whole run signoff-8 makes
them from a clean checkout of ``822d062``.
