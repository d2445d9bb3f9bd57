# ----------------------------------------------------------------------------
# views_liberty.tcl
# Liberty timing model of one corner
# ----------------------------------------------------------------------------

set corner_name $::env(VIEWS_CORNER)
set corner [lindex [split $corner_name _] 0]

# write_timing_model counts an input's driving cell into every arc of that
# input, so the model is written from an SDC without set_driving_cell.
set channel [open $::env(VIEWS_MODEL_SDC)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell.*$} $text line]} {
    utl::error FLW 63 "$::env(VIEWS_MODEL_SDC) sets a driving cell: $line"
}

# ============================================================================
# Design at one corner
# ============================================================================

# With several corners in one session the fast model gets the slow delays,
# so every corner is written by a session of its own.
set_thread_count $::env(NUM_CORES)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(VIEWS_DB)

# A load set after the SPEF is timed wrongly, so the constraints come first.
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef -corner $corner $::env(VIEWS_SPEF)

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name stc_detector_$corner_name -cell_name stc_detector $::env(VIEWS_LIB)

# ============================================================================
# Supply pins
# ============================================================================

# The model gives the supply ports as plain inputs, which the netlist does
# not have. They become the pg_pin groups that the LEF's supply pins match.
set channel [open $::env(VIEWS_LIB)]
set text [read $channel]
close $channel

if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;\n} $text line voltage]} {
    utl::error FLW 64 "$::env(VIEWS_LIB) gives no nominal voltage."
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set name [$bterm getName]
    set pin_group "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    set pg_group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[regsub $pin_group $text $pg_group text] != 1} {
        utl::error FLW 65 "$::env(VIEWS_LIB) has no plain input pin $name to turn into a supply pin."
    }
    append voltage_maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
}
set text [string map [list $line "$line$voltage_maps"] $text]

set channel [open $::env(VIEWS_LIB) w]
puts -nonewline $channel $text
close $channel
