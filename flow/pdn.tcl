# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the detector
# ----------------------------------------------------------------------------

set stage_input floorplan
source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# Supply nets
# ============================================================================

# The SRAMs' array supply shares VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins. There is no ring, and
# TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, out of the
# core grid's reach. Metal5 straps across each bank join them to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM) -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Channel mouths
# ============================================================================

# Each TopMetal1 strap drops a via stack to every Metal1 rail, and its pads
# take about a third of the Metal3 and Metal5 tracks across the strap. At the
# mouths of the SRAM channels, where every net between a channel and the
# column gap passes, that left 31 overflowed global cells under the strap at
# x 779.6 um. Stacks within 30 um of a bank's side edge are taken out there,
# and the channel rails are fed by the straps on either side.
set mouth_um 30.0
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        set box [$inst getBBox]
        lappend sram_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set edges [lsort -real -unique [concat [lmap box $sram_boxes {lindex $box 0}] [lmap box $sram_boxes {lindex $box 2}]]]
set rows_y [lsort -real -unique [concat [lmap box $sram_boxes {lindex $box 1}] [lmap box $sram_boxes {lindex $box 3}]]]
set stack_south [lindex $rows_y 0]
set stack_north [lindex $rows_y end]

proc in_channel {y boxes} {
    foreach box $boxes {
        if {$y >= [lindex $box 1] && $y <= [lindex $box 3]} {
            return 0
        }
    }
    return 1
}

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layer_ok 1
            } else {
                # Landing pads of the stack, apart from the rails and straps
                set layer_ok [expr {[[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5} &&
                    [$box getDX] < 3000 && [$box getDY] < 3000}]
            }
            if {!$layer_ok} continue
            set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
            set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
            if {$y <= $stack_south || $y >= $stack_north || ![in_channel $y $sram_boxes]} continue
            foreach edge $edges {
                if {abs($x - $edge) < $mouth_um && $edge > [lindex $edges 0]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "Via stacks taken out at the channel mouths: $removed vias and pads"

write_db $::env(BUILD_DIR)/pdn.odb
