# Placement: global placement, scan stitching, repair and legalization

set design_input $::env(BUILD)/floorplan/fbc.odb
source flow/setup.tcl
source flow/scan.tcl
source flow/ports.tcl
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Tiny cells congest the pins, as in the kit's own flow. Repair keeps to the
# netlist's LVT, which holds the SLVT share and keeps the flops LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}

global_placement -timing_driven -density 0.60

# Chains follow the global placement, before any cell is legalized.
scan_stitch 16 $::env(BUILD)/place/scan_chains.txt

# scan_en is held by case analysis, and repair_design leaves such a net
# alone, so it is freed here to get its buffer tree to the scan flops.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Port buffers
# They come after the first repair: a net behind a buffer inserted in this
# session stayed constant to repair_design after unset_case_analysis, which
# left scan_en's 12,000 scan enables on one buffer. Repair may still take a
# port buffer out; the timing ECO puts back any that is missing.
puts "place: [place_port_buffers $block] port buffers"

# Timing repair on LVT first. SLVT is then allowed for what LVT leaves, but
# never in a flop, latch or clock gate, which keeps the SLVT share small.
repair_timing -setup -setup_margin 10
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_SL DFF*_SL DLL*_SL DHL*_SL ICG*_SL}
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks for CI: every endpoint constrained, every supply pin connected
estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_report
if {[regexp {There are (\d+) unconstrained endpoints} $setup_report -> count]} {
  error "place: $count unconstrained endpoints"
}

# A data net of hundreds of pins is one that repair skipped; before the tree
# only clock nets are that large.
set crowded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] <= 500} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend crowded "[$net getName] ([llength [$net getITerms]] pins)"
  }
}
if {[llength $crowded] > 0} {
  error "place: unbuffered nets [join $crowded {, }]"
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "place: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(BUILD)/place/fbc.odb
write_def $::env(BUILD)/place/fbc.def
