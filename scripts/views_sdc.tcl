# ----------------------------------------------------------------------------
# views_sdc.tcl
# Stand-alone constraints of one mode for integration
# ----------------------------------------------------------------------------

set mode $::env(VIEWS_MODE)
set mode_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC)] $mode]

# ============================================================================
# Design at the slow corner
# ============================================================================

# The port budgets count from a register whose clock arrival is the mean at
# the loaded corner. Setup is signed off at the slow corner, so that corner
# picks the reference registers.
set_thread_count $::env(NUM_CORES)
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC holds scan_en at 0 only under sign-off's mode variable,
# because the flow leaves it free for hold repair of the shift paths.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $mode_sdc

write_sdc -no_timestamp $::env(VIEWS_SDC)

# ============================================================================
# Content
# ============================================================================

set channel [open $::env(VIEWS_SDC)]
set text [read $channel]
close $channel

if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|sdc\.tcl).*$} $text line]} {
    utl::error FLW 61 "$::env(VIEWS_SDC) still calls a sign-off procedure: $line"
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {$delays == 0} {
    utl::error FLW 62 "$::env(VIEWS_SDC) holds no port budget."
}

set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "Mode $mode: $delays port delays, reference pins at the slow corner:"
foreach reference $references {
    puts "  [lindex [regexp -inline {\{([^\}]+)\}} $reference] 1]"
}
