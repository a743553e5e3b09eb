source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design $design
read_sdc constraints/${design}_flow.sdc
source $platform/setRC.tcl

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# outline: an L in a box of width W and height H, the north-east quarter left to the sequence encoder; the south leg
# holds an engine, the band and margins under the notch, and three engines with two channels across
lassign [master_size ldm_engine] engine_width engine_height
set height [snap [expr {2.0 * ($engine_height + $band_height + 2.0 * $top_margin)}] 0.54]
set width [snap [expr {max($aspect * $height, 3.0 * $engine_width + 2.0 * $channel_width + 2.0 * $top_margin)}] 0.108]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set channel [expr {min($channel_width, ($width - 2.0 * $top_margin - 3.0 * $engine_width) / 2.0)}]
puts "top outline W $width H $height, engine $engine_width x $engine_height, channels $channel"

set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set east [expr {$width - $top_margin}]
set north [expr {$height - $top_margin}]
set notch_x [expr {$half_width - $top_margin}]
set notch_y [expr {$half_height - $top_margin}]
set core [list $top_margin $top_margin $east $top_margin $east $notch_y $notch_x $notch_y $notch_x $north $top_margin $north]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# engines: three across the south leg with their pins facing the band above, u_engine3 at the top of the west leg
# mirrored about the x axis so that its pins face the band below it
set block [ord::get_db_block]
set engines [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldm_engine"} continue
  $inst getName
}]]
# each engine's x stands on the grid of both the sites and the M5 tracks, so that its M5 pins lie on the top's
# tracks; the west engines round up to keep the margin, the others round down to keep the channels. An engine's pin
# at p stands at x + p unmirrored and at x + width - p mirrored about the y axis; both lie on a track of offset t and
# pitch q when the mirrored engine moves by 2t - width modulo q, which depends on the engine's width
set mirror_x_offset [expr {fmod(2.0 * $m5_track_offset - $engine_width, $m5_track_pitch)}]
if {$mirror_x_offset < 0} {
  set mirror_x_offset [expr {$mirror_x_offset + $m5_track_pitch}]
}
set mirror_x_offset [expr {round($mirror_x_offset * 1000.0) / 1000.0}]
puts "mirrored engine offset $mirror_x_offset um for a width of $engine_width um"
set column 0
foreach name $engines {
  if {$column < 3} {
    set x [expr {($top_margin + $column * ($engine_width + $channel)) / $engine_x_grid}]
    set x [expr {($column == 0 ? ceil($x - 1e-9) : floor($x + 1e-9)) * $engine_x_grid}]
    set orientation R0
    if {$column == 2} {
      # the east engine is mirrored about the y axis, so that the pins at the east end of its edge face the control
      # strip; it moves by the offset that keeps its mirrored M5 pins on the top's tracks
      set orientation MY
      set x [expr {$x + $mirror_x_offset}]
    }
    place_macro -macro_name $name -location [list $x $top_margin] -orientation $orientation -exact
  } else {
    set x [expr {ceil($top_margin / $engine_x_grid - 1e-9) * $engine_x_grid}]
    place_macro -macro_name $name -location [list $x [expr {$height - $top_margin - $engine_height}]] -orientation MX -exact
  }
  incr column
}
set band_bottom [expr {$top_margin + $engine_height}]
set band_top [expr {$height - $top_margin - $engine_height}]

# the channels between the south engines keep their rows for the port buffers and repeaters of the south edge's
# nets; a soft blockage keeps the placer's logic out of them
set south [lsort -real -index 1 [lmap name [lrange $engines 0 2] {
  set box [[$block findInst $name] getBBox]
  list $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}]]
set channels {}
foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
  lappend channels [list [lindex $west 2] [lindex $east 1]]
}
foreach channel $channels {
  lassign $channel left right
  create_blockage -region [list $left $top_margin $right $band_bottom] -soft
  puts [format "channel %.3f to %.3f um, %.3f um wide" $left $right [expr {$right - $left}]]
}

# read-return buffers at the west end of the band, in its upper half, as two back-to-back pairs
set returns {}
set records {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend returns [$inst getName] }
    fakeram_256x64 { lappend records [$inst getName] }
    fakeram7_64x256 { lappend tables [$inst getName] }
  }
}
lassign [master_size fakeregfile_128x64] return_width return_height
set x [expr {$top_margin + $return_buffer_inset}]
set y [expr {$band_top - $engine_halo - $macro_halo - $return_height}]
set slot 0
foreach name [lsort -dictionary $returns] {
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$slot % 2 == 0 ? "R0" : "MY"}]
  set x [expr {$x + $return_width + ($slot % 2 == 1 ? $return_buffer_gap : 0.0)}]
  incr slot
}

# record ordering in a column against the notch's west edge, pins facing the control strip
lassign [master_size fakeram_256x64] record_width record_height
set x [expr {$half_width - $top_margin - $record_width}]
# a gap of record_gap between them: abutted, each one's bottom VSS strip on M4 stood 48 nm from the VDD strip on top
# of the one below, and the router and sign-off marked M4 spacing at each of the three joints
set y [expr {$height - $top_margin + $record_gap}]
foreach name [lsort -dictionary $records] {
  set y [expr {$y - $record_gap - $record_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# stream context table at the north end of the strip, west of the record column
lassign [master_size fakeram7_64x256] table_width table_height
set x [expr {$half_width - $top_margin - $record_width - $context_table_gap - $table_width}]
foreach name $tables {
  place_macro -macro_name $name -location [list $x [expr {$height - $top_margin - $table_height}]] -orientation R0
}

# rows cut around the macros, taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# south-edge pins at the channels' mouths, the clocks in the middle of the west channel, each port group in the
# channel that leads to its logic (see channel_ports)
lassign [lindex $channels 0] left right
set clock_x [expr {($left + $right) / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name lite_clk -layer $pin_layer_vertical -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}
foreach {index patterns} $channel_ports {
  lassign [lindex $channels $index] left right
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$left + $channel_pin_inset}]-[expr {$right - $channel_pin_inset}]
  puts "channel $index: [llength $names] pins"
}
set_io_pin_constraint -pin_names [port_names m_axi_*] -region left:$band_bottom-$band_top

# match records on the notch's two inner edges, from the corner outwards, each on an M5 or M4 track; a pin is
# centred on its location, so each stands inside the edge by more than half its length, or the wire's end reaches
# into the notch and the router shorts it there
set records_out [lsort -dictionary [port_names rec_*]]
set notch_first_x [expr {$notch_track_offset + ceil(($half_width - $notch_track_offset) / $notch_track_pitch) * $notch_track_pitch}]
set notch_first_y [expr {$notch_track_offset + ceil(($half_height - $notch_track_offset) / $notch_track_pitch) * $notch_track_pitch}]
set split [expr {[llength $records_out] / 2}]
set step 0
foreach name [lrange $records_out 0 [expr {$split - 1}]] {
  incr step
  place_pin -pin_name $name -layer $pin_layer_vertical \
    -location [list [expr {$notch_first_x + $step * $notch_pin_pitch}] [expr {$half_height - $notch_pin_inset}]]
}
set step 0
foreach name [lrange $records_out $split end] {
  incr step
  place_pin -pin_name $name -layer [lindex $pin_layer_horizontal 0] \
    -location [list [expr {$half_width - $notch_pin_inset}] [expr {$notch_first_y + $step * $notch_pin_pitch}]]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_south -min_distance 1 -min_distance_in_tracks

source flow/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
