============================
Gallinule-LSU specification
============================

Gallinule-LSU is one load-store unit slice of a big-endian server core. Each cycle it
takes two loads and one store address from issue, keeps stores in a queue until they
are written, and serves loads from a 32 KiB, 8-way, 64-set write-through data cache
split into eight doubleword banks. Stores go through to the L2, and misses are filled
from it in 64-byte lines. The block is built flat in ASAP7 at 900 MHz, with about
47,000 standard cells and 22 SRAM macros, as the top module ``lsu``.

What is seen at the ports and registers, including the cases where two requests meet
on one address or resource, is specified in *Gallinule-LSU interface*. What the parent
must provide is in *Gallinule-LSU integration notes*.

Function
========

Each cycle the slice accepts:

* two loads and one store address from issue, as valid with reject (64-bit base and
  offset, size from 1 to 16 bytes at any alignment, an 8-bit tag, a store queue position
  and a byte-reverse flag),
* 128 bits of store data for any store in the queue,
* a 40-bit real page number for each of the three pipes, one cycle after its address,
* commit and flush from completion.

It returns up to two 128-bit big-endian load results with their tags. Toward the L2 it
sends miss requests and store-throughs with a byte mask, and it takes refills as two
256-bit beats. Configuration and the parity error log sit on a 32-bit AXI4-Lite port.

A load takes each byte from the youngest older store that covers it, and from the cache
otherwise. A load that cannot finish is returned with replay, and issue sends it again.
The cache does not allocate on a store miss. Every store is written through to the L2,
and a store that hits also writes the cache.

Throughput is two loads and one store per cycle when the loads do not meet on a bank:
issue presents two loads and one store address each cycle, and the write path completes
one store per cycle (writes its banks, sends its store-through to the L2 and releases
it). The latency run measures the store rate as stores released per cycle while a full
queue of committed 8-byte stores on banks 4 to 7 drains beside two loads a cycle on banks
0 and 2, with the L2 taking every store-through at once; the goal is at least 1.0. Our
measured workload is a unit-stride stream of 16-byte loads aligned to 16 bytes
that hit in the cache, with one store per four loads. Two such loads use four banks per
cycle and never meet, and the stores find free banks, so the stream reaches 2.0 loads per
cycle by arithmetic against the specification's 1.8. A stream offset by 8 bytes crosses
a line on every fourth load, and each crossing takes a second pass. Four loads then need
five pipe slots, which caps that stream at 1.6 loads per cycle. This is a known limit of
one tag port per pipe, and the testbench reports it beside the main figure.

Load-to-use is at most 8 cycles, counted from the issue port register to the result port
register, at every bank, without bank conflict or store wait. The stage count is fixed
by this bound.

Units and planned cells
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 35 15

   * - Unit
     - Modules
     - Planned cells
   * - Three address generators and the pipeline registers
     - ``lsu_agen``, ``lsu_load_pipe``, ``lsu_store_pipe``
     - 6,000
   * - Tag lookup (one copy per pipe), bank arbiter, request and return crossbars
     - ``lsu_tag_lookup``, ``lsu_bank_arbiter``, ``lsu_crossbar``
     - 8,000
   * - Two alignment funnels with residue registers
     - ``lsu_funnel``
     - 5,000
   * - Store queue storage (planned at 16 entries)
     - ``lsu_store_queue``
     - 13,000
   * - Byte forwarding for both load pipes
     - ``lsu_forward``
     - 10,000
   * - Write path, miss and refill, configuration and error log
     - ``lsu_write_path``, ``lsu_refill``, ``lsu_config``
     - 5,000
   * - Eight data banks
     - ``lsu_data_bank``
     - within the rows above
   * - Wrappers
     - ``lsu_sram_256x64``, ``lsu_sram_64x256``, ``lsu_clock_gate``,
       ``lsu_clock_divider``
     -
   * - Total
     -
     - 47,000

The store queue depth is the parameter ``SQ_DEPTH``, planned at 16 and allowed from 12 to
20. It moves the size most, since storage and forwarding grow with it, and throughput
does not depend on it. After the first synthesis we set it to the value whose cell count
comes nearest 47,000, record the count per unit against the table above, and freeze it
with the outline at RTL freeze. Synthesis of the complete RTL gave 39,600 cells at 12,
44,600 at 16, 47,100 at 18 and 49,500 at 20, so ``SQ_DEPTH`` is 18 (run synth-1 in the
run table).

The RTL is frozen at ``SQ_DEPTH`` 18 with the outline of 189.432 by 284.31 um given under
Floorplan. After the freeze every RTL change needs a reason from a report, a review or a
failing test, named in its commit. The port widths do not change with the depth, but the
meaning of a queue position does (see *Gallinule-LSU interface*, section Store queue
positions), so the parent is built for the same value.

The sign-off limit ``cells = 94000`` is a ceiling at twice the planned size, because
synthesis settings alone move the count by about half. The planned size stays 47,000.

Memories
========

The cache holds 8 ways of 64 sets of 64-byte lines. The set index is address bits
[11:6], which lie inside the 4 KiB page, so lookup starts from the virtual address before
translation arrives.

Bank ``b`` holds doubleword ``b`` (address bits [5:3]) of every line. Each bank is two
``fakeram_256x64`` macros behind ``lsu_sram_256x64``, the first for ways 0 to 3 and the
second for ways 4 to 7, addressed by row ``{set, way[1:0]}``. Sixteen macros hold the
data.

Each pipe has its own copy of the tags in two ``fakeram7_64x256`` macros behind
``lsu_sram_64x256``, ways 0 to 3 and ways 4 to 7, addressed by the set. Six macros hold
the three copies. A 64-bit way field is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [39:0]
     - Tag, the line's real page number
   * - [40]
     - Valid
   * - [41]
     - Even parity over [40:0]
   * - [63:42]
     - Zero

Neither macro has byte write enables. A tag row is therefore always written whole, after
a read of the same row, and the three copies are always written together with the same
row. A store that covers a whole doubleword writes its bank directly, and one that covers
part of it reads, merges and writes the bank row.

A bank macro is enabled only at an edge where one of the following uses its bank, and then
only the macro that holds the way:

* a load pass reads its row at edge 3 (the edge that ends cycle ``n+3`` for a load
  presented in cycle ``n``, and ``n+4`` for the second pass of a line-crossing load),
