include = ["signoff/lsu.limits.toml", "signoff/lsu.common.toml"]
design = "build/eco/design.json"
# The timing audit of one mode and corner took up to an hour in whole runs with four configurations
# side by side, which is sign-off's time-out at the default patience, so every time-out is doubled.
patience = 6

[files]
synth = "build/eco/synth/lsu.v"
def = "build/flow/results/asap7/lsu/eco/6_final.def"
gds = "build/flow/results/asap7/lsu/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

# SCAN LOCKUP
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the scan chain passes from the cfg_clk flops to the clk flops"

# THE ECO ON THE RELEASED LAYOUT
# The new cells take the sites of fill cells (filler and decap), which are removed where they go. The
# comparison counts no fill cell, so cells_removed and placement need no exception for them.
[frozen]
start = "build/flow/results/asap7/lsu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Each bit of the ID that changes is one read-data register whose new value is its old one with the ID
# word's select term ANDed out (a bit cleared) or ORed in (a bit set): one cell at one pin of its load term.
# Release 1.1 changes bits 0 and 1, so two cells.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Layout full-10's select term is three nets, so the cell that clears bit 0 is a NAND of them at the
# load term's second enable pin (the three select nets, the enable, which loses that pin, and the new
# net: 5), and the cell that sets bit 1 is an AND-OR of the select nets and the two value nets, whose
# first pin it takes while the second pin takes the enable (the two value nets and the new net beside
# the five: 8). The router also moves one neighbouring net whose M2 wire crossed the AND-OR cell's pins
# in the fill site (net1407 on eco-4): 9.
[[goal]]
figure = "nets_rerouted"
max = 9
