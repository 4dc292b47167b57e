# ------------------------------------------------------------------------------
# power_ratios.tcl: idle and quarter-load power against full load
# ------------------------------------------------------------------------------

# Run from the project's root with NETLIST (the top) and SLICE_NETLIST, each
# a Verilog netlist or a database, and POWER_TOP_SPEF and POWER_SLICE_SPEF,
# the levels' extracted parasitics. The RTL bench gives each run's measured
# window (its FIGURE *_start_ns and *_end_ns), the netlist bench dumps SAIF
# over that window, and OpenROAD reports power at the typical corner with
# the parasitics of both levels. Standard-cell power leaves the SRAM macros
# out. SPEC may name another copy of the specification, which holds the
# limits. The figures are written to power/summary.csv in the build folder.
source [file join [file dirname [info script]] sim_common.tcl]

need_tools verilator yosys openroad
set folder [setting SIM_BUILD build/sim]
set top    [setting NETLIST]
set slice  [setting SLICE_NETLIST]
if {$top eq "" || $slice eq ""} {
  fail "NETLIST and SLICE_NETLIST must name the top's and the slice's netlists"
}
set top   [netlist_verilog $top $folder/netlists hla_top]
set slice [netlist_verilog $slice $folder/netlists hla_slice]
file mkdir $folder/power

# Limits from the specification's power table
set spec [read_log [setting SPEC doc/spec.rst]]
foreach run {idle quarter} {
  if {![regexp -line "^``test=$run``\\s.*\\s(\[0-9.\]+)\\s*%\\s*\$" $spec all limit($run)]} {
    fail "[setting SPEC doc/spec.rst] has no power limit in a row for ``test=$run``"
  }
}

# ==============================================================================
# Parasitics
# ==============================================================================

# The netlists are linked flat, where no slice is an instance that
# read_spef -path could take. OpenROAD's hierarchical link takes -path, but
# there T20's nets through the slices' pins lost their slice side (900
# drivers without parasitics and 402 in part). Both levels' SPEF are
# therefore rewritten into the flat netlist's names, one file for the top
# and one for each slice, and a net through a slice's pin is joined from
# its top and slice parts at a node that stands for the pin. In a joined
# net a coupling capacitor is grounded at its own end, as read_spef does
# with every coupling capacitor unless told to keep them.
proc spef_sections {path} {
  set text  [read_log $path]
  set map   [string first "\n*NAME_MAP" $text]
  set nets  [string first "\n*D_NET " $text]
  if {$map < 0 || $nets < $map} {
    fail "$path: no name map ahead of the nets, so its names cannot be matched"
  }
  set ports [string first "\n*PORTS" $text $map]
  if {$ports < 0 || $ports > $nets} {
    set ports $nets
  }
  set header [string range $text 0 $map]
  foreach {key pattern} {
    design    {^\*DESIGN\s+"([^"]+)"}
    divider   {^\*DIVIDER\s+(\S)}
    delimiter {^\*DELIMITER\s+(\S)}
    bus       {^\*BUS_DELIMITER\s+(\S+)}
  } {
    if {![regexp -line $pattern $header all value]} {
      fail "$path: no [string toupper $key] line in the header"
    }
    dict set sections $key $value
  }
  if {[dict get $sections delimiter] ne ":" || [dict get $sections bus] ne {[]}} {
    fail "$path: a delimiter other than ':' or bus brackets other than \[\]"
  }
  dict set sections units [regexp -all -inline -line {^\*[TCRL]_UNIT .*$} $header]

  # names with a '/' as the netlist has them (sim_common.tcl)
  set divider [dict get $sections divider]
  set names [dict create]
  foreach {all index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $map $ports]] {
    if {[string first "\\/" $name] >= 0 || ($divider ne "/" && [string first / $name] >= 0)} {
      set name [regsub -all {[^A-Za-z0-9_]} [string map {/ _ [ _ ] _ . _} [regsub -all {\\(.)} $name {\1}]] {\\&}]
    }
    dict set names $index $name
  }
  if {![dict size $names]} {
    fail "$path: an empty name map"
  }
  dict set sections header [regsub -line {^\*DIVIDER\s+\S} $header {*DIVIDER /}]*NAME_MAP\n
  dict set sections names  $names
  dict set sections ports  [string range $text $ports $nets]
  dict set sections body   [string range $text [expr {$nets + 1}] end]
  return $sections
}