* a read-merge-write reads the row at one edge and writes the merged row to the same
  macro and row at the next edge,
* a store that covers a whole doubleword writes it, or
* a refill beat writes its four banks.

The output register of a bank loads at the edge after every load read of that bank and at
no other edge, because its clock gate is enabled by the load read alone. It holds the last
doubleword read in between.

None of this is seen at a port, so the testbench checks it at the macro and clock gate
models, which report every edge to it. Every read must be the read of a load pass taken on
either pipe, or be followed by the write of a read-merge-write, and the output register
must load at exactly the edges that follow load reads. Writes are not matched to their
stores and refills there, and their data is checked only through later loads. In a netlist
simulation the clock gates are library cells, so the output register part is not checked
there.

The macros have typical-only Liberty views. Sign-off applies its 10% derate to them, and
every timing figure in this document that rests on them is marked as an estimate. From
those views the read access is 218 ps and the address setup 50 ps, so with the derate we
plan on 240 ps and 55 ps (estimates).

Load pipeline
=============

The issue port register captures a load at edge 0, and stage ``k`` ends at edge ``k``.
The result port register captures the result at edge 8.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1 agen
     - 64-bit add, set index and bank mask from the low 12 bits, bank arbitration and the
       reject decision (registered at edge 1), tag SRAM read launched, page-crossing check
   * - 2 tag
     - Tag rows out of the SRAMs, real page number from the translation port register,
       8-way compare and parity check, forwarding compare on the page offset
   * - 3 route
     - Hit way encoded and steered through the request crossbar to the granted banks,
       SRAM rows captured at edge 3, forwarding compare on the page number
   * - 4 bank
     - SRAM read, doubleword registered beside its bank
   * - 5 return
     - Return crossbar brings up to three doublewords (24 bytes) to the funnel, forwarding
       byte selects settle
   * - 6 merge
     - Each byte taken from the youngest older store that covers it, else from the cache
   * - 7 align
     - Rotate to the first byte, byte reverse, residue merge
   * - 8 result
     - Result port register

A stage boundary may move by one where placed timing asks for it, and the total stays at
eight. The two known risks are stage 3, where the hit way must reach the farthest bank,
and stages 5 and 6, where returns from three banks meet 18-entry forwarding. With the SRAM
figures above, stage 4 leaves about 800 ps after the read, while stage 3 must fit the
encode, the crossbar and up to 250 um of wire into about 1,020 ps (estimates).

Bank arbitration
----------------

A load of up to 16 bytes touches at most three banks in one line. Arbitration in stage 1
grants banks in this order:

1. banks kept from the cycle before, for the second pass of a line-crossing load or the
   write of a read-merge-write,
2. a refill beat, which writes four banks (beat 0 banks 0 to 3, beat 1 banks 4 to 7),
3. the write path, once it has waited four cycles for a bank,
4. new loads, pipe 0 before pipe 1,
5. the write path otherwise.

A new load that loses any of its banks is rejected. Two loads that need one bank always
meet, even on the same doubleword, because the way and so the row are not known until
stage 3. Pipe 0 wins over pipe 1 whatever their ages. A fixed order keeps a tag compare
out of stage 1, and a rejected load only waits for issue to send it again. Refill beats and the write path
cannot starve, because a bank they wait for is refused to new loads, and a second pass
only follows a new load.

Line-crossing accesses
----------------------

A load whose bytes run past the end of its line makes a second pass for the bytes in the
next line. The second pass takes the stage 1 slot of the next cycle on the same pipe, so
the request presented in the cycle after a line-crossing access on that pipe is rejected.
It reuses the page number that the first pass captured, because by then the translation
port register holds the next request's. The funnel keeps the first pass's bytes in its
residue register and merges them with the second pass's bytes. The result comes one cycle
later than for a single pass and is outside the 8-cycle bound.

A line-crossing store also makes a second tag pass and keeps a hit way for each of the two
lines. The next store request is rejected in the same way.

Split accesses and the residue register
---------------------------------------

No access may cross a 4 KiB page, since there is one page number per access. Issue splits
such a load into a first piece and a last piece on the same pipe with the same tag, and a
page-crossing store into two ordinary stores with separate positions and data. Stage 1
checks each access, and one that crosses a page is logged as an error and returned with
replay (a load) or kept with an empty byte mask (a store).

A first piece leaves its bytes and its tag in the funnel's residue register and returns
no result. The last piece merges them as the more significant bytes. The residue is
overwritten by a later first piece or line-crossing access on that pipe, cleared by a
flush that kills its tag and by a core reset, and not filled by a first piece that
replays. A last piece that does not find a first piece with its tag returns replay, and
issue then sends both pieces again.

Store pipe and store queue
==========================

The store pipe runs stages 1 and 2 as the load pipe does, on the store tag copy, and writes
a record into the store queue at the end of stage 2. It never uses a bank. A line-crossing
store writes a second record from its second pass. The entry's address, size and byte
mask are valid for forwarding from the first record, and the second pass or a repeated
lookup changes only the entry's hit and way.

A store in tag lookup is checked, on both passes, against the tag writes to its set
since its tag read (victim invalidation, refill tag write or parity repair). On a match it
repeats the lookup, so it never records a way that has just been evicted or misses a line
that has just been filled. The store pipe rejects new store requests while it repeats a
lookup.

Each entry holds:

* the physical address, the tag and the byte-reverse flag,
* a 32-bit lane mask over two 16-byte blocks,
* 16 data bytes,
* a hit bit and a way for each of the (at most two) lines the store touches,
* state bits for address valid, data valid, committed and written.

Data bytes are kept in address lanes (lane ``k`` holds the byte whose address ends in
``k``), so forwarding needs no rotation per entry. Data that arrives before its address is
kept as received, and one shared rotator moves it into lanes when the address arrives.
The store address and store data arriving separately follow the XiangShan store queue
(class ``StoreQueue``, its separate store address and store data inputs).

Forwarding
----------

A load's older stores are the entries from the queue head up to its ``sqid``. This
age mask splits in two where the queue wraps, as in the XiangShan store queue (class
``StoreQueue``, the forward query, where the mask is formed differently when the pointer
flags differ). Each byte takes the youngest older entry whose lane mask covers it, else
the cache. Stage 2 compares the page offsets and stage 3 the page numbers, the byte
selects settle in stage 5, and the bytes are merged in stage 6.

