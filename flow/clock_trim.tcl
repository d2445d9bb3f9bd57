# ----------------------------------------------------------------------------
# clock_trim.tcl
# Clock levels removed above late clock pins
# ----------------------------------------------------------------------------

# The builder gives each clock gate a tree of its own and balances the gates
# against each other and the free registers with delay buffers. It rates a
# small gated group low, so the 48 trellis decision stores of four registers
# each got six or seven delay buffers above the gate and two buffer levels
# below it, and were the latest pins by 0.1 ns. Both kinds of level are
# removed here where the pins below them are late and the earliest pin in
# the tree still comes first. Gates with several root buffers get lighter
# ones, and registers on long or late leaves move to a near leaf.

namespace eval clock_trim {
    variable target 2.50
    variable margin 0.02
}

proc clock_trim::is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc clock_trim::is_gate {inst} {
    return [string match *slgcp* [[$inst getMaster] getName]]
}

proc clock_trim::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_trim::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc clock_trim::pin_name {iterm} {
    return [sta::get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Slow corner arrival of clk at a cell pin, or -1 for another clock
proc clock_trim::arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk slow]} {
        return -1
    }
    return [expr {[dict get $found clk slow] * 1e9}]
}

# Clock pins below a buffer or gate, and the buffers on the way
proc clock_trim::below {inst} {
    set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    set nets [list [$output getNet]]
    set buffers {}
    set sinks {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [loads [lindex $nets $i]] {
            set cell [$iterm getInst]
            if {[is_buffer $cell]} {
                lappend buffers $cell
                lappend nets [[$cell findITerm X] getNet]
            } elseif {[is_gate $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$cell findITerm GCLK] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# Returns what restore_buffer needs to put the buffer back
proc clock_trim::remove_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set moved [loads $output_net]
    set saved [list [$inst getName] [$inst getMaster] [$inst getLocation] \
        $input_net [$output_net getName] $moved]
    odb::dbInst_destroy $inst
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    return $saved
}

proc clock_trim::restore_buffer {saved} {
    lassign $saved name master location input_net net_name moved
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
}

# Slow corner arrivals at the given clock pins, by name
proc clock_trim::arrivals_at {names} {
    set found {}
    foreach name $names {
        set pin [sta::find_pin $name]
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set times [::clock_arrival::at_vertex $vertex $edge]
        if {[dict exists $times clk slow]} {
            dict set found $name [expr {[dict get $times clk slow] * 1e9}]
        }
    }
    return $found
}

# A gate whose registers fill more than one root buffer drives two or four
# buf_16 inputs side by side, which gave 0.155 to 0.32 ns of slew at the
# typical corner. Those root buffers become buf_8: at half the input load
# the gate's stage gains more than the weaker buffer loses, and every such
# group came 0.01 to 0.13 ns earlier.
proc clock_trim::lighten_gate_loads {block} {
    set smaller [[ord::get_db] findMaster sg13g2_buf_8]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} continue
        set roots [lmap iterm [loads [[$inst findITerm GCLK] getNet]] {
            if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_buf_16"} continue
            $iterm getInst
        }]
        if {[llength $roots] < 2} continue
        foreach buffer $roots {
            $buffer swapMaster $smaller
            incr swapped
        }
    }
    puts "Clock gate root buffers made buf_8: $swapped"
}

# A gate that clocks eight registers at most drives them itself. The
# builder's two levels below such a gate took 0.29 ns for four registers
# within 30 um of it, and the gate's own delay falls with the load.
proc clock_trim::flatten_small_gates {block} {
    set flattened 0
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} continue
        lassign [below $inst] buffers sinks
        if {![llength $buffers] || [llength $sinks] > 8} continue
        set gate_net [[$inst findITerm GCLK] getNet]
        foreach buffer $buffers {
            odb::dbNet_destroy [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $gate_net
        }
        incr flattened
    }
    puts "Clock gates that drive their registers directly: $flattened"
}

