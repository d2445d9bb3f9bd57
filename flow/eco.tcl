# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flow_paths.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Net names
# ============================================================================

# The clock stage gives each SRAM clock buffer and its output net one name,
# which a Verilog netlist cannot declare twice. The nets are renamed.
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^sram_clock_(\d+_\d+)$} $name -> suffix] && [$block findInst $name] ne "NULL"} {
        $net rename "sram_clock_net_$suffix"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off run's extracted parasitics are read for each corner when they
# exist, and OpenROAD's own extraction stands in otherwise.
set spef_files {}
foreach corner $::env(CORNERS) {
    set found [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $found] == 1} {
        dict set spef_files $corner [lindex $found 0]
    }
}
if {[dict size $spef_files] == [llength $::env(CORNERS)]} {
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
        puts "Parasitics of $corner from $file"
    }
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    puts "Parasitics from extract_parasitics"
}

puts "Timing before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
foreach corner $::env(CORNERS) {
    puts [format "Hold worst slack at %s: %.3f ns" $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}

# ============================================================================
# Repair
# ============================================================================

# Only new and resized cells may move. Each net whose pins change loses its
# wires and is routed again.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The test_mode tree reaches some clock gates' test enable through a buf_2
# whose slew repair_design never mends. Every buffer that drives a slew miss
# is made a buf_8.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
            puts "Slew at $pin_name: [$inst getName] becomes sg13g2_buf_8"
            $inst swapMaster $strong_buffer
        }
    }
}

# Routes around the SRAM channels left weak cells on long wires (an
# a221oi_1 at 0.28 pF and a slew of 5.4 ns on global routes), which
# repair_design mends. test_mode's case analysis is lifted around it.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] repair.tcl]
repair_setup
repair_timing -hold -hold_margin 0.05 -max_utilization $::env(PLACE_MAX_UTILIZATION)

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
puts "Cells added or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
global_connect

# ============================================================================
# Route
# ============================================================================

set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set_thread_count 8
detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $::env(BUILD_DIR)/eco_antennas_1.rpt]} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
puts "Antenna violations left: [check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt]"
report_design_area
write_db $::env(BUILD_DIR)/eco.odb
