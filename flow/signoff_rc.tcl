# ==============================================================================
# signoff_rc.tcl : extraction as sign-off makes it, one file a corner
# ==============================================================================

# Sign-off extracts the nominal corner of the kit's rules with the technology
# LEF's cut resistances and scales the capacitance of each corner. The same
# is done here into ${spef_prefix}_CORNER.spef. The scales come from the wire
# table's file, which is read with no timer corner, since its wire values are
# of no use here.
proc sta::corners {} {
  return {}
}
source $::env(LAYER_RC)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "extraction: cut [$layer getName] [$layer getResistance] ohm"
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${spef_prefix}_nominal.spef

set file [open ${spef_prefix}_nominal.spef]
set text [read $file]
close $file
foreach kit_corner $kit_corners {
  set scale [format %g [rc_scale $kit_corner]]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "extraction: the extraction of $design has no unit line of 1 PF"
  }
  set file [open ${spef_prefix}_$kit_corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete ${spef_prefix}_nominal.spef
