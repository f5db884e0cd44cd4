# Insertion delay and skew of each clock at one corner, for balancing at the top

set design_input $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
if {![file exists $design_input]} {
  puts "cannot run: $design_input does not exist"
  exit 2
}
if {$corner ni {SS TT FF}} {
  puts "cannot run: corner $corner is not one of SS, TT and FF"
  exit 2
}
set ::env(CORNERS) $corner
source flow/setup.tcl

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Only the routed and extracted block is judged here, so a SPEF is required.
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
  puts "cannot run: no SPEF given for $design_input"
  exit 2
}
read_spef $::env(CHECK_SPEF)

puts "design: $design_input"
puts "corner: $corner, late derate as the SDC sets it, propagated clocks, parasitics SPEF $::env(CHECK_SPEF)"
puts "latency of a sink: latest arrival of the clock's rising edge at the register's clock pin"
puts "(flops, latches and SRAM clock pins); skew: largest less smallest latency over the sinks"

if {[llength [get_clocks -quiet clk]] == 0} {
  puts "cannot run: the SDC defines no clock clk"
  exit 2
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    puts "cannot run: clock $name reaches no register"
    exit 2
  }
  set earliest ""
  set latest ""
  set total 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      puts "cannot run: no arrival of $name at [get_full_name $pin]"
      exit 2
    }
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts "clock $name: [llength $sinks] sinks"
  puts [format "  earliest %6.1f ps at %s" {*}$earliest]
  puts [format "  latest   %6.1f ps at %s" {*}$latest]
  puts [format "insertion_delay_%s_%s_ps %.1f" $name $corner [lindex $latest 0]]
  puts [format "mean_latency_%s_%s_ps %.1f" $name $corner $mean]
  puts [format "skew_%s_%s_ps %.1f" $name $corner $skew]
}
