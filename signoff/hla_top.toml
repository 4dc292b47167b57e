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
# Structure
# ==============================================================================

# The CSR port's writable fields all lie in bits 0 to 15 ("Bits not listed
# read 0 and ignore writes", interface, CSR registers), so the upper write
# data and its byte strobes have no load.
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
          "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
          "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
          "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
          "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no writable CSR field lies above bit 15, so these bits are never read"

# Responses are OKAY (0) or SLVERR (2) only (interface, CSR port).
[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the CSR port answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# A chain that holds reg_clk and core_clk flops crosses between them
# through a lockup latch, which the stitch adds (flow/common/scan_stitch.tcl).
# How many chains cross follows from the placement.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the reg_clk and core_clk parts of a scan chain"

# ==============================================================================
# Crossings
# ==============================================================================

# The BIST's status levels (core_clk) enter the TAP's two-flop
# synchronizers, and the TAP's MBIST request (tck) enters the engine's.
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.mbist_aborted", "u_mbist.mbist_busy", "u_mbist.mbist_done", "u_tap.mbist_req"]
reason = "BIST status levels into the TAP's synchronizers, and the TAP's request into the engine's (specification, test access)"

# rst_n is asynchronous and enters a reset synchronizer in each domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_reg_reset.stage1"]
reason = "asynchronous reset into the core_clk and reg_clk reset synchronizers"

# In shift, test_mode bypasses the reset synchronizers, and with scan_en
# timed rather than held, rst_n reaches the capture paths of the registers
# that it resets.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "with test_mode high the synchronizers hand rst_n to the scan pattern, which holds it through shift and capture; its bound is one shift cycle (top SDC, reset)"

# trst_n resets the TAP at assertion and at release (specification, test
# access: tms is high while trst_n is released).
[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.instruction", "u_tap.mbist_req", "u_tap.state", "u_tap.tdo"]
reason = "the TAP's own asynchronous reset; tms is high while it is released, so a release near a tck edge leaves the TAP in Test-Logic-Reset either way"

# The TAP captures the BIST's results only ANDed with the run's done flag
# through its synchronizer (status_capture in rtl/top/hla_tap.sv); the
# results are held once the run is done.
[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_fail", "u_mbist.mbist_pass"]
to     = ["u_tap.dr_shift"]
reason = "held results, captured only with the synchronized done flag of the same run"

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

# The scan ports carry data only while shifting: in func and mbist the
# SDC claims a tenth of the period outside the top for them, in shift 60%
# of the 10 ns shift cycle (constraints/hla_top.sdc).
[[timing.port]]
name       = "scan_in*"
modes      = ["func", "mbist"]
input_ns   = [0.0, 0.0943]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "mbist"]
output_ns  = [0.0, 0.0943]

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_ns   = [0.0, 6.0]

[[timing.port]]
name       = "scan_en"
modes      = ["shift"]
input_ns   = [0.0, 6.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_ns  = [0.0, 6.0]

# ==============================================================================
# Scan
# ==============================================================================

# Scan flops and their chains are added in layout, and the top links the
# slices' chains to its own ports. The functional compare holds the shift
# enable low, and the chain ports are rewired there.
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis, and the slices' chains are linked at the top: the slices' scan inputs, which the stitching rewires, are held at 0 as in functional mode"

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
files    = ["tb/hla_check_pkg.sv", "tb/hla_fault_pkg.sv", "tb/hla_stim_pkg.sv", "tb/hla_model.sv",
            "tb/hla_sram_check.sv", "tb/hla_axil_master.sv", "tb/hla_exp_monitor.sv", "tb/hla_ing_driver.sv",
            "tb/hla_tap_driver.sv", "tb/hla_tb.sv", "tb/hla_tests_control.sv", "tb/hla_tests_flow.sv",
            "tb/hla_tests_load.sv", "tb/hla_traffic.sv"]
defines  = ["HLA_BOUND_CHECKS"]
plusargs = ["+test=idle", "+test=quarter", "+test=hazards", "+test=resets", "+test=mbist", "+test=mixed +seed=2"]