# Each late pin loses the lowest delay buffer above it that drives a single
# cell and whose pins all stay later than the earliest pin of the tree, less
# the buffer's own delay. A delay buffer that drives several cells stays,
# because its loads then slow the net above for every other branch: removing
# one with five loads made its sibling gate 0.14 ns later. Rounds repeat,
# with new arrivals, until no pin is later than target.
proc clock_trim::remove_delay_buffers {} {
    variable target
    variable margin
    set block [ord::get_db_block]
    set floor ""
    set removed 0
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach entry [dict get [::clock_arrivals clk] slow] {
            dict set arrivals {*}$entry
        }
        if {$floor eq ""} {
            set floor [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] + $margin}]
        }
        set late [lsort -real -decreasing -index 1 [lmap {name time} $arrivals {
            if {$time <= $target} continue
            list $name $time
        }]]
        if {![llength $late]} break
        set covered {}
        set chosen {}
        set trials {}
        set evaluated {}
        foreach entry $late {
            lassign $entry name time
            if {[dict exists $covered $name]} continue
            set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
            for {set depth 0} {$depth < 40} {incr depth} {
                set driver [driver $net]
                if {$driver eq ""} break
                set cell [$driver getInst]
                if {[is_gate $cell]} {
                    set net [[$cell findITerm CLK] getNet]
                    continue
                }
                if {![is_buffer $cell]} break
                set input_net [[$cell findITerm A] getNet]
                if {[string match *delaybuf* [$cell getName]] && ![dict exists $chosen [$cell getName]]} {
                    if {![dict exists $evaluated [$cell getName]]} {
                        set delay [expr {[arrival [$cell findITerm X]] - [arrival [$cell findITerm A]]}]
                        set sinks [lmap iterm [lindex [below $cell] 1] {pin_name $iterm}]
                        set times [lmap sink $sinks {
                            if {![dict exists $arrivals $sink]} continue
                            dict get $arrivals $sink
                        }]
                        dict set evaluated [$cell getName] [list $delay $sinks $times]
                    }
                    lassign [dict get $evaluated [$cell getName]] delay sinks times
                    set overlap 0
                    foreach sink $sinks {
                        if {[dict exists $covered $sink]} {
                            set overlap 1
                        }
                    }
                    set fits [expr {!$overlap && [llength $times] &&
                        [tcl::mathfunc::min {*}$times] - $delay >= $floor}]
                    if {$fits && [llength [loads $net]] > 1 && ![dict exists $trials [$cell getName]]} {
                        dict set trials [$cell getName] [list $cell $delay]
                    }
                    if {$fits && [llength [loads $net]] == 1} {
                        dict set chosen [$cell getName] $cell
                        foreach sink $sinks {
                            dict set covered $sink 1
                        }
                        puts [format "Clock trim round %d: %s removed, %.3f ns, %d pins from %.3f to %.3f ns" \
                            $round [$cell getName] $delay [llength $times] \
                            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
                        break
                    }
                }
                set net $input_net
            }
        }
        dict for {name cell} $chosen {
            remove_buffer $cell
            incr removed
        }
        if {[dict size $chosen]} continue

        # No single-load delay buffer is left above the late pins. A delay
        # buffer with several loads is removed on trial and put back unless
        # the latest pin below the net above it comes earlier.
        set kept 0
        dict for {name trial} $trials {
            lassign $trial cell delay
            set input_net [[$cell findITerm A] getNet]
            set parent [[driver $input_net] getInst]
            set pins [lmap iterm [lindex [below $parent] 1] {pin_name $iterm}]
            set before [dict values [arrivals_at $pins]]
            if {![llength $before]} continue
            set saved [remove_buffer $cell]
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set after [dict values [arrivals_at $pins]]
            if {![llength $after]} {
                restore_buffer $saved
                estimate_parasitics -placement
                continue
            }
            set latest_before [tcl::mathfunc::max {*}$before]
            set latest_after [tcl::mathfunc::max {*}$after]
            if {$latest_after < $latest_before - 0.01 && [tcl::mathfunc::min {*}$after] >= $floor} {
                puts [format "Clock trim round %d: %s removed, latest pin below %s from %.3f to %.3f ns" \
                    $round $name [$parent getName] $latest_before $latest_after]
                incr removed
                incr kept
                break
            }
            restore_buffer $saved
            estimate_parasitics -placement
            puts [format "Clock trim round %d: %s kept, latest pin below %s would go from %.3f to %.3f ns" \
                $round $name [$parent getName] $latest_before $latest_after]
        }
        if {!$kept} break
    }
    estimate_parasitics -placement
    puts "Delay buffers removed from the clock tree: $removed"
}