A load returns replay when the youngest older store covering one of its bytes has no data
yet, or when any older store has no address yet. A store kept with an empty byte mask
covers no byte.

Write path
==========

The write path takes committed entries from the head in order, and up to eight may be in
flight. For each store it:

1. waits while a miss is in progress on one of its lines (draining ids aside), until that
   miss's refill has written its tag,
2. writes each doubleword of each line that it hits (up to three doublewords, and two
   lines when it crosses one), directly for a full doubleword and by read, merge and
   write for a partial one,
3. sends one store-through per 16-byte block that it touches, the lower block first,
4. releases the entry once its store-throughs have been accepted and three cycles have
   passed since its last bank write, and pulses ``iss_sq_free``. A store that writes no
   bank is held as long after the write path passes it, for the same younger loads.

Every bank access of a store, full or partial, waits while an older store's read, merge
and write of the same bank row is unfinished. Writes to one doubleword are therefore made
in queue order, and a younger full store is never overwritten by an older partial one.

The entry stays in the queue and keeps forwarding until its release. A younger load that
read the bank before the write still finds the store in the queue when its byte selects
settle, which is why the release waits three cycles after the last write. Holding an
entry until its bank write completes follows the XiangShan store queue (class
``StoreQueue``, the delayed dequeue after the store buffer write).

A store whose hit was cleared by an eviction writes no bank and only goes through to the
L2. A store with an empty byte mask writes nothing, sends nothing and is released.

Miss, refill and tag maintenance
================================

A load that misses first checks its line against both outstanding misses and against a
miss on the other pipe in the same cycle, and its set against tag writes since its tag
read. On a match it sends nothing. When both pipes miss in one set in the same cycle, only
pipe 0's miss goes ahead. When both miss ids are taken, nothing is sent. Otherwise the
miss:

1. takes a free miss id,
2. reserves a victim way, the lowest invalid way not held by the other miss, else the
   set's round-robin pointer, skipping the way that the other miss holds,
3. steps that set's pointer past the victim when the victim came from the pointer,
4. invalidates the victim in all three tag copies by a row read-modify-write, and clears
   the hit of each store queue entry on that set and way,
5. sends the miss request once no store-through to that line is valid and unaccepted on
   the L2 port.

The load itself returns replay in all these cases. The round-robin pointers are 3 bits per set
and are cleared by the core reset.

A refill beat writes its four banks in one cycle, and no beat writes a bank until four
cycles after the victim's invalidation, so every load that read the old tag has passed
stage 4. After beat 1 has been written, the refill reads the tag row and writes it back in
all three copies with the new tag valid in the victim way, within six cycles after beat 1
was accepted. At that tag write, each store queue entry on the refilled line takes the
new way, so a store that missed earlier is still written into the line.

Every tag row read-modify-write (victim invalidation, refill and parity repair) reads the
row from all three copies, writes the same row back to all three, and writes each way
that fails parity in any copy as invalid. The tag ports of all pipes are busy during it,
and requests that would read the tags in those cycles are rejected.

Parity
------

A lookup checks the parity of all eight ways of its row in its copy. On an error the
way is invalidated in all three copies, the error is logged, and the load returns replay. On
the next try it misses and is refilled, and no data is lost because the cache is
write-through. A store that sees a parity error on another way keeps its hit on the good
way, and the bad way is repaired as for a load. Only when no good way holds its line is
the store a miss. A refill's row read repairs and logs bad ways in the same way, in the
half row that it writes.

The configuration port can invert the parity bit of one copy in the next tag write, so the
testbench injects errors through the port. The register and log formats are in
*Gallinule-LSU interface*, section Register map.

Configuration and error log
---------------------------

The registers and the error log sit in the ``cfg_clk`` domain. Error events from the core
are collected in a core-domain register and taken at the next ``cfg_clk`` edge, so none is
lost. Only both resets together clear that register, so a core reset alone still lets an
event that waits in it reach the log. The parity inject request crosses the other way and is applied by the core to the
next tag write. Both crossings are synchronous and are timed as such, with no exception.

Clocks and reset
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Mode
     - Period
     - Source
   * - ``clk``
     - ``func``
     - 1.111 ns
     - Port ``clk``, 900 MHz
   * - ``cfg_clk``
     - ``func``
     - 2.222 ns
     - Generated on the divider's clock gate output, ``clk`` edges 1, 2 and 5
   * - ``clk``
     - ``shift``
     - 10 ns
     - Port ``clk``, 100 MHz scan shift
   * - ``cfg_clk``
     - ``shift``
     -
     - Not created, the gate passes ``clk``

``cfg_clk`` is ``clk`` gated on alternate cycles by an integrated clock gate in
``lsu_clock_divider``. Its enable is ``div_phase`` registered once (``phase_q``). The
gate's latch is open while ``clk`` is low, so a ``clk`` rising edge passes exactly when
``phase_q`` was 1 in the cycle that it ends. The parent toggles ``div_phase`` every core
cycle from its own divider, which keeps our ``cfg_clk`` edges on the same ``clk`` edges
as its AXI4-Lite master, and no reset is needed to keep the divider in phase.

In ``func`` the generated clock rises on ``clk`` edge 1, falls on edge 2 and rises again on
edge 5. It is high for half a core cycle out of two, and every ``cfg_clk`` edge is a ``clk``
edge, so paths between the domains are timed as synchronous with one core period. Which
of the two alternate ``clk`` rising edges carries ``cfg_clk`` is set by ``div_phase`` at
run time. The analysis holds for either, because the two cases differ only by a shift of
one whole ``clk`` period. ``phase_q`` itself (``cfg_tick``) marks the core cycles that
end on a ``cfg_clk`` edge for the event crossing.

In ``shift`` the gate's test enable (``scan_en``) holds it open, so the gate passes every
``clk`` edge. We create no generated clock there, and the configuration registers are
timed on ``clk`` through the gate at the 10 ns shift period. Edges 1, 2 and 5 would give
20 ns there, against the 10 ns of the shift limits.

