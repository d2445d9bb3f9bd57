# ----------------------------------------------------------------------------
# clock_leaves.tcl
# Registers far from their clock leaf buffer move to a nearer leaf
# ----------------------------------------------------------------------------

# The builder's sink clusters can join a register in an SRAM channel with
# registers hundreds of microns away: in the first routed run, one such leaf
# net gave 267 ps of clock slew at the typical corner, against 150 ps. A
# register further than far_um from its leaf buffer moves to the nearest
# leaf net of the same clock root that drives fewer than eight loads, all of
# them registers, if that leaf buffer is less than half as far. Leaves of one
# root are balanced by the builder, so no level is added and the register's
# arrival changes little. A leaf that also drives a clock gate or an SRAM
# clock pin is balanced to that pin, whose own tree follows, so a register
# moved there arrived up to 0.8 ns early. SRAM clock pins and clock gates
# stay where they are.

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
        set registers_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[is_clock_buffer [$iterm getInst]]} {
                    set leaf 0
                }
                if {![is_register $iterm]} {
                    set registers_only 0
                }
            }
        }
        if {!$leaf} continue
        lassign [$driver getAvgXY] found x y
        dict set leaves [$net getName] [dict create net $net root [root $net] \
            xy [list $x $y] loads $loads registers_only $registers_only]
    }

    set moved 0
    set kept 0
    set stayed {}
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
                    [dict get $candidate loads] >= 8 ||
                    ![dict get $candidate registers_only]} continue
                set d [distance [list $x $y] [dict get $candidate xy]]
                if {$d < $best_distance} {
                    set best $other
                    set best_distance $d
                }
            }
            if {$best eq ""} {
                dict lappend stayed $name [list $iterm $x $y]
                incr kept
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
    puts "Registers moved to a nearer clock leaf: $moved; far registers without a nearer leaf: $kept"

    # Far registers with no nearer leaf of their root, such as those of a
    # small gated group spread over the die, get a leaf buffer of their own
    # for each cluster, beside the leaf buffer on the same input net where
    # that net has room, else one level below the leaf.
    set added 0
    dict for {name far_loads} $stayed {
        set leaf_net [dict get $leaves $name net]
        set leaf_driver [[driver $leaf_net] getInst]
        set input_net [[$leaf_driver findITerm A] getNet]
        foreach cluster [clusters $far_loads [expr {$far / 2}]] {
            set input_loads 0
            foreach iterm [$input_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr input_loads
                }
            }
            set source [expr {$input_loads < 8 ? $input_net : $leaf_net}]
            set xs [lmap load $cluster {lindex $load 1}]
            set ys [lmap load $cluster {lindex $load 2}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set buffer_name "clock_far_leaf_$added"
            set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block $buffer_name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $source
            foreach load $cluster {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            puts [format "Clock leaf %s: %d far registers get leaf %s at (%.0f, %.0f) um%s" \
                $name [llength $cluster] $buffer_name [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}] [expr {$source eq $leaf_net ? ", one level down" : ""}]]
            incr added
        }
    }
    puts "Leaf buffers added for far registers: $added"
}

# Loads, each {iterm x y}, grouped so that every load lies within reach of
# the group's first load
proc clock_leaves::clusters {loads reach} {
    set groups {}
    foreach load $loads {
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set group [lindex $groups $i]
            set first [lindex $group 0]
            if {[distance [lrange $load 1 2] [lrange $first 1 2]] <= $reach && [llength $group] < 8} {
                lset groups $i [concat $group [list $load]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $load]
        }
    }
    return $groups
}

# The builder spans each clock root's tree over the box of its sinks. A few
# free registers far out beyond the rest widen that box for every level: in
# the tree stage of 04651ba the main reset synchronizer's two registers, at
# the die's left edge 146 um beyond the next free register, widened the box
# of clk's free registers from 120 to 135 of the builder's units, and its
# tree took two buffer levels (20 cells) where that of release 1.3 took one
# (8 cells), 1.234 mW against 0.970 mW at full rate on placement parasitics.
# Up to four registers beyond a gap of more than gap_um along x or y, at
# either end of a root's free registers, are taken off the root before the
# tree is built and put on its nearest leaf afterwards, where
# move_far_registers gives them a leaf of their own if they are far from it.
namespace eval clock_leaves {
    variable gap_um 100
    variable outliers_max 4
}

proc clock_leaves::detach_outliers {block} {
    variable gap_um
    variable outliers_max
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set detached {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] == 0} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_register $iterm]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= 4 * $outliers_max} continue
        set out {}
        foreach axis {1 2} {
            foreach order {-increasing -decreasing} {
                set sorted [lsort -integer $order -index $axis $loads]
                for {set k 1} {$k <= $outliers_max} {incr k} {
                    set gap [expr {abs([lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis])}]
                    if {$gap > $gap_um * $dbu} {
                        foreach load [lrange $sorted 0 [expr {$k - 1}]] {
                            dict set out [[lindex $load 0] getId] $load
                        }
                        break
                    }
                }
            }
        }
        dict for {id load} $out {
            lassign $load iterm x y
            puts [format "Clock root %s: register %s at (%.0f, %.0f) um is taken off before the tree is built" \
                [$net getName] [[$iterm getInst] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            $iterm disconnect
            lappend detached [list $iterm [$net getName] $x $y]
        }
    }
    puts "Free registers taken off their clock root before the tree: [llength $detached]"
    return $detached
}

proc clock_leaves::attach_outliers {block detached} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    foreach entry $detached {
        lassign $entry iterm root_name x y
        set best ""
        set best_distance 0
        set best_room 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [driver $net]
            if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
            set loads 0
            set usable 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![is_register $load]} {
                    set usable 0
                    break
                }
            }
            if {!$usable || $loads == 0 || [root $net] ne $root_name} continue
            lassign [$driver getAvgXY] found dx dy
            set d [distance [list $x $y] [list $dx $dy]]
            set room [expr {$loads < 8}]
            if {$best eq "" || ($room && !$best_room) || ($room == $best_room && $d < $best_distance)} {
                set best $net
                set best_distance $d
                set best_room $room
            }
        }
        if {$best eq ""} {
            error "no leaf of clock root $root_name for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        puts [format "Clock root %s: register %s goes on leaf %s, %.0f um from its buffer" \
            $root_name [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
}
