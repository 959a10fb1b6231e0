=====================================================================
g975-7: the grade's synthesis counts the clock tree behind clock gates
=====================================================================

The cause read on g975-6
========================

On g975-6 (``runs/g975-6.rst``) the store queue's 22 failing address clock gate enables took
``cmp_flush_sqid`` through the store pipe's flush compare (``killed()``), the address record's
valid bit and the entry decode: 14 cells, 290 to 330 ps after the port's 512.3 ps budget. We
measured, on g975-6's routed database at SS with its extraction, the clock arrival at every
clock gate's clock pin and at the registers below it (a script of our own in a scratch
folder, not committed): the 18 address gates were clocked at 149 to 214 ps, their 85
registers each at 288 to 330 ps, so each gate led its registers by 110 to 150 ps; the data
gates (128 registers) by 111 to 117 ps; the write path's entry gates (214 registers) by 142 to
146 ps; the gates of 3 to 7 registers that synthesis adds by 22 to 49 ps.

Synthesis had taken the clocks as ideal at every pin (``set_clock_latency 0``), so it gave a
gate's enable the whole cycle less the port budget, 110 to 150 ps more than the layout's tree
left it. Its estimate showed those paths with slack to spare, and it built the flush compare
for area (its estimate's worst paths were elsewhere: ``cfg_rst_n`` to ``cfg_wready`` and the
forwarding lane masks).

The change
==========

Synthesis may now count a clock tree behind each clock gate (``SYNTH_GATE_TREE_LATENCY``,
``tools/synth.tcl``, ``tools/README.rst``): so many ps for up to 35 registers and 0.4 of it
more for each doubling of their number. The grade sets 70 ps (``mk/grade.mk``), which gives
about 105 ps for 85 registers and about 140 ps for 214, as measured; it over-counts the
3-register gates by some 45 ps, which only makes their enables faster. Ports keep their
budgets. Releases 1.0, 1.1 and 1.3 do not set it, and 1.0's synthesized netlist and its
rebuilt final DEF are unchanged byte for byte (``make check-eco-start`` PASS in this build).
No RTL, constraint, layout setting or script of the grade changed.

The run
=======

``make final views eco-final eco-views grade-views compact-views THREADS=8`` in a new working
build, commit ``df19a70`` (with ``GRADE_LAYOUT_RUN`` g975-7 for the views' manifest), 14 min
55 s for the four layouts. The grade's synthesis with the setting took 20 s.

Synthesis: 49,868 cells (g975-6: 49,806), 11,272 registers, area 27,812.6 um2 (27,786.3).
The estimate, which now counts the gate trees, misses by 18.3 ps, from ``cmp_flush_sqid[2]``
to ``clockgate$_36/ENA``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Failing endpoints
     - Hold at FF
   * - Clock tree (flow's estimate)
     - -15.9 ps (g975-6: -85.0 ps)
     - 42 (247)
     - +9.1 ps
   * - Global route (flow's estimate)
     - -4.2 ps (g975-6: -66.5 ps)
     - 9 (222)
     - +8.5 ps
   * - Routed, flow's extraction, before the timing ECO
     - -5.6 ps (g975-6: -37.4 ps)
     - 10 under 5 ps (97)
     - +9.0 ps, none under 8 ps
   * - After the timing ECO (10 registers on 6 clock nets skewed, 16 cells added or resized,
       41 nets routed again), our grouping on its extraction (``make slack-groups``)
     - +4.0 ps
     - 0
     - +8.7 ps, none failing

The flow's own final report of the ECO's layout reads +6.6 ps setup at SS and +8.7 ps hold at
FF.

Own checks on the ECO's layout (``make grade-checks``): floorplan and pin order, placed
55.6% and routed 56.4%; scan shift through 8 chains of 1,409 flops; the four-state check on
the RTL, the synthesized netlist and the routed netlist; insertion at SS of ``clk`` 229.8 to
303.7 ps (spread 73.9 ps, bar 80; g975-6: 82.3 ps), of ``cfg_clk`` 253.3 to 254.6 ps, all
PASS; Vt mix PASS. The views' abstract has 1.0's 1,634 pins in the same order and places
(``check-grade-abstract`` PASS).

What it decided
===============

The grade closes on the revised RTL by synthesis alone; the clock steps and the timing ECO of
the grade stay as they were. Its sign-off follows (``runs/signoff-10.rst``).