Clock gates (the kit's ICG behind ``lsu_clock_gate``) enable pipeline registers by their
valid bits, store queue entries by their write enables, and bank output registers by their
reads. ``scan_en`` opens all of them.

Insertion delay at the registers must stay within 350 ps on ``clk`` and 420 ps on
``cfg_clk``, with 80 ps of skew. The issue queue, register file and L2 slice are built to
the same insertion, so port registers line up. We detach the SRAM clock pins before the
tree is built, hang them on the register tree afterwards, and bring them to the same
insertion as the port registers. Timing at the SRAM clock pins rests on their
typical-only views, so figures there are estimates. The clock is routed on M5 to M7.

Both resets are synchronous and active low. ``rst_n`` resets the core domain and is
followed by a 64-cycle walk that invalidates all tag rows in the three copies. It leaves
the outstanding miss ids draining, and a miss request or store-through already valid on
the L2 port stays valid until accepted. ``cfg_rst_n`` resets the configuration registers
and the error log, and is registered on ``cfg_clk`` before the core domain uses it. A
draining id becomes free when its last beat has come, and only a period with both resets
low together frees it earlier. The port behaviour of each
reset is in *Gallinule-LSU interface*, section Resets.

There are no multicycle or false paths inside a clock. ``scan_en`` is held at 0 by case
analysis in ``func``, with that reason written beside it in the constraints.

Floorplan
=========

The outline is a 2:3 rectangle whose long edge faces west toward the register file, sized
for 53% utilization (standard cells, taps and macros over the core). The floorplan script
computes it from the synthesized netlist, counting every flop at the area of its scan
twin, and the outline was frozen with the RTL at the figures below.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Quantity
     - Value
     - Derivation
   * - Data SRAM area
     - 11,235.8 um2
     - 16 x 16.72 x 42 um
   * - Tag SRAM area
     - 9,336.6 um2
     - 6 x 33.25 x 46.8 um
   * - Macro area
     - 20,572.4 um2
     - sum of the two
   * - Standard cells after scan
     - 7,943 um2
     - frozen netlist, each flop at its scan twin's area
   * - Core area
     - 53,857 um2
     - (20,572 + 7,943) / 0.53, then rounded to whole sites and rows
   * - Core width (north edge)
     - 189.432 um
     - square root of (53,802 / 1.5) = 189.39, rounded up to 3,508 sites of 0.054 um
   * - Core height (west edge)
     - 284.31 um
     - 1.5 x 189.39 = 284.09, rounded up to 1,053 rows of 0.27 um
   * - Die margin
     - 2.16 um
     - 40 sites or 8 rows on each side, for the pins
   * - Tag stack
     - 33.25 x 94.08 um
     - two macros 0.48 um apart
   * - Bank column
     - 16.72 x 169.44 um
     - four macros 0.48 um apart

The macros of a stack stand 0.48 um apart rather than abutted. Their pins lie within
0.05 um of the top and bottom edges, and with the macros abutted the router left 21
violations at every seam of a stack (run route-1). With the gap it left none.

Macro placement
---------------

The macros sit in the east, and the logic that talks to issue and results fills a band
along the west edge. Coordinates are in the core, and the macro script computes them from
the outline.

* The logic band is 50 um wide along the west edge and holds the issue and result port
  registers, the address generators, the store queue, forwarding and the funnels.
* The three tag stacks stand flush with the north edge, from y = 190.224 um, with their
  pins (left edge, M4) facing west. From the west they hold load pipe 0, load pipe 1 and
  the store pipe. The first stands at x = 50 um facing the logic band, the third is flush
  with the east edge at x = 156.182 um, and the second halves the space between them at
  x = 103.091 um, which leaves two channels of 19.84 um.
* The four bank columns stand flush with the south edge at x = 50 (MY), 80.72, 111.44
  (MY) and 142.16 um. A pair of columns holds four banks, one per row of 42.48 um, and
  the mirrored column faces the 14 um channel of its pair, where the bank logic sits. The
  arbiter and crossbars sit in the 14 um channel between the pairs.
* The L2 logic fills the band of 30.55 um between the last bank column and the east edge,
  and its port registers are held there by a placement region.
* The configuration block sits along the south edge beside the scan ports.
* Stacks stand at least 14 um apart or flush with a core edge, and the macros are on
  track in R0 or MY only. We keep 14 um because rows in a narrower channel, after the row
  halo beside each macro, are too short to receive taps, and sign-off wants every cell
  within 30 um of a tap.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Direction
     - Sum
     - Against the core
   * - Vertical, banks below tags
     - 169.44 + 14 + 94.08 = 277.52 um
     - 6.79 um spare of 284.31, so the gap is 20.78 um
   * - Horizontal, bank row
     - 50 + 4 x 16.72 + 3 x 14 = 158.88 um
     - 30.55 um left for the L2 band
   * - Horizontal, tag row
     - 50 + 3 x 33.25 + 2 x 14 = 177.75 um
     - 11.68 um spare, shared by the two tag channels

The macro script stops with an error when a channel, the L2 band or the gap between banks
and tags falls under 14 um, and the floorplan check in CI holds the placed design to these
rules.

Distances
---------

The hit way must reach the farthest bank in stage 3. The address, enable and clock pins of
a bank SRAM lie at the top of its left edge (38 to 42 um above its origin), and its read
data at the bottom. Each tag compare sits beside the read data pins of its stack, which
face west, so pipe 0's compare lies in the logic band and pipe 1's in the first tag
channel.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Path
     - Length
     - Derivation
   * - Middle of the crossbar channel to a top-row bank in an outer column
     - about 119 um
     - 37.7 um across, 81 um up
   * - Pipe 1 compare to a bottom-row bank of the far pair
     - about 200 um
     - 50 um across, 151 um down
   * - Pipe 0 compare to a bottom-row bank of the far pair
     - about 250 um
     - 97 um across, 151 um down
   * - Bottom-row bank register of the far pair to the middle of the logic band (stage 5)
     - about 215 um
     - 85 um across, 130 um up

The worst stage 3 wire is therefore about 250 um, not the 120 um from the crossbar alone.
On M6 with the flow's layer figures (about 12 ohm and 0.18 fF per um) it is about 65 ps
unbuffered, a small share of the stage, so the risk in stage 3 stays the logic depth of
the encode and the crossbar (estimate).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Groups
     - Pins
     - Edge length per pin
   * - West
     - issue, store data, results, ``iss_sq_free``, with ``clk`` and ``rst_n`` at the
       middle
     - 865
     - 0.32 um
   * - North
     - translation, completion
     - 142
     - 1.30 um
   * - East
     - L2
     - 502
     - 0.55 um
   * - South
     - AXI4-Lite, ``cfg_rst_n``, ``div_phase``, scan
     - 125
     - 1.48 um

Pins on the west and east edges are on M4 and those on the north and south edges on M5, at
a track pitch of 0.048 um, so even the west edge uses one track in seven. The tag stacks
block M1 to M4 only, so the north pins above them stay reachable on M5. The store pipe's
tag stack is flush with the east edge, though, and blocks M4 along its top 94 um. The L2
pins therefore keep below y = 183 um, at 0.36 um per pin.

The order along each edge is ours and is fixed, because the issue queue, the register file
and the L2 slice are built to it. It follows the data flow. On the west edge the results
leave at the south, beside the funnels next to the bank stacks, the store data enter
above them beside the store queue, and the three issue groups enter north of the clock,
beside the address generators and the first tag column. Translation enters in front of
each pipe's tag column, completion at the north-west corner nearest the store queue, and
the L2 groups face the bank stacks and the miss logic on the east. Each bus is placed in
bit order. The table in the flow's settings (``flow/pin_order.txt``) gives each group's
first position, pitch and layer, the flow places every pin from it, the floorplan check
fails on a pin off its place, and the integration notes list it by edge.

Clock entry
-----------

``clk`` enters at the middle of the west edge. For a point on the west edge the farthest
core corner is the full width away plus the larger of the two distances along the edge, so
the middle gives the shortest worst case, 184.6 + 138.5 = 323 um. A point at the middle of
the north or south edge would give 369 um. Against the 350 ps insertion cap that leaves
about 1.08 ps per um of path, buffers included. On M6 and M7 the trunk wire alone to the
far corner is about 110 ps unbuffered by the flow's layer figures (estimate), which leaves
about 240 ps for buffer levels, the clock gates and the leaf nets. The clock tree run gives
the measured insertion, and the project's insertion report gives it per clock at the port
registers.

Power
=====

Standard-cell rails run on M1 and M2 along the rows. The mesh is on M9 (vertical), with M8
(horizontal) only over the SRAMs, and it is tied down to the rails and to the SRAMs' M4
supply pins by via stacks. No supply strap runs on M3 to M7, which are left to signals,
and the M9 straps are the block's supply pins.

Static drop must stay within 3% of the supply on each net at the typical corner (0.7 V),
which is 21 mV, with 4 mW assumed for each SRAM. The SRAMs draw 88 mW, or 126 mA, and the
logic's share comes from the workload run on the final netlist.

* M9 straps come in sets of one VDD and one VSS strap, 1.6 um wide and 2 um apart, so a
  set is 5.2 um wide. Over the bank region one set is centred on each bank column and on
  each channel between columns, 15.36 um apart for the planned columns, so each
  16.72 um-wide bank SRAM has a full strap of each net across it. The straps run the full
  height, so the tag SRAMs above are crossed as well.
* One strap crosses the 55 supply stripes of its net on a bank SRAM. With the flow's via
  figures (46 ohm for a single-cut stack from M9 to M4) the 5.7 mA of one SRAM drops at
  most about 5 mV in its vias (estimate).
* Over the logic bands the sets are at most 25 um apart. A rail fed from both ends drops
  ``j r L^2 / 8``. With M1 and M2 in parallel at about 28 ohm per um (the flow's layer
  figures, an estimate), half the budget on the rails allows 12.5 uW per um2 of rows at a
  25 um pitch, and 3.1 uW per um2 at 50 um. The west band carries the address generators,
  the store queue, forwarding and the funnels, about 70% of the cells in under half of the
  free area, which is why we do not go wider.
* A rail stack from M2 to M9 carries only its cells' current, so it has one cut per level,
  which keeps its pads on M3 to M7 small.
* M8 straps, 10.5 um apart, run only over the SRAMs, because an M8 strap over cell rows
  would block the stacks of the other net's rails beneath it.

The block is a leaf of the chip's grid, and the parent budgets its own drop to our M9
pins separately. The sign-off run gives the measured drop.

Scan
====

Every flop is a scan flop, in eight chains whose lengths differ by at most 10% (the
longest at most 1.1 times the shortest). The chains are stitched after placement by
location, and the ports ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are declared
in the RTL with ``scan_out`` tied low there. The SRAMs are not on the chains. The flops on
``cfg_clk`` are placed at the end of their chains, and a chain that passes from ``cfg_clk``
to ``clk`` flops does so through a lockup latch. Shift runs at 100 MHz with 40% of the
period for the scan ports. The project's scan shift simulation passes a pattern through
every chain.

Floorplan of the compact derivative
===================================

Release 1.3 is the block of release 1.0 in a slot of the same 2:3 shape with at most 80% of
1.0's die, 44,738 um2. Its outline is set in whole sites and rows rather than by a target
utilization, and its floorplan step stops when the die would exceed that area or leave a
height over width of 1.47 to 1.53. The frozen netlist filled 66.5% of the core, the revised
RTL's placed layout fills 69.6% (compact-4), and the floorplan check holds the derivative to 65.5 to 74.5% (release 1.0 keeps 53%, checked at 52 to
61%).

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Quantity
     - Value
     - Derivation
   * - Die area limit
     - 44,738 um2
     - 0.8 x 55,922.6 um2
   * - Core width (north edge)
     - 168.372 um
     - 3,118 sites of 0.054 um, the widest core whose die fits the limit at a height over
       width of 1.5
   * - Core height (west edge)
     - 254.61 um
     - 943 rows of 0.27 um
   * - Die
     - 172.692 x 258.93 um, 44,715.1 um2
     - core plus the 2.16 um margin of 1.0 on each side; height over width 1.4994
   * - Utilization at freeze
     - 66.5%
     - (7,924 + 20,572) / 42,869 um2, with the ID patch's netlist
   * - Area left by the macros
     - 22,297 um2
     - 42,869 - 20,572 um2, the only area with M2 to M4

