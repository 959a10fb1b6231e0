=================================
Gallinule-LSU integration notes
=================================

Each core carries two Gallinule-LSU slices (``lsu``). A slice sits with its long west
edge toward the register file, between issue and results on the west, translation and
completion on the north, the L2 slice on the east, and the configuration fabric and scan
on the south. These notes say what the parent must provide and what it can rely on. The
port-level behaviour is specified in *Gallinule-LSU interface*.

The block is 193.752 um wide and 288.63 um tall. The layout figures below come from the
routed layout of run full-10 (release 1.0 on the revised RTL) and the views that ``make
views`` built from it, and the sign-off figures from its sign-off run with ``--record``
(signoff-11), which passed. The layouts before the two revisions, full-7 and full-9, had the
same outline, pins, macros and grid.

Release 1.1 is full-10 with one functional ECO, which sets the revision byte of the ID
register (*Gallinule-LSU interface*, section Register map) and changes nothing else. Its
sign-off compares it with full-10 and found the ports, pin shapes, pin order, outline,
placement and clock tree unchanged, with two cells added in the sites of fill cells (run
signoff-11). The ECO edits eight nets; sign-off counts nine nets routed again, within the
release's own ceiling of nine, since the router moves one neighbouring net, ``net1407``,
whose M2 wire crossed the fill site of the new AND-OR cell, up off its pins.

The sign-off figures of these notes are the same for both layouts, and the insertion
reports of their views agree within 0.1 ps. On eco-4 the hand-off SDC of the shift mode at
the fast corner counts from another register at the same mean arrival,
``u_load_pipe1.error_event[9]`` (138.8 ps early, 160.3 ps late). The views handed over for
1.1 come from ``make eco-views``, and their manifest names the ECO and its layout run,
eco-4.

Run full-10 places the pins in the order of the table below. The floorplan check found every
port at its place in that order, and ``make views`` checked that the abstract lists the pins
in the same order, each on its edge and layer.

.. include:: pin_table.rst

Clocks and div_phase
====================

``clk`` is the 900 MHz core clock and enters at the middle of the west edge. The block
makes ``cfg_clk`` (450 MHz) itself by gating ``clk`` on alternate cycles, so the parent
supplies no second clock. It supplies the phase instead.

* ``div_phase`` must toggle every core cycle, during resets too. It is registered once
  inside, and *Gallinule-LSU interface*, section Configuration port, gives the ``clk``
  edge on which ``cfg_clk`` then rises.
* The parent drives ``div_phase`` from its divider so that our ``cfg_clk`` edges fall
  on the same ``clk`` edges as its AXI4-Lite master's clock. No reset is needed to keep
  the two in phase.
* If ``div_phase`` stops toggling, ``cfg_clk`` stops or runs at the core rate, and the
  configuration domain is then outside its timing.
* In scan shift ``scan_en`` opens the gate, and the configuration registers are clocked
  on every ``clk`` edge at the 10 ns shift period.

The Liberty views relate every arc to ``clk``, the block's only clock pin, because
``cfg_clk`` is made inside. The ``cfg_`` ports and ``cfg_rst_n`` are sampled and change
only on ``cfg_clk`` edges, so the parent times them from and to its AXI4-Lite master's
clock with a setup multicycle of 2 and a hold multicycle of 1 in ``clk`` cycles. Without
it, the parent's timer holds the 1,000 ps budgets to a single core cycle.

Resets
======

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk`` and
``cfg_rst_n`` on ``cfg_clk``, and ``div_phase`` must keep toggling while either is low.

* Power-on. Hold both resets low together for at least four core cycles, which spans two
  ``cfg_clk`` edges.
* Both resets together. The block frees both miss ids, including ids still draining after
  an earlier core reset, so the L2 slice must be reset over the same period or drop all
  requests of this slice.
* ``rst_n`` alone. Loads in flight are lost, the store queue is emptied, and the block
  walks its tags for 64 cycles, rejecting all requests until the walk ends. The L2
  keeps running. A miss request or store-through already on the L2 port stays there
  until the L2 takes it, and refills of misses from before the reset are taken and
  dropped. The refill port takes and drops those beats, except from the second cycle of
  the reset to the first cycle after it, when its ready is low. Dispatch resets its queue
  positions and credits at the same time.
