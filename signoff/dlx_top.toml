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
