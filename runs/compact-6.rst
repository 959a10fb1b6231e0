==============================================================================
compact-6: the derivative's synthesis counts the clock tree behind clock gates
==============================================================================

The miss on compact-5
=====================

The core-domain error hold now resets only while both resets are low (commit ``66b2058``).
That is a change of four registers' next state, but synthesis of the derivative gave a
different netlist (49,643 cells against compact-4's 48,979) with the flush compare built
another way. Its layout compact-5, in the working build of commit ``836dd6d`` with the
derivative's settings unchanged, missed setup at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - compact-5
     - compact-6
   * - Synthesis, cells
     - 49,643
     - 51,089
   * - Routed, before the timing ECO (the ECO's own reading at SS and FF)
     - setup -50.3 ps (37 endpoints under 5 ps), hold +8.1 ps
     - setup +9.5 ps, hold -2.4 ps (9 endpoints under 8 ps)
   * - Timing ECO
     - 100 cells added or resized, 249 nets routed again
     - 12 cells added or resized, 24 nets routed again
   * - After the ECO, our grouping on the flow's extraction (``make slack-groups``)
     - setup -25.2 ps at 35 endpoints (port to register, 32 in the store queue), hold not
       judged
     - setup +9.5 ps, hold +8.4 ps, none failing

On compact-5 the failing endpoints were the enables of the store queue's address clock gates
(``u_store_queue.g_entry[0].u_address_gate.u_icg/ENA`` -25.2 ps, required at 1,201.4 ps) and
its hit flags (``u_store_queue.hit[1]`` -20.6 ps, required at 1,331.3 ps), all from
``cmp_flush_sqid``. The gap of some 130 ps between those two required times is the gate's
lead on its registers. On compact-6 we read the late clock arrival at SS at three address
gates and at the 85 registers below each (a script of our own in a scratch folder, not
committed): the gates at 174.4 to 225.9 ps, their registers at 328.9 to 361.2 ps, so each gate
leads its registers by 110 to 160 ps. Synthesis took the clocks as ideal at every pin and
gave those enables that time more, the cause that DR-43 found on the grade.

The fix
=======

The derivative's synthesis sets ``SYNTH_GATE_TREE_LATENCY`` to 70 ps, as the grade's does
(``mk/compact.mk``, commit ``cb60676``, DR-44). The settings file now restarts synthesis when
it changes, which it did not before (commit ``107f374``): the first try of compact-6 left the
old netlist in place. 1.0 does not set it, and its netlist is unchanged by this step.

The run
=======

``make compact-views THREADS=8`` in the same working build, 7 min 30 s. Synthesis with the
setting reads its estimate as met by 6 ps, with the latest path from ``cmp_flush_sqid[1]`` to
an address gate enable. The worst setup endpoint after the ECO is
``u_store_queue.g_forward[0].u_forward.stage6_replay`` (+9.5 ps), then two address gate
enables (+17.1 and +19.6 ps). The scan lockup latch is ``scan_lockup_0``, as the
configuration names it.

Own checks (``make compact-checks``): floorplan and pin order on the placed and routed
layout, scan shift through the 8 chains, the four-state check on the RTL, the synthesized
netlist and the routed netlist, insertion and Vt mix (SLVT 8.65%), all PASS. Sign-off is in
``runs/signoff-11.rst``.
