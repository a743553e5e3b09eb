set views $::env(HANDOFF_DIR)
set design skerry_ldm
set engine_views $views/ldm_engine
set corner $::env(CORNER)
set mode func
set here $views/$design

proc fail {message} {
  puts "FAIL  read-back: $message"
  exit 1
}

foreach file [list $here/$design.v $here/${design}_$corner.spef $here/${design}_$mode.sdc $here/$design.lef \
    $here/${design}_$corner.lib $engine_views/ldm_engine.lef $engine_views/ldm_engine_$corner.lib] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# the kit's views of this corner and the engine's hand-off views
source flow/libraries.tcl

read_verilog $here/$design.v
link_design $design
read_spef $here/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $here/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# every engine is the hand-off view's cell
foreach index {0 1 2 3} {
  set engine [get_cells -quiet u_engine$index]
  set cell [get_lib_cells -quiet -of_objects $engine]
  if {$engine eq "" || $cell eq "" || [get_name $cell] ne "ldm_engine"} {
    fail "u_engine$index is missing or not linked to the engine's view"
  }
}

# parasitics on every loaded driver; the engines' unused outputs have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # a port's net carries the port's name
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  fail "[llength $loaded] loaded drivers without parasitics, such as [lindex $loaded 0], and $partial in part"
}
puts "parasitics: $unannotated drivers without any, none of them loaded"

# clocks and paths
report_clock_properties
foreach clock {clk lite_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock"
  }
}
foreach delay {max min} {
  with_output_to_variable path [list report_checks -path_delay $delay -fields {slew cap}]
  puts $path
  if {![regexp {slack \((MET|VIOLATED)\)} $path]} {
    fail "no $delay path reported"
  }
}
report_tns
report_wns

# the top's own abstract and timing view against the netlist's ports
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
read_lef $here/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$here/$design.lef holds no macro $design"
}
set pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend pins [$term getName]
  }
}
set pins [lsort $pins]
if {$pins ne $ports} {
  fail "the abstract's [llength $pins] pins differ from the netlist's [llength $ports] ports"
}
read_liberty $here/${design}_$corner.lib
# the view lists each bus besides its bits
set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
set pins [lsort [lmap name $names {
  if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
  set name
}]]
if {$pins ne $ports} {
  fail "the timing view's [llength $pins] pins differ from the netlist's [llength $ports] ports"
}
puts "read-back of $design at the $corner corner in $mode mode: linked, [llength $ports] ports, clocks\
  [lmap clock [all_clocks] {get_name $clock}]"
