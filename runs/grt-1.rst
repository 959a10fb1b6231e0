grt-1 to grt-5: global routing at the SRAM pin faces
====================================================

The trial global route of the placed design (place-9) overflowed by 373 tracks, mostly on M6.
After the clock tree (cts-5) the first global route, with the stock reserve of a quarter of the
tracks on every layer, left 161 tracks on 161 gcell edges, 184 of the 189 at its first pass on M6::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M6              997148        349548           35.05%             2 /  0 / 184

Every overflowed edge lay at an SRAM pin face. Most are in front of the tag SRAMs (x = 51 um and
x = 105 um, y = 229 to 242 um), where each macro brings about 520 pins out of a 46.8 um west face on
M4. M4 in front of the face is taken by the pins themselves, so the wires climb at once and run
west on M6. The rest are at the bank pin faces (x = 99, 130 and 144 um). All of them had free
tracks within the reserve.

We tried four changes, judged at global route:

- grt-2: the reserve on M5 to M7 cut to 0.15, since these layers carry no cell pins. 25 tracks left.
- grt-3: a partial placement blockage (25% density, 4 um wide) in front of each tag pin face,
  placed again (place-10). 24 tracks left, and the tightest place moved 3 um west, beyond the
  blockage: the crowding is from wires passing the face, not from cells in front of it. The
  blockage stays, since it keeps room for the pin escapes at no cost in timing.
- grt-4: a cut reserve in strips in front of the SRAM pin faces. The region setting takes capacity
  away on top of the layer's reserve, not in place of it, and the overflow rose to 4,877 tracks.
  Taken out.
- grt-5: the reserve on M6, the escape layer, cut to 0.08. One track left.

==========  ==============================================  ========  =========  ========
run         change                                          overflow  SS setup   FF hold
==========  ==============================================  ========  =========  ========
grt-1       stock reserve 0.25 on M2 to M7                  161       +13.7      +15.0
grt-2       M5 to M7 at 0.15                                25        +15.3      +15.0
grt-3       partial blockage at the tag faces (place-10)    24        +11.3      +15.0
grt-4       reserve cut in strips at the SRAM faces         4,877     +10.2      +15.0
grt-5       M6 at 0.08                                      1         +8.9       +15.0
==========  ==============================================  ========  =========  ========

Slack in ps after the repair at global route, wires estimated from the global routes. The
overflow is that of the last incremental route of the stage. The router's own estimate of what
detailed routing can fill got worse with the smaller reserve (4.5% of the die above 100% in grt-5,
against 2.2% in grt-3), so we judged grt-5 by detailed routing (route-1), which finished with no
violation away from the SRAMs' top and bottom edges.
