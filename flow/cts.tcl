# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, post-tree repair and legalization
# ----------------------------------------------------------------------------

set stage_input scan
source [file join [file dirname [info script]] common.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Clock tree
# ============================================================================

# Each clock gate stands at the median of the registers that it clocks, so
# that its weak output drives a short net into its own tree.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
    incr gates_moved
}
puts "Clock gates moved to their registers: $gates_moved"

# The platform's clock wire figure is that of Metal2. The tree is routed on
# Metal4 and Metal5, and is built and timed with Metal4's figure.
set_wire_rc -clock -layer Metal4

source [file join [file dirname [info script]] clock_leaves.tcl]
set outlying_registers [clock_leaves::detach_outliers $block]

# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered
# by eight at most. A buf_16 stage is mostly its own delay up to about 500 um
# of Metal4, so repeaters stand that far apart. At 200 um the latest
# register was clocked at 3.26 ns, at 500 um at 2.67 ns, at 800 um at 2.75 ns.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 500 \
    -distance_between_buffers 500 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none
global_connect

# ============================================================================
# Clock fanout
# ============================================================================

# The builder gives a small gated net no leaf level, so its root buffer can
# drive 16 or 32 registers against the kit's fanout limit of 8. Such loads
# are halved along their longer side until each group holds eight at most.
# The first group stays on the buffer, and each other group gets a copy of
# it beside the first, on the same input net, so that no level is added. A
# copy that would overload the input net gets a level of its own instead.
proc split_by_location {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_by_location [lrange $sorted $half end]]]
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8 || $driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set groups [split_by_location $loads]
    set input_net [[$driver findITerm A] getNet]
    set parallel [expr {[input_loads $input_net] + [llength $groups] - 1 <= 8}]
    foreach group [lrange $groups [expr {$parallel ? 1 : 0}] end] {
        set name "clock_split_$split_count"
        set master [expr {$parallel ? [$driver getMaster] : [[ord::get_db] findMaster sg13g2_buf_8]}]
        set buffer [odb::dbInst_create $block $master $name]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
        if {$parallel} {
            lassign [$driver getLocation] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block $name]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect [expr {$parallel ? $input_net : $net}]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm X] connect $group_net
        incr split_count
    }
}
puts "Clock buffers added for fanout: $split_count"

clock_leaves::attach_outliers $block $outlying_registers
clock_leaves::move_far_registers $block

# Clock cells are placed where the builder put them, and only the cells that
# they overlap move.
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists only
# now. The clocks become propagated as the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] flow_paths.tcl]
estimate_parasitics -placement

# ============================================================================
# Insertion delay and skew
# ============================================================================

# Arrivals at every register and SRAM clock pin, midway between early and
# late, by corner. report_clock_skew counts the derates and uncertainty too,
# so the spread is taken from the arrivals themselves.
proc clock_arrivals {clock} {
    sta::worst_slack_cmd max
    set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
    set pins [lsort -unique [concat [sta::all_registers -clock_pins] \
        [get_pins -of_objects $srams -filter "name == A_CLK"]]]
    set arrivals {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set found [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $found $clock]} continue
        dict for {corner time} [dict get $found $clock] {
            dict lappend arrivals $corner [list [sta::get_full_name $pin] [expr {$time * 1e9}]]
        }
    }
    return $arrivals
}

