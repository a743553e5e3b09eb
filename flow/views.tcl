source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build/place.odb
set views_without_drivers 1
read_sdc constraints/${design}_flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one corner a session, so that each view holds only its own corner's delays
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
