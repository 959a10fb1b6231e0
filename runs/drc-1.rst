=====================================================
drc-1: DRC coverage of the release 1.1 layout
=====================================================

Sign-off's DRC check runs the deck on a sample of the die, not on all of it. The die of
193.752 x 288.63 um is cut into 580 windows, and one run draws 116 of them, favouring
windows with more signal wire. ``--seed N`` draws another sample. We ran further draws on
the ECO layout of release 1.1, made by run eco-1 (``build/flow/results/asap7/lsu/eco/6_final.gds``
and ``6_final.def``), to find how much of it the deck has checked at least once, and what
lies in the windows that it never reached.

Draws
=====

The draws ran in a copy of the repository whose build folder held the 1.1 layout, two at a
time with three threads each, from the copy's root::

  signoff run signoff/lsu_eco.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Each draw left its window files in ``build/signoff/drc_seedN/drc`` and its verdict in
``build/signoff/drc_seedN/report.json``. We ran seeds 2 to 13, twelve draws of 25 to 29
minutes each, and later seeds 14 and 15. Seed 1 is the default draw, which the whole
sign-off run signoff-5 made of ``signoff/lsu_eco.toml`` on the same layout, in its build
folder's ``signoff/eco/drc``. It is counted too.

Every draw ended with drc PASS and no marker outside the stock classes. Sign-off's lines::

  seed 1     PASS  drc  3 of 3 items passed, 1755 s   42753 markers in 16 stock rules (signoff-5)
  --seed 2   PASS  drc  3 of 3 items passed, 1669 s   45520 markers in 15 stock rules
  --seed 3   PASS  drc  3 of 3 items passed, 1690 s   41935 markers in 16 stock rules
  --seed 4   PASS  drc  3 of 3 items passed, 1567 s   42495 markers in 16 stock rules
  --seed 5   PASS  drc  3 of 3 items passed, 1499 s   42732 markers in 16 stock rules
  --seed 6   PASS  drc  3 of 3 items passed, 1635 s   42287 markers in 16 stock rules
  --seed 7   PASS  drc  3 of 3 items passed, 1668 s   43213 markers in 15 stock rules
  --seed 8   PASS  drc  3 of 3 items passed, 1714 s   42225 markers in 15 stock rules
  --seed 9   PASS  drc  3 of 3 items passed, 1722 s   43493 markers in 15 stock rules
  --seed 10  PASS  drc  3 of 3 items passed, 1471 s   42659 markers in 16 stock rules
  --seed 11  PASS  drc  3 of 3 items passed, 1509 s   42978 markers in 16 stock rules
  --seed 12  PASS  drc  3 of 3 items passed, 1626 s   44679 markers in 15 stock rules
  --seed 13  PASS  drc  3 of 3 items passed, 1566 s   41686 markers in 15 stock rules
  --seed 14  PASS  drc  3 of 3 items passed, 1587 s   39868 markers in 16 stock rules
  --seed 15  PASS  drc  3 of 3 items passed, 1500 s   39907 markers in 16 stock rules

Coverage
========

The tables below come from ``scripts/drc_windows.py``, run from the copy's root::

  python3 scripts/drc_windows.py --def build/flow/results/asap7/lsu/eco/6_final.def \
    --base-def build/flow/results/asap7/lsu/base/6_final.def \
    --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
    --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
    1=SIGNOFF5_BUILD/signoff/eco/drc 2=build/signoff/drc_seed2/drc 3=build/signoff/drc_seed3/drc 4=build/signoff/drc_seed4/drc \
    5=build/signoff/drc_seed5/drc 6=build/signoff/drc_seed6/drc 7=build/signoff/drc_seed7/drc \
    8=build/signoff/drc_seed8/drc 9=build/signoff/drc_seed9/drc 10=build/signoff/drc_seed10/drc \
    11=build/signoff/drc_seed11/drc 12=build/signoff/drc_seed12/drc 13=build/signoff/drc_seed13/drc \
    14=build/signoff/drc_seed14/drc 15=build/signoff/drc_seed15/drc

