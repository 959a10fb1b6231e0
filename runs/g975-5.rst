=============================================================
g975-5: the timing ECO on the routed grade, and its sign-off
=============================================================

The last misses of g975-4 are repaired on its routed database by the scripted ECO stage
(``make grade-eco-final``, ``flow/timing_eco.tcl``), which writes the start of the finishing
stage of a variant of its own (``g975e``) as the 1.1 ECO did. The stage reads the routed
database with the flow's extraction of both corners, the grade's constraints with the port
budgets counted from the routed tree, and then:

1. useful skew: each register whose data misses the 5 ps setup margin while every path from
   it keeps more than 100 ps takes a ``BUFx2`` in front of its clock pin, one buffer for
   such registers on each clock net;
2. setup repair (sizing, buffering, Vt swaps; no cell moves), then hold repair at the 8 ps
   margin for the ends that miss it;
3. legalization of the new and resized cells with every other cell locked, incremental
   global routing and detailed routing of the nets whose pins changed, fill and supply
   connection.

Its log (a clean checkout with eight threads gave the same lines as the working build with
five)::

  timing_eco: before: setup -6.8 ps at SS (20 under 5 ps), hold 7.3 ps at FF (2 under 8 ps)
  timing_eco: 16 registers on 8 clock nets take a delay buffer on their clock
  [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 9 down, 1 VT
  [INFO RSZ-0032] Inserted 6 hold buffers.
  timing_eco: 26 cells added or resized, 0 moved, 56 nets routed again

The 16 registers are hit flags of the store queue; their clock now arrives 26 to 28 ps
later (for example ``hit[1]`` at 309.2 ps instead of 281.5 ps at SS), and the paths from
them still keep 520 ps or more. Detailed routing of the 56 nets ended
with no violation. A first version of the stage, without the useful skew, sized 100 cells
and inserted 461 hold buffers (its hold repair padded ends that met the margin), and still
left -3.1 ps at two hit flags; it was replaced by the one above, whose hold repair treats
only the ends that miss.

After the ECO, the grouping read setup +3.6 ps at SS with no failing endpoint and hold
+8.9 ps at FF; the flow's final report +8.8 and +8.9 ps. Insertion at the port registers
did not change: ``clk`` 235.6 to 297.9 ps at SS (spread 62.4 ps), 134.2 to 180.3 ps at FF.

Sign-off of ``signoff/lsu_975.toml`` on this layout (working build, not a recorded run)::

  PASS  slack        36 of 36 items passed
          setup/func/SS : 0.003291 ns, cmp_flush_sqid[1] to u_store_queue.g_entry[8].u_address_gate.u_icg/ENA
          hold/func/FF  : 0.008807 ns, u_config.log_count[6]$_SDFF_PP0_/QN to u_config.read_data[9]$_DFFE_PP_/SI
  PASS  clocks       13 of 13 items passed
          port_skew/func/SS/clk : 0.033213 ns (at most 0.05128), mean 0.2675; 0 of 3784 port registers over
  PASS  frozen       4 of 4 items passed   (ports, pins, pin_order, outline: 0 changes)
  PASS  size         cells : 47945 cells (at most 94000)
  PASS  ir           drop/VDD : 2.6866 % (at most 3)
  PASS  power        173.1 mW on the run test=workload, mode func, corner TT
  PASS  mutants      30 of 30, 20 of 20;  PASS coverage  100 % lines, 99.748 % branches
  ERROR record       runs/signoff.csv has no row for lsu_975: run once with --record
  SIGNOFF FAIL lsu_975 (not signed off): 29 passed; failed: record

Every check passed but the record, which needs the whole run with ``--record``. The own
checks of the grade (``make grade-checks``) passed on the same layout: floorplan and pin
order on the placed and routed layout, scan shift through the 8 chains, the four-state
check on the patched RTL, its synthesized netlist and the routed netlist, insertion at both
corners and the Vt mix (SLVT 11.92% of 59,238 cells).

What it decided
===============

The grade closes at 975 MHz with the layout of g975-4 and this ECO, without an RTL change
for speed. The margin is thin: +3.3 ps of setup at SS, at the store queue's clock gate
enables and hit flags from ``cmp_flush_sqid``. The next step is the whole recorded run.
