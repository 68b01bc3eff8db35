# Port buffers of the scan ports and supply connection of new cells

# Buffer each scan port that the port buffering left out
# The chains are stitched after the ports were buffered, so a chain's first
# SI or last QN can sit right on its port. Each such port gets a buffer
# next to it, which every digital port must have.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [ports_matching {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set suffix [string map {[ _ ] {}} $name]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${suffix}_buffer -net_name ${suffix}_buffered
  } else {
    # Drive only the port from the new buffer, because the last flop's
    # output also feeds the functional logic, which must keep its driver.
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master ${suffix}_buffer]
    set port_net [odb::dbNet_create $block ${suffix}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  puts "Buffered scan port $name"
}

global_connect