# Typical corner slew at a pin, worst of rise and fall
proc clock_trim::typical_slew {iterm} {
    array set keys {-scenes typ}
    set scenes [sta::parse_scenes_or_all keys]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# The buffer's SRAM control registers sit in the SRAM row, far from the
# branch buffers of the free registers' tree. Their leaves hung on 700 to
# 900 um of wire, with 0.5 ns of slew at the typical corner and the latest
# free register at 2.65 ns, while two other leaves of the same tree stood
# 40 um away. A register that is late, or whose clock slew is over the
# limit at the typical corner, moves to a leaf of its own clock root within
# 200 um that has room: the latest such leaf that is still earlier than the
# register, or than target for a move made for slew. Buffers left without
# loads are removed.
proc clock_trim::move_to_near_leaves {block} {
    variable target
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set reach [expr {200 * $dbu}]
    set slew_limit 0.150
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        set leaf 1
        set count 0
        foreach iterm [loads $net] {
            incr count
            if {[is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]]} {
                set leaf 0
            }
        }
        set time [arrival $driver]
        if {!$leaf || $time < 0} continue
        lassign [$driver getAvgXY] found x y
        dict set leaves [$net getName] [dict create net $net root [clock_leaves::root $net] \
            xy [list $x $y] loads $count arrival $time]
    }

    # Arrivals are not updated between moves, so a register moves once.
    set moved 0
    set done {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        set root ""
        foreach iterm [loads $net] {
            if {![clock_leaves::is_register $iterm] || [dict exists $done [[$iterm getInst] getName]]} continue
            set time [arrival $iterm]
            if {$time < 0} continue
            set late [expr {$time > $target}]
            if {!$late && [typical_slew $iterm] <= $slew_limit} continue
            if {$root eq ""} {
                set root [clock_leaves::root $net]
            }
            lassign [$iterm getAvgXY] found x y
            set best ""
            set best_arrival [expr {$time - 0.25}]
            set bound [expr {$late ? $time - 0.03 : $target}]
            dict for {name leaf} $leaves {
                if {$name eq [$net getName] || [dict get $leaf root] ne $root ||
                    [dict get $leaf loads] >= 8 ||
                    [clock_leaves::distance [list $x $y] [dict get $leaf xy]] > $reach} continue
                if {[dict get $leaf arrival] < $bound && [dict get $leaf arrival] > $best_arrival} {
                    set best $name
                    set best_arrival [dict get $leaf arrival]
                }
            }
            if {$best eq ""} continue
            $iterm disconnect
            $iterm connect [dict get $leaves $best net]
            dict set done [[$iterm getInst] getName] 1
            dict set leaves $best loads [expr {[dict get $leaves $best loads] + 1}]
            if {[dict exists $leaves [$net getName]]} {
                dict set leaves [$net getName] loads [expr {[dict get $leaves [$net getName] loads] - 1}]
            }
            puts [format "Clock leaf %s: %s moves to %s" [$net getName] [[$iterm getInst] getName] $best]
            incr moved
        }
    }

    set removed 0
    for {set round 0} {$round < 8} {incr round} {
        set dead {}
        foreach inst [$block getInsts] {
            if {![is_buffer $inst]} continue
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {![llength [loads $net]] && ![llength [$net getBTerms]]} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    estimate_parasitics -placement
    puts "Registers moved to a near clock leaf: $moved; buffers left without loads removed: $removed"
}


# The builder sizes every level as buf_16, which drives a few clock pins over
# about 75 um at a fraction of its strength, and whose input is 17 fF against
# 2.6 fF for a buf_2. A leaf buffer becomes buf_2 on a net of up to 100 um,
# buf_4 up to 200 um and buf_8 beyond. A buffer above the leaves becomes buf_8
# on a net of up to 400 um, and longer nets keep buf_16. On the tree of
# release 1.2 this took the tree's workload power from 13.1 to 7.5 mW on
# placement parasitics, and the latest clock pin at the slow corner from
# 2.617 to 2.649 ns, with buf_8 up to 300 um. On the scan database of
# 04651ba, buf_8 up to 400 um took the tree from 6.578 to 6.413 mW (skew
# 0.558 to 0.575 ns at slow, latest pin 2.623 to 2.630 ns); up to 500 um
# took it to 6.329 mW but the skew to 0.654 ns.
proc clock_trim::size_by_load {block} {
    set dbu [$block getDbUnitsPerMicron]
    set sized {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
        set net [[$inst findITerm X] getNet]
        set input_net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} continue

        set leaf 1
        foreach iterm [loads $net] {
            set load [$iterm getInst]
            if {[is_buffer $load] || [is_gate $load] || [string match RM_* [[$load getMaster] getName]]} {
                set leaf 0
            }
        }
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {$leaf} {
            set size [expr {$length <= 100 ? "sg13g2_buf_2" : ($length <= 200 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]
        } elseif {$length <= 400} {
            set size sg13g2_buf_8
        } else {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        dict incr sized $size
    }
    puts "Clock buffers sized by load: $sized"
}

# The builder's delay buffers are buf_8. Inside a chain, where one drives
# only the next delay buffer over a short net (28 um at the median in the
# tree stage of 04651ba), each sees every clock edge ahead of the gates and
# drives a single buffer input. Such a buffer becomes buf_4. On the scan
# database of 04651ba, with buf_8 above the leaves up to 400 um, this took
# the tree from 6.413 to 6.284 mW on placement parasitics, and the skew at
# slow from 0.575 to 0.635 ns (latest pin 2.630 to 2.686 ns), which the
# repair rounds' skew fix takes up.
proc clock_trim::lighten_delay_chains {block} {
    set dbu [$block getDbUnitsPerMicron]
    set lightened 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || ![string match *delaybuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set net_loads [loads $net]
        if {[llength $net_loads] != 1} continue
        set load [[lindex $net_loads 0] getInst]
        if {![is_buffer $load] || ![string match *delaybuf* [$load getName]]} continue
        set box [$net getTermBBox]
        if {([$box dx] + [$box dy]) / double($dbu) > 100} continue
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        incr lightened
    }
    puts "Delay chain buffers made buf_4: $lightened"
}

# Registers that stand far from the rest of their gate's registers get a
# leaf of their own (clock_leaves::move_far_registers), one level below
# their old leaf where its input net is full. In the closing run of 85c0106
# two of the loop's delay registers hung 1,141 um from such a leaf, and
# were the latest clock pins at every corner: 2.631 ns at slow on
# sign-off's extraction against the earliest at 1.942 ns, a skew of
# 0.689 ns against the limit of 0.6 ns. On the tree stage's estimates every
# pin over 2.60 ns sat below such a far leaf or below a buf_2 leaf of eight
# pins. A leaf whose latest pin comes more than skew_target after the
# earliest pin of the tree moves its buffer's input one level up, onto the
# input net of the buffer above it, where that net has room and is driven
# by a buffer, or two levels where the first has none; a leaf that can't
# move gets a stronger buffer. Each change stays only where it makes the
# leaf earlier and no pin of it earlier than the tree's earliest. In the
# trial on the scan database of 85c0106, eleven leaves moved up and two got
# a stronger buffer, and the skew at slow on placement parasitics fell from
# 0.686 to 0.522 ns (latest pin 2.758 to 2.594 ns).
namespace eval clock_trim {
    variable skew_target 0.50
}

proc clock_trim::latest_by_leaf {bound} {
    set late {}
    set earliest 1e9
    set entries [dict get [::clock_arrivals clk] slow]
    foreach entry $entries {
        lassign $entry name time
        set earliest [expr {min($earliest, $time)}]
    }
    foreach entry $entries {
        lassign $entry name time
        if {$time <= $earliest + $bound} continue
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        set key [$net getName]
        if {![dict exists $late $key] || [dict get $late $key] < $time} {
            dict set late $key $time
        }
    }
    return [list $earliest $late]
}

# Latest and earliest slow arrival at the clock pins of a net
proc clock_trim::leaf_span {net} {
    set times {}
    foreach iterm [loads $net] {
        set time [arrival $iterm]
        if {$time >= 0} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {-1 -1}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The input net one or two levels above a leaf buffer that has room for one
# more load and is driven by a buffer, or ""
proc clock_trim::upper_net {inst} {
    set net [[$inst findITerm A] getNet]
    for {set level 0} {$level < 2} {incr level} {
        set above [driver $net]
        if {$above eq "" || ![is_buffer [$above getInst]]} {
            return ""
        }
        set net [[[$above getInst] findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set upper [driver $net]
        if {$upper eq "" || ![is_buffer [$upper getInst]]} {
            return ""
        }
        if {[llength [loads $net]] < 8} {
            return $net
        }
    }
    return ""
}

proc clock_trim::balance_late_leaves {block} {
    variable skew_target
    set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set kept_up 0
    set kept_size 0
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lassign [latest_by_leaf $skew_target] earliest late
        puts [format "Late leaves, pass %d: %d leaves over %.3f ns at slow" $pass [dict size $late] \
            [expr {$earliest + $skew_target}]]
        if {![dict size $late]} break
        set changes {}
        dict for {name latest} $late {
            set net [$block findNet $name]
            set inst [[driver $net] getInst]
            set upper [upper_net $inst]
            set master [[$inst getMaster] getName]
            if {$upper ne ""} {
                set input [$inst findITerm A]
                set old [$input getNet]
                $input disconnect
                $input connect $upper
                lappend changes [list up $net $inst $old $latest]
            } elseif {[dict exists $stronger $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
                lappend changes [list size $net $inst $master $latest]
            }
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set reverted 0
        foreach change $changes {
            lassign $change kind net inst old latest
            lassign [leaf_span $net] first last
            if {$last < 0 || $last > $latest - 0.01 || $first < $earliest} {
                if {$kind eq "up"} {
                    set input [$inst findITerm A]
                    $input disconnect
                    $input connect $old
                } else {
                    $inst swapMaster [[ord::get_db] findMaster $old]
                }
                incr reverted
                set verdict reverted
            } else {
                incr kept_[expr {$kind eq "up" ? "up" : "size"}]
                set verdict kept
            }
            puts [format "  leaf %s (%s): %s, latest %.3f -> %.3f ns, %s" [$net getName] \
                [$inst getName] [expr {$kind eq "up" ? "input one level up" : "stronger buffer"}] \
                $latest $last $verdict]
        }
        if {$reverted == [llength $changes]} break
    }
    estimate_parasitics -placement
    puts "Late leaves: $kept_up moved up a level, $kept_size given a stronger buffer"
}