1.0's arrangement needs 277.5 um of core height, so the derivative's macros stand in two
rows of stacks (arrangement ``pipes`` of ``flow/compact/macros.tcl``, chosen in run
compact-trial). Coordinates are in the core.

* Each pipe's tag copy is a stack of two at the north edge, pins facing west, from
  y = 160.512 um: load pipe 0 at x = 40.622 um, load pipe 1 at 87.872 um and the store pipe
  flush with the east edge at 135.122 um. The first faces a north-west band of 40.62 um and
  the others face channels of 14 um. Each translation port enters just west of its copy's
  face.
* The sixteen bank SRAMs stand at the south edge in six columns. Banks 1 to 3 and 4 to 6
  are pairs three high (42.48 um a row) whose mirrored western column faces the shared
  14 um channel, at x = 41.812 (MY) and 72.532 um, and 89.732 (MY) and 120.452 um. Bank 0
  is a stack of two at x = 24.612 um that faces the south-west band of 24.61 um, where the
  funnels and the result pins are, and bank 7 is a mirrored stack of two at x = 137.652 um
  that faces the 14 um east band, where the L2 ports enter and a placement region holds
  their registers. The clock buffers that drive only those registers belong to the region
  too, so that they stand among their registers (DR-40). Columns that do not face each
  other stand back to back, 0.48 um apart.
