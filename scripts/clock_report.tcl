# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay, skew and SRAM clock margins
# ----------------------------------------------------------------------------

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

# Warnings and errors of a reader, as one fault with its first lines
proc fail_on_messages {source messages} {
    set lines [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR)}]
    if {[llength $lines]} {
        fail "$source gave [llength $lines] warnings or errors"
        foreach line [lrange $lines 0 4] {
            puts "  $line"
        }
    }
}

proc finish {} {
    if {$::failures} {
        puts "FAIL: clock check at the $::corner corner found $::failures [expr {$::failures == 1 ? "fault" : "faults"}]"
        exit 1
    }
    puts "Clock check at the $::corner corner passed."
    exit 0
}

# ============================================================================
# Inputs
# ============================================================================

# Limits of the specification
set insertion_limit 2.7
set skew_limit      0.6

# One corner a session
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow typ fast}} {
    fail "corner '$corner' is none of slow, typ and fast"
    finish
}
set libraries $::env([string toupper $corner]_LIB_FILES)
set database  $::env(CLOCK_DB)
set spef      [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $libraries [list $database $::env(SDC_FILE)] $spef] {
    if {![file readable $file]} {
        fail "$file can't be read"
    }
}
if {$failures} {
    finish
}

set_thread_count $::env(NUM_CORES)
define_corners $corner
foreach library $libraries {
    utl::teeStringBegin
    read_liberty -corner $corner $library
    fail_on_messages $library [utl::teeStringEnd]
}
utl::teeStringBegin
read_db $database
fail_on_messages $database [utl::teeStringEnd]
set block [ord::get_db_block]

# A test case may alter the design here, to show that the check rejects it.
if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
fail_on_messages $::env(SDC_FILE) [utl::teeStringEnd]
if {![namespace exists ::clock_arrival]} {
    fail "the constraints did not define the clock_arrival procedures"
    finish
}

if {$spef ne ""} {
    utl::teeStringBegin
    read_spef $spef
    fail_on_messages $spef [utl::teeStringEnd]

    # The tree builder's dummy loads drive no net, so only drivers with a load
    # count as unannotated. Arrivals need only the clock nets, and the
    # sign-off SPEF leaves antenna diode pins out of some data nets.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::redirectStringEnd]
    set kind ""
    set missing {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
        if {[string trim $line] eq ""} continue
        set pin [get_pins -quiet [string trim $line]]
        if {$kind eq "" || $pin eq ""} {
            fail "the parasitic annotation report has an unknown line: $line"
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $kind eq "partially unannotated"} {
            lappend missing [string trim $line]
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] loaded nets lack parasitics in $spef, such as the net of [lindex $missing 0]"
    }
    set parasitics "SPEF $spef"
} else {
    # The tree is routed on Metal4 and Metal5, and the flow estimates its nets
    # with Metal4's figure rather than the platform's clock wire, as here.
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics "placement estimate, clock nets at Metal4 RC"
}
puts "Database:   $database"
puts "Corner:     $corner ([join [lmap library $libraries {file tail $library}] {, }])"
puts "Parasitics: $parasitics"

# ============================================================================
# Arrivals
# ============================================================================

# Arrival of the active edge at every register and SRAM clock pin, midway
# between early and late, as the port budgets count it.
sta::worst_slack_cmd max
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
set sram_clock_pins [get_pins -of_objects $srams -filter "name == A_CLK"]
set sinks [lsort -unique [concat [sta::all_registers -clock_pins] $sram_clock_pins]]

