# ----------------------------------------------------------------------------
# views_read_back.tcl
# Read-back of the hand-off views beside the kit
# ----------------------------------------------------------------------------

set failures 0

# One line an item, with the first few faults under a failure
proc judge {item faults} {
    if {[llength $faults] == 0} {
        puts "PASS: $item"
        return
    }
    incr ::failures
    puts "FAIL: $item ([llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}])"
    foreach fault [lrange $faults 0 4] {
        puts "  $fault"
    }
}

# Warnings and errors that a reader printed
proc reader_messages {text} {
    return [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR)}]
}

# Reads a view and returns whether the reader finished, with the warnings and
# errors that it printed. A reader that stops the script is caught, so that
# its view still gets a FAIL line.
proc read_view {command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set faults [reader_messages [utl::teeStringEnd]]
    if {$failed} {
        lappend faults $message
    }
    return [list [expr {!$failed}] $faults]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc finish {} {
    if {$::failures} {
        puts "FAIL: read-back of $::views found $::failures [expr {$::failures == 1 ? "fault" : "faults"}]"
        exit 1
    }
    puts "Read-back of $::views passed."
    exit 0
}

# ============================================================================
# Views and kit
# ============================================================================

set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)
set kit     $::env(PLATFORM_DIR)
set sram    $::env(SRAM)

# Corners of the views, with the cell and SRAM Liberty of the kit, the nominal
# voltage and temperature. The kit's SRAM has no -40 C view, so the fast
# corner reads its -55 C view, as the flow does.
set corners {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.08 125}
    typ_1p20V_25C   {typ_1p20V_25C   typ_1p20V_25C   1.20 25}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C 1.32 -40}
}

set lef     $views/$design.lef
set gds     $views/$design.gds
set netlist $views/$design.v
set files   [list $lef $gds $netlist]
dict for {corner setting} $corners {
    lappend files $views/${design}_$corner.lib $views/${design}_$corner.spef
}
foreach mode {func shift} {
    lappend files $views/${design}_$mode.sdc
}

set missing {}
foreach file $files {
    if {![file readable $file]} {
        lappend missing "$file can't be read"
    }
}
judge "views present" $missing

set kit_lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/$sram.lef]
set kit_files $kit_lefs
dict for {corner setting} $corners {
    lassign $setting cell_corner sram_corner
    lappend kit_files $kit/lib/sg13g2_stdcell_$cell_corner.lib $kit/lib/${sram}_$sram_corner.lib
}
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
lappend kit_files $layer_map
set missing {}
foreach file $kit_files {
    if {![file readable $file]} {
        lappend missing "$file can't be read"
    }
}
judge "kit views present" $missing
if {$failures} {
    finish
}

# ============================================================================
# Kit
# ============================================================================

set_thread_count $::env(NUM_CORES)
define_corners {*}[dict keys $corners]
set kit_faults {}
utl::teeStringBegin
foreach file $kit_lefs {
    if {[catch {read_lef $file} message]} {
        lappend kit_faults "$file: $message"
    }
}
dict for {corner setting} $corners {
    lassign $setting cell_corner sram_corner
    foreach file [list $kit/lib/sg13g2_stdcell_$cell_corner.lib $kit/lib/${sram}_$sram_corner.lib] {
        if {[catch {read_liberty -corner $corner $file} message]} {
            lappend kit_faults "$file: $message"
        }
    }
}
set kit_faults [concat $kit_faults [reader_messages [utl::teeStringEnd]]]
judge "kit reads" $kit_faults
if {$failures} {
    finish
}

# ============================================================================
# Views as integration reads them
# ============================================================================

lassign [read_view [list read_lef $lef]] lef_read faults
set master [[ord::get_db] findMaster $design]
if {$lef_read && $master eq "NULL"} {
    lappend faults "$lef defines no macro $design"
    set lef_read 0
}
judge "LEF reads" $faults

# The reader compares each corner's model with those read before it, so a
# fault in one model can also fail the items of the models read after it.
set liberty_read {}
dict for {corner setting} $corners {
    set library ${design}_$corner
    lassign [read_view [list read_liberty -corner $corner $views/$library.lib]] read faults
    if {$read && [get_lib_cells -quiet $library/$design] eq ""} {
        lappend faults "library $library has no cell $design"
        set read 0
    }
    judge "Liberty $corner reads" $faults
    dict set liberty_read $corner $read
}

lassign [read_view [list apply {{netlist design} {
    read_verilog $netlist
    link_design $design
}} $netlist $design]] netlist_read faults
judge "netlist links" $faults

