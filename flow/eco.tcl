# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1

# The repair reads the routed database and sign-off's parasitics of its
# final views; other databases can be named for a trial.
set stage_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flow_paths.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Net names
# ============================================================================

source [file join [file dirname [info script]] names.tcl]

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off run's extracted parasitics are read for each corner. OpenRCX
# in this session would rewrite the routed wires, which the router then
# rejects as non-orthogonal (DRT-1010).
proc read_signoff_spef {} {
    foreach corner $::env(CORNERS) {
        set found [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
        if {[llength $found] != 1} {
            utl::error FLW 50 "Found [llength $found] SPEF files of corner $corner in $::env(ECO_SPEF_DIR)."
        }
        read_spef -corner $corner [lindex $found 0]
        puts "Parasitics of $corner from [lindex $found 0]"
    }
}
read_signoff_spef

puts "Timing before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
set hold_worst 1e3
foreach corner $::env(CORNERS) {
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]
    set hold_worst [expr {min($hold_worst, $hold)}]
    puts [format "Hold worst slack at %s: %.3f ns" $corner $hold]
}

# Limits of the clock fixes below: slew at register clock pins at the
# typical corner, and slew at the inputs of the tree's own cells at the slow
# corner.
set clock_leaf_limit  0.140
set clock_trunk_limit 0.300

# The specification's clock skew limit is 0.6 ns at every corner; the rounds
# aim for 0.55 ns at the slow corner, where the skew is widest. Its limit of
# insertion is 2.7 ns; the rounds aim for 2.65 ns at the slow corner.
set clock_skew_limit  0.55
set insertion_limit   2.65

# Slow corner arrival of clk at every register and SRAM clock pin, each
# {iterm time}
proc clock_sink_arrivals {} {
    sta::worst_slack_cmd max
    set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
    set pins [lsort -unique [concat [sta::all_registers -clock_pins] \
        [get_pins -of_objects $srams -filter "name == A_CLK"]]]
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set times [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $times clk slow]} continue
        lappend found [list [sta::sta_to_db_pin $pin] [expr {[dict get $times clk slow] * 1e9}]]
    }
    return $found
}

proc clock_skew {arrivals} {
    set times [lmap entry $arrivals {lindex $entry 1}]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Worst slew of a pin over the scenes that are named
proc pin_slew {pin scene_names} {
    array set keys [list -scenes $scene_names]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [timing_query {$vertex slew_scenes_string $edge $scenes max 0 4}]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# A timing query after a cell swap with no buffer insertion since the last
# estimate stops with EST-0104 (inconsistent parasitics state): in the third
# round of a45fcbc's run the weak-driver fix made a buf_1 a buf_8 as the
# round's first change and its next query stopped the stage. The parasitics
# are then estimated and sign-off's SPEF read again, as after the fixes
# below, and the query repeated. A query that does not stop is unchanged.
proc timing_query {script} {
    if {[catch {uplevel 1 $script} value options]} {
        if {![string match *EST-0104* $value]} {
            return -options $options $value
        }
        puts "EST-0104 on a timing query: parasitics estimated and the SPEF read again"
        estimate_parasitics -placement
        read_signoff_spef
        set value [uplevel 1 $script]
    }
    return $value
}

# Clock pins over those limits: register clock pins at typical, and the
# inputs of buffers and clock gates on clock nets at slow, counted apart
proc clock_slew_misses {} {
    set register_misses 0
    set tree_misses 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            if {[$master isSequential]} {
                if {[pin_slew $pin typ] > $::clock_leaf_limit} {
                    incr register_misses
                }
            } elseif {[pin_slew $pin slow] > $::clock_trunk_limit} {
                incr tree_misses
            }
        }
    }
    return [list $register_misses $tree_misses]
}

# The rounds stop once sign-off's extraction of the input meets setup with
# the stated margin, hold, every slew and capacitance limit, the register
# clock slew limit above, the skew and the insertion. Slew over the tree
# limit at the inputs of the tree's own cells is mended in every round but
# does not hold the rounds: what it costs shows in the skew and insertion,
# and sign-off's electrical limits cover those pins. In 363f4ca's run six
# inputs of the lane 3 clock's tree (0.32 to 0.40 ns at slow, behind a
# repair buffer on that clock's net) were the only miss left at the third
# round's input, and that round then stopped with EST-0104.
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
with_output_to_variable limits_report { report_check_types -max_slew -max_capacitance -violators }
set limit_misses [regexp -all {VIOLATED} $limits_report]
lassign [clock_slew_misses] clock_misses tree_misses
set sink_arrivals [clock_sink_arrivals]
set skew [clock_skew $sink_arrivals]
set insertion [tcl::mathfunc::max {*}[lmap entry $sink_arrivals {lindex $entry 1}]]
puts [format "Round %s input: setup %.3f ns, hold %.3f ns, slew and capacitance misses %d, clock slew misses %d, clock tree input slews over %.3f ns %d, clock skew %.3f ns, insertion %.3f ns" \
    $::env(ECO_ROUND) $setup_worst $hold_worst $limit_misses $clock_misses $clock_trunk_limit $tree_misses $skew $insertion]
