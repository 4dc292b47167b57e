# ------------------------------------------------------------------------------
# hla_slice.toml: sign-off configuration of the flow slice
# ------------------------------------------------------------------------------

include = "signoff/hla_slice.limits.toml"
design  = "designs/hla_slice.json"

[files]
synth = "build/flow/hla_slice/results/asap7/hla_slice/base/1_2_yosys.v"
odb   = "build/flow/hla_slice/results/asap7/hla_slice/base/6_final.odb"
gds   = "build/flow/hla_slice/results/asap7/hla_slice/base/6_final.gds"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The slice is tested where it stands, by the top's bench, whose RTL
# holds the export queue.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ==============================================================================
# Views
# ==============================================================================

# The top reads the slice through these views (make slice-abstract).
[[rebuilt]]
committed = "views/hla_slice/hla_slice.lef"
built     = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice.lef"

[[rebuilt]]
committed = "views/hla_slice/hla_slice_*.lib"
built     = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice_*.lib"

# ==============================================================================
# Structure
# ==============================================================================

# The slice's reset arrives registered from the top's synchronizer, which
# applies the test bypass, so test_mode has no load inside the slice.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the reset bypass of test mode is applied at the top; the slice keeps the port for the common test interface"

# ==============================================================================
# Scan
# ==============================================================================

# Scan flops and their chains are added in layout. The functional compare
# holds the shift enable low, and the chain ports are rewired there.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ==============================================================================
# Port budgets
# ==============================================================================

# The slice keeps 40% of the period at each port and the top the other 60%
# for launch, wire, repeaters and setup.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hla_slice.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hla_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hla_slice.sdc"]
