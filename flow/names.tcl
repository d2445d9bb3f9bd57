# ----------------------------------------------------------------------------
# names.tcl
# Net and cell names that netlists and SPEF readers accept
# ----------------------------------------------------------------------------

# Sourced by the repair and final stages, so that the names of a database
# match those of sign-off's parasitics of its final views.

# A net that shares an instance's name cannot be declared in a Verilog
# netlist, and the clock stage names some buffers and their nets alike. Such
# nets are renamed.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
    }
}

# Gate cloning names its cells and nets like clone_1_loop/phase2_gate/gate,
# whose first part is no module, so a SPEF reader looks for a hierarchy that
# does not exist. Their separators are escaped, as the clock tree's are.
set modules [lmap child [[$block getTopModule] getChildren] {$child getName}]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^([^/\\]+)/} $name -> first] && $first ni $modules} {
        $object rename [string map {/ \\/} $name]
    }
}
