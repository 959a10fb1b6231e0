place-5: first placed run that meets setup
==========================================

The RTL of 15:13 registers ``cfg_rst_n`` on ``cfg_clk`` before the core reads it, which removes the
61 failing paths of place-2 and place-4. This run took that RTL through synthesis and
``make place`` and is the first to meet setup at the slow corner, with scan flops, clock gates,
5% OCV derates and 35 ps of setup uncertainty in, and ideal clocks.

Floorplan and scan, as the scripts reported them::

  Floorplan: cells after scan 7456.7 um2, macros 20572.4 um2, core 187.81 x 281.88 um (52.9% full)
  Macros: tag channel 19.03 um, east band 28.93 um, gap between banks and tags 20.28 um
  Scan: 9752 flops swapped for scan flops, 137 clock gates opened by scan_en
  Regions: 498 L2 port registers kept to the east band
  PASS scan_chains: 8 chains of 1219 to 1219 flops

Placed figures:

=====================================  ==========================================
setup WNS / TNS (SS, ideal clocks)     +46.5 ps / 0
hold WNS (SS, ideal clocks)            +16.3 ps
utilization (cells, taps, macros)      54.6% (cells 8,357 um2, macros 20,572 um2)
SLVT share                             4,101 of 52,057 cells (7.9%)
trial global route overflow            303 tracks on 297 gcell edges, M6
=====================================  ==========================================

Worst setup slack by start and end unit::

    46.5 ps  cmp_flush_sqid -> u_store_queue
    73.7 ps  u_store_queue -> u_store_queue
    85.8 ps  cmp_flush_tag -> u_load_pipe0
    87.6 ps  cmp_flush_tag -> u_load_pipe1
    87.6 ps  cmp_flush_tag -> u_funnel1
    92.4 ps  cmp_flush_sqid -> u_store_pipe
    99.4 ps  cmp_flush_tag -> u_funnel0
   108.2 ps  u_write_path -> u_write_path

The worst path takes the completion port's flush position (555 ps budget) through the store queue's
wrap compare to an entry's hit bit, 16 levels in 444 ps. The flush and commit inputs from the
completion port hold every one of the five worst groups, so they are the first place to look if
the clock tree or routing takes the margin.

The trial global route crowds M6 at the west face of the first tag column (x = 46.7 um, y = 236 um),
where the 256 read and 256 write data pins of each tag SRAM leave on M4. The tightest gcell is at
106% of what detailed routing can fill and 0.2% of the die is above 100%. Routing has not been run.

The placed netlist was proved equal to the RTL in functional mode (scan_en held low, scan_out
taken off both sides) with the synthesis hints for the inferred clock gates. Without the hints
the proof ended undecided after 19 minutes.

The early sign-off run on this DEF passed its placement (taps, 52,057 cells), exceptions,
constrained and sdc items (SIGNOFF PARTIAL, the best an early run gives). It ran from a copy of the
tree, so the lock item had nothing to compare and was not applicable.

Two later runs changed nothing in these findings. place-6 took the netlist of 14:57 again after
the SRAM via stacks of the grid were given the V8 cut pitch (0.114 um) on every level, because the
default arrays of V6 and V8 stand closer than their spacing rules. place-7 took the RTL of 15:47
through synthesis (45,393 cells, 9,826 flops), ``make place``, the floorplan check, the scan shift
simulation and the equivalence proof of the placed netlist:

=======================================  ==================================================
setup WNS / TNS (SS, ideal clocks)       +47.7 ps / 0 (cmp_flush_sqid -> u_store_queue)
hold WNS (SS, ideal clocks)              +16.4 ps
utilization (cells, taps, macros)        54.4% (cells 8,272 um2)
SLVT share                               6.0% of 51,505 standard cells
trial global route overflow              227 tracks on 216 gcell edges
scan                                     8 chains of 1,228 to 1,229 flops, shift PASS
equivalence to the synthesized netlist   EQUIVALENT
=======================================  ==================================================

place-8 repeated place-7 on the RTL of 16:06 (44,572 cells) with the scripts as they now stand:
setup WNS +64.1 ps (``u_store_queue -> u_store_queue``), TNS 0, ideal hold +14.9 ps, 54.5% utilization,
136 tracks of trial route overflow, SLVT 5.4%, all floorplan checks, the scan shift and the
equivalence proof passing. The early sign-off run on its DEF in ``build/flow`` passed lock,
placement, exceptions, constrained and sdc. place-9, on the RTL of 16:20 (44,618 cells,
9,817 flops), gave +69.1 ps (``cmp_flush_sqid -> u_store_queue``), TNS 0, ideal hold +18.0 ps,
SLVT 6.0%, and passed the same checks.

Not run: clock tree, routing, extraction, hold with propagated clocks, the fast corner, IR drop.
The SRAM timing rests on typical-only views with a 10% derate, so these figures are estimates.
