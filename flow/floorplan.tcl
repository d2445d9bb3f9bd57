# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM stack, blockages, pins and scan flops
# ----------------------------------------------------------------------------

set stage_input synth
source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# Netlist clean-up
# ============================================================================

repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ABC's buffers are dropped here, and the tree and repair insert their own.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ============================================================================
# Outline
# ============================================================================

set sram_insts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq $::env(SRAM)} {
        regexp {(\d+)\D*$} [$inst getName] -> bank
        lappend sram_insts [list $bank $inst]
    }
}
set sram_insts [lsort -integer -index 0 $sram_insts]
if {[llength $sram_insts] != 7} {
    utl::error FLW 1 "Found [llength $sram_insts] instances of $::env(SRAM), expected 7."
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set rows  [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    utl::error FLW 3 "The core of $core_width x $core_height um does not lie on whole rows and sites."
}

# The outline was fixed at RTL freeze from the frozen netlist's cells and the
# SRAMs at the starting utilization, and no longer follows the netlist.
set frozen_utilization [expr {100.0 * ($::env(FROZEN_CELL_AREA) + $macro_area) / ($core_width * $core_height)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, macros %.0f um2" \
    $die_width $die_height $core_width $core_height $macro_area]
puts [format "Utilization: frozen RTL %.2f%% (cells %.0f um2), this netlist %.2f%% (cells %.0f um2)" \
    $frozen_utilization $::env(FROZEN_CELL_AREA) $utilization $cell_area]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# initialize_floorplan snaps the core to sites counted from the die's corner,
# which moves it off the 10 um margin. The core and its rows are set again
# from the margin.
set core_box [odb::Rect]
$core_box init [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin] \
    [ord::microns_to_dbu [expr {$die_width - $margin}]] [ord::microns_to_dbu [expr {$die_height - $margin}]]
$block setCoreArea $core_box
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
for {set index 0} {$index < $rows} {incr index} {
    odb::dbRow_create $block ROW_$index $site [ord::microns_to_dbu $margin] \
        [ord::microns_to_dbu [expr {$margin + $index * $row_height}]] [expr {$index % 2 ? "MX" : "R0"}] \
        HORIZONTAL $sites [$site getWidth]
}

# The frozen RTL's cell area is kept, so that later checks can size the
# outline again, and this netlist's beside it.
odb::dbDoubleProperty_create $block start_cell_area_um2 $::env(FROZEN_CELL_AREA)
odb::dbDoubleProperty_create $block netlist_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block start_macro_area_um2 $macro_area

# ============================================================================
# Tracks
# ============================================================================

# The kit's tracks miss the cells' grid. Metal1 to Metal5 take the site pitch
# in x and a ninth of the row in y, counted from the core's corner.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set track_x 0.48
set track_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_x -x_offset [expr {fmod($core_x, $track_x)}] \
        -y_pitch $track_y -y_offset [expr {fmod($core_y, $track_y)}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# SRAM stack
# ============================================================================

# Banks in two columns from the core's north edge. Top edges are given below
# the north edge and snapped to the row grid. The pins lie on the bottom edge,
# so R0 faces them south and MX north, and each pair of rows faces across one
# channel.
set sram_master [[lindex $sram_insts 0 1] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# About 300 nets cross rows B and C from the upper channel, and the global
# router sees no vertical track over a bank. A gap of 60 um gave 16,068
# overflow over the banks, so the gap takes 150 um.
set column_gap 150.0
set east_column [expr {ceil(($sram_width + $column_gap) / $site_width) * $site_width}]

set bank_rows {
    0 {0     R0}
    1 {0     R0}
    2 {281.3 MX}
    3 {281.3 MX}
    4 {487.7 R0}
    5 {487.7 R0}
    6 {769.0 MX}
}
if {$east_column + $sram_width > $core_width || 769.0 + $sram_height > $core_height} {
    utl::error FLW 2 "The SRAM stack does not fit the core of $core_width x $core_height um."
}

set sram_boxes {}
foreach entry $sram_insts {
    lassign $entry bank inst
    lassign [dict get $bank_rows $bank] below orientation
    set below [expr {round($below / $row_height) * $row_height}]
    set x [expr {$core_x + ($bank % 2) * $east_column}]
    set y [expr {$core_top - $below - $sram_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set sram_boxes $bank [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    puts [format "Bank %d: %s at (%.3f, %.3f) %s" $bank [$inst getName] $x $y $orientation]
}

cut_rows

# ============================================================================
# Blockages
# ============================================================================

# No cell under or against a bank
set halo 2.0
dict for {bank box} $sram_boxes {
    lassign $box x1 y1 x2 y2
    create_blockage -region [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}

# The pin channels hold each facing bank's capture register, first mux level,
# input drivers and up to two hold cells per input, about 7,000 um2 a bank.
# Four banks fill about a fifth of the upper channel, and the blockage leaves
# room for a third.
set stack_east [lindex [dict get $sram_boxes 1] 2]
set upper_channel [list $core_x [lindex [dict get $sram_boxes 2] 3] $stack_east [lindex [dict get $sram_boxes 0] 1]]
set lower_channel [list $core_x [lindex [dict get $sram_boxes 6] 3] [lindex [dict get $sram_boxes 6] 2] [lindex [dict get $sram_boxes 4] 1]]
create_blockage -region $upper_channel -max_density 33
create_blockage -region $lower_channel -max_density 33

# Rows B and C stand back to back, and their gap takes no cell.
create_blockage -region [list $core_x [lindex [dict get $sram_boxes 4] 3] $stack_east [lindex [dict get $sram_boxes 2] 1]]

# The column gap beside rows A, B and C is kept mostly for vertical routes.
set gap_west [lindex [dict get $sram_boxes 0] 2]
set gap_east [lindex [dict get $sram_boxes 1] 0]
foreach bank {0 2 4} {
    lassign [dict get $sram_boxes $bank] x1 y1 x2 y2
    create_blockage -region [list [expr {$gap_west + $halo}] $y1 [expr {$gap_east - $halo}] $y2] -max_density 20
}

# ============================================================================
# Pins
# ============================================================================

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

set pin_pitch 4.0
set south_band [expr {$core_top - [lindex [dict get $sram_boxes 6] 1]}]

# Clock and reset at the south-west corner, the sample input above them
place_pin -pin_name clk   -layer Metal3 -location {0 100.0} -pin_size {0.8 0.3} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location {0 120.0} -pin_size {0.8 0.3} -force_to_die_boundary

set sample_pins [concat smp_valid smp_sof [bus smp_data 32]]
set sample_end [expr {170.0 + [llength $sample_pins] * $pin_pitch}]
set_io_pin_constraint -group -order -pin_names $sample_pins -region left:170-$sample_end

# Data and estimates on the east edge, south half
set data_pins [concat out_valid [bus out_byte 8] est_valid [bus est_data 64]]
set data_start 40.0
set data_end [expr {$data_start + [llength $data_pins] * $pin_pitch}]
if {$data_end > $die_height / 2} {
    utl::error FLW 3 "The data outputs reach above the east edge's south half."
}
set_io_pin_constraint -group -order -pin_names $data_pins -region right:$data_start-$data_end

# Scan at the south edge's west end
set scan_pins [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9]]
set scan_end [expr {40.0 + [llength $scan_pins] * $pin_pitch}]
set_io_pin_constraint -group -order -pin_names $scan_pins -region bottom:40-$scan_end

# Register port in the south edge's east half, its clock and reset in the middle
set register_pins [concat [bus reg_wdata 32] [bus reg_addr 16] reg_clk reg_rst_n reg_req reg_we reg_ack [bus reg_rdata 32]]
set register_start [expr {$die_width / 2 + 40.0}]
set register_end [expr {$register_start + [llength $register_pins] * $pin_pitch}]
set_io_pin_constraint -group -order -pin_names $register_pins -region bottom:$register_start-$register_end

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Scan flops
# ============================================================================

# Flops become scan flops before the grid, since scan_replace fails once the
# grid is built. Chains are stitched after global placement.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

write_db $::env(BUILD_DIR)/floorplan.odb