# first and last character of the net around an offset
proc spef_net_at {body offset} {
  set end [string first "\n*END" $body $offset]
  return [list [string last "*D_NET " $body $offset] [expr {$end + 4}]]
}

proc spef_net {text} {
  set lines [split $text \n]
  lassign [split [string trim [lindex $lines 0]]] keyword index cap
  set net [dict create index $index cap $cap conn {} caps {} res {}]
  set section conn
  foreach line [lrange $lines 1 end] {
    set line [string trim $line]
    switch -- [lindex [split $line] 0] {
      *CONN   {set section conn}
      *CAP    {set section caps}
      *RES    {set section res}
      *END    {break}
      default {dict lappend net $section $line}
    }
  }
  return $net
}

# A part's capacitors and resistors on the joined net's nodes. Pins maps
# the part's pin and port nodes, and its internal nodes are numbered from
# base on the joined net.
proc spef_part {net joined base pins} {
  set own [dict get $net index]
  set lists {}
  foreach kind {caps res} {
    set lines {}
    foreach line [dict get $net $kind] {
      set fields [split $line]
      set nodes {}
      foreach token [lrange $fields 1 end-1] {
        if {[dict exists $pins $token]} {
          lappend nodes [dict get $pins $token]
        } elseif {[regexp {^(\*\d+):(\d+)$} $token all index id] && $index eq $own} {
          lappend nodes $joined:[expr {$base + $id}]
        } elseif {$kind eq "res"} {
          fail "SPEF net $own: resistor '$line' leaves the net"
        }
      }
      if {![llength $nodes]} {
        fail "SPEF net $own: capacitor '$line' has no node on the net"
      }
      lappend lines "[join $nodes] [lindex $fields end]"
    }
    lappend lists $lines
  }
  return $lists
}

proc spef_dnet {index total conn caps resistors} {
  set lines [list "*D_NET $index $total" *CONN {*}$conn *CAP]
  set id 0
  foreach line $caps {
    lappend lines "[incr id] $line"
  }
  if {[llength $resistors]} {
    lappend lines *RES
    set id 0
    foreach line $resistors {
      lappend lines "[incr id] $line"
    }
  }
  lappend lines *END
  return [join $lines \n]
}

proc spef_write {path args} {
  set channel [open $path.part w]
  foreach text $args {
    puts -nonewline $channel $text
  }
  close $channel
  file rename -force $path.part $path
}

set top_spef   [setting POWER_TOP_SPEF]
set slice_spef [setting POWER_SLICE_SPEF]
set bar        [setting POWER_ANNOTATED_PCT]
if {$top_spef eq "" || $slice_spef eq ""} {
  fail "POWER_TOP_SPEF and POWER_SLICE_SPEF must name the top's and the slice's extracted parasitics"
}
if {![string is double -strict $bar]} {
  fail "POWER_ANNOTATED_PCT must be the least share of nets with parasitics, in percent ('$bar')"
}
set started     [clock milliseconds]
set top_level   [spef_sections $top_spef]
set slice_level [spef_sections $slice_spef]
set cell        [dict get $slice_level design]
set top_names   [dict get $top_level names]
set names       [dict get $slice_level names]
set top_body    [dict get $top_level body]
set body        [dict get $slice_level body]
if {[dict get $top_level units] ne [dict get $slice_level units]} {
  fail "$top_spef and $slice_spef are in different units"
}
file mkdir $folder/parasitics

# slice instances on the top
set instances [dict create]
foreach {all index} [regexp -all -inline -line "^\\*I \\*(\\d+):\\S+ \[IOB\] .*\\*D $cell\$" $top_body] {
  dict set instances $index [dict get $top_names $index]
}
if {![dict size $instances]} {
  fail "$top_spef connects no instance of $cell"
}

