==============================================
signoff-4: the whole recorded run on full-7
==============================================

We cloned the repository at commit ``901c6fb`` into a fresh folder with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once. It synthesized the
frozen RTL, rebuilt the layout (the same placed DEF and routed netlist as full-7, byte
for byte), wrote the views, ran sign-off whole with ``--record``, and then the project's
own checks. It ended with exit 0 after 45 minutes 51 seconds. A first attempt with
``--record --release`` together stopped before any check, because sign-off writes the
record only in a run of its own; the release run (release-1) follows with ``--release``.

Sign-off's lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 41 s
  PASS  size         2 of 2 items passed, 46 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  grid         7 of 7 items passed, 72 s
  PASS  design       14 of 14 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 250 s
  PASS  lvs          7 of 7 items passed, 323 s
  PASS  electrical   13 of 13 items passed, 460 s
  PASS  parasitics   3 of 3 items passed, 464 s
  PASS  slack        36 of 36 items passed, 467 s
  PASS  corners      11 of 11 items passed, 467 s
  PASS  crossings    2 of 2 items passed, 470 s
  PASS  rtl          6 of 6 items passed, 639 s
  PASS  macros       11 of 11 items passed, 788 s
  PASS  bench        14 of 14 items passed, 991 s
  PASS  routing      6 of 6 items passed, 1044 s
  PASS  coverage     3 of 3 items passed, 1135 s
  PASS  power        3 of 3 items passed, 1318 s
  PASS  gatesim      22 of 22 items passed, 1336 s
  PASS  ir           2 of 2 items passed, 1457 s
  PASS  mutants      2 of 2 items passed, 1814 s
  PASS  drc          3 of 3 items passed, 1831 s
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
  PASS  exceptions   3 of 3 items passed, 2363 s
  PASS  clocks       13 of 13 items passed, 2364 s
  PASS  constrained  19 of 19 items passed, 2364 s
  PASS  sdc          20 of 20 items passed, 2365 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same command, on the same layout::

  check_floorplan: all checks passed            (placed DEF, and again on the routed DEF)
  PASS pin_order: 1634 ports at their places in the pin order, within half a track
  scan_shift: 8 chains, 1295 to 1296 flops, 10367 of 10367 flops shifted
  SCAN SHIFT PASS
  XPROP PASS                                    (RTL, and again on the netlist)
  clk      3786 registers  236.9 / 254.9 / 282.0 ps  skew 45.2 ps  (slow)  PASS
  cfg_clk    84 registers  250.2 / 251.4 / 253.3 ps  skew  3.1 ps  (slow)  PASS
  clk      3786 registers  132.9 / 146.9 / 158.0 ps  skew 25.1 ps  (fast)  PASS
  PASS: SLVT is 8.76% of the standard cells, limit 32%
  check_lef_pins: PASS, 1634 signal pins ... in the order of flow/pin_order.txt

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (full-4, in parts)
     - signoff-4 (full-7, whole)
   * - Setup slack, SS, func
     - +13.8 ps
     - +24.0 ps
   * - Hold slack, FF
     - +11.3 ps (shift)
     - +8.0 ps (func and shift)
   * - Clock latency, skew, port skew, slew
     - 270.7, 61.7, 25.8, 47.1 ps
     - 259.0, 48.0, 25.5, 43.3 ps
   * - IR drop, worst rail
     - 2.48%
     - 2.48% (17.4 mV)
   * - DRC beyond stock classes
     - 0
     - 0
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Lines and branches covered
     - 100%, 99.7%
     - 100%, 99.7%
   * - Power on the workload
     - not recorded here
     - 159.7 mW (144.2 mW of it in the SRAMs, an estimate)
   * - Placed standard cells
     - 64,903
     - 58,498
   * - Die area
     - 55,923 um2
     - 55,922.6 um2 (goal 55,900 to 55,923)

What it did not cover: the DRC deck ran on 116 of the 580 windows of 10 um, as sign-off
samples them. We ran sign-off's DRC again on the same layout, alone, with two more draws::

  --seed 2   PASS  drc  3 of 3 items passed, 1711 s   45520 markers in 15 stock rules
  --seed 3   PASS  drc  3 of 3 items passed, 1581 s   41935 markers in 16 stock rules
  (whole run, seed of the run: 42753 markers in 16 stock rules)

Each draw covers 116 windows. How far the three draws overlap was not counted, so some
windows of the die were never checked by the deck. Every figure that rests on the SRAMs'
typical-only views is an estimate.
