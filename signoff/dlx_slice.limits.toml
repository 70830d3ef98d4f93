# Decoder slice: one hardened partition, placed four times at the top
kind = "block"
kit  = "asap7"
cells = 116000                  # ceiling: twice the planned 58,000 cells

[limits]
ir_drop_pct = 0.7               # the slice's share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

# Core clock: 1.475 GHz functional, 200 MHz scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 57% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 10000
max    = 10080
