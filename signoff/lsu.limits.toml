# Gallinule-LSU: the specification's targets (SS 0.63 V 100 C with 5% OCV, hold also at FF)
kind = "block"
kit = "asap7"
cells = 94000                      # ceiling: twice the planned 47,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_64x256 = 4.0 }   # assumed for every SRAM

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power straps on M8 and M9

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222                  # 450 MHz, divided from clk inside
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
[[timing.port]]
name = ["iss_*", "std_*", "res0_*", "res1_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["xlt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.000]            # against cfg_clk
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]            # core reset and divider phase take the issue budget
output_ns = [0.0, 0.445]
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

# OUTLINE, FIXED AT RTL FREEZE
# 53% of the frozen netlist (cells after scan and macros) gives a core of 189.432 x 284.31 um;
# with the 2.16 um margin the die is 193.752 x 288.63 um.
[[goal]]
figure = "die_area_um2"
min = 55900
max = 55923
