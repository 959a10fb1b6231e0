===========================================================
g975-3: the clock step routed, and sign-off of the layout
===========================================================

The layout of g975-2 went on to detailed routing, fill and GDS (``make grade-final``), with
no change of settings. Detailed routing left no violation (``5_route_drc.rpt`` empty).

Timing after routing, three readings of the same database:

- the flow's final report: setup at SS +4.5 ps, hold at FF +8.9 ps;
- ``make slack-groups GROUPS_STAGE=6_final`` (extracted parasitics, port budgets from the
  tree's mean arrival as read now): setup -4.6 ps at 5 endpoints, total -16.4 ps, all port
  to register at the store queue's hit flags; hold at FF +8.9 ps;
- sign-off of ``signoff/lsu_975.toml`` on this layout, stopped after its slack check::

    FAIL  slack        35 of 36 items passed, 622 s
            fail setup/func/SS: -0.0026 ns (at least 0), cmp_flush_sqid[2] to
            u_store_queue.hit[23]$_SDFF_PP0_/D; 4 of 23696 endpoints miss, by 0.008614 ns in all

  The checks that had run before it passed (placement, size, grid, design, frozen, macros,
  lvs, equiv, rtl, crossings, bench, electrical, parasitics, corners, coverage), except
  structure, which failed only because the lockup latch is ``scan_lockup_4`` here and the
  shared configuration listed ``scan_lockup_0``. The lockup latch is now listed in each
  configuration. The frozen check passed: ports, pins, pin order and outline as in 1.0.

The flow's report reads port budgets as they were when the constraints were read at the
clock tree stage, before routing, so it is the most lenient of the three; the grouping
script reads them again on the routed wires and came closest to sign-off.

The own insertion check (``make grade-checks``, at SS) failed::

  res0       clk            138    252.6    310.8    312.6     60.0
  res1       clk            138    252.6    318.3    321.2     68.6
  l2         clk            527    246.6    300.4    316.4     69.8
  clk             3784    235.4    266.5    321.2     85.8      350       80  FAIL

The result and L2 output registers sit under clock gates (the funnels' result gates, the
refill beat gate, the L2 store gates) that took two or three delay buffers, so they were
clocked up to 55 ps after the mean of the port registers: past the own 80 ps skew bar, and
past sign-off's bar of 51 ps from the mean (DR-27).

What it decided
===============

The delay rounds of the clock step must stop before they push registers late: run g975-4
bounds them. The last few picoseconds at the hit flags are left to the ECO stage.
