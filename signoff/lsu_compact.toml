# COMPACT DERIVATIVE (RELEASE 1.3)
# The derivative's own limits only: its die area goal is tighter than release 1.0's, and included limits
# cannot be loosened, so the 900 MHz limits file is not included. What every release shares comes from
# the common file. The outline, pins and placement are all new, so there is no [frozen] table.
include = ["signoff/lsu_compact.limits.toml", "signoff/lsu.common.toml"]
design = "build/compact/design.json"
# The timing audit of one mode and corner took up to an hour in whole runs with four configurations
# side by side, which is sign-off's time-out at the default patience, so every time-out is doubled.
patience = 6

[files]
synth = "build/compact/synth/lsu.v"
def = "build/flow/results/asap7/lsu/compacte/6_final.def"
gds = "build/flow/results/asap7/lsu/compacte/6_final.gds"

# MODES
# Release 1.0's constraints unchanged: the same clocks, port budgets and neighbours.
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