proc report_clock_arrivals {} {
    foreach clock {clk reg_clk} {
        dict for {corner pins} [clock_arrivals $clock] {
            set times [lmap entry $pins {lindex $entry 1}]
            set least [tcl::mathfunc::min {*}$times]
            set most  [tcl::mathfunc::max {*}$times]
            puts [format "Clock %-7s %-4s pins %5d  insertion %.3f to %.3f ns  mean %.3f ns  skew %.3f ns" \
                $clock $corner [llength $times] $least $most \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]]
            if {$clock ne "clk"} continue

            # Each SRAM against its bank's capture registers
            set sram {}
            set capture {}
            foreach entry $pins {
                lassign $entry name time
                if {[regexp {bank_slice\\?\[(\d+)\\?\]\.memory/memory/A_CLK} $name -> bank]} {
                    dict set sram $bank $time
                } elseif {[regexp {bank_slice\\?\[(\d+)\\?\]\.captured} $name -> bank]} {
                    dict lappend capture $bank $time
                }
            }
            if {[dict size $sram] != 7 || [dict size $capture] != 7} {
                utl::error FLW 30 "Found [dict size $sram] SRAM clock pins and capture registers of [dict size $capture] banks."
            }
            dict for {bank time} $sram {
                set earliest [tcl::mathfunc::min {*}[dict get $capture $bank]]
                puts [format "  bank %d SRAM %.3f ns, capture registers from %.3f ns, margin %.3f ns" \
                    $bank $time $earliest [expr {$earliest - $time}]]
            }
        }
    }
}

report_clock_arrivals

# ============================================================================
# Clock trim
# ============================================================================

source [file join [file dirname [info script]] clock_trim.tcl]
clock_trim::size_by_load $block
clock_trim::lighten_delay_chains $block
estimate_parasitics -placement
report_clock_arrivals
clock_trim::lighten_gate_loads $block
clock_trim::flatten_small_gates $block
clock_trim::remove_delay_buffers
clock_trim::move_to_near_leaves $block
clock_trim::balance_late_leaves $block
report_clock_arrivals

# ============================================================================
# SRAM clock pins
# ============================================================================

# The builder balances the SRAMs with the clock gates, which clocked them up
# to 0.35 ns after their banks' capture registers, and the gates' own clock
# net leads those registers by up to 1.2 ns. Each SRAM clock pin moves to the
# net that clocks its bank's capture gate, behind a chain of clock buffers
# that is as long as it can be while the pin still leads the earliest capture
# register at the slow corner. The chain length comes from the delay of its
# first buffer.
proc slow_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $found clk slow] * 1e9}]
}

proc sram_clock_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach {bank pin} $::sram_clock_pins {
        dict set arrivals $bank [slow_arrival $pin]
    }
    return $arrivals
}

# One more clock buffer between an SRAM's clock pin and its net
proc add_sram_clock_buffer {bank} {
    set input_net [$::sram_pins($bank) getNet]
    set count [llength [dict get $::sram_buffers $bank]]
    set buffer [odb::dbInst_create $::block $::clock_buffer "sram_clock_${bank}_$count"]
    lassign [$::sram_gates($bank) getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "sram_clock_${bank}_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    $::sram_pins($bank) disconnect
    [$buffer findITerm X] connect $net
    $::sram_pins($bank) connect $net
    dict lappend ::sram_buffers $bank $buffer
}

proc remove_sram_clock_buffer {bank} {
    set buffer [lindex [dict get $::sram_buffers $bank] end]
    set input_net [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm X] getNet]
    $::sram_pins($bank) disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $::sram_pins($bank) connect $input_net
    dict set ::sram_buffers $bank [lrange [dict get $::sram_buffers $bank] 0 end-1]
}

set capture_first {}
foreach entry [dict get [clock_arrivals clk] slow] {
    lassign $entry name time
    if {[regexp {bank_slice\\?\[(\d+)\\?\]\.captured} $name -> bank]} {
        if {![dict exists $capture_first $bank] || $time < [dict get $capture_first $bank]} {
            dict set capture_first $bank $time
        }
    }
}

