# Worst path of every endpoint in one mode at one corner, and the endpoints
# that each hold buffer feeds

set design_input $::env(CHECK_DESIGN)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set output $::env(CHECK_OUTPUT)
foreach file [list $design_input $spef $sdc] {
  if {![file exists $file]} {
    puts "cannot run: $file does not exist"
    exit 2
  }
}

# One corner a session, as sign-off times. The port budgets count from the
# register nearest the mean clock arrival, which the SDC picks when it is
# read, so the parasitics come first; the SDC's port loads then need them
# read once more.
set ::env(CORNERS) $corner
source flow/setup.tcl
set clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef

set block [ord::get_db_block]
set endpoints [open $output.endpoints.tsv w]
puts $endpoints [join {paths slack_ps check start start_cell start_clock start_gate start_early_ps
  start_late_ps end end_cell end_clock end_gate end_early_ps end_late_ps} \t]

proc cell_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_of {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

# The clock gate nearest above a register on its clock tree, or "-" for a
# register on an ungated branch
proc gate_of {pin} {
  global gate_above
  if {[string first / [get_full_name $pin]] < 0} {
    return -
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clock_pin $iterm
      break
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    return -
  }
  set net [$clock_pin getNet]
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists gate_above($name)]} {
      break
    }
    lappend visited $name
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set gate_above($name) -
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate_above($name) [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set gate_above($name) -
      break
    }
    set net [$input getNet]
  }
  set gate [expr {$net eq "NULL" ? "-" : $gate_above([$net getName])}]
  foreach name $visited {
    set gate_above($name) $gate
  }
  return $gate
}

# Early and late arrival of the clock's rising edge at the clock pin of a
# register. Arrivals are asked for only once every path has been found,
# because the query drops the paths found before it.
proc clock_arrivals {inst} {
  if {$inst eq "-"} {
    return {- -}
  }
  foreach name {CLK clk} {
    if {[[[ord::get_db_block] findInst $inst] findITerm $name] ne "NULL"} {
      set pin [sta::find_pin "$inst/$name"]
      set arrivals {}
      foreach side {min max} {
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          return {- -}
        }
        lappend arrivals [format %.2f $arrival]
      }
      return $arrivals
    }
  }
  return {- -}
}

proc instance_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return -
  }
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc collect_paths {query path_ends} {
  global rows
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set check [string map {" " _} [$path_end check_role]]
    if {[$path_end is_path_delay]} {
      set check max_delay
    }
    lappend rows [list $query [format %.2f [get_property $path_end slack]] $check \
      [get_full_name $start] [cell_of $start] [clock_of [get_property $path_end startpoint_clock]] \
      [gate_of $start] [instance_of $start] \
      [get_full_name $end] [cell_of $end] [clock_of [get_property $path_end endpoint_clock]] \
      [gate_of $end] [instance_of $end]]
  }
  return [llength $path_ends]
}

# Worst path to every endpoint, and separately the worst path from each
# kind of start that the worst path of its endpoint may hide
set delay [expr {$side eq "setup" ? "max" : "min"}]
set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set rows {}
set count [collect_paths all [find_timing_paths {*}$options]]
puts "$side at $corner: $count endpoints with a timed path"
set srams [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
if {[llength $srams] == 0} {
  puts "cannot run: no fakeram7_64x256 in $design_input"
  exit 2
}
collect_paths sram [find_timing_paths -from $srams {*}$options]
collect_paths inputs [find_timing_paths -from [all_inputs -no_clocks] {*}$options]
collect_paths outputs [find_timing_paths -to [all_outputs] {*}$options]

foreach row $rows {
  lassign $row query slack check start start_cell start_clock start_gate start_inst \
    end end_cell end_clock end_gate end_inst
  puts $endpoints [join [list $query $slack $check $start $start_cell $start_clock $start_gate \
    {*}[clock_arrivals $start_inst] $end $end_cell $end_clock $end_gate {*}[clock_arrivals $end_inst]] \t]
}
close $endpoints

# Mean clock arrival at the registers, from which the port budgets count
set clocks [open $output.clocks.tsv w]
puts $clocks [join {clock mean_ps} \t]
foreach clock [all_clocks] {
  puts $clocks [join [list [get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]] \t]
}
close $clocks

# Reports of the worst paths, for their causes
set report $output.paths.rpt
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report

if {$side ne "hold"} {
  exit
}

# Hold buffers and the endpoints that they feed, through any logic, up to
# registers, latches, clock gates, SRAMs and output ports
proc is_endpoint_cell {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc fed_endpoints {iterm} {
  set found {}
  set visited {}
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_endpoint_cell [$inst getMaster]]} {
        lappend found "[$inst getName]/[[$load getMTerm] getName]"
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

# The resizer names the buffers of repair_timing -hold hold<N>, a name that
# no other step of the flow gives.
set buffers [open $output.hold_buffers.tsv w]
puts $buffers [join {buffer cell endpoints} \t]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set driven ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven $iterm
    }
  }
  puts $buffers [join [list [$inst getName] [[$inst getMaster] getName] [join [fed_endpoints $driven] " "]] \t]
  incr count
}
close $buffers
puts "hold buffers: $count"