if {$setup_worst >= $::env(ECO_SETUP_MARGIN) && $hold_worst >= 0 && $limit_misses == 0 && $clock_misses == 0 &&
    $skew <= $clock_skew_limit && $insertion <= $insertion_limit} {
    puts "ECO converged at round $::env(ECO_ROUND)"
    exit
}

# After the last repair the round only reads its input, so the stage ends on
# a database that sign-off's extraction has timed.
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)} {
    puts "ECO not converged after round [expr {$::env(ECO_ROUND) - 1}]"
    exit
}

# ============================================================================
# Repair
# ============================================================================

# The reset trees are those that placement's repair_design built: chains of
# up to ten buf_1 and buf_2 cells, 7 ns from a reset synchronizer to the
# farthest RESET_B pin at the slow corner, which missed recovery by 0.420 ns
# in the first routed run. Every buffer and inverter on them becomes an _8
# cell, or an _4 where it drives only registers, and the trees are then
# held: in the first round of this stage, repair_design buffered them again
# on estimates of the nets it made, and recovery fell to -4.123 ns at 1,046
# endpoints.

# Every net from a reset synchronizer's output to the registers' RESET_B
# pins, and every buffer and inverter on them
proc reset_tree {} {
    set queue {}
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    set nets [dict create]
    set insts [dict create]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set net [lindex $queue $i]
        if {[dict exists $nets [$net getName]] || [$net isSpecial]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
                dict set insts [$driver getName] $driver
                lappend queue [[$driver findITerm A] getNet]
            }
        }
    }
    return [list [dict values $nets] [dict values $insts]]
}

lassign [reset_tree] reset_nets reset_insts

# Only new and resized cells may move. Each net whose pins change loses its
# wires and is routed again.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

set upsized 0
foreach inst $reset_insts {
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} continue
    set size 4
    foreach iterm [[[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            set size 8
        }
    }
    if {$drive < $size} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$size]
        incr upsized
    }
}
puts "Reset trees: [llength $reset_nets] nets, [llength $reset_insts] buffers and inverters, $upsized made stronger"

# The test_mode tree reaches some clock gates' test enable through a buf_2
# whose slew repair_design never mends. Every buffer that drives a slew miss
# is made a buf_8.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
            puts "Slew at $pin_name: [$inst getName] becomes sg13g2_buf_8"
            $inst swapMaster $strong_buffer
        }
    }
}

# ============================================================================
# Clock skew
# ============================================================================

