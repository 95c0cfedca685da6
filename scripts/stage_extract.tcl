# ==============================================================================
# stage_extract.tcl : sign-off's extraction of a routed stage
# ==============================================================================

source $::env(FLOW)/load.tcl
read_views
read_def $::env(STAGE_DEF)

set spef_prefix $::env(OUT)/extracted
source $::env(FLOW)/signoff_rc.tcl