* The gap between the rows is 33.55 um and runs across the die. The store queue, the
  write path and the refill logic fill it, with the west bands and the channels.
* Every pin face meets a band or channel of at least 14 um, and the macros are in R0 or MY
  only. The macro script stops when a band or the gap between the rows falls under 14 um,
  and the floorplan check holds the placed design to stacks flush with an edge and to the
  free width in front of every pin face.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Direction
     - Sum
     - Against the core
   * - Vertical, banks below tags
     - 126.96 + 33.55 + 94.08 = 254.59 um
     - 0.02 um left by the rounding of the tag stacks onto the M4 pitch
   * - Horizontal, bank row
     - 24.61 + 6 x 16.72 + 3 x 0.48 + 3 x 14 = 168.372 um
     - the south-west band takes what is left
   * - Horizontal, tag row
     - 40.62 + 3 x 33.25 + 2 x 14 = 168.372 um
     - the north-west band takes what is left

From the trial placement (run compact-trial, ``scripts/arrangement_report.py``), the
farthest bank is 279.1 um from a tag copy's face (Manhattan, 1.0: 301.4 um measured the same
way) and 161.7 um from a funnel's registers (1.0: 172.1 um). The pins keep 1.0's edges, groups
and order along each edge at the derivative's positions (``flow/compact/pin_order_pipes.txt``,
listed in the integration notes). The grid keeps 1.0's layers and rules; its M9 sets stand
over the middle of every bank column, two over every tag column 16 um apart, and at most
25 um apart over the logic.

Releases and ECOs
=================

A release is a routed layout with its sign-off. The low byte of the ID register holds the
layout revision, so that software can tell the releases apart.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Release
     - ID register
     - Layout
   * - 1.0
     - 0x4C53_5501
     - Built by the flow from the frozen RTL.
   * - 1.1
     - 0x4C53_5502
     - The routed database of 1.0 with one functional ECO, which sets the revision to 2.
       Nothing else in the function changes.
   * - 1.2
     - 0x4C53_5503
     - The 975 MHz speed grade: a layout of its own, built by the flow from the RTL of 1.0
       with the revision set to 3, at a ``clk`` period of 1.0256 ns (``cfg_clk`` 2.0512 ns).
       It keeps the outline, ports, pin order and pin sides of 1.0, and its SRAMs, chains
       and clock structure, so it drops into the same slot. Nothing else in the function
       changes.
   * - 1.3
     - 0x4C53_5504
     - The compact derivative: a layout of its own at 900 MHz, built by the flow from the RTL
       of 1.0 with the revision set to 4, in a slot of the same shape with 80% of the area
       (see "Floorplan of the compact derivative"). Ports keep their edges and their order
       along each edge, at new positions. Nothing else in the function changes.

A change to a released layout is made as an ECO, so that the closed layout is not
disturbed. The released RTL, testbench and scripts stay as they are, and make still
rebuilds the released database from them. The RTL and testbench changes are a patch in
``eco/`` that make applies to a copy, and the copy is synthesized on its own. The ECO
itself is a script on the routed database. It finds the registers whose next state
differs between the released netlist and the patched one, adds the fewest cells that
give them the new function, places those cells in the sites of fill cells next to the
cells that they feed, and routes only the nets that it touched. No other cell moves or is
removed, and the clock tree is not touched. The ECO layout has its own sign-off
configuration, with the same limits, a comparison with the released layout and its own
ceilings on the cells that it adds and the nets that it routes again.

A speed grade is a layout of its own and not an ECO. Its RTL change is a patch in
``grade/`` that make applies to a copy of ``rtl/`` only. The bench and design file that
judge it are derived from the released ones by replacing the ID value and the period, and
make checks that nothing else differs. Its constraints keep each port's share of the cycle
that the 900 MHz budgets give it, since the neighbours move to the same clock. Its flow is
a variant of release 1.0's with settings of its own, and release 1.0 still rebuilds byte
for byte.

Verification
============

The specification, the reference model and the message and pipeline models come before
the RTL. The testbench is self-checking, is written from this document and
*Gallinule-LSU interface* by a different author than the RTL, and keeps the parent's
obligations of *Gallinule-LSU integration notes*.

Reference model
---------------

The reference model is a SystemVerilog class used by the testbench's scoreboard. It holds
the byte memory as the L2 sees it, the cache's lines with the victim rule above, the store
queue with positions, addresses, data and commit state, and the error log. It predicts
each result byte from the youngest older store that covers it, else from memory, and it
decides where the interface allows a reject or a replay. The testbench also models the L2
(refills from its memory under the ordering rule), the AXI4-Lite master and the issue,
dispatch and completion side.

Protocol models
---------------

Two Murphi models check the protocols before the RTL is written. The message model holds
the L2 messages (miss request, two refill beats, store-through), and a message that a
state does not expect is an error. The pipeline model follows the store queue pipeline
cycle by cycle with its tables (address and data arrival, forwarding, commit, flush, bank
write, refill) and only the stalls and bypasses stated here. Both check data, order and
deadlock at two queue entries and two lines in one set, so victim reuse and duplicate
misses are reachable. ``make model`` runs them outside CI. A model that runs past five
minutes is cut down, and section Protocol model results says what it leaves out. Each
counterexample becomes a directed test in one of the runs below.

Testbench runs
--------------