# Clock skew over clock_skew_limit at the slow corner. In the closing run
# of 85c0106 the skew read 0.689 ns at slow on sign-off's extraction: two
# loop registers on a leaf one level below the rest of their gate's tree,
# 1,141 um from its driver, came at 2.631 ns, eight SRAM write data
# registers below a buf_2 leaf of eight pins at 2.56 ns, and the earliest
# pins, below the estimator's solver gate, at 1.94 to 2.00 ns. A leaf whose
# latest pin is more than the limit after the earliest pin moves its
# buffer's input one level up, onto the input net of the buffer above, where
# that net has room, is driven by a buffer and is no further from the leaf
# buffer than 200 um more than its present driver; where the buffer above
# drives only this leaf, it is removed and the leaf takes its place, if the
# new wire is no more than 200 um longer than the two it replaces. A
# buf_2 or buf_4 leaf
# that can't move becomes one size stronger. A leaf whose earliest pin is
# more than the limit before the latest pin gets a buf_2 in front of its
# buffer. In the first closing run of b5db0d6 the stronger leaves of the
# SRAM write data gate came later at first, as their gate's tree took the
# extra input load, and the skew fell only from 0.612 to 0.576 ns in two
# rounds while the early leaves waited on them. The SRAM clock pins and the leaves of the
# banks' capture registers, whose order the specification fixes, are left
# alone. The next round's extraction judges the change. The changes come
# before the parasitics are estimated: made after, they stopped repair with
# EST-0104 in a trial on the database of 85c0106.
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_net_inputs {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc clock_skew_fix {arrivals limit} {
    set times [lmap entry $arrivals {lindex $entry 1}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest - $earliest <= $limit} {
        puts [format "Clock skew %.3f ns at slow: no change" [expr {$latest - $earliest}]]
        return
    }
    set leaves {}
    foreach entry $arrivals {
        lassign $entry iterm time
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [clock_net_driver $net]
        set name [$net getName]
        if {![dict exists $leaves $name]} {
            dict set leaves $name [dict create net $net driver $driver first $time last $time fixed 0]
        }
        if {[[[$iterm getInst] getMaster] isBlock] ||
            [regexp {bank_slice\\?\[\d+\\?\]\.captured} [[$iterm getInst] getName]]} {
            dict set leaves $name fixed 1
        }
        dict set leaves $name first [expr {min([dict get $leaves $name first], $time)}]
        dict set leaves $name last [expr {max([dict get $leaves $name last], $time)}]
    }
    set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
    set moved 0
    set sized 0
    set delayed 0
    # A late leaf is first mended above it. Each buffer between its gate or
    # the root and its leaf buffer that is weaker than buf_16 becomes
    # buf_16, and the leaf is then left as it is in this round; delay
    # buffers, the tree builder's and these rounds', and the SRAM clock
    # chains keep their size. In the
    # re-run of cd01777's repair stage the lane 3 clock's leaves were the
    # latest pins (2.55 to 2.63 ns at the first round's input) below a buf_8
    # branch buffer, and the round moved two of them up onto that buffer's
    # net and made four stronger. The buffer then drove 0.31 pF (0.336 ns,
    # 0.250 ns of slew at slow), the leaves came at 2.64 to 2.74 ns in the
    # next two rounds, and the early leaves of the other trees took 319 and
    # 172 buf_2 delays for them. The slews are read, for the log, before any
    # cell is swapped.
    set branches {}
    set mended_above {}
    dict for {name leaf} $leaves {
        if {[dict get $leaf last] <= $earliest + $limit || [dict get $leaf fixed]} continue
        set inst [dict get $leaf driver]
        if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        for {set level 0} {$level < 12} {incr level} {
            set up_net [[$inst findITerm A] getNet]
            if {$up_net eq "NULL"} break
            set above [clock_net_driver $up_net]
            if {$above eq "" || ![string match sg13g2_buf_* [[$above getMaster] getName]]} break
            if {[[$above getMaster] getName] ne "sg13g2_buf_16" &&
                ![regexp {delaybuf|eco_clock_delay|sram_clock} [$above getName]]} {
                set pin [sta::find_pin "[$above getName]/X"]
                set slew [expr {$pin eq "" || $pin eq "NULL" ? -1 : [pin_slew $pin slow]}]
                dict set branches [$above getName] [list $above $slew]
                dict set mended_above $name 1
            }
            set inst $above
        }
    }
    set branch_sized 0
    dict for {above_name entry} $branches {
        lassign $entry above slew
        puts [format "Clock branch %s: %s with %.3f ns of slew at slow becomes sg13g2_buf_16" \
            $above_name [[$above getMaster] getName] $slew]
        $above swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr branch_sized
    }
    dict for {name leaf} $leaves {
        if {[dict get $leaf last] <= $earliest + $limit} continue
        set driver [dict get $leaf driver]
        if {[dict get $leaf fixed] || $driver eq "" ||
            ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            puts [format "Clock leaf %s: latest pin %.3f ns at slow, left" $name [dict get $leaf last]]
            continue
        }
        if {[dict exists $mended_above $name]} {
            puts [format "Clock leaf %s: latest pin %.3f ns at slow, left below a branch made buf_16" \
                $name [dict get $leaf last]]
            continue
        }
        set input [$driver findITerm A]
        set input_net [$input getNet]
        set above [clock_net_driver $input_net]
        set upper ""
        set bypass 0
        if {$above ne "" && [string match sg13g2_buf_* [[$above getMaster] getName]]} {
            set candidate [[$above findITerm A] getNet]
            set upper_driver [expr {$candidate eq "NULL" ? "" : [clock_net_driver $candidate]}]
            set bypass [expr {[clock_net_inputs $input_net] == 1}]
            if {$upper_driver ne "" && [regexp {^sg13g2_(buf_|slgcp)} [[$upper_driver getMaster] getName]] &&
                ($bypass || ([string match sg13g2_buf_* [[$upper_driver getMaster] getName]] &&
                             [clock_net_inputs $candidate] < 8))} {
                lassign [$driver getLocation] x y
                lassign [$above getLocation] ax ay
                lassign [$upper_driver getLocation] ux uy
                set reach [expr {abs($ax - $x) + abs($ay - $y) + 200000}]
                if {$bypass} {
                    set reach [expr {$reach + abs($ux - $ax) + abs($uy - $ay)}]
                }
                if {abs($ux - $x) + abs($uy - $y) <= $reach} {
                    set upper $candidate
                }
            }
        }
        if {$upper ne ""} {
            $input disconnect
            foreach changed [list $input_net $upper] {
                if {[$changed getWire] ne "NULL"} {
                    odb::dbWire_destroy [$changed getWire]
                }
            }
            # A buffer above that drove only this leaf is taken out of the
            # chain, so that no clock cell is left without a load.
            if {$bypass} {
                odb::dbInst_destroy $above
                odb::dbNet_destroy $input_net
            }
            $input connect $upper
            incr moved
            puts [format "Clock leaf %s: latest pin %.3f ns at slow, its buffer's input moves one level up to %s%s" \
                $name [dict get $leaf last] [$upper getName] [expr {$bypass ? ", the buffer above removed" : ""}]]
        } elseif {[dict exists $stronger [[$driver getMaster] getName]]} {
            set master [dict get $stronger [[$driver getMaster] getName]]
            $driver swapMaster [[ord::get_db] findMaster $master]
            incr sized
            puts [format "Clock leaf %s: latest pin %.3f ns at slow, its buffer becomes %s" \
                $name [dict get $leaf last] $master]
        } else {
            puts [format "Clock leaf %s: latest pin %.3f ns at slow, no move found" $name [dict get $leaf last]]
        }
    }
    # Early leaves. Where every load of the net above an early leaf buffer
    # is an early leaf buffer, the one buf_2 goes in front of the buffer
    # that drives that net, which delays its leaves alike. In the signed-off
    # layout of 131d347 the rounds had put 511 buf_2 delays in front of
    # single leaves, 0.424 mW of the clock network's 6.784 mW.
    set early_drivers {}
    dict for {name leaf} $leaves {
        set driver [dict get $leaf driver]
        if {[dict get $leaf first] >= $latest - $limit || [dict get $leaf fixed] || $driver eq ""} continue
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            dict set early_drivers [$driver getName] 1
        }
    }
    set parents {}
    set grouped {}
    dict for {name leaf} $leaves {
        set driver [dict get $leaf driver]
        if {$driver eq "" || ![dict exists $early_drivers [$driver getName]]} continue
        set input_net [[$driver findITerm A] getNet]
        if {$input_net eq "NULL"} continue
        set parent [clock_net_driver $input_net]
        if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} continue
        if {[dict exists $branches [$parent getName]]} continue
        set all_early 1
        set count 0
        foreach iterm [$input_net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr count
            if {![dict exists $early_drivers [[$iterm getInst] getName]]} {
                set all_early 0
                break
            }
        }
        if {!$all_early || $count < 2} continue
        dict set parents [$parent getName] $parent
        dict set grouped $name 1
    }
    set delay_points {}
    dict for {parent_name parent} $parents {
        lappend delay_points [list $parent [$parent findITerm A] "the buffer above its leaves"]
    }
    dict for {name leaf} $leaves {
        set driver [dict get $leaf driver]
        # A clock gate that drives its few registers itself gets the buffer
        # after its gated clock output, between the gate and its registers.
        # In the second round of a45fcbc's layout the earliest pins (1.972
        # ns at slow, skew 0.719 ns) were a trellis decision store's, behind
        # its own gate, which no leaf buffer delays. In front of the gate's
        # clock input, as the rounds of f093f5f put them, 40 such delays
        # switched with every clock edge and drew 0.13 mW; after the gate
        # they switch only when the gate is open.
        if {[dict get $leaf first] >= $latest - $limit || [dict get $leaf fixed] || $driver eq ""} continue
        if {[dict exists $grouped $name]} continue
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend delay_points [list $driver [$driver findITerm A] [format "leaf %s, earliest pin %.3f ns" $name [dict get $leaf first]]]
        } elseif {[string match *slgcp* [[$driver getMaster] getName]]} {
            lappend delay_points [list $driver [$driver findITerm GCLK] [format "leaf %s, earliest pin %.3f ns" $name [dict get $leaf first]]]
        }
    }
    foreach point $delay_points {
        lassign $point driver pin what
        set buffer_name eco_clock_delay_$::env(ECO_ROUND)_$delayed
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $buffer_name]
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block $buffer_name]
        $net setSigType CLOCK
        set old_net [$pin getNet]
        if {[$pin isOutputSignal]} {
            # After a gate: the buffer takes the gate's loads.
            foreach iterm [$old_net getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $old_net
            [$buffer findITerm X] connect $net
            set where after
        } else {
            $pin disconnect
            [$buffer findITerm A] connect $old_net
            [$buffer findITerm X] connect $net
            $pin connect $net
            set where "in front of"
        }
        if {[$old_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$old_net getWire]
        }
        incr delayed
        puts [format "Clock delay: a buf_2 %s %s (%s)" $where [$driver getName] $what]
    }
    puts [format "Clock skew %.3f ns at slow: %d branches made buf_16, %d leaves moved up, %d made stronger, %d buf_2 delays (%d of them above %d leaves)" \
        [expr {$latest - $earliest}] $branch_sized $moved $sized $delayed [dict size $parents] [dict size $grouped]]
}

