# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source $::env(FLOW)/load.tcl
read_views
read_def $results/$::env(STAGE).def

set block    [ord::get_db_block]
set die      [$block getDieArea]
set failures 0

# The core as the floorplan drew it, since rows under macros are cut
set units    [$block getDbUnitsPerMicron]
lassign $core_margin west south east north
set core_x0  [expr {[$die xMin] + round($west * $site_width * $units)}]
set core_y0  [expr {[$die yMin] + round($south * $row_height * $units)}]
set core_x1  [expr {[$die xMax] - round($east * $site_width * $units)}]
set core_y1  [expr {[$die yMax] - round($north * $row_height * $units)}]

proc check {name condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $::design  $name"
  } else {
    puts "FAIL  $::design  $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [format %.2f [microns $dbu]]
}

proc overlap {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Partition utilization 62% of the core, channels between partitions of at
# most 30 um, edge margins of 30 to 40 um at the top, and signal routing up to
# Metal5. Pin sides follow the outline: the DFE on the west, reports on the
# east, and the rest on the south at the top or the east in a partition.
set target_utilization  62.0
set placed_utilization  {60.0 70.0}
set max_channel         30.0
set edge_margin         {30.0 40.0}
set top_signal_layer    Metal5
set orientations        {R0 MX}
if {$design eq "cse_channel"} {
  set pin_sides {dfe_* west  * east}
  set outline   {2355.84 567.00}
} else {
  set pin_sides {dfe* west  rpt_* east  * south}
  set outline   {2936.64 2351.16}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline frozen with the RTL, width then height
set die_size [list [um [$die dx]] [um [$die dy]]]
set frozen   [lmap value $outline {format %.2f $value}]
check "frozen outline $outline um" {$die_size eq $frozen} "die $die_size um"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {$design eq "cse_channel"} {
  set figures [open $results/floorplan.txt]
  regexp {utilization_pct\s+([\d.]+)} [read $figures] -> sized
  close $figures
  check "utilization setting" {$utilization * 100 == $target_utilization} "[expr {$utilization * 100}]%"
  check "utilization at floorplan" {abs($sized - $target_utilization) <= 0.5} "$sized%"
  check "utilization placed" {$placed >= [lindex $placed_utilization 0] && $placed <= [lindex $placed_utilization 1]} \
    [format %.1f%% $placed]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
foreach inst $macros {
  set box [$inst getBBox]
  check "[$inst getName] orientation" {[$inst getOrient] in $orientations} [$inst getOrient]
  check "[$inst getName] fixed" {[$inst isFixed]} [$inst getPlacementStatus]
  check "[$inst getName] inside core" \
    {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1} \
    "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      check "[$inst getName] apart" 0 "overlaps [$other getName]"
    }
  }
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders {}
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
  check "[$macro getName] keep-out of $macro_halo um" {$intruders eq ""} "[llength $intruders] cells, such as [lindex $intruders 0]"
}

# ------------------------------------------------------------------------------
# Partitions and margins at the top
# ------------------------------------------------------------------------------
if {[info exists routing_channels]} {
  foreach lower [lrange $routing_channels 0 end-1] upper [lrange $routing_channels 1 end] {
    set below [[$block findInst $lower] getBBox]
    set above [[$block findInst $upper] getBBox]
    set channel [microns [expr {[$above yMin] - [$below yMax]}]]
    check "channel $lower to $upper" {$channel > 0 && $channel <= $max_channel} "$channel um"
    set crowd 0
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell yMax] > [$below yMax] && [$cell yMin] < [$above yMin] && [$cell xMin] < [$below xMax]} {
        incr crowd
      }
    }
    check "channel $lower to $upper routing only" {$crowd == 0} "$crowd cells"
  }
  set stack [lmap name $routing_channels {[$block findInst $name] getBBox}]
  set margins [list \
    west  [microns [expr {[[lindex $stack 0] xMin] - [$die xMin]}]] \
    south [microns [expr {[[lindex $stack 0] yMin] - [$die yMin]}]] \
    north [microns [expr {[$die yMax] - [[lindex $stack end] yMax]}]] \
    east  [microns [expr {[$die xMax] - $core_x1}]]]
  foreach {edge margin} $margins {
    check "$edge edge margin" {$margin >= [lindex $edge_margin 0] && $margin <= [lindex $edge_margin 1]} "$margin um"
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc edge_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $port]} {
      break
    }
  }
  set edge [edge_of [$bterm getBBox]]
  if {$edge ne $side} {
    lappend misplaced "$port on $edge"
  }
}
check "pin sides" {$misplaced eq ""} "[llength $misplaced] ports, such as [lindex $misplaced 0]"

