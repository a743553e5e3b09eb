# drivers and loads; the engine's timing views are written without drivers, because a view counts the clock
# port's driver into every arc
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Partition budgets: each interface's input or output delay is its top-side delay, the time that the routed top takes
# outside the engine pin (the specification's table "Partition budgets at SS", from the top of run12 with each engine
# as its timing view), rounded up to 5 ps; the engine keeps the rest of the period. Ports that the table leaves out
# keep the flat shares that stood before it: 0.3 of the period for inputs and 0.5 for outputs. The write data keeps
# its flat share too: at its top-side delay (493.1 ps) the engine of run12 missed by 35.9 ps at SS, since each side
# of a split budget loses the clock derate on its own reference path, while the whole path, timed at the top through
# the engine's view, meets (the specification, "Partition budgets").
set input_share [expr {0.3 * $core_period}]
set output_share [expr {0.5 * $core_period}]

# port patterns, then the input delay and the output delay; a port takes the delay of its own direction
set budgets [list \
  {in_data in_keep in_sid in_last}                                         390 {} \
  {mq_write mq_addr mq_beats mq_tag}                                       {} 350 \
  {mw_data mw_strb mw_last}                                                {} $output_share \
  {rd_engine rd_tag rd_data rd_last}                                       365 {} \
  {rec_data}                                                               {} 440 \
  {cx_release}                                                             345 {} \
  {cx_req_save cx_req_old_sid cx_req_old_pos cx_req_old_hash cx_req_load cx_req_new_sid cx_busy cx_anchor_drop} \
                                                                           {} 395 \
  {cx_save_line_even cx_save_line_odd cx_save_mask cx_save_swap cx_save_last} 395 {} \
  {cx_rest_line_even cx_rest_line_odd cx_rest_mask cx_rest_swap}           380 {} \
  {cx_clear cx_done cx_pos cx_hash cx_data_addr cx_table_addr cx_table_bits cx_distance cx_discard} 445 {} \
  {cfg_anchor_mask cfg_min_match rst_n}                                    285 {} \
  {mbist_mode mbist_start}                                                 320 {} \
  {mbist_done mbist_fail}                                                  {} 425 \
  {in_valid mq_ready mw_ready rd_valid rec_ready cx_req_ready cx_save_valid} 325 {} \
  {in_ready mq_valid mw_valid rd_ready rec_valid cx_req_valid cx_save_ready} {} 445 \
  {engine_id scan_en scan_in scan_out}                                     $input_share $output_share \
]

# the -max delay of each port, by name, for the partition budgets' report
set budgeted {}
array unset port_budget
proc budget_port {port input output} {
  global outside budgeted port_budget
  lappend budgeted [get_name $port]
  if {[get_property $port direction] eq "input"} {
    if {$input eq ""} {
      error "[get_name $port] is an input, and its budget row gives only an output delay"
    }
    set_input_delay {*}$outside -max $input $port
    set_input_delay {*}$outside -min 0 $port
    set port_budget([get_name $port]) $input
  } else {
    if {$output eq ""} {
      error "[get_name $port] is an output, and its budget row gives only an input delay"
    }
    set_output_delay {*}$outside -max $output $port
    set_output_delay {*}$outside -min 0 $port
    set port_budget([get_name $port]) $output
  }
}

# the budgets are times at the core period; shift runs at 10 ns and gives every port the flat shares of its period
if {[info exists flat_port_shares] && $flat_port_shares} {
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ne "clk"} {
      budget_port $port $input_share $output_share
    }
  }
  # a later mode read into the same session takes the budgets again
  unset flat_port_shares
} else {
  foreach {patterns input output} $budgets {
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        budget_port $port $input $output
      }
    }
  }
}

# every port but the clock has a budget
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ne "clk" && [lsearch -exact $budgeted $name] < 0} {
    error "engine port $name has no partition budget"
  }
}