# SRAM banks over the insertion limit
# In the first round of 04651ba's layout one leaf buffer clocked the SRAM
# chains and the capture gates of banks 1 and 3. Its input net, from the
# delay buffer above it, ran 1.8 mm on Metal4 and Metal5 around the SRAMs of
# banks 5 and 3 (0.40 pF, where the tree stage estimated 0.12 pF), and the
# SRAM clock pins read 2.72 ns and their capture registers 2.85 ns at slow,
# over the 2.7 ns limit of insertion. The leaf moves below skip capture
# leaves, which must stay behind their SRAM. Here the leaf buffer that
# drives a late bank's SRAM chain, and so its capture gate too, takes its
# input from the net above its driver, which moves the SRAM and its capture
# registers together. Their pins then leave the skew fix's arrivals, since
# their new times are known only from the next round's extraction.
proc sram_branch_fix {arrivals limit} {
    set latest {}
    foreach entry $arrivals {
        lassign $entry iterm time
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {bank_slice\\?\[(\d+)\\?\]\.captured} [$inst getName]]} {
            regexp {bank_slice\\?\[(\d+)\\?\]} [$inst getName] -> bank
            if {![dict exists $latest $bank] || $time > [dict get $latest $bank]} {
                dict set latest $bank $time
            }
        }
    }
    set leaves {}
    foreach sram [$::block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        regexp {bank_slice\\?\[(\d+)\\?\]} [$sram getName] -> bank
        if {![dict exists $latest $bank] || [dict get $latest $bank] <= $limit} continue
        # Up the SRAM's chain to the buffer whose net has other loads
        set net [[$sram findITerm A_CLK] getNet]
        set leaf [clock_net_driver $net]
        while {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]] &&
               [clock_net_inputs [[$leaf findITerm X] getNet]] == 1} {
            set above [clock_net_driver [[$leaf findITerm A] getNet]]
            if {$above eq "" || ![string match sg13g2_buf_* [[$above getMaster] getName]]} break
            set leaf $above
        }
        if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
            puts [format "Bank %s: latest pin %.3f ns at slow, no leaf buffer found" $bank [dict get $latest $bank]]
            continue
        }
        dict lappend leaves [$leaf getName] $bank
    }
    set moved {}
    dict for {name banks} $leaves {
        set leaf [$::block findInst $name]
        set input [$leaf findITerm A]
        set input_net [$input getNet]
        set above [clock_net_driver $input_net]
        set upper "NULL"
        if {$above ne "" && [string match sg13g2_buf_* [[$above getMaster] getName]]} {
            set upper [[$above findITerm A] getNet]
        }
        if {$upper eq "NULL" || [clock_net_driver $upper] eq ""} {
            puts "Banks $banks: leaf buffer $name left, no buffer above it"
            continue
        }
        set bypass [expr {[clock_net_inputs $input_net] == 1}]
        $input disconnect
        foreach changed [list $input_net $upper] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        if {$bypass} {
            odb::dbInst_destroy $above
            odb::dbNet_destroy $input_net
        }
        $input connect $upper
        lappend moved $leaf
        puts [format "Banks %s: leaf buffer %s moves its input one level up to %s%s" \
            [join $banks ", "] $name [$upper getName] [expr {$bypass ? ", the buffer above removed" : ""}]]
    }
    # Clock pins below the moved leaves
    set below {}
    set nets [lmap leaf $moved {[$leaf findITerm X] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match *gcp* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                dict set below $iterm 1
            }
        }
    }
    puts "SRAM leaf buffers moved up: [llength $moved], clock pins below them: [dict size $below]"
    return [lmap entry $arrivals {
        if {[dict exists $below [lindex $entry 0]]} continue
        set entry
    }]
}

