# Timing ECO on the routed database: port buffers, slew, hold and setup repair
# on extracted parasitics, legalization, and routing of the nets that changed

set ::env(CORNERS) {SS FF}
set design_input $::env(BUILD)/route/fbc.odb
source flow/setup.tcl
source flow/ports.tcl
source flow/repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics, constraints, parasitics
# The port budgets count from the port registers' mean clock arrival when
# the constraints are read, so the parasitics come first, as in sign-off.
# A load set by the constraints is timed wrongly until the parasitics are
# read again.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/eco/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/eco/route.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]

# Nets and places before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Hold by threshold voltage
# A buffer or inverter on a path short of hold goes from LVT or SLVT to RVT,
# which is slower by about a sixth at FF. The three flavors share every pin
# and outline, so the wires stay as they are, and an ECO whose repair is all
# such swaps needs no routing. A swap stands only where the cell's own paths
# keep the setup floor and the path's hold improves: a slower edge can raise
# the capturing flop's hold time by more than the delay it adds. The
# parasitics must be the extracted ones: the resizer drops its estimate on
# the nets of a swapped cell.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

proc hold_path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [$master getName]]
        && [regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} {
      lappend cells [list $inst $pin]
    }
    if {[$master isSequential]} {
      break
    }
  }
  return $cells
}

# Slew by threshold voltage
# A net within the margin of the slew limit gets a faster driver (RVT to LVT,
# LVT to SLVT) of the same outline, which keeps its wires. The timer names
# only the worst pin, so the worst net is taken one at a time.
proc worst_slew_pin {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name]} {
      return $name
    }
  }
  error "eco: no pin in the slew report"
}

proc swap_for_slew {margin} {
  set faster {R L L SL}
  set swaps 0
  while {[set spare [sta::max_slew_check_slack_limit]] < $margin} {
    set name [worst_slew_pin]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      break
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|R)$} [$master getName] -> flavor]} {
      break
    }
    set stronger [[ord::get_db] findMaster [footprint [$master getName]]_ASAP7_75t_[dict get $faster $flavor]]
    if {$stronger eq "NULL"} {
      break
    }
    $inst swapMaster $stronger
    if {[sta::max_slew_check_slack_limit] <= $spare} {
      $inst swapMaster $master
      break
    }
    puts "eco: [$inst getName] [$master getName] to [$stronger getName] for the slew at $name"
    incr swaps
  }
  puts "eco: $swaps drivers swapped to a faster flavor for slew"
}

proc swap_for_hold {margin setup_floor slew_floor} {
  set swaps 0
  for {set round 0} {$round < 8} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    set targets [lmap path_end $path_ends {
      list [$path_end pin] [hold_path_cells $path_end]
    }]
    set progress 0
    foreach target $targets {
      lassign $target endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_min] >= $margin} {
          break
        }
        lassign $cell inst pin
        set master [$inst getMaster]
        if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} {
          continue
        }
        set slower [[ord::get_db] findMaster [footprint [$master getName]]_ASAP7_75t_R]
        if {$slower eq "NULL"} {
          continue
        }
        set before [get_property $endpoint slack_min]
        set slew_before [sta::max_slew_check_slack_limit]
        $inst swapMaster $slower
        if {[get_property $pin slack_max] < $setup_floor || [get_property $endpoint slack_min] <= $before
            || [sta::max_slew_check_slack_limit] < min($slew_floor, $slew_before)} {
          $inst swapMaster $master
        } else {
          incr swaps
          set progress 1
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  puts "eco: $swaps cells swapped to RVT for hold"
}

remove_fillers
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Port buffers that repair took out
puts "eco: [place_port_buffers $block] port buffers"

# Repair
# As in the routing stage, with the extracted wires standing in for the
# estimate until the changed nets are routed again. Setup keeps 12 ps, so
# that no path ends below the worst setup slack of the previous release
# (+11.0 ps), and the out_ready paths 20 ps more. Hold keeps a small margin,
# since this extraction read hold within 0.2 ps of sign-off's on the second
# block: at 5 ps it took 1,493 buffers on the third. The ECO of an earlier
# block buffered nine nets for slew; global route now keeps 20% of slew and
# capacitance to spare, and this repair keeps 5% on an extraction that uses
# the kit's one set of rules, as sign-off's does.
guard_out_ready

# First by threshold voltage alone, which keeps every wire. The incremental
# global route is paused meanwhile: it would take the swapped cells' nets for
# changed ones and remove their wires.
global_route -end_incremental
swap_for_slew 0.05
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF*_SL DFF*_SL DLL*_SL DHL*_SL ICG*_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_timing -setup -setup_margin 12 -sequence vt_swap
set_dont_use *_ASAP7_75t_SL
free_scan_enable
swap_for_hold 2 12 0.05
hold_scan_enable
global_route -start_incremental

