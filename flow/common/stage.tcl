# ------------------------------------------------------------------------------
# stage.tcl: run a flow stage when its inputs' content changes
# ------------------------------------------------------------------------------

package require sha256

set options [dict create -stamps {} -name {} -after {} -inputs {} -sections {} -outputs {}]
set split [lsearch -exact $argv --]
if {$split < 0} {
  puts stderr "stage.tcl: no command after --"
  exit 2
}
dict for {option value} [lrange $argv 0 [expr {$split - 1}]] {
  if {![dict exists $options $option]} {
    puts stderr "stage.tcl: unknown option $option"
    exit 2
  }
  dict set options $option $value
}
set command [lrange $argv [expr {$split + 1}] end]
set stamps  [dict get $options -stamps]
set name    [dict get $options -name]

# ==============================================================================
# Key
# ==============================================================================

# The key covers the earlier stage's key, so a change reruns every later
# stage, and file contents, so a touched but unchanged file reruns nothing.

set token [sha2::SHA256Init]
sha2::SHA256Update $token "command\n$command\n"

# Variables set on make's command line reach the flow through MAKEFLAGS.
if {[info exists ::env(MAKEFLAGS)]} {
  foreach word $::env(MAKEFLAGS) {
    if {[string first = $word] > 0 && ![string match -* $word]} {
      sha2::SHA256Update $token "variable $word\n"
    }
  }
}

foreach tool {{yosys -V} {openroad -version}} {
  catch {exec {*}$tool 2>@1} version
  sha2::SHA256Update $token "tool\n$version\n"
}

set after [dict get $options -after]
if {$after ne ""} {
  set upstream [file join $stamps $after.key]
  if {![file exists $upstream]} {
    puts stderr "stage.tcl: $name needs stage $after, which has not run"
    exit 1
  }
  set channel [open $upstream r]
  sha2::SHA256Update $token "after\n[string trim [read $channel]]\n"
  close $channel
}

foreach input [lsort [dict get $options -inputs]] {
  if {![file isfile $input]} {
    puts stderr "stage.tcl: input $input of $name is missing"
    exit 1
  }
  set channel [open $input rb]
  sha2::SHA256Update $token "file $input\n"
  sha2::SHA256Update $token [read $channel]
  close $channel
}

# Settings files are arranged by stage under ruled titles. A stage reads the
# text ahead of the first title and the sections named for it, less comments
# and blank lines.
proc sections {path titles} {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  set rule  {^# =+$}
  set kept  {}
  set found {}
  set keep  1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp $rule $line] && [regexp $rule [lindex $lines [expr {$i + 2}]]]} {
      set title [string trim [string range [lindex $lines [expr {$i + 1}]] 1 end]]
      set keep  [expr {$title in $titles}]
      if {$keep} {
        lappend found $title
      }
      incr i 2
      continue
    }
    if {$keep && [string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend kept $line
    }
  }
  foreach title $titles {
    if {$title ni $found} {
      error "stage.tcl: $path has no section $title"
    }
  }
  return [join $kept \n]
}

foreach {path titles} [dict get $options -sections] {
  if {![file isfile $path]} {
    puts stderr "stage.tcl: settings $path of $name are missing"
    exit 1
  }
  sha2::SHA256Update $token "sections $path $titles\n"
  sha2::SHA256Update $token [sections $path $titles]
}
set key [sha2::SHA256Final $token]
binary scan $key H* key

# ==============================================================================
# Run or skip
# ==============================================================================

set stamp [file join $stamps $name.key]
set current 0
if {[file exists $stamp]} {
  set channel [open $stamp r]
  set current [expr {[string trim [read $channel]] eq $key}]
  close $channel
}
foreach output [dict get $options -outputs] {
  if {![file exists $output]} {
    set current 0
  }
}
if {$current} {
  puts "stage $name: inputs unchanged, kept"
  exit 0
}

file mkdir $stamps
file delete $stamp
puts "stage $name: running"
set start [clock seconds]
if {[catch {exec {*}$command >@stdout 2>@stderr} message]} {
  puts stderr "stage $name failed: $message"
  exit 1
}
set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "stage %s: done in %.1f min" $name $minutes]

set channel [open $stamp w]
puts $channel $key
close $channel