set sink_arrivals [sram_branch_fix $sink_arrivals $insertion_limit]
clock_skew_fix $sink_arrivals $clock_skew_limit

# Before repair, parasitics are estimated from the placement and the SPEF
# is read again over them, so that every routed net keeps its extracted
# parasitics and each net that repair makes or changes gets an estimate from
# where its cells stand. Without the estimates, repair timed its new nets as
# wireless (EST-0027), and a buf_1 that it added on the loop's state decode
# drove 485 fF at a slew of 3.0 ns in sign-off. Estimating before the cell
# swaps above stopped repair_design with EST-0104.
estimate_parasitics -placement
read_signoff_spef

foreach net $reset_nets { $net setDoNotTouch 1 }
foreach inst $reset_insts { $inst setDoNotTouch 1 }

# ============================================================================
# Nets that the extraction reads longer than the estimates
# ============================================================================

# The routed wires of some nets are far longer than placement estimates. In
# the first closing run toward release 1.1 the worst setup paths each held
# one weak gate on such a net (a nand3_1 driving 157 fF at a slew of 2.1 ns
# in an estimator lane, an o21ai_1 driving 143 fF at 2.1 ns in the
# combiner), 1.7 ns of delay where repair, timing the net on its estimate,
# saw none to mend. Four registers drove 302 to 331 fF against their 300 fF
# limit: one through a scan connection across the die, one through three
# antenna diodes left where its loads had stood before a later repair
# buffered them. repair_design found these on the extraction and changed
# nothing, since it places buffers along the estimated tree. The fixes below
# work from the extraction itself.
namespace eval extraction_fixes {
    variable count 0
}

