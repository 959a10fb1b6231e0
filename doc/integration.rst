=================================
Gallinule-LSU integration notes
=================================

Each core carries two Gallinule-LSU slices (``lsu``). A slice sits with its long west
edge toward the register file, between issue and results on the west, translation and
completion on the north, the L2 slice on the east, and the configuration fabric and scan
on the south. These notes say what the parent must provide and what it can rely on. The
port-level behaviour is specified in *Gallinule-LSU interface*.

The block is 193.752 um wide and 288.63 um tall. The layout figures below come from the
routed layout of run full-4 and the views that ``make views`` built from it. That layout
still has the earlier pin placement, and the figures will be renewed with the layout that
takes the pin order below.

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
  dropped. The refill port takes those beats while ``rst_n`` is low because the logic
  behind it is reset only by both resets together. Dispatch resets its queue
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
arrivals of run full-4, from the flow's extraction:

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
     - 258.3 ps
     - ``u_refill.l2_req_addr[11]``
     - 239.5 ps, 277.2 ps
   * - func
     - slow
     - cfg_clk
     - 267.4 ps
     - ``u_config.read_data[6]``
     - 248.5 ps, 286.3 ps
   * - func
     - fast
     - clk
     - 150.9 ps
     - ``u_refill.beat_data[89]``
     - 140.3 ps, 161.4 ps
   * - func
     - fast
     - cfg_clk
     - 156.1 ps
     - ``u_config.read_data[1]``
     - 144.9 ps, 165.9 ps
   * - shift
     - slow
     - clk
     - 258.4 ps
     - ``u_bank3.read_data[46]``
     - 238.5 ps, 278.2 ps
   * - shift
     - fast
     - clk
     - 150.9 ps
     - ``u_store_queue.g_forward[1].u_forward.result_lane_data[43]``
     - 140.3 ps, 161.6 ps

An input's maximum delay is its budget plus the late arrival, and its minimum delay is the
early arrival. An output's maximum delay is its budget less the early arrival, and its
minimum delay is the late arrival, negated. A delay on ``cfg_clk`` already counts from
that clock's arrival at the divider's gate, so its numbers hold only the rest of the way.
Its input delays are also widened by the gate's spread between early and late arrival
(21.7 ps at the slow corner), which the timer credits back as common clock path. At the
slow corner a 445 ps input budget on ``clk`` thus becomes 722.153 ps and a
445 ps output budget 205.519 ps.

A plain delay gets no credit for clock path that a port register shares with the
reference register, so the hand-off SDC is stricter than our own at some ports, by up to
37.7 ps at the slow corner on full-4 (``l2_req_addr[11]``, launched by the reference register
itself). Sign-off's own extraction of full-4 puts the mean arrival on ``clk`` at 259.8 ps
(slow) and 152.3 ps (fast), about 1.5 ps later than the flow's (run signoff-2, clocks).