# ------------------------------------------------------------------------------
# Supplies and routing layers
# ------------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
check "supply pins connected" {$open_supplies eq ""} "[llength $open_supplies], such as [lindex $open_supplies 0]"

check "signal layer setting" {$max_signal_layer eq $top_signal_layer} $max_signal_layer
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
check "signal wires up to $top_signal_layer" {$high eq ""} "[llength $high] nets, such as [lindex $high 0]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc clock_root {net} {
  while {true} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
}

# Scan data inputs and the sink that a net reaches, through the buffers,
# delay cells and inverter pairs that repair puts on the chain, with the
# polarity there
proc chain_loads {net sink {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq $::scan_data_pin} {
      lappend found [list flop $inst $inverted]
    } elseif {$sink eq [list pin [$inst getName] $pin]} {
      lappend found [list sink $inst $inverted]
    } elseif {[string match $::buffer_masters $master] || [string match $::inverter_masters $master]
              || $master in $::kit_delay_cells} {
      set polarity [expr {$inverted ^ [string match $::inverter_masters $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $sink $polarity]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {$sink eq [list port [$bterm getName]]} {
      lappend found [list sink $bterm $inverted]
    }
  }
  return $found
}

set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}
set settings_clocks {}
foreach {clock indices} $scan_clocks {
  foreach index $indices {
    lappend settings_clocks $index $clock
  }
}
check "scan chain setting" {[lsort -stride 2 -integer $settings_clocks] eq $chain_clocks} $settings_clocks

set stitched 0
foreach {index clock} $chain_clocks {
  lassign $scan_sink kind name pin
  set sink [expr {$kind eq "port" ? [list port "$name\[$index\]"] : [list pin $name "$pin\[$index\]"]}]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set ends  ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net $sink]
    if {[llength $loads] != 1} {
      set ends "[llength $loads] scan loads on net [$net getName] after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$inverted} {
      set ends "inverted on net [$net getName] after [llength $flops] flops"
      break
    }
    if {$kind eq "sink"} {
      break
    }
    if {[info exists visited($object)]} {
      set ends "a loop at [$object getName]"
      break
    }
    set visited($object) $index
    lappend flops $object
    set net [[$object findITerm $scan_output_pin] getNet]
  }
  check "scan chain $index reaches its sink" {$ends eq "" && $net ne "NULL"} $ends
  set strangers {}
  foreach flop $flops {
    if {[clock_root [[$flop findITerm $scan_clock_pin] getNet]] ne $clock} {
      lappend strangers [$flop getName]
    }
  }
  check "scan chain $index on $clock only" {$flops ne "" && $strangers eq ""} \
    "[llength $flops] flops, [llength $strangers] on other clocks, such as [lindex $strangers 0]"
  incr stitched [llength $flops]
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm $scan_data_pin] ne "NULL"} {
    incr scan_flops
  }
}
check "every scan flop on a chain" {$stitched == $scan_flops} "$stitched of $scan_flops"

# Chains pass through the partitions in order at the top.
if {[info exists routing_channels]} {
  foreach {index clock} $chain_clocks {
    set breaks {}
    foreach from $routing_channels to [concat [lrange $routing_channels 1 end] [list ""]] {
      set sink [expr {$to eq "" ? [list port "scan_out\[$index\]"] : [list pin $to "scan_in\[$index\]"]}]
      set net  [[[$block findInst $from] findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL" || [llength [chain_loads $net $sink]] != 1} {
        lappend breaks $from
      }
    }
    check "scan chain $index through the partitions" {$breaks eq ""} "breaks after $breaks"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $design fails $failures checks"
  exit 1
}
puts "check_floorplan: $design passes"
