=================================
Gallinule-LSU integration notes
=================================

Each core carries two Gallinule-LSU slices (``lsu``). A slice sits with its long west
edge toward the register file, between issue and results on the west, translation and
completion on the north, the L2 slice on the east, and the configuration fabric and scan
on the south. These notes say what the parent must provide and what it can rely on. The
port-level behaviour is specified in *Gallinule-LSU interface*.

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

Insertion delay and port budgets
================================

Insertion delay at the registers is at most 350 ps on ``clk`` and 420 ps on ``cfg_clk``,
with at most 80 ps of skew among the port registers. The issue queue, register file and
L2 slice are built to the same insertion, so the port registers on both sides line up and
the budgets below hold as stated. The project's insertion report gives the figure per
clock at the port registers, from the clock tree run.

Budgets are the external share of the cycle, counted from the mean clock arrival at the
port registers, with a minimum delay of zero. The parent's launch and wire must fit in the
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
those outputs takes both 1,000 ps budgets, which leaves about 190 ps inside. ``clk`` and
``rst_n`` enter at the middle of the west edge. The abstract gives the pin order along
each edge.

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

Power
=====

The block is fed over its M9 supply straps, which are its supply pins, and the parent's
grid lands on them. The specification's 3% static drop is this
block's own share, measured from its M9 pins at the typical corner with 4 mW assumed per
SRAM, and the parent budgets the drop of its grid to those pins on top of it. M8 and
M9 are used for power inside the block, and signals stay on M1 to M7.

Hand-off
========

The block is handed over as GDS, a LEF abstract with its own pin order, Liberty views,
the netlist, SPEF, the SDC by mode (``func`` and ``shift``), and the insertion delay
report per clock at the port registers. Views whose timing rests on the SRAMs'
typical-only views carry that as an estimate.
