# Port slacks and clock latencies of the final block at one corner, as
# sign-off times it, for the comparison with the block's Liberty model

set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set design_input $::env(CHECK_DESIGN)
foreach input [list $design_input $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $input]} {
    puts "cannot run: $input does not exist"
    exit 2
  }
}
set ::env(CORNERS) $corner
source flow/setup.tcl
source scripts/port_timing.tcl
set ::clock_tree_built 1

# Parasitics come before the constraints, so that the port budgets count
# from registers chosen on the routed tree, as in sign-off.
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Constraints as read, with the reference registers of the budgets
write_sdc -no_timestamp -digits 4 $output/block_$corner.sdc

# Clocks
# The budgets' reference register of each clock, with the late and early
# arrival there, and the insertion delay: the latest and the earliest
# arrival of the rising edge at a register clock pin.
set channel [open $output/block_$corner.clocks w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock reference
  set pin $::clock_arrival::chosen($key)
  puts $channel [list reference $clock $reference \
    [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin arrival_min_rise]]]
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set latest ""
  set earliest ""
  foreach pin [all_registers -clock $name -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  if {$latest eq ""} {
    puts "cannot run: clock $name reaches no register"
    exit 2
  }
  puts $channel [list insertion $name [format %.2f $latest] [format %.2f $earliest]]
}
close $channel

write_port_slacks "" $output/block_$corner.ports