* ``cfg_rst_n`` alone. The configuration registers and the error log return to their
  reset values, and the AXI4-Lite outputs stay low. The AXI4-Lite master must be reset
  with it. The core keeps running.

Port budgets
============

Budgets are the external share of the cycle, counted from the mean clock arrival at the
registers of the port's clock, with a minimum delay of zero. The parent's launch and wire must fit in the
budget for an input, and its capture path in the budget for an output. Inputs are assumed
driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 22

   * - Ports
     - Edge
     - Clock
     - Budget
     - Internal share
   * - ``iss_ld0_``, ``iss_ld1_``, ``iss_st_``, ``iss_sq_free``, ``std_``, ``res0_``,
       ``res1_``
     - west
     - clk
     - 445 ps
     - 666 ps
   * - ``rst_n``
     - west
     - clk
     - 445 ps
     - 666 ps
   * - ``xlt_ld0_``, ``xlt_ld1_``, ``xlt_st_``
     - north
     - clk
     - 500 ps
     - 611 ps
   * - ``cmp_``
     - north
     - clk
     - 555 ps
     - 556 ps
   * - ``l2_req_``, ``l2_rfl_``, ``l2_st_``
     - east
     - clk
     - 610 ps
     - 501 ps
   * - ``cfg_`` and ``cfg_rst_n``
     - south
     - cfg_clk
     - 1,000 ps
     - 1,222 ps
   * - ``div_phase``
     - south
     - clk
     - 445 ps
     - 666 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - clk
     - 40% in shift
     - 6 ns in shift

The internal share is the period less the budget, before the 35 ps setup uncertainty.
Every output of the block comes straight from a register, except that the AXI4-Lite
ready and valid outputs are also gated by ``cfg_rst_n``. That path from ``cfg_rst_n`` to
those outputs takes both 1,000 ps budgets, which leaves about 190 ps inside.

Budgets in the hand-off SDC
---------------------------

Our own constraints (``constraints/``) take the mean from sign-off's SDC procedure
``at_mean_arrival``, which averages the clock arrival over every register of the clock, midway between early and
late, and names the register nearest that mean as the reference. Each budget then counts
from the reference register's arrival. The hand-off SDC states the same budgets as plain
delays from the clock edge, so it needs nothing but the layout. Because the arrival
differs by about 100 ps between the corners, there is one file per mode and corner. The
arrivals of run full-10, from the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 20 24 24

   * - Mode
     - Corner
     - Clock
     - Mean of its registers
     - Reference register
     - Its arrival, early and late
   * - func
     - slow
     - clk
     - 258.0 ps
     - ``u_write_path.g_entry[1].block_q[38]``
     - 239.2 ps, 276.8 ps
   * - func
     - slow
     - cfg_clk
     - 264.6 ps
     - ``u_config.held_address[2]``
     - 246.2 ps, 283.1 ps
   * - func
     - fast
     - clk
     - 149.5 ps
     - ``u_refill.row_error_event[3]``
     - 138.6 ps, 160.4 ps
   * - func
     - fast
     - cfg_clk
     - 154.3 ps
     - ``u_config.held_address[11]``
     - 143.8 ps, 164.3 ps
   * - shift
     - slow
     - clk
     - 258.0 ps
     - ``u_write_path.g_entry[4].data_q[120]``
     - 239.8 ps, 276.3 ps
   * - shift
     - fast
     - clk
     - 149.6 ps
     - ``u_write_path.g_entry[7].block_q[32]``
     - 139.1 ps, 160.0 ps

An input's maximum delay is its budget plus the late arrival, and its minimum delay is the
early arrival. An output's maximum delay is its budget less the early arrival, and its
minimum delay is the late arrival, negated. A delay on ``cfg_clk`` already counts from
that clock's arrival at the divider's gate, so its numbers hold only the rest of the way.
Its input delays are also widened by the gate's spread between early and late arrival
(20.4 ps at the slow corner on full-10), which the timer credits back as common clock path.
At the slow corner a 445 ps input budget on ``clk`` thus becomes 721.804 ps and a 445 ps
output budget 205.805 ps.

