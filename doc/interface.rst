=======================
Gallinule-LSU interface
=======================

This document gives what is seen at every port and register of ``lsu``, fully enough to
verify the block from its ports. The design behind the ports is in *Gallinule-LSU
specification*, and what the parent must guarantee is in *Gallinule-LSU integration
notes*, section Parent obligations. A testbench keeps those obligations.

Conventions
===========

Cycle ``n`` is the core clock period that ends with a ``clk`` rising edge. A request is
presented on a port during cycle ``n`` and captured by its port register at the edge that
ends cycle ``n``. Every input is sampled at a rising edge of its clock. Every output comes
straight from a register, so it changes only after a rising edge of its clock and holds
for the whole cycle. The one exception is that the AXI4-Lite ready and valid outputs are
also gated low by ``cfg_rst_n``.

The budget of a port is the external share of its cycle, counted from the mean clock
arrival over the registers of its clock, with a minimum delay of zero. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.

Data are big-endian. A value of ``s+1`` bytes is right-justified in its field, with the
byte at the lowest address most significant, so byte ``a+i`` of an access at address
``a`` is bits ``[8*(s-i)+7 -: 8]``. With ``reverse`` the bytes are reversed, and byte
``a+i`` is bits ``[8*i+7 -: 8]``. Bits above the ``s+1`` bytes are zero in outputs and
ignored in inputs.

Ports
=====

In the tables, ``N`` is 0 or 1 for the two load pipes.

