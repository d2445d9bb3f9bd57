# ----------------------------------------------------------------------------
# clock_leaves.tcl
# Registers far from their clock leaf buffer move to a nearer leaf
# ----------------------------------------------------------------------------

# The builder's sink clusters can join a register in an SRAM channel with
# registers hundreds of microns away: in the first routed run, one such leaf
# net gave 267 ps of clock slew at the typical corner, against 150 ps. A
# register further than far_um from its leaf buffer moves to the nearest
# leaf net of the same clock root that drives fewer than eight loads, if that
# leaf buffer is less than half as far. Leaves of one root are balanced by
# the builder, so no level is added and the register's arrival changes
# little. SRAM clock pins and clock gates stay where they are.
#
# A far register with no such leaf goes, with the other far registers of its
# leaf, to a copy of the leaf buffer placed among them on the same input net,
# so the copy stands at the same level. In the second full run four capture
# registers of one bank had no nearer leaf and were clocked 465 um away, at
# 511 ps of slew at the typical corner.

namespace eval clock_leaves {
    variable far_um 300
}

proc clock_leaves::is_clock_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc clock_leaves::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The first net above a leaf that is not driven by a buffer
proc clock_leaves::root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver $net]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}

proc clock_leaves::is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master getType] eq "CORE" && [regexp {^sg13g2_s?df} [$master getName]]}]
}

proc clock_leaves::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_leaves::move_far_registers {block} {
    variable far_um
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set far [expr {$far_um * $dbu}]

    # Leaf nets: clock nets driven by a buffer, with no buffer among the loads
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver $net]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
        set leaf 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[is_clock_buffer [$iterm getInst]]} {
                    set leaf 0
                }
            }
        }
        if {!$leaf} continue
        lassign [$driver getAvgXY] found x y
        dict set leaves [$net getName] [dict create net $net root [root $net] \
            xy [list $x $y] loads $loads]
    }

    set moved 0
    set kept 0
    set copied 0
    set far_loads {}
    foreach name [dict keys $leaves] {
        set leaf [dict get $leaves $name]
        set net [dict get $leaf net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_register $iterm]} continue
            lassign [$iterm getAvgXY] found x y
            set own [distance [list $x $y] [dict get $leaf xy]]
            if {$own <= $far} continue
            set best ""
            set best_distance [expr {$own / 2}]
            foreach other [dict keys $leaves] {
                if {$other eq $name} continue
                set candidate [dict get $leaves $other]
                if {[dict get $candidate root] ne [dict get $leaf root] ||
                    [dict get $candidate loads] >= 8} continue
                set d [distance [list $x $y] [dict get $candidate xy]]
                if {$d < $best_distance} {
                    set best $other
                    set best_distance $d
                }
            }
            if {$best eq ""} {
                dict lappend far_loads $name [list $iterm $x $y]
                continue
            }
            $iterm disconnect
            $iterm connect [dict get $leaves $best net]
            dict set leaves $best loads [expr {[dict get $leaves $best loads] + 1}]
            dict set leaves $name loads [expr {[dict get $leaves $name loads] - 1}]
            puts [format "Clock leaf %s: %s moves to %s, %.0f um instead of %.0f um" \
                $name [[$iterm getInst] getName] $best \
                [expr {double($best_distance) / $dbu}] [expr {double($own) / $dbu}]]
            incr moved
        }
    }

    # Far registers without a nearer leaf
    dict for {name group} $far_loads {
        set leaf [dict get $leaves $name]
        set buffer [[driver [dict get $leaf net]] getInst]
        set input_net [[$buffer findITerm A] getNet]
        set input_loads 0
        foreach iterm [$input_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr input_loads
            }
        }
        if {$input_loads >= 8} {
            foreach load $group {
                puts [format "Clock leaf %s: %s stays, its input net is full" $name [[[lindex $load 0] getInst] getName]]
            }
            incr kept [llength $group]
            continue
        }
        set copy_name "clock_far_$copied"
        set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block $copy_name]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts [format "Clock leaf %s: %d far registers go to %s at (%.1f, %.1f) um" \
            $name [llength $group] $copy_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr copied
    }
    puts "Registers moved to a nearer clock leaf: $moved; leaf copies for far registers: $copied; far registers left: $kept"
}
