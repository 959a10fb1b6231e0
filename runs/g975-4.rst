==========================================================
g975-4: clock gate delays bounded by their registers' lag
==========================================================

Same netlist as g975-1 to g975-3. One more setting of the grade's own,
``GATE_DELAY_LATE = 25``: a clock gate takes a further delay buffer only while the latest
register below it is clocked within 25 ps of the registers' mean. Built in its own variant
folder (``make grade-final GRADE_VARIANT=g975b FLOW_THREADS=5``) beside g975-3. A clean
checkout built the same layout with eight threads (``make grade-views grade-checks
THREADS=8``): the same tree stage, ECO and insertion figures line for line.

The tree stage::

  clock_tree_post: 53 clock gates delayed in round 1
  clock_tree_post: 33 clock gates delayed in round 2
  clock_tree_post: 10 clock gates delayed in round 3
  clock_tree_post: 0 early port registers on 0 clock nets delayed

with the result gates, the refill beat gate, the L2 store gates and the store queue entries'
address gates held back after one or two rounds.

At global routing the grouping read +0.5 ps with no failing endpoint (the flow's excerpt,
with its older port budgets, -15.4 ps). After routing:

- the flow's final report: setup -2.6 ps at SS (4 endpoints), hold +7.3 ps at FF;
- grouping: setup -7.7 ps at 13 endpoints, total -45.5 ps, all at the hit flags from
  ``cmp_flush_sqid``; hold at FF +7.3 ps, no failing endpoint;
- insertion at the port registers (SS)::

    res0       clk            138    251.9    286.4    288.2     36.3
    res1       clk            138    251.9    295.2    297.4     45.5
    l2         clk            527    248.9    282.0    295.0     46.1
    clk             3784    235.6    262.6    297.9     62.4      350       80  PASS

  The latest port register is 35.3 ps after the mean, inside sign-off's 51 ps.

The hit flags are clocked at 271 to 282 ps, and every path from them keeps 540 to 610 ps of
setup slack: delaying their clock costs nothing downstream.

What it decided
===============

This is the routed grade. Its last misses, a few picoseconds at the hit flags, are for the
scripted ECO stage on the routed database (run g975-5), by useful skew at the hit flags.
