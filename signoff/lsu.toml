include = ["signoff/lsu.limits.toml", "signoff/lsu.common.toml"]
design = "design.json"
# The timing audit of one mode and corner took up to an hour in whole runs with four configurations
# side by side, which is sign-off's time-out at the default patience, so every time-out is doubled.
patience = 6

[files]
synth = "build/synth/lsu.v"
def = "build/flow/results/asap7/lsu/base/6_final.def"
gds = "build/flow/results/asap7/lsu/base/6_final.gds"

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