A plain delay gets no credit for clock path that a port register shares with the
reference register, so the hand-off SDC is stricter than our own at some ports, by up to
20.4 ps at the slow corner on full-10 (the setup check of ``cfg_arready``). Sign-off's own
extraction of full-10 puts the mean arrival at the port registers of ``clk`` at 258.9 ps
(slow) and 150.5 ps (fast) (run signoff-11, clocks).

``make views`` checks each hand-off SDC against the mode's own constraints, on the same
layout and corner, and fails when the copy sources a file, names sign-off's SDC procedures
or an inner reference pin, differs in clocks, port delays, loads, drivers or exceptions, or
leaves any port slack more lenient. The same check runs alone as ``make check-handoff-sdc
CHECK_SDC=file CHECK_MODE=func CHECK_CORNER=slow``. On full-10 all four files pass. The
worst port slack under the functional hand-off SDC is +3.6 ps at the slow corner, a setup
check from ``cfg_rst_n`` to ``cfg_arready``, one of the AXI4-Lite outputs that it gates. At
the fast corner it is +3.0 ps, a hold check from ``cfg_rst_n`` to ``cfg_wready``.

Insertion delay and skew
========================

Insertion delay at the port registers is at most 350 ps on ``clk`` and 420 ps on
``cfg_clk``, with at most 80 ps of skew among the port registers of a clock. The issue
queue, register file and L2 slice are built to the same insertion, so that the port
registers on both sides of an edge line up and the budgets hold as stated. A neighbour
should aim its port registers at the mean of ours at each corner, or at the mean of the
group that faces it.

``make views`` writes the report for each corner (``lsu_insertion_slow.rpt``,
``lsu_insertion_fast.rpt``) from the routed layout and its extraction. A register counts
for a group when it captures from one of the group's inputs or launches one of its
outputs. The excerpt below is from the layout of run full-10, in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 16 16 14

   * - Group
     - Clock
     - Registers
     - Slow min / mean / max
     - Fast min / mean / max
     - Skew, slow
     - Skew, fast
   * - iss_ld0
     - clk
     - 48
     - 248.4 / 249.8 / 260.3
     - 146.5 / 147.6 / 152.7
     - 11.9
     - 6.2
   * - iss_ld1
     - clk
     - 48
     - 245.4 / 247.1 / 260.8
     - 144.4 / 145.9 / 153.1
     - 15.5
     - 8.8
   * - iss_st
     - clk
     - 47
     - 242.1 / 245.5 / 256.5
     - 139.7 / 143.0 / 151.1
     - 14.4
     - 11.4
   * - std
     - clk
     - 2,340
     - 245.7 / 251.6 / 258.5
     - 138.0 / 143.3 / 148.3
     - 12.8
     - 10.3
   * - res0
     - clk
     - 138
     - 254.8 / 264.5 / 265.7
     - 150.6 / 153.4 / 154.2
     - 10.9
     - 3.5
   * - res1
     - clk
     - 138
     - 250.1 / 267.4 / 269.8
     - 143.5 / 155.1 / 156.5
     - 19.7
     - 13.0
   * - xlt
     - clk
     - 120
     - 245.0 / 250.1 / 255.7
     - 144.3 / 148.3 / 151.0
     - 10.7
     - 6.7
   * - cmp
     - clk
     - 247
     - 236.1 / 254.6 / 266.3
     - 139.5 / 148.9 / 158.0
     - 30.3
     - 18.5
   * - l2
     - clk
     - 540
     - 231.5 / 248.4 / 270.2
     - 135.5 / 147.1 / 158.2
     - 38.7
     - 22.7
   * - cfg
     - cfg_clk
     - 84
     - 260.4 / 264.6 / 266.7
     - 151.4 / 154.3 / 155.8
     - 6.4
     - 4.4
   * - scan
     - cfg_clk
     - 1
     - 264.5
     - 153.9
     - 0
     - 0
   * - scan
     - clk
     - 15
     - 245.9 / 262.1 / 299.2
     - 141.0 / 151.2 / 168.2
     - 53.3
     - 27.3
   * - div_phase
     - clk
     - 1
     - 254.8
     - 150.6
     - 0
     - 0
   * - rst_n
     - clk
     - 836
     - 234.0 / 253.1 / 275.1
     - 134.6 / 147.8 / 158.2
     - 41.1
     - 23.7
   * - all
     - clk
     - 4,137
     - 231.5 / 252.1 / 299.2
     - 134.6 / 145.4 / 168.2
     - 67.7
     - 33.7
   * - all
     - cfg_clk
     - 84
     - 260.4 / 264.6 / 266.7
     - 151.4 / 154.3 / 155.8
     - 6.4
     - 4.4

