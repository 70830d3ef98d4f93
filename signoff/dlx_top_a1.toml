# =============================================================================
# dlx_top_a1.toml: sign-off configuration of the link decoder top, revision A1
# =============================================================================
include = "signoff/dlx_top.limits.toml"
design  = "$build/a1/designs/dlx_top.json"

# The slice of revision A1 (signoff/dlx_top_a1_on_a0.toml keeps the A0 slice)
[vars]
build = "build"
slice = "a1/dlx_slice"

# The synthesized netlist is that of the patched RTL
[files]
synth = "$build/a1/dlx_top/synth/dlx_top.v"
def   = "$build/a1/dlx_top/final.def"
gds   = "$build/a1/dlx_top/final.gds"

# Metal-only change of the routed A0 top, whose grid on M8 and M9 stays
[frozen]
start  = "$build/dlx_top/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]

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
sdc  = ["constraints/dlx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dlx_top.shift.sdc"]

# Hardened slice and memories
[[macro]]
name  = "dlx_slice"
lef   = "$build/$slice/views/dlx_slice.lef"
gds   = "$build/$slice/final.gds"
lib   = { slow = "$build/$slice/views/dlx_slice_SS.lib", typical = "$build/$slice/views/dlx_slice_TT.lib", fast = "$build/$slice/views/dlx_slice_FF.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "raw resets reach only their two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_address", "u_regs.hold_data", "u_regs.hold_write"]
reason = "request words held in reg_clk while the request level is up, taken into core_clk only on the synchronized request level"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
reason = "read data written in core_clk only before the acknowledge level rises and held until the request level falls, neither cleared by a core reset, taken into reg_clk only on the synchronized acknowledge level"

# Unread register-port bits
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address of 32-bit registers, bits 1 to 0 ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register field lies in bits 15 to 0"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power and static drop over the steady full-rate stretch of the workload run,
# whose bounds the bench prints. Each slice draws at least what the slice's
# own sign-off run reads on that stretch (specification, section 9.5).
[power]
from_ns = "full_rate_from_ns"
to_ns   = "full_rate_to_ns"
macro_mw.dlx_slice = 51.0

# Bump array on the M9 straps, as written by flow/dlx_top.floorplan.tcl to
# build/dlx_top/bumps.toml; copy it again whenever the top's outline changes.
sources.VDD = [["M9", 12.330, 17.900], ["M9", 12.330, 21.900], ["M9", 12.330, 25.900], ["M9", 12.330, 67.900], ["M9", 12.330, 71.900], ["M9", 12.330, 75.900], ["M9", 12.330, 117.900], ["M9", 12.330, 121.900], ["M9", 12.330, 125.900], ["M9", 12.330, 167.900], ["M9", 12.330, 171.900], ["M9", 12.330, 175.900], ["M9", 37.330, 17.900], ["M9", 37.330, 21.900], ["M9", 37.330, 25.900], ["M9", 37.330, 67.900], ["M9", 37.330, 71.900], ["M9", 37.330, 75.900], ["M9", 37.330, 117.900], ["M9", 37.330, 121.900], ["M9", 37.330, 125.900], ["M9", 37.330, 167.900], ["M9", 37.330, 171.900], ["M9", 37.330, 175.900], ["M9", 62.330, 17.900], ["M9", 62.330, 21.900], ["M9", 62.330, 25.900], ["M9", 62.330, 67.900], ["M9", 62.330, 71.900], ["M9", 62.330, 75.900], ["M9", 62.330, 117.900], ["M9", 62.330, 121.900], ["M9", 62.330, 125.900], ["M9", 62.330, 167.900], ["M9", 62.330, 171.900], ["M9", 62.330, 175.900], ["M9", 87.330, 17.900], ["M9", 87.330, 21.900], ["M9", 87.330, 25.900], ["M9", 87.330, 67.900], ["M9", 87.330, 71.900], ["M9", 87.330, 75.900], ["M9", 87.330, 117.900], ["M9", 87.330, 121.900], ["M9", 87.330, 125.900], ["M9", 87.330, 167.900], ["M9", 87.330, 171.900], ["M9", 87.330, 175.900], ["M9", 112.330, 17.900], ["M9", 112.330, 21.900], ["M9", 112.330, 25.900], ["M9", 112.330, 67.900], ["M9", 112.330, 71.900], ["M9", 112.330, 75.900], ["M9", 112.330, 117.900], ["M9", 112.330, 121.900], ["M9", 112.330, 125.900], ["M9", 112.330, 167.900], ["M9", 112.330, 171.900], ["M9", 112.330, 175.900], ["M9", 137.330, 17.900], ["M9", 137.330, 21.900], ["M9", 137.330, 25.900], ["M9", 137.330, 67.900], ["M9", 137.330, 71.900], ["M9", 137.330, 75.900], ["M9", 137.330, 117.900], ["M9", 137.330, 121.900], ["M9", 137.330, 125.900], ["M9", 137.330, 167.900], ["M9", 137.330, 171.900], ["M9", 137.330, 175.900], ["M9", 162.330, 17.900], ["M9", 162.330, 21.900], ["M9", 162.330, 25.900], ["M9", 162.330, 67.900], ["M9", 162.330, 71.900], ["M9", 162.330, 75.900], ["M9", 162.330, 117.900], ["M9", 162.330, 121.900], ["M9", 162.330, 125.900], ["M9", 162.330, 167.900], ["M9", 162.330, 171.900], ["M9", 162.330, 175.900], ["M9", 187.330, 17.900], ["M9", 187.330, 21.900], ["M9", 187.330, 25.900], ["M9", 187.330, 67.900], ["M9", 187.330, 71.900], ["M9", 187.330, 75.900], ["M9", 187.330, 117.900], ["M9", 187.330, 121.900], ["M9", 187.330, 125.900], ["M9", 187.330, 167.900], ["M9", 187.330, 171.900], ["M9", 187.330, 175.900], ["M9", 212.330, 17.900], ["M9", 212.330, 21.900], ["M9", 212.330, 25.900], ["M9", 212.330, 67.900], ["M9", 212.330, 71.900], ["M9", 212.330, 75.900], ["M9", 212.330, 117.900], ["M9", 212.330, 121.900], ["M9", 212.330, 125.900], ["M9", 212.330, 167.900], ["M9", 212.330, 171.900], ["M9", 212.330, 175.900], ["M9", 237.330, 17.900], ["M9", 237.330, 21.900], ["M9", 237.330, 25.900], ["M9", 237.330, 67.900], ["M9", 237.330, 71.900], ["M9", 237.330, 75.900], ["M9", 237.330, 117.900], ["M9", 237.330, 121.900], ["M9", 237.330, 125.900], ["M9", 237.330, 167.900], ["M9", 237.330, 171.900], ["M9", 237.330, 175.900], ["M9", 262.330, 17.900], ["M9", 262.330, 21.900], ["M9", 262.330, 25.900], ["M9", 262.330, 67.900], ["M9", 262.330, 71.900], ["M9", 262.330, 75.900], ["M9", 262.330, 117.900], ["M9", 262.330, 121.900], ["M9", 262.330, 125.900], ["M9", 262.330, 167.900], ["M9", 262.330, 171.900], ["M9", 262.330, 175.900], ["M9", 287.330, 17.900], ["M9", 287.330, 21.900], ["M9", 287.330, 25.900], ["M9", 287.330, 67.900], ["M9", 287.330, 71.900], ["M9", 287.330, 75.900], ["M9", 287.330, 117.900], ["M9", 287.330, 121.900], ["M9", 287.330, 125.900], ["M9", 287.330, 167.900], ["M9", 287.330, 171.900], ["M9", 287.330, 175.900], ["M9", 312.330, 17.900], ["M9", 312.330, 21.900], ["M9", 312.330, 25.900], ["M9", 312.330, 67.900], ["M9", 312.330, 71.900], ["M9", 312.330, 75.900], ["M9", 312.330, 117.900], ["M9", 312.330, 121.900], ["M9", 312.330, 125.900], ["M9", 312.330, 167.900], ["M9", 312.330, 171.900], ["M9", 312.330, 175.900], ["M9", 337.330, 17.900], ["M9", 337.330, 21.900], ["M9", 337.330, 25.900], ["M9", 337.330, 67.900], ["M9", 337.330, 71.900], ["M9", 337.330, 75.900], ["M9", 337.330, 117.900], ["M9", 337.330, 121.900], ["M9", 337.330, 125.900], ["M9", 337.330, 167.900], ["M9", 337.330, 171.900], ["M9", 337.330, 175.900]]
sources.VSS = [["M9", 6.080, 38.580], ["M9", 6.080, 42.580], ["M9", 6.080, 46.580], ["M9", 6.080, 88.580], ["M9", 6.080, 92.580], ["M9", 6.080, 96.580], ["M9", 6.080, 138.580], ["M9", 6.080, 142.580], ["M9", 6.080, 146.580], ["M9", 6.080, 188.580], ["M9", 6.080, 192.580], ["M9", 6.080, 196.580], ["M9", 31.080, 38.580], ["M9", 31.080, 42.580], ["M9", 31.080, 46.580], ["M9", 31.080, 88.580], ["M9", 31.080, 92.580], ["M9", 31.080, 96.580], ["M9", 31.080, 138.580], ["M9", 31.080, 142.580], ["M9", 31.080, 146.580], ["M9", 31.080, 188.580], ["M9", 31.080, 192.580], ["M9", 31.080, 196.580], ["M9", 56.080, 38.580], ["M9", 56.080, 42.580], ["M9", 56.080, 46.580], ["M9", 56.080, 88.580], ["M9", 56.080, 92.580], ["M9", 56.080, 96.580], ["M9", 56.080, 138.580], ["M9", 56.080, 142.580], ["M9", 56.080, 146.580], ["M9", 56.080, 188.580], ["M9", 56.080, 192.580], ["M9", 56.080, 196.580], ["M9", 81.080, 38.580], ["M9", 81.080, 42.580], ["M9", 81.080, 46.580], ["M9", 81.080, 88.580], ["M9", 81.080, 92.580], ["M9", 81.080, 96.580], ["M9", 81.080, 138.580], ["M9", 81.080, 142.580], ["M9", 81.080, 146.580], ["M9", 81.080, 188.580], ["M9", 81.080, 192.580], ["M9", 81.080, 196.580], ["M9", 106.080, 38.580], ["M9", 106.080, 42.580], ["M9", 106.080, 46.580], ["M9", 106.080, 88.580], ["M9", 106.080, 92.580], ["M9", 106.080, 96.580], ["M9", 106.080, 138.580], ["M9", 106.080, 142.580], ["M9", 106.080, 146.580], ["M9", 106.080, 188.580], ["M9", 106.080, 192.580], ["M9", 106.080, 196.580], ["M9", 131.080, 38.580], ["M9", 131.080, 42.580], ["M9", 131.080, 46.580], ["M9", 131.080, 88.580], ["M9", 131.080, 92.580], ["M9", 131.080, 96.580], ["M9", 131.080, 138.580], ["M9", 131.080, 142.580], ["M9", 131.080, 146.580], ["M9", 131.080, 188.580], ["M9", 131.080, 192.580], ["M9", 131.080, 196.580], ["M9", 156.080, 38.580], ["M9", 156.080, 42.580], ["M9", 156.080, 46.580], ["M9", 156.080, 88.580], ["M9", 156.080, 92.580], ["M9", 156.080, 96.580], ["M9", 156.080, 138.580], ["M9", 156.080, 142.580], ["M9", 156.080, 146.580], ["M9", 156.080, 188.580], ["M9", 156.080, 192.580], ["M9", 156.080, 196.580], ["M9", 181.080, 38.580], ["M9", 181.080, 42.580], ["M9", 181.080, 46.580], ["M9", 181.080, 88.580], ["M9", 181.080, 92.580], ["M9", 181.080, 96.580], ["M9", 181.080, 138.580], ["M9", 181.080, 142.580], ["M9", 181.080, 146.580], ["M9", 181.080, 188.580], ["M9", 181.080, 192.580], ["M9", 181.080, 196.580], ["M9", 206.080, 38.580], ["M9", 206.080, 42.580], ["M9", 206.080, 46.580], ["M9", 206.080, 88.580], ["M9", 206.080, 92.580], ["M9", 206.080, 96.580], ["M9", 206.080, 138.580], ["M9", 206.080, 142.580], ["M9", 206.080, 146.580], ["M9", 206.080, 188.580], ["M9", 206.080, 192.580], ["M9", 206.080, 196.580], ["M9", 231.080, 38.580], ["M9", 231.080, 42.580], ["M9", 231.080, 46.580], ["M9", 231.080, 88.580], ["M9", 231.080, 92.580], ["M9", 231.080, 96.580], ["M9", 231.080, 138.580], ["M9", 231.080, 142.580], ["M9", 231.080, 146.580], ["M9", 231.080, 188.580], ["M9", 231.080, 192.580], ["M9", 231.080, 196.580], ["M9", 256.080, 38.580], ["M9", 256.080, 42.580], ["M9", 256.080, 46.580], ["M9", 256.080, 88.580], ["M9", 256.080, 92.580], ["M9", 256.080, 96.580], ["M9", 256.080, 138.580], ["M9", 256.080, 142.580], ["M9", 256.080, 146.580], ["M9", 256.080, 188.580], ["M9", 256.080, 192.580], ["M9", 256.080, 196.580], ["M9", 281.080, 38.580], ["M9", 281.080, 42.580], ["M9", 281.080, 46.580], ["M9", 281.080, 88.580], ["M9", 281.080, 92.580], ["M9", 281.080, 96.580], ["M9", 281.080, 138.580], ["M9", 281.080, 142.580], ["M9", 281.080, 146.580], ["M9", 281.080, 188.580], ["M9", 281.080, 192.580], ["M9", 281.080, 196.580], ["M9", 306.080, 38.580], ["M9", 306.080, 42.580], ["M9", 306.080, 46.580], ["M9", 306.080, 88.580], ["M9", 306.080, 92.580], ["M9", 306.080, 96.580], ["M9", 306.080, 138.580], ["M9", 306.080, 142.580], ["M9", 306.080, 146.580], ["M9", 306.080, 188.580], ["M9", 306.080, 192.580], ["M9", 306.080, 196.580], ["M9", 331.080, 38.580], ["M9", 331.080, 42.580], ["M9", 331.080, 46.580], ["M9", 331.080, 88.580], ["M9", 331.080, 92.580], ["M9", 331.080, 96.580], ["M9", 331.080, 138.580], ["M9", 331.080, 142.580], ["M9", 331.080, 146.580], ["M9", 331.080, 188.580], ["M9", 331.080, 192.580], ["M9", 331.080, 196.580]]
