# =============================================================================
# dlx_slice.toml: sign-off configuration of the decoder slice
# =============================================================================
include = "signoff/dlx_slice.limits.toml"
design  = "designs/dlx_slice.json"

[files]
synth = "build/dlx_slice/synth/dlx_slice.v"
def   = "build/dlx_slice/final.def"
gds   = "build/dlx_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dlx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dlx_slice.shift.sdc"]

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
