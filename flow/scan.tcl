# Scan replacement and stitching, by odb since scan_replace crashes on ASAP7

# Every DFFHQNx* becomes the SDFHx* of the same drive and flavor. Both have
# only QN, so a chain inverts at each flop. The reset synchronizers
# (DFFASRHQNx1) keep their cells and stay off the chains.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
      continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL)} $master_name] && ![string match DFFASRHQNx1_* $master_name]} {
      error "scan_swap: [$inst getName] ($master_name) has no scan equivalent"
    }
  }
  puts "scan_swap: $swapped flops replaced by SDFH"
}

# Clock port that a clock pin hangs from, through clock gates and buffers
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return [$net getName]
}

# Splits a list into count pieces whose lengths differ by at most one
proc scan_split_even {items count} {
  set pieces {}
  set total [llength $items]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

# Clock gate that a clock pin hangs from: the first ICG up its clock net
# through buffers, or the clock port where no gate stands between.
proc scan_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [scan_clock_source $iterm]
}

# Chains follow the clock tree's gated branches. Flops that hang from one
# clock gate share their clock path down to that gate, which gives a hop
# between them far more common-path credit at hold than a hop between two
# branches. The flops are therefore ordered clock domain by domain, and within
# a domain branch by branch, each branch in a serpentine of 20-row bands from
# south to north; the branches follow one another by their centroids, column
# by column from west to east. That one order is cut into chains of equal
# length, so that a chain passes from one branch to the next only where a
# branch ends. A lockup latch (DLLx1, transparent while the launching clock is
# low) sits where a chain passes from one clock domain to the next. A
# synchronizer's first stage never ends a chain, because scan_out would then
# read a metastable node.
proc scan_stitch {chain_count report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {20 * $row_height}]
  set die [$block getDieArea]
  set column_width [expr {([$die xMax] - [$die xMin]) / 4 + 1}]

  set flops {}
  set branches {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set domain [scan_clock_source [$inst findITerm CLK]]
      set gate [scan_clock_gate [$inst findITerm CLK]]
      dict set flop_domain $inst $domain
      dict set flop_gate $inst $gate
      dict lappend branches [list $domain $gate] [list $inst $x $y]
      lappend flops $inst
    }
  }

  # First stages: D driven, directly or through buffers, by a flop of another domain
  set first_stages {}
  foreach inst $flops {
    set domain [dict get $flop_domain $inst]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set master_name [[$source getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        set net [[$source findITerm A] getNet]
        continue
      }
      if {[dict exists $flop_domain $source] && [dict get $flop_domain $source] ne $domain} {
        dict set first_stages $inst 1
      }
      break
    }
  }

  # Branch order: domain, then centroid column, then centroid height, up
  # and down in alternate columns
  set keyed_branches {}
  dict for {key members} $branches {
    lassign $key domain gate
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member inst x y
      incr x_sum $x
      incr y_sum $y
    }
    set x_mean [expr {$x_sum / [llength $members]}]
    set y_mean [expr {$y_sum / [llength $members]}]
    set column [expr {($x_mean - [$die xMin]) / $column_width}]
    set height [expr {$column % 2 ? -$y_mean : $y_mean}]
    lappend keyed_branches [list $key $column $height]
  }
  set keyed_branches [lsort -integer -index 2 $keyed_branches]
  set keyed_branches [lsort -integer -index 1 $keyed_branches]
  set keyed_branches [lsort -index {0 0} $keyed_branches]

  set ordered {}
  foreach keyed $keyed_branches {
    set key [lindex $keyed 0]
    set serpentine {}
    foreach member [dict get $branches $key] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      lappend serpentine [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    foreach member [lsort -integer -index 1 [lsort -integer -index 2 $serpentine]] {
      lappend ordered [lindex $member 0]
    }
  }

  # A chain that would end on a first stage ends instead on the latest flop
  # before it in the same branch, or else in the same domain.
  set chains {}
  foreach piece [scan_split_even $ordered $chain_count] {
    set last [lindex $piece end]
    if {[dict exists $first_stages $last]} {
      set moved 0
      foreach match {gate domain} {
        set table [expr {$match eq "gate" ? $flop_gate : $flop_domain}]
        for {set index [expr {[llength $piece] - 2}]} {$index >= 0} {incr index -1} {
          set inst [lindex $piece $index]
          if {[dict get $table $inst] eq [dict get $table $last] && ![dict exists $first_stages $inst]} {
            set piece [lreplace $piece $index $index]
            lappend piece $inst
            set moved 1
            break
          }
        }
        if {$moved} {
          break
        }
      }
      if {!$moved} {
        error "scan_stitch: a chain can end only on a synchronizer's first stage"
      }
    }
    lappend chains [lmap inst $piece {list $inst [dict get $flop_domain $inst]}]
  }

  set hops 0
  set cross_gate 0
  foreach chain $chains {
    set previous ""
    foreach link $chain {
      set gate [dict get $flop_gate [lindex $link 0]]
      if {$previous ne ""} {
        incr hops
        if {$gate ne $previous} {
          incr cross_gate
        }
      }
      set previous $gate
    }
  }
  puts "scan_stitch: [dict size $branches] clock branches, $hops scan hops, $cross_gate of them between branches"

  set report [open $report_file w]
  set lockups 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set scan_in [sta::sta_to_db_port [get_ports "scan_in\[$chain\]"]]
    set scan_out [sta::sta_to_db_port [get_ports "scan_out\[$chain\]"]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set previous_domain ""
    set previous_inst NULL
    foreach link [lindex $chains $chain] {
      lassign $link inst domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_$lockups"]
        [$latch findITerm Q] connect $net
        puts $report "chain $chain lockup [$latch getName] $previous_domain -> $domain"
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
      puts $report "chain $chain flop [$inst getName] $domain [dict get $flop_gate $inst]"
      set previous_domain $domain
      set previous_inst $inst
    }

    # scan_out is tied low in the RTL: move the port from the tie net to the chain
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $net
  }
  close $report
  puts "scan_stitch: [llength $flops] flops in [llength $chains] chains, $lockups lockup latches"
}