The testbench has eleven runs, named by ``+test``, and together they stay under 40
seconds. Each ends with ``BENCH PASS`` and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - The aligned stream above, hitting, with one store per four loads. Prints
       ``FIGURE loads_per_cycle X`` and gives the activity for power. Also measures the
       stream offset by 8 bytes and prints it as ``FIGURE offset_loads_per_cycle X``.
   * - latency
     - One load at each of the eight banks with no conflict or store wait. Prints
       ``FIGURE load_to_use_cycles N``, the worst over the banks, counted in edges from the
       issue port register's capture to the result port register's capture (a load
       presented in cycle n with its result in cycle n+9 counts 8). Then, four times, commits
       a full queue of 8-byte stores to warmed lines on banks 4 to 7 at once while two
       8-byte loads a cycle run on banks 0 and 2, and prints ``FIGURE stores_per_cycle X``,
       the stores released per cycle from the first release of each batch to its last.
   * - forward
     - Forwarding byte by byte from several stores, data or address not yet arrived, a
       younger store, the wrap bit and a full queue, partial and full stores to one
       doubleword in both orders, a load racing an older store's bank write, and every
       queue entry in turn forwarding into the second 16-byte block of a load on either
       pipe, with a block 2 KiB away that must not forward.
   * - cross
     - Line-crossing loads and stores with a different page number on the next request,
       split pieces with the residue kept and overwritten, and page-crossing errors.
   * - miss
     - Misses and refills, victim choice, two misses to one line (same cycle and replay
       before the refill) and to one set, two misses to different sets in one cycle with
       both ids free, no free miss id, a store miss followed by a load
       miss of its line before commit, a store in lookup during an eviction, and the
       store-through ordering rule.
   * - commit_flush
     - Commit and flush in one cycle, a flush with loads in flight and tags wrapping, a
       residue killed by a flush, and the credit count.
   * - reset_core
     - ``rst_n`` alone in mid-traffic with a miss request not yet accepted, a refill in
       flight and a store-through pending, the rejected first cycle, the first cycle taken
       after the walk, draining ids, and a reset with no miss outstanding followed by two
       misses at once.
   * - reset_cfg
     - ``cfg_rst_n`` alone in mid-traffic with error events arriving, AXI outputs low
       during it, and an access in the first ``cfg_clk`` cycle after it.
   * - parity
     - Injection into each copy in turn, logging, repair, overflow and the count.
   * - config
     - Register map, unmapped addresses, writes with address and data in either order,
       byte strobes, and the ``div_phase`` alignment.
   * - random
     - A constrained random mix of all traffic under the parent's rules.

The RTL also carries assertions that hold in all runs, among them that a tag compare is
at most one-hot. The testbench asserts that its issue model sends no
page-crossing access outside the deliberate error cases of the cross run.

Checks outside sign-off
-----------------------

The project's own scripts cover what sign-off does not measure: the scan shift simulation
through every chain, a four-state simulation in which no control output is unknown after
reset, the insertion delay per clock at the port registers and its skew, the Vt mix (SLVT
at most 32% of cells), utilization, and the placed design against this floorplan (pin
edges, keep-outs, macro orientation, chain balance and routing layers).

Protocol model results
======================

We checked the L2 messages and the store queue pipeline with two Murphi models in
``model/`` before the RTL. ``make model`` runs every configuration below with two threads
and fails on an error, on a run longer than five minutes and on a log without "No error
found.". ``make model-faults`` builds each deliberate fault and passes only when every one
of them is caught by the property that it breaks, with one thread, so that the trace is a
shortest one. Both targets run outside CI and need the ``rumur`` package.

Message model
-------------

``l2_messages.m`` holds two lines of two bytes, the two miss ids, the miss request, the
store-through and the refill beat on the L2 port, and the L2's service of each id. A beat
for an id with no accepted request, beats out of order, a beat for a line that is not being
filled and a request on an id still being served are errors. The model checks that a valid
line holds every store taken, that the L2 lags only by the store-through in flight, that an
id serves one line, and that every miss id frees (liveness).

Pipeline model
--------------

``store_queue_pipeline.m`` follows one set of two ways, two lines, two byte lanes and two
queue entries cycle by cycle. One rule is one clock cycle with at most one input (load
issue, store dispatch, store address, store data, commit, flush or a tag upset) and an
optional refill beat. It holds the load and store tag copies with a parity flag per way,
the banks, memory as the L2 sees it, the queue, one load in the pipe, the store pipe's tag
lookup, the write path with its read, merge and write, and both miss ids. It checks that a
tag compare is at most one-hot, that a line is in one way, that the copies agree where
parity is good, that every valid way holds memory apart from the lanes of a merge in
flight, and that every load lane equals the youngest older store that covers it, or else
memory. Liveness requires that the queue drains and that every miss completes.

One configuration with a tag upset and loads without limit ran past five minutes with
states still queued, and so did one with two stores and no upset, so the pipeline model
runs in three configurations. The constants at the top of the file give the first one,
and the make target sets the others.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - Configuration
     - Constants
     - States
     - Time
   * - l2_messages
     - as in the file
     - 407,680
     - 8 s
   * - pipeline
     - one store at a time, no upset, loads and flushes without limit
     - 420,416
     - 97 s
   * - pipeline_parity
     - ``UPSETS=1 LOAD_BUDGET=1``: one tag upset and one load per run
     - 125,470
     - 28 s
   * - pipeline_merge
     - ``STORES=2 LOAD_BUDGET=2 LINES=1``: two stores, two loads per run, one line
     - 315,832
     - 64 s

The states and times are from one ``make model`` run with two threads on the shared build
machine, as the verifier reports them.

Findings
--------

