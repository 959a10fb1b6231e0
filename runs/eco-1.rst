===================================================
eco-1: the layout revision as an ECO on release 1.0
===================================================

Release 1.1 changes one thing: the low byte of the ID register becomes the layout
revision, so 1.0 reads 0x4C53_5501 and 1.1 reads 0x4C53_5502. We made it as a functional
ECO on the routed database of release 1.0 (layout full-7), so that the closed layout is not
disturbed. The RTL and testbench change is ``eco/id_revision.patch``, which make applies to
a copy in ``build/eco/source``. The released RTL and scripts are unchanged, and the copy is
synthesized on its own (``make eco-synth``, 46,790 cells against 47,978 for 1.0, since
synthesis restructures freely).

The ECO layout eco-1 was first made on the rebuilt full-7 database of the working build
and signed off in a trial, then rebuilt from a clean checkout by the whole run signoff-5
(commit ``bc97b82``). Both gave the same ECO. The figures below are from signoff-5 unless
a line says otherwise.

Finding the change
==================

``make eco-changes`` compares the released synthesized netlist with the patched one,
register by register, in one sweep that lists every point that differs::

  Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 2 compare
  points seem to differ and 0 are not decided
  diagnosis: points that differ, ...: u_config.read_data[0]$_DFFE_PP_:data,
  u_config.read_data[1]$_DFFE_PP_:data

So the change is in the data cones of two read-data registers, bits 0 and 1, which are
exactly the bits in which 0x01 and 0x02 differ. The ECO script checks that agreement and
stops otherwise. It was seen to stop on a change list that named bit 2 in place of bit 1
(``the netlists differ in read_data bits 0 2, the ID values in bits 0 1``), and the list
step was seen to fail on the report of a plain strict run, which stops at the first
difference and leaves the rest open.

The cones before and after
==========================

Each read-data flop loads on ``read_fire`` through an AND-OR cell in front of its data pin:
one product term is the new value and ``read_fire``, the other the flop's own output and the
inverse of ``read_fire``. ``read_id`` loads on the same enable with the ID word's select
term, which is two nets: the address decodes to word 0, and the read is mapped and aligned.
The script finds all of these from the registers' RTL names and the pins of the cells at
their data pins, following repair buffers back to their source nets, and types in no name
from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Register
     - Load term, 1.0
     - Load term, 1.1
   * - ``read_data[0]``
     - value & info term & ``read_fire``, where the value is 1 for the ID word
     - (value & ~select) & info term & ``read_fire``: one OA21 reads the inverse select nets
       (the inputs of their inverters) and the old value
   * - ``read_data[1]``
     - value & mapped & ``read_fire``, where the value is 0 for the ID word
     - (value | word 0) & mapped & ``read_fire``: one OR2 reads the old value and the word-0
       net, and the mapped net that both terms share stays where it is

``eco/id_revision.tcl`` writes these two rules in general form, a cleared bit and a set bit,
and stops if a cone does not have the shape that a rule needs.

Cells and nets
==============

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Cell
     - Master
     - Place (um)
     - Sites
   * - ``eco_id_revision_0``
     - OA21x2_ASAP7_75t_R
     - (20.034, 7.830) FS
     - a DECAPx2 and a FILLERxp5, removed
   * - ``eco_id_revision_1``
     - OR2x2_ASAP7_75t_R
     - (19.980, 8.370) FS
     - a DECAPx2, removed

Both cells sit one row apart and 0.4 um from the AND-OR cells that they feed
(``_061063_`` and ``_061069_``). Each went into a run of fill cells of exactly its width,
so no gap was left and nothing was filled again. Detailed placement ran with every other
cell locked and moved neither new cell. The seven nets whose pins changed lost their wires
and were routed again by incremental global route and detailed route: the two new output
nets, the two old value nets and the three select nets. Detailed route ended with no
violation and the antenna check with none. The ECO stage took 6 s, and the final report,
extraction and GDS 35 s.

The comparison with the released layout (sign-off, frozen) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - ECO
     - Goal in ``signoff/lsu_eco.toml``
   * - cells_added
     - 2
     - at most 2: one cell for each changed register
   * - cells_removed
     - 0
     - 0 (the comparison counts no fill cell, and three were removed)
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - none set
   * - nets_rerouted
     - 7
     - at most 7: the OA21's three inputs and output, the OR2's two inputs and output
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes
     - kept

