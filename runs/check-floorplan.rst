Floorplan check on bad inputs
=============================

``scripts/check_floorplan.tcl`` (``make check-floorplan``) reads the placed DEF, the flow settings,
the slow-corner Liberty and the functional constraints, and holds them to the floorplan and scan
targets. We gave it the place-4 layout (netlist of 14:57) with one fault each, made by editing one
or two lines of the DEF or of a copy of ``flow/config.mk``:

- bank turned: ``u_bank2.u_ways_high`` placed R0 instead of MY.
- chain cut: net ``_000002_`` loses the scan input of ``u_funnel1.res_tag[3]``.
- pin beside the tags: ``l2_st_data[81]`` moved to y = 250 um on the east edge.
- top layer: ``MAX_ROUTING_LAYER = M9``.
- latch bypassed: the scan input of ``u_funnel0.residue_bytes[68]`` moved from the output of
  ``scan_lockup_1`` to its input.
- tag channel: the ``u_tag1`` column moved 6 um west.
- utilization: ``FLOORPLAN_UTILIZATION = 45``.
- no layout: a DEF path that was never written.

======================  =================================================================  ====
input                   result                                                             exit
======================  =================================================================  ====
bank turned             ``FAIL macro_orientation: bank row at y 86.16: R0 then R0``        2
chain cut               ``FAIL scan_chains: chain 1 ends after 658 flops at net _000002_   2
                        without reaching scan_out[1]; 557 scan flops are on no chain``
pin beside the tags     ``FAIL pin_edges: 1 faults: l2_st_data[81] on M4 beside            2
                        u_tag2.u_ways_high.u_macro, which blocks that layer``
top layer               ``FAIL routing_layers: MAX_ROUTING_LAYER is M9, signals stop at    2
                        M7``
latch bypassed          ``FAIL scan_chains: chain 1 passes from cfg_clk to clk at          2
                        u_funnel0.residue_bytes\[68\]$_DFF_P_ without a lockup latch``
tag channel             ``FAIL keep_outs: u_tag0.u_ways_high.u_macro and                   2
                        u_tag1.u_ways_high.u_macro are 13.11 um apart; ...``
utilization             ``FAIL utilization: 54.4% of the core (cells 8291 um2, macros      2
                        20572 um2), allowed 44 to 53%``
no layout               ``Error: check_floorplan.tcl, 33 ORD-0003``, no check runs         2
place-4 as written      all nine checks pass                                               0
======================  =================================================================  ====

The pin fault is one the flow could make. The store tag stack stands flush with the east edge and
blocks M4 along its 94 um, so ``flow/pins.tcl`` keeps the pins of each edge to the longest stretch
that no macro touches on the pin layer, 2 um clear of it. On this floorplan that limits the east
edge to y < 188.7 um and leaves the other edges whole, since their pins are on M5, above the SRAM
obstructions.

Not covered by a bad input yet: the outline ratio and the count of SRAMs.

Stack gap
---------

Since route-1 the macros of a stack stand ``MACRO_STACK_GAP`` (0.48 um) apart, and ``keep_outs``
fails two macros that are closer than a channel unless they stand that gap apart, touching ones
included. We gave it the full-3 placement with one fault each:

======================  =================================================================  ====
input                   result                                                             exit
======================  =================================================================  ====
tag gap                 ``FAIL keep_outs: u_tag0.u_ways_low.u_macro is not in a stack      2
                        flush with the north edge; u_tag0.u_ways_high.u_macro and
                        u_tag0.u_ways_low.u_macro are 2.48 um apart``
banks touching          ``FAIL keep_outs: u_bank0.u_ways_high.u_macro and                  2
                        u_bank1.u_ways_high.u_macro are 0.00 um apart; ...``
full-3 as written       all nine checks pass                                               0
======================  =================================================================  ====

The tag gap moves ``u_tag0.u_ways_low`` 2 um south; banks touching moves ``u_bank1.u_ways_high``
0.48 um south onto the macro below it. The second input first stopped the script with a Tcl error
in ``macro_orientation``, which expected every bank row to hold pairs; that check now reports a row
of odd size as a failure (``bank row at y 44.16 holds 1 SRAMs, not pairs``).
