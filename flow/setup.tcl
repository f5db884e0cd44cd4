# Opens the design named by design_input (a netlist or a stage database) with the kit's views

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {SS}
}
set flavors {L LVT R RVT SL SLVT}

# Physical views
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {short flavor} $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${short}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
}

# Timing views
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach {short flavor} $flavors {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  # The SRAM has a typical view only, which serves every corner.
  read_liberty -corner $corner $library_dir/fakeram7_64x256.lib
}

if {[file extension $design_input] eq ".v"} {
  read_verilog $design_input
  link_design $::env(DESIGN)
}

# Layer resistance (kohm/um) and capacitance (fF/um)
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values; no signal uses the two layers.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Signals average over M2 to M7. The clock trunk runs on M5 to M7, so
# clock wires are estimated as M5 rather than the kit's 51 ohm/um mix.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5

# Signals on M1 to M7 (cell pins on M1), supply alone on M8 and M9.
# Routing layers need tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
