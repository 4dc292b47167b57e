# ------------------------------------------------------------------------------
# check_scan_faults.tcl: planted faults that the scan check must catch
# ------------------------------------------------------------------------------

# Run by the flow's 'make run' on a stitched database. Each fault is planted
# in a copy, and scripts/check_scan.tcl must fail on that copy with the
# expected message. The database itself is left as it was.

read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set folder  [file join [file dirname $::env(CHECK_DB)] faults]
set results {}
file mkdir $folder

proc check_copy {fault expected {settings {}}} {
  global folder results
  set copy [file join $folder scan_$fault.odb]
  write_db $copy
  set saved [list CHECK_DB $::env(CHECK_DB)]
  foreach {name value} $settings {
    lappend saved $name $::env($name)
  }
  set ::env(CHECK_DB) $copy
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_scan.tcl 2>@1} output]
  foreach {name value} $saved {
    set ::env($name) $value
  }
  file delete $copy
  set caught [expr {$failed && [string first $expected $output] >= 0}]
  lappend results $fault $caught
  puts [format "%-18s %s" $fault [expr {$caught ? "caught" : "MISSED"}]]
  if {!$caught} {
    puts $output
  }
}

# first scan flop on chain 0, behind any port buffer, and one further down
set net   [[$block findBTerm "scan_in\[0\]"] getNet]
set first {}
while {$first eq {}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    set first $inst
  }
}
set middle {}
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
    set middle $inst
  }
}

# ==============================================================================
# Faults
# ==============================================================================

# a chain broken in the middle
set input [$middle findITerm SI]
set net   [$input getNet]
$input disconnect
$input connect [[$middle findITerm QN] getNet]
check_copy broken_chain "feeds 0 scan inputs"
$input disconnect
$input connect $net

# an inferred clock gate on scan_en left in capture while shifting
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set gate {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match *root* [$inst getName]] &&
      [clock_port $inst] in $::env(CHECK_SCAN_CLOCKS)} {
    set gate $inst
    break
  }
}
set enable [$gate findITerm SE]
set net    [$enable getNet]
$enable disconnect
check_copy gate_enable "SE of [$gate getName] comes from"
$enable connect $net

# scan_en taken from a register's output
set enable [$middle findITerm SE]
set net    [$enable getNet]
$enable disconnect
$enable connect [[$first findITerm QN] getNet]
check_copy registered_enable "SE of [$middle getName] comes from [$first getName]"
$enable disconnect
$enable connect $net

# a synchronizer stage at the head of a chain
set pattern [string map {\\ {} [ ? ] ?} [$first getName]]
check_copy synchronizer "is a synchronizer stage" [list CHECK_SCAN_SYNC $pattern]

# a lockup latch bypassed, where a chain changes clock
set latch {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq {}} {
  puts [format "%-18s %s" lockup "not planted, no lockup latch in [$block getName]"]
} else {
  set data   [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  set moved  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  [$latch findITerm D] disconnect
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $data
  }
  check_copy lockup "with no lockup latch"
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$latch findITerm D] connect $data
}

# ==============================================================================
# Verdict
# ==============================================================================

set missed 0
foreach {fault caught} $results {
  incr missed [expr {!$caught}]
}
puts "[expr {[llength $results] / 2 - $missed}] passed, $missed failed"
if {$missed} {
  exit 1
}
