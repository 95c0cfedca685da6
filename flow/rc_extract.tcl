# ==============================================================================
# rc_extract.tcl : reference extraction of the routed design
# ==============================================================================

source $::env(FLOW)/load.tcl
read_views
read_def $results/final.def

# The cut resistances are the technology LEF's, as the sign-off extraction
# takes them. Only the nominal corner of the rules is extracted: the slow and
# fast corners scale its capacitance.
set rc_dir $results/rc
file mkdir $rc_dir
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $rc_dir/extracted.spef
