set design ldm_engine

# floorplan
set utilization 0.62
# the engine's core at RTL freeze (run9's netlist at 62%), which the top's outline is derived from
set frozen_rows 664
set frozen_sites 4330
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set macro_halo 2.0
set register_file_inset 12.0
set pin_edge top
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

source flow/settings/outline.tcl

# power grid
set supply_pin_layer M6
set strap_pitch 4.32
# M5 straps at half the M6 pitch, because a 64x64 register file's M4 supply pins met only one M5 strap of a net
# at 4.32 um and drew its 1.5 mW through those few vias
set m5_strap_pitch 2.16

# scan
set scan_chains 16
set scan_first_port 0
set scan_max_length 1500
# the buffers that synthesis put after each scan_out tie go with the tie, so that none is left floating
set scan_tie_buffers 1
set scan_exclude_inputs {}
set scan_domain_chains {}
set scan_port_edge top

# placement
set routing_layers M2-M6
set clock_routing_layers M4-M6
set place_density 0.70
# the buffers that buffer_ports puts on the ports are kept through every later repair
set keep_port_buffers 1
# each port's own register stands at its pin, so that the top sees only the register's clock-to-output and the
# wire from the pin; before this the engine's view gave 674 ps from clk to mw_data, 264 ps after the registers'
# clock
set pin_register_inset 1.0
set pin_register_distance 15.0
set pin_register_exclude {scan_in scan_out scan_en}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* DFFASRHQN*}

# clock tree
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 50
set macro_clock_ports {clk wclk rclk}
# a buffer of its own for each macro clock pin, beside its leaf's buffer: with the SRAMs' 25 fF clock pins on the
# leaves themselves, the worst clock slew at TT was 81.9 ps on the leaves' registers (at most 60)
set macro_clock_buffers 1

# repair after the tree, in ps
set cts_setup_margin 10
set hold_margin 10
set hold_uncertainty 8
set macro_hold_margin 10

# routing
set layer_adjustments {M2-M6 0.25}
set route_setup_margin 5
set route_hold_repair 1
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# engineering change on the routed layout, in ps
set eco_setup_margin 0
set eco_setup_reach 50
set eco_hold_margin 5
