place-2: L2 port registers held to the east band
================================================

The first placed run of the trial netlist (place-1) missed setup by 269 ps at the slow corner.
The worst paths ran from the L2 store-through output registers to their pins::

  Startpoint: u_write_path.l2_st_data[81]$_DFF_P_
  Endpoint: l2_st_data[81] (output port clocked by clk)
     79.3   79.3 v u_write_path.l2_st_data[81]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ... five buffers ...
    734.9 ^ l2_st_data[81] (out)
    466.0   data required time
   -268.9   slack (VIOLATED)

The register stood at x = 38.8 um, beside the store queue that feeds it, and its pin at
x = 192.3 um on the east edge. Timing-driven placement weighs the full cycle on the data side
against the 466 ps left after the 610 ps output budget, and pulled the register west.
The plan puts the L2 logic in the band at the east edge.

We now hold the registers that face an L2 port to that band. ``flow/regions.tcl`` finds them by
tracing each ``l2_*`` port through buffers to its flops (498 registers: request, refill data and
store-through) and puts them in an inclusive region between the last bank column and the east edge,
below the store tag stack. We also added a setup repair after detailed placement
(``flow/post_place.tcl``), since the stock flow repairs setup only after the clock tree.

=========  ==========  =========  ==============================
run        WNS (ps)    TNS (ns)   worst start and end
=========  ==========  =========  ==============================
place-1    -268.9      -20.29     u_write_path -> l2_st_data
place-2    -169.5      -9.75      cfg_rst_n -> u_refill
=========  ==========  =========  ==============================

All 61 endpoints that still failed in place-2 start at ``cfg_rst_n``, a ``cfg_clk`` input with a
1,000 ps budget read by ``clk`` registers 1,111 ps later. That is an RTL fault, fixed in the RTL
of 15:13 (place-5). Every other path had at least 48 ps of slack.

Not run: clock tree, routing, hold with propagated clocks. Timing is with ideal clocks and
placement parasitics.
