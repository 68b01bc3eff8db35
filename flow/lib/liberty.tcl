# Run-time copies of the platform's Liberty for one-corner analysis
#
# The platform's clock gates (ICGx*) give their CLK to GCLK arc the
# condition 'when : "(ENA) + (!ENA * SE)"'. Where a mode holds ENA or SE
# by case analysis, OpenSTA then passes no clock edge through the gate, so
# the registers behind it go untimed and drop out of the mean clock arrival
# that the port budgets count from. On run 43's routed top, the shift mode
# read the ref_* input hold 12 ps better with the platform's files than
# the sign-off, which times those gates (-62.6 ps against -74.5 ps at FF),
# and the same as the sign-off without the condition
# (runs/26_top_port_hold.rst).
#
# weaver_ungated_libs returns the list of libraries with each file that
# holds such an arc replaced by a copy in FOLDER without the condition on
# its timing arcs; the conditions of the power tables stay. The copies are
# generated at run time in build/, never kept in the repository.
proc weaver_ungated_libs {libs folder} {
  set result {}
  foreach lib $libs {
    if {![string match *.lib $lib]} {
      lappend result $lib
      continue
    }
    set in [open $lib]
    set text [read $in]
    close $in
    set pattern {(timing_type : combinational\w*;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";[^\n]*\n}
    set count [regsub -all $pattern $text {\1} text]
    if {$count == 0} {
      lappend result $lib
      continue
    }
    file mkdir $folder
    set copy $folder/[file tail $lib]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    puts "Liberty: $copy without the clock gate condition on $count arcs"
    lappend result $copy
  }
  return $result
}
