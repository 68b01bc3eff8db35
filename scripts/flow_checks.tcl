# Flow checks at global placement

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc $::env(CHECK_SDC)
puts "Checking [$block getName] in [file tail $::env(DATABASE)] against [file tail $sdc]"

# Read the constraints and keep every warning
# A warning while reading means a name that matches nothing or a
# constraint on the wrong kind of object.
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    fail "constraint: $line"
  }
}

# Look for unconstrained endpoints, unclocked registers and loops
# An input without a delay is not flagged by itself, because the
# asynchronous resets are bounded by set_max_delay alone.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set messages [string trim [sta::redirect_string_end]]

# Collect the source ports of generated clocks
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}

# Pass two kinds of listed endpoint that are not timing faults
# check_setup lists every output port without an output delay, although a
# forwarded clock's port only defines the clock that its data counts from.
# It also lists a setup check that no clocked path reaches, although a
# hardened block's asynchronous reset pin is bounded by set_max_delay alone.
set findings {}
set kind ""
foreach line [split $messages "\n"] {
  if {[string match Warning:* $line]} {
    set kind [expr {[string match "*unconstrained endpoint*" $line] ? "endpoint" : "other"}]
    lappend findings $line
    continue
  }
  set name [string trim $line]
  if {$kind eq "endpoint" && [lsearch -exact $clock_ports $name] >= 0} {
    puts "  $name: source of a generated clock"
    continue
  }
  if {$kind eq "endpoint" && [llength [get_pins -quiet $name]] == 1} {
    set ends [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $ends] > 0 && [[lindex $ends 0] is_path_delay]} {
      puts "  $name: bounded by set_max_delay"
      continue
    }
  }
  lappend findings $line
}
set count [llength [lsearch -all -not -glob $findings Warning:*]]
if {$count > 0} {
  foreach line [lrange $findings 0 20] {
    puts "  [string trim $line]"
  }
  fail "check_setup reports $count findings"
}

# Check the macros
# Each lies fixed inside the core on the manufacturing grid, upright or
# mirrored, and overlaps no other macro.
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Checked [llength $macros] macros"

# Check that every supply pin is on a supply net, and every supply net has
# block pins and a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no block pin"
  }
  # Cells are not on rows yet, so only the grid itself is traced
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "supply net [$net getName]: $message"
  }
}

if {$failures > 0} {
  puts "Flow checks: $failures failures"
  exit 1
}
puts "Flow checks: passed"
