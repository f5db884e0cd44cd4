# Clock tree, timing repair and legalization

set ::env(CORNERS) {SS FF}
set design_input $::env(BUILD)/place/fbc.odb
source flow/setup.tcl
source flow/repair.tcl
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from their registers, so their pins are taken off here and hung on the
# register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# Clock gates beside their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
detailed_placement

# Tree
# Every tree buffer is a strong SLVT one. The tree is built without balancing
# the gated branches, which the tree builder does only coarsely; the branches
# are balanced below instead.
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -obstruction_aware \
  -dont_use_dummy_load \
  -no_insertion_delay

# Trunk
# The tree builder puts its root buffer at the middle of the sinks and joins
# it to the pin by one unbuffered wire. That wire becomes the trunk: a strong
# buffer beside the pin, east along the south edge to one at the foot of the
# root's column, then north to the root, with a buffer at least every 110 um.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set root_x 0.0
set root_y 0.0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set root_x [expr {$root_x + $x / double($dbu) / [llength $loads]}]
  set root_y [expr {$root_y + $y / double($dbu) / [llength $loads]}]
}

# Each buffer inserted on the pin's net goes between the buffers already
# there and the loads, so the points run from the pin to the root.
set trunk_points [list [list $pin_x $trunk_y]]
set east_steps [expr {int(ceil(($root_x - $pin_x) / 110.0))}]
for {set step 1} {$step < $east_steps} {incr step} {
  lappend trunk_points [list [expr {$pin_x + $step * ($root_x - $pin_x) / $east_steps}] $trunk_y]
}
lappend trunk_points [list $root_x $trunk_y]
set north_steps [expr {int(ceil(($root_y - $trunk_y) / 110.0))}]
for {set step 1} {$step < $north_steps} {incr step} {
  lappend trunk_points [list $root_x [expr {$trunk_y + $step * ($root_y - $trunk_y) / $north_steps}]]
}
set index 0
foreach point $trunk_points {
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$clock_net getName] -location $point \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index
  incr index
}
puts [format "clock trunk: %d buffers from the pin to the root at %.1f %.1f um" \
  [llength $trunk_points] $root_x $root_y]

# The tree's root buffer only repeats the last trunk buffer, a stage of 9 ps
# on every path, so its branches are driven from the trunk itself.
set root_buffer [[lindex $loads 0] getInst]
set root_net [[$root_buffer findITerm A] getNet]
set root_output [[$root_buffer findITerm Y] getNet]
foreach iterm [$root_output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
odb::dbInst_destroy $root_buffer
odb::dbNet_destroy $root_output
detailed_placement

# Latencies
# Reading the SDC again in this session crashes OpenSTA at its set_load on the
# supply ports unless the timing graph is dropped first.
set ::clock_tree_built 1
sta::network_changed
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

proc sink_latencies {} {
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival [get_property $pin arrival_max_rise]
    if {![[$inst getMaster] isBlock] && $arrival ne ""} {
      dict set latencies [$inst getName] $arrival
    }
  }
  return $latencies
}

proc report_latencies {clock_root title} {
  set values {}
  dict for {name latency} [sink_latencies] {
    set inst [[ord::get_db_block] findInst $name]
    if {[clock_root $inst] eq $clock_root} {
      lappend values $latency
    }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %s latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps at %d registers" \
    $title $clock_root [lindex $values 0] [lindex $values end] $mean \
    [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

report_latencies clk "clock tree"
report_latencies cfg_clk "clock tree"

# Balance
# Every branch that is early as a whole is delayed at its root by a chain of
# buffers, from the top of the tree down, until the registers of each clock
# lie within the window below the latest one. A chain never drives a clock
# gate, directly or through tree buffers, so that it stops with the gate
# while the block is idle. The gate's own clock then arrives earlier and its
# enable has that much less time, which the setup repair below treats like
# any other path. The chains are light SLVT buffers, which keep the balance
# at the fast corner, with the strong one last where it drives many
# registers.
set pad_buffer BUFx4f_ASAP7_75t_SL
set strong_pad_buffer BUFx12f_ASAP7_75t_SL
set strong_pad_pins 8
unset_dont_use $pad_buffer
set pad_delay 18.0
set skew_window 30.0

proc feeds_gate {inst} {
  global gate_feeds
  set name [$inst getName]
  if {[info exists gate_feeds($name)]} {
    return $gate_feeds($name)
  }
  set master [[$inst getMaster] getName]
  set gate_feeds($name) [string match ICG* $master]
  if {[string match BUF* $master]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [feeds_gate [$iterm getInst]]} {
        set gate_feeds($name) 1
        break
      }
    }
  }
  return $gate_feeds($name)
}

proc latency_span {inst latencies} {
  global spans
  set name [$inst getName]
  if {[info exists spans($name)]} {
    return $spans($name)
  }
  if {[dict exists $latencies $name]} {
    set latency [dict get $latencies $name]
    return [list $latency $latency]
  }
  set low 1e9
  set high -1e9
  set output [clock_output $inst]
  if {$output ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [latency_span [$iterm getInst] $latencies] load_low load_high
        set low [expr {min($low, $load_low)}]
        set high [expr {max($high, $load_high)}]
      }
    }
  }
  set spans($name) [list $low $high]
  return $spans($name)
}

