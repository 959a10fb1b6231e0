=========================================
synth-1: first synthesis and SQ_DEPTH
=========================================

The store queue depth moves the size most, so we synthesized the complete RTL at several
depths and took the one nearest the planned 47,000 cells. Every figure below comes from
``make synth`` at the slow corner with the functional constraints, and the cell counts
include the clock gates but not the 22 SRAMs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Effort
     - 12
     - 16
     - 18
     - 20
   * - first complete RTL
     - medium
     - 39,834
     - 46,051
     - not run
     - 50,448
   * - same RTL
     - high
     - 39,576
     - 44,476
     - 47,482
     - 49,490
   * - RTL after the placement fixes
     - high
     - not run
     - 44,618
     - 47,098
     - not run

At the medium effort 16 looked nearest, but the high effort that the flow uses removes
about 1,500 cells at 16, and 18 is then nearest. We set ``SQ_DEPTH`` to 18. The
synthesis estimate meets the 1,111 ps clock with 5 ps to spare at 18, and its latest path
runs from the stage-5 byte selects to the stage-6 replay flag in the forwarding of pipe 0.

Cells by unit at ``SQ_DEPTH`` 18, from the build that keeps every module
(``make synth-units``), against the plan:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - Store queue storage (``lsu_store_queue`` without forwarding)
     - 12,154
     - 13,000
   * - Forwarding, both pipes (``lsu_forward``)
     - 11,950
     - 10,000
   * - Funnels (``lsu_funnel``)
     - 6,395
     - 5,000
   * - Write path, refill and configuration
     - 6,420
     - 5,000
   * - Load and store pipes with the address generators, and the top's own logic
     - 7,533
     - 6,000
   * - Tag lookups, arbiter and the eight banks
     - 2,854
     - 8,000
   * - Whole design, with the clock gate wrappers
     - 47,425
     - 47,000

The build with kept modules counts 327 cells more than the flat one. The request and
return crossbars and the address generators are small enough that synthesis inlines them
into the top, so their cells fall under the top's own logic. Forwarding and the funnels
are over the plan and the tag and bank logic is far under it, which leaves the total on
target. Nothing was padded or trimmed to reach it.
