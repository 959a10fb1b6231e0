# 975 MHZ SPEED GRADE (RELEASE 1.2)
# The grade's own limits only: its period differs from release 1.0's, and included limits cannot be
# loosened, so the 900 MHz limits are not included. What every release shares comes from the common file.
include = ["signoff/lsu_975.limits.toml", "signoff/lsu.common.toml"]
design = "build/g975/design.json"
# The timing audit of one mode and corner took up to an hour in whole runs with four configurations
# side by side, which is sign-off's time-out at the default patience, so every time-out is doubled.
patience = 6

[files]
synth = "build/g975/synth/lsu.v"
def = "build/flow/results/asap7/lsu/g975e/6_final.def"
gds = "build/flow/results/asap7/lsu/g975e/6_final.gds"

# MODES
# Scan shift is the same 100 MHz mode as in release 1.0.
[[mode]]
name = "func"
sdc = ["constraints/lsu_975_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

# SCAN LOCKUP
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the scan chain passes from the cfg_clk flops to the clk flops"

# THE SLOT OF RELEASE 1.0
# The grade drops into the slot of the 900 MHz part in the core's floorplan, so its ports, their pins and
# pin order, and the outline must equal release 1.0's routed layout. Placement, routing and the clock tree
# are the grade's own.
[frozen]
start = "build/flow/results/asap7/lsu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
