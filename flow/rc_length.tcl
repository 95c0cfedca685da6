# ==============================================================================
# rc_length.tcl : routed wires, pins, guides and gcells of each net
# ==============================================================================

source $::env(FLOW)/load.tcl
read_db $results/final.odb

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set grid     [$block getGCellGrid]
set out_dir  $::env(LENGTH_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Layers and gcells
# ------------------------------------------------------------------------------
# The grid keeps the global router's last congestion map. Capacity is every
# track of the gcell edge, and usage counts the tracks that the layer
# adjustments and blockages take as well as the routes.
set die  [$block getDieArea]
set file [open $out_dir/layers.txt w]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach name $kit_signal_layers {
  set layer [$tech findLayer $name]
  set adjustment [expr {[dict exists $layer_adjustments $name] ? [dict get $layer_adjustments $name] : 0.0}]
  puts $file [format "%-8s %-10s %5d %5d %.2f" $name [$layer getDirection] [$layer getPitch] \
                [$layer getWidth] $adjustment]
}
close $file

set columns [$grid getGridX]
set rows    [$grid getGridY]
set file [open $out_dir/gcells.txt w]
puts $file "x $columns"
puts $file "y $rows"
foreach name $kit_signal_layers {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set capacity {}
    set usage    {}
    for {set j 0} {$j < [llength $rows]} {incr j} {
      lappend capacity [expr {int([$grid getCapacity $layer $i $j])}]
      lappend usage    [expr {int([$grid getUsage $layer $i $j])}]
    }
    puts $file "capacity $name $i $capacity"
    puts $file "usage $name $i $usage"
  }
}
close $file

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
# Each net gets its pins (p), route guides (g), wire segments (w) from point
# to point on one layer, and vias (v) with their lower layer. Patches of the
# router are left out.
set decoder     [odb::dbWireDecoder]
set path_codes  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes   [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set end_code    $odb::dbWireDecoder_END_DECODE

set file [open $out_dir/wires.txt w]
fconfigure $file -buffersize 1048576
set nets     0
set segments 0
set vias     0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "net [$net getName] [$net getSigType]"
  incr nets

  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    puts $file "p $x $y"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $file "p [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file "g [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set layer ""
  set last  ""
  while {[set code [$decoder next]] != $end_code} {
    if {$code in $path_codes} {
      set layer [[$decoder getLayer] getName]
      set last  ""
    } elseif {$code in $point_codes} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        puts $file "w $layer $last $point"
        incr segments
      }
      set last $point
    } elseif {$code in $via_codes} {
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      puts $file "v [[$via getBottomLayer] getName] $last"
      set layer [[$decoder getLayer] getName]
      incr vias
    }
  }
}
close $file
puts "rc_length: $nets nets, $segments segments, $vias vias in $out_dir"
