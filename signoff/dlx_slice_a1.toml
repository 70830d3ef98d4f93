# =============================================================================
# dlx_slice_a1.toml: sign-off configuration of the slice, revision A1
# =============================================================================
include = "signoff/dlx_slice.limits.toml"
design  = "$build/a1/designs/dlx_slice.json"

[vars]
build = "build"

# The synthesized netlist is that of the patched RTL
[files]
synth = "$build/a1/dlx_slice/synth/dlx_slice.v"
def   = "$build/a1/dlx_slice/final.def"
gds   = "$build/a1/dlx_slice/final.gds"

# Metal-only change of the routed A0 slice
[frozen]
start = "$build/dlx_slice/final.def"
keep  = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dlx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dlx_slice.shift.sdc"]

# Port budgets from the top, as the specification derives them
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Frame-buffer macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Reorder macros of the top, which the bench around the slice instantiates
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Power and static drop over the steady full-rate stretch of the workload run,
# whose bounds the bench prints (specification, section 9.5)
[power]
from_ns = "full_rate_from_ns"
to_ns   = "full_rate_to_ns"
