# ------------------------------------------------------------------------------
# power_activity.tcl: engine power at the typical corner from SAIF activity
# ------------------------------------------------------------------------------

# Sourced by openroad from power_ratios.tcl, which passes the Liberty, the
# netlists, the clocks and one SAIF file per run in POWER_* variables.
# OpenROAD links a netlist only with a technology, so the LEFs come first.
foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design hla_top

foreach {name period} $::env(POWER_CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "SRAMS [llength $srams]"

foreach {run saif} $::env(POWER_SAIFS) {
  read_saif -scope hla_tb/dut $saif
  puts "RUN $run"
  report_activity_annotation
  report_power -digits 6
  puts "END $run"
}
