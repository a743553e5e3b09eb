# drivers and loads; the top's timing views are written without drivers, because a view counts the clock port's
# driver into every arc
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Budgets count from the register nearest the mean clock arrival. Sign-off times one corner a session and picks that
# register at its corner. The flow loads the slow and fast corners together, where no register lies near both means
# (the one nearest both stood 36 ps before the slow mean on the top's routed layout of run12, so the flow read setup
# 36 ps better than sign-off); there the setup budgets count from the register nearest the slow corner's mean and the
# hold budgets from the one nearest the fast corner's, which the flow's timing hook picks (corner_reference).
proc port_references {clock} {
  if {[info commands corner_reference] ne "" && [info exists ::corners] && [llength $::corners] > 1} {
    return [list [corner_reference $clock slow] [corner_reference $clock fast]]
  }
  set outside [at_mean_arrival $clock]
  list $outside $outside
}
set core_outside [port_references clk]
set control_outside [port_references lite_clk]

# outside is a pair: the reference words for the -max budget, then for the -min budget
proc interface_budget {pattern outside input output} {
  lassign $outside setup_reference hold_reference
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  # a second reference adds a delay of its own beside the first; the delays of an earlier reading, which name no
  # reference before the tree, are taken off first, as the second reference would leave them standing
  set add {}
  if {$hold_reference ne $setup_reference} {
    set add -add_delay
    if {[llength $inputs]} {
      unset_input_delay {*}[lrange $setup_reference 0 1] $inputs
    }
    if {[llength $outputs]} {
      unset_output_delay {*}[lrange $setup_reference 0 1] $outputs
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$setup_reference -max $input $inputs
    set_input_delay {*}$hold_reference -min 0 {*}$add $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$setup_reference -max $output $outputs
    set_output_delay {*}$hold_reference -min 0 {*}$add $outputs
  }
}

# input streams from the input DMA
interface_budget in*_* $core_outside 335 335

# match records to the sequence encoder
interface_budget rec_* $core_outside 260 260

# AXI4 manager to the NoC
interface_budget m_axi_* $core_outside 370 370

# AXI4-Lite control
interface_budget s_axil_* $control_outside 590 590

# scan and BIST, from and to the chip's test controller, which registers them beside the pins
set test_budget [expr {$test_share * $core_period}]
interface_budget scan_* $core_outside $test_budget $test_budget
interface_budget mbist_* $core_outside $test_budget $test_budget

# resets count from the clock edge at the port, not from the registers' mean arrival, because a reference pin's
# arrival would stay in the path that -ignore_clock_latency bounds
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock lite_clk 0 [get_ports lite_rst_n]
# rst_n is asynchronous and enters a two-flop synchronizer, so it keeps a bound of one core period and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and enters a two-flop synchronizer on lite_clk, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
