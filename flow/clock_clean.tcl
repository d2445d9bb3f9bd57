# ----------------------------------------------------------------------------
# clock_clean.tcl
# Clock buffers that drive no clock pin, removed from the repaired database
# ----------------------------------------------------------------------------

# A leaf that a repair round moves up can leave the buffer that drove it
# with no load but antenna diodes. In the closing run at cd01777 the trunk
# copy eco_trunk_12 of the first round lost its leaf in the second round
# and kept only ANTENNA_449, and the project's tree check failed on the
# final database. Such buffers and their diodes are removed here, from the
# leaves upward; their input nets lose their wires and are routed again.
# A database without such a buffer is written unchanged.

set ::clock_tree_built 1
set stage_input [expr {[info exists ::env(CLEAN_INPUT)] ? $::env(CLEAN_INPUT) : "eco"}]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flow_paths.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# Buffers on clock nets whose output reaches no pin but antenna diodes,
# each with its diodes
proc dead_clock_buffers {} {
    set dead {}
    foreach inst [$::block getInsts] {
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
        set net [[$inst findITerm X] getNet]
        set loads 0
        set diodes {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                    lappend diodes [$iterm getInst]
                } else {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads == 0} {
            lappend dead [list $inst $diodes]
        }
    }
    return $dead
}

set dead [dead_clock_buffers]
if {![llength $dead]} {
    puts "Clock cells without a clock pin: 0, database unchanged"
    write_db $::env(BUILD_DIR)/clean.odb
    exit
}

# Fillers are taken out and every cell held in place, as in the repair
# rounds, so that antenna repair may place diodes and move nothing else.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
set removed 0
for {set pass 0} {$pass < 16 && [llength $dead]} {incr pass} {
    foreach entry $dead {
        lassign $entry inst diodes
        set input_net [[$inst findITerm A] getNet]
        set net [[$inst findITerm X] getNet]
        puts "Clock cell [$inst getName] drives no clock pin: removed with [llength $diodes] antenna diodes"
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        if {[$input_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$input_net getWire]
        }
        incr removed
    }
    set dead [dead_clock_buffers]
}
puts "Clock cells without a clock pin removed: $removed"
global_route -end_incremental

# Routing as in the repair rounds
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set_thread_count 8
detailed_route -output_drc $::env(BUILD_DIR)/clean_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $::env(BUILD_DIR)/clean_antennas_$round.rpt]} break
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_placement
    detailed_route -output_drc $::env(BUILD_DIR)/clean_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
puts "Antenna violations left: [check_antennas -report_file $::env(BUILD_DIR)/clean_antennas.rpt]"
write_db $::env(BUILD_DIR)/clean.odb
