# ==============================================================================
# rc_sample.tcl : global-route estimates of each layer alone
# ==============================================================================

source $::env(FLOW)/load.tcl
open_stage global_route

set rc_dir $results/rc
file mkdir $rc_dir

# Each layer in turn gets 1 fF and 1 ohm a micron and every other layer and
# via nothing, so the estimate of each net is its length on that layer as the
# estimator counts it. A last pass prices only the vias, at 1 ohm a cut.
set layers $kit_signal_layers
set vias   {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 && [$layer getName] ne "Cont"} {
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getName] in $layers} {
      lappend vias [$layer getName]
    }
  }
}

proc price_layers {unit_layer unit_via} {
  foreach layer $::layers {
    set value [expr {$layer eq $unit_layer ? 1e-3 : 0.0}]
    set_layer_rc -layer $layer -capacitance $value -resistance $value
  }
  foreach via $::vias {
    set_layer_rc -via $via -resistance [expr {$unit_via ? 1e-3 : 0.0}]
  }
}

foreach layer $layers {
  price_layers $layer 0
  estimate_parasitics -global_routing -spef_file $rc_dir/grt_$layer.spef
}
price_layers "" 1
estimate_parasitics -global_routing -spef_file $rc_dir/grt_vias.spef
puts "rc_sample: layers $layers, vias $vias"

# Global routes and the tracks of every gcell, for the coupling fit
source $::env(FLOW)/rc_coupling.tcl
write_global_route_segments $rc_dir/segments.txt
write_gcell_tracks $rc_dir/tracks.txt
