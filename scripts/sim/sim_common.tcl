# ------------------------------------------------------------------------------
# sim_common.tcl: shared steps of the simulation checks
# ------------------------------------------------------------------------------

package require json

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_tools {args} {
  foreach tool $args {
    if {[auto_execok $tool] eq ""} {
      fail "$tool is not on the PATH"
    }
  }
}

proc need_files {args} {
  foreach path $args {
    if {$path eq "" || ![file isfile $path]} {
      fail "missing file '$path'"
    }
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ==============================================================================
# Sources
# ==============================================================================

proc design {name} {
  need_files designs/$name.json
  set channel [open designs/$name.json]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

proc rtl_files {} {
  return [dict get [design hla_top] files]
}

proc bench_files {} {
  return [dict get [design hla_top] bench files]
}

# MODELS_ROOT points at another copy of rtl/models
proc macro_models {} {
  set folder rtl/models
  if {[setting MODELS_ROOT] ne ""} {
    set folder [setting MODELS_ROOT]/rtl/models
  }
  set models [lsort [glob -nocomplain $folder/*.sv]]
  if {[llength $models] == 0} {
    fail "no SRAM models under $folder"
  }

  # Packages that the models use come first
  set packages {}
  foreach model $models {
    foreach {all name} [regexp -all -inline {(\w+)::} [read_log $model]] {
      set found {}
      foreach path [glob -nocomplain tb/*.sv rtl/*/*.sv] {
        if {[regexp "package\\s+$name\\s*;" [read_log $path]]} {
          set found $path
        }
      }
      if {$found eq ""} {
        fail "$model uses package $name, which no file under tb/ or rtl/ declares"
      }
      if {$found ni $packages} {
        lappend packages $found
      }
    }
  }
  return [concat $packages $models]
}

# RTL of the slice and what it needs, for a top netlist run without a slice netlist
proc slice_rtl_files {} {
  return [dict get [design hla_slice] files]
}

# ==============================================================================
# Cell models
# ==============================================================================

# Functional models of every typical-corner cell, written by Yosys from the
# kit's Liberty into the build folder. Clock gates have no usable function
# there and come from the project's own model file.
proc cell_models {folder} {
  global env
  if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }
  set library $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set sources {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {RVT LVT SLVT} {
      set found [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
      if {[llength $found] != 1} {
        fail "no single typical Liberty for $group $flavour under $library"
      }
      lappend sources [lindex $found 0]
    }
  }

  set models $folder/cells.v
  file mkdir $folder/liberty
  if {![file exists $models]} {
    set script [open $folder/cells.ys w]
    foreach source $sources {
      set plain $folder/liberty/[file rootname [file tail [string map {.gz {}} $source]]].lib
      if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $plain
      } else {
        file copy -force $source $plain
      }
      puts $script "read_liberty -ignore_miss_func $plain"
    }
    puts $script "write_verilog -noattr $models.part"
    close $script
    if {[catch {exec yosys -q -l $folder/cells.log -s $folder/cells.ys} message]} {
      fail "cell models: yosys stopped ($folder/cells.log)"
    }
    file rename -force $models.part $models
  }
  return [list $models scripts/sim/hla_icg_cells.v]
}

# ==============================================================================
# Netlists
# ==============================================================================

# OpenSTA's SAIF reader takes no '/' in a name, and the flow names its own
# cells and nets after their hierarchy with one. Those names are made flat
# in the written netlist, which then serves every simulation alike.
set rename_flat {
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] >= 0 && ![$object rename [string map {/ _ [ _ ] _ . _} $name]]} {
    puts "cannot rename $name"
    exit 1
  }
}}

# A placed or routed database is written out as Verilog first
proc netlist_verilog {path folder name} {
  need_files $path
  if {[file extension $path] ne ".odb"} {
    return $path
  }
  file mkdir $folder
  set written $folder/$name.v
  if {[file exists $written] && [file mtime $written] >= [file mtime $path]} {
    return $written
  }
  set script [open $folder/write_$name.tcl w]
  puts $script "read_db $path"
  puts $script [string map [list @ $folder/write_$name.tcl] $::rename_flat]
  puts $script "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $written"
  close $script
  if {[catch {exec openroad -no_init -no_splash -exit $folder/write_$name.tcl > $folder/write_$name.log 2>@1}]} {
    fail "could not write a netlist from $path ($folder/write_$name.log)"
  }
  need_files $written
  return $written
}

