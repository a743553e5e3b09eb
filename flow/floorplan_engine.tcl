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

# the outline stays at its size at RTL freeze, because the top's box is bounded there and one more engine row raises
# the top by two rows; a later netlist fills it at the utilization it reaches, within a point of the target
if {[info exists frozen_rows]} {
  set fill [expr {$area / ($frozen_rows * $row_height * $frozen_sites * $site_width)}]
  puts [format "frozen core %.3f x %.3f um, utilization %.2f%%" [expr {$frozen_sites * $site_width}] \
    [expr {$frozen_rows * $row_height}] [expr {100.0 * $fill}]]
  if {abs($fill - $utilization) > 0.01} {
    error "the netlist fills the frozen engine outline at [format %.2f [expr {100.0 * $fill}]]%, more than a point from the target"
  }
  set rows $frozen_rows
  set sites $frozen_sites
}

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

# macros stand on the site grid in x, found from the rows, so that the rows cut around them keep whole sites, and
# in y where their pins lie on their layer's tracks
set row [lindex [$block getRows] 0]
set site_step [[$row getSite] getWidth]
proc on_grid {value origin step {round floor}} {
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$round eq "ceil" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$origin + int($steps) * $step}
}

# the lowest y at or above a bound at which a macro's pins lie on the tracks of their layer, from its first
# signal pin's shape
proc pin_track_y {master_name bound} {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set offset [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [[ord::get_db_block] findTrackGrid $layer]
    set ys [$tracks getGridY]
    set step [expr {[lindex $ys 1] - [lindex $ys 0]}]
    return [expr {[on_grid [expr {$bound + $offset}] [lindex $ys 0] $step ceil] - $offset}]
  }
  error "$master_name has no signal pin"
}

# one row along the south edge, pins always facing a logic channel: a mirrored macro at the west edge, three
# back-to-back pairs and an unmirrored macro at the east edge; each of these five units starts on the site grid and
# each channel is a whole number of sites, so that the last macro ends inside the core for any core width that holds
# them
# the two macros of a pair abut, because their M4 supply strips then join end to end; less than a site apart they
# would stand 20 nm from each other
lassign [master_size fakeram_256x128] macro_width macro_height
set macro_dbu [ord::microns_to_dbu $macro_width]
set single_dbu [on_grid $macro_dbu 0 $site_step ceil]
set pair_dbu [on_grid [expr {2 * $macro_dbu}] 0 $site_step ceil]
set channel_dbu [on_grid [expr {([$core xMax] - [$core xMin] - 2 * $single_dbu - 3 * $pair_dbu) / 4.0}] 0 $site_step]
if {$channel_dbu < 0} {
  error "eight [format %.2f $macro_width] um SRAMs do not fit the core's [format %.2f [expr {$core_right - $core_left}]] um"
}
set x [$core xMin]
set y [ord::dbu_to_microns [pin_track_y fakeram_256x128 [$core yMin]]]
set slot 0
foreach name $srams {
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  set left [expr {$slot > 0 && $slot % 2 == 0 && $slot < 7 ? $x + $macro_dbu : $x}]
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $left] $y] -orientation $orientation -exact
  if {$slot == 0} {
    set x [expr {$x + $single_dbu + $channel_dbu}]
  } elseif {$slot % 2 == 0} {
    set x [expr {$x + $pair_dbu + $channel_dbu}]
  }
  incr slot
}
if {$left + $macro_dbu > [$core xMax]} {
  error "the SRAM row ends past the core's edge"
}
puts "SRAM channels [ord::dbu_to_microns $channel_dbu] um on the site grid"

# register files as an abutted back-to-back pair under the pin edge, next to the tracker
lassign [master_size fakeregfile_64x64] register_width register_height
set x [on_grid [ord::microns_to_dbu [expr {($core_left + $core_right) / 2.0 - $register_width}]] [$core xMin] $site_step]
set sram_top [expr {$core_bottom + $macro_height + 2.0 * $macro_halo}]
set y [expr {max($core_top - $register_file_inset - $register_height, $sram_top)}]
set y [pin_track_y fakeregfile_64x64 [ord::microns_to_dbu $y]]
set slot 0
foreach name [lsort -dictionary $register_files] {
  set left [expr {$x + $slot * [ord::microns_to_dbu $register_width]}]
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $y]] \
    -orientation [expr {$slot == 0 ? "R0" : "MY"}] -exact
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
