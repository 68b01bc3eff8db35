# Top level floorplan

source $::env(WEAVER_ROOT)/flow/lib/column.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set site 0.054
set row 0.27

# Floorplan sizes, in um
# Each partition's west edge lies on a multiple of 0.432 um, the least
# common multiple of the site and the M4 and M5 pitch, so that its pins
# stand on the top's routing tracks. Off the grid, the router found no
# access to one pin of each of three partitions (DRT-0073, run 32).
set west_width 63.936
set strip_height 4.05
set channel_gap 7.938
set band_gap 3.78

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Read the partition size from its abstract
set partition_master [[ord::get_db] findMaster cal_channel]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set core_end [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set row_end [expr {$west_width + 4 * $partition_width + 3 * $channel_gap}]
if {$row_end > $core_end + 0.001} {
  utl::error FLW 920 "The partition row ends at $row_end um, beyond the core ($core_end um)"
}

# Place a macro instance, fixed, at a location in um
proc place_macro {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "Macro $name is missing"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.3f, %.3f) %s" $name $x $y $orient]
}

# Cut the rows that cross a box, in um, keeping the parts on either side
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lx [expr {round($x0 * $dbu)}]
  set ly [expr {round($y0 * $dbu)}]
  set ux [expr {round($x1 * $dbu)}]
  set uy [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $uy || [$box yMax] <= $ly || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set width [$site getWidth]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($lx - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + (($ux - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# Place the partitions in one row, west to east in channel order
set partition_y $strip_height
# The memories' M4 pins lie on a 0.048 um grid in the macro, so the band
# starts on a multiple of 2.16 um, the least common multiple of the row and
# the M4 pitch, which puts every pin on a track. Off the tracks, the router
# found no path to the pins (DRT-0255, runs 32 and 33).
set band_step 2.16
set sram_y [expr {ceil(($partition_y + $partition_height + $band_gap) / $band_step - 1e-6) * $band_step}]
set sram_height 42.0
if {$sram_y + $sram_height > $die_height} {
  utl::error FLW 922 "The SRAM band ends at [expr {$sram_y + $sram_height}] um, beyond the die"
}
for {set channel 0} {$channel < 4} {incr channel} {
  set x [expr {$west_width + $channel * ($partition_width + $channel_gap)}]
  set column_x($channel) $x
  place_macro u_channel$channel $x $partition_y R0

  # Place the SRAM pair above it, pins facing the channel between them
  # The input memory is mirrored so that its pin edge faces east.
  place_macro u_sram_in$channel.u_macro [snap [expr {$x + $::column(sram_in_x)}] $site] $sram_y MY
  place_macro u_sram_out$channel.u_macro [snap [expr {$x + $::column(sram_out_x)}] $site] $sram_y R0
}

# Keep the channels between partitions free of cells
# The rows across each channel are cut, so no cell, tap or endcap can sit
# there.
for {set channel 1} {$channel < 4} {incr channel} {
  set x0 [expr {$column_x([expr {$channel - 1}]) + $partition_width}]
  cut_rows_across $x0 $partition_y [expr {$x0 + $channel_gap}] [expr {$partition_y + $partition_height}]
  puts [format "Cut the rows of the channel west of u_channel%d from %.3f um" $channel $x0]
}

# Place each channel's converter pins under the partition's own pins
# The partition's pins on the south edge give the x of each top pin.
set partition_pins {}
foreach mterm [$partition_master getMTerms] {
  set box [$mterm getBBox]
  dict set partition_pins [$mterm getName] [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
for {set channel 0} {$channel < 4} {incr channel} {
  foreach name [ports_matching [list "adc${channel}_*" "dclk$channel"]] {
    set partition_name dclk
    regexp "^adc${channel}_(.*)$" $name -> bit
    if {[string match adc* $name]} {
      set partition_name adc_$bit
    }
    place_port_at $name south [expr {$column_x($channel) + [dict get $partition_pins $partition_name]}] M5
  }
}

# Place each channel's corrected samples over its output corridor
for {set channel 0} {$channel < 4} {incr channel} {
  set start [expr {$column_x($channel) + $::column(corridor_x) + 1.0}]
  set end [expr {$column_x($channel) + $partition_width - 1.5}]
  place_ports_along [list ddc${channel}_valid ddc${channel}_data\[*\]] north $start $end M5
}
place_port_at core_clk_north north [expr {$column_x(2) - $channel_gap / 2}] M5

# Place the west edge, south to north: test, APB, clocks and resets, stream
place_ports_along {scan_en test_mode scan_in[*] scan_out[*]} west 5.0 30.0 M4
place_ports_along {apb_*} west 32.0 62.0 M4
place_ports_along {rst_n presetn pclk scan_clk clk_wb clk_nr core_clk_west} west 64.0 72.0 M4
place_ports_along {ref_*} west 74.0 [expr {$die_height - 5.0}] M4

# Keep the top's logic beside the memories and in the west region
# Over a partition only M7 is free for the top's wires, and over a memory
# only M6 and M7. In run 26 the placer spread the shared logic into the
# corridors east of the output memories and along the south strip under the
# partitions, and the global route overflowed in 6,493 gcells, all over the
# memories and the partitions (runs/15_top_route.rst). Soft blockages close
# the corridors, the rows over the memories and the south strip to global
# placement, which leaves the west region and, in each column, the strip
# under the memories and the logic channel between them. Legalization and
# repair ignore soft blockages, so the port buffers still sit at their pins.
# Placement regions did not serve here: the placer counts every blockage
# into every region (GPL-0302), and with the shared logic in a region of
# its own it diverged (GPL-0307).
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set band_y [expr {$partition_y + $partition_height}]
set sram_top [expr {$sram_y + $sram_height}]
for {set channel 0} {$channel < 4} {incr channel} {
  set x0 $column_x($channel)
  if {$channel < 3} {
    set next_x0 $column_x([expr {$channel + 1}])
  } else {
    set next_x0 $core_end
  }
  set logic_x0 [expr {$x0 + $::column(sram_in_x) + $::column(sram_width)}]
  set logic_x1 [expr {$x0 + $::column(sram_out_x)}]
  soft_blockage [expr {$x0 + $::column(corridor_x)}] $band_y $next_x0 $core_top
  soft_blockage $x0 $sram_top $logic_x0 $core_top
  soft_blockage $logic_x1 $sram_top [expr {$x0 + $::column(corridor_x)}] $core_top
  soft_blockage $x0 $core_y0 $next_x0 $partition_y
}

# Swap the flops for scan flops
scan_swap_flops
