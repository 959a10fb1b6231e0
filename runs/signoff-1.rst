=====================================
signoff-1: first full sign-off, full-3
=====================================

We ran ``make signoff`` (``signoff run signoff/lsu.toml``, both modes, the SS, TT and FF
corners, every group) on the routed layout of run full-3: the frozen RTL at ``SQ_DEPTH``
18, the frozen outline, and the grid of that run. It ended in SIGNOFF FAIL with 25 checks
passed and four failed: structure, ir, drc and record. The whole run took 49 minutes, most
of it in the clock audit.

Lines from the report::

  FAIL  structure    4 of 7 items passed, 53 s
          fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
          fail constant_output: 7 constant outputs not listed ...: cfg_bresp[0], cfg_rdata[24], ...
  PASS  slack        36 of 36 items passed, 862 s
  FAIL  ir           1 of 2 items passed, 1159 s
          fail drop/VSS: 3.634 % (at most 3), 25.4 mV at u_tag2.u_ways_low.u_macro (174.967, 215.472)
  FAIL  drc          3 of 4 items passed, 1430 s
          fail rule/M7.W.2: 36 of 'Max. horizontal width of M7 : 640nm' at (119.36, 169.20) ...; stock blocks have none
          note: 45310 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  clocks       13 of 13 items passed, 2924 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lsu: run once with --record, and commit it

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +19.2 ps
   * - Hold slack, func, FF / shift, FF
     - +12.4 ps / +9.6 ps
   * - Clock latency, skew, port skew, clock slew
     - 258.8 ps, 59.5 ps, 35.3 ps, 44.0 ps
   * - Logic cells, placed cells
     - 47,915, 64,788
   * - Utilization after routing
     - 56.2%
   * - Power in the workload (estimate, SRAMs at 4 mW each by the specification)
     - 160.7 mW, of which 144.2 mW in the SRAMs
   * - Lines, branches, mutants, control mutants
     - 100%, 99.7%, 86.7%, 95%

Structure failed on listing alone: the lockup latch that scan stitching puts where the
chain passes from the ``cfg_clk`` flops to the ``clk`` flops, seven configuration outputs
that the register map holds constant (the low bit of both responses and five read-data
bits that no register sets), and five unread-input names that the frozen RTL reads after
all. ``signoff/lsu.toml`` now lists or drops each, and ``--only structure`` passes.

IR drop on VSS peaked at the store pipe's tag SRAMs, where one M9 strap of each net crossed
the stack and the SRAMs' M4 supply pins carry the current sideways to it. DRC rule M7.W.2
marks the M7 pads of the grid's via stacks from the 1.6 um M9 straps down to the SRAMs'
M4 pins, which were 1.514 um wide against the 0.64 um limit. Run full-4 changes only
``flow/pdn.tcl``: every band that holds a tag SRAM has M9 straps at most 16 um apart per
net, and the SRAM via stacks keep to six cut columns, so no M7 shape is wider than 0.624 um.
See signoff-2.

The record check needs ``runs/signoff.csv``, which only a run with ``--record`` writes. No
recorded run was made in this pass, so the item stays pending.

The project's own checks on the same layout all passed: the insertion delay at the port
registers (below), the Vt count (SLVT 7.2% of 64,788 standard cells), the scan shift through
all eight chains of the routed netlist (1,295 to 1,296 flops, every flop shifted), and the
floorplan check.

::

  INSERTION DELAY AT THE PORT REGISTERS
  parasitics extracted (6_final_slow.spef)
  clock     registers      min     mean      max     skew    limit skew_lim  result
  clk            3775    235.5    255.5    289.2     53.7      350       80  PASS
  cfg_clk          84    250.8    255.6    260.5      9.7      420       80  PASS