Insertion is the rising clock arrival at the register's clock pin, counted from the clock
port and taken midway between the early and the late arrival. The ``rst_n`` registers
are counted in the totals. The limits are met at both corners. The report in the
views gives the earliest and latest register of each clock.

Power grid
==========

The block is fed over its M9 supply straps, which are its supply pins, and the parent's
grid lands on them. Each strap is 1.6 um wide and runs from y = 2.151 um (2.12 um for six of
the VSS straps) to about y = 286.5 um. The straps come in sets of one VDD and one VSS strap,
2 um apart, so each VSS strap starts 3.6 um east of its VDD strap. In run full-10, as in
full-9 and full-7, the VDD straps start at x = 9.51, 31.01, 57.12, 72.48, 87.84, 103.2,
118.56, 133.92, 149.28, 170.528 and 182.304 um, 11 of each net.

* Over the bank columns the sets are 15.36 um apart, one over each column and one over
  each channel between columns.
* The west logic band has two sets 21.5 um apart, and the east band over the store tag
  stack two sets 11.8 um apart.
* The gaps between the bands are 26.1 um on the west and 21.2 um on the east.

M8 straps run inside the block over the SRAMs only, and the block has no supply pin below
M9.

The specification gives the block 3% of the supply on each rail as its own share of the
static drop, at the typical corner with 4 mW per SRAM. Run full-10 takes 2.48% (17.4 mV,
VDD) and 2.37% (16.6 mV, VSS) of it in sign-off (run signoff-11, ir), so 0.52% of the
block's share is left. Sign-off held every M9 strap at the supply along its whole length.
The drop of the parent's grid down to our straps adds to ours and is budgeted at the
parent. A parent that feeds the straps at fewer points adds the drop along them, which is
not small because M9 is thin, and that drop counts against its own share.

Layers
======

The abstract blocks M1 to M9 over the whole outline, so the parent routes no signal and no
grid across the block. Only the pins are open, the signal pins on M4 and M5 at the edges
and the supply straps on M9. Inside, signal wires run on M2 to M7 and the clock on M5 to
M7. Sign-off found no signal wire on M1, M8 or M9 (run signoff-11, routing).

SQ_DEPTH and credits
====================

The store queue depth ``SQ_DEPTH`` is 18, chosen from 12 to 20 after the first synthesis
and frozen at RTL freeze. Dispatch must be built for the same value,
because the depth sets where the wrap bit of a position toggles and how many credits
dispatch starts with. *Gallinule-LSU interface*, section Store queue positions, gives
the encoding and the credit rules. Dispatch keeps its count of credits itself, so a flush
gives back the credits of the stores that it discards without a pulse from the block.

Parent obligations
==================

The block relies on the following, and the testbench keeps them.

* Translation. The page number of every request, taken or not, is presented on the same
  pipe's ``xlt_`` port in the cycle after the request.
* No page-crossing access. Issue splits a page-crossing load into a first and a last
  piece on the same pipe with the same tag and the same ``reverse``, the first ending at
  the last byte of the page and the last starting at byte 0 of the next. It dispatches a
  page-crossing store as two stores, each with a position and data of its own. Issue resends
  both pieces when the last piece returns replay.
* Tags. Tags are allocated in program order modulo 256 with at most 128 in flight, and two
  requests presented in the same cycle on different pipes have different tags. A rejected
  request or a replayed load is sent again with the same tag.
* Store queue positions. A store carries the position allocated to it in program order at
  the tail, and a load carries the position next to be allocated when it was dispatched.
  Dispatch allocates only with a credit.
* Store data. Each store's data is presented exactly once, for an allocated position, and
  not while the core is in reset or walking its tags. No data is presented for a store
  after the flush that discards it.
