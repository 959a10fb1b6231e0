route-1 and full-1: macros apart in their stacks
================================================

Detailed routing of grt-5 (route-1) ended with 21 violations, 33 by the router's own check
afterwards, and every one lay where two SRAMs of a stack touch: the tag stacks at y = 239.4 um and
the bank columns at y = 44.2, 86.2 and 128.2 um. For example::

  violation type: Short
    srcs: net:_011136_ inst:u_tag0.u_ways_high.u_macro
    bbox = (52.1600, 239.4240) - (52.2440, 239.4480) on Layer M4
  violation type: Metal Spacing
    srcs: net:_011904_ inst:u_bank0.u_ways_high.u_macro
    bbox = (68.8560, 44.1600) - (68.8800, 44.2080) on Layer M4

The fakeram views put pins within 0.05 um of the macro's bottom edge (``rd_out[0]`` at 0.048 um)
and top edge (``clk`` at 46.608 of 46.8 um on the tag SRAM), and cover M1 to M4 with obstruction
to the edge. Where two macros touch, the wire into such a pin runs beside the other macro's
obstruction or supply pin on M4, and no legal route exists. The router left the same places open
in every pass.

Macros in a stack now stand ``MACRO_STACK_GAP`` = 0.48 um apart (ten M4 pitches), set in
``flow/macros.tcl``. The stacks grow by 0.48 um (tags) and 1.44 um (banks) and still fit: the gap
between the bank and tag stacks is 20.5 um. ``scripts/check_floorplan.tcl`` now holds stacked
macros to that gap. The plan and the specification still say that macros abut within a stack.

full-1 took the frozen RTL (48,000 cells after synthesis, 10,367 flops) through the whole flow
with the gap:

========================  =========================================================
stage                     result
========================  =========================================================
placement                 check-floorplan all PASS, utilization 54.4%
clock tree                24 clock gates delayed; SS setup -5.3 ps (3 ends), hold +27.3 / +15.0 ps
global route              overflow 4 tracks, all with free tracks; SS setup +13.3 ps
detailed route            0 violations, router check 0
final (extracted)         SS setup +29.6, SS hold +32.4, FF setup +231.6, FF hold +11.7 ps
insertion (extracted)     clk 233.7 to 287.0 ps (skew 53.4), cfg_clk 248.9 to 257.9 ps: PASS
========================  =========================================================

The placement of full-3 (place-10, the same netlist and outline) reads +9.9 ps of setup at the slow
corner with ideal clocks (``make place-report``, worst path ``cmp_flush_sqid[5]`` to
``u_store_queue.second_wait[9]``), and its trial global route overflows by 94 tracks.

Slack figures are the flow's own, from its timing excerpts at each stage, with the flow's SDC and
one extraction read for each corner. Sign-off's timing of this layout is in route-slack.rst.
