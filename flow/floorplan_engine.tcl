source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design $design
read_sdc constraints/${design}_flow.sdc
source $platform/setRC.tcl

# area with every flop already in its scan form
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([123])_(.*)$} $name -> edge drive rest]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_$rest]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$area / $utilization}]

# outline: the core holds the area at the target utilization, and its aspect lets three engines, two channels and
# the margins fill the south leg of the top, whose width is the aspect times twice the engine, band and margins
set slope [expr {2.0 * $aspect / 3.0}]
set offset [expr {$slope * (2.0 * $core_margin + $band_height + 2.0 * $top_margin) \
  - (2.0 * $channel_width + 2.0 * $top_margin + 6.0 * $core_margin) / 3.0}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $slope * $core_area)) / (2.0 * $slope)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts "engine area $area um2, core [expr {$sites * $site_width}] x [expr {$rows * $row_height}] um, $rows rows of $sites sites"

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs found by master; sorting by name keeps the macros of one unit together
set srams {}
set register_files {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  } else {
    lappend register_files [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

# one row along the south edge, pins always facing a logic channel: a mirrored macro at the west edge,
# three back-to-back pairs and an unmirrored macro at the east edge
lassign [master_size fakeram_256x128] macro_width macro_height
set channel [expr {($core_right - $core_left - 8 * $macro_width) / 4.0}]
set x $core_left
set slot 0
foreach name $srams {
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
  # the next macro starts at this one's placed edge, so that rounding to the grid never makes a pair overlap
  set right [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]]
  set x [expr {$right + ($slot % 2 == 0 ? $channel : 0.0)}]
  incr slot
}

# register files as a back-to-back pair under the pin edge, next to the tracker
lassign [master_size fakeregfile_64x64] register_width register_height
set x [expr {($core_left + $core_right) / 2.0 - $register_width}]
set sram_top [expr {$core_bottom + $macro_height + 2.0 * $macro_halo}]
set y [expr {max($core_top - $register_file_inset - $register_height, $sram_top)}]
set slot 0
foreach name [lsort -dictionary $register_files] {
  place_macro -macro_name $name -location [list [expr {$x + $slot * $register_width}] $y] -orientation [expr {$slot == 0 ? "R0" : "MY"}]
  incr slot
}

# rows cut around the macros, taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# every pin on the north edge, which faces the top's bus band; chain k is stitched in the k-th stripe across the
# engine, so its scan ports stand over that stripe
set_io_pin_constraint -pin_names [lmap port [get_ports *] {
  if {[string match scan_in* [get_name $port]] || [string match scan_out* [get_name $port]]} continue
  get_name $port
}] -region $pin_edge:*
set die [$block getDieArea]
set stretch [expr {[ord::dbu_to_microns [$die dx]] / $scan_chains}]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_port + $index}]
  set left [expr {$index * $stretch}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region $pin_edge:$left-[expr {$left + $stretch}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