where ``SIGNOFF5_BUILD`` is the build folder of run signoff-5.


Windows of 9.688 x 9.953 um, 20 columns by 29 rows, 580 in all.

====  ====  ======  =============  =======  ===  ==============  =====
Seed  DRC   Judged  Stock markers  Windows  New  New with wires  Union
====  ====  ======  =============  =======  ===  ==============  =====
1     PASS  0       42753          116      116  116             116
2     PASS  0       45520          116      56   53              172
3     PASS  0       41935          116      37   37              209
4     PASS  0       42495          116      19   19              228
5     PASS  0       42732          116      19   19              247
6     PASS  0       42287          116      18   17              265
7     PASS  0       43213          116      11   11              276
8     PASS  0       42225          116      14   13              290
9     PASS  0       43493          116      19   14              309
10    PASS  0       42659          116      7    7               316
11    PASS  0       42978          116      11   11              327
12    PASS  0       44679          116      3    3               330
13    PASS  0       41686          116      5    5               335
14    PASS  0       39868          116      9    9               344
15    PASS  0       39907          116      11   8               355
====  ====  ======  =============  =======  ===  ==============  =====

Union after the last draw: 355 of 580 windows (61.2%).

The union grows by fewer windows with each draw, because the draw favours the same windows
with much signal wire. Nearly every window holds some signal wire (wires cross the macros
too), so each draw still added windows with signal wires, 9 and 8 in the last two. We stopped
for lack of time, not because a draw added nothing.

Windows never checked
=====================

===================================================  =======  =============  ==========  ===============  ==================
Region                                               Windows  Never checked  With wires  Their wire (um)  Region's wire (um)
===================================================  =======  =============  ==========  ===============  ==================
logic band, west of the macros (L)                   108      19             16          3067             318076
between the macros (channels, gap, L2 band) (C)      194      47             47          26831            353212
under the SRAM macros (half the window or more) (M)  207      120            91          52255            143801
die edge (outer ring, less macro windows) (E)        71       39             37          13269            56174
===================================================  =======  =============  ==========  ===============  ==================

The map shows the die with north up, one character per window: ``#`` for a window that
some draw checked, and otherwise the window's region (``L`` logic band, ``C`` between the
macros, ``M`` under the macros, ``E`` die edge). A window with half its area or more under
a macro counts as ``M`` even at the edge.

::

  28  E E E E # E M M M E # M M # E E M M M M
  27  E L L L # M # M M C # M M # C C # M # M
  26  E L L L # # # # # C # M M # C C # M # M
  25  E L L L # M # M # # # M M M C # # # M #
  24  E L # # # # # # # # # # # # # # # M M M
  23  # L L # # # M # M # # M M M # # # M M #
  22  # # # L # # M # M # # # M M # # M M M M
  21  # # # # # # M M M # # M M M C # # # M M
  20  # # # # # # M M # # # M # M # # # M # M
  19  # # # # # # # # # # # # # # # # # M M M
  18  # # # # # # # # # # # # # # # # # # C E
  17  # # # # # # # # # # # # # # # # # C # E
  16  # # # # # # # # # M # # M # # M M C C E
  15  # # # # # # M # # # # C M C C M M C # E
  14  # # # # # M M # # # # # M C # M M C # E
  13  # # # # # # M # # M # # M # # # M C C E
  12  # # # # # # # # # # # # M # # # # # # E
  11  # # # # # M M C # M # # M C # # # C C E
  10  # # # # # # M C # # # # M # # M # C # E
   9  # # # # # # M # # M # # # # # M # # # E
   8  # # # # # # M # # M # # # # # M # # # #
   7  # # # # # # M # # # # # # # # M # # C E
   6  # # # # # # M # # M # # # C # M # # C E
   5  # # # # # # M C # # # # M # # # # C C E
   4  # # # # # # M C # M # # # # # # # # C #
   3  E # # # # M M # C # # # M C # M M C C E
   2  # L # L L M M C # M C # # # # M # C C E
   1  E # L L L M M C C M C C M C # M M # # E
   0  # # # E E E M E # M E E M # # M E E # E
      0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9

