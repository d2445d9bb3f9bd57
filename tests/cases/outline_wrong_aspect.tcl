# ----------------------------------------------------------------------------
# outline_wrong_aspect.tcl
# Core made 1.6:1 in place of the die
# ----------------------------------------------------------------------------

# The die and core lose the same width on the east side, so the margin and
# the site grid hold and only the die's ratio is wrong.
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {round(1.6 * [$core dy])}]
set cut [expr {[$core dx] - $core_width}]

set new_die [odb::Rect]
$new_die init [$die xMin] [$die yMin] [expr {[$die xMax] - $cut}] [$die yMax]
$block setDieArea $new_die
set new_core [odb::Rect]
$new_core init [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]
$block setCoreArea $new_core

# Rows are cut back to the new core.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$new_core xMax]} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set sites [expr {([$new_core xMax] - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}
