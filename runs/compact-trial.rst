=====================================================================
compact-trial: two macro arrangements for the compact derivative
=====================================================================

The derivative's core is 3,118 sites by 943 rows (168.372 x 254.61 um, die 172.692 x
258.93 um, 44,715.1 um2). The frozen netlist with the ID patch (synthesis of the patched copy
at 900 MHz, 46,872 cells) fills 66.5% of it after the scan swap. Release 1.0's arrangement
needs 277.5 um of core height, so we wrote two arrangements from the data flow
(``flow/compact/macros.tcl``, each SRAM found by query, R0 and MY only, every pin face on a
channel or band) and took each through placement, clock tree and global route with
``make compact-trial COMPACT_ARRANGEMENT=<name>`` on 4 threads.

- **pipes**: each pipe's tag copy is a column of two in the north, in pipe order from west
  to east, with its translation pins just west of its face. The three columns stand flush
  with the north-east corner and leave a 40.6 um band in the north-west. The sixteen bank
  SRAMs stand in the south in six columns. Banks 1 to 6 are pairs three high that face a
  shared channel, bank 0 is a stack of two that faces the west band (the funnels and result
  pins), and bank 7 is a stack of two that faces a 14 um east band where the L2 ports enter.
  The columns that do not face each other stand back to back, a stack gap apart. The south
  band is 24.6 um and the gap between the rows 33.6 um.
- **stacks**: the plan's family. Two tag columns of three in the north-west (tag copy 1 is
  split over both), a bank pair three high flush with the north-east corner, and in the
  south bank 0 facing the west band and four banks in two pairs two high. The north band is
  26.4 um, the south band 41.8 um and the gap between the rows 28.8 um.

Both have the pin order of release 1.0 along shorter edges (``flow/compact/pin_order_pipes.txt``
and ``pin_order_stacks.txt``); only the north edge differs, where the translation ports face
their tag columns.

Stock settings
==============

The first runs (variants ``compact_pipes`` and ``compact_stacks``) kept a quarter of every
layer's tracks as reserve, put no blockage in front of the tag faces, and used release 1.0's
clock steps (one round of clock gate delay). Slack is our own timing session of the global
route (``make slack-groups``, parasitics from the global routes, no flow margin).

.. list-table::
   :header-rows: 1

   * - Figure
     - pipes
     - stacks
     - 1.0 (full-7)
   * - Tag face to the farthest bank (Manhattan, worst copy)
     - 279.1 um
     - 290.8 um
     - 301.4 um
   * - Bank face to a funnel's registers (worst)
     - 160.2 um
     - 267.2 um
     - 172.1 um
   * - Free width in front of the tag faces
     - 40.6 um (ld0), 14.0 um (ld1, st)
     - 26.4 um (3 SRAMs), 14.0 um (3 SRAMs)
     - 50.0 um (ld0), 19.8 um (ld1, st)
   * - Placement, setup with ideal clocks (flow report)
     - -42.2 ps, TNS -1,137 ps
     - -10.7 ps, TNS -20.7 ps
     -
   * - Overflow at global route (M2 / M4 / M6 / total)
     - 10 / 15 / 711 / 751
     - 100 / 217 / 2,006 / 2,358
     - one track with 1.0's reserves
   * - Wire length at global route
     - 1.039 m
     - 1.210 m
     - 0.871 m (routed)
   * - Setup at SS, worst and failing endpoints
     - -84.0 ps, 234 (232 port to register)
     - -187.7 ps, 116 (80 register to register)
     -
   * - Hold at FF, worst
     - +11.2 ps
     - +3.6 ps
     -

In both, the M6 overflow sat in front of the tag faces (pipes' tightest area at 37.6, 212.0 um,
just west of tag copy 0's face), where each tag SRAM brings about 520 pins out of a 46.8 um face
on M4. In pipes every failing endpoint but two is a store queue hit flag or clock gate enable
that captures from the completion port (``cmp_flush_sqid`` and ``cmp_commit_sqid``), the same
cone that limits release 1.0. In stacks the store queue is split between the south-west band
and the channels under the north banks, so its address gates also fail from registers, and the
funnels sit 267 um from bank 5 in the north-east.

With release 1.0's reserves and the grade's clock steps
=========================================================

The second runs (``compact_pipes2``, ``compact_stacks2``, ``COMPACT_TRIAL_SETTINGS=``) took the
derivative's settings: release 1.0's reserves (0.15 on M5 and M7, 0.08 on M6) and its partial
blockage in front of each tag face, and the 975 MHz grade's clock steps for the completion port
cone (three bounded rounds of gate delay, early port registers delayed).

.. list-table::
   :header-rows: 1

   * - Figure
     - pipes
     - stacks
   * - Placement, setup with ideal clocks (flow report)
     - 0.0 ps
     - -7.9 ps, TNS -15.7 ps
   * - Overflow at global route (M2 / M4 / M6 / total)
     - 3 / 7 / 16 / 26
     - 5 / 4 / 6 / 19
   * - Wire length at global route
     - 1.028 m
     - 1.123 m
   * - Setup at SS, worst and failing endpoints
     - -6.3 ps, 3 (port to register, store queue)
     - -46.8 ps, 43 (40 port to register)
   * - Hold at FF, worst
     - +11.2 ps
     - +8.3 ps

Choice
======

We take **pipes**. It keeps each tag copy beside its translation pins and gives the ld0 copy
a 40.6 um band, its worst tag-to-bank and bank-to-funnel distances are the shortest of the
three layouts measured, its wire length is 9% under stacks', and with the same settings it
misses by 6.3 ps at three endpoints against 46.8 ps at 43. Its overflow (26 tracks) is near
stacks' (19) and lies at the bank 7 face in the east band and in front of the tag faces; the
detailed router is left to clear it. The figures come from our runs at commit ``df3ddc9``
with the settings above (the stock runs with ``COMPACT_TRIAL_SETTINGS`` at its default).

Not measured: a third arrangement, and detailed routing of stacks.
