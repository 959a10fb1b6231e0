grid-1: supply straps over the store tag stack and narrow SRAM via stacks
=========================================================================

The full sign-off run of full-3 failed two layout items, both made by the power grid:

- ir: ``drop/VSS 3.634 %`` (at most 3), 25.4 mV at ``u_tag2.u_ways_low.u_macro``.
- drc: rule M7.W.2, at most 0.64 um of horizontal width on M7, with 36 markers in the sampled
  windows, for example at (119.36, 169.20) and (122.96, 169.58) um.

The store tag stack stands flush with the east edge, in the band east of the bank columns. That band
got M9 straps at the logic pitch of 25 um, which came to a single set over its 23.5 um, so one
strap of each net crossed the 33 um-wide SRAMs. Their supply pins run on M4 across the macro, so
the far side of each tag SRAM hung about 20 um of M4 away from the nearest strap. The tag stacks
over the bank columns were crossed by two or more straps of each net.

The M7 markers lie on the SRAM via stacks from M4 to M9. Each stack took the full 1.6 um width of
the M9 strap, one row of 14 cuts on every level, which leaves an M7 pad 1.514 um wide in x. The
full-3 DEF places 941 such vias and 34 of 0.83 um.

Changes in ``flow/pdn.tcl``:

- A band that holds a tag SRAM gets at most 16 um between the straps of a net, so the east band
  now carries two sets, and every tag SRAM is crossed by at least two straps of each net.
- The SRAM stacks keep to six cut columns (0.624 um of M7), and no other change was made to them.

==========  ======================================  =========  ========  ===========  ===============
run         grid                                    SS setup   FF hold   M7 > 0.64    IR VDD / VSS
==========  ======================================  =========  ========  ===========  ===============
full-3      as placed before                        +28.4      +12.4     975 vias     4.37 / 4.44
probe       tag bands, stacks as before             +3.0       +13.4     yes          4.37 / 4.30
full-4a     tag bands, stacks of 4 columns          +21.4      +9.6      none         5.18 / 5.11
probe       tag bands, M7 cuts split (0.228 um)     +14.1      +11.0     not read     6.16 / 6.10
full-4b     tag bands, stacks of 6 columns          +12.2      +12.0     none         4.80 / 4.73
==========  ======================================  =========  ========  ===========  ===============

Slack in ps from the flow's extracted timing. The M7 column is read from the via definitions of
the final DEF. The IR columns are the flow's own analysis at the slow corner, with every M9 pin a
source and 4 mW in each SRAM, in percent of the supply, and its worst nodes are always the bank
SRAMs. For full-3 sign-off read 3.634% on VSS at the tag SRAM and passed VDD, so the flow's
figures read high at the banks. At ``u_tag2`` the flow reads 19.8 mV (3.15%) of VSS drop for
full-4b against 18.6 mV with full-width stacks. Fewer cuts in a stack cost drop at every SRAM.

Every layout in the table places again from the same netlist, outline and macros, and the grid
changes move the placement, so setup at the slow corner moves by some 20 ps between them.

To read the flow's figures against sign-off's, we regenerated full-3 in a scratch folder (same
timing, same DEF) and read its VSS node at ``u_tag2``: 27.9 mV by the flow, 25.4 mV by sign-off,
a ratio of 0.91. At that ratio full-4b's 19.8 mV at the tag SRAM comes to about 18 mV (2.9%), under
the limit but close. The bank SRAMs are the open risk: the flow reads 29.8 mV there for full-4b,
against 27.1 mV with full-width stacks, and sign-off passed full-3's banks without a figure we
could set beside the flow's.

full-4b also passes our own checks: ``make check-floorplan`` (all nine) and ``make insertion-delay``
on the routed DEF with the extracted slow-corner SPEF (clk 240.8 to 280.9 ps, skew 40.1 ps; cfg_clk
258.7 to 273.1 ps).

Open: sign-off's ir and drc on full-4b had not finished when this was written. A stack wider than
0.64 um on M7 could be kept if it were split into several narrow stacks under one strap, which the
grid generator does not offer directly.