# the slice's port nets
set port_nets [dict create]
set numbers   [dict create]
set cuts {}
foreach range [regexp -all -inline -indices -line {^\*P \S+} $body] {
  lassign $range first last
  lassign [spef_net_at $body $first] start end
  set net  [spef_net [string range $body $start $end]]
  set port [string range $body [expr {$first + 3}] $last]
  if {[dict exists $port_nets $port] || [llength [lsearch -all -glob [dict get $net conn] {\*P *}]] != 1} {
    fail "$slice_spef: port $port is not on exactly one net of its own"
  }
  dict set port_nets $port $net
  dict set numbers [string range [dict get $net index] 1 end] $port
  lappend cuts $start $end
}

# Top nets at the slices' pins: the top's own part keeps its nodes, and
# each slice pin's part is numbered from a million times its place.
set alternatives [join [dict keys $instances] |]
set touched [dict create]
foreach range [regexp -all -inline -indices "\\*(?:$alternatives):" $top_body] {
  lassign [spef_net_at $top_body [lindex $range 0]] start end
  dict set touched $start $end
}
set joined [dict create]
set pieces {}
set cursor 0
foreach start [lsort -integer [dict keys $touched]] {
  set end   [dict get $touched $start]
  set net   [spef_net [string range $top_body $start $end]]
  set index [dict get $net index]
  set conn  {}
  set pins  [dict create]
  set parts {}
  foreach line [dict get $net conn] {
    set token [lindex [split $line] 1]
    if {[string match {\*I *} $line] && [regexp "^\\*($alternatives):(\\S+)\$" $token all number port]} {
      set base [expr {1000000 * ([llength $parts] / 3 + 1)}]
      set instance [dict get $instances $number]
      dict set pins $token $index:$base
      dict set joined $instance $port [string range $index 1 end]
      lappend parts $instance $port $base
    } else {
      lappend conn $line
      dict set pins $token $token
    }
  }
  lassign [spef_part $net $index 0 $pins] caps resistors
  set total [dict get $net cap]

  foreach {instance port base} $parts {
    if {![dict exists $port_nets $port]} {
      continue
    }
    set part [dict get $port_nets $port]
    set pins [dict create $port $index:$base]
    foreach line [dict get $part conn] {
      set fields [split $line]
      if {[lindex $fields 0] eq "*I"} {
        lassign [split [lindex $fields 1] :] number pin
        set name $instance/[dict get $names [string range $number 1 end]]:$pin
        dict set pins [lindex $fields 1] $name
        lappend conn [join [lreplace $fields 1 1 $name]]
      }
    }
    lassign [spef_part $part $index $base $pins] part_caps part_resistors
    lappend caps {*}$part_caps
    lappend resistors {*}$part_resistors
    set total [expr {$total + [dict get $part cap]}]
  }
  lappend pieces [string range $top_body $cursor [expr {$start - 1}]] \
    [spef_dnet $index [format %g $total] $conn $caps $resistors]
  set cursor [expr {$end + 1}]
}
lappend pieces [string range $top_body $cursor end]
set map {}
dict for {number name} $top_names {
  lappend map "*$number $name"
}
set spefs [list $folder/parasitics/hla_top.spef]
spef_write $folder/parasitics/hla_top.spef [dict get $top_level header] [join $map \n] \
  [dict get $top_level ports] [join $pieces ""]

# The slices' own nets, the same in every slice, with the port nets cut
# out. A coupling capacitor to a port, whose node is gone, is grounded.
set pieces {}
set cursor 0
foreach {start end} [lsort -integer -stride 2 $cuts] {
  lappend pieces [string range $body $cursor [expr {$start - 1}]]
  set cursor [expr {$end + 1}]
}
lappend pieces [string range $body $cursor end]
set body [join $pieces ""]
regsub -all -line {^(\d+ \*\S+) [^*\s]\S* (\S+)$} $body {\1 \2} body
regsub -all -line {^(\d+) [^*\s]\S* (\*\S+ \S+)$} $body {\1 \2} body
set header [regsub -line {^\*DESIGN\s+.*$} [dict get $slice_level header] "*DESIGN \"[dict get $top_level design]\""]