Clock, resets and divider
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west, middle
     -
     - Core clock, 1.111 ns (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Core reset, synchronous, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - south
     - 1,000 ps
     - Configuration reset, synchronous to ``cfg_clk``, active low
   * - ``div_phase``
     - in
     - 1
     - clk
     - south
     - 445 ps
     - Divider phase, toggled by the parent every core cycle

Load issue
----------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``iss_ldN_valid``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Load request
   * - ``iss_ldN_base``
     - in
     - 64
     - clk
     - west
     - 445 ps
     - Base address
   * - ``iss_ldN_offset``
     - in
     - 64
     - clk
     - west
     - 445 ps
     - Offset, added to the base
   * - ``iss_ldN_size``
     - in
     - 4
     - clk
     - west
     - 445 ps
     - Bytes minus one (1 to 16 bytes)
   * - ``iss_ldN_reverse``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Byte-reversed access
   * - ``iss_ldN_string``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Piece of a split access
   * - ``iss_ldN_last``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Last piece of a split access (with ``string``)
   * - ``iss_ldN_tag``
     - in
     - 8
     - clk
     - west
     - 445 ps
     - Completion tag, names the destination
   * - ``iss_ldN_sqid``
     - in
     - 6
     - clk
     - west
     - 445 ps
     - Store queue position next to be allocated when the load was dispatched
   * - ``iss_ldN_reject``
     - out
     - 1
     - clk
     - west
     - 445 ps
     - The request of two cycles before was not taken

Store address issue and store data
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``iss_st_valid``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Store address request
   * - ``iss_st_base``
     - in
     - 64
     - clk
     - west
     - 445 ps
     - Base address
   * - ``iss_st_offset``
     - in
     - 64
     - clk
     - west
     - 445 ps
     - Offset, added to the base
   * - ``iss_st_size``
     - in
     - 4
     - clk
     - west
     - 445 ps
     - Bytes minus one (1 to 16 bytes)
   * - ``iss_st_reverse``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Byte-reversed access
   * - ``iss_st_tag``
     - in
     - 8
     - clk
     - west
     - 445 ps
     - Completion tag, used in the error log
   * - ``iss_st_sqid``
     - in
     - 6
     - clk
     - west
     - 445 ps
     - The store's own queue position
   * - ``iss_st_reject``
     - out
     - 1
     - clk
     - west
     - 445 ps
     - The request of two cycles before was not taken
   * - ``iss_sq_free``
     - out
     - 1
     - clk
     - west
     - 445 ps
     - One queue entry released at the head
   * - ``std_valid``
     - in
     - 1
     - clk
     - west
     - 445 ps
     - Store data
   * - ``std_sqid``
     - in
     - 6
     - clk
     - west
     - 445 ps
     - Queue position of the store
   * - ``std_data``
     - in
     - 128
     - clk
     - west
     - 445 ps
     - Store data, right-justified, big-endian

Translation and completion
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``xlt_ld0_rpn``, ``xlt_ld1_rpn``, ``xlt_st_rpn``
     - in
     - 40
     - clk
     - north
     - 500 ps
     - Real page number of the request presented one cycle earlier on that pipe
   * - ``cmp_commit_valid``
     - in
     - 1
     - clk
     - north
     - 555 ps
     - Commit
   * - ``cmp_commit_sqid``
     - in
     - 6
     - clk
     - north
     - 555 ps
     - Every store before this position is committed
   * - ``cmp_flush_valid``
     - in
     - 1
     - clk
     - north
     - 555 ps
     - Flush
   * - ``cmp_flush_tag``
     - in
     - 8
     - clk
     - north
     - 555 ps
     - Loads at or after this tag are killed
   * - ``cmp_flush_sqid``
     - in
     - 6
     - clk
     - north
     - 555 ps
     - Uncommitted stores from this position to the tail are discarded

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``resN_valid``
     - out
     - 1
     - clk
     - west
     - 445 ps
     - Result of a load taken on pipe ``N``
   * - ``resN_tag``
     - out
     - 8
     - clk
     - west
     - 445 ps
     - The load's tag
   * - ``resN_data``
     - out
     - 128
     - clk
     - west
     - 445 ps
     - Loaded bytes, right-justified, big-endian, zero with replay
   * - ``resN_replay``
     - out
     - 1
     - clk
     - west
     - 445 ps
     - The load did not complete and must be sent again

L2
--

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - east
     - 610 ps
     - Miss request
   * - ``l2_req_ready``
     - in
     - 1
     - clk
     - east
     - 610 ps
     - The L2 takes the miss request
   * - ``l2_req_addr``
     - out
     - 46
     - clk
     - east
     - 610 ps
     - Line address, bits [51:6]
   * - ``l2_req_id``
     - out
     - 1
     - clk
     - east
     - 610 ps
     - Miss id, 0 or 1
   * - ``l2_rfl_valid``
     - in
     - 1
     - clk
     - east
     - 610 ps
     - Refill beat
   * - ``l2_rfl_ready``
     - out
     - 1
     - clk
     - east
     - 610 ps
     - The LSU takes the refill beat
   * - ``l2_rfl_data``
     - in
     - 256
     - clk
     - east
     - 610 ps
     - Half a line, big-endian
   * - ``l2_rfl_id``
     - in
     - 1
     - clk
     - east
     - 610 ps
     - Miss id of the beat
   * - ``l2_st_valid``
     - out
     - 1
     - clk
     - east
     - 610 ps
     - Store-through
   * - ``l2_st_ready``
     - in
     - 1
     - clk
     - east
     - 610 ps
     - The L2 takes the store-through
   * - ``l2_st_addr``
     - out
     - 48
     - clk
     - east
     - 610 ps
     - 16-byte block address, bits [51:4]
   * - ``l2_st_data``
     - out
     - 128
     - clk
     - east
     - 610 ps
     - Block data, big-endian, zero outside the mask
   * - ``l2_st_mask``
     - out
     - 16
     - clk
     - east
     - 610 ps
     - Byte mask, bit ``15-k`` for block byte ``k``

Configuration
-------------

All of these are on ``cfg_clk`` at the south edge with a budget of 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``cfg_awaddr``
     - in
     - 12
     - Write address
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_wstrb``
     - in
     - 4
     - Byte strobes, bit ``i`` for ``wdata[8*i+7:8*i]``
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``cfg_araddr``
     - in
     - 12
     - Read address
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - Read data
   * - ``cfg_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - 4 ns in shift
     - Scan shift, also opens every clock gate, held low in functional use
   * - ``scan_in``
     - in
     - 8
     - clk
     - south
     - 4 ns in shift
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - south
     - 4 ns in shift
     - Chain outputs, low until the chains are stitched after placement

In functional mode the scan ports take the 445 ps budget (410.76 ps in the 975 MHz
grade), and ``scan_en`` and ``scan_in`` are held low.

In the routed layout each ``scan_out`` bit is the output of the last flop of its chain. In
functional mode that flop holds functional data and has no reset, so ``scan_out`` may be
unknown after the resets until traffic reaches the flop (up to 195 cycles in the four-state
check of the 975 MHz grade's routed netlist). It is no control output: the parent reads it
only in scan shift, after the chains have been flushed.

Accesses
========

The virtual address of an access is ``base + offset`` (a 64-bit add, carry out
dropped). Its physical address is ``{rpn[39:0], address[11:0]}``, 52 bits. An access of
``size + 1`` bytes may start at any byte.

* It crosses a line when ``address[5:0] + size > 63``.
* It crosses a page when ``address[11:0] + size > 4095``. Such an access is an error. It
  is logged (kind 1), a load returns replay, and a store is kept with an empty byte mask,
  so it writes nothing, sends no store-through and forwards nothing.
* It uses bank ``address[5:3]`` for each of its doublewords in a line.

A split load is two pieces on the same pipe with the same tag, the first piece
(``string`` high, ``last`` low) and then the last piece (``string`` and ``last`` high).
The first piece ends at the last byte of a page and the last piece starts at byte 0 of the
next page, so neither crosses a line, and the two together hold at most 16 bytes. Other
accesses may come between them on either pipe. ``last`` is ignored when ``string`` is low.
A page-crossing store comes as two ordinary stores, each with its own position and data.

Issue and reject
================

For a request presented in cycle ``n``, the page number comes in cycle ``n+1`` and
``reject`` is high in cycle ``n+2`` exactly when the request was not taken, and it is low
in cycle ``n+2`` when no request was presented in cycle ``n``. A rejected request has no
other effect, and its page number is ignored. Issue sends it again later.

A request is rejected only for these reasons:

* a bank conflict, with the other load pipe, with a refill beat or with the write path
  (loads only),
* its pipe is busy with the second pass of a line-crossing access taken in the cycle
  before,
* the tag port is busy with a refill, a victim invalidation or a parity repair,
* the store pipe is repeating the lookup of a store whose set was just written (stores
  only),
* the core reset or the tag walk after it.

Section Where requests meet gives which request wins each conflict.

A load presented in cycle ``n`` is taken when all of these hold:

* it is presented after the walk (section Resets),
* no line-crossing load was taken on its pipe in cycle ``n-1``,
* no bank that it needs, in its first pass or in its second pass, is needed in the same
  cycle by pipe 0's request (for a load on pipe 1) or by a second pass on the other pipe,
* every committed store has been released (``iss_sq_free`` has pulsed for it),
* no miss request is valid, every miss request sent had its beat 1 accepted in cycle
  ``n-8`` or earlier, and no access presented in cycles ``n-8`` to ``n-1`` missed or met a
  parity error.

A store address presented in cycle ``n`` is taken when the first and the last of these
hold and no line-crossing store was taken in cycle ``n-1``.

Translation
===========

``xlt_ld0_rpn``, ``xlt_ld1_rpn`` and ``xlt_st_rpn`` give the real page number for the
request presented one cycle earlier on that pipe (request in cycle ``n``, page number in
cycle ``n+1``). The second pass of a line-crossing access presented in cycle ``n`` reuses
the first pass's page number, and the value presented in cycle ``n+2`` is ignored with the
rejected request of cycle ``n+1``.

Results
=======

Pipe ``N`` returns each load that it took on ``resN_``, in the order the loads were
taken, with ``resN_valid`` high for one cycle. A load presented in cycle ``n`` shows its
result in cycle ``n+9``, and a line-crossing load in cycle ``n+10``. A replayed load
returns at the same latency with data 0. A first piece returns no result, and a killed
load returns none (section Where requests meet). ``resN_valid`` is low in cycles without
a result.

The data are the load's bytes, big-endian and right-justified, with bits above them zero.
A split load's last piece returns both pieces, the first piece's bytes as the more
significant, and ``reverse`` (taken from the last piece) then applies to the whole.

A load returns replay for:

* a cache miss, including a miss that cannot be sent (it matches an outstanding miss, its
  set was written since its tag read, or no miss id is free),
* a tag parity error,
* the youngest older store covering one of its bytes has no data yet,
* an older store has no address yet,
* a page-crossing access,
* a last piece whose first piece is missing from the residue register.

A testbench may treat replay as legal except where a load must complete. A load presented
in cycle ``n`` and taken must return its data without replay when all of these hold:

* it does not cross a page, and it is not a last piece whose first piece is missing,
* every older store had its address taken and its data presented in cycle ``n-3`` or
  earlier,
* every line that it reads was filled by a refill whose beat 1 was accepted in cycle
  ``n-8`` or earlier, with no core reset since, and no parity injection into that set
  since that miss's victim invalidation,
* no other load of the same set, presented from that refill up to cycle ``n``, returned
  replay, was a first piece or was killed by a flush.

One shared rotator moves store data into lanes, one entry per cycle, oldest first, once an
entry has both its address and its data. The three cycles of the second condition hold
while at most six entries wait for the rotator at once. A burst in which seven or more
stores complete their address and data within a few cycles can leave the youngest of them
unmoved for longer, and a load behind it may then replay although the second condition
holds. This is a known limit of the single rotator, which the testbench's traffic does
not reach.

Store queue positions
=====================

The queue has ``SQ_DEPTH`` entries, 18 in this design (16 as planned, 12 to 20 allowed),
frozen at RTL freeze. A position ``sqid`` holds the entry number, 0 to ``SQ_DEPTH-1``, in bits [4:0]
and a wrap bit in bit 5. The position after ``SQ_DEPTH-1`` is 0 with the wrap bit
toggled. Dispatch allocates positions to stores in program order at the tail.

A load's ``sqid`` is the position that was next to be allocated when it was dispatched.
The stores at positions from the head up to, and not including, that position are older
than the load. When the load's ``sqid`` equals the head, wrap bit included, no store is
older. When only the entry numbers are equal, all ``SQ_DEPTH`` entries are older.

After a core reset the queue is empty, head and tail are at position 0 with wrap bit 0,
and dispatch holds ``SQ_DEPTH`` credits. A store allocation takes a credit, and each
``iss_sq_free`` pulse returns one. ``iss_sq_free`` pulses for one cycle for each entry
released at the head, oldest first, at most one per cycle. Only committed entries are
released. A position may be allocated again from the cycle in which its pulse is high. A
flush returns the credits of the stores that it discards without any pulse.

Store data
==========

``std_valid`` with ``std_sqid`` and ``std_data`` gives the data of the store at that
position, once per store, before or after its address and in any cycle. Store data is
never rejected. For a store of ``s+1`` bytes at address ``a``, byte ``a+i`` is
``std_data[8*(s-i)+7 -: 8]``, and with ``reverse`` it is ``std_data[8*i+7 -: 8]``.

Completion
==========

``cmp_commit_valid`` with ``cmp_commit_sqid`` commits every store at a position before
``cmp_commit_sqid``, and the commit pointer moves to it. A committed store is written
once its address and data have both arrived. Committing a position again changes nothing.

``cmp_flush_valid`` in cycle ``f`` with ``cmp_flush_tag`` kills every load presented in
or before cycle ``f`` whose tag is at or after the flush tag, which means that
``(tag - cmp_flush_tag) mod 256`` is below 128. A killed load shows no result after cycle
``f``. A result already visible in cycle ``f`` is not withdrawn. The flush also discards
the uncommitted stores from ``cmp_flush_sqid`` to the tail, including a store address
presented in cycle ``f`` at such a position, and the tail moves back to
``cmp_flush_sqid`` from cycle ``f+1``. Store data presented in cycle ``f`` for a
discarded position is dropped. Loads presented from cycle ``f+1`` are not affected. A
request presented in cycle ``f`` is taken or rejected by the rules of section Issue and
reject, whether or not the flush kills it.

L2 channels
===========

Each channel transfers in a cycle in which its valid and ready are both high. Once valid
is high it stays high with its payload unchanged until the transfer. The LSU's ``ready``
outputs do not depend on the L2's valid in the same cycle.

Miss request
   ``l2_req_addr`` is the line, bits [51:6], and ``l2_req_id`` is 0 or 1. An id is
   outstanding from its request until its beat 1 has been accepted, and it is not
   requested again before then, so at most two are outstanding. Exactly one request is
   sent for each miss that goes ahead.

Refill
   Each miss gets two beats with its id, beat 0 holding line bytes 0 to 31 and beat 1
   bytes 32 to 63. Within a beat, the byte at offset ``k`` (0 to 31) is
   ``l2_rfl_data[255-8*k -: 8]``. Beat 0 comes before beat 1 of the same id, and the beats
   of the two ids may interleave. The L2 sends beats only for ids whose request it took.
   ``l2_rfl_ready`` may be low for any number of cycles.

Store-through
   ``l2_st_addr`` is a 16-byte block, bits [51:4]. The byte at block offset ``k`` is
   ``l2_st_data[127-8*k -: 8]`` with mask bit ``15-k``, and data bytes outside the mask are
   zero. Each store sends one store-through per block that it touches, the lower block
   first, and store-throughs leave in store queue order. A store with an empty mask sends
   none.

Ordering
   A refill reflects every store-through to its line that the L2 accepted before it
   accepted the miss request. The LSU sends no miss request for a line while a
   store-through to that line is valid and not accepted. It holds every store to a line
   with a miss in progress (from the miss until its refill has written its tag, draining
   ids aside) until that tag write. Such a store then writes the refilled line and goes
   through to the L2.

Configuration port
==================

The port is AXI4-Lite on ``cfg_clk``, with a 12-bit address and 32-bit data. It handles
one write and one read at a time, independently. Timing is counted in ``cfg_clk`` cycles.

``cfg_clk`` is ``clk`` gated on alternate cycles inside the block. It rises at the ``clk``
edge that ends cycle ``c+1`` exactly when ``div_phase`` was high in cycle ``c``. The
parent toggles ``div_phase`` every core cycle, so ``cfg_clk`` rises on every other ``clk``
rising edge, and the AXI4-Lite master runs on the same edges. In scan shift ``cfg_clk``
follows every ``clk`` edge.

* Write. The write address and the write data are taken independently, in either order
  or in the same cycle, and each is held until the other has come. ``cfg_awready`` is high
  while no write address is held and no write response is waiting, and ``cfg_wready`` is
  high while no write data is held and no write response is waiting. The register is
  written at the edge at which the second of the two is taken. ``cfg_bvalid`` is high from
  the next cycle, with ``cfg_bresp``, until ``cfg_bready`` is seen.
* Read. ``cfg_arready`` is high while no read response is waiting. The register's value
  at the edge at which the address is taken is returned from the next cycle with
  ``cfg_rvalid`` and ``cfg_rresp`` until ``cfg_rready`` is seen. A read whose address is
  taken at the same edge as a write to that register returns the value before the
  write.
* Only the four word addresses 0x000, 0x004, 0x008 and 0x00C answer OKAY. Every other
  address, including one that is not a multiple of four, answers SLVERR, with no effect
  on a write and data 0 on a read.
* Every writable bit is in byte 0, so a write with ``cfg_wstrb[0]`` low changes nothing.
  Writes to read-only registers answer OKAY and change nothing. Unused bits read 0.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read
     - 0x4C53_55\ *rr*
     - [7:0] revision, [31:8] block identifier 0x4C5355
   * - 0x004
     - INJECT
     - read, write
     - 0
     - [0] arm, [2:1] copy (0 load pipe 0, 1 load pipe 1, 2 store pipe, 3 none)
   * - 0x008
     - ERROR_STATUS
     - read, write 1 to clear
     - 0
     - [0] valid, [1] overflow, [15:8] count
   * - 0x00C
     - ERROR_INFO
     - read
     - 0
     - [5:0] set, [8:6] way, [10:9] copy, [11] kind, [23:16] tag

ID
   The revision counts layouts from 1 at release 1.0, so release 1.0 reads 0x4C53_5501,
   release 1.1 reads 0x4C53_5502, release 1.2, the 975 MHz speed grade, reads
   0x4C53_5503 and release 1.3, the compact derivative, reads 0x4C53_5504. Software can
   tell the layouts apart by it. The block identifier does not
   change.

INJECT
   While ``arm`` is set, the next tag write (a refill tag write, a victim invalidation or
   a parity repair, not the walk after a core reset) stores the way field that it writes in
   the named copy with its parity bit inverted. Exactly one tag write is changed for each
   arming. The hardware then clears ``arm`` by the second ``cfg_clk`` edge after that tag
   write. With copy 3 the next tag write is unchanged and ``arm`` still
   clears. A write to INJECT in the same ``cfg_clk`` cycle as the hardware clear sets the
   written value.

Error events
   A lookup that finds a way field with bad parity in its copy reports one event (kind 0)
   naming the set, the lowest such way, the copy and the tag of the access. A row
   read-modify-write reports one such event for each copy in which a way fails, other than
   the way that it writes anyway (the victim, the refilled way or the way being repaired),
   with the tag of the load that started it. A lookup that reads a bad row before its
   repair reports it again, so one injection can count more than once. A page-crossing access
   reports one event (kind 1) with the set and copy of its first byte's lookup (copy 0, 1
   or 2 for load pipe 0, load pipe 1 and the store pipe), way 0 and its tag.

Error log
   Each event is taken at the first ``cfg_clk`` edge after the core edge at which it
   occurs. A lookup's event occurs at the edge that ends cycle ``n+2`` for the first pass
   of a request presented in cycle ``n``. ``count`` adds the number of events taken, saturating at 255, and clears only
   on a configuration reset. When ``valid`` was clear, ERROR_INFO takes the first event
   (the earlier core cycle, then the lower copy) and ``valid`` sets. ``overflow`` sets
   when an event is taken while ``valid`` is set, or when more than one is taken at the
   edge that sets ``valid``. ERROR_INFO holds while ``valid`` is set and keeps its value
   after ``valid`` is cleared. Writing 1 to ERROR_STATUS bit 0 clears ``valid`` and
   ``overflow``, and a write of 1 to bit 1 alone changes nothing. An event taken at the
   same edge as a clear is recorded after the clear.

Resets
======

Both resets are synchronous and active low, and each is sampled at the rising edges of
its own clock.

Core reset
   Let cycle ``k`` be the first with ``rst_n`` low and cycle ``r`` the first after it with
   ``rst_n`` high. Every request presented in cycles ``k`` to ``r+63`` is rejected. The tag
   walk invalidates one row per cycle in all three copies during cycles ``r`` to ``r+63``,
   so a request in the first cycle after ``rst_n`` rises is rejected, and a request
   presented in cycle ``r+64`` or later is not rejected for the reset. Whether a request
   presented in cycle ``k-1`` is taken is free, and a load taken before cycle ``k``
   returns no result after cycle ``k``. The store queue is emptied,
   ``iss_sq_free`` is low until a store taken after the walk is released, and store data
   and completion inputs presented in cycles ``k`` to ``r+63`` are ignored. The
   configuration registers and the error log are not touched. Whether an access presented
   in cycle ``k-2`` or ``k-1`` logs its error event is free. What happens to L2 traffic
   in flight is given in section Where requests meet.

Configuration reset
   ``cfg_rst_n`` alone returns the registers and the error log to their reset values and
   drops any transaction in progress. The AXI4-Lite ready and valid outputs are low in
   every ``cfg_clk`` cycle in which ``cfg_rst_n`` is low. A transaction presented in the
   first ``cfg_clk`` cycle with ``cfg_rst_n`` high is served as usual. The core keeps
   running.

Both together
   While ``rst_n`` and ``cfg_rst_n`` are low together, all L2 valid and ready outputs are
   low, both miss ids become free, and every draining id is cleared. The core sees
   ``cfg_rst_n`` through a register on ``cfg_clk``, so ``l2_req_valid`` and ``l2_st_valid``
   fall at most three cycles after the cycle in which both resets are first low.

Where requests meet
===================

For every case in which two requests can meet on one address or resource, we give the
outcome or state that the order is free.

Banks and pipes
---------------

Two loads and a store on one bank
   A store address never uses a bank, so it is taken or rejected on its own reasons
   alone. Of the two loads, pipe 0's keeps the bank and pipe 1's is rejected. A load that
   is rejected for another reason claims no bank. If a
   refill beat or the write path, after waiting four cycles, holds that bank, both loads
   that need it are rejected. A committed store's bank write waits for loads otherwise.
   A partial store holds its banks for two cycles in a row, a read and then the merged
   write, granted together. The write cycle keeps those banks against loads as a second
   pass does, so a load
   that needs one of them then is rejected even if the write path has not waited four
   cycles.

Both loads on one bank
   As above, pipe 0's load is taken and pipe 1's rejected, whatever their ages, also
   when both read the same doubleword, because the way and so the bank row are not known
   when banks are granted.

A line-crossing second pass and the next request
   The request on the same pipe in the next cycle is rejected, as section Issue and
   reject gives. The second pass keeps its banks against the other pipe's new request,
   which is rejected if it needs one of them. The request presented two cycles after the
   line-crossing access is handled normally, and its result follows the line-crossing
   load's on the same pipe.

A split load's pieces and another access on the pipe
   Accesses on the other pipe do not touch this pipe's residue register. On the same
   pipe, an access between the pieces that is neither a piece nor line-crossing leaves the
   residue alone, and the last piece merges normally. A line-crossing access or another
   first piece overwrites the residue, and the last piece then returns replay. So does a
   last piece whose first piece was rejected, replayed (for example on a miss) or killed by
   a flush. Issue then sends both pieces again.

Loads and stores
----------------

A load and an older store on one byte
   The byte comes from the youngest older store that covers it, whether that store is
   committed, being written to the cache or written and not yet released, and never from
   a cache byte that the store has not yet reached.

   * Data not yet arrived. Data presented in cycle ``n-3`` or earlier is always seen, and
     without it the load returns replay. For data presented later, the order is free
     between replay and the forwarded bytes.
   * Address not yet arrived. An address taken in cycle ``n-3`` or earlier is always seen,
     and a load that finds any older store without its address returns replay, even when
     that store would not cover it. For an address taken later, the order is free between
     replay and the correct result.

A load and a younger store
   A younger store is never forwarded, and because stores are committed only after every
   older load has completed, its bytes never reach the cache before the load reads it.
   The load sees the bytes as they were before the store.

A partial store and a full store to one doubleword
   The cache holds, for each byte, the youngest store's byte in queue order, in either
   order of partial and full. Their store-throughs leave in queue order.

Store address and store data of one store
   They may come in either order, in the same cycle or far apart. Forwarding and the
   write use the data as soon as both are present.

Misses, refills and tags
------------------------

A refill and a store-through on one line
   The ordering rule of section L2 channels decides this case. As a result the line ends
   with the bytes of every store to it, in the cache and in the L2, whether the
   store-through was accepted before the miss request or the store waited for the
   refill's tag write.

A refill and a lookup on one tag row
   The refill's row read and write take the tag port in all three copies, and requests
   that would read the tags in those cycles are rejected. A lookup before the tag write
   finds the victim way invalid, so a load of the refilled line misses and returns replay
   without a second request. A lookup after it hits. A load that hits another way of the
   set is not affected.

A victim invalidation and a store in tag lookup
   The store repeats its lookup, on either pass, so it never records the evicted way. A
   store already in the queue on the evicted line loses its hit, writes no bank and only
   goes through to the L2. A store on the line being filled takes the new way at the
   refill's tag write.

Two misses to one line
   In the same cycle on both pipes, exactly one miss request is sent and both loads
   return replay. A load that replays and misses again before the refill has written its
   tag returns replay without a second request.

Two misses to one set
   In the same cycle, only pipe 0's miss goes ahead, and pipe 1's load returns replay
   without a request. In different cycles, a miss whose set was written since its tag read
   returns replay without a request. Otherwise both go ahead with different victim ways.

A third miss
   With both ids outstanding or draining, a miss returns replay without a request.

A parity error in one copy
   The way is invalidated in all three copies and one event is logged, and the load
   returns replay. Its next try misses and is refilled. A store that sees the error keeps
   its hit if another, good way holds its line, and is otherwise a miss, which writes no
   bank and goes through to the L2. The other pipes do
   not see the error, because their copies are good, and the way is invalid for them after
   the repair.

An armed injection and a tag write
   The first tag write after the arming is changed, and none after it. During the
   ``cfg_clk`` cycle in which ``cfg_rst_n`` is first seen low, whether a tag write is
   still changed is free.

Completion
----------

Commit and flush in one cycle
   The commit is applied first, and the flush then discards from ``cmp_flush_sqid``,
   which never names a committed store.

A flush and a load in flight
   Section Completion gives which loads are killed. A residue with the tag of a killed
   load is cleared as well, and an older load completes normally. A miss request that a
   killed load caused still goes out, and its line is filled.

Resets
------

A core reset with a miss request pending
   A miss request that is valid and not accepted when ``rst_n`` falls stays valid with
   its payload across the reset until the L2 takes it. Its id is then draining.

A core reset with a refill in flight
   Every id outstanding at the reset is draining, and an id that is free at the reset stays
   free, so misses after the reset can use it at once. With cycles ``k`` and ``r`` as in
   section Resets, ``l2_rfl_ready`` is low in cycles ``k+1`` to ``r``. A beat taken in cycle
   ``k`` counts for its id and is dropped, and from cycle ``r+1`` the beats of a draining id
   are accepted and dropped without any write. A draining id becomes free once its
   beat 1 has been accepted, and a new miss takes only a free id. Only a period with both
   resets low frees a draining id before its beats have come.

A core reset with a store-through pending
   A store-through that is valid and not accepted stays valid with its payload until
   the L2 takes it. Store-throughs of stores in the queue that were not yet presented are
   dropped with the queue.

A configuration reset with an error event
   An event is dropped when the ``cfg_clk`` edge that would take it finds ``cfg_rst_n``
   low. Events taken at later edges are logged normally. The core handles the error in
   the same way in both cases.

Store queue positions
---------------------

SQ_DEPTH, the wrap bit and the credit count
   Both sides use the frozen ``SQ_DEPTH``. The wrap bit makes a full queue (head and tail
   on one entry number, wrap bits different) distinct from an empty one (equal with the
   wrap bit). Dispatch never holds more than ``SQ_DEPTH`` credits and allocates only with
   a credit, so the tail never passes the head. A flushed position is allocated again with
   the same ``sqid``, wrap bit included.
