# Insertion delay and skew of each clock at SS, against the specification's limits for clk

set design_input $::env(CHECK_DESIGN)
if {![file exists $design_input]} {
  puts "cannot run: $design_input does not exist"
  exit 2
}
set ::env(CORNERS) SS
source flow/setup.tcl

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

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
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none (netlist)"
}

set insertion_limit 350.0
set skew_limit 80.0
set limited_clock clk

puts "design: $design_input"
puts "corner: SS, late derate as the SDC sets it, propagated clocks, parasitics $parasitics"
puts "latency of a sink: latest arrival of the clock's rising edge at the register's clock pin"
puts "(flops, latches and SRAM clock pins); skew: largest less smallest latency over the sinks"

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
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      puts "cannot run: no arrival of $name at [get_full_name $pin]"
      exit 2
    }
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
  if {$name eq $limited_clock} {
    puts [format "insertion_delay_%s_ps %.1f, limit %.0f" $name $insertion $insertion_limit]
    puts [format "skew_%s_ps %.1f, limit %.0f" $name $skew $skew_limit]
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      incr failures
    }
  } else {
    puts [format "insertion_delay_%s_ps %.1f, skew_%s_ps %.1f (reported only)" $name $insertion $name $skew]
  }
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
