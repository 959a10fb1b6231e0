===========================
Gallinule-LSU design review
===========================

The plan was reviewed before design work, from the requirements and the plan alone, by
working concrete cases through it. Each finding below came with a failing case, and the
plan was fixed where a fix is given. DR-13 to DR-17 come from the same review of the
architecture after those fixes, DR-18 to DR-21 from a reading of the first full
layout, DR-22 from the same review of the ECO for release 1.1, and DR-23 to DR-28 from a
review of the plan and limits of the 975 MHz speed grade (release 1.2). DR-29 to DR-31 are
the closure steps of that grade which changed the design, each with the report that gave
its reason. DR-32 to DR-36 come from a review of the plan of the compact derivative
(release 1.3), and DR-37 to DR-40 are its closure steps that changed the design. DR-41 to
DR-44 are closure steps of the layouts of the RTL revision. Runs are named by the testbench's ``+test`` name. The fixes are part of
*Gallinule-LSU specification* and *Gallinule-LSU interface*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A miss picks way 6 of a full set, which holds line X. Refill beat 0 writes the
       banks while the tag still says X, so a load of X hits and returns the new line's
       bytes, and a store to X that recorded way 6 later writes into the new line.
     - high
     - At the miss, the victim is invalidated in all three tag copies and every store
       queue entry on it loses its hit. No refill beat writes a bank until every load that
       read the old tag has passed stage 4.
     - miss, pipeline model
   * - DR-2
     - A store to line X misses and records no way. A younger load misses X and X is
       refilled before the store commits, so the refill lacks the store's bytes, and the
       store later only goes through to the L2. Loads keep hitting the old bytes.
     - high
     - At the refill's tag write every entry on the line takes the new way, and a store to
       a line with a miss in progress waits for that write. The L2 ordering rule fixes which
       store-throughs a refill reflects.
     - miss, message model
   * - DR-3
     - Both pipes miss X and X+16 in one cycle, or a load of X replays and misses again
       before the refill. Two requests go out and X lands in two ways, so the next lookup
       is two-hot.
     - high
     - Each miss is compared with both outstanding misses, with the other pipe's miss and
       with tag writes to its set since its tag read. On a match the load replays and sends
       nothing. The victim is never the other miss's way.
     - miss, random (with the RTL assertion that a tag compare is at most one-hot)
   * - DR-4
     - A line-crossing load's second pass reads the page number of the next request. An
       access at page offset 0xFF8 has bytes in a page with no page number. An 8-byte store
       at offset 0x03C spans two sets with one hit way.
     - high
     - The second pass reuses the first pass's page number. No access crosses a page,
       issue splits it, and one that does is logged as an error. A line-crossing store
       makes a second tag pass and keeps a way for each line.
     - cross
   * - DR-5
     - A younger load reads bank 2 just before an older store writes it and is released,
       and the load's byte selects no longer see the store. Two partial stores to one
       doubleword overlap their read-merge-writes and lose the first one's bytes.
     - high
     - An entry is released three cycles after its last bank write. A partial store's bank
       read waits while an older write to the same row is in flight.
     - forward, pipeline model
   * - DR-6
     - Miss id 0 for line X is outstanding at a core reset and the L2 keeps the refill.
       After the reset a miss to Y reuses id 0, and X's beats are written as Y.
     - high
     - Outstanding ids survive a core reset as draining, their beats are accepted and
       dropped, and a new miss takes only a free id. Both resets together clear them.
     - reset_core
   * - DR-7
     - An upset in one copy of one way makes every load on that pipe and set replay
       forever, leaves a store without an outcome, and spreads to all copies at the next
       refill of the set.
     - high
     - A parity error in any copy invalidates the way in all three, is logged, and the
       load replays and then misses. A store treats it as a miss, and every row
       read-modify-write repairs bad ways. A register injects errors.
     - parity
   * - DR-8
     - With every macro flush or at least 10 um from the next, a tag stack is 103.6 um and
       a bank column 198 um tall, which together need 311.6 um of a 277 um core. Channels of
       about 11 um get no taps.
     - medium
     - Macros stand 0.48 um apart within a stack, stacks stand 14 um apart or flush with an edge, and the
       specification gives coordinates that fit.
     - floorplan check in CI, placed run
   * - DR-9
     - With the block at depth 20 and dispatch built for 16, the wrap bit toggles at
       different points on each side, and at depth 12 dispatch names entries that do not
       exist.
     - medium
     - ``SQ_DEPTH`` is frozen with the outline, and the interface states the position
       range, the wrap bit and the credit count.
     - forward, trial synthesis record
   * - DR-10
     - A stream 8 bytes off a 16-byte boundary crosses a line on every fourth load, so it
       reaches only 1.6 loads per cycle.
     - medium
     - The measured workload is the 16-byte-aligned stream, which reaches 2.0 by
       arithmetic. The offset stream is reported as a known limit of one tag port per
       pipe.
     - workload
   * - DR-11
     - In scan shift the divider's gate is open on every edge, so a generated clock with
       edges 1, 2 and 5 would have a 20 ns period against the 10 ns limit.
     - medium
     - In shift no generated clock is created, and the configuration registers are
       timed on ``clk`` through the open gate.
     - sign-off run in shift mode
   * - DR-12
     - The limit ``cells = 94000`` could be read as the planned size, admitting 141,000
       cells in synthesis.
     - not taken
     - The limit is a ceiling at twice the planned size because synthesis settings alone
       move the count by half. The planned size stays 47,000, and the count per unit is
       recorded at the first synthesis.
     - trial synthesis record
   * - DR-13
     - A store still in tag lookup misses an eviction or a refill of its set, then writes
       the evicted line's way into the new line, or writes nothing for a line that was just
       filled.
     - high
     - None needed in the RTL. A tag write needs the row read one cycle earlier, and every
       stage-1 request on the tag port is rejected in that cycle, so no tag write can land
       between a store's tag read and the edge at which its record enters the queue. Entries
       already in the queue take victim and fill events. An assertion in the store pipe
       checks the schedule on every run.
     - store pipe assertion in every run, pipeline model (faults P12 and P13)
   * - DR-14
     - An older partial store's read-merge-write finishes after a younger full-doubleword
       store to the same doubleword and overwrites it with stale bytes.
     - high
     - Every bank access of a store waits while an older store's read-merge-write of the
       same row is unfinished.
     - forward, pipeline model
   * - DR-15
     - Two string pieces cannot carry a page-crossing load or store. The residue cannot
       tell whose bytes it holds, and a store has no piece bit.
     - high
     - First and last pieces are marked, the last piece replays if the residue lacks its
       first piece, and a page-crossing store is dispatched as two stores with their own
       positions.
     - cross
   * - DR-16
     - Two outstanding misses in one set get the same victim way, because a parity repair
       left an invalid way that the other miss already holds, or because the round-robin
       pointer was not stepped.
     - high
     - The other miss's way is excluded from the invalid-way choice and from the
       round-robin choice, and the pointer steps past each victim it gives.
     - parity, miss
   * - DR-17
     - A core reset comes before the L2 takes a miss request, the request is dropped, and
       its id is never freed.
     - high
     - Acceptance is recorded per id. An unaccepted request stays valid across the core
       reset until the L2 takes it, and its id then drains.
     - reset_core, message model
   * - DR-18
     - The pin placer chose every position inside an edge region, so the order along each
       edge followed the placer and moved with each placement, while the issue queue,
       register file and L2 slice are built to this block's pins.
     - medium
     - A committed pin order by edge and group, each bus in bit order, from which the flow
       places every pin. The floorplan check fails on a pin off its place, and the
       abstract is written and read back in that order.
     - ``make check-floorplan`` (pin_order), ``make check-pin-order-faults``, ``make views``
   * - DR-19
     - Hold repair added 9,004 cells, 6,469 of them on scan hops between flops under
       different clock gates, whose trees put the capture clock up to 30 ps late.
     - low
     - Chains keep the flops of one clock gate together, the HB delay cells are allowed,
       and the hold margin is 8 ps. Full-7 has 2,529 hold cells.
     - runs/hold-1.rst, sign-off slack and clocks
   * - DR-20
     - Five mutants survived: a free miss id made draining by a core reset, forwarding into
       a load's second 16-byte block for one queue entry, and the output register enables
       of two banks.
     - low
     - The rule for bank macro enables and output register loads is stated and checked at
       the SRAM models, and the forward and reset_core runs have directed cases.
     - sign-off mutants (30 of 30, 20 of 20), forward, reset_core, every run
   * - DR-21
     - Setup slack at SS was +13.8 ps, from ``cmp_flush_sqid`` into the store queue's
       entry clock-gate enables, after delay buffers in front of early clock gates.
     - medium
     - Read again after DR-18 and DR-19: the worst path now ends at the store queue's hit
       flags with +23.0 ps (full-6), spent in the flush compare, so nothing more changed.
     - runs/hold-1.rst, sign-off slack
   * - DR-22
     - The ECO for release 1.1 could disturb what 1.0 closed. Its router could move clock or
       neighbouring wires, a new cell could push cells aside or lengthen a ``cfg_clk`` read
       path past setup, and a flow change after 1.0 would make the ECO start from a database
       that was never signed off.
     - medium
     - The new cells take the sites of fill cells and are legalized alone, only the nets
       that the ECO touched are routed again, and sign-off compares placement, clock tree,
       pins and outline with 1.0. Each cell adds one gate on a ``cfg_clk`` path of 2,222 ps.
       The rebuilt 1.0 DEF must match the released one's digest before the ECO starts.
     - signoff-5: sign-off of both layouts (frozen, equiv, slack), scan shift on the ECO
       netlist, ``make check-eco-start`` on the rebuilt 1.0 layout; runs/eco-1.rst
   * - DR-23
     - 975 MHz grade: the grade's limits keep the cell count of 94,000, which sign-off reads
       as the planned size and passes up to 1.5 times, so a synthesis that duplicates and
       upsizes logic to 120,000 cells would pass and still fit the outline.
     - high
     - The grade's locked limits set ``size_ratio = 1.0``, so 94,000 is a hard ceiling.
       The grade's synthesis has 48,023 cells.
     - sign-off of ``signoff/lsu_975.toml``, size
   * - DR-24
     - 975 MHz grade: the grade's bench comes from a patched copy and a rewritten design
       file, both unlocked, so a patch hunk that loosens a latency window, or a design file
       that drops ``+test=parity``, would still pass the lock and judge the grade.
     - high
     - ``design.json`` is locked with ``tb/``. Make derives the grade's bench and design
       file from them by replacing the ID value and the period only (and, in the design
       file, the path of the copy), checks that nothing else differs and that every run is
       kept, and the grade's patch may touch ``rtl/`` only.
     - ``make grade-source`` (``scripts/grade_bench.py``), seen to fail on a copy with a
       loosened cycle limit and on one without the parity run (``make
       check-grade-bench-faults``, in CI); the grade's bench in sign-off
   * - DR-25
     - 975 MHz grade: the plan's budgets were rounded up (513, 564 and 924 ps), and it said
       the worst path of 1.0 loses 85 ps, though it is a completion input path, which loses
       42.7 ps, and its cone is already all SLVT.
     - low
     - The shares give 410.75, 461.52, 512.29, 563.05 and 923.04 ps; the grade's SDC rounds
       each up to the next 0.01 ps. Register-to-register paths lose 85.4 ps and ``cfg_clk``
       paths 170.8 ps.
     - runs/g975-trial.rst: slack by start and end group
   * - DR-26
     - 975 MHz grade: a die of 194.69 x 287.23 um (55,920.8 um2) passes the die-area goal
       and the own check's 1% on the aspect ratio, yet is 0.94 um wider and 1.40 um shorter
       than the slot.
     - low
     - ``signoff/lsu_975.toml`` has a [frozen] table that starts from 1.0's routed DEF and
       keeps ports, pins, pin order and outline.
     - sign-off of the grade, frozen; the abstract compared pin by pin with 1.0's (``make
       check-grade-abstract``)
   * - DR-27
     - 975 MHz grade: port registers with a mean clock arrival of 260 ps, spread from 238 to
       313 ps, pass the own 80 ps skew check but fail sign-off's bar of 5% of the period
       (51.3 ps) from the mean.
     - low
     - The clock step aims at 51 ps from the mean: port registers that miss setup and are
       clocked more than 20 ps early take a delay buffer on their clock (DR-30).
     - sign-off of the grade, clocks
   * - DR-28
     - 975 MHz grade: once the grade's limits file is in the lock, ``make signoff --release``
       at the release commits of 1.0 and 1.1 fails the lock compare, since the file is
       missing there.
     - low
     - Both releases are signed off again from the grade's commit; the README names the
       commit from which each release is built and signed off.
     - runs signoff-6 (``--record``, commit ``eedc872``) and release-3 (``--release``,
       commit ``de421e4``), which sign off all three configurations from the grade's commit
   * - DR-29
     - 975 MHz grade, closure: the frozen netlist placed at 975 MHz missed by 27.2 ps at 16
       hit flags of the store queue, from ``cmp_flush_sqid`` through about 20 SLVT gates
       (run g975-trial). Swapping the hit flags to SLVT flops gained only 3.4 ps.
     - medium
     - The grade is synthesized against its own constraints (``make grade-synth``): at
       placement the completion cone then missed by 0.8 ps, and the worst path was -14.9 ps.
       The RTL is unchanged apart from the ID value.
     - runs/g975-1.rst; the grade's equivalence, gate simulation and bench in sign-off
   * - DR-30
     - 975 MHz grade, closure: after the clock tree, 143 endpoints missed by up to 50.3 ps
       (run g975-1). The store queue entries' clock gates were clocked 110 to 150 ps ahead
       of the registers' mean, so their enables from the completion port and the tag
       compare got that much less; the tag SRAMs hung on a leaf net up to 69 um away and
       were clocked 110 to 150 ps late; and the hit flags were clocked 51 ps early.
     - high
     - In the grade's settings only: SRAM clock buffers go only on nets clocked at least
       15 ps ahead of the registers' mean, clock gates that still miss take up to three
       rounds of delay buffers, but a further one only while their latest register is within
       25 ps of the mean (three unbounded rounds spread the port registers over 85.8 ps), and
       port registers that miss and are clocked more than 20 ps early take a delay buffer.
       Release 1.0 leaves these settings unset, and its rebuilt DEF is checked against the
       released digest.
     - runs/g975-2.rst to g975-4.rst; sign-off of the grade (slack, clocks); ``make
       insertion-delay``; ``make check-eco-start`` in the whole run
   * - DR-31
     - 975 MHz grade, closure: the routed grade still missed by up to 7.7 ps at 13 hit flags
       of the store queue, from ``cmp_flush_sqid`` (run g975-4), while every path from those
       flags kept over 540 ps.
     - medium
     - A scripted timing ECO on the routed database (``flow/timing_eco.tcl``): a delay
       buffer on the clock of each register that misses with more than 100 ps to spare
       after it (16 hit flags), setup repair without cell moves (12 cells resized) and hold
       repair of the ends that miss (6 buffers), with only the 56 changed nets routed again.
       The skewed hit flags then capture 26 to 28 ps later (298 to 309 ps at SS), and
       sign-off's port register check still passed (33.2 ps from the mean, bar 51.3 ps).
     - runs/g975-5.rst; sign-off of the grade (slack +3.3 ps, clocks, equiv, lvs, drc)
   * - DR-32
     - Compact derivative: the plan kept every target of 1.0 but the outline, yet 1.0's 53%
       starting utilization fixes the outline. The frozen netlist (7,943 um2 of cells after
       scan, 20,572 um2 of macros) fills 66.5% of the largest core that the slot allows, and
       the floorplan check's window for 1.0 (52 to 61%) fails it.
     - high
     - The derivative's outline replaces the 53% starting utilization (66.5% at freeze). Its
       settings give the floorplan check a window of its own (65.5 to 74.5%), and 1.0 keeps
       53%.
     - ``make compact-checks`` (floorplan check on the placed and routed derivative); die
       area and aspect goals of ``signoff/lsu_compact.toml``
   * - DR-33
     - Compact derivative: the floorplan script rounds both core sides up to whole sites and
       rows, so a core of 168.38 x 254.73 um becomes 3,119 by 944 and the die 44,775.8 um2,
       over the 44,738 um2 limit.
     - high
     - The derivative's outline is set in sites and rows (3,118 by 943, die 44,715.1 um2),
       and its floorplan step (``flow/compact/floorplan.tcl``) stops when the die would
       exceed the limit or leave 1.47 to 1.53 in height over width.
     - ``make check-compact-outline-faults`` (the step stops on a core one row too tall);
       die area goal of the derivative's sign-off
   * - DR-34
     - Compact derivative: the SRAMs block M1 to M4 over their area, so M2 to M4 exist only in
       the 22,297 um2 that the macros leave against 33,285 um2 in 1.0, and demand per unit of
       area there rises by a third, with 1.0's reserves already cut.
     - high
     - Each candidate arrangement went through global route with the frozen netlist at stock
       reserves first, with overflow per layer and the free width in front of each tag face
       recorded before one was chosen (DR-37).
     - runs/compact-trial.rst; routing check of the derivative's sign-off
   * - DR-35
     - Compact derivative: the plan gave 263.5 um for 1.0's bank and tag stacks above each
       other, but the macro script stops when the gap between them is under 14 um, so the
       arrangement needs 277.5 um.
     - low
     - The plan gives 277.5 um; the conclusion (1.0's arrangement does not fit 254.61 um)
       stands. The derivative's macro script stops when its rows stand under 14 um apart.
     - ``flow/macros.tcl`` and ``flow/compact/macros.tcl`` (their stop on a short channel)
   * - DR-36
     - Compact derivative: the plan expected distances to shrink by 11%, but the 16 bank
       SRAMs and their channels fix the bank field's area, so the farthest bank comes only
       3 to 5% closer.
     - low
     - Each candidate was judged from a trial placement with its tag-to-farthest-bank and
       bank-to-funnel distances and its slack by start and end group. In the chosen
       arrangement the farthest bank is 279.1 um from a tag face (1.0: 301.4 um, measured
       the same way) and 161.7 um from a funnel (1.0: 172.1 um).
     - runs/compact-trial.rst (``scripts/arrangement_report.py``)
   * - DR-37
     - Compact derivative, closure: at stock reserves both arrangements overflowed on M6 in
       front of the tag faces (pipes 711 tracks, stacks 2,006), where each tag SRAM brings
       about 520 pins out of a 46.8 um face.
     - medium
     - The derivative takes the arrangement "pipes" and release 1.0's reserves (0.15 on M5
       and M7, 0.08 on M6) with its partial blockage in front of each tag face. Overflow at
       global route fell to 26 tracks and the detailed router ended with no violation.
     - runs/compact-trial.rst; compact-1 (detailed route); routing and DRC checks of the
       derivative's sign-off
   * - DR-38
     - Compact derivative, closure: with 1.0's clock steps the store queue's hit flags and
       clock gate enables, which capture from the completion port, missed by up to 84 ps
       after the clock tree (234 endpoints), the cone that also limits 1.0 and the grade.
     - high
     - The derivative's settings take the grade's clock steps (DR-30): up to three bounded
       rounds of clock gate delay and a delay buffer on early port registers that miss. At
       global route three endpoints missed by up to 6.3 ps, and the routed layout met setup.
       The RTL is unchanged apart from the ID value.
     - runs/compact-trial.rst; compact-1; slack check and the clock check's port register
       items of the derivative's sign-off (signoff-7: +6.8 ps, 28.7 ps from the mean)
   * - DR-39
     - Compact derivative, closure: sign-off read 328 to 343 ps of slew at four HB1xp67 hold
       delay cells on long nets (limit 320 ps), which the flow does not repair after routing
       (compact-1).
     - medium
     - A scripted ECO on the routed database (variant ``compacte``, ``flow/timing_eco.tcl``
       with ``SLEW_MARGIN=10``) repairs slew and capacitance within 10% of their limits before
       setup and hold: 12 cells resized, 24 nets routed again, no slack changed.
     - runs/compact-1.rst; electrical check of the derivative's sign-off in signoff-7
   * - DR-40
     - Compact derivative, closure: sign-off read 71.8 ps of clock slew at TT (limit 60 ps)
       at 60 refill data registers in the L2 band (signoff-7). The legalizer keeps cells that
       are not members out of the band's region, so it had moved ten leaf buffers of one clock
       gate up to 82 um from their registers.
     - high
     - The derivative's own step after the clock tree (``flow/compact/clock_tree_post.tcl``)
       puts every clock buffer whose loads are all band registers into the band's group, at
       its loads' centroid, before release 1.0's clock steps: 24 buffers joined, the slowest
       clock net at TT read 48.8 ps in our own session (compact-2e), and sign-off's clock slew
       31.7 ps in signoff-8.
     - runs/compact-2.rst; clock check of the derivative's sign-off in signoff-8
   * - DR-41
     - Release 1.0 on the RTL revision: sign-off read 409 ps of slew (limit 320 ps) at an
       HB1xp67 hold delay cell that the global route stage's hold repair had put on two tag
       SRAM address pins 40 and 86 um away, after that stage's last design repair (full-8).
     - medium
     - The step after the global route stage (``flow/global_route_post.tcl``) repairs slew
       and capacitance again within ``GRT_SLEW_MARGIN`` (10% for 1.0), then hold for the ends
       that miss its margin: 4 cells resized and 1 hold buffer added in full-9, whose
       extraction has no pin over the slew limit.
     - runs/signoff-9.rst; electrical check of 1.0's sign-off on full-8
   * - DR-42
     - Compact derivative on the RTL revision: sign-off read 329 to 342 ps of slew at nine
       pins of the scan enable nets (compact-3), which the functional constraints hold
       constant, so the ECO's slew repair did not see them.
     - medium
     - The ECO's slew repair (``flow/timing_eco.tcl``) lifts the case analysis on
       ``scan_en``, as the clock tree stage does for its own repair (compact-4).
     - runs/signoff-9.rst; electrical check of the derivative's sign-off on compact-3
   * - DR-43
     - Speed grade on the RTL revision: the store queue's address clock gate enables from
       ``cmp_flush_sqid`` missed setup by up to 16.6 ps at SS after the timing ECO (g975-6).
       Each gate was clocked 110 to 150 ps ahead of its 85 registers, and synthesis, which
       took the clocks as ideal at every pin, had given those enables that time more and
       built the flush compare for area.
     - high
     - The grade's synthesis counts a clock tree behind each clock gate (70 ps for up to 35
       registers, more for more; ``SYNTH_GATE_TREE_LATENCY`` in ``mk/grade.mk``), so that the
       enables are built for the time left: -4.2 ps at global route and +4.0 ps after the
       timing ECO, port registers of ``clk`` spread over 73.9 ps (g975-7). The other releases do not
       set it and their netlists are unchanged.
     - runs/g975-7.rst; timing check of the grade's sign-off in signoff-10
   * - DR-44
     - Derivative on the RTL with the revised error hold: its first layout there (compact-5)
       missed setup by 25.2 ps at SS after the timing ECO, at 35 endpoints, the store queue's
       address clock gate enables and hit flags from ``cmp_flush_sqid``. The layout clocks
       each address gate 110 to 160 ps ahead of its 85 registers, while synthesis took the
       clocks as ideal and gave the enables that time more.
     - high
     - The derivative's synthesis counts a clock tree behind each clock gate, as the
       grade's does (``COMPACT_GATE_TREE_LATENCY`` 70 ps in ``mk/compact.mk``): +9.5 ps
       setup at SS and +8.4 ps hold at FF after the timing ECO (compact-6, our grouping on
       the flow's extraction). 1.0 does not set it.
     - runs/compact-6.rst; timing check of the derivative's sign-off in signoff-11