# Every cell that a netlist instantiates must have a model
proc check_cells {netlists models} {
  set known {}
  foreach path $models {
    set channel [open $path]
    foreach {all name} [regexp -all -inline -line {^\s*module\s+\\?([A-Za-z0-9_$]+)} [read $channel]] {
      dict set known $name 1
    }
    close $channel
  }
  foreach path $netlists {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {all name} [regexp -all -inline -line {^\s*\\?([A-Za-z0-9_$]+)\s+\\?[A-Za-z0-9_$.\[\]]+\s*\(} $text] {
      dict set known $name 1
    }
    foreach {all name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
      if {![dict exists $known $name]} {
        fail "$path: no model for cell $name"
      }
    }
  }
}

# SRAM macros of both levels as the bench's paths name them, each with its
# kind and level. The kinds are the models under rtl/models.
proc sram_instances {top slice} {
  set kinds {}
  foreach path [macro_models] {
    if {[file tail [file dirname $path]] eq "models"} {
      lappend kinds [file rootname [file tail $path]]
    }
  }
  set pattern "^\\s*([join $kinds |])\\s+\\\\?(\\S+)\\s*\\("
  set top_text   [read_log $top]
  set slice_text [read_log $slice]
  set found {}
  foreach {all kind name} [regexp -all -inline -line $pattern $top_text] {
    dict set found hla_tb.dut.$name [list $kind hla_top]
  }
  foreach {all instance} [regexp -all -inline -line {^\s*hla_slice\s+\\?(\S+)\s*\(} $top_text] {
    foreach {all kind name} [regexp -all -inline -line $pattern $slice_text] {
      dict set found hla_tb.dut.$instance.$name [list $kind hla_slice]
    }
  }
  return $found
}

# ==============================================================================
# Runs
# ==============================================================================

# Runs a command with its output in a log; returns the seconds it took
proc timed_run {log args} {
  set start [clock milliseconds]
  set failed [catch {exec {*}$args > $log 2>@1}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  if {$failed} {
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    puts [join [lrange $lines end-15 end] \n]
    fail "[file tail [lindex $args 0]] stopped after [format %.1f $seconds] s ($log)"
  }
  return $seconds
}

proc read_log {log} {
  need_files $log
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

# Bench executable for hla_tb, built by Verilator from the given sources.
# A build is reused while its sources and options are unchanged.
proc build_bench {folder sources {options {}}} {
  file mkdir $folder
  set signature [list $options]
  foreach path $sources {
    need_files $path
    lappend signature [list $path [file mtime $path] [file size $path]]
  }
  set binary $folder/obj/hla_tb
  set stamp  $folder/sources.txt
  if {[file exists $binary] && [file exists $stamp] && [read_log $stamp] eq $signature} {
    puts [format "%-36s %8s" "build [file tail $folder]" reused]
    return $binary
  }
  file delete -force $folder/obj $stamp
  set command [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 --top-module hla_tb -j 2 --Mdir $folder/obj -o hla_tb {*}$options {*}$sources]
  set seconds [timed_run $folder/build.log {*}$command]
  set channel [open $stamp w]
  puts -nonewline $channel $signature
  close $channel
  puts [format "%-36s %8.1f s" "build [file tail $folder]" $seconds]
  return $binary
}

# The bench on the RTL at RTL_ROOT, with the SRAM counters and the activity dump
proc rtl_bench {folder root} {
  set sources {}
  foreach path [rtl_files] {
    lappend sources $root/$path
  }
  lappend sources {*}[macro_models] scripts/sim/hla_icg_cells.v scripts/sim/hla_sram_monitor.sv \
    scripts/sim/hla_activity_dump.sv {*}[bench_files]
  return [build_bench $folder $sources]
}

# The bench on the top's netlist with the slices' netlist, traced for SAIF,
# with the SRAM counters of the BIST check left out of the trace. Yosys
# names most nets with a leading underscore, which Verilator leaves out of
# traces unless told.
proc gate_bench {folder top slice} {
  set models [cell_models [file dirname $folder]/cells]
  check_cells [list $top $slice] [concat $models [macro_models]]
  set sources [concat $models [macro_models] $top $slice scripts/sim/hla_activity_dump.sv \
                 scripts/sim/hla_bist_monitor.sv [bench_files]]
  return [build_bench $folder $sources {--trace-saif --trace-underscore}]
}

# One bench run; fails unless the bench ends with BENCH PASS
proc bench_run {binary log plusargs {must_pass 1}} {
  set seconds [timed_run $log $binary {*}$plusargs +period_ns=0.943]
  set text [read_log $log]
  if {$must_pass && (![regexp {BENCH PASS} $text] || [regexp {BENCH FAIL} $text])} {
    fail "bench [join $plusargs] did not pass ($log)"
  }
  puts [format "%-36s %8.1f s" "run [join $plusargs]" $seconds]
  return $text
}

proc figure {text name} {
  if {![regexp "FIGURE $name (\[-0-9.\]+)" $text all value]} {
    fail "no FIGURE $name in the run's output"
  }
  return $value
}
