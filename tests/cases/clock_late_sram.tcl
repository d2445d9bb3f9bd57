# ----------------------------------------------------------------------------
# clock_late_sram.tcl
# Bank 3 SRAM clock delayed behind four buffers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set sram [$block findInst "buffer/bank_slice\\\[3\\\].memory/memory"]
set clock_pin [$sram findITerm A_CLK]
lassign [$clock_pin getAvgXY] found x y
set master [[ord::get_db] findMaster sg13g2_buf_1]

for {set index 0} {$index < 4} {incr index} {
    set source_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $master "late_sram_clock_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "late_sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    $clock_pin disconnect
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
}
