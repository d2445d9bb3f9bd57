# ----------------------------------------------------------------------------
# pin_table.tcl
# Pin and supply strap tables of a routed database
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {PIN_DB PIN_TABLE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(PIN_DB)]} {
    fail "database $::env(PIN_DB) can't be read"
}

read_db $::env(PIN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(PIN_DB) holds no design"
}
set die [$block getDieArea]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Columns padded to their widest entry, under a simple table's rules
proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list rule] $rows] {
        if {$row eq "rule"} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# ============================================================================
# Signal pins
# ============================================================================

# Each pin as edge, position along that edge, layer, shape, bus name, bit.
# Positions count from the die's south-west corner, northward on the west and
# east edges and eastward on the south and north edges.
set pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "pin $name has [llength $bpins] shape groups, expected 1"
    }
    if {[[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, expected 1"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
    } else {
        fail "pin $name at ([um $x], [um $y]) is on no die edge"
    }
    set shape [format "%g x %g" [um [$box getDX]] [um [$box getDY]]]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit ""
    }
    lappend pins [list $edge $position $layer $shape $bus $bit]
}
if {![llength $pins]} {
    fail "$::env(PIN_DB) has no signal pins"
}

# Neighbouring bits of one bus at one pitch on one layer share a row.
set rows {}
set pin_count 0
foreach edge {west south east north} {
    set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    set group {}
    foreach pin [concat $on_edge [list {}]] {
        if {[llength $group]} {
            set last [lindex $group end]
            set joins [expr {[llength $pin] && [lindex $pin 4] eq [lindex $last 4] && [lindex $pin 2] eq [lindex $last 2]
                             && [lindex $pin 5] ne "" && [lindex $last 5] ne ""
                             && abs([lindex $pin 5] - [lindex $last 5]) == 1}]
            if {$joins && [llength $group] > 1} {
                set step [expr {[lindex $group 1 5] - [lindex $group 0 5]}]
                set pitch [expr {[lindex $group 1 1] - [lindex $group 0 1]}]
                set joins [expr {[lindex $pin 5] - [lindex $last 5] == $step && [lindex $pin 1] - [lindex $last 1] == $pitch}]
            }
            if {$joins} {
                lappend group $pin
                continue
            }
            lassign [lindex $group 0] edge_name first layer shape bus first_bit
            set final [lindex $group end 1]
            set final_bit [lindex $group end 5]
            if {[llength $group] > 1} {
                set label "``$bus\[$first_bit:$final_bit\]``"
                set pitch [format "%.2f" [um [expr {[lindex $group 1 1] - $first}]]]
            } elseif {$first_bit ne ""} {
                set label "``$bus\[$first_bit\]``"
                set pitch ""
            } else {
                set label "``$bus``"
                set pitch ""
            }
            lappend rows [list $edge $label [llength $group] $layer $shape \
                [format "%.2f" [um $first]] [format "%.2f" [um $final]] $pitch]
            incr pin_count [llength $group]
        }
        set group [expr {[llength $pin] ? [list $pin] : {}}]
    }
}
if {$pin_count != [llength $pins]} {
    fail "the table holds $pin_count of [llength $pins] pins"
}

set pin_table [rst_table {Edge Pins Count Layer "Shape (um)" "From (um)" "To (um)" "Pitch (um)"} $rows]

# ============================================================================
# Supply pins
# ============================================================================

# Straps that run the die's full height or width, by net and layer
set rows {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        fail "supply net $net_name has no pin"
    }
    set straps {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                    dict lappend straps "$layer vertical" [list [$box xMin] [$box xMax]]
                } elseif {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
                    dict lappend straps "$layer horizontal" [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    if {![dict size $straps]} {
        fail "supply net $net_name has no strap across the die"
    }
    dict for {key spans} $straps {
        lassign $key layer direction
        set spans [lsort -integer -index 0 -unique $spans]
        set widths [lsort -unique [lmap span $spans {expr {[lindex $span 1] - [lindex $span 0]}}]]
        if {[llength $widths] != 1} {
            fail "$net_name straps on $layer have [llength $widths] widths"
        }
        set centres [lmap span $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2}}]
        set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
        if {[llength $pitches] > 1} {
            fail "$net_name straps on $layer lie at [llength $pitches] pitches"
        }
        set pitch ""
        if {[llength $pitches]} {
            set pitch [format "%.2f" [um [lindex $pitches 0]]]
        }
        lappend rows [list $net_name $layer $direction [llength $spans] [format "%.2f" [um [lindex $widths 0]]] \
            [format "%.2f" [um [lindex $centres 0]]] [format "%.2f" [um [lindex $centres end]]] $pitch]
    }
}

set supply_table [rst_table {Net Layer Direction Straps "Width (um)" "First (um)" "Last (um)" "Pitch (um)"} $rows]

# ============================================================================
# Output
# ============================================================================

set output [open $::env(PIN_TABLE) w]
puts $output ".. Generated by scripts/pin_table.tcl from [file tail $::env(PIN_DB)]"
puts $output ""
puts $output $pin_table
puts $output ""
puts $output $supply_table
close $output
puts "Pin table of $pin_count pins written to $::env(PIN_TABLE)"