* Stores committed in order. ``cmp_commit_sqid`` moves only forward and never past the
  tail. A store is committed only after every older load has returned its result without
  replay, and every committed store gets its address and its data.
* Flush. ``cmp_flush_sqid`` is the position of the oldest store at or after the flush
  tag, and it never names a committed store, counting a commit in the same cycle.
* L2 ordering. The L2 keeps the ordering rule of *Gallinule-LSU interface*, section L2
  channels, so that a refill reflects the store-throughs it accepted before the miss
  request, and it sends refill beats and holds its payloads as that section gives.
* Configuration. The AXI4-Lite master follows the protocol's handshake rules on the same
  ``cfg_clk`` edges, and ``div_phase`` toggles every core cycle.
* Scan. ``scan_en`` and ``scan_in`` are held low in functional use.

Hand-off views
==============

``make views`` builds every view from the routed layout in one command, in a session of
its own for each corner, and fails if any step fails. It writes them to
``build/flow/views`` with a ``MANIFEST`` that lists each file with its corner, the layout
run, the commit of the checkout and a checksum. ``make eco-views`` builds the same views
of the release 1.1 layout into ``build/flow/views_eco``, and its manifest also names the
ECO.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - File
     - Corner
     - Content
   * - ``lsu.gds``
     - all
     - Layout, with the SRAMs as empty cells
   * - ``lsu.lef``
     - all
     - Abstract
   * - ``lsu.v``
     - all
     - Routed netlist with scan chains and clock tree
   * - ``lsu_slow.lib``, ``lsu_fast.lib``
     - slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C)
     - Timing model of the functional mode
   * - ``lsu_slow.spef``, ``lsu_fast.spef``
     - slow, fast
     - Parasitics of the routed layout
   * - ``lsu_func_slow.sdc``, ``lsu_func_fast.sdc``, ``lsu_shift_slow.sdc``,
       ``lsu_shift_fast.sdc``
     - slow, fast
     - Constraints by mode, with the budgets as plain delays for that corner
   * - ``lsu_insertion_slow.rpt``, ``lsu_insertion_fast.rpt``
     - slow, fast
     - Insertion delay at the port registers by clock and port group

* Each timing model is written with only its own corner loaded, because with several
  corners loaded a view takes the slow corner's clock-to-output, which hides hold misses
  at the parent. The models are written without the input driver, which they would
  otherwise count into every arc.
* Paths through the SRAMs rest on their typical-only Liberty views with a 10% derate at
  every corner, so the timing models are estimates.
* The kit has one set of extraction rules, so the two SPEF files are the same extraction.
  The corners differ in their Liberty.
* The GDS holds ``fakeram_256x64`` (16 placements) and ``fakeram7_64x256`` (6 placements)
  as empty cells. The ASAP7 platform gives these two macros as LEF, Liberty and Verilog
  only, without a layout. The parent merges a layout of each into its GDS under the same
  cell name, drawn to the platform's LEF of that macro (outline and M4 pins), so that the
  merge fills every placement at once.

975 MHz speed grade (release 1.2)
=================================

Release 1.2 is the same block at 975 MHz, three-eighths of the DDR5-5200 memory clock, and
drops into the slot of the 900 MHz part. Its sign-off holds it to release 1.0's routed
layout in ports, pin shapes, pin order and outline, and ``make grade-views`` compares its
abstract with 1.0's pin by pin (name, order, direction, layer and place), so the pin table
above, the edges and the layers hold unchanged. Its placement, routing and clock tree are
its own. The figures in this section come from the grade's layout of the revised RTL, run
g975-8 (after its timing ECO), and sign-off run signoff-11 (commit ``472ecbe``).

* ``clk`` has a period of 1.0256 ns and ``cfg_clk``, made inside as for 1.0, 2.0512 ns.
  ``div_phase`` keeps its rule. The multicycle of the ``cfg_`` ports stays 2 for setup and
  1 for hold in ``clk`` cycles.
* Port budgets keep the share of the cycle that the 900 MHz budgets give, since the
  neighbours move to the same clock: 410.76 ps for issue, store data, results, ``rst_n``
  and ``div_phase`` (40.05%), 461.52 ps for translation (45%), 512.29 ps for completion
  (49.95%), 563.06 ps for the L2 (54.9%), and 923.04 ps for AXI4-Lite (45% of ``cfg_clk``),
  each counted from the mean clock arrival at the port registers, as for 1.0. Scan shift
  is unchanged (10 ns, 40%).
