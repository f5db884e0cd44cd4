# Port slacks of two fbc instances side by side, timed through the block's
# abstract and Liberty model at one corner

set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
foreach input [list $::env(CHECK_LEF) $::env(CHECK_MODEL) $::env(CHECK_EARLY_MODEL) $::env(CHECK_TOP) $::env(CHECK_SDC)] {
  if {![file exists $input]} {
    puts "cannot run: $input does not exist"
    exit 2
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source scripts/port_timing.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
# The kit's buffers, for the neighbors' driving cell
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty -max $::env(CHECK_MODEL)
read_liberty -min $::env(CHECK_EARLY_MODEL)
read_verilog $::env(CHECK_TOP)
link_design fbc_pair

# Placement
# pipe0 on the west, pipe1 abutting it on the east, both unturned
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fbc]
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] $height]
foreach {name x} [list pipe0 0 pipe1 $width] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
}
set west [[$block findInst pipe0] getBBox]
set east [[$block findInst pipe1] getBBox]
if {[$west xMax] > [$east xMin] || [$east xMax] > 2 * $width} {
  puts "cannot run: the two instances overlap or leave the die"
  exit 2
}
puts "placed: pipe0 and pipe1 side by side, die [expr {2 * $width / 1000.0}] x [expr {$height / 1000.0}] um"

read_sdc $::env(CHECK_SDC)

foreach inst {pipe0 pipe1} {
  write_port_slacks ${inst}_ $output/pair_${corner}_$inst.ports
}

# Clock arrival at each instance's clock pins, late and early
set channel [open $output/pair_$corner.clocks w]
foreach inst {pipe0 pipe1} {
  foreach pin {clk cfg_clk} {
    set object [get_pins $inst/$pin]
    puts $channel [list arrival $inst $pin \
      [format %.2f [get_property $object arrival_max_rise]] [format %.2f [get_property $object arrival_min_rise]]]
  }
}
close $channel
