=========================================================
views-1: the pin order and hand-off SDC checks, bad inputs
=========================================================

The checks written for the views were run on the layout of full-7 (the build of the clean
checkout of signoff-4) and on copies made bad on purpose, to see each of them fail.

Pin order
---------

``make check-pin-order-faults`` exchanges pins in copies of the placed DEF and of the
abstract. The floorplan check and ``check_lef_pins.py`` must fail on exactly the changed
pins, and the abstract as written must pass::

  placed design with res0_valid and res0_replay, and clk and cmp_commit_valid, exchanged, res1_valid on M6
  FAIL pin_order: 5 faults: clk on the north edge, the order has west; cmp_commit_valid on the
    west edge, the order has north; res0_replay at 33.996 um, the order has 34.188 um;
    res0_valid at 34.188 um, the order has 33.996 um; res1_valid on M6, the order has M4
  check_lef_pins: PASS, 1634 signal pins of build/pins/faults/ordered.lef in the order of flow/pin_order.txt ...
  check_lef_pins: FAIL, build/pins/faults/order_swapped.lef against flow/pin_order.txt: 2 faults in the pin order and 0 in side, layer or position
    pin 411 is clk, the table has rst_n
    pin 412 is rst_n, the table has clk
  check_lef_pins: FAIL, build/pins/faults/shape_swapped.lef against flow/pin_order.txt: 0 faults in the pin order and 3 in side, layer or position
    rst_n on M6, the table has M4
    clk on the south side, the table has west
    scan_en on the west side, the table has south
  check-pin-order-faults: every check failed on its faulty copy

On the layout of full-4, whose pins the placer had chosen, the same floorplan check failed
with 1,630 faults, as it should.

Hand-off SDC
------------

``make check-handoff-sdc`` on a copy of ``constraints/lsu_func.sdc``, which still sources
sign-off's procedures::

  FAIL helper_copy.sdc:33: sources a file: source /opt/signoff/sdc.tcl
  FAIL helper_copy.sdc:34: calls a sign-off SDC procedure: set core_clock [at_mean_arrival clk]
  FAIL helper_copy.sdc:35: calls a sign-off SDC procedure: set config_clock [at_mean_arrival cfg_clk]
  check_handoff_sdc: helper_copy.sdc FAIL

and on a copy of the slow functional hand-off SDC whose completion inputs were given 50 ps
less delay::

  FAIL 44 port slacks more lenient in the hand-off copy, such as cmp_commit_sqid[0] clk ^ fall max: 378.093 against 328.093 ps
  check_handoff_sdc: lenient_completion.sdc FAIL

The four hand-off SDCs of full-7 pass the same check in ``make views``. The check does
not fail on a copy that is stricter than the mode's constraints, and a copy that names a
port delay in a form the generator does not know stops the generator instead.
