set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set out $::env(BUDGET_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

proc fail {message} {
  puts "FAIL  partition budgets: $message"
  exit 1
}

foreach file [list $build/ldm_engine/final.v $build/ldm_engine/final.spef constraints/ldm_engine_func.sdc] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

define_corners slow
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $sram_masters {
  read_liberty $nldm/$master.lib
}
read_verilog $build/ldm_engine/final.v
link_design ldm_engine
read_spef $build/ldm_engine/final.spef
set ::clock_tree_built 1
read_sdc constraints/ldm_engine_func.sdc
set_propagated_clock [all_clocks]

# the port delays count from the register that at_mean_arrival picks, launched at its late arrival and captured at
# its early one
set reference [lindex [at_mean_arrival clk] end]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
if {$late eq "" || $early eq ""} {
  fail "no clock arrival at [get_full_name $reference]"
}

file mkdir $out
set handle [open $out/engine_reference.tsv w]
puts $handle [join {reference late early period} \t]
puts $handle [join [list [get_full_name $reference] [format %.2f $late] [format %.2f $early] $core_period] \t]
close $handle

# the input or output delay that the engine's constraints give each port
if {![array exists port_budget] || [array size port_budget] == 0} {
  fail "the engine's constraints name no port budgets"
}
set handle [open $out/port_delays.tsv w]
puts $handle [join {port delay} \t]
foreach port [lsort -dictionary [array names port_budget]] {
  puts $handle [join [list $port [format %.2f $port_budget($port)]] \t]
}
close $handle
puts "engine reference [get_full_name $reference], late [format %.2f $late] ps, early [format %.2f $early] ps"