# ============================================================================
# Ports of the netlist
# ============================================================================

# Name and direction of every top port, one bit a port
set ports {}
if {$netlist_read} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
}

proc compare_ports {source pins ports} {
    set faults {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend faults "port $name is not in the $source"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend faults "port $name is [dict get $pins $name] in the $source and $direction in the netlist"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            lappend faults "$source pin $name is not a port of the netlist"
        }
    }
    return $faults
}

# ============================================================================
# LEF against the netlist
# ============================================================================

# A via counts on both of its metal layers.
proc box_layers {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$box getTechLayer] getName]]
}

# Signal pins of the abstract, and the boxes of every pin by layer
set lef_pins {}
set supply_pins {}
set pin_boxes {}
set topmetal2 {}
if {$lef_read} {
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply_pins $name [$mterm getSigType]
        } else {
            dict set lef_pins $name [$mterm getIoType]
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                foreach layer [box_layers $box] {
                    dict lappend pin_boxes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$layer in {TopVia2 TopMetal2}} {
                        lappend topmetal2 "pin $name has a shape on $layer"
                    }
                }
            }
        }
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        foreach layer [box_layers $box] {
            dict lappend obstruction_layers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer in {TopVia2 TopMetal2}} {
                lappend topmetal2 "obstruction on $layer at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] um"
            }
        }
    }
}

if {$lef_read && $netlist_read} {
    judge "LEF pins match the netlist's ports" [compare_ports LEF $lef_pins $ports]
} else {
    judge "LEF pins match the netlist's ports" [list "LEF or netlist not read"]
}

# Supply pins are the TopMetal1 straps, VDD and VSS.
set faults {}
if {!$lef_read} {
    lappend faults "LEF not read"
}
foreach {name type} {VDD POWER VSS GROUND} {
    if {$lef_read && ![dict exists $supply_pins $name]} {
        lappend faults "no $type pin $name"
    }
}
dict for {name type} $supply_pins {
    if {$name ni {VDD VSS}} {
        lappend faults "unexpected supply pin $name"
    }
    foreach box [dict get $pin_boxes $name] {
        if {[lindex $box 0] ne "TopMetal1"} {
            lappend faults "supply pin $name has a shape on [lindex $box 0]"
        }
    }
}
judge "LEF supply pins on TopMetal1" $faults

# Every routing layer below TopMetal2 is blocked over the whole outline.
set faults {}
if {$lef_read} {
    set outline [list 0 0 [$master getWidth] [$master getHeight]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {![dict exists $obstruction_layers $layer]} {
            lappend faults "no obstruction on $layer"
        } elseif {$outline ni [dict get $obstruction_layers $layer]} {
            lappend faults "the obstruction on $layer does not cover the outline"
        }
    }
} else {
    lappend faults "LEF not read"
}
judge "LEF obstructions on Metal1 to TopMetal1" $faults

if {!$lef_read} {
    lappend topmetal2 "LEF not read"
}
judge "LEF TopMetal2 is free" $topmetal2

# ============================================================================
# Liberty against the netlist
# ============================================================================

set liberty_corners {}
dict for {corner setting} $corners {
    lassign $setting cell_corner sram_corner voltage temperature
    set library ${design}_$corner
    set item "Liberty $corner pins match the netlist's ports"
    if {![dict get $liberty_read $corner] || !$netlist_read} {
        judge $item [list "Liberty or netlist not read"]
        continue
    }

    # Bus ports are compared bit by bit.
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
            dict set pins [get_property $pin name] [string toupper [get_property $pin direction]]
        }
    }
    judge $item [compare_ports "$corner Liberty" $pins $ports]

    # Supply pins of the model against those of the abstract
    set text [read_text $views/$library.lib]
    set faults {}
    set supplies {}
    foreach {match name type} [regexp -all -inline {pg_pin\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?pg_type\s*:\s*(\w+)} $text] {
        dict set supplies $name [string map {primary_power POWER primary_ground GROUND} $type]
    }
    if {!$lef_read} {
        lappend faults "LEF not read"
    } elseif {$supplies ne $supply_pins && [lsort -stride 2 $supplies] ne [lsort -stride 2 $supply_pins]} {
        lappend faults "supply pins are '$supplies' in the model and '$supply_pins' in the LEF"
    }
    judge "Liberty $corner supply pins match the LEF" $faults

    # Operating point and worst clock-to-output delay of the model
    set faults {}
    foreach {attribute value} [list nom_voltage $voltage nom_temperature $temperature] {
        if {![regexp "$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $text -> found]} {
            lappend faults "no $attribute"
        } elseif {abs($found - $value) > 1e-6} {
            lappend faults "$attribute is $found, not $value"
        }
    }
    set worst ""
    foreach group [lrange [split [regsub -all {timing\(\)} $text "\x01"] "\x01"] 1 end] {
        if {![regexp {timing_type\s*:\s*rising_edge\s*;} $group]} {
            continue
        }
        foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*?values\(\s*"([^"]*)"} $group] {
            foreach value [split $values ", "] {
                if {$value ne "" && ($worst eq "" || $value > $worst)} {
                    set worst $value
                }
            }
        }
    }
    if {$worst eq ""} {
        lappend faults "no clock-to-output table"
    }
    dict set liberty_corners $corner $worst
    judge "Liberty $corner operating point $voltage V, $temperature C" $faults
}

