# ----------------------------------------------------------------------------
# scan_broken_chain.tcl
# Inverter before one scan input of chain 3
# ----------------------------------------------------------------------------

# The 501st flop of chain 3 takes its scan data through a new inverter, so
# the chain keeps its length and the flush simulation must find the error.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 500} {incr step} {
    set flop [lindex [scan_loads $net 0] 0 1]
    set net [[$flop findITerm Q] getNet]
}
set flop [lindex [scan_loads $net 0] 0 1]
set scan_data [$flop findITerm SCD]
set data_net [$scan_data getNet]

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_case_inverter]
set inverted [odb::dbNet_create $block scan_case_inverted]
$scan_data disconnect
[$inverter findITerm A] connect $data_net
[$inverter findITerm Y] connect $inverted
$scan_data connect $inverted
puts "Inverted the scan input of [$flop getName] on chain 3"