proc extraction_fixes::sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer beside the driver takes the loads that are given.
proc extraction_fixes::buffer_loads {net driver loads master prefix} {
    variable count
    lassign [$driver getAvgXY] found x y
    set name ${prefix}_$count
    incr count
    # In the third round of 363f4ca's run this insertion, after two buffers
    # made buf_8, stopped with EST-0104 as the queries above did.
    timing_query {insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] \
        -load_pins [lmap load $loads {sta_pin $load}] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name $name}
}

# A driver over its capacitance limit gets the antenna diodes of its net
# moved beside it, and its loads more than 100 um away get a buffer beside
# it. Destroying the diodes instead crashed the antenna repair after
# detailed routing (signal 11 in RepairAntennas::setDiodeLoc) in the third
# closing run.
proc extraction_fixes::capacitance {} {
    with_output_to_variable report { report_check_types -max_capacitance -violators }
    set nets 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set driver [sta::sta_to_db_pin [get_pins $pin_name]]
        if {$driver eq "NULL" || ![$driver isOutputSignal]} continue
        set net [$driver getNet]
        lassign [$driver getAvgXY] found dx dy
        set far {}
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                [$iterm getInst] setPlacementStatus PLACED
                [$iterm getInst] setLocation $dx $dy
                incr diodes
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > 100000} {
                lappend far $iterm
            }
        }
        if {[llength $far]} {
            buffer_loads $net $driver $far sg13g2_buf_4 eco_cap
        }
        puts "Capacitance at $pin_name: $diodes antenna diodes moved, [llength $far] far loads buffered"
        incr nets
    }
    puts "Capacitance misses mended: $nets"
}

# A signal driver with more than slew_limit (ns) of slew at the slow corner
# on a path with less than slack_limit (ns) of setup slack gets a buf_8
# beside it for all its loads. A buffer becomes a buf_8 from buffer_limit
# on: in trial 11 a fanout tree of buf_1 cells at 0.29 to 0.59 ns of slew,
# 0.35 to 0.53 ns a stage, missed setup by 0.079 ns.
proc extraction_fixes::weak_drivers {slew_limit buffer_limit slack_limit} {
    set strong [[ord::get_db] findMaster sg13g2_buf_8]
    set sized 0
    set buffered 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
            set pin [sta_pin $iterm]
            set slew [timing_query {get_property $pin slew_max}]
            set buffer [regexp {^sg13g2_buf_[124]$} [$master getName]]
            if {$slew eq "" || $slew <= ($buffer ? $buffer_limit : $slew_limit)} continue
            set slack [timing_query {get_property $pin slack_max}]
            if {$slack eq "" || $slack >= $slack_limit} continue
            if {$buffer} {
                $inst swapMaster $strong
                incr sized
            } else {
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                    }
                }
                if {![llength $loads]} continue
                buffer_loads $net $iterm $loads sg13g2_buf_8 eco_drive
                incr buffered
            }
            puts [format "Slew %.3f ns, slack %.3f ns at %s (%s)" $slew $slack [get_full_name $pin] [$master getName]]
        }
    }
    puts "Weak drivers: $sized buffers made buf_8, $buffered cells given a buf_8"
}

# Register clock pins over clock_leaf_limit of slew at the typical corner
# (150 ps is sign-off's limit) stand at the
# far ends of a leaf net, whose loads can lie 600 um apart (the buffer's
# per-bank control registers beside their SRAMs). Hot pins within 150 um of
# each other form a group, and each group, with the leaf's other loads
# within 150 um of its centre, gets a copy of the leaf's buffer at that
# centre, on the leaf buffer's own input net, so that no level is added and
# the far pins are clocked no later than before. Where the leaf is driven by
# a clock gate, or its input net has eight loads, a buf_8 is added below
# the leaf instead. Sign-off judges the clock slew at register and clock
# gate pins. In trial 10 one added buffer at the centre of all hot pins of
# a leaf took none of them (234 to 262 ps at the worst pin), and skew rose
# from 0.611 to 0.687 ns.
proc extraction_fixes::typical_slew {iterm} {
    return [pin_slew [sta_pin $iterm] typ]
}

