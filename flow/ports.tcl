# Port buffers
# Each input drives only buffers or inverters, and each output is driven by
# one, so that the neighbor sees a known load or drive. A buffer goes beside
# each pin whose net meets logic or a flop; the clocks get their trunk from
# the clock tree.
proc place_port_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$facing && ![string match BUF* $master] && ![string match INV* $master]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  return $count
}
