route-slack: sign-off's timing of the routed layout
===================================================

Between layouts we read sign-off's own timing of the routed DEF with
``signoff run signoff/lsu.toml --only slack,electrical,clocks``. It extracts the layout afresh and
times each mode at the slow, fast and typical corners.

full-1: two electrical misses
-----------------------------

On full-1 slack passed (36 of 36 items) and electrical failed on two counts::

  fail slew/func/SS: 26 pins over; worst rebuffer7267/A 0.3486 ns (at most 0.32), rebuffer1763/A 0.3484 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_rfl_valid

The 26 pins are scan enable pins and the inverters of the scan enable tree. ``scan_en`` is held by
case analysis in both modes, so the flow's repairs never look at its tree, while sign-off still
holds every pin to the slew limit. The flow's own estimate put these pins under the limit. The
second miss is an input whose buffer the setup repair took out.

Both are now mended in the flow, not by an ECO, since the flow had them as a gap:

- ``flow/clock_tree_post.tcl`` repairs slew once with the scan enable's case analysis lifted and a
  20% margin, before the constraints are read again.
- ``flow/global_route_post.tcl`` puts a buffer back on every input that reaches anything but
  buffers and inverters (``l2_rfl_valid`` and ``scan_en`` in full-2 and full-3).

full-3: the routed layout
-------------------------

full-3 is the frozen netlist with the frozen outline (``CORE_WIDTH`` 189.432 um, ``CORE_HEIGHT``
284.31 um), and is the layout given to the full sign-off run. It came out equal to full-2 in every
figure below.

=======  =======  ===============  ==============  =====================
mode     corner   setup (ps)       hold (ps)       flow's own (ps)
=======  =======  ===============  ==============  =====================
func     SS       +19.2            +30.6           +28.4 / +31.6
func     FF       +226.0           +12.4           +231.8 / +12.4
func     TT       +155.5           +20.4           not timed
shift    SS       +4,721           +30.6           not timed
shift    FF       +4,837           +9.6            not timed
=======  =======  ===============  ==============  =====================

slack passed (36 of 36 items), electrical passed (13 of 13) and clocks passed (13 of 13), with
a clock latency of 258.8 ps at the slow corner, 59.5 ps of clock skew, 35.3 ps of skew at the port
registers and 44.0 ps of clock slew (sign-off's figures). The worst setup path runs from the
completion port (``cmp_flush_sqid[5]``, 555 ps budget) to ``u_store_queue.hit[7]``. Sign-off read
setup 9 ps worse than the flow's extraction at the slow corner, and hold the same at the fast one.
Paths through the SRAMs rest on their typical-only views and are estimates.

Our own insertion check on the routed DEF with the extracted slow-corner SPEF::

  clock     registers      min     mean      max     skew    limit skew_lim  result
  clk            3775    235.5    255.5    289.2     53.7      350       80  PASS
  cfg_clk          84    250.8    255.6    260.5      9.7      420       80  PASS

No ECO was needed for timing. Not run here: drc, lvs, routing, antenna, power and ir, which the
full sign-off run covers. The flow's own drop analysis reads 4.37% on VDD and 4.44% on VSS against
the specification's 3%, with every top strap taken as a source.