# A port net keeps the slice's name only where the top leaves its pin open
dict for {index instance} $instances {
  set map {}
  dict for {number name} $names {
    if {[dict exists $numbers $number] && [dict exists $joined $instance [dict get $numbers $number]]} {
      set name [dict get $top_names [dict get $joined $instance [dict get $numbers $number]]]
    } else {
      set name $instance/$name
    }
    lappend map "*$number $name"
  }
  set open {}
  dict for {port net} $port_nets {
    if {![dict exists $joined $instance $port]} {
      set own  [dict get $net index]
      set pins [dict create $port $own:1000000]
      set conn [lsearch -all -inline -glob [dict get $net conn] {\*I *}]
      foreach line $conn {
        dict set pins [lindex [split $line] 1] [lindex [split $line] 1]
      }
      lappend open \n[spef_dnet $own [dict get $net cap] $conn {*}[spef_part $net $own 0 $pins]]
    }
  }
  spef_write $folder/parasitics/$instance.spef $header [join $map \n] "\n\n" $body [join $open \n]
  lappend spefs $folder/parasitics/$instance.spef
}
unset top_level slice_level top_body body pieces map names top_names
puts [format "%-36s %8.1f s" "parasitics" [expr {([clock milliseconds] - $started) / 1000.0}]]

# ==============================================================================
# Windows from the RTL
# ==============================================================================

set runs {workload quarter idle}
set rtl  [rtl_bench $folder/rtl_bench .]
foreach run $runs {
  set text [bench_run $rtl $folder/power/$run.rtl.log +test=$run]
  set from($run) [figure $text ${run}_start_ns]
  set to($run)   [figure $text ${run}_end_ns]
  if {[regexp {sweeper interval (\d+) cycles} $text all value]} {
    lappend intervals $value
  }
}
if {![info exists intervals] || [llength [lsort -unique $intervals]] != 1} {
  fail "the quarter and idle runs do not state one sweeper interval"
}
set interval [lindex $intervals 0]

# ==============================================================================
# Activity on the netlists
# ==============================================================================

