# ----------------------------------------------------------------------------
# power_breakdown.tcl
# Workload power of the routed database, cell by cell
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
        puts "FAIL: power breakdown found $::failures [expr {$::failures == 1 ? "fault" : "faults"}]"
        exit 1
    }
    puts "Power breakdown written to $::raw_file."
    exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set libraries $::env(POWER_LIBS)
set database  $::env(POWER_DB)
set spef      $::env(POWER_SPEF)
set activity  $::env(POWER_ACTIVITY)
set clocks    $::env(POWER_CLOCKS)
set raw_file  $::env(POWER_RAW)
foreach file [concat $libraries [list $database $spef $activity]] {
    if {![file readable $file]} {
        fail "$file can't be read"
    }
}
if {$failures} {
    finish
}

foreach library $libraries {
    utl::teeStringBegin
    read_liberty $library
    fail_on_messages $library [utl::teeStringEnd]
}
utl::teeStringBegin
read_db $database
fail_on_messages $database [utl::teeStringEnd]
set block [ord::get_db_block]

# The tree builder writes a slash inside a kept module's name as \/, while
# the extracted parasitics and the activity name it /. Names are unescaped in
# memory only.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# Parasitics
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
utl::teeStringBegin
read_spef $spef
fail_on_messages $spef [utl::teeStringEnd]
sta::set_path_divider /

# Port conditions of the constraints
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Workload activity
# The file sets every pin's toggle rate and duty from the sign-off run's
# gate-level simulation, in that run's own namespace.
namespace eval ::so {}
utl::teeStringBegin
source $activity
fail_on_messages $activity [utl::teeStringEnd]

# Every connected signal pin must carry the workload's activity, or the
# activity belongs to another netlist.
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] pins have no workload activity, for example [lindex $unannotated 0]"
}

if {$failures} {
    finish
}

# ============================================================================
# Cell kinds
# ============================================================================

# One kind per master: sram, clock_gate, register, buffer, inverter, logic or
# physical (filler, decap and antenna diode)
set kinds {}
set clock_pins {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set cell [get_lib_cells -quiet */$name]
        if {$cell eq ""} {
            continue
        }
        set kind logic
        if {[$master getType] ni {CORE BLOCK}} {
            set kind physical
        } elseif {[get_property $cell is_memory]} {
            set kind sram
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        }
        foreach pin [get_lib_pins -of_objects $cell] {
            set pin_name [get_property $pin name]
            if {$pin_name eq "GCLK"} {
                set kind clock_gate
            }
            if {[get_property $pin is_register_clock] && $kind ne "sram"} {
                set kind register
            }
            if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
                dict lappend clock_pins $name $pin_name
            }
        }
        dict set kinds $name $kind
    }
}

proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[dict exists $::kinds $master]} {
        return [dict get $::kinds $master]
    }
    return none
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Inputs on a cell's output net, antenna diodes aside, or -1 for an
# unconnected output
proc fanout {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return -1
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [kind_of [$iterm getInst]] ne "physical"} {
            incr count
        }
    }
    return $count
}

# ============================================================================
# Clock network
# ============================================================================

# Walk each clock from its port through buffers, inverters and clock gates.
# Every register, SRAM and gate records the gate nearest above it, and every
# network cell its parent, so the sinks can be counted per cell.
set parent   {}
set network  {}
set sinks    {}
set loose    {}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "clock port $clock is missing or unconnected"
        continue
    }
    set queue [list [list [$port getNet] - - $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net above gate root
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [kind_of $inst] eq "physical"} {
                continue
            }
            set name [$inst getName]
            set pin  [[$iterm getMTerm] getName]
            set kind [kind_of $inst]
            set master [[$inst getMaster] getName]
            set clocked [expr {[dict exists $clock_pins $master] && $pin in [dict get $clock_pins $master]}]
            if {$kind in {buffer inverter}} {
                dict set parent $name $above
                dict set network $name $root
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next $name $gate $root]
                }
            } elseif {$kind eq "clock_gate" && $clocked} {
                dict set parent $name $above
                dict set network $name $root
                dict set sinks $name [list clock_gate $gate $root]
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next $name $name $root]
                }
            } elseif {$kind in {register sram} && $clocked} {
                dict set parent $name $above
                dict set sinks $name [list $kind $gate $root]
            } else {
                lappend loose "$name/$pin"
            }
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] clock loads are neither network cells nor clock pins, for example [lindex $loose 0]"
}

# First component of a name, the unit's instance at the top
proc component {name} {
    set slash [string first / $name]
    if {$slash < 0} {
        return -
    }
    return [string range $name 0 [expr {$slash - 1}]]
}

