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

# ==============================================================================
# Bound checks
# ==============================================================================

# The same bench with the SRAM write check and the root-gate count bound
# into the SRAM macros and clock-gate cells (tb/hla_sram_check.sv). A bench
# may not reach inside the design, so these checks stand in a bench of their
# own, which counts for coverage and mutants: a write that no rule calls for
# and a root gate held open change no port.
[[extra_bench]]
top      = "hla_tb"
files    = ["rtl/common/hla_reset_sync.sv", "rtl/common/hla_rf_64x64.sv", "rtl/common/hla_sync.sv",
            "rtl/top/hla_counters.sv", "rtl/top/hla_csr.sv", "rtl/top/hla_distributor.sv",
            "rtl/top/hla_export.sv", "rtl/top/hla_hash.sv", "rtl/top/hla_ingress.sv",
            "rtl/top/hla_keystore.sv", "rtl/top/hla_latency.sv", "rtl/top/hla_mbist.sv",
            "rtl/top/hla_region_wake.sv", "rtl/top/hla_slice_reset.sv", "rtl/top/hla_sweeper.sv",
            "rtl/top/hla_tap.sv", "rtl/top/hla_top.sv", "rtl/top/hla_top_bist.sv",
            "tb/hla_check_pkg.sv", "tb/hla_fault_pkg.sv", "tb/hla_stim_pkg.sv", "tb/hla_model.sv",
            "tb/hla_sram_check.sv", "tb/hla_axil_master.sv", "tb/hla_exp_monitor.sv",
            "tb/hla_ing_driver.sv", "tb/hla_tap_driver.sv", "tb/hla_tb.sv", "tb/hla_tests_control.sv",
            "tb/hla_tests_flow.sv", "tb/hla_tests_load.sv", "tb/hla_traffic.sv"]
defines  = ["HLA_BOUND_CHECKS"]
plusargs = ["+test=idle", "+test=quarter", "+test=hazards", "+test=resets", "+test=mbist", "+test=mixed +seed=2"]