proc extraction_fixes::leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc extraction_fixes::input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc extraction_fixes::clock_leaves {limit} {
    variable count
    set hot [dict create]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set slew [typical_slew $iterm]
        if {$slew > $limit} {
            dict lappend hot [[$iterm getNet] getName] $iterm
            puts [format "Clock slew %.3f ns at the typical corner at %s" $slew [$inst getName]]
        }
    }
    set buffers 0
    dict for {name iterms} $hot {
        set net [[lindex $iterms 0] getNet]
        set groups {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [[lindex $groups $i 0] getAvgXY] found gx gy
                if {abs($x - $gx) + abs($y - $gy) <= 150000} {
                    lset groups $i [concat [lindex $groups $i] [list $iterm]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $iterm]
            }
        }
        set taken {}
        foreach group $groups {
            # A buffer made for an earlier group may have taken some of this
            # group's pins among its nearby loads.
            set group [lmap iterm $group {
                if {[$iterm getNet] ne $net} continue
                set iterm
            }]
            if {![llength $group]} continue
            set cx [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 1}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 2}]] / [llength $group]}]
            set loads $group
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [lsearch -exact $loads $load] >= 0 || [lsearch -exact $taken $load] >= 0} continue
                lassign [$load getAvgXY] found x y
                if {abs($x - $cx) + abs($y - $cy) <= 150000} {
                    lappend loads $load
                }
            }
            lappend taken {*}$loads
            set buffer_name eco_clock_$count
            incr count
            set driver [leaf_driver $net]
            set input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
            # A copy that took every load left of the leaf would leave its
            # buffer driving nothing, as clock_far_leaf_6 in the closing run
            # of 85c0106, so such a group gets a buf_8 below the leaf.
            if {$input ne "NULL" && [$input getNet] ne "NULL" && [input_count [$input getNet]] < 8 &&
                [llength $loads] < [input_count $net]} {
                set copy [odb::dbInst_create $::block [$driver getMaster] $buffer_name]
                $copy setLocation $cx $cy
                $copy setPlacementStatus PLACED
                set copy_net [odb::dbNet_create $::block $buffer_name]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect [$input getNet]
                foreach load $loads {
                    $load disconnect
                    $load connect $copy_net
                }
                [$copy findITerm X] connect $copy_net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                set kind "a copy of [[$driver getMaster] getName] on [[$input getNet] getName]"
            } else {
                insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $name] \
                    -load_pins [lmap load $loads {sta_pin $load}] \
                    -location [list [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]] \
                    -buffer_name $buffer_name -net_name $buffer_name
                [[lindex $loads 0] getNet] setSigType CLOCK
                set kind "a buf_8 below the leaf"
            }
            incr buffers
            puts "Clock leaf $name: $kind for [llength $group] far pins and [expr {[llength $loads] - [llength $group]}] other loads"
        }

    }
    puts "Clock leaves given far buffers: [dict size $hot], buffers: $buffers"
}

# Inputs of the tree's own buffers and clock gates over clock_trunk_limit
# of slew at the slow corner lie on nets that the extraction reads far
# slower than the tree builder's estimate. In the third closing run toward
# 1.1 one buf_16 (delaybuf_65_clk) drove the leaves of SRAM banks 0 to 4
# and 6 (a leaf a pair of banks), the buffer that leads to bank 5 and the
# leaf of the loop's phase gate over
# 3,966 um of routed wire, 441 um of it on Metal2 up the channel between the
# two SRAM columns, where global routing left the net below its clock
# layers: 862 fF against the builder's estimate of 416 fF, and 0.94 ns of
# slew at the leaf of banks 1 and 3, which was reached 0.84 ns after the
# driver. Every clock pin below that buffer was clocked 2.240 to 2.832 ns
# after the clock port at slow, every other one 1.889 to 2.425 ns, so the
# latest pin and the skew missed their limits. The next slowest tree input
# had 0.280 ns. Each such input, slowest first, gets a copy of its net's
# driver beside that driver, on the driver's own input net, and leaves the
# shared net, so that no level is added and each far cluster has a wire of
# its own. The driver keeps at least one load, and its input net no more
# than eight.
proc extraction_fixes::clock_trunks {limit} {
    variable count
    set hot [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set slew [pin_slew [sta_pin $iterm] slow]
            if {$slew > $limit} {
                dict lappend hot [$net getName] [list $slew $iterm]
            }
        }
    }
    set copies 0
    set left 0
    dict for {name entries} $hot {
        set net [$::block findNet $name]
        set driver [leaf_driver $net]
        set input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
        foreach entry [lsort -real -decreasing -index 0 $entries] {
            lassign $entry slew iterm
            set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$input eq "NULL" || [$input getNet] eq "NULL" ||
                ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
                [input_count [$input getNet]] >= 8 || [input_count $net] <= 1} {
                puts [format "Clock tree input %s at %.3f ns of slew at slow: left on %s" $load $slew $name]
                incr left
                continue
            }
            set copy_name eco_trunk_$count
            incr count
            set copy [odb::dbInst_create $::block [$driver getMaster] $copy_name]
            lassign [$driver getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $::block $copy_name]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [$input getNet]
            $iterm disconnect
            $iterm connect $copy_net
            [$copy findITerm X] connect $copy_net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts [format "Clock tree input %s at %.3f ns of slew at slow: a copy of %s (%s) on %s" \
                $load $slew [$driver getName] [[$driver getMaster] getName] [[$input getNet] getName]]
            incr copies
        }
    }
    puts "Clock tree inputs given a copy of their driver: $copies, left on their net: $left"
}