The ceilings were set from the two cones before the trial ran, as derived in the goals'
comments.

Timing
======

The worst paths of every mode and corner are the same paths with the same slack on both
layouts (sign-off, slack): setup +24.0 ps at SS and +226.0 ps at FF, hold +26.3 ps at SS and
+8.0 ps at FF, all far from the changed cones. At the two changed registers, ``make
eco-slack`` gives, from the mode's constraints with propagated clocks and the extracted
parasitics, without sign-off's 5% derate:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Data pin
     - Setup SS, 1.0 / 1.1
     - Setup FF, 1.0 / 1.1
     - Hold SS, 1.0 / 1.1
     - Hold FF, 1.0 / 1.1
   * - ``read_data[0]``
     - 752.0 / 706.3
     - 975.5 / 953.2
     - 81.2 / 81.0
     - 32.2 / 32.1
   * - ``read_data[1]``
     - 740.0 / 708.5
     - 972.2 / 956.8
     - 79.1 / 78.8
     - 30.8 / 30.7

All in ps. These figures were corrected after release 1.1: the first version of
``scripts/endpoint_slack.tcl`` read the constraints without marking the clock tree as
built, so the port budgets counted from an ideal clock and the worst paths, which start at
``cfg_araddr``, read 100 ps more setup and 20 ps less hold (setup at SS 853.0 / 807.3 and
840.9 / 809.5 ps, hold at FF 10.8 / 10.7 and 9.4 / 9.2 ps). The script now marks the tree
as built, as the flow and sign-off do, and the table holds its figures on the same two
layouts (the working build of the 975 MHz grade). What the ECO changes is the same in both
versions. Each cell adds about 40 ps on a ``cfg_clk`` path of 2,222 ps. Hold moves by
0.3 ps at most, because the shortest path runs through the hold term, which the ECO does
not touch, and the select nets carry one more load. The worst setup path through a new
cell (``cfg_araddr[11]`` to ``read_data[0]``, slow corner)::

  1379.5 v _061049_/Y (OR4x1_ASAP7_75t_R)
  1464.6 v _061055_/Y (OR4x1_ASAP7_75t_R)
  1523.0 ^ _061056_/Y (INVx2_ASAP7_75t_R)
  1608.9 ^ _061057_/Y (OA331x1_ASAP7_75t_R)
  1649.2 ^ eco_id_revision_0/Y (OA21x2_ASAP7_75t_R)
  1687.8 ^ _061063_/Y (AO32x1_ASAP7_75t_R)
   706.3   slack (MET)

Checks
======

* Sign-off of ``signoff/lsu_eco.toml``: equivalence of the ECO netlist with the patched
  synthesis (10,368 registers and 563 outputs proved), the RTL check against the patched
  RTL, the testbench, mutants and coverage on the patched copy, and the layout, timing and
  deck checks of the ECO layout. The trial failed one item, a ``frozen.except`` entry for
  the fill cells that matched nothing, since the comparison does not count fill cells. The
  entry was removed.
* Own checks on the ECO layout: floorplan and pin order (every check passed, 1,634 ports
  in place), scan shift through the 8 chains of the routed netlist, the four-state reset
  check on the patched RTL and its synthesized netlist, insertion delay at both corners
  (``clk`` 236.9 to 282.0 ps at SS, as for 1.0), and the Vt mix (SLVT 8.76%).
* ``make check-eco-start`` compares the rebuilt 1.0 final DEF with the digest of full-7's
  before the ECO starts. It failed on a copy with one cell moved by one site.

Not checked
===========

* The four-state reset check does not run on the routed netlists. There ``scan_out`` shows
  the last flop of a chain, which has no reset, and stays unknown for up to 122 cycles after
  the resets in functional mode (seen on the ECO netlist). The functional outputs were all
  known. The check runs on the synthesized netlists, as for 1.0.
* The endpoint slacks above come from our own timing session, not from sign-off, which
  reports the worst path of each group only.
* The DRC deck ran on sampled windows (runs/drc-1.rst). It checked the window of the two
  new cells (seed 6) but never window (2, 1), which four of the seven rerouted nets cross.
