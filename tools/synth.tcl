# usage, from the repository's root: gatesyn tools/synth.tcl TOP OUT SDC SOURCES...

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out

set_thread_count 8

# slow corner, three threshold flavours; the first library sets the units (ps, fF)
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $nldm/$macro.lib
}
set engine_views build/ldm_engine
if {[info exists ::env(ENGINE_VIEWS)]} {
  set engine_views $::env(ENGINE_VIEWS)
}
if {$top ne "ldm_engine" && [file exists $engine_views/ldm_engine_slow.lib]} {
  read_liberty $engine_views/ldm_engine_slow.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# thin cells crowd the pins; scan flops come later by swap, and DFFHQx4 has no scan twin; the kit's one full adder
# (FAx1) made ripple counters that placement could not repair (u_mover's beat count missed by 25 ps), so adders are
# built from gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* SDF* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers stay as written, for the gate-level comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top eq "ldm_engine"} {
  read_rtl -top $top {*}$sources
} else {
  read_rtl -top $top -blackbox ldm_engine {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# inner stages guide the equivalence checker through the placed and routed netlists; they leave the netlist as it is
file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
