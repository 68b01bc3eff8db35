# Clock tree procs

# Take the SRAM clock pins off the net before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers around them.
proc detach_sram_clocks {} {
  set ::sram_clocks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set iterm [$inst findITerm clk]
    dict set ::sram_clocks [$inst getName] [$iterm getNet]
    $iterm disconnect
  }
  puts "Detached [dict size $::sram_clocks] SRAM clock pins"
}

# Hang each SRAM clock pin one level above the leaf nearest its clock pin
# The memories need 50 ps of hold on every input at every corner. Clocked
# from a leaf, as their registers are, each of their 140 pins took hold
# buffers, and the router found no path to the pins at the memories' edges
# (DRT-0255, run 32). One stage earlier the hold is met without them.
proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  dict for {name root} $::sram_clocks {
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [nearest_leaf_net $root $x $y]
    set driver [clock_net_driver $net]
    if {$driver ne "" && [is_clock_buffer $driver]} {
      set parent [clock_buffer_input $driver]
      if {$parent ne "NULL"} {
        set net $parent
      }
    }
    [$inst findITerm clk] connect $net
    puts "Attached $name to [$net getName]"
  }
}

# Return the output net of the leaf buffer of a tree nearest a point
proc nearest_leaf_net {root x y} {
  set best $root
  set best_distance -1
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf* [$buffer getName]]} {
      continue
    }
    set net [[lindex [$buffer getITerms] end] getNet]
    if {$net eq "NULL" || [clock_root_net $net] ne $root} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Take the forwarded clocks' port buffers off the net before the tree
# The tree builder leaves them on the root, which put core_clk_north
# 1,049 ps behind the mux at FF (run 31). Each is hung on the leaf nearest
# its port after the tree is built, so that it arrives with the registers.
proc detach_forwarded_clocks {} {
  set ::forwarded_clocks [dict create]
  set block [ord::get_db_block]
  foreach port {core_clk_north core_clk_west} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set buffer [$iterm getInst]
      set input [$buffer findITerm A]
      dict set ::forwarded_clocks [$buffer getName] [list $port [$input getNet]]
      $input disconnect
    }
  }
  puts "Detached [dict size $::forwarded_clocks] forwarded clock buffers"
}

# Hang each forwarded clock's port buffer on the leaf nearest its port
proc attach_forwarded_clocks {} {
  set block [ord::get_db_block]
  dict for {name entry} $::forwarded_clocks {
    lassign $entry port root
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [nearest_leaf_net $root $x $y]
    [[$block findInst $name] findITerm A] connect $net
    puts "Attached $name of $port to [$net getName]"
  }
}

# Return the net at the root of the tree that drives a clock net
proc clock_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Take the partitions' core_clk pins off the net before the tree is built
# The tree builder clocked the partition pins about 190 ps after the top's
# registers and so their flops about 320 ps after (run 31), since it counts
# the partition's internal insertion the wrong way. The pins are hung on
# the register tree after it is built instead.
proc detach_partition_clocks {} {
  set ::partition_clocks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cal_channel"} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    dict set ::partition_clocks [$inst getName] [$iterm getNet]
    $iterm disconnect
  }
  puts "Detached [dict size $::partition_clocks] partition clock pins"
}

# Hang each partition's core_clk pin some levels above the nearest leaf
# A partition's flops sit its internal insertion behind its pin, so the pin
# is fed from a tree buffer that many stages closer to the root. Only leaf
# buffers are candidates, since a trunk buffer can stand nearer the pin.
proc attach_partition_clocks {levels} {
  set block [ord::get_db_block]
  dict for {name root} $::partition_clocks {
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm core_clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach buffer [$block getInsts] {
      if {![string match clkbuf_leaf* [$buffer getName]]} {
        continue
      }
      set net [[lindex [$buffer getITerms] end] getNet]
      if {$net eq "NULL" || [clock_root_net $net] ne $root} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set net $root
    if {$best ne ""} {
      for {set level 0} {$level < $levels} {incr level} {
        set input [clock_buffer_input $best]
        set driver [clock_net_driver $input]
        if {$driver eq "" || ![is_clock_buffer $driver]} {
          break
        }
        set best $driver
      }
      set net [[lindex [$best getITerms] end] getNet]
    }
    [$inst findITerm core_clk] connect $net
    puts "Attached $name to [$net getName]"
  }
}

# Return the input net of a clock buffer
proc clock_buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the instance that drives a net, or nothing
proc clock_net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tell whether an instance is a buffer of a clock tree
# The tree builder names its buffers clkbuf, but the repair of long clock
# wires adds buffers of other names, so the master decides.
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Fold clock cells that the flow cloned back into their originals
# The clock inverter repair ahead of the tree clones the core clock's test
# mux for the totals' clock gates, and the registers behind the clone then
# ran on clk_wb without core_clk's definition (run 32). Its loads go back
# to the original's output net.
proc merge_clock_clones {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original getMaster] getName] ne [[$inst getMaster] getName]} {
      continue
    }
    set clone_name [$inst getName]
    set original_net [get_nets -of_objects [get_pins -of_objects [get_cells $original_name] -filter "direction==output"]]
    set clone_net [get_nets -of_objects [get_pins -of_objects [get_cells $clone_name] -filter "direction==output"]]
    foreach pin [get_pins -of_objects $clone_net -filter "direction==input"] {
      disconnect_pin $clone_net $pin
      connect_pin $original_net $pin
    }
    delete_instance [get_cells $clone_name]
    delete_net $clone_net
    puts "Merged $clone_name back into $original_name"
  }
}
