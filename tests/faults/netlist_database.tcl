# Synthesized netlist written as the final database, for faults that the
# crossings check judges without a layout

set ::env(DESIGN) fbc
set design_input build/fbc/synth/fbc.v
source flow/setup.tcl
write_db build/fbc/final/fbc.odb
