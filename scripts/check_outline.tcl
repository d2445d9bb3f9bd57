# ----------------------------------------------------------------------------
# check_outline.tcl
# Die outline, core grid and utilization of the placement
# ----------------------------------------------------------------------------

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

proc finish {} {
    if {$::failures} {
        puts "FAIL: outline check found $::failures [expr {$::failures == 1 ? "fault" : "faults"}]"
        exit 1
    }
    puts "Outline check passed."
    exit 0
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc um2 {value} {
    return [expr {$value / double([ord::microns_to_dbu 1.0]) ** 2}]
}

# ============================================================================
# Targets and flow settings
# ============================================================================

# Figures of the specification, and the outline fixed at RTL freeze
set aspect      1.6
set margin      10.0
set utilization 53.0
set die_width   2602.4
set die_height  1626.5

foreach {name value} [list DIE_WIDTH $die_width DIE_HEIGHT $die_height CORE_MARGIN $margin] {
    if {$::env($name) != $value} {
        fail "flow setting $name is $::env($name), expected $value"
    }
}

set database $::env(OUTLINE_DB)
if {![file readable $database]} {
    fail "$database can't be read"
    finish
}
read_db $database
set block [ord::get_db_block]

# A test case may alter the design here, to show that the check rejects it.
if {[info exists ::env(OUTLINE_CASE)]} {
    source $::env(OUTLINE_CASE)
}

# ============================================================================
# Die and core
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set margin_dbu [ord::microns_to_dbu $margin]
puts [format "Die  %.3f x %.3f um at (%.3f, %.3f)" [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]
if {[$die dx] != [ord::microns_to_dbu $die_width] || [$die dy] != [ord::microns_to_dbu $die_height]} {
    fail [format "die %.3f x %.3f um is not the frozen outline of %.1f x %.1f um" \
        [um [$die dx]] [um [$die dy]] $die_width $die_height]
}
puts [format "Core %.3f x %.3f um at (%.3f, %.3f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# The ratio is compared in whole database units.
set ratio_scale 1000
set ratio_units [expr {round($aspect * $ratio_scale)}]
if {[$die dx] * $ratio_scale != [$die dy] * $ratio_units} {
    fail [format "die %.3f x %.3f um is %.5f:1, not exactly %.1f:1" \
        [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] $aspect]
}

foreach {side inset} [list \
        west  [expr {[$core xMin] - [$die xMin]}] \
        south [expr {[$core yMin] - [$die yMin]}] \
        east  [expr {[$die xMax] - [$core xMax]}] \
        north [expr {[$die yMax] - [$core yMax]}]] {
    if {$inset != $margin_dbu} {
        fail [format "core lies %.3f um inside the die on the %s side, expected %.1f um" [um $inset] $side $margin]
    }
}

# ============================================================================
# Site and row grid
# ============================================================================

set rows [$block getRows]
if {![llength $rows]} {
    fail "the design has no placement rows"
    finish
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
if {[$site getName] ne $::env(PLACE_SITE)} {
    fail "rows use site [$site getName], expected $::env(PLACE_SITE)"
}
if {[$core dx] % $site_width} {
    fail [format "core width %.3f um is not a whole number of %.3f um sites" [um [$core dx]] [um $site_width]]
}
if {[$core dy] % $row_height} {
    fail [format "core height %.3f um is not a whole number of %.3f um rows" [um [$core dy]] [um $row_height]]
}

set off_grid {}
set outside {}
set span [list [$core xMax] [$core yMax] [$core xMin] [$core yMin]]
foreach row $rows {
    set box [$row getBBox]
    if {[$row getSite] ne $site || ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend off_grid [$row getName]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$row getName]
    }
    lassign $span west south east north
    set span [list [expr {min($west, [$box xMin])}] [expr {min($south, [$box yMin])}] \
        [expr {max($east, [$box xMax])}] [expr {max($north, [$box yMax])}]]
}
if {[llength $off_grid]} {
    fail "[llength $off_grid] rows are off the core's site and row grid, such as [lindex $off_grid 0]"
}
if {[llength $outside]} {
    fail "[llength $outside] rows reach outside the core, such as [lindex $outside 0]"
}
if {$span ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
    lassign $span west south east north
    fail [format "rows span (%.3f, %.3f) to (%.3f, %.3f) um, not the whole core" \
        [um $west] [um $south] [um $east] [um $north]]
}

# ============================================================================
# Cells and SRAMs
# ============================================================================

set cell_area 0.0
set macro_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq $::env(SRAM)} {
        incr sram_count
    }
}
if {$sram_count != 7} {
    fail "found $sram_count instances of $::env(SRAM), expected 7"
}

# ============================================================================
# Starting utilization
# ============================================================================

set core_area [um2 [expr {double([$core dx]) * [$core dy]}]]
set start_cells  [odb::dbDoubleProperty_find $block start_cell_area_um2]
set start_macros [odb::dbDoubleProperty_find $block start_macro_area_um2]
if {$start_cells eq "NULL" || $start_macros eq "NULL"} {
    fail "the database holds no start_cell_area_um2 or start_macro_area_um2"
    finish
}
set start_area [expr {[$start_cells getValue] + [$start_macros getValue]}]
set start_utilization [expr {100.0 * $start_area / $core_area}]
if {abs([$start_macros getValue] - $macro_area) > 1.0} {
    fail [format "starting SRAM area %.0f um2 differs from the placed SRAMs' %.0f um2" [$start_macros getValue] $macro_area]
}

# The outline steps by whole rows, and only some row counts give a 1.6:1 die
# whose core is a whole number of sites. The utilization is just below the
# target when the next smaller such outline would exceed it.
set smaller_rows [expr {[$core dy] / $row_height - 1}]
set smaller ""
while {$smaller_rows > 0} {
    set core_height [expr {$smaller_rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin_dbu}]
    if {$die_height * $ratio_units % $ratio_scale == 0} {
        set core_width [expr {$die_height * $ratio_units / $ratio_scale - 2 * $margin_dbu}]
        if {$core_width % $site_width == 0} {
            set smaller [list [expr {$core_width + 2 * $margin_dbu}] $die_height \
                [expr {100.0 * $start_area / [um2 [expr {double($core_width) * $core_height}]]}]]
            break
        }
    }
    incr smaller_rows -1
}

puts ""
puts "Starting utilization"
puts [format "  %-28s %12.0f um2" "Cells of the frozen RTL" [$start_cells getValue]]
puts [format "  %-28s %12.0f um2" "SRAMs" [$start_macros getValue]]
puts [format "  %-28s %12.0f um2" "Core" $core_area]
puts [format "  %-28s %12.2f %%" "Utilization" $start_utilization]
if {$smaller ne ""} {
    lassign $smaller smaller_width smaller_height smaller_utilization
    puts [format "  %-28s %12.2f %%  (die %.3f x %.3f um)" "Next smaller outline" \
        $smaller_utilization [um $smaller_width] [um $smaller_height]]
}

if {$start_utilization > $utilization} {
    fail [format "starting utilization %.2f%% exceeds %.0f%%" $start_utilization $utilization]
}
if {$smaller eq ""} {
    fail "no smaller outline on the grid was found to compare with"
} elseif {$smaller_utilization <= $utilization} {
    fail [format "starting utilization %.2f%% is not just below %.0f%%, since the next smaller outline gives %.2f%%" \
        $start_utilization $utilization $smaller_utilization]
}

# ============================================================================
# Present utilization
# ============================================================================

set netlist_cells [odb::dbDoubleProperty_find $block netlist_cell_area_um2]
if {$netlist_cells eq "NULL"} {
    fail "the database holds no netlist_cell_area_um2"
    finish
}
puts ""
puts "This netlist at the floorplan"
puts [format "  %-28s %12.0f um2" "Cells" [$netlist_cells getValue]]
puts [format "  %-28s %12.2f %%" "Utilization" [expr {100.0 * ([$netlist_cells getValue] + $macro_area) / $core_area}]]

puts ""
puts "Present design"
puts [format "  %-28s %12.0f um2" "Cells" $cell_area]
puts [format "  %-28s %12.0f um2" "SRAMs" $macro_area]
puts [format "  %-28s %12.0f um2" "Design area" [expr {$cell_area + $macro_area}]]
puts [format "  %-28s %12.2f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts ""

finish
