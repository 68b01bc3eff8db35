# Legalization of a repair's own cells
#
# A repair after global or detailed routing adds buffers and resizes cells.
# Legalizing the whole block then moves cells that the repair never
# touched: on run 38's routed top, 1,798 hold buffers moved 4,113 other
# cells, and the detailed route that followed had not ended after 40
# minutes (runs/22_top_run40.rst). Here every cell that was placed before
# the repair and keeps its master is locked while the block is legalized,
# so that only the new and the resized cells move, and is placed again
# afterwards.
#
# On a routed database the repairs between the two calls must not rewire a
# cell that keeps its master, since only the nets of the changed cells are
# routed again: repair_timing then runs with -skip_pin_swap,
# -skip_gate_cloning and -skip_buffer_removal (weaver_repair_options).
#
# ORFS sources hooks inside a procedure, so everything here lives in the
# global namespace.

# repair_timing options that leave untouched cells wired as they were
set ::weaver_repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Record the master and the location of every cell
proc ::weaver_snapshot_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $masters
}

# The cells that a repair added or resized since the snapshot
proc ::weaver_changed_insts {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $masters $name]
        || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the changed cells with all others locked. If that fails (no free
# site near a changed cell), legalize incrementally instead, which may move
# any cell. Returns the changed cells and every other cell that moved.
#
# Freeing the cells within 3 um or 10 um of a changed cell, or all cells,
# did worse on the top's global route of run 43: after the 1,881 repair
# cells of run 42's tree, 12,600 to 13,000 other cells moved and the wire
# length rose by 21%, against 13% with them locked; after the tree of
# run 43, the cells within 3 um moved 4,872 others and added 2%, against 1%
# locked (runs/24_top_hold_density.rst).
proc ::weaver_legalize_changed {masters} {
  set changed [::weaver_changed_insts $masters]
  set names [dict create]
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      lappend locked $inst
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  utl::info FLW 940 "Legalizing [llength $changed] new or resized cells, [llength $locked] cells locked"
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    utl::warn FLW 941 "Legalizing the changed cells alone failed ($message);\
      legalizing incrementally"
    detailed_placement -incremental
  }
  # Every cell that kept its master but moved
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [lrange [dict get $masters $name] 1 2] ne [$inst getLocation]
        && ![dict exists $names $name]} {
      lappend changed $inst
      incr moved
    }
  }
  utl::info FLW 944 "Legalization moved $moved cells that kept their master"
  return $changed
}

# Remove the routed wires of every net on a changed cell, so that the
# detailed route connects them again. Returns the number of nets.
proc ::weaver_unroute_changed {changed} {
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 942 "Removed the wires of $count nets on changed cells"
  return $count
}

# Write the routing guides that the database holds, in the format of
# write_guides, so that read_guides can load them into the global router
# of a new session. The flow writes its guide file before the repair after
# global routing, so that file no longer matches the database.
proc ::weaver_write_db_guides {file_name} {
  set out [open $file_name w]
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    puts $out [$net getName]
    puts $out "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
    incr nets
  }
  close $out
  utl::info FLW 943 "Wrote the guides of $nets nets to $file_name"
}