``make views`` checks each hand-off SDC against the mode's own constraints, on the same
layout and corner, and fails when the copy sources a file, names sign-off's SDC procedures
or an inner reference pin, differs in clocks, port delays, loads, drivers or exceptions, or
leaves any port slack more lenient. The same check runs alone as ``make check-handoff-sdc
CHECK_SDC=file CHECK_MODE=func CHECK_CORNER=slow``. On full-4 all four files pass, and
the worst port slack under the functional hand-off SDC is +12.4 ps at the slow corner
(``cmp_flush_sqid[2]``).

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
outputs. The excerpt below is from the layout of run full-4, in ps, and will be renewed
with the next layout.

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
     - 249.3 / 251.9 / 254.2
     - 147.0 / 148.0 / 149.4
     - 4.8
     - 2.4
   * - iss_ld1
     - clk
     - 48
     - 246.5 / 252.3 / 254.7
     - 145.1 / 148.3 / 149.7
     - 8.2
     - 4.6
   * - iss_st
     - clk
     - 47
     - 241.4 / 253.9 / 255.8
     - 141.6 / 148.8 / 150.2
     - 14.4
     - 8.5
   * - std
     - clk
     - 2,340
     - 246.2 / 254.8 / 264.0
     - 142.3 / 147.6 / 155.0
     - 17.8
     - 12.7
   * - res0
     - clk
     - 138
     - 249.9 / 266.6 / 269.1
     - 143.7 / 156.5 / 158.1
     - 19.2
     - 14.4
   * - res1
     - clk
     - 138
     - 248.9 / 279.3 / 280.9
     - 142.9 / 160.8 / 164.4
     - 32.0
     - 21.5
   * - xlt
     - clk
     - 120
     - 253.5 / 262.5 / 269.7
     - 148.4 / 153.1 / 158.0
     - 16.2
     - 9.6
   * - cmp
     - clk
     - 247
     - 240.9 / 252.4 / 268.1
     - 141.2 / 147.2 / 157.3
     - 27.2
     - 16.1
   * - l2
     - clk
     - 527
     - 244.0 / 253.9 / 262.9
     - 144.6 / 151.6 / 158.5
     - 18.9
     - 13.8
   * - cfg
     - cfg_clk
     - 84
     - 258.8 / 267.4 / 273.1
     - 150.8 / 156.1 / 159.9
     - 14.3
     - 9.0
   * - scan
     - clk
     - 15
     - 247.8 / 253.1 / 268.5
     - 142.2 / 147.8 / 157.8
     - 20.6
     - 15.6
   * - scan
     - cfg_clk
     - 1
     - 273.0
     - 159.7
     - 0
     - 0
   * - div_phase
     - clk
     - 1
     - 249.8
     - 143.6
     - 0
     - 0
   * - all
     - clk
     - 3,787
     - 240.8 / 256.0 / 280.9
     - 141.2 / 149.2 / 164.4
     - 40.1
     - 23.2
   * - all
     - cfg_clk
     - 84
     - 258.8 / 267.4 / 273.1
     - 150.8 / 156.1 / 159.9
     - 14.3
     - 9.0

Insertion is the rising clock arrival at the register's clock pin, counted from the clock
port and taken midway between the early and the late arrival. The ``rst_n`` registers
(486) are counted in the totals. The limits are met at both corners. The report in the
views gives the earliest and latest register of each clock.

Power grid
==========

The block is fed over its M9 supply straps, which are its supply pins, and the parent's
grid lands on them. Each strap is 1.6 um wide and runs from y = 2.151 um to about
y = 286.5 um. The straps come in sets of one VDD and one VSS strap, 2 um apart, so each
VSS strap starts 3.6 um east of its VDD strap. In run full-4 the VDD straps start at
x = 9.51, 31.01, 57.12, 72.48, 87.84, 103.2, 118.56, 133.92, 149.28, 170.528 and
182.304 um, 11 of each net.

* Over the bank columns the sets are 15.36 um apart, one over each column and one over
  each channel between columns.
* The west logic band has two sets 21.5 um apart, and the east band over the store tag
  stack two sets 11.8 um apart.
* The gaps between the bands are 26.1 um on the west and 21.2 um on the east.

M8 straps run inside the block over the SRAMs only, and the block has no supply pin below
M9.

The specification gives the block 3% of the supply on each rail as its own share of the
static drop, at the typical corner with 4 mW per SRAM. Run full-4 takes 2.48% (17.4 mV,
VDD) and 2.37% (VSS) of it in sign-off (run signoff-2, ir), so 0.52% of the block's share
is left. Sign-off held every M9 strap at the supply along its whole length. The drop of
the parent's grid down to our straps adds to ours and is budgeted at the parent. A parent
that feeds the straps at fewer points adds the drop along them, which is not small because
M9 is thin, and that drop counts against its own share.

Layers
======

The abstract blocks M1 to M9 over the whole outline, so the parent routes no signal and no
grid across the block. Only the pins are open, the signal pins on M4 and M5 at the edges
and the supply straps on M9. Inside, signal wires run on M2 to M7 and the clock on M5 to
M7. Sign-off found no signal wire on M1, M8 or M9 (run signoff-2, routing).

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
run, the commit of the checkout and a checksum.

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
