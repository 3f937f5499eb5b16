# issue control: the area around its registers, where global placement put them, becomes a region of 75%
# density, so that the late change finds room beside it; the placement check holds the design to it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set issue_area 0.0
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_issue.* [$inst getName]]} continue
  set master [$inst getMaster]
  set issue_area [expr {$issue_area + double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set issue_cells [llength $xs]
if {!$issue_cells} {
  utl::error FLW 922 "no cells under u_issue"
}

# four times the registers' area, which leaves room for the issue logic that synthesis left unnamed;
# on whole rows, because a row that the region only grazes leaves its end cap outside every row
set side [expr {sqrt(4.0 * $issue_area)}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# the registers fan out to every lane, so the median stands for the control
set centre_x [lindex [lsort -integer $xs] [expr {$issue_cells / 2}]]
set centre_y [lindex [lsort -integer $ys] [expr {$issue_cells / 2}]]
set left [expr {max([$core xMin], round($centre_x - $side / 2))}]
set right [expr {min([$core xMax], round($centre_x + $side / 2))}]
set bottom [expr {[$core yMin] + max(0, round(($centre_y - $side / 2 - [$core yMin]) / $row_height)) * $row_height}]
set top [expr {min([$core yMax], $bottom + max(1, round($side / $row_height)) * $row_height)}]
set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
$blockage setMaxDensity 75
utl::info FLW 923 [format "issue density region %.2f %.2f %.2f %.2f for %d cells of %.1f um2" \
  [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
  [expr {double($top) / $dbu}] $issue_cells [expr {$issue_area / $dbu / $dbu}]]