After fifteen draws 225 windows were never checked:

* 120 of the 207 macro windows. The macros themselves have no layout in the GDS, so these
  windows hold only the wires and straps over the macros and the macro pins. They hold
  52,255 um of the 143,801 um of signal wire over the macros.
* 47 windows between the macros, most of them in the L2 band along the east side
  (columns 17 and 18, rows 1 to 16), and a few in the tag channels in the north and the
  bank channels.
* 39 of the 71 die-edge windows, most of the south row and the east column.
* 19 logic band windows at the two ends of the band, columns 1 to 4 in rows 22 to 27 and
  rows 1 and 2. They hold 3,067 um of the band's 318,076 um of signal wire, so the band is
  almost fully checked.

The never-checked windows with the most signal wire are listed below. The script prints
all of them. Window is the column and row, corner the window's south-west corner, macro
the area of SRAM macro in the window, straps the length of the M8
and M9 power straps (1.6 um wide) and signal wire the routed length of the DEF's nets in
the window.

======  ============  ======  ===========  ===========  ================
Window  Corner (um)   Region  Macro (um2)  Straps (um)  Signal wire (um)
======  ============  ======  ===========  ===========  ================
16, 22  155.0, 219.0  M       63           0            2679
5, 25   48.4, 248.8   M       59           11           2619
13, 6   125.9, 59.7   C       44           10           2327
13, 11  125.9, 109.5  C       44           10           1641
16, 3   155.0, 29.9   M       60           0            1589
11, 23  106.6, 228.9  M       96           19           1574
13, 3   125.9, 29.9   C       44           10           1355
6, 8    58.1, 79.6    M       92           10           1353
8, 23   77.5, 228.9   M       79           0            1349
9, 8    87.2, 79.6    M       92           20           1334
9, 13   87.2, 129.4   M       94           20           1318
15, 3   145.3, 29.9   M       96           20           1281
15, 8   145.3, 79.6   M       92           20           1215
15, 6   145.3, 59.7   M       96           20           1191
17, 5   164.7, 49.8   C       0            10           1177
6, 23   58.1, 228.9   M       96           17           1162
12, 12  116.3, 119.4  M       94           20           1144
9, 9    87.2, 89.6    M       96           20           1137
17, 3   164.7, 29.9   C       0            10           1119
6, 7    58.1, 69.7    M       96           10           1088
======  ============  ======  ===========  ===========  ================

The ECO's own windows
=====================

The script compares the 1.1 DEF with the 1.0 DEF and lists the windows where a cell was
added, moved or removed, or a net was routed again. The two new cells sit in window
(2, 0) at the south edge, in the sites of three fill cells that were removed, and the
seven nets that were routed again run through four windows. Three of the four were
checked, window (2, 0) with both cells in seed 6. Window (2, 1), which four of the
rerouted nets cross, was never checked.

======  ======  ===============  =============  ============
Window  Region  Checked in seed  Cells changed  Nets changed
======  ======  ===============  =============  ============
1, 0    E       1, 7, 15         0              2
2, 0    E       6                5              7
2, 1    L       never            0              4
2, 2    L       1, 5, 14         0              1
======  ======  ===============  =============  ============

How the windows were identified
===============================

None of the window files names its window. ``windowN.log`` holds one line (``DECK
FINISHED``), ``windowN.log.cmd`` is the deck's command line on ``windowN.gds``, and
``windowN.lyrdb`` holds the markers. So the script places each window by its geometry.

* The grid is 20 columns by 29 rows of equal windows, 9.688 x 9.953 um, since sign-off
  counts ceil(193.752 / 10) x ceil(288.63 / 10) = 580 windows. It is not a grid of 10 um
  squares with partial windows at the north and east edges. In all 232 window files of
  seeds 2 and 3 the shapes reach at most 0.600 um past each side of their window of the
  equal grid, and more than 0.55 um on 850 of the 928 sides. On 10 um squares the reach is
  lopsided and differs from file to file. ``window18.gds`` of seed 2 would reach 4.03 um
  past x = 110 um on the west side and stop 3.15 um short of x = 120 um on the east side.