# Then by sizing and buffers, setup before hold, so that no later move takes
# back a hold repair. Buffers for slew follow only where a pin stays within
# 2% of its limit, since each one costs an ECO route of hours. The resizer
# judges nets by its own estimate, which it does not have here (EST-0027):
# on a trial it buffered a net while the worst pin stood 19% under the slew
# limit. Hold buffers mend only what stays under 1 ps.
set slew_spare [sta::max_slew_check_slack_limit]
set capacitance_spare [sta::max_capacitance_check_slack_limit]
puts "eco: slew and capacitance [format %.0f%% [expr {100 * $slew_spare}]] and [format %.0f%% [expr {100 * $capacitance_spare}]] under their limits"
if {$slew_spare < 0.02 || $capacitance_spare < 0.02} {
  repair_design -slew_margin 5 -cap_margin 5
}
repair_timing -setup -setup_margin 12
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_SL DFF*_SL DLL*_SL DHL*_SL ICG*_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_timing -setup -setup_margin 12
set_dont_use *_ASAP7_75t_SL
free_scan_enable
repair_timing -hold -hold_margin 1
report_worst_slack -min -digits 1
hold_scan_enable
release_out_ready
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
hold_buffer_count eco

# Only new and resized cells are legalized; the others, and those swapped
# to another threshold voltage, are locked meanwhile, so that the routed
# neighborhood stays as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [footprint [dict get $masters_before $name]] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or whose cells moved go, so that the
# router draws them again; the rest keep theirs. The router also finds no
# access to pins of untouched cells beside a new one (DRT-1231), so the nets
# of the cells that touch a placed cell go as well.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] ||
      [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]] ||
      [footprint [dict get $masters_before $name]] ne [footprint [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set near 0
set bin [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend bins $i,$j $inst
    }
  }
}
set neighbors {}
foreach name [dict keys $moved] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $near}]
  set y0 [expr {[$box yMin] - $near}]
  set x1 [expr {[$box xMax] + $near}]
  set y1 [expr {[$box yMax] + $near}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach inst [dict get $bins $i,$j] {
        set other [$inst getBBox]
        if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
          dict set neighbors [$inst getName] 1
        }
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $neighbors [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells placed anew, wires of $rerouted nets removed"

# Pins across a routing cell's edge
# A kept net whose pin has an M2 shape across the edge of a global-routing
# cell in x stopped the router with DRT-1231 in its third whole-block pass,
# three times on the second block of release 1.1 (the scan inputs of
# first_carry[45] and [26] in the fallback encoder, the D input of an output
# queue register). Each stop costs a whole route, and routed again from
# scratch such a net met no stop, so every net with such a pin goes too.
# Where the repair changed nothing, every wire stays and the router is not
# run.
set m2_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M2"} {
            dict set m2_pins [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}
set grid_x [[$block getGCellGrid] getGridX]
set crossing 0
foreach net [$block getNets] {
  if {$rerouted == 0} {
    break
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $m2_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set index [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
    set line [lindex $grid_x [expr {$index + 1}]]
    if {$line ne "" && $line < [$box xMax]} {
      odb::dbWire_destroy [$net getWire]
      incr crossing
      incr rerouted
      break
    }
  }
}
puts "eco: wires of $crossing more nets removed, whose pins cross a routing cell's edge on M2"
global_route -end_incremental

# Detailed route and fill
# The router's own schedule: its first pass routes the changed nets, three
# passes over the whole block follow, then passes around the markers. A
# shorter schedule that went from the first pass straight to one stronger
# whole-block pass was tried on this layout and cleared too few markers
# (5,850 to 3,695 in 54 minutes). Should the router find pins without
# access, those cells' nets go too and the route starts again.
proc eco_route {} {
  detailed_route -output_drc $::env(BUILD)/eco/drc.rpt -verbose 1
}
set attempts 0
while {$rerouted > 0} {
  set log $::env(BUILD)/eco/route_attempt.log
  if {![catch {tee -file $log eco_route}]} {
    break
  }
  set file [open $log]
  set cells [lsort -unique [lmap {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $file]] {
    set name
  }]]
  close $file
  if {[incr attempts] >= 3 || ![llength $cells]} {
    error "eco: detailed route failed, see $log"
  }
  puts "eco: no access to pins of [llength $cells] cells, their nets are routed again"
  foreach name $cells {
    # The router prints the names escaped, as the database may hold them.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(BUILD)/eco/fbc.odb