* Insertion at the port registers of ``clk``: 218.1 to 291.0 ps at SS (mean 253.5 ps,
  spread 72.9 ps) and 124.3 to 175.8 ps at FF, within the 350 ps cap and the 80 ps skew.
  Sign-off reads the port registers within 43.1 ps of their mean at SS (bar 51.3 ps).
  ``cfg_clk``: 240.0 to 257.3 ps at SS. The parent's tree for the grade allows for these.
* The static drop with 4.34 mW per SRAM is 2.69% on VDD and 2.57% on VSS, within the 3%.
  The block draws 173.5 mW in the workload run at TT, against 159.9 mW for 1.0 at 900 MHz.
* The grade's views come from ``make grade-views`` into ``build/flow/views_975``, the same
  files as for 1.0, with the Liberty at 975 MHz; its manifest names the grade, its ID
  value, its layout run and the timing ECO on it.
* The ID register reads 0x4C53_5503.

Compact derivative (release 1.3)
================================

Release 1.3 is the 900 MHz block in a smaller slot of the same 2:3 shape, for cores whose
floorplan gives the slice less room. Its clocks, resets, port budgets, multicycles, grid
layers, blocked layers and views are those of release 1.0 above; the outline and the pin
positions are its own. The figures in this section come from the layout of run compact-6
(the revised RTL, after its ECO) and its sign-off run signoff-11 (commit ``472ecbe``).

* The die is 172.692 x 258.93 um (44,715.1 um2, 80.0% of 1.0's 55,922.6 um2), with the long
  edge on the west. The core is 168.372 x 254.61 um (3,118 sites by 943 rows) inside a
  2.16 um margin, as for 1.0.
* Every port stays on its 1.0 edge and layer (M4 on the west and east, M5 on the north and
  south), and the order of the pins along each edge is 1.0's. The positions and pitches are
  the derivative's own, listed in *Pin order of the compact derivative*
  (``doc/pin_table_compact.rst``, generated from ``flow/compact/pin_order_pipes.txt``).
  ``clk`` and ``rst_n`` stay at the middle of the west edge (128.46 and 127.5 um). The
  abstract ``build/flow/views_compact/lsu.lef`` lists the pins in that order, and ``make
  compact-views`` checks it against the table.
* The west edge carries its 865 pins at 0.192 to 0.432 um pitch (1.0: 0.192 to 0.48 um),
  the L2 pins of the east edge lie between 2.99 and 126.54 um at 0.24 um pitch, below the
  store pipe's tag SRAMs, which stand flush with the north-east corner and block M4 there,
  and the translation ports of the north edge each sit just west of their tag copy.
* Insertion at the port registers of ``clk``: 270.2 to 323.1 ps at SS (mean 286.2 ps,
  skew 52.8 ps) and 151.4 to 187.1 ps at FF, within the 350 ps cap and 80 ps skew;
  ``cfg_clk`` 270.8 to 299.4 ps at SS. Sign-off reads the port registers within 33.8 ps of
  their mean at SS (bar 55.6 ps). The parent's tree for the derivative allows for
  these.
* The static drop with 4 mW per SRAM is 2.93% on VDD, at bank 7's SRAM in the south-east,
  and 2.37% on VSS, within the 3%. The block draws 160.4 mW in the workload run at TT
  (1.0: 159.9 mW).
* The views come from ``make compact-views`` into ``build/flow/views_compact``, the same
  files as for 1.0, and the manifest names the derivative, its ID value and its layout run.
* The ID register reads 0x4C53_5504.

What a parent changes to use the derivative instead of release 1.0:

* The slot in its floorplan: the new outline, with the block's west edge still facing the
  register file.
* Its routes to the block's pins, which keep their edges and their order along each edge
  but move to the positions of the derivative's pin table.
* Its clock tree target for the block's insertion, and its timing run with the derivative's
  Liberty, SPEF and hand-off SDC.
* Its GDS merge of the SRAMs, which stand at new places (the GDS leaves them empty, as for
  1.0).
