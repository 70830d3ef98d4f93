# =============================================================================
# dlx_top.toml: sign-off configuration of the link decoder top
# =============================================================================
include = "signoff/dlx_top.limits.toml"
design  = "designs/dlx_top.json"

[vars]
build = "build"

[files]
synth = "$build/dlx_top/synth/dlx_top.v"
def   = "$build/dlx_top/final.def"
gds   = "$build/dlx_top/final.gds"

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
lef   = "$build/dlx_slice/views/dlx_slice.lef"
gds   = "$build/dlx_slice/final.gds"
lib   = { slow = "$build/dlx_slice/views/dlx_slice_SS.lib", typical = "$build/dlx_slice/views/dlx_slice_TT.lib", fast = "$build/dlx_slice/views/dlx_slice_FF.lib" }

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
from   = ["u_regs.request_level", "u_regs.ack_level", "u_regs.core_running"]
reason = "four-phase request and acknowledge levels and the core-running level"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Bump array on the M9 straps, as written by flow/dlx_top.floorplan.tcl to
# build/dlx_top/bumps.toml; copy it again whenever the top's outline changes
[power]
sources.VDD = [["M9", 318.580, 20.980], ["M9", 318.580, 70.980], ["M9", 318.580, 120.980], ["M9", 318.580, 170.980], ["M9", 293.580, 20.980], ["M9", 293.580, 70.980], ["M9", 293.580, 120.980], ["M9", 293.580, 170.980], ["M9", 268.580, 20.980], ["M9", 268.580, 70.980], ["M9", 268.580, 120.980], ["M9", 268.580, 170.980], ["M9", 243.580, 20.980], ["M9", 243.580, 70.980], ["M9", 243.580, 120.980], ["M9", 243.580, 170.980], ["M9", 218.580, 20.980], ["M9", 218.580, 70.980], ["M9", 218.580, 120.980], ["M9", 218.580, 170.980], ["M9", 193.580, 20.980], ["M9", 193.580, 70.980], ["M9", 193.580, 120.980], ["M9", 193.580, 170.980], ["M9", 168.580, 20.980], ["M9", 168.580, 70.980], ["M9", 168.580, 120.980], ["M9", 168.580, 170.980], ["M9", 143.580, 20.980], ["M9", 143.580, 70.980], ["M9", 143.580, 120.980], ["M9", 143.580, 170.980], ["M9", 118.580, 20.980], ["M9", 118.580, 70.980], ["M9", 118.580, 120.980], ["M9", 118.580, 170.980], ["M9", 93.580, 20.980], ["M9", 93.580, 70.980], ["M9", 93.580, 120.980], ["M9", 93.580, 170.980], ["M9", 68.580, 20.980], ["M9", 68.580, 70.980], ["M9", 68.580, 120.980], ["M9", 68.580, 170.980], ["M9", 43.580, 20.980], ["M9", 43.580, 70.980], ["M9", 43.580, 120.980], ["M9", 43.580, 170.980], ["M9", 18.580, 20.980], ["M9", 18.580, 70.980], ["M9", 18.580, 120.980], ["M9", 18.580, 170.980]]
sources.VSS = [["M9", 331.080, 42.780], ["M9", 331.080, 92.780], ["M9", 331.080, 142.780], ["M9", 331.080, 192.780], ["M9", 306.080, 42.780], ["M9", 306.080, 92.780], ["M9", 306.080, 142.780], ["M9", 306.080, 192.780], ["M9", 281.080, 42.780], ["M9", 281.080, 92.780], ["M9", 281.080, 142.780], ["M9", 281.080, 192.780], ["M9", 256.080, 42.780], ["M9", 256.080, 92.780], ["M9", 256.080, 142.780], ["M9", 256.080, 192.780], ["M9", 231.080, 42.780], ["M9", 231.080, 92.780], ["M9", 231.080, 142.780], ["M9", 231.080, 192.780], ["M9", 206.080, 42.780], ["M9", 206.080, 92.780], ["M9", 206.080, 142.780], ["M9", 206.080, 192.780], ["M9", 181.080, 42.780], ["M9", 181.080, 92.780], ["M9", 181.080, 142.780], ["M9", 181.080, 192.780], ["M9", 156.080, 42.780], ["M9", 156.080, 92.780], ["M9", 156.080, 142.780], ["M9", 156.080, 192.780], ["M9", 131.080, 42.780], ["M9", 131.080, 92.780], ["M9", 131.080, 142.780], ["M9", 131.080, 192.780], ["M9", 106.080, 42.780], ["M9", 106.080, 92.780], ["M9", 106.080, 142.780], ["M9", 106.080, 192.780], ["M9", 81.080, 42.780], ["M9", 81.080, 92.780], ["M9", 81.080, 142.780], ["M9", 81.080, 192.780], ["M9", 56.080, 42.780], ["M9", 56.080, 92.780], ["M9", 56.080, 142.780], ["M9", 56.080, 192.780], ["M9", 31.080, 42.780], ["M9", 31.080, 92.780], ["M9", 31.080, 142.780], ["M9", 31.080, 192.780], ["M9", 6.080, 42.780], ["M9", 6.080, 92.780], ["M9", 6.080, 142.780], ["M9", 6.080, 192.780]]
