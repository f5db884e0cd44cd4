# Hand-off views of the final block at one corner

set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
set design_input $::env(BUILD)/final/fbc.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(BUILD)/final/fbc.spef

# Liberty
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The SDC's driving cell stands for a neighbor, and would be
# counted into every arc of the model, so the inputs switch ideally here.
set_input_transition 0 [all_inputs]
write_timing_model -library_name fbc_$corner $::env(BUILD)/views/fbc_$corner.lib

# Abstract and constraints, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/fbc.lef
  write_sdc -digits 3 $::env(BUILD)/views/fbc.sdc
}
