# ----------------------------------------------------------------------------
# clock_slew.tcl
# Clock nets with slow edges get a parallel driver for their far loads
# ----------------------------------------------------------------------------

# On the routed database, a few clock nets reach loads hundreds of microns
# apart: on the first routed run of this flow, a capture leaf of bank 3 (637
# um across) had 0.598 ns of slew at the slow corner and a capture gate of
# bank 5 0.523 ns, where sign-off allows 150 ps at the typical corner (about
# 0.18 ns at the slow one on these wire-bound nets). Each clock net with a
# load over the limit is split in two halves along its longer side. The half
# farther from the driver gets a copy of the driver at its centre, on the
# driver's own input net, so that no level is added; a copy that would
# overload that net is driven from the split net instead. The proc returns
# the nets whose loads changed, whose wires must be routed again.

namespace eval clock_slew {}

proc clock_slew::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_slew::input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc clock_slew::split_slow_nets {block limit_ns} {
    set slow [dict create]
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit_ns} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} continue
        if {![dict exists $slow [$net getName]] || [dict get $slow [$net getName] slew] < $slew} {
            dict set slow [$net getName] [dict create net $net slew $slew pin [get_full_name $pin]]
        }
    }

    set changed {}
    set count 0
    foreach name [dict keys $slow] {
        set net [dict get $slow $name net]
        set driver [driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            puts [format "Clock net %s: %.3f ns at %s, no buffer drives it" $name \
                [dict get $slow $name slew] [dict get $slow $name pin]]
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] < 2} continue

        # Halves along the longer side; the far half moves
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        lassign [$driver getAvgXY] found dx dy
        set far {}
        set far_distance -1
        foreach group $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$d > $far_distance} {
                set far $group
                set far_distance $d
                set centre [list [expr {round($cx)}] [expr {round($cy)}]]
            }
        }

        set driver_inst [$driver getInst]
        set input_net [[$driver_inst findITerm A] getNet]
        set parallel [expr {[input_loads $input_net] + 1 <= 8}]
        set master [expr {$parallel ? [$driver_inst getMaster] : [[ord::get_db] findMaster sg13g2_buf_8]}]
        set buffer [odb::dbInst_create $block $master "clock_slew_buffer_$count"]
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block "clock_slew_net_$count"]
        $far_net setSigType CLOCK
        [$buffer findITerm A] connect [expr {$parallel ? $input_net : $net}]
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $far_net
        }
        [$buffer findITerm X] connect $far_net
        puts [format "Clock net %s: %.3f ns at %s; %d of %d loads to %s, %s, %.0f um from the driver" \
            $name [dict get $slow $name slew] [dict get $slow $name pin] [llength $far] \
            [llength $loads] [$buffer getName] [expr {$parallel ? "beside it" : "below it"}] \
            [expr {double($far_distance) / [[$block getTech] getDbUnitsPerMicron]}]]
        lappend changed $net $input_net $far_net
        incr count
    }
    puts "Clock nets split for slew: $count"
    return $changed
}
