cts-1 to cts-5: SRAM clocks and early clock gates
==================================================

The clock tree is built with LVT buffers (BUFx4, BUFx8, BUFx12), a skew bound of 40 ps and clock
wires estimated on M5. The 22 SRAM clock pins are taken off ``clk`` before the tree is built, so
that the tree builder does not put them on a macro tree of their own, and are hung on the register
tree afterwards. The constraints are then read again, since the port budgets count from the mean
arrival at the registers, and setup and hold are repaired at both corners.

SRAMs on the leaves (cts-1)
---------------------------

The first run (netlist of 16:20, SQ_DEPTH 16) hung each SRAM clock pin on the leaf net whose
buffer stood nearest. ``make insertion-delay`` failed::

  clock     registers      min     mean      max     skew    limit skew_lim  result
  clk            3491    297.0    315.2    376.9     79.9      350       80  FAIL
            earliest u_store_queue.way[26]$_DFFE_PP_/CLK (297.0), latest u_refill.walking$_SDFFE_PP1P_/CLK (376.9)

The late registers shared their leaf with a tag SRAM. A fakeram clock pin loads 25 fF, and two of
them, 80 to 100 um away, hung on a BUFx4 leaf gave 235 to 250 ps of slew and put the tag SRAMs
525 ps after the clock port. Since cts-2 each SRAM gets a BUFx12 of its own beside its clock pin,
driven from the net one level above the register leaves that passes nearest, so the new buffer
stands in for a leaf buffer.

Early clock gates (cts-2 to cts-5)
----------------------------------

cts-2 ran on the netlist of 16:38 (SQ_DEPTH 18, 47,098 cells), which the flow rebuilt from the
new RTL. Insertion now passed (clk 275 to 320 ps), but setup missed at 23 clock-gate enables of
the store queue entries::

  Startpoint: cmp_flush_sqid[1] (input port clocked by clk)
  Endpoint: u_store_queue.g_entry[16].u_address_gate.u_icg (rising clock gating-check end-point)
       299.3  299.3   clock network delay (propagated)
       555.0  854.3 v input external delay
      1191.2   data arrival time
       135.6 1246.6   clock network delay (propagated)
       -31.8   slack (VIOLATED)

The gate is clocked at 136 ps, 164 ps ahead of the mean, because its output drives a subtree of
its own. The completion port's budget counts from the mean, so the enable has 164 ps less than
the cycle. Repair gained nothing more. Copying clock gates (cts-3) and a useful-skew allowance
(cts-4) in the tree builder left the tree unchanged.

Since cts-5, each gate whose enable still misses the setup margin after the first repair gets a
BUFx4 in front of its clock pin, which moves the gate and its registers about 35 ps later
together, and timing is repaired again. 25 gates were delayed; the registers behind them stay
within the insertion limit.

=======  ==========================================  =========  ========  ========  ==========
run      change                                      SS setup   SS hold   FF hold   insertion
=======  ==========================================  =========  ========  ========  ==========
cts-1    SRAMs on the nearest leaf (SQ_DEPTH 16)     +1.2       +28.1     +15.0     FAIL 377
cts-2    own buffer per SRAM (SQ_DEPTH 18)           -31.8      +24.3     +15.0     PASS 320
cts-3    clock gates may be copied                   -31.8      +24.3     +15.0
cts-4    useful skew 60 ps                           -31.8      +24.3     +15.0
cts-5    delay buffer at 25 late gates               +2.3       +26.8     +15.0     PASS 320*
=======  ==========================================  =========  ========  ========  ==========

Slack in ps, with the margins of the flow (setup 10 ps, hold 15 ps), clocks propagated, wires
estimated from placement. The insertion column is the latest port register, from
``make insertion-delay`` on the DEF of the stage (* on a probe: the cts-2 database with the same
delay buffers added by hand, not the cts-5 database itself). Hold repair in cts-5 added about 7,500 buffers,
mostly on scan paths (flop to scan input) at the fast corner.
