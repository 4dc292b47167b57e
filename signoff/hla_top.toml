# ------------------------------------------------------------------------------
# hla_top.toml: sign-off configuration of the shared top
# ------------------------------------------------------------------------------

include        = "signoff/hla_top.limits.toml"
design         = "designs/hla_top.json"
related_clocks = [["core_clk", "reg_clk"]]

# The top holds about 113,000 instances and a 117 MB GDS: every tool gets
# three times its time-out.
patience       = 3

[files]
synth = "build/flow/hla_top/results/asap7/hla_top/base/1_2_yosys.v"
odb   = "build/flow/hla_top/results/asap7/hla_top/base/6_final.odb"
gds   = "build/flow/hla_top/results/asap7/hla_top/base/6_final.gds"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The flow slice, hardened at its own level. Until its views are built the
# early run takes its RTL's ports.
[[macro]]
name = "hla_slice"
lef  = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice.lef"
gds  = "build/flow/hla_slice/results/asap7/hla_slice/base/6_final.gds"
lib  = { slow = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice_slow.lib", fast = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice_fast.lib", typical = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice_typical.lib" }

# The slice's views, as the top reads them (make slice-abstract).
[[rebuilt]]
committed = "views/hla_slice/hla_slice.lef"
built     = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice.lef"

[[rebuilt]]
committed = "views/hla_slice/hla_slice_*.lib"
built     = "build/flow/hla_slice/results/asap7/hla_slice/base/hla_slice_*.lib"

# ==============================================================================
# Port budgets in shift
# ==============================================================================

# The locked budgets of the data ports hold in func and mbist. In shift the
# same ports keep the same delays, well inside the 10 ns period.
[[timing.port]]
name       = "ing_*"
modes      = ["shift"]
input_ns   = [0.0, 0.420]
output_ns  = [0.0, 0.420]

[[timing.port]]
name       = "exp_*"
modes      = ["shift"]
input_ns   = [0.0, 0.500]
output_ns  = [0.0, 0.500]

[[timing.port]]
name       = "csr_*"
modes      = ["shift"]
input_ns   = [0.0, 0.750]
output_ns  = [0.0, 0.750]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hla_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hla_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hla_top.sdc"]
