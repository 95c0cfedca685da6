# ==============================================================================
# handoff_sdc_check.tcl : plain constraints read against the final netlist
# ==============================================================================

source $::env(KIT_VIEW)
set corner $::env(CORNER)
set design $::env(DESIGN)
set sdc    $::env(HANDOFF_SDC)

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_sram_lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_liberty $kit_liberty($corner)
read_liberty $kit_sram_liberty($corner)
foreach liberty $::env(BLOCK_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design

set file [open $sdc]
set text [read $file]
close $file

# ------------------------------------------------------------------------------
# Plain text
# ------------------------------------------------------------------------------
# Outside braced names, no line may source a file, set or read a variable,
# compute a value or call the mean-arrival helper. A driver names no
# library, so that the file serves every corner.
set faults {}
set number 0
foreach line [split $text \n] {
  incr number
  regsub -all {\{[^\}]*\}} $line {{}} bare
  if {[regexp {^\s*(#|$)} $bare]} {
    continue
  }
  if {[regexp {^\s*(source|set|proc|if|foreach)\s} $bare] ||
      [regexp {\$|\[expr|at_mean_arrival|mean_clock_arrival|clock_arrival::|-library} $bare]} {
    lappend faults "line $number is not plain: [string trim $line]"
  }
}

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
# Without the helper, a call to it or to any other unknown command stops
# the reading here. The names are looked up after it, once the clocks are
# defined.
if {[catch {read_sdc $sdc} message]} {
  lappend faults "read_sdc stopped: $message"
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  lappend faults "the file defines no clock"
}

# ------------------------------------------------------------------------------
# Objects
# ------------------------------------------------------------------------------
# Every name that the file looks up must match an object of the netlist.
set kinds   {ports pins cells nets clocks lib_cells}
set matched [dict create]
set named   [dict create]
foreach pattern {{\[get_(\w+)\s+(?:-\w+\s+)*\{([^\}]*)\}\]} {\[get_(\w+)\s+(?:-\w+\s+)*([^\s\{\[\]]+)\]}} {
  foreach {match kind name} [regexp -all -inline $pattern $text] {
    dict set named [list $kind $name] 1
  }
}
foreach {match name} [regexp -all -inline {\-lib_cell\s+\{?([^\s\}]+)} $text] {
  dict set named [list lib_cells $name] 1
}
foreach key [dict keys $named] {
  lassign $key kind name
  if {$kind ni $kinds} {
    lappend faults "get_$kind is not a lookup this check knows: $name"
    continue
  }
  dict incr matched $kind 0
  if {[llength [get_$kind -quiet $name]] == 0} {
    lappend faults "get_$kind $name matches nothing"
  } else {
    dict incr matched $kind
  }
}

set lines [list "sdc      $sdc" "netlist  $::env(NETLIST) at $corner"]
foreach kind $kinds {
  set names [llength [lsearch -all -index 0 [dict keys $named] $kind]]
  if {$names} {
    lappend lines [format "%-9s %d of %d names matched" $kind [dict get $matched $kind] $names]
  }
}
lappend lines [format "%-9s %d clocks" defined $clocks]
foreach fault $faults {
  lappend lines "fault    $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
lappend lines "$verdict $design $::env(MODE): [expr {[llength $faults] ? "[llength $faults] faults" : "every name matched, nothing left to resolve"}]"

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
  exit 1
}
