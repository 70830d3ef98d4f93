# Link decoder top: dispatcher, four slices, reorder, replay, drain, registers
kind = "block"
kit  = "asap7"
cells = 70000                   # ceiling: twice the planned 35,000 top-level cells

[limits]
ir_drop_pct = 2.3               # the top's share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# Functional port budgets by interface
[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "mem_*"
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.305]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lnk_*"
modes     = ["func"]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]        # no functional transfer: the tester's budget binds in shift
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.305]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan shift: tester budgets on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[goal]]
figure = "bench_cycles_per_frame"
max    = 4.0

# Outline at RTL freeze: four slice bands, 10 um channels, about 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 72000
max    = 72750
