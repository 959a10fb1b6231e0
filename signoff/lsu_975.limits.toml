# Gallinule-LSU 975 MHz speed grade: the specification's targets (SS 0.63 V 100 C with 5% OCV, hold also at FF)
# The core clock is three-eighths of the DDR5-5200 memory clock. Port budgets keep the share of the cycle
# that the 900 MHz grade gives each neighbour, since the issue queue, register file and L2 slice move to the
# same clock. SRAM power scales with the clock from 4 mW at 900 MHz.
kind = "block"
kit = "asap7"
cells = 94000                      # twice the planned 47,000

[limits]
size_ratio = 1.0                   # so that 94,000 is the ceiling
ir_drop_pct = 3                    # static drop on each rail

[power]
macro_mw = { fakeram_256x64 = 4.34, fakeram7_64x256 = 4.34 }   # 4 mW x 975 / 900, every SRAM

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power straps on M8 and M9

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0256                 # 975 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0512                 # 487.5 MHz, divided from clk inside
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
optional = true                    # only where the shift constraints name the gated clock

# PORTS, FUNCTIONAL MODE
# shares of the 900 MHz budgets: 445, 500, 555 and 610 ps of 1,111 ps, and 1,000 ps of 2,222 ps
[[timing.port]]
name = ["iss_*", "std_*", "res0_*", "res1_*"]
modes = ["func"]
input_pct = [0, 40.05]             # 411 ps
output_pct = [0, 40.05]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["xlt_*"]
modes = ["func"]
input_pct = [0, 45.0]              # 462 ps
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_pct = [0, 49.95]             # 512 ps
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0, 54.9]              # 563 ps
output_pct = [0, 54.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 45.0]              # 923 ps of cfg_clk
output_pct = [0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40.05]             # core reset and divider phase take the issue budget
output_pct = [0, 40.05]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY FROM THE TESTBENCH
[[goal]]
figure = "bench_loads_per_cycle"
min = 1.8

[[goal]]
figure = "bench_max_load_to_use_cycles"
max = 8

[[goal]]
figure = "bench_stores_per_cycle"  # one store a cycle beside two loads, no bank shared
min = 1.0

# OUTLINE OF THE 900 MHz GRADE
# The grade drops into the same slot: core 189.432 x 284.31 um, die 193.752 x 288.63 um.
[[goal]]
figure = "die_area_um2"
min = 55900
max = 55923
