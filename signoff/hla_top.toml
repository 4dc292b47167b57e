# ------------------------------------------------------------------------------
# hla_top.toml: sign-off configuration of the shared top
# ------------------------------------------------------------------------------

include        = "signoff/hla_top.limits.toml"
design         = "designs/hla_top.json"
related_clocks = [["core_clk", "reg_clk"]]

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
