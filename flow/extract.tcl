# extraction of a routed stage's wires with OpenROAD's extractor, which the sign-off also uses; the router's own
# extractor read the top's clock tree 1.6% faster on run12's layout (Tools, "Extraction of the top"), so the top's
# engineering change and its last timing report read these parasitics
source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)
read_def $build/$stage.def

# the kit's technology LEF gives its cuts no resistance; each cut layer takes the one that the kit's RC settings give
# it for estimates (V1 to V8, in kilohms there)
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "no cut layer $cut in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts "cut $cut: [expr {$kilohms * 1000.0}] ohm"
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "extraction of $stage done"
