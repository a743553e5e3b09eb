# laypnr: corner_reference CLOCK CORNER gives '-clock CLOCK -reference_pin PIN' for the register whose clock arrival
# at CORNER (midway between early and late) lies nearest that corner's mean, as a session with that corner alone
# picks it; '-clock CLOCK' before the tree. report_arrival -scene gives a pin's arrival at one corner. Clock gates,
# macros and registers that drive a clock are no sinks of the tree and are left out, as the mean leaves them out.
proc corner_reference {clock corner} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set mean [mean_clock_arrival $clock $corner]
  set clock_object [lindex [get_clocks $clock] 0]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set head "($clock ^) r "
  set ranked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "corner_reference: no rising arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    lappend ranked [list [expr {abs(($early + $late) / 2.0 - $rise - $mean)}] [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "corner_reference: no register of $clock"
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts "port reference of $clock at $corner: [lindex $nearest 1], [format %.1f [lindex $nearest 0]] ps from the mean\
    of [format %.1f $mean] ps"
  list -clock $clock -reference_pin [lindex $nearest 2]
}
