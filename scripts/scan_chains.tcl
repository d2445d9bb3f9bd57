# ----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chains traced from a database, netlist for simulation
# ----------------------------------------------------------------------------

# Every problem ends the script with a FAIL line and status 1, so that the
# simulation never runs on a netlist whose chains are not understood.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {SCAN_ODB SCAN_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(SCAN_ODB)]} {
    fail "database $::env(SCAN_ODB) not found"
}
file mkdir $::env(SCAN_OUT)

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(SCAN_ODB) holds no design"
}

# ============================================================================
# Cell classes
# ============================================================================

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d)$} $master]
}

proc is_inverter {master} {
    return [regexp {^sg13g2_inv_\d+$} $master]
}

proc is_clock_gate {master} {
    return [regexp {^sg13g2_s?lgcp_\d+$} $master]
}

proc is_flop {master} {
    return [regexp {^sg13g2_s?df} $master]
}

proc is_scan_flop {master} {
    return [regexp {^sg13g2_sdf} $master]
}

# ============================================================================
# Clock domains
# ============================================================================

# The clock port behind a net, back through the clock tree and clock gates
proc clock_port {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getId]
    if {[info exists ::clock_ports($key)]} {
        return $::clock_ports($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [master_of [$iterm getInst]]
        if {[is_buffer $master] || [is_inverter $master]} {
            set port [clock_port [[[$iterm getInst] findITerm A] getNet]]
        } elseif {[is_clock_gate $master]} {
            set port [clock_port [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    set ::clock_ports($key) $port
    return $port
}

# ============================================================================
# Scan path
# ============================================================================

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters. Each entry is a flop or a port with the count of inverters on
# the way.
proc scan_loads {net inversions} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SCD"} {
            lappend loads [list flop $inst $inversions]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set next [[$inst findITerm [expr {[is_buffer $master] ? "X" : "Y"}]] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[scan_loads $next [expr {$inversions + [is_inverter $master]}]]
            }
        }
    }
    return $loads
}

proc load_name {load} {
    lassign $load kind object
    return [expr {$kind eq "port" ? $object : [$object getName]}]
}

# ============================================================================
# Flops by domain
# ============================================================================

set domain_flops {clk 0 reg_clk 0}
set flop_count 0
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {![is_flop $master]} continue
    incr flop_count
    if {![is_scan_flop $master]} {
        fail "[$inst getName] ($master) is not a scan flop"
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $domain]} {
        fail "[$inst getName] is clocked from '$domain', which has no chain"
    }
    dict incr domain_flops $domain
    set flop_domain($inst) $domain
}

# Chain lengths as scan.tcl stitches them. The clk flops are cut into eight
# strips of the rounded-up eighth, so only the last chain can be shorter.
set main_count [dict get $domain_flops clk]
set strip [expr {($main_count + 7) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set expected($chain) [expr {max(0, min($strip, $main_count - $chain * $strip))}]
    set chain_domain($chain) clk
}
set expected(8) [dict get $domain_flops reg_clk]
set chain_domain(8) reg_clk

# ============================================================================
# Chain tracing
# ============================================================================

# A test case may alter the chains here, with the procedures above, to show
# that the check rejects them.
if {[info exists ::env(SCAN_CASE)]} {
    source $::env(SCAN_CASE)
}

set failures 0
set table [open [file join $::env(SCAN_OUT) chains.txt] w]
puts $table [format "# %-5s  %-7s  %-8s  %-10s  %s" chain length expected inversions clock]
for {set chain 0} {$chain < 9} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $port not found or not connected"
    }

    set net [$bterm getNet]
    set from $port
    set inversions 0
    set length 0
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] == 0} {
            fail "chain $chain ends at $from, which reaches no scan input or scan output"
        }
        if {[llength $loads] > 1} {
            fail "chain $chain forks at $from into [join [lmap load $loads {load_name $load}] {, }]"
        }
        lassign [lindex $loads 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            break
        }
        if {[info exists on_chain($object)]} {
            fail "chain $chain reaches [$object getName] again, which is on chain $on_chain($object)"
        }
        if {![info exists flop_domain($object)]} {
            fail "chain $chain reaches [$object getName], which was not counted as a flop"
        }
        if {$flop_domain($object) ne $chain_domain($chain)} {
            fail "chain $chain takes [$object getName] from $flop_domain($object)"
        }
        set on_chain($object) $chain
        incr length
        set from [$object getName]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends at $from, whose Q is not connected"
        }
    }

    if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain from $port arrives at $object"
    }
    puts [format "Chain %d: %d flops, %d %s, %s, %s to %s" $chain $length $inversions \
        [expr {$inversions == 1 ? "inverter" : "inverters"}] $chain_domain($chain) $port $object]
    puts $table [format "  %-5d  %-7d  %-8d  %-10d  %s" \
        $chain $length $expected($chain) $inversions $chain_domain($chain)]
    if {$length != $expected($chain)} {
        puts "FAIL chain $chain holds $length flops, expected $expected($chain)"
        incr failures
    }
}
close $table

set stitched [array size on_chain]
if {$stitched != $flop_count} {
    fail "[expr {$flop_count - $stitched}] of $flop_count flops lie on no chain"
}
if {$failures} {
    exit 1
}

# ============================================================================
# Netlist
# ============================================================================

# Fill and decap cells have no pins. Leaving them out shortens the
# simulation of a filled design by about a third.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}

# Instances and nets share one name space in Verilog but not in the database,
# so a net that is named like an instance is renamed in this copy.
set renamed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set suffix 1
        while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
            incr suffix
        }
        $net rename "${name}_net$suffix"
        lappend renamed $name
    }
}
if {[llength $renamed]} {
    puts "Renamed [llength $renamed] nets named like an instance, such as [lrange $renamed 0 2]"
}

write_verilog [file join $::env(SCAN_OUT) netlist.v]
puts "Wrote [file join $::env(SCAN_OUT) netlist.v] with $stitched flops on 9 chains"
