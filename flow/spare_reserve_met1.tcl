source flow/eco2_common.tcl
source flow/fast_spares_common.tcl

# SIGNAL WIRES OFF THE RESERVED SITES
# The spare stage needs met1 clear over a spare flop and beside every gate input, and in a trial
# the route filled the empty reserved boxes with met1. Each row of a box therefore gets a met1
# obstruction between its supply rails, which the spare stage removes with the blockages. The
# grid cuts its rails at any met1 obstruction, so these come after the grid is built. They stop a
# site short of the box's ends, since the router kept met1 spacing to them from the pins of the
# cells beside a box and could not always reach those pins.
set met1 [[[ord::get_db] getTech] findLayer met1]
set rail [expr {[dbu $rail_width] / 2}]
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set obstructions 0
foreach point [lindex [read_spare_reserve $report_root/1_floorplan/spare_reserve.txt] 1] {
  lassign $point - - - - box
  if {$box eq ""} { continue }
  lassign $box x_low y_low x_high y_high
  for {set y $y_low} {$y < $y_high} {incr y $row_height} {
    odb::dbObstruction_create [ord::get_db_block] $met1 [expr {$x_low + $site}] [expr {$y + $rail}] \
      [expr {$x_high - $site}] [expr {$y + $row_height - $rail}]
    incr obstructions
  }
}
figure spare_reserve_met1_obstructions $obstructions