# Each model comes from a session with only its corner loaded, so the slow
# corner must be the slowest.
set delays [dict values $liberty_corners]
set faults {}
if {[llength $delays] != 3 || "" in $delays} {
    lappend faults "a model has no clock-to-output delay"
} else {
    lassign $delays slow typ fast
    if {!($slow > $typ && $typ > $fast)} {
        lappend faults "worst clock-to-output is $slow, $typ and $fast ns at slow, typ and fast"
    }
}
judge "Liberty corners ordered, worst clock-to-output [join $delays {, }] ns" $faults

# ============================================================================
# Parasitics and constraints on the netlist
# ============================================================================

# Drivers without a load have no parasitics, so only loaded ones count. The
# report names pins as the database does, escapes included.
proc unannotated_loaded_drivers {spef_name} {
    utl::redirectStringBegin
    report_parasitic_annotation -name $spef_name -report_unannotated
    set lines [split [utl::redirectStringEnd] "\n"]
    set block [ord::get_db_block]
    set faults {}
    set section ""
    foreach line $lines {
        set name [string trim $line]
        if {[regexp {^Found (\d+) unannotated drivers} $name]} {
            set section whole
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
            set section partial
            if {$partial > 0} {
                lappend faults "$partial drivers partially annotated"
            }
        } elseif {$section eq "whole" && $name ne ""} {
            # An input port drives its net too.
            set slash [string last / $name]
            if {$slash < 0} {
                set term [$block findBTerm $name]
            } else {
                set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
                set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm [string range $name [expr {$slash + 1}] end]]}]
            }
            if {$term eq "NULL"} {
                lappend faults "unparsed driver '$name'"
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                incr loads [$iterm isInputSignal]
            }
            foreach bterm [$net getBTerms] {
                incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
            }
            if {$loads} {
                lappend faults "$name drives $loads loads without parasitics"
            }
        }
    }
    if {$section ne "partial"} {
        lappend faults "no annotation report"
    }
    return $faults
}

dict for {corner setting} $corners {
    set item "SPEF $corner annotates every loaded net of the netlist"
    if {!$netlist_read} {
        judge $item [list "netlist not read"]
        continue
    }
    lassign [read_view [list read_spef -name $corner -corner $corner $views/${design}_$corner.spef]] read faults
    if {$read} {
        set faults [concat $faults [unannotated_loaded_drivers $corner]]
    }
    judge $item $faults
}

foreach mode {func shift} {
    set sdc $views/${design}_$mode.sdc
    set item "SDC $mode reads on the netlist without sign-off procedures"
    if {!$netlist_read} {
        judge $item [list "netlist not read"]
        continue
    }
    set faults {}
    foreach line [split [read_text $sdc] "\n"] {
        if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl} $line]} {
            lappend faults "calls a sign-off procedure: $line"
        }
    }
    utl::teeStringBegin
    if {[catch {read_sdc $sdc} message]} {
        lappend faults $message
    }
    set faults [concat $faults [reader_messages [utl::teeStringEnd]]]
    judge $item $faults
}

# ============================================================================
# GDS
# ============================================================================

# GDS layers of TopMetal2 and its via, and of the pin labels, from the kit's
# layer map
set topmetal2_layers {}
set topmetal2_names {}
set label_layers {}
foreach line [split [read_text $layer_map] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] != 4} {
        continue
    }
    lassign $line name purposes layer datatype
    if {$name in {TopVia2 TopMetal2}} {
        lappend topmetal2_layers $layer
        dict set topmetal2_names $name 1
    }
    if {$name eq "NAME" && [regexp {^(\w+)/PIN$} $purposes -> metal]} {
        dict set label_layers $layer/$datatype $metal
    }
}
set topmetal2_layers [lsort -unique $topmetal2_layers]

