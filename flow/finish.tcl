# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
# The final views are written from the last repair round's database.
set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flow_paths.tcl]

# ============================================================================
# Final views
# ============================================================================

source [file join [file dirname [info script]] names.tcl]

global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# OpenROAD's own extraction is not run here: on the first routed database it
# read a setup slack of +0.93 ns where sign-off's extraction read -5.8 ns.
# Timing of the final views is sign-off's.
report_design_area