extraction_fixes::capacitance
extraction_fixes::weak_drivers 0.75 0.4 0.5
extraction_fixes::clock_trunks $clock_trunk_limit
extraction_fixes::clock_leaves $clock_leaf_limit

# A cell swapped or a net changed after the estimate stops repair with
# EST-0104 unless a buffer insertion follows it. In the third round of the
# first closing run of b5db0d6 one weak buffer made buf_8 was the only
# change, and repair stopped. The parasitics are estimated and the SPEF is
# read again over them once the fixes are made.
estimate_parasitics -placement
read_signoff_spef

# Routes around the SRAM channels left weak cells on long wires (an
# a221oi_1 at 0.28 pF and a slew of 5.4 ns on global routes), which
# repair_design mends. test_mode's case analysis is lifted around it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Repair aims past the stop margin, since sign-off's extraction of the
# repaired nets read 0.1 ns worse than their estimates in the closing run of
# release 1.0.
# Setup repair sizes gates and swaps pins first, then clones gates; it
# inserts no buffer here. Its buffering pass strung rebuffer chains on some
# paths: in the first round of 04651ba's layout one chain of 52 buf_1 cells
# stood within 60 um on the bank request path, and the second round's input
# read -2.233 ns at sign-off through it, where the repair's own estimate had
# reached -0.700 ns. Removing such chains on the routed database stops the
# incremental global route with GRT-0703 (no segment at a pin), in the first
# closing run toward 1.1 and again in a trial on that round. Long wires get
# their buffers from the extraction fixes above and from repair_design.
repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -repair_tns $::env(PLACE_TNS_END_PERCENT) \
    -skip_buffering -skip_gate_cloning -max_utilization $::env(PLACE_MAX_UTILIZATION)
puts "After sizing"
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -repair_tns $::env(PLACE_TNS_END_PERCENT) \
    -skip_buffering -max_utilization $::env(PLACE_MAX_UTILIZATION)
puts "After setup repair"
report_worst_slack -max -digits 3
global_connect

# Hold is repaired to 0.15 ns on the estimates: at 0.05 ns the second round
# of the third closing run left the SRAM address of the late banks 0.066 ns
# short on the extraction, and trial 12 met hold at every corner with 0.15.
repair_timing -hold -hold_margin 0.15 -max_utilization $::env(PLACE_MAX_UTILIZATION)

# Hold repair puts its buffer at the driver, and in the second full run one
# such buffer drove 409 fF across a channel. The limits are repaired again.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
puts "After repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
foreach corner $::env(CORNERS) {
    puts [format "Hold worst slack at %s: %.3f ns" $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}
foreach net $reset_nets { $net setDoNotTouch 0 }
foreach inst $reset_insts { $inst setDoNotTouch 0 }

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
puts "Cells added or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# Clock trunks below Metal4
source [file join [file dirname [info script]] clock_routes.tcl]
clock_routes::hold_trunks $block $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) Metal4-Metal5
global_connect

# ============================================================================
# Route
# ============================================================================

set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set_thread_count 8
detailed_route -output_drc $::env(BUILD_DIR)/${stage_output}_drc.rpt -droute_end_iter 64 -verbose 1

# Each router pass can break antenna rules on nets it rerouted, so repair
# and routing alternate until none is left, three rounds at most. In the
# first round of this stage, one round left 11 nets (ratio up to 263).
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $::env(BUILD_DIR)/${stage_output}_antennas_$round.rpt]} break
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_placement
    detailed_route -output_drc $::env(BUILD_DIR)/${stage_output}_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
puts "Antenna violations left: [check_antennas -report_file $::env(BUILD_DIR)/${stage_output}_antennas.rpt]"
report_design_area
write_db $::env(BUILD_DIR)/$stage_output.odb