# The chain buffers see every clock edge. As buf_2 rather than buf_8 they
# took the tree's workload power on placement parasitics from 6.718 to
# 6.461 mW in the trial on the scan database of 85c0106
# (scripts/tree_power.tcl with its sign-off activity); the SRAM clock pins
# had 58 ps of slew at slow, and each bank kept its five buffers.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set sram_clock_pins {}
set sram_buffers {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM)} continue
    regexp {bank_slice\\\[(\d+)\\\]} [$sram getName] -> bank
    set sram_gates($bank) [$block findInst "buffer/bank_slice\\\[$bank\\\].capture_gate/gate"]
    set sram_pins($bank) [$sram findITerm A_CLK]
    set old_net [$sram_pins($bank) getNet]
    $sram_pins($bank) disconnect
    $sram_pins($bank) connect [[$sram_gates($bank) findITerm CLK] getNet]
    dict set sram_buffers $bank {}
    lappend sram_clock_pins $bank [get_pins -of_objects [get_cells [$sram getName]] -filter "name == A_CLK"]

    # A leaf buffer left without loads is removed.
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads == 0 && $driver ne ""} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
    }
}

set ungated [sram_clock_arrivals]
foreach bank [dict keys $ungated] {
    add_sram_clock_buffer $bank
}
set first [sram_clock_arrivals]
foreach bank [dict keys $first] {
    set step [expr {[dict get $first $bank] - [dict get $ungated $bank]}]
    set count 0
    if {$step > 0} {
        set count [expr {int(floor(([dict get $capture_first $bank] - [dict get $ungated $bank]) / $step))}]
    }
    if {$count < 1} {
        remove_sram_clock_buffer $bank
    }
    for {set index 1} {$index < $count} {incr index} {
        add_sram_clock_buffer $bank
    }
}

# The first buffer of a chain is slower than the later ones, so chains are
# lengthened while one more buffer, at the mean delay so far, still leads the
# first capture register.
for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {bank arrival} [sram_clock_arrivals] {
        set count [llength [dict get $sram_buffers $bank]]
        if {$count == 0} continue
        set step [expr {($arrival - [dict get $ungated $bank]) / $count}]
        if {$step > 0 && $arrival + $step < [dict get $capture_first $bank]} {
            add_sram_clock_buffer $bank
            incr added
        }
    }
    if {!$added} break
}

# A chain that ends after its first capture register loses buffers until it
# leads. In one run a single removal left bank 5's SRAM 0.41 ns late.
for {set round 0} {$round < 16} {incr round} {
    set removed 0
    dict for {bank arrival} [sram_clock_arrivals] {
        if {$arrival > [dict get $capture_first $bank] && [llength [dict get $sram_buffers $bank]]} {
            remove_sram_clock_buffer $bank
            incr removed
        }
    }
    if {!$removed} break
}
dict for {bank arrival} [sram_clock_arrivals] {
    puts [format "Bank %d: SRAM clock %.3f ns behind %d buffers, first capture register %.3f ns" \
        $bank $arrival [llength [dict get $sram_buffers $bank]] [dict get $capture_first $bank]]
}

# ============================================================================
# Clock cells without loads
# ============================================================================

# Moving the SRAM clock pins and the far registers can leave a clock buffer
# with no load, and a chain above it that ends in no clock pin. They are
# removed from the leaves upward.
set dead_cells 0
for {set round 0} {$round < 32} {incr round} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
        set net [[$inst findITerm X] getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads == 0} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr dead_cells
    }
}
puts "Clock cells without loads removed: $dead_cells"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# ============================================================================
# Setup and hold repair
# ============================================================================

# Both corners are loaded, so hold is repaired at the fast and the slow corner
# together. The margin covers the step from placement to extracted
# parasitics.
# test_mode reaches the test input of every clock gate, and electrical repair
# passes over nets under case analysis, so the case is lifted around it.
source [file join [file dirname [info script]] repair.tcl]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_setup $::env(SETUP_MARGIN)
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(PLACE_MAX_UTILIZATION)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_clock_arrivals
report_worst_slack -max -digits 3
report_tns -max -digits 3
foreach corner $::env(CORNERS) {
    puts [format "Hold worst slack at %s: %.3f ns" $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD_DIR)/cts.odb
