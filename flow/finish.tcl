# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF and netlist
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

global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# OpenROAD's own extraction is not run here: on the first routed database it
# read a setup slack of +0.93 ns where sign-off's extraction read -5.8 ns.
# Timing of the final views is sign-off's.
report_design_area
