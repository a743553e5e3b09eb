# timing of a routed stage on its extracted wires (flow/extract.tcl), both corners in one session
source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl

# the wires come first, since the constraints pick the ports' reference registers by their clock arrival, and once
# more after the constraints' loads
foreach corner $corners {
  read_spef -corner $corner $build/$stage.spef
}
set ::clock_tree_built 1
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/$stage.spef
}

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach {kind name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts "$name endpoints below zero: [llength $ends]"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/${stage}_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.txt
report_clock_skew > $build/${stage}_skew.txt
puts "timing report of $stage done"
