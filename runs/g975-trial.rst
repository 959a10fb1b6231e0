=====================================================================
g975-trial: the frozen netlist at 975 MHz, through placement
=====================================================================

The first step of the 975 MHz grade changes nothing in the design. It takes release 1.0's
synthesis settings (its 900 MHz constraints) on the grade's patched copy, whose only change
is the ID value, and places that netlist with release 1.0's floorplan and settings against
the grade's constraints (``constraints/lsu_975_func.sdc``). Its purpose is to name the
cones that fail before anything is changed.

Commands (working build, from the commit that added the grade's constraints)::

  make grade-trial-synth THREADS=6      # 47,771 cells, 10,367 registers, area 27,284.0 um2
  make grade-trial-place FLOW_THREADS=8 # layout variant trial975
  make slack-groups GROUPS_VARIANT=trial975 FLOW_THREADS=8

``make slack-groups`` (``scripts/slack_groups.tcl``) reads the placed database once for each
corner, with wires estimated from placement and ideal clocks, and groups the failing
endpoints by start and end kind (port, register, SRAM, or ``cfg_clk``) and by unit.

Result at SS (setup)::

  worst setup slack -27.2 ps, failing endpoints 16, total negative slack -248.1 ps

  failing setup endpoints by start and end group
  group                        endpoints       tns_ps   worst_ps
  port to register                   16       -248.1      -27.2

  failing setup endpoints by unit of the endpoint
  u_store_queue                      16       -248.1      -27.2

Result at FF (hold): worst +3.4 ps, no failing endpoint. The Vt mix of the placed trial is
8.56% SLVT (``make vt-mix``).

Every failing endpoint is a hit flag of the store queue (``u_store_queue.hit[*]``), and
every worst path starts at ``cmp_flush_sqid``: the completion port's flush, compared with
the queue's head to find the discarded entries, which decides where the next record goes
and so selects the hit flag's next value. The path is 512.3 ps of port budget and 476 ps of
about 20 gates, all of them SLVT already, with a buffer of 40.6 ps at the port. This is the
worst cone of 1.0 (+24.0 ps at 1,111 ps), which loses 42.7 ps here, as the budget shrinks
with the cycle.

No register-to-register, SRAM or ``cfg_clk`` path fails at placement. The
register-to-register paths lose the full 85.4 ps against 1.0, but at placement they are
judged with ideal clocks; the tree decides them (runs g975-1 and g975-2).

What it decided
===============

- The Vt step has nothing to swap on the failing cone: its gates are all SLVT. The hit
  flags themselves are LVT scan flops; an experiment that swapped their 36 flops to the
  SLVT scan flop gained 3.4 ps of setup time (-27.2 to -23.8 ps), not enough to count as
  a step, and it was not kept.
- The next step is synthesis at the grade's clock (run g975-1).
