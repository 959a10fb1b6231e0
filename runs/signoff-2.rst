========================================
signoff-2: sign-off of full-4, in parts
========================================

Run full-4 changed only the grid against the two misses of signoff-1: every band that
holds a tag SRAM has M9 straps at most 16 um apart per net, and the via stacks from M9 to
the SRAMs' M4 pins keep to six cut columns, so their M7 pads are 0.624 um wide against the
0.64 um limit. The placement was redone from the same frozen netlist and outline (record
grid-1). We then ran sign-off on full-4 in three parts, so that the long clock audit ran
beside the rest:

* ``--only ir,drc,slack,electrical,routing,grid,placement`` (out ``build/signoff/full4``),
* every other check of a whole run but ``clocks`` and ``record`` (out
  ``build/signoff/full4b``),
* ``--only clocks`` (out ``build/signoff/full4c``).

Lines from the first part::

  PASS  slack        36 of 36 items passed, 464 s
  PASS  ir           2 of 2 items passed, 1126 s
  PASS  drc          3 of 3 items passed, 1326 s
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
          note: 44088 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (full-3)
     - signoff-2 (full-4)
   * - Setup slack, func, SS
     - +19.2 ps
     - +13.8 ps
   * - Hold slack, worst (shift, FF)
     - +9.6 ps
     - +11.3 ps
   * - Static IR drop, worst rail
     - 3.634% (VSS)
     - 2.48%
   * - DRC markers beyond a stock block's rules
     - 36 (M7.W.2)
     - 0
   * - Placed cells
     - 64,788
     - 64,903
   * - Clock insertion at port registers, ``clk`` (own script)
     - 235.5 to 289.2 ps, skew 53.7 ps
     - 240.8 to 280.9 ps, skew 40.1 ps
   * - Clock insertion at port registers, ``cfg_clk`` (own script)
     - 250.8 to 260.5 ps
     - 258.7 to 273.1 ps
   * - SLVT share (own script)
     - 7.2%
     - 7.0%

The DRC deck runs on a sample of the die's windows. To cover the rest for the one rule that
failed, the via definitions of the final DEF were searched for any M7 shape over 0.64 um
wide: full-3 had 975 placements of a 1.514 um pad and full-4 has none.

The scan shift through all eight chains of the routed netlist and the floorplan check pass
on full-4 as well.

The second part passed every check that had ended when this record was written: lock,
size, structure, design, crossings, equiv, lvs, rtl, bench, macros, coverage, gatesim,
parasitics, corners, power and mutants. Its sdc, constrained, exceptions and goals checks
wait on a timing audit as long as the clock check's and had not ended when this record was
written, so their outcome on full-4 is open here. On full-3, with the same netlist and
constraints, all four passed (signoff-1).

The third part passed::

  PASS  clocks       13 of 13 items passed, 2698 s

with a clock latency of 270.7 ps, clock skew 61.7 ps, port skew 25.8 ps and clock slew
47.1 ps (limit 60).
