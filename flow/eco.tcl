source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
# the routed layout that the change starts from (ECO_IN) and the name of what it writes (ECO_OUT)
set in final
set out eco
if {[info exists ::env(ECO_IN)]} {
  set in $::env(ECO_IN)
}
if {[info exists ::env(ECO_OUT)]} {
  set out $::env(ECO_OUT)
}
read_db $build/$in.odb
source $platform/setRC.tcl

# extracted wires of the routed layout (flow/extract.tcl), at each corner; they come first, since the constraints pick
# the ports' reference registers by their clock arrival, and once more after the constraints' loads
foreach corner $corners {
  read_spef -corner $corner $build/$in.spef
}
set ::clock_tree_built 1
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/$in.spef
}
source flow/macro_hold.tcl
source flow/engine_keepout.tcl
engine_keepout on
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

proc report_limits {label} {
  set figures {}
  foreach {name value} [list setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min] \
      "setup TNS" [sta::total_negative_slack_cmd max] "hold TNS" [sta::total_negative_slack_cmd min]] {
    lappend figures "$name [format %.2f [sta::time_sta_ui $value]] ps"
  }
  puts "$label: [join $figures {, }]"
  puts "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout violations"
}

report_limits before

# pin shapes of each master, so that a swap to another threshold voltage of the same layout leaves the wires alone
set master_pins [dict create]
proc pin_shapes {master} {
  global master_pins
  set name [$master getName]
  if {![dict exists $master_pins $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]]
        }
      }
    }
    dict set master_pins $name [lsort $shapes]
  }
  dict get $master_pins $name
}

# pin shapes and place of each cell, and pins of each signal net, as routed
proc cell_state {inst} {
  list [pin_shapes [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

# repair within an incremental global route, which follows the edits
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# hold buffers on the paths that miss setup (eco_hold_rebalance): at the top, global-route wires time the clock tree
# later at the fast corner than extraction does, so the repairs there padded ends that extraction finds far from
# missing hold; they come out, and the hold repair below puts back what the extracted wires call for. Nets that a
# removal joins are estimated from the placement, as the repairs' other new nets are.
if {[info exists eco_hold_rebalance] && $eco_hold_rebalance} {
  set hold_buffers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      if {![string match hold* $inst_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      dict set hold_buffers $inst_name 1
    }
  }
  puts "[dict size $hold_buffers] hold buffers on paths that miss setup"
  # remove_buffers without names takes out every buffer, so it runs only with some
  if {[dict size $hold_buffers] > 0} {
    remove_buffers {*}[dict keys $hold_buffers]
  }
  report_limits "hold buffers out"
}

# the port nets that cross the engines keep their routed buffers: a slew repair there put a small buffer at the far
# end of the crossing, where it sees the whole wire, and took 77 ps from a stream input's setup
if {[info exists upper_layer_ports] && [llength $upper_layer_ports]} {
  set crossing_nets [get_nets -of_objects [get_ports $upper_layer_ports]]
  set_dont_touch $crossing_nets
}
repair_design
if {[info exists crossing_nets]} {
  unset_dont_touch $crossing_nets
}

# setup is repaired only where sizing and a few buffers can close it; a larger miss goes back to placement
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup >= -$eco_setup_reach} {
  repair_timing -setup -setup_margin $eco_setup_margin
} else {
  puts "setup repair left out: worst slack [format %.1f $worst_setup] ps, beyond the reach of $eco_setup_reach ps"
}

# hold repair pads narrow ends beyond the margin too, so a layout that meets the margin is left as it is
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  puts "hold repair left out: worst slack [format %.1f $worst_hold] ps meets the margin of $eco_hold_margin ps"
}

# an end that the hold repair leaves below zero (it gives up on a few, RSZ-0064) gets buffers of its own in front of
# the register's pin, one at a time, while its hold slack stays below zero and its setup slack covers another buffer
# with room to spare
if {[info exists eco_hold_buffer]} {
  set added 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    for {set count 0} {$count < 4} {incr count} {
      set hold [get_property [find_timing_paths -path_delay min -to $pin] slack]
      set setup [get_property [find_timing_paths -path_delay max -to $pin] slack]
      if {$hold >= 0 || $setup < $eco_hold_buffer_setup_room} break
      set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_${out}_$added -net_name eco_hold_net_${out}_$added
      incr added
    }
    puts "hold end $name: hold [format %.2f $hold] ps, setup [format %.2f $setup] ps after $count buffers of its own"
  }
  puts "$added hold buffers put in front of single ends"
}

# in the rounds that eco_vt_swap_rounds names, the cells on the paths of the ends within eco_vt_swap_margin of zero
# setup slack take the fastest threshold voltage of their own layout (eco_vt_swap_to), one cell at a time, end by
# end. A swap keeps the cell's pins and place, so no wire is drawn again and the extracted wires stay valid; it is
# undone where it takes the cell's own end's setup back, or the worst hold slack of the layout below the hold margin
# (or below what it was, where that was lower). On run15 the sign-off's timer read the top's worst stream input
# 1.6 ps below the flow's, behind a slow edge that a threshold-voltage-R buffer drove into the capture register. In
# a trial (t25), a check of the hold paths through the swapped cell alone let hold buffers of the memory port's
# inputs become SLVT and left the fast corner's hold at +0.03 ps, so the check takes the layout's worst hold.
proc faster_master {master} {
  global eco_vt_swap_to
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq $eco_vt_swap_to} {
    return ""
  }
  set name $stem$eco_vt_swap_to
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return $name
}

proc setup_at {end} {
  sta::time_sta_ui [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
}

if {[info exists eco_vt_swap_margin] && [lsearch -exact $eco_vt_swap_rounds $out] >= 0} {
  set swapped 0
  set undone 0
  set tried [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $eco_vt_swap_margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0 || [get_property $pin direction] ne "output"} continue
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      set faster [faster_master $master]
      if {$faster eq ""} continue
      set setup_before [setup_at $end]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $cell $faster
      set setup_after [setup_at $end]
      set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$setup_after <= $setup_before || $hold_after < min($eco_hold_margin, $hold_before)} {
        replace_cell $cell $master
        incr undone
      } else {
        incr swapped
      }
    }
  }
  puts "threshold voltage: $swapped cells swapped to $eco_vt_swap_to on the paths of the ends within\
    $eco_vt_swap_margin ps, $undone swaps undone"
  report_limits "threshold voltage"
}

# unchanged cells are locked while the new and resized ones are legalized, so that only those move
set changed_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[dict size $changed_cells] cells new, moved or of another layout after the repair"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed or moved are destroyed, and the router draws them again
set touched_nets 0
set touched_clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched_nets
  if {[$net getSigType] eq "CLOCK"} {
    incr touched_clock_nets
  }
}
puts "$touched_nets nets to route again, $touched_clock_nets of them clock nets"

global_route -end_incremental -congestion_report_file $build/${out}_congestion.rpt
detailed_route -output_drc $build/${out}_route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# fill and supplies as in the final stage
filler_placement $filler_cells
global_connect
check_placement
engine_keepout off
drt::check_drc -output_file $build/${out}_drc.rpt
write_db $build/$out.odb
write_def $build/$out.def
write_verilog $build/$out.v

# the changed layout is extracted and timed by flow/extract.tcl and flow/timing_report.tcl
puts "engineering change $out written"
