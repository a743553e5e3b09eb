# drivers and loads; the engine's timing views are written without drivers, because a view counts the clock
# port's driver into every arc
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition budgets: the top's band register for each port sits within reach of the pin, so inputs leave the
# engine 70% of the period and outputs half of it
set input_budget [expr {0.3 * $core_period}]
set output_budget [expr {0.5 * $core_period}]

proc interface_budget {pattern} {
  global outside input_budget output_budget
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# input stream
interface_budget in_*

# memory requests and write data
interface_budget mq_*
interface_budget mw_*

# read return
interface_budget rd_*

# match records
interface_budget rec_*

# context moves
interface_budget cx_*

# configuration and reset
interface_budget cfg_*
interface_budget engine_id*
interface_budget rst_n

# memory BIST
interface_budget mbist_*

# scan
interface_budget scan_*
