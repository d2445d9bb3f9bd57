// ----------------------------------------------------------------------------
// lint.vlt
// Lint waivers for the kit cells and the tables
// ----------------------------------------------------------------------------

`verilator_config

// The kit's cell library is read only for the clock gate
lint_off -file "*/sg13g2_stdcell.v"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"

// Each unit reads only its own entries of the generated tables
lint_off -rule UNUSEDPARAM -file "*/detector_tables_pkg.sv"
