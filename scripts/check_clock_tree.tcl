# Insertion delay and skew of each clock at SS, against the specification's limits for clk

set design_input $::env(CHECK_DESIGN)
if {![file exists $design_input]} {
  puts "cannot run: $design_input does not exist"
  exit 2
}
# The limits apply at SS; the other corners are reported for balancing at the
# top.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  puts "cannot run: corner $corner is not one of SS, TT and FF"
  exit 2
}
set ::env(CORNERS) $corner
source flow/setup.tcl

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Placement estimate
# The tree builder gives the upper levels of each tree a non-default rule of
# double spacing, which the estimate does not see: it prices every clock wire
# at the default rule's capacitance. Double-spaced clock wires extract at
# 0.130 fF/um on the routed blocks against the estimate's 0.172, default-rule
# ones at 0.167 (scripts/clock_wire_capacitance.py), so the capacitance of a
# net with a non-default rule is scaled here. The width, and so the
# resistance, is the default one. The estimate goes out to a SPEF, is scaled
# and read back; nets named like an instance are renamed first, in this
# session only, since the SPEF reader takes such a net's internal nodes for
# the instance's pins.
set ndr_capacitance_scale 0.76

proc clock_sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc write_scaled_spef {input output scaled_nets scale} {
  set in [open $input]
  set out [open $output w]
  set names {}
  set header 1
  set scaled 0
  set section ""
  while {[gets $in line] >= 0} {
    if {$header && [regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set names "*$id" $name
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> id capacitance]} {
      set header 0
      set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      set scaled [dict exists $scaled_nets [string map {\\ {}} $name]]
      if {$scaled} {
        set line "*D_NET $id [expr {$capacitance * $scale}]"
      }
      set section ""
    } elseif {$line eq "*CAP"} {
      set section capacitance
    } elseif {[string match {\*RES} $line] || [string match {\*END} $line] || [string match {\*CONN} $line]} {
      set section ""
    } elseif {$section eq "capacitance" && $scaled} {
      if {![regexp {^(\d+) (\S+) (\S+)$} $line -> index node value]} {
        puts "cannot run: unparsed capacitance line in the estimate: $line"
        exit 2
      }
      set line "$index $node [expr {$value * $scale}]"
    }
    puts $out $line
  }
  close $in
  close $out
}

proc estimate_from_placement {} {
  global ndr_capacitance_scale
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  set scaled_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      dict set scaled_nets [$net getName] 1
    }
  }
  if {[dict size $scaled_nets] == 0} {
    puts "note: no clock net has a non-default rule; the plain estimate stands"
  }
  estimate_parasitics -placement
  set direct [clock_sink_arrivals]
  set plain [file tempfile plain_spef /tmp/clock_tree_estimate.spef]
  close $plain
  estimate_parasitics -placement -spef_file $plain_spef

  # The round trip must give back the plain estimate before it is scaled.
  read_spef $plain_spef
  dict for {pin arrival} [clock_sink_arrivals] {
    if {abs($arrival - [dict get $direct $pin]) > 0.05} {
      puts "cannot run: the estimate read back from its SPEF moves $pin from [dict get $direct $pin] to $arrival ps"
      exit 2
    }
  }
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set latest [expr {max($latest, [dict get $direct [get_full_name $pin]])}]
  }
  global estimate_note
  set estimate_note [format "clk insertion delay %.1f ps with every clock wire at the default rule, not judged;\n%d clock nets with a non-default rule" \
    $latest [dict size $scaled_nets]]

  set scaled_spef "${plain_spef}.scaled"
  write_scaled_spef $plain_spef $scaled_spef $scaled_nets $ndr_capacitance_scale
  read_spef $scaled_spef
  file delete $plain_spef $scaled_spef
}

# Parasitics: the SPEF where one is given, extracted from routed wires, else
# estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routing"
} elseif {[file extension $design_input] eq ".odb"} {
  estimate_from_placement
  set parasitics "estimated from placement, non-default-rule clock wires at\n  [format %.2f $ndr_capacitance_scale] of the default capacitance"
} else {
  set parasitics "none (netlist)"
}

set insertion_limit 350.0
set skew_limit 80.0
set limited_clock clk

puts "design: $design_input"
puts "corner: $corner, late derate as the SDC sets it, propagated clocks, parasitics $parasitics"
puts "latency of a sink: latest arrival of the clock's rising edge at the register's clock pin"
puts "(flops, latches and SRAM clock pins); skew: largest less smallest latency over the sinks"
if {[info exists estimate_note]} {
  puts $estimate_note
}

if {[llength [get_clocks -quiet $limited_clock]] == 0} {
  puts "cannot run: the SDC defines no clock $limited_clock"
  exit 2
}

set failures 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    puts "cannot run: clock $name reaches no register"
    exit 2
  }
  set earliest ""
  set latest ""
  set earliest_early ""
  set macros 0
  set total 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      puts "cannot run: no arrival of $name at [get_full_name $pin]"
      exit 2
    }
    set total [expr {$total + $arrival}]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
    }
    set early [get_property $pin arrival_min_rise]
    if {$earliest_early eq "" || $early < $earliest_early} {
      set earliest_early $early
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts "clock $name: [llength $sinks] sinks, $macros of them SRAM clock pins"
  puts [format "  earliest %6.1f ps at %s" {*}$earliest]
  puts [format "  latest   %6.1f ps at %s" {*}$latest]
  puts [format "  spread with the early derate on the earliest sink %.1f ps, not judged" \
    [expr {[lindex $latest 0] - $earliest_early}]]
  puts [format "  mean     %6.1f ps" [expr {$total / [llength $sinks]}]]
  if {$name eq $limited_clock && $corner eq "SS"} {
    puts [format "insertion_delay_%s_ps %.1f, limit %.0f" $name $insertion $insertion_limit]
    puts [format "skew_%s_ps %.1f, limit %.0f" $name $skew $skew_limit]
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      incr failures
    }
  } else {
    puts [format "insertion_delay_%s_ps %.1f, skew_%s_ps %.1f (reported only)" $name $insertion $name $skew]
  }
}

if {$corner ne "SS"} {
  puts "reported only: the limits apply at SS"
  exit 0
}
if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
