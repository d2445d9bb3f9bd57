# ----------------------------------------------------------------------------
# route_start.tcl
# Whether detailed routing may start
# ----------------------------------------------------------------------------

# Detailed routing starts only with setup at the slow corner, OCV and
# uncertainty in, within 1.0 ns of met on global routing's fitted estimate
# (flow/estimate_rc.tcl), which the global-route stage writes to
# grt_setup.txt after its database. The repair rounds on the routed
# database closed a first-round input of -1.018 ns in four rounds (release
# 1.2), so a start within this costs less than another tree and global
# route. A run that misses it is mended before routing.
#
# route.tcl sources this file. It also runs alone under tclsh:
#   tclsh flow/route_start.tcl FILE
# which prints the verdict and exits with 1 unless routing may start.

namespace eval route_start {
    variable limit_ns -1.0
}

# An empty string if routing may start, else the reason it may not.
proc route_start::judge {file_name} {
    variable limit_ns
    if {![file readable $file_name]} {
        return "$file_name can't be read, so global routing's setup is unknown"
    }
    set channel [open $file_name]
    set text [string trim [read $channel]]
    close $channel
    if {![regexp {^setup_slow_ns (\S+)$} $text -> setup] || ![string is double -strict $setup]} {
        return "$file_name does not read \"setup_slow_ns VALUE\": $text"
    }
    if {$setup < $limit_ns} {
        return [format "setup at global routing reads %.3f ns at the slow corner on the fitted estimate, outside %.1f ns of met" \
            $setup [expr {-$limit_ns}]]
    }
    return ""
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    set reason [route_start::judge [lindex $argv 0]]
    if {$reason ne ""} {
        puts "FAIL: $reason"
        exit 1
    }
    puts "Detailed routing may start: [string trim [read [open [lindex $argv 0]]]]"
}
