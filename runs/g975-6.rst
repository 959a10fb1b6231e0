==================================================================
g975-6: the grade rebuilt on the RTL revision misses setup
==================================================================

The run
=======

The RTL revision (AXI4-Lite readies gated by ``cfg_rst_n``, two misses of one cycle on
different sets, eight write path entries; commits ``f126c65`` to ``dd6a4c5``) with the
grade's patch, synthesis, settings, scripts and timing ECO unchanged: ``make grade-views
THREADS=8`` in the working build, commit ``508366a``.

Synthesis: 49,806 cells (48,023 before the revision), 11,272 registers. Its estimate
misses the 1,025.6 ps clock by 10.1 ps, on the new path from ``cfg_rst_n`` through one
AND gate to ``cfg_wready``, which the layout meets with +47.4 ps, and by 3.3 ps from the
forwarding lane masks (``stage5_lane_mask[21]`` drives 18 pins) to ``stage6_replay``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Failing endpoints
     - Hold at FF
   * - Clock tree (flow's estimate)
     - -85.0 ps
     - 247
     - +8.3 ps
   * - Global route (flow's estimate)
     - -66.5 ps (g975-4: -50.3 ps)
     - 222
     - +9.3 ps
   * - Routed, flow's extraction, before the timing ECO
     - -37.4 ps (g975-4: -6.8 ps)
     - 97 under 5 ps
     - -6.0 ps (9 under 8 ps)
   * - After the timing ECO (75 registers on 17 clock nets skewed, 70 cells added or
       resized), our grouping on its extraction (``make slack-groups``)
     - -16.6 ps
     - 25: 22 in the store queue, 2 in the write path, 1 in the store pipe
     - +8.8 ps, none failing

The own insertion check also fails: the port registers of ``clk`` span 224.7 ps
(``u_store_queue.take[1]``) to 307.0 ps (``u_store_queue.way[26]``) at SS, 82.3 ps against the
80 ps bar.

Cause, as far as read
=====================

The 22 store queue endpoints are the enables of the entries' address clock gates, which
take the flush compare from ``cmp_flush_sqid`` (the port's budget leaves half the cycle),
and miss by up to 19.5 ps. Each gate clocks 85 address registers, and the worst path from
those registers, into the forwarding unit's ``stage6_replay``, has -37.4 to +83.6 ps at
SS, so the useful skew of the ECO stage cannot delay the gates: a trial of the stage that
gave a failing gate a delay buffer when every path from its registers kept 100 ps found no
such gate, and it was dropped. A second pass of the ECO stage on the first one's result
(its own extraction; 19 more registers skewed, 11 cells added or resized) left -15.7 ps at 16
endpoints, 14 of them the same gate enables, and was not kept. Both sides of these registers are short, so the fix lies in
the placement or synthesis of the store queue's completion and forwarding cones, not in the
clock.

What it decided
===============

Release 1.2 is not signed off on the RTL revision. Its layout needs its own closure
(placement of the store queue's cones, or synthesis of them), which did not fit in this
run's time; the timing ECO and the clock steps of the grade stay as they were.
