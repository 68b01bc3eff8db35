# Written constraints read back

source $::env(WEAVER_ROOT)/flow/lib/session.tcl
set sdc $::env(SDC)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Look for a source line
set lines 0
set file [open $sdc]
while {[gets $file line] >= 0} {
  incr lines
  if {[regexp {^\s*source\s} $line]} {
    fail "$sdc line $lines sources another file: $line"
  }
}
close $file

# Read the constraints into a fresh session and keep every warning
open_database $::env(DATABASE) {slow}
puts "Reading back $sdc ($lines lines)"
sta::redirect_string_begin
set error [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$error} {
  fail "read_sdc: $message"
}
foreach line [split $messages "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    fail "read_sdc: $line"
  }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "Read back $sdc: [llength $clocks] clocks ($clocks)"
if {$failures} {
  exit 1
}
