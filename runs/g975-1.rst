===============================================================
g975-1: synthesis at the grade's clock, release 1.0's settings
===============================================================

Step two of the closure order: the patched copy synthesized against the grade's own
constraints (``make grade-synth``), then placed, given its clock tree and routed globally
with release 1.0's settings unchanged (layout variant g975, ``flow/config_975.mk`` equal to
``flow/config.mk`` but for the netlist and constraints).

Synthesis: 48,023 cells, 10,367 registers, area 27,315.6 um2 (the trial netlist: 47,771 and
27,284.0). Its own estimate names the same worst path as the trial, ``cmp_flush_sqid[5]`` to
``u_store_queue.hit[11]``, met with 1 ps to spare.

Placement (``make slack-groups``, ideal clocks)::

  worst setup slack -14.9 ps, failing endpoints 2, total negative slack -15.7 ps
  register to register                1        -14.9      -14.9
  port to register                    1         -0.8       -0.8

So synthesis at the grade's clock took the completion cone from -27.2 to -0.8 ps. SLVT is
6.27% of the placed cells.

After the clock tree and global routing, the picture changed. The flow's own excerpt
(``5_1_grt_timing.rpt``): setup at SS -43.5 ps with 104 failing endpoints (total -1,585.5
ps), hold at FF +9.3 ps. The grouping of the same database (wires from global routes,
propagated clocks, port budgets from the tree's mean arrival)::

  worst setup slack -50.3 ps, failing endpoints 143, total negative slack -2315.9 ps
  port to register                  120      -1835.5      -50.1
  SRAM to register                   16       -385.5      -50.3
  register to register                7        -94.9      -24.7
  by unit: u_store_queue 123, u_write_path 4, u_store_pipe 3, u_load_pipe1 1,
           u_refill 1, and 11 clock gates of the top level

Global routing reported an overflow of 6 tracks on 6 gcell edges in its first passes; the
final overflow figure of this run was not kept, since g975-2 was built in the same folder.

Causes, read from the worst paths:

- Most failing endpoints are the enables (ENA) of the store queue entries' clock gates.
  A gate sits above its registers in the tree, so it is clocked early: 154 to 191 ps
  against the registers' mean of 304 ps. An enable from the completion port (budget
  counted from the mean) or from the tag compare then gets 110 to 150 ps less than a
  register would. Release 1.0's flow gives each gate that misses one delay buffer; at
  975 MHz 62 gates missed, and one buffer was not enough.
- The tag SRAMs were clocked late: 409 to 456 ps, against 288 to 349 ps for the bank SRAMs.
  The step that puts each SRAM's clock buffer on the register tree took the nearest net
  above the leaves, and for the six tag SRAMs that was a leaf net (``clknet_leaf_50_clk``,
  clocked at 314 ps) up to 69 um away. A late SRAM clock costs the tag compare, which runs
  from the tag SRAMs to the entries' clock gates (the known risk of the plan).

What it decided
===============

Both causes are in the clock, not in the floorplan or the RTL, so the next step is the
clock step (run g975-2): SRAM clock buffers only on nets clocked ahead of the registers,
and further rounds of delay buffers on the clock gates that still miss.
