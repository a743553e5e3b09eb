source flow/settings/$::env(DESIGN).tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set report_file $build/clock_report.txt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}
file delete -force $report_file

proc fail {message} {
  puts "FAIL  clock report: $message"
  exit 1
}

set database $build/$stage.odb
set spef $build/$stage.spef
set sdc constraints/${design}_flow.sdc
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
if {$stage eq "final" && ![file exists $spef]} {
  fail "no $spef"
}

read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# the routed stage is timed on its extracted wires, the tree stage on placement estimates
if {$stage eq "final"} {
  read_spef $spef
  set wires "extracted parasitics ($spef)"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
# every loaded driver must carry parasitics from the file; estimates leave out tie nets and port nets, so they are
# only counted
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report:\n$annotation"
}
if {$stage eq "final" && $unannotated + $partial > 0} {
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial > 0} {
    fail "[llength $loaded] loaded drivers without parasitics from $spef, such as [lindex $loaded 0], and $partial\
      in part"
  }
}
append wires ", $unannotated drivers without parasitics"

# sinks of each clock by kind, with the early and late arrival of the active edge
proc sink_kind {pin} {
  global sram_masters
  set master [get_property [get_property $pin instance] ref_name]
  if {$master in $sram_masters} {
    return sram
  }
  if {![string match *_ASAP7_75t_* $master]} {
    return block
  }
  return register
}

proc falling_edge {pin} {
  set master [get_property [get_property $pin instance] ref_name]
  return [regexp {^(DFFL|SDFL|DLL)} $master]
}

proc figures {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $count}] $count
}

set lines {}
lappend lines "$design at the slow corner, $stage stage, clocks propagated, $wires"
lappend lines "arrivals in ps from the clock source; mid is the mean of the early and late arrival at a pin"
lappend lines "all counts register and SRAM clock pins; a block's clock pin excludes the block's own tree"
lappend lines ""
set header [format "%-10s %-9s %7s %9s %9s %9s %9s %9s" clock sinks count "min mid" "max mid" "mean mid" \
  "min early" "max late"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    fail "clock $name reaches no register or macro clock pin"
  }
  set mid [dict create all {}]
  set early [dict create all {}]
  set late [dict create all {}]
  set unclocked {}
  set first ""
  set last ""
  foreach pin $pins {
    set edge [expr {[falling_edge $pin] ? "fall" : "rise"}]
    set min [get_property $pin arrival_min_$edge]
    set max [get_property $pin arrival_max_$edge]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    # a hardened block's clock pin is listed on its own, since its own tree lies behind it
    set kind [sink_kind $pin]
    set groups [expr {$kind eq "block" ? "block" : "all $kind"}]
    set middle [expr {($min + $max) / 2.0}]
    if {$kind ne "block"} {
      if {$first eq "" || $middle < [lindex $first 0]} {
        set first [list $middle [get_full_name $pin]]
      }
      if {$last eq "" || $middle > [lindex $last 0]} {
        set last [list $middle [get_full_name $pin]]
      }
    }
    foreach group $groups {
      dict lappend mid $group $middle
      dict lappend early $group $min
      dict lappend late $group $max
    }
  }
  if {[llength $unclocked]} {
    fail "clock $name has no arrival at [llength $unclocked] sinks, such as [lindex $unclocked 0]"
  }

  lappend lines $header
  foreach group {register sram all block} {
    if {![dict exists $mid $group] || [llength [dict get $mid $group]] == 0} continue
    lassign [figures [dict get $mid $group]] low high mean count
    set earliest [tcl::mathfunc::min {*}[dict get $early $group]]
    set latest [tcl::mathfunc::max {*}[dict get $late $group]]
    lappend lines [format "%-10s %-9s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $group $count $low $high $mean \
      $earliest $latest]
  }
  lassign [figures [dict get $mid all]] low high mean count
  lassign [figures [dict get $mid register]] register_low register_high
  lappend lines ""
  lappend lines [format "%-10s insertion delay min %.1f max %.1f mean %.1f ps over %d sinks" $name $low $high $mean $count]
  lappend lines [format "%-10s earliest %s, latest %s" $name [lindex $first 1] [lindex $last 1]]
  lappend lines [format "%-10s skew %.1f ps over all sinks, %.1f ps over registers, %.1f ps with derates" $name \
    [expr {$high - $low}] [expr {$register_high - $register_low}] \
    [expr {[tcl::mathfunc::max {*}[dict get $late all]] - [tcl::mathfunc::min {*}[dict get $early all]]}]]
  lappend lines ""
}

# the timer's own skew between launch and capture registers of a path, for comparison
with_output_to_variable timer_skew {report_clock_skew -digits 1}
if {![regexp {setup skew} $timer_skew]} {
  fail "report_clock_skew gave no setup skew:\n$timer_skew"
}
lappend lines "timer's clock skew on paths (launch against capture, uncertainty and CRPR included):"
lappend lines $timer_skew

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "clock report of $design in $report_file"