# Sinks below every network cell, by component and by whether a gate is
# above them (free, gated or sram)
set below {}
dict for {name sink} $sinks {
    lassign $sink kind gate
    if {$kind eq "clock_gate"} {
        continue
    }
    if {$kind eq "sram"} {
        set key [component $name]:sram
    } elseif {$gate eq "-"} {
        set key [component $name]:free
    } else {
        set key [component $name]:gated
    }
    set cell [dict get $parent $name]
    while {$cell ne "-"} {
        dict set below $cell $key [expr {[dict exists $below $cell $key] ? [dict get $below $cell $key] + 1 : 1}]
        set cell [dict get $parent $cell]
    }
}

# ============================================================================
# Owners of cells at the top
# ============================================================================

# A cell at the top of the hierarchy (a repair buffer) belongs to the
# component that drives its input, traced back through other such buffers.
proc driver_component {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {![info exists net]} {
            return -
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -
        }
        set unit [component [$driver getName]]
        if {$unit ne "-"} {
            return $unit
        }
        unset net
        set inst $driver
    }
    return -
}

# ============================================================================
# Power by cell
# ============================================================================

set scene  [sta::cmd_scene]
set out    [open $raw_file w]
set totals {0.0 0.0 0.0}
set count  0

puts $out "\[inputs\]"
puts $out "database\t$database"
puts $out "parasitics\t$spef"
puts $out "activity\t$activity"
foreach library $libraries {
    puts $out "liberty\t$library"
}

puts $out "\[cells\]"
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    set name [$inst getName]
    if {$kind eq "none"} {
        fail "$name has no Liberty cell"
        continue
    }
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        fail "$name is missing from the timer's netlist"
        continue
    }
    set power [sta::instance_power $sta_inst $scene]
    if {[llength $power] != 4} {
        fail "no power for $name"
        continue
    }
    lassign $power internal switching leakage
    if {[dict exists $network $name]} {
        set owner clock
    } elseif {$kind eq "physical"} {
        set owner -
    } elseif {[component $name] ne "-"} {
        set owner [component $name]
    } elseif {$internal + $switching == 0.0} {
        set owner -
    } else {
        set owner [driver_component $inst]
    }
    puts $out [join [list $name [[$inst getMaster] getName] $kind $owner $internal $switching $leakage] \t]
    lset totals 0 [expr {[lindex $totals 0] + $internal}]
    lset totals 1 [expr {[lindex $totals 1] + $switching}]
    lset totals 2 [expr {[lindex $totals 2] + $leakage}]
    incr count
}

# ============================================================================
# Clock network, sinks and gates
# ============================================================================

proc activity_of {name pin} {
    set found [sta::find_pin $name/$pin]
    if {$found eq "NULL" || $found eq ""} {
        fail "pin $name/$pin not found"
        return {0 0 missing}
    }
    return [get_property $found activity]
}

puts $out "\[clocks\]"
foreach clock $clocks {
    puts $out [join [concat $clock [lrange [get_property [get_ports $clock] activity] 0 1]] \t]
}

puts $out "\[network\]"
dict for {name root} $network {
    set counts {}
    if {[dict exists $below $name]} {
        dict for {unit number} [dict get $below $name] {
            lappend counts $unit=$number
        }
    }
    puts $out [join [list $name $root [dict get $parent $name] [fanout [$block findInst $name]] [join $counts ,]] \t]
}

# Registers with their clock gate and output activity
puts $out "\[sinks\]"
dict for {name sink} $sinks {
    lassign $sink kind gate root
    set inst [$block findInst $name]
    set rate 0
    set duty 0
    if {$kind eq "register"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lassign [activity_of $name [[$iterm getMTerm] getName]] rate duty
                break
            }
        }
    }
    puts $out [join [list $name $kind $gate $root [dict get $parent $name] $rate $duty] \t]
}

# Gates with the toggle rates of their clock input and output, and the duty
# of their enable
puts $out "\[gates\]"
dict for {name sink} $sinks {
    if {[lindex $sink 0] ne "clock_gate"} {
        continue
    }
    lassign [activity_of $name CLK]  clock_rate
    lassign [activity_of $name GCLK] gated_rate
    lassign [lrange [activity_of $name GATE] 1 1] enable_duty
    puts $out [join [list $name $clock_rate $gated_rate $enable_duty] \t]
}

# SRAM enables
puts $out "\[srams\]"
dict for {name sink} $sinks {
    if {[lindex $sink 0] ne "sram"} {
        continue
    }
    set row [list $name]
    foreach pin {A_CLK A_MEN A_REN A_WEN} {
        lappend row {*}[lrange [activity_of $name $pin] 0 1]
    }
    puts $out [join $row \t]
}

puts $out "\[totals\]"
puts $out [join [concat $count $totals] \t]
puts $out "\[end\]"
close $out

puts [format "Cells %d, internal %.4f mW, switching %.4f mW, leakage %.4f mW" $count \
    [expr {[lindex $totals 0] * 1e3}] [expr {[lindex $totals 1] * 1e3}] [expr {[lindex $totals 2] * 1e3}]]
finish