proc pad_pins {iterms low high target} {
  global pad_buffer strong_pad_buffer strong_pad_pins pad_delay skew_window
  set count [expr {int(round(($target - $skew_window / 4 - $high) / $pad_delay))}]
  if {$high - $low > $skew_window / 2 || $count <= 0} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + double($load_x) / $dbu / [llength $iterms]}]
    set y [expr {$y + double($load_y) / $dbu / [llength $iterms]}]
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set last_buffer [expr {[llength $pins] > $strong_pad_pins ? $strong_pad_buffer : $pad_buffer}]
  insert_buffer -buffer_cell $last_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clock_pad -net_name clock_pad
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set input [sta::find_pin "[$buffer getName]/A"]
  for {set index 1} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_buffer -load_pins $input -location [list $x $y] \
      -buffer_name clock_pad -net_name clock_pad
  }
  return $count
}

proc pad_branches {net latencies target} {
  global skew_window
  set padded 0
  set early_registers {}
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [latency_span $inst $latencies] load_low load_high
    if {$load_high < 0 || $load_low >= $target - $skew_window} {
      continue
    }
    if {[dict exists $latencies [$inst getName]]} {
      lappend early_registers $iterm
      set low [expr {min($low, $load_low)}]
      set high [expr {max($high, $load_high)}]
      continue
    }
    set count 0
    if {![feeds_gate $inst]} {
      set count [pad_pins [list $iterm] $load_low $load_high $target]
    }
    if {$count == 0} {
      set count [pad_branches [[clock_output $inst] getNet] $latencies $target]
    }
    incr padded $count
  }
  if {[llength $early_registers] > 0} {
    incr padded [pad_pins $early_registers $low $high $target]
  }
  return $padded
}

foreach {clock start} [list clk $root_net cfg_clk [[$block findBTerm cfg_clk] getNet]] {
  set target 0.0
  dict for {name latency} [sink_latencies] {
    if {[clock_root [$block findInst $name]] eq $clock} {
      set target [expr {max($target, $latency)}]
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    array unset spans
    set padded [pad_branches $start [sink_latencies] $target]
    puts "clock balance of $clock, round $round: $padded pad buffers below [format %.1f $target] ps"
    if {$padded == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# SRAM clock pins on the register tree
# Each SRAM gets its own buffer beside its clock pin, fed from the branch that
# clocks the nearest write data or block register gate, and padded to a
# latency 55 ps ahead of the latest register. A light buffer beside the gate
# drives the long wire to the SRAM, since that branch also clocks some of the
# latest registers. The lead lets the SRAM inputs keep their 50 ps hold with
# few buffers and gives the read data the time, while the skew over all clock
# pins stays within its 80 ps.
set sram_lead 55.0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && \
      [regexp {^(tile_buffer\.block|input_stage\.pixel)} [$inst getName]]} {
    lappend gates $inst
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_buffer [[ord::get_db] findMaster $pad_buffer]
set sram_buffers {}
set index 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set distance 1e12
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set gate_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gate_distance < $distance} {
      set distance $gate_distance
      set nearest $gate
    }
  }
  set tap [odb::dbInst_create $block $tap_buffer sram_tap_$index]
  set tap_net [odb::dbNet_create $block sram_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$nearest findITerm CLK] getNet]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[$nearest getLocation]
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x [expr {$pin_y - [$sram_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts "SRAM [[$pin getInst] getName]: clock from the branch of [$nearest getName]"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

set target 0.0
dict for {name latency} [sink_latencies] {
  if {[clock_root [$block findInst $name]] eq "clk"} {
    set target [expr {max($target, $latency)}]
  }
}
foreach buffer $sram_buffers pin $sram_pins {
  set latency [get_property [sta::find_pin "[[$pin getInst] getName]/clk"] arrival_max_rise]
  set count [expr {int(round(($target - $sram_lead - $latency) / $pad_delay))}]
  lassign [$buffer getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $pad_buffer -load_pins [sta::find_pin "[$buffer getName]/A"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pad -net_name clock_pad
  }
}
detailed_placement
estimate_parasitics -placement
report_latencies clk "balanced tree"
report_latencies cfg_clk "balanced tree"
foreach pin $sram_pins {
  puts [format "SRAM %s: clock latency %.1f ps" [[$pin getInst] getName] \
    [get_property [sta::find_pin "[[$pin getInst] getName]/clk"] arrival_max_rise]]
}

# Timing repair
# Setup at SS on LVT, then SLVT outside flops, latches and gates. Hold at SS
# and FF with margin, also on the scan paths: scan_en is left free here so
# that shift's short chain paths get their buffers.
guard_out_ready
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 10
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_SL DFF*_SL DLL*_SL DHL*_SL ICG*_SL}
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
free_scan_enable
repair_timing -hold -hold_margin 5
# The first pass stops at its iteration bound (RSZ-0064) with the pixel
# inputs still short; a second one finishes them.
repair_timing -hold -hold_margin 5
hold_scan_enable
release_out_ready
hold_buffer_count cts

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_cts
report_latencies clk "repaired tree"
report_latencies cfg_clk "repaired tree"
report_clock_skew -digits 1
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(BUILD)/cts/fbc.odb
