source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/place.odb
read_sdc constraints/${design}_flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# SRAM clock pins leave the net while the tree is built, because the tree builder would otherwise give the macros
# a branch of their own and clock them well before the registers around them
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_ports} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $detached] macro clock pins taken off the clock"

set tree_cells {}
if {[info exists clock_root_buffer]} {
  lappend tree_cells -root_buf $clock_root_buffer -buf_list $clock_buffers
}
# the router's hook may add options of the tree builder's own
if {[info exists clock_tree_options]} {
  lappend tree_cells {*}$clock_tree_options
}
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_cells

# each SRAM clock pin joins the leaf of its own clock's register tree whose driver is nearest, found by tracing
# buffers back to the clock port, so that no leaf behind a clock gate is taken
proc root_net {net} {
  set depth 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
    incr depth
  }
  return [list [$net getName] $depth]
}

proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers} continue
    if {![string match *BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [root_net $net] root depth
    lappend leaves [list $net $root {*}[$driver getAvgXY] [$driver getInst] $depth $registers]
  }
  return $leaves
}

set leaves [leaf_nets $block]
puts "[llength $leaves] ungated leaf nets of the register trees"

# a macro joins only a leaf no more than one level above the depth where most of its clock's registers hang: the
# nearest leaf of any depth once put an engine SRAM 160 ps before its registers, on a leaf that hangs high in the
# tree, and the modal depth alone took the top's record-ordering SRAMs to a leaf 220 um away
set depth_registers [dict create]
foreach leaf $leaves {
  lassign $leaf net root ok x y driver depth registers
  dict incr depth_registers [list $root $depth] $registers
}
set leaf_depth [dict create]
dict for {key registers} $depth_registers {
  lassign $key root depth
  if {![dict exists $leaf_depth $root] || $registers > [lindex [dict get $leaf_depth $root] 1]} {
    dict set leaf_depth $root [list $depth $registers]
  }
}
dict for {root entry} $leaf_depth {
  puts "$root: registers hang mostly at depth [lindex $entry 0] ([lindex $entry 1] of them)"
}
set own_buffers [expr {[info exists macro_clock_buffers] && $macro_clock_buffers}]
set buffered {}
foreach pin $detached {
  lassign $pin iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root ok leaf_x leaf_y driver depth
    if {$leaf_root ne $root || $depth < [lindex [dict get $leaf_depth $root] 0] - 1} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [[$iterm getInst] getName]"
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts "$name on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
  if {!$own_buffers} {
    $iterm connect $best
    continue
  }

  # the pin joins the net that feeds the leaf buffer, and gets a buffer of the leaf's kind below
  set feed ""
  foreach input [$best_driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  $iterm connect $feed
  dict lappend buffered [list $best_driver [$iterm getInst]] $name
}

# each macro gets a copy of its leaf's buffer, fed from the same net and placed beside it, because its 25 fF clock
# pins on the leaf itself raised the clock slew at that leaf's registers to over 80 ps
set index 0
foreach {key pins} $buffered {
  set driver [lindex $key 0]
  lassign [$driver getLocation] x y
  insert_buffer -load_pins [get_pins $pins] -buffer_cell [[$driver getMaster] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_net_$index
  puts "[join $pins {, }] driven by a [[$driver getMaster] getName] beside [$driver getName]"
  incr index
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
# where clocks are balanced, the constraints are read once the chains stand, so that the ports' reference registers
# are picked on the estimated wires of the finished tree; an input delay with a reference pin is never read twice
if {![info exists balanced_clocks]} {
  read_sdc constraints/${design}_flow.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a clock that is edge-aligned with another at the ports gets a delay chain at its root, since the tree builder
# balances each clock alone and the paths between them are timed synchronously
# the gap is the mean of the slow and the fast corner's, because the chain's buffers and the other tree's wires
# scale differently between corners and hold is judged at the fast one
proc clock_gap {early late} {
  set slow [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
  set fast [expr {[mean_clock_arrival $late fast] - [mean_clock_arrival $early fast]}]
  return [list [expr {($slow + $fast) / 2.0}] $slow $fast]
}

proc balance_clock {early late} {
  global clock_delay_cell
  set port_net [get_nets -of_objects [get_ports $early]]
  set roots [get_pins -of_objects $port_net -filter "direction == input"]
  if {[llength $roots] != 1} {
    error "$early drives [llength $roots] pins from its port, not one root buffer"
  }
  set root [lindex $roots 0]
  set root_inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $root]]]
  lassign [$root_inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  # the chain grows in front of the root buffer, where each cell adds its own delay and little wire
  set cells 0
  while 1 {
    lassign [clock_gap $early $late] gap slow fast
    if {$cells > 0 && $gap < $step / 2.0} break
    if {$cells >= 64} {
      error "$early is still $gap ps before $late after $cells delay cells"
    }
    insert_buffer -load_pins $root -buffer_cell $clock_delay_cell -location $location \
      -buffer_name ${early}_delay_$cells -net_name ${early}_delay_net_$cells
    incr cells
    estimate_parasitics -placement
    set step [expr {$gap - [lindex [clock_gap $early $late] 0]}]
    if {$step <= 0} {
      error "a $clock_delay_cell in front of the root of $early added no delay"
    }
  }
  puts "$early: $cells delay cells; mean register arrival [format %.1f $slow] ps before $late at the slow corner,\
    [format %.1f $fast] ps at the fast corner"
}

if {[info exists balanced_clocks]} {
  foreach {early late} $balanced_clocks {
    balance_clock $early $late
  }
  detailed_placement
  estimate_parasitics -placement
  read_sdc constraints/${design}_flow.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
report_clock_skew > $build/cts_skew.txt
report_worst_slack -max
report_worst_slack -min

source flow/macro_hold.tcl

# electrical repair, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# scan_en is held constant in every mode, so its tree is judged on slew and load alone
set scan_enable [get_nets -of_objects [get_ports scan_en]]
puts "scan_en drives [llength [get_pins -of_objects $scan_enable -filter {direction == input}]] pins from its port"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
report_clock_skew >> $build/cts_skew.txt

write_db $build/cts.odb
write_def $build/cts.def