# Verilator writes the SAIF duration from time 0, so it is set to the
# window. It also writes the bench's packages as instances beside hla_tb,
# which OpenSTA does not read, so only hla_tb is kept. Net names that
# OpenROAD wrote as escaped identifiers (u_bank/net12, g_bank[0].x) come
# out bare, and their dividers and brackets are escaped here.
proc window_saif {path window} {
  set kept {}
  set keep 1
  set protect {\\[ \x01 \\] \x02 \\/ \x03}
  set escape  {[ \\[ ] \\] / \\/}
  set restore {\x01 \\[ \x02 \\] \x03 \\/}
  foreach line [split [read_log $path] \n] {
    if {[regexp {^ \(INSTANCE (\S+)} $line all name]} {
      set keep [expr {$name eq "hla_tb"}]
    } elseif {$line eq ")"} {
      set keep 1
    } elseif {[regexp {^(\s*\()(\S+)( \(T0 .*)$} $line all head name rest] && [regexp {[^\\][][/]} $name]} {
      set line $head[string map $restore [string map $escape [string map $protect $name]]]$rest
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set content [join $kept \n]
  if {![regsub {\(DURATION \d+\)} $content "(DURATION $window)" content]} {
    fail "no DURATION in $path"
  }
  if {![string match "*(INSTANCE hla_tb*" $content]} {
    fail "no hla_tb in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel $content
  close $channel
}

set gates [gate_bench $folder/gate_bench $top $slice]
set saifs {}
foreach run $runs {
  set saif $folder/power/$run.saif
  set text [bench_run $gates $folder/power/$run.gates.log \
              [list +test=$run +saif=$saif +saif_from_ns=$from($run) +saif_to_ns=$to($run)] 0]
  if {![regexp {ACTIVITY} $text] || [regexp -line {^ERROR} $text]} {
    fail "$run: the netlist run did not reach the end of its window cleanly ($folder/power/$run.gates.log)"
  }
  if {[figure $text ${run}_start_ns] != $from($run)} {
    fail "$run: the netlist's window starts at [figure $text ${run}_start_ns] ns, the RTL's at $from($run) ns"
  }
  window_saif $saif [expr {round(($to($run) - $from($run)) * 1000.0)}]
  lappend saifs $run $saif
}

# ==============================================================================
# Power
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty  [glob $folder/cells/liberty/*.lib]
set lef      [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]]
foreach macro [lsort -unique [regexp -all -inline {fake[a-z0-9_]+x[0-9]+} [read_log $top][read_log $slice]]] {
  need_files $platform/lib/NLDM/$macro.lib $platform/lef/$macro.lef
  lappend liberty $platform/lib/NLDM/$macro.lib
  lappend lef $platform/lef/$macro.lef
}
# The cells' corner, for the record
set corners {}
foreach path [glob $folder/cells/liberty/*.lib] {
  set channel [open $path]
  set text [read $channel 16384]
  close $channel
  if {![regexp {_(TT|SS|FF)_} [file tail $path] all process] ||
      ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text all voltage] ||
      ![regexp -line {^\s*nom_temperature\s*:\s*(-?[0-9.]+)} $text all temperature]} {
    fail "$path gives no process corner, nom_voltage or nom_temperature"
  }
  lappend corners [list $process $voltage $temperature]
}
if {[llength [lsort -unique $corners]] != 1} {
  fail "the cells' Liberty is of more than one corner: [lsort -unique $corners]"
}
lassign [lindex $corners 0] process voltage temperature

set clocks {}
foreach clock [dict get [design hla_top] clocks] {
  lappend clocks [dict get $clock port] [expr {[dict get $clock period_ns] * 1000.0}]
}
set ::env(POWER_LEF)      $lef
set ::env(POWER_LIBERTY)  $liberty
set ::env(POWER_NETLISTS) [list $top $slice]
set ::env(POWER_CLOCKS)   $clocks
set ::env(POWER_SAIFS)    $saifs
set ::env(POWER_SPEF)     $spefs
set ::env(POWER_ANNOTATION) $folder/power/unannotated.rpt
# POWER_SCRIPT lets a planted fault run a changed copy of the power script.
set power_script [setting POWER_SCRIPT scripts/sim/power_activity.tcl]
need_files $power_script
set seconds [timed_run $folder/power/openroad.log openroad -no_init -no_splash -exit $power_script]
puts [format "%-36s %8.1f s" "openroad power" $seconds]
set report [read_log $folder/power/openroad.log]

if {![regexp {SRAMS (\d+)} $report all srams] || $srams == 0} {
  fail "no SRAM macros in the linked netlist"
}

# Share of the nets with parasitics, by level. A driver without a load has
# no net to extract and is left out.
set warnings [regexp -all -line {^\[WARNING STA-16\d\d\]} $report]
foreach level {top slices} {
  if {![regexp -line "^PARASITICS $level (\\d+) (\\d+) (\\d+) (\\d+)\$" $report all drivers unloaded unannotated partial]} {
    fail "no parasitic annotation of the $level in $folder/power/openroad.log"
  }
  set nets [expr {$drivers - $unloaded}]
  set full [expr {$nets - $unannotated - $partial}]
  set parasitics($level) [list $nets $full [expr {$nets > 0 ? 100.0 * $full / $nets : 0.0}] $unannotated $partial]
  puts [format "%-8s %d of %d nets with parasitics (%.2f%%), %d without, %d in part" \
          $level $full $nets [lindex $parasitics($level) 2] $unannotated $partial]
}
puts "$warnings warnings from the SPEF reader"
if {![regexp -line {^PARASITICS unmatched (\d+)(.*)$} $report all unmatched names]} {
  fail "no count of unmatched drivers in $folder/power/openroad.log"
}
if {$unmatched > 0} {
  fail "the annotation report names $unmatched drivers that the netlist does not have:$names"
}
foreach level {top slices} {
  if {[lindex $parasitics($level) 2] < $bar} {
    fail [format "%s: %.2f%% of the nets have parasitics, under POWER_ANNOTATED_PCT (%s%%); see %s" \
            $level [lindex $parasitics($level) 2] $bar $::env(POWER_ANNOTATION)]
  }
}
set figures [dict create]
foreach run $runs {
  if {![regexp "RUN $run\n(.*?)END $run" $report all section]} {
    fail "$run: no power report in $folder/power/openroad.log"
  }
  set pins 0
  foreach {all source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $section] {
    set pins [expr {$pins + $count}]
    set annotation($source) $count
  }
  if {![info exists annotation(saif)] || $pins == 0} {
    fail "$run: no activity annotation in the power report"
  }
  set annotated($run) [list $annotation(saif) $pins [expr {100.0 * $annotation(saif) / $pins}]]
  array unset annotation

  # OpenSTA sums its Total row in single precision with the SRAMs' 60 to
  # 90 mW in it, and on T20's quarter run that row read 0.021 mW under
  # the sum of the rows above it. The cells' power is therefore the sum of
  # their own rows, and the macro row holds the SRAMs and nothing else.
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $section all group_power($group)]} {
      fail "$run: no $group row in the power report"
    }
  }
  set cells($run)  [expr {1e3 * ($group_power(Sequential) + $group_power(Combinational) + $group_power(Clock))}]
  set macros($run) [expr {1e3 * $group_power(Macro)}]
  set total $group_power(Total)
  puts [format "%-8s %d of %d pins from SAIF (%.1f%%); total %.3f mW, %d SRAMs %.3f mW, standard cells %.3f mW" \
          $run {*}$annotated($run) [expr {$total * 1e3}] $srams $macros($run) $cells($run)]

  # Activity from a netlist whose nets oscillate reads absurd power, whose
  # ratios can pass: on T17's final netlist, where two port nets were
  # driven twice through a loop, the workload run read 3.0e32 mW and idle
  # came out at 0.0% of it. No run of this engine comes near 10 W.
  if {!($cells($run) > 0.0 && $total < 10.0)} {
    fail "$run: standard-cell power $cells($run) mW, total [expr {$total * 1e3}] mW: not a reading of this engine (at most 10 W)"
  }

  # The contributors at each level must add up to the same standard-cell power
  set sum 0.0
  foreach {line level contributor power} [regexp -all -inline -line "^BREAKDOWN $run\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) mW.*\$" $section] {
    puts $line
    dict set figures $run $level $contributor $power
    set sum [expr {$sum + $power}]
  }
  if {![dict exists $figures $run] || abs($sum - $cells($run)) > 0.001 * $cells($run)} {
    fail [format "%s: the breakdown adds up to %.4f mW, not the standard cells' %.4f mW" $run $sum $cells($run)]
  }
  set kinds($run) [regexp -all -inline -line "^KIND $run .*\$" $section]
  if {![llength $kinds($run)]} {
    fail "$run: no power by kind of cell in the power report"
  }
}

# ==============================================================================
# Ratios and budgets
# ==============================================================================

set missed {}
puts "sweeper interval $interval cycles"
foreach run {idle quarter} {
  set ratio($run) [expr {100.0 * $cells($run) / $cells(workload)}]
  set verdict [expr {$ratio($run) <= $limit($run) ? "pass" : "FAIL"}]
  puts [format "%-8s %.1f%% of full load, limit %s%%, %s" $run $ratio($run) $limit($run) $verdict]
  if {$ratio($run) > $limit($run)} {
    lappend missed [format "%s standard-cell power %.1f%% of full load, over its limit of %s%%" $run $ratio($run) $limit($run)]
  }
}

# POWER_BUDGET_IDLE and POWER_BUDGET_QUARTER hold a level, a contributor
# and its budget in mW in turn. Every contributor of the idle run has one.
set budgets [dict create]
foreach run {idle quarter} {
  set name POWER_BUDGET_[string toupper $run]
  set text [setting $name]
  if {[llength $text] % 3 != 0 || ($run eq "idle" && ![llength $text])} {
    fail "$name must hold a level, a contributor and mW in turn"
  }
  foreach {level contributor budget} $text {
    if {![string is double -strict $budget]} {
      fail "$name: the budget of $level $contributor is not a number ($budget)"
    }
    if {![dict exists $figures $run $level $contributor]} {
      fail "$run: $name budgets $level $contributor, which the breakdown does not have"
    }
    dict set budgets $run $level $contributor $budget
  }
}
dict for {level parts} [dict get $figures idle] {
  foreach contributor [dict keys $parts] {
    if {![dict exists $budgets idle $level $contributor]} {
      fail "idle: $level $contributor has no budget in POWER_BUDGET_IDLE"
    }
  }
}
puts [format "%-8s %-7s %-14s %10s %10s" run level contributor mW budget]
dict for {run levels} $budgets {
  dict for {level parts} $levels {
    dict for {contributor budget} $parts {
      set power [dict get $figures $run $level $contributor]
      set verdict [expr {$power <= $budget ? "pass" : "FAIL"}]
      puts [format "%-8s %-7s %-14s %10.4f %10.4f %s" $run $level $contributor $power $budget $verdict]
      if {$power > $budget} {
        lappend missed [format "%s %s %s %.4f mW, over its budget of %s mW" $run $level $contributor $power $budget]
      }
    }
  }
}

# ==============================================================================
# Record
# ==============================================================================

set rows [list [list section run level item value unit]]
lappend rows [list setting {} {} generator scripts/sim/power_ratios.tcl {}]
lappend rows [list setting {} {} top_netlist [setting NETLIST] {}]
lappend rows [list setting {} {} slice_netlist [setting SLICE_NETLIST] {}]
lappend rows [list setting {} {} corner $process {}]
lappend rows [list setting {} {} voltage $voltage V]
lappend rows [list setting {} {} temperature $temperature C]
lappend rows [list setting {} {} top_spef $top_spef {}]
lappend rows [list setting {} {} slice_spef $slice_spef {}]
lappend rows [list setting {} {} annotated_bar $bar %]
lappend rows [list setting {} {} sweeper_interval $interval cycles]
foreach level {top slices} {
  lassign $parasitics($level) nets full share
  lappend rows [list parasitics {} $level nets_annotated $full nets] [list parasitics {} $level nets $nets nets] \
    [list parasitics {} $level share_annotated [format %.2f $share] %]
}
lappend rows [list parasitics {} {} reader_warnings $warnings {}]
foreach run $runs {
  lappend rows [list window $run {} from $from($run) ns] [list window $run {} to $to($run) ns]
  lassign $annotated($run) count pins share
  lappend rows [list activity $run {} pins_from_saif $count pins] [list activity $run {} pins $pins pins] \
    [list activity $run {} share_from_saif [format %.2f $share] %]
  lappend rows [list power $run {} standard_cells [format %.4f $cells($run)] mW] \
    [list power $run {} macros [format %.4f $macros($run)] mW]
}
foreach run {idle quarter} {
  lappend rows [list ratio $run {} of_full_load [format %.2f $ratio($run)] %] [list ratio $run {} limit $limit($run) %]
}
dict for {run levels} $figures {
  dict for {level parts} $levels {
    dict for {contributor power} $parts {
      lappend rows [list breakdown $run $level $contributor $power mW]
    }
  }
}
foreach run $runs {
  foreach line $kinds($run) {
    lassign [lrange $line 2 end] level contributor kind power unit count
    lappend rows [list kind $run $level $contributor/$kind $power mW] [list cells $run $level $contributor/$kind $count cells]
  }
}
dict for {run levels} $budgets {
  dict for {level parts} $levels {
    dict for {contributor budget} $parts {
      lappend rows [list budget $run $level $contributor $budget mW]
    }
  }
}
set channel [open $folder/power/summary.csv w]
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "summary in $folder/power/summary.csv"

if {[llength $missed]} {
  foreach line $missed {
    puts "MISSED: $line"
  }
  fail "[llength $missed] power limits and budgets missed"
}
puts "PASS: idle and quarter-load power within their limits and budgets"
