set design skerry_ldm
set engine_views build/ldm_engine
if {[info exists ::env(ENGINE_VIEWS)]} {
  set engine_views $::env(ENGINE_VIEWS)
}

# floorplan
source flow/settings/outline.tcl
set site_width 0.054
set macro_halo 2.0
set engine_halo 1.0
set return_buffer_inset 30.0
set return_buffer_gap 20.0
# between the record-ordering SRAMs in their column, four rows; the column then ends 10 um above the band
set record_gap 1.08
set context_table_gap 25.0
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5
# the south edge's 631 pins stand in two channels of 12 um, so they take both vertical layers below M7
set pin_layers_south {M3 M5}
set channel_pin_inset 0.2
# the west channel leads straight into the control strip and takes its ports; each engine's scan chains enter at
# the channel nearer their pins, because 144 chain ports from one channel crowded the band (shift runs at 100 MHz)
proc scan_ports {ranges} {
  set names {}
  foreach range $ranges {
    lassign [split $range -] first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
  }
  return $names
}
set channel_ports [list \
  0 [concat {rst_n lite_rst_n in0_* in3_* s_axil_* scan_en} [scan_ports {0-23 48-67}]] \
  1 [concat {in1_* in2_* mbist_*} [scan_ports {24-47 68-71}]]]
# record pins 12 tracks apart and within 40 um of the corner; at 0.192 um, 600 spacing violations stayed where their
# wires crowd the corner
set notch_pin_pitch 0.576
set notch_track_offset 0.012
set notch_track_pitch 0.048
# a placed pin shape is 0.084 um long, and the notch's blockage counts as wide metal, which wants 0.072 um: at an
# inset of 0.1 um each record pin stood 0.058 um from it
set notch_pin_inset 0.15
# least common multiple of the site width (0.054 um) and the M5 track pitch (0.048 um)
set engine_x_grid 0.432
# the top's M5 tracks, on which the engines' M5 pins must fall, mirrored or not
set m5_track_offset 0.012
set m5_track_pitch 0.048
set tap_distance 25

# power grid
set strap_pitch 4.32
# M5 straps at half the M6 pitch, as in the engine: a 128x64 register file is 8.36 um wide, and at 4.32 um its M4
# supply pins met only two M5 straps of each net, which put the top's static drop at 5.15% on VDD
set m5_strap_pitch 2.16
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 0.128
# the sign-off's analysis draws each engine's whole current at the middle of its M6 supply pins, so three pairs of M7
# straps (0.544 um is the widest M7 that the width table allows) run along that line over each engine
set engine_spine_sets 3
# V6 cuts 80 nm apart both ways stand 48 nm apart, against the deck's 45, and give a strap 21 cuts on each pin, not 6
set engine_v6_cut_pitch {0.08 0.08}
# M8 and M9 carry nothing but the mesh, so their straps are as wide as the kit allows (2 um) and dense: at 25 um
# and 1.6 um the drop at the read buffer's register files was 4.65%, at 12.5 um and 2 um it was 2.27%
set mesh_width 2.0
set mesh_pitch 8.0

# scan
set scan_chains 8
set scan_first_port 64
set scan_max_length 1500
set scan_tie_buffers 1
set scan_exclude_inputs {rst_n lite_rst_n}
set scan_domain_chains {lite_clk 1}
set scan_port_edge bottom

# placement
set routing_layers M2-M7
# M7 over the engines is kept for their supply
set engine_keepout_layer M7
set clock_routing_layers M4-M7
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* DFFASRHQN*}

# clock tree; the engines' clock pins are sinks with the insertion delay of their views
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 50
set macro_clock_ports {clk wclk rclk}
# a buffer of its own for each SRAM clock pin, beside its leaf's buffer, as in the engine: in the whole run at run6
# the top's clock slew at TT was 162.9 ps (at most 60) on register leaves next to the record-ordering SRAMs
set macro_clock_buffers 1
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# the delay chain uses the tree's own kind of buffer, so that it scales with the tree from corner to corner
set balanced_clocks {lite_clk clk}
set clock_delay_cell BUFx4_ASAP7_75t_R

# repair after the tree, in ps
set cts_setup_margin 10
set hold_margin 6
set hold_uncertainty 8
set macro_hold_margin 10

# routing
# a reserve of 0.25 on every layer put 3,636 gcell edges of the band over the global router's capacity in a trial,
# 0.15 left 440, and both routed with no violation
set layer_adjustments {M2-M7 0.15}
set route_setup_margin 5
# hold is left to the tree's repair and the routed ECO: global-route wires put the top's tree up to 150 ps later than
# extraction does at the fast corner, so a hold repair there buffered paths that had 200 ps of hold slack once routed
set route_hold_repair 0
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# engineering change on the routed layout, which at the top is the flow's last stage, in ps
# hold buffers on the paths that miss setup come out and hold is repaired again on extracted wires: on the layout of
# 1a1457d that took setup from -310.4 to -183.9 ps and hold from -32.3 to -20.4 ps
set eco_hold_rebalance 1
set eco_setup_margin 0
# the setup repair runs on every miss left once the hold padding is out: on a trial build it resized 315 cells in
# 3 s, and a reach of 100 ps left -125.6 ps of small repeaters on the east engine's write data unrepaired
set eco_setup_reach 300
set eco_hold_margin 5
# the cell put in front of a register whose hold miss the repair leaves, and the setup slack that must remain for it
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_setup_room 25
# in the last round, the cells on the paths of the ends within 10 ps of zero setup slack take SLVT cells of the same
# layout where that gains setup and keeps hold (flow/eco.tcl); the wires stay as routed
set eco_vt_swap_rounds {final}
set eco_vt_swap_margin 10
set eco_vt_swap_to SL
