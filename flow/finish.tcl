# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF and extracted timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input eco
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flow_paths.tcl]

# ============================================================================
# Final views
# ============================================================================

# A net that shares an instance's name cannot be declared in a Verilog
# netlist, and the clock stage names some buffers and their nets alike. Such
# nets are renamed.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
    }
}

# Gate cloning names its cells and nets like clone_1_loop/phase2_gate/gate,
# whose first part is no module, so a SPEF reader looks for a hierarchy that
# does not exist. Their separators are escaped, as the clock tree's are.
set modules [lmap child [[$block getTopModule] getChildren] {$child getName}]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^([^/\\]+)/} $name -> first] && $first ni $modules} {
        $object rename [string map {/ \\/} $name]
    }
}

# Extraction drops the router's patches, so the views are written first.
global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_worst_slack -max -digits 3
report_tns -max -digits 3
foreach corner $::env(CORNERS) {
    puts [format "Hold worst slack at %s: %.3f ns" $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
