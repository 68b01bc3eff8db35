# Top level placement setup

# Put each dclk test mux at its partition's dclk pin
# The mux cell is held in place here, after the macro placer, which refuses
# fixed cells, and the hook after global placement frees it for
# legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site 0.054
set mux_y [expr {double([$core yMin]) / $dbu + 0.27}]
set mux_row ""
foreach candidate [$block getRows] {
  lassign [$candidate getOrigin] row_x row_y
  if {abs($row_y - round($mux_y * $dbu)) < 2} {
    set mux_row $candidate
    break
  }
}
if {$mux_row eq ""} {
  utl::error FLW 924 "No row at y = $mux_y um for the dclk muxes"
}
set core_x0 [expr {double([$core xMin]) / $dbu}]
for {set channel 0} {$channel < 4} {incr channel} {
  set partition [$block findInst u_channel$channel]
  set pin_box [[$partition findITerm dclk] getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  foreach cell {u_cell u_select_inverter} {
    set inst [$block findInst u_dclk${channel}_mux.$cell]
    if {$inst eq "NULL"} {
      utl::error FLW 925 "The dclk mux cell u_dclk${channel}_mux.$cell is missing"
    }
    set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
    $inst setOrient [$mux_row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($mux_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Held %s at (%.3f, %.3f)" [$inst getName] $x $mux_y]
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $site}]
  }
}
