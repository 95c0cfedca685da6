# ==============================================================================
# clock_report.tcl : insertion delay and skew of each clock's registers
# ==============================================================================

source $::env(FLOW)/load.tcl
set ::clock_tree_built 1
open_stage final
read_extracted $results/rc/extracted.spef
hold_scan_controls

# Arrival of the rising edge at every register's clock pin, slow corner,
# extracted wires, in functional operation. Memories' and partitions' clock
# pins are left out.
set file [open $results/rc/clock_summary.txt w]
puts $file [format "%-10s %6s %8s %8s %8s %8s %8s" clock pins mean min max skew "1-99%"]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $sram_master || ([info exists partition_master] && $master eq $partition_master)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {$arrivals eq ""} {
    error "clock_report: no register on $clock"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set low  [lindex $arrivals [expr {int(0.01 * $count)}]]
  set high [lindex $arrivals [expr {int(0.99 * $count)}]]
  puts $file [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $count $mean \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {$high - $low}]]
}
close $file
puts [read [open $results/rc/clock_summary.txt]]