# KLayout lists the top cells, the top cell's box in microns, its labels and
# the shapes on the given layers anywhere below it.
set reader {
import sys
import klayout.db as db

gds, top_name, layers = sys.argv[1], sys.argv[2], {int(number) for number in sys.argv[3].split(",")}
layout = db.Layout()
layout.read(gds)
for cell in layout.top_cells():
    print("top", cell.name)
top = layout.cell(top_name)
if top is not None:
    box = top.dbbox()
    print("bbox", box.left, box.bottom, box.right, box.top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.dtext.trans.disp
                print("label", shape.text_string, "%d/%d" % (info.layer, info.datatype), point.x, point.y)
        if info.layer in layers:
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            print("shapes", "%d/%d" % (info.layer, info.datatype), count)
print("end")
}

set gds_lines {}
set gds_faults {}
if {[lsort [dict keys $topmetal2_names]] ne {TopMetal2 TopVia2}} {
    lappend gds_faults "$layer_map does not name both TopVia2 and TopMetal2"
} elseif {[catch {exec $::env(PYTHON_EXE) - $gds $design [join $topmetal2_layers ,] << $reader 2>@1} output]} {
    lappend gds_faults "KLayout could not read $gds: [lindex [split $output "\n"] end]"
} else {
    set gds_lines [split $output "\n"]
    if {[lindex $gds_lines end] ne "end"} {
        lappend gds_faults "KLayout's listing of $gds is incomplete"
    }
}

set tops {}
set bbox {}
set labels {}
set gds_topmetal2 {}
foreach line $gds_lines {
    switch -- [lindex $line 0] {
        top    { lappend tops [lindex $line 1] }
        bbox   { set bbox [lrange $line 1 4] }
        label  { lappend labels [lrange $line 1 4] }
        shapes { lappend gds_topmetal2 "[lindex $line 2] shapes on layer [lindex $line 1]" }
        end    {}
        default { lappend gds_faults "unparsed line from KLayout: $line" }
    }
}
if {[llength $gds_faults] == 0 && $tops ne [list $design]} {
    lappend gds_faults "top cells are '$tops', not $design alone"
}
judge "GDS reads with the one top cell $design" $gds_faults
set gds_read [expr {[llength $gds_faults] == 0}]

if {!$gds_read} {
    lappend gds_topmetal2 "GDS not read"
}
judge "GDS TopMetal2 is free, no shape on layers [join $topmetal2_layers { and }]" $gds_topmetal2

# ============================================================================
# LEF against the GDS
# ============================================================================

set faults {}
if {$lef_read && $gds_read} {
    set outline [list {*}[$master getOrigin] [$master getWidth] [$master getHeight]]
    lassign $bbox left bottom right top
    set gds_outline [list [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu [expr {$right - $left}]] [ord::microns_to_dbu [expr {$top - $bottom}]]]
    # The abstract's origin is the negated lower left corner of the layout.
    set gds_origin [list [expr {-[lindex $gds_outline 0]}] [expr {-[lindex $gds_outline 1]}] {*}[lrange $gds_outline 2 3]]
    if {$outline ne $gds_origin} {
        lappend faults "LEF origin and size $outline dbu, GDS box $bbox um"
    }
} else {
    lappend faults "LEF or GDS not read"
}
judge "LEF size matches the GDS box [join $bbox { }] um" $faults

# Every pin has a label on one of its layers, placed on one of its shapes,
# and every label names a pin.
set faults {}
if {$lef_read && $gds_read} {
    set labelled {}
    foreach label $labels {
        lassign $label name layer x y
        if {![dict exists $label_layers $layer]} {
            lappend faults "label $name on $layer, which is no pin label layer"
            continue
        }
        set metal [dict get $label_layers $layer]
        if {![dict exists $pin_boxes $name]} {
            lappend faults "label $name on $metal names no LEF pin"
            continue
        }
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set inside 0
        foreach box [dict get $pin_boxes $name] {
            lassign $box box_layer x1 y1 x2 y2
            if {$box_layer eq $metal && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend faults "label $name on $metal lies on no shape of its LEF pin"
        }
        dict set labelled $name 1
    }
    foreach name [dict keys $pin_boxes] {
        if {![dict exists $labelled $name]} {
            lappend faults "LEF pin $name has no label in the GDS"
        }
    }
} else {
    lappend faults "LEF or GDS not read"
}
judge "LEF pins match the GDS labels" $faults

finish