set arrivals {}
set no_edge {}
set unclocked {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        lappend no_edge [get_full_name $pin]
        continue
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock times} $found {
        if {![dict exists $times $corner]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict lappend arrivals $clock [list $pin [expr {[dict get $times $corner] * 1e9}]]
    }
}
if {[llength $no_edge]} {
    fail "[llength $no_edge] clock pins have no clock-to-output arc or drive a clock, such as [lrange $no_edge 0 2]"
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins have no clock arrival, such as [lrange $unclocked 0 2]"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

puts ""
set summary {}
puts [format "%-8s %-6s %6s %9s %9s %9s %9s" Clock Corner Pins "Min ns" "Max ns" "Mean ns" "Skew ns"]
foreach clock {clk reg_clk} {
    if {![dict exists $arrivals $clock]} {
        fail "no register or SRAM clock pin is reached by $clock"
        continue
    }
    set sorted [lsort -real -index 1 [dict get $arrivals $clock]]
    set times [lmap entry $sorted {lindex $entry 1}]
    set least [lindex $times 0]
    set most  [lindex $times end]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew  [expr {$most - $least}]
    puts [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $least $most $mean $skew]
    dict set summary $clock [list $most $skew \
        [get_full_name [lindex $sorted 0 0]] [get_full_name [lindex $sorted end 0]]]
}
dict for {clock figures} $summary {
    lassign $figures most skew earliest latest
    puts "$clock earliest at $earliest, latest at $latest"
    if {$most > $insertion_limit} {
        fail [format "%s insertion delay %.3f ns exceeds %.1f ns" $clock $most $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.3f ns exceeds %.1f ns" $clock $skew $skew_limit]
    }
}

# ============================================================================
# SRAM clock pins against capture registers
# ============================================================================

# Registers reached from a clock net through buffers and inverters
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        } else {
            lappend leaves [$inst getName]
        }
    }
    return $leaves
}

set sram_arrival {}
set capture_arrivals {}
set capture_names {}
foreach entry [expr {[dict exists $arrivals clk] ? [dict get $arrivals clk] : {}}] {
    lassign $entry pin time
    set name [get_full_name $pin]
    if {[lsearch -exact $sram_clock_pins $pin] >= 0} {
        if {![regexp {^buffer/bank_slice\\?\[(\d+)\\?\]\.} $name -> bank]} {
            fail "SRAM clock pin $name belongs to no bank_slice"
            continue
        }
        dict set sram_arrival $bank $time
    } elseif {[regexp {^buffer/bank_slice\\?\[(\d+)\\?\]\.captured} $name -> bank]} {
        dict lappend capture_arrivals $bank $time
        dict lappend capture_names $bank [[sta::sta_to_db_inst [$pin instance]] getName]
    }
}

if {[llength $sram_clock_pins] != 7} {
    fail "found [llength $sram_clock_pins] SRAM clock pins, expected 7"
}
puts ""
puts [format "%-5s %12s %14s %10s %10s" Bank "SRAM ns" "Capture ns" Registers "Margin ns"]
foreach bank {0 1 2 3 4 5 6} {
    if {![dict exists $sram_arrival $bank]} {
        fail "bank $bank has no SRAM clock arrival"
        continue
    }
    if {![dict exists $capture_arrivals $bank]} {
        fail "bank $bank has no capture register with a clock arrival"
        continue
    }

    # The capture registers must hang on the bank's own clock gate.
    set gate [$block findInst "buffer/bank_slice\\\[$bank\\\].capture_gate/gate"]
    if {$gate eq "NULL"} {
        fail "bank $bank has no capture_gate/gate instance"
    } else {
        set gated {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set gated [clock_leaves [$iterm getNet]]
            }
        }
        set stray {}
        foreach name [dict get $capture_names $bank] {
            if {[lsearch -exact $gated $name] < 0} {
                lappend stray $name
            }
        }
        if {[llength $stray]} {
            fail "[llength $stray] of bank $bank's capture registers are outside its clock gate, such as [lindex $stray 0]"
        }
    }

    set sram [dict get $sram_arrival $bank]
    set first [tcl::mathfunc::min {*}[dict get $capture_arrivals $bank]]
    set margin [expr {$first - $sram}]
    puts [format "%-5d %12.3f %14.3f %10d %10.3f" $bank $sram $first \
        [llength [dict get $capture_arrivals $bank]] $margin]
    if {$margin < 0} {
        fail [format "bank %d SRAM clock pin arrives %.3f ns after its first capture register" $bank [expr {-$margin}]]
    }
}

puts ""
finish