Each fault below breaks one rule of the design. ``FAULT`` selects it by number, M faults
in ``l2_messages.m`` and P faults in ``store_queue_pipeline.m``. An M fault is caught in
l2_messages and a P fault in pipeline, unless another configuration is named. The state
counts are from the ``make model-faults`` run, with one thread.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 24 10 14

   * - Fault
     - Finding
     - Rule broken
     - What fails
     - States
     - Directed test
   * - M1
     - L2 ordering
     - A miss request is sent while a store-through to its line is in flight.
     - a valid line holds every store taken
     - 6,169
     - miss
   * - M2
     - DR-2
     - A store is taken while its line has a miss outstanding.
     - a valid line holds every store taken
     - 11,861
     - miss
   * - M3
     - DR-6
     - A core reset frees the outstanding ids.
     - error: miss request for an id still being served
     - 1,873
     - reset_core
   * - M4
     - DR-17
     - A core reset frees the id of a request that the L2 has not accepted.
     - error: miss request for an id still being served
     - 1,826
     - reset_core
   * - M5
     - core reset
     - A core reset drops a store-through that the L2 has not accepted.
     - the L2 lags only by the store-through in flight
     - 25
     - reset_core
   * - M6
     - core reset
     - A draining id is not freed by its last beat.
     - liveness: every miss id frees
     - 457,280
     - reset_core
   * - P1
     - DR-1
     - The victim keeps its tag until the refill tag write.
     - the cache holds memory
     - 13,844
     - miss
   * - P3
     - DR-1
     - Queue entries keep their hit on the victim way.
     - the cache holds memory
     - 48,932
     - miss
   * - P4
     - DR-2
     - Held entries do not take the refilled way.
     - the cache holds memory
     - 6,103
     - miss
   * - P5
     - DR-2
     - The write path takes a store whose line has a miss outstanding.
     - the cache holds memory
     - 25,017
     - miss
   * - P6
     - DR-3
     - A miss is not compared with the outstanding misses.
     - a line is in one way
     - 19,826
     - miss
   * - P7
     - DR-3
     - A miss is sent although its set was written since its tag read.
     - a line is in one way
     - 34,337
     - miss
   * - P8
     - DR-5
     - An entry is released in the cycle of its bank write.
     - error: load lane differs from memory
     - 54,110
     - forward
   * - P10
     - DR-5
     - A partial store reads a row that an older merge has yet to write
       (pipeline_merge).
     - the cache holds memory
     - 162,246
     - forward
   * - P11
     - DR-14
     - A full store writes a row that an older merge has yet to write (pipeline_merge).
     - the cache holds memory
     - 136,600
     - forward
   * - P12
     - DR-13
     - A store in tag lookup keeps its hit on the victim way.
     - the cache holds memory
     - 44,572
     - miss
   * - P13
     - DR-13
     - A store in tag lookup does not take the refilled way.
     - the cache holds memory
     - 7,749
     - miss
   * - P14
     - DR-16
     - The victim choice ignores the way that the other miss reserved.
     - the cache holds memory
     - 53,657
     - miss, parity
   * - P15
     - DR-7
     - The refill's row write recomputes parity over a bad way (pipeline_parity).
     - a line is in one way
     - 11,986
     - parity
   * - P16
     - new
     - A store that sees a parity error takes a miss (pipeline_parity).
     - the cache holds memory
     - 27,759
     - parity

Decisions forced by the models
------------------------------

The pipeline model failed on four rules of the plan as first written. It holds the fixed
rules below, and the RTL must follow them:

* A store that sees a parity error and is simply treated as a miss leaves its line stale
  when the line is valid in a good way (P16). The store invalidates the bad way in all
  three copies and keeps its hit on a good way. When the tag port is busy, it reads the row
  again.
* A store without a way is held three cycles after its store-through as well, because a
  younger load can have read the row before the way was invalidated.
* A load whose hit way is invalidated after its tag read (victim or parity repair) must
  not return the new line's bytes. In the RTL it reads the old line, because no refill beat
  writes a way before its victim invalidation and the beats wait until every load that read
  the old tag has passed stage 4. The model, with one load slot, replays it instead.
* A parity repair, including the one made by the refill's row read, clears the hits on
  that way of queue entries and of a store in tag lookup.

The models also needed these choices:

* A draining id frees when its second beat is taken, and the beats of the two ids may
  interleave.
* Store data is never sent for a store that a flush has discarded.
* When a miss and a write-path take of the same line fall in one cycle, the model lets the
  take wait. The RTL lets both go ahead and holds the miss request until the store-through
  has been accepted, so the refill holds the store in either order.
* A tag write also updates a lookup that reads the same row in that cycle.
* The tag port serves the refill tag write first, then a load's miss or parity repair, then
  a store's repair.
* A load's merge in stage 6 reads the queue as it stands after edge 5.
* A parity error on any way of the row replays the load.
* A refill's row read checks every copy, and a way that is bad in any copy is written
  invalid in all copies. The RTL does this in the half row (four ways, one macro) that the
  refill writes, and leaves a bad way of the other half to the next lookup of that row.

In the model a partial store writes its row two cycles after reading it, so a younger
store can reach the bank in between unless it waits for the older merge. An earlier form
wrote one cycle after the read, which left no cycle for another store, and P10 and P11
could not fail there. They fail now, which decides DR-5's second half and DR-14.

Undecided and left out
----------------------

P9 (an entry held one cycle after its bank write instead of three) gives no
counterexample. With it, the pipeline configuration finds no error in 410,968 states and
pipeline_merge none in 296,370 states. The model never writes a bank in the cycle of a
load's bank read, and its stage 6 reads the queue after edge 5, so one cycle of hold is
enough there. The three cycles rest on when the RTL's byte selects settle in stage 5,
which the model does not resolve, so the hold is covered only by the forward run's load
racing an older store's bank write. P2 (a refill beat written past a load that read the
old tag) cannot occur, because the model holds one load at a time, and the load that sends
a miss replays. With P2, pipeline_parity finds no error in 125,470 states. Neither fault is
in ``make model-faults``.

The models leave out the following:

* The message model takes the core reset and the 64-row tag walk as one step, and the
  pipeline model has no core reset (the message model covers it).
* The message model: the L2 accepts and applies a store-through in one step.
* The pipeline model: one load pipe with one load in flight, so the same-cycle miss of both
  pipes (DR-3) and a second load behind a refill are not checked, and DR-4 is left to the
  cross run.
* The pipeline model: one set, two ways, two lines, two lanes, and lane 1 carries one value
  only, so only lane 0 tells data apart.
* The pipeline model: the queue head stays at position 0, so the split of the age mask
  where the queue wraps is not checked. Loads are younger than every queued store.
* The pipeline model: the victim choice is left open (any way that the other miss has not
  reserved), so the round-robin pointer is not checked, stage 1 is folded into the issue
  cycle, and the L2 accepts at once.
* The configurations: the pipeline configuration has no tag upset, pipeline_parity has one
  upset and one load per run, and pipeline_merge has one line and two loads per run. Two
  stores with an upset, and two stores with two lines and loads without limit, are not
  checked in one run.
