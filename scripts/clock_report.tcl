# Clock insertion and skew at one corner

set root $::env(WEAVER_ROOT)
set block $::env(BLOCK)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $root/constraints/${block}_${mode}.sdc

# Stop on anything that keeps the report from running
proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

if {[info exists ::env(DATABASE)]} {
  # Load one level's database in openroad
  set database $::env(DATABASE)
  if {$database eq ""} {
    stop "$block has no database with a clock tree"
  }
  if {![file exists $database]} {
    stop "$database is missing"
  }
  source $root/flow/lib/session.tcl
  open_database $database [list $corner]
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Read or extract the parasitics of a routed database, estimate the rest
  if {[regexp {^6_} [file tail $database]]} {
    set spef [file rootname $database].spef
    if {![file exists $spef]} {
      stop "$spef is missing"
    }
    read_spef $spef
    set parasitics $spef
  } elseif {[regexp {^5_} [file tail $database]]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics "extracted from the routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set source $database
} else {
  # Load both levels' final netlists flat in sta
  foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      stop "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
    }
  }
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    # Leave out the partition's timing view, because its netlist stands in its place
    if {![string match cal_channel_* [file tail $lib]]} {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $block
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)
  foreach channel {0 1 2 3} {
    read_spef -path u_channel$channel $::env(PARTITION_SPEF)
  }
  set parasitics "$::env(TOP_SPEF) and $::env(PARTITION_SPEF)"
  set source "$::env(TOP_NETLIST) and $::env(PARTITION_NETLIST)"
}
puts "Clock insertion of $block in mode $mode at $corner, from $source"

# Measure the early and late arrival of each flop's active edge
# Every clock of the project has the default waveform, so a falling edge
# leaves the clock source at half the period.
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [lindex $clocks 0]
  set vertex [lindex [$pin vertices] 0]
  set edge rise
  set edge_time 0.0
  if {[regexp {^S?DFF?L} $cell]} {
    set edge fall
    set edge_time [expr {[get_property $clock period] / 2.0}]
  }
  set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
  set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$early eq "NULL" || $late eq "NULL"} {
    continue
  }
  dict lappend arrivals [get_name $clock] [list [get_full_name $pin] \
    [expr {[$early arrival] * 1e12 - $edge_time}] [expr {[$late arrival] * 1e12 - $edge_time}]]
}

# Group the flops: every clock, and core_clk inside each partition at the top
set groups [dict create]
dict for {clock samples} $arrivals {
  dict set groups $clock $samples
}
if {$block eq "weaver_cal" && [dict exists $arrivals core_clk]} {
  foreach channel {0 1 2 3} {
    set inside {}
    foreach sample [dict get $arrivals core_clk] {
      if {[string match u_channel$channel/* [lindex $sample 0]]} {
        lappend inside $sample
      }
    }
    dict set groups core_clk/u_channel$channel $inside
  }
}

set report [open $::env(REPORT) w]
proc show {channel line} {
  puts $channel $line
  puts $line
}
show $report "# $block, mode $mode, $corner, parasitics $parasitics, written by scripts/clock_report.tcl"
# The lowest insertion is an early arrival and the rest are late ones, each
# with the SDC's 5% derate. Skew is the spread of the late arrivals.
show $report [format "%-20s %6s %8s %8s %8s %8s" group flops min_ps max_ps mean_ps skew_ps]
set figures [dict create]
dict for {group samples} $groups {
  if {[llength $samples] == 0} {
    continue
  }
  set early [lmap sample $samples {lindex $sample 1}]
  set late [lmap sample $samples {lindex $sample 2}]
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$high - [tcl::mathfunc::min {*}$late]}]
  dict set figures $group [dict create min $low max $high skew $skew]
  show $report [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $samples] $low $high $mean $skew]
}

# Targets of the specification, in ps
# The upper limits also hold at FF, while the lower limits of dclk insertion
# come from setup of the falling-edge capture and bind only at SS.
if {$block eq "cal_channel"} {
  set targets {
    {core_clk skew max 80}
    {dclk skew max 80}
    {dclk max max 290}
    {dclk min min 130}
  }
} else {
  set targets {
    {core_clk max max 600}
    {core_clk skew max 100}
  }
  foreach channel {0 1 2 3} {
    lappend targets [list core_clk/u_channel$channel skew max 80]
    lappend targets [list dclk$channel max max 350]
    lappend targets [list dclk$channel min min 75]
    lappend targets [list dclk$channel skew max 80]
  }
}

set failures 0
foreach target $targets {
  lassign $target group figure bound limit
  if {$bound eq "min" && $corner ne "slow"} {
    continue
  }
  if {![dict exists $figures $group]} {
    show $report "FAIL $group: no flop found"
    incr failures
    continue
  }
  set value [dict get $figures $group $figure]
  set met [expr {$bound eq "max" ? $value <= $limit : $value >= $limit}]
  set word [expr {$bound eq "max" ? "at most" : "at least"}]
  show $report [format "%s %s %s %.1f ps, %s %d ps" [expr {$met ? "PASS" : "FAIL"}] $group \
    [expr {$figure eq "skew" ? "skew" : "$figure insertion"}] $value $word $limit]
  if {!$met} {
    incr failures
  }
}
close $report
exit [expr {$failures > 0}]
