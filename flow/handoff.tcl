source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_OUT)
set corner $::env(CORNER)
read_db $build/final.odb

# the flow constraints leave scan_en and mbist_mode free, so one view serves every mode; drivers stay out because a
# view counts the clock port's driver into every arc
set views_without_drivers 1
set ::clock_tree_built 1
if {$design eq "skerry_ldm"} {
  # the top's wires as OpenROAD extracted them for its last timing report, as the sign-off does; they come before
  # the constraints, which pick the ports' reference registers by their clock arrival, and once more after its loads
  read_spef $build/final.spef
  read_sdc constraints/${design}_flow.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  file copy -force $build/final.spef $out/${design}_$corner.spef
} else {
  # the engine's views are written as the top was built with them (flow/views.tcl)
  read_sdc constraints/${design}_flow.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${design}_$corner.spef
}

# timing view of this corner alone
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
