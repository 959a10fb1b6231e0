place-4: barred cells in the floorplan resize
=============================================

place-3 took the netlist synthesized at higher effort and held 851 instances of cells that the
platform bars to ease congestion (``INVxp33``, ``NOR2xp67``, ``NAND2xp67``, ``INVxp67``). None came
from synthesis. The stock floorplan step resizes for timing before any step sets the barred cells,
so its remapping used them.

``flow/floorplan.tcl`` now sets ``DONT_USE_CELLS`` first, and ``flow/post_place.tcl`` sets it again
before its own repair, because the detailed placement step does not.

=========  ==========  =========  ==============  ================
run        WNS (ps)    TNS (ns)   barred cells    GR overflow
=========  ==========  =========  ==============  ================
place-3    -225.4      -12.98     851             49
place-4    -171.5      -9.84      0               231
=========  ==========  =========  ==============  ================

The worst paths of both runs start at ``cfg_rst_n`` (see place-2). The trial global route
overflow moves between 49 and 303 tracks from run to run on this floorplan, all of it on M6 at the
west face of the first tag column, so we do not read the difference as a cause.