* A window file holds every shape that touches its window widened by 0.6 um, plus one tap
  cell (0.108 um wide) from outside, which can lie tens of um away. The script places a
  file in the window whose box widened by 0.7 um every shape touches, except the shapes of
  that one tap cell. It fails on a file where this leaves out anything else, where a
  second cell lies outside, or where the next best window leaves out fewer than 100
  shapes. In the files of these draws the next best window leaves out at least 173 shapes.
* For every placed window the script also checks that every marker in ``windowN.lyrdb``
  touches the window widened by 1 um or lies on the tap cell, that every standard cell that
  the 1.1 DEF places with its origin in the window is in the file at the same place, that
  no two files of a draw land in the same window, that the file's die boundary is the
  DEF's, that the log ends with ``DECK FINISHED`` and the command runs the deck on that
  file, and that ``report.json`` names as many windows as the folder holds.

We looked at a few windows one by one. ``window115.gds`` of seed 2 lies over a tag macro
and holds no cell of its own, only the tap cell, and ``window105.gds`` of seed 6 holds
both ECO cells at their DEF places, (20.034, 7.83) and (19.98, 8.37) um::

  seed 2, window0.gds    140,629 shapes  window (3, 5)    leaves out 32, one tap cell at x = 27.108 um
                                         next best (2, 5) leaves out 123,398, 436 markers all inside
  seed 2, window57.gds   129,641 shapes  window (1, 21)   leaves out 32, one tap cell at x = 2.16 um
                                         next best (2, 21) leaves out 111,657, 515 markers all inside
  seed 2, window115.gds      882 shapes  window (18, 27)  leaves out 32, one tap cell at x = 156.222 um
                                         next best (17, 27) leaves out 584, 198 markers all inside
  seed 6, window105.gds   63,264 shapes  window (2, 0)    leaves out none
                                         next best (1, 0) leaves out 51,064, 87 markers all inside

A first sketch took the centre of the smallest layer's bounding box in each file and the
10 um square under it. On the three 1.0 draws it put the 116 files of seed 1 into 104
squares and counted a union of 163 windows, where the rule above finds 116 distinct windows
and a union of 209.

The script was seen to fail on bad inputs: on a drc folder without window files
(``drc_windows.py: .../drc holds no window*.gds files``, exit 2) and on a window file merged
from two windows (``window0.gds cannot be placed: 1210 cells lie outside window (1, 7)``,
exit 2).

The 1.0 draws, apart
====================

These draws ran on the release 1.0 layout and are not counted above. Seeds 2 and 3 drew
exactly the same windows on 1.0 as on 1.1, with the same marker counts (45,520 and
41,935), so the draw depends on the seed and not on the small ECO change. The table comes
from the same script, given the 1.0 DEF, the drc folder of the release run (seed 1) and
the two further draws of signoff-4's record.

====  ====  ======  =============  =======  ===  ==============  =====
Seed  DRC   Judged  Stock markers  Windows  New  New with wires  Union
====  ====  ======  =============  =======  ===  ==============  =====
1     PASS  0       42753          116      116  116             116
2     PASS  0       45520          116      56   53              172
3     PASS  0       41935          116      37   37              209
====  ====  ======  =============  =======  ===  ==============  =====

Union after the last draw: 209 of 580 windows (36.0%).

What was not checked
====================

* The deck never ran on 225 of the 580 windows of the 1.1 layout (the map above). Most of
  them lie under the SRAM macros, in the L2 band and at the die edge. One of them, window
  (2, 1), carries four of the nets that the ECO routed again. The router found no violation
  there after the ECO (runs/eco-1.rst), but the deck never saw it.
* The macros have no layout in the GDS. Sign-off takes them as their LEF pins, so in a
  macro window the deck checks the pins and the wires and straps over the macro, and not
  the macro.
* Each window is checked on the shapes that touch it with a 0.6 um halo. A rule that
  reaches further than that across a window's edge sees only part of its neighbour.
* The markers of the stock classes are not judged by sign-off, and we did not look at them
  either. Only the totals per draw are given above.
