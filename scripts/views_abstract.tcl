# ----------------------------------------------------------------------------
# views_abstract.tcl
# LEF abstract of the final database
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked over the whole outline, so the
# chip routes nothing through the block below TopMetal2. The supply pins are
# the TopMetal1 straps of the grid.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
