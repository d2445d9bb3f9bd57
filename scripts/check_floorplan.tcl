# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# A test case may alter the design here, to show that the check rejects it.
if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
if {[$die dx] * 10 != [$die dy] * 16} {
    fail [format "die %.3f x %.3f um is not exactly 1.6:1" $die_width $die_height]
}
foreach side {xMin yMin} {
    if {[$core $side] - [$die $side] != [ord::microns_to_dbu $::env(CORE_MARGIN)]} {
        fail "core edge $side is not $::env(CORE_MARGIN) um inside the die"
    }
}
foreach side {xMax yMax} {
    if {[$die $side] - [$core $side] != [ord::microns_to_dbu $::env(CORE_MARGIN)]} {
        fail "core edge $side is not $::env(CORE_MARGIN) um inside the die"
    }
}

# Starting utilization, from the cell area that sized the outline
set start_cells  [odb::dbDoubleProperty_find $block start_cell_area_um2]
set start_macros [odb::dbDoubleProperty_find $block start_macro_area_um2]
if {$start_cells eq "NULL" || $start_macros eq "NULL"} {
    fail "the database holds no starting cell area"
} else {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ([$start_cells getValue] + [$start_macros getValue]) / $core_area}]
    puts [format "Starting utilization %.2f%%" $utilization]
    if {$utilization > 53.0 || $utilization < 51.0} {
        fail [format "starting utilization %.2f%% is not within 2 points below 53%%" $utilization]
    }
}

# ============================================================================
# SRAM stack
# ============================================================================

set plan {
    0 {0     R0 west}
    1 {0     R0 east}
    2 {281.3 MX west}
    3 {281.3 MX east}
    4 {487.7 R0 west}
    5 {487.7 R0 east}
    6 {769.0 MX west}
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set grid [$tech getManufacturingGrid]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        regexp {(\d+)\D*$} [$inst getName] -> bank
        dict set banks $bank $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6}} {
    fail "SRAM banks found: [lsort [dict keys $banks]], expected 0 to 6"
}

set boxes {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    lassign [dict get $plan $bank] below orientation column
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
        fail "bank $bank ($name) has orientation [$inst getOrient], expected $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "bank $bank is not fixed"
    }
    set top [um [expr {[$core yMax] - [$box yMax]}]]
    if {abs($top - $below) > $row_height / 2} {
        fail [format "bank %d top edge is %.2f um below the north edge, expected %.1f" $bank $top $below]
    }
    set west [um [expr {[$box xMin] - [$core xMin]}]]
    if {$column eq "west" && $west != 0} {
        fail [format "bank %d is %.2f um from the west edge, expected 0" $bank $west]
    }
    if {$column eq "east" && ($west < [um [$box getDX]] + 150.0 || $west > [um [$box getDX]] + 151.0)} {
        fail [format "bank %d leaves %.2f um to the west column, expected 150" $bank [expr {$west - [um [$box getDX]]}]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "bank $bank lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "bank $bank is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "bank $bank overlaps bank $other"
        }
    }
    lappend boxes $bank $box
}

# ============================================================================
# Blockages
# ============================================================================

set hard {}
set partial {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        lappend partial $box
    } elseif {![$blockage isSoft]} {
        lappend hard $box
    }
}

proc covers {outer inner} {
    expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] &&
          [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}
}

dict for {bank inst} $banks {
    set covered 0
    foreach box $hard { if {[covers $box [$inst getBBox]]} { set covered 1 } }
    if {!$covered} { fail "bank $bank has no hard placement blockage over it" }
}

# Channels between rows A and B, and C and D; the gap between rows B and C
if {[dict size $banks] == 7} {
    set channels [list \
        "A-B channel" [[dict get $banks 2] getBBox] [[dict get $banks 0] getBBox] partial \
        "C-D channel" [[dict get $banks 6] getBBox] [[dict get $banks 4] getBBox] partial \
        "B-C gap"     [[dict get $banks 4] getBBox] [[dict get $banks 2] getBBox] hard]
    foreach {label lower upper kind} $channels {
        set found 0
        foreach box [set $kind] {
            if {[$box yMin] <= [$lower yMax] && [$box yMax] >= [$upper yMin] && [$box xMin] <= [$lower xMin]} {
                set found 1
            }
        }
        if {!$found} { fail "the $label has no $kind placement blockage" }
    }
}

# ============================================================================
# Pins
# ============================================================================

set horizontal_layer $::env(IO_PLACER_H)
set vertical_layer   $::env(IO_PLACER_V)
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    set placed [expr {[llength [$bterm getBPins]] > 0 && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {!$placed} {
        fail "pin $name is not placed"
        continue
    }
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$pin_box xMin] == [$die xMin]} {
        set side west
    } elseif {[$pin_box xMax] == [$die xMax]} {
        set side east
    } elseif {[$pin_box yMin] == [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {$side in {west east} && $layer ne $horizontal_layer || $side in {south north} && $layer ne $vertical_layer} {
        fail "pin $name on the $side edge uses $layer"
    }
    dict set pins $name [list $side $x $y]
}

proc expect {pattern side rule} {
    set matched 0
    dict for {name place} $::pins {
        if {![string match $pattern $name]} continue
        incr matched
        lassign $place actual x y
        if {$actual ne $side || ![expr $rule]} {
            fail [format "pin %s at (%.1f, %.1f) on the %s edge breaks: %s edge, %s" $name $x $y $actual $side $rule]
        }
    }
    if {!$matched} { fail "no pin matches $pattern" }
}

set register_x {}
dict for {name place} $pins {
    if {[string match reg_* $name] && $name ni {reg_clk reg_rst_n}} { lappend register_x [lindex $place 1] }
}
set register_x [lsort -real $register_x]
set register_west [lindex $register_x 0]
set register_east [lindex $register_x end]
set clock_y [lindex [dict get $pins clk] 2]

expect clk        west  {$y >= 60 && $y <= 160}
expect rst_n      west  {$y >= 60 && $y <= 160}
expect smp_*      west  {$y > $::clock_y}
expect out_*      east  {$y < $::die_height / 2}
expect est_*      east  {$y < $::die_height / 2}
expect reg_clk    south {$x > $::register_west + ($::register_east - $::register_west) / 3 && $x < $::register_east - ($::register_east - $::register_west) / 3}
expect reg_rst_n  south {$x > $::register_west + ($::register_east - $::register_west) / 3 && $x < $::register_east - ($::register_east - $::register_west) / 3}
expect reg_*      south {$x > $::die_width / 2}
expect scan_*     south {$x < $::register_west && $x < $::die_width / 2}
expect test_mode  south {$x < $::register_west && $x < $::die_width / 2}

# ============================================================================
# Routing layers
# ============================================================================

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5" || $::env(MIN_ROUTING_LAYER) ni $layer_order} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected within Metal1 to Metal5"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "net [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}

# ============================================================================
# Scan
# ============================================================================

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $cell]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_df} $cell]} {
        lappend plain_flops [$inst getName]
    }
}
puts "Scan flops: $scan_flops"
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops have no scan input, such as [lrange $plain_flops 0 4]"
}
if {!$scan_flops} {
    fail "the design has no scan flops"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    utl::error FLW 20 "Floorplan check failed: [llength $failures] faults."
}
puts "Floorplan check passed."
