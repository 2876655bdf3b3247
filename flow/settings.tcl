# FLOORPLAN
# The outline is fixed at the one of RTL freeze, which chip integration places. It came from the
# synthesized cells and macros at 62% starting utilization, about 2:1.
set die_width        321.786
set die_height       164.160
set core_margin      2.16   ;# core to die, a whole number of rows and M4 tracks
set max_utilization  0.625  ;# a larger netlist must not start above this in the frozen core
set macro_grid_x     0.054  ;# placement sites
set macro_grid_y     2.16   ;# rows and M4 tracks, so that mirrored macros keep their pins on track
set site_name        asap7sc7p5t
set signal_layers    M2-M7
set clock_layers     M4-M7

# SCAN
set scan_enable_port scan_en
set scan_chain_count  16
set scan_length_spread 0.02 ;# longest against shortest chain
set scan_exclude     {*.first_stage$*}     ;# synchronizer first stages keep their plain flop

# MACROS
set macro_west_margin 5.0   ;# room west of the macros for the west pins to climb to M5 and up
set macro_east_margin 5.0   ;# east strip for the last through-bus stage
set weight_channel    18.0
set memory_channel    10.0
set pair_gap          0.54  ;# between pairs, whose backs have no pins; abutted, the M4 obstructions stood 20 nm apart
set macro_halo        1.08  ;# rows kept clear around each macro

# ARRAY
set array_strip       18.0  ;# band strip under the array for accumulators and sequencer
set array_gap         5.0   ;# from the weight macros to the array

# TAPS
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25.0

# PINS
set thru_pin_span     70.0  ;# centred on the band between the macro rows
set adc_pin_span      20.0  ;# under the through-bus entry
set readout_pin_span  30.0  ;# above the through-bus exit
set test_pin_margin   10.0  ;# from the corners of the south edge
set pin_layers_we     {M4 M6}
set pin_layers_ns     {M5 M7}

# POWER GRID
set power_net         VDD
set ground_net        VSS
set rail_width        0.018
set m5_strap          {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap          {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap          {width 0.544 spacing 0.5   pitch 10.8 offset 2.0}
set bump_pitch        50.0
set bump_pad          16.0  ;# landing pad side; the bump grid is centred on the die
set mesh_strap        {width 1.6}
set mesh_per_bump     8     ;# strap pairs on M8 and M9 for each bump pitch, VDD and VSS evenly spaced

# PLACE
set place_density     0.62
set scan_enable_fanout 24   ;# loads of each buffer in the scan enable tree
# Each PE, each row's own cells and each column's accumulator and requantization are held in
# a fence of their own during global placement. A fence keeps every other cell out, so the
# margins leave lanes between fences for the weight path and the band's logic.
set array_margin      0.27  ;# um inside each tile edge, one row of cells
set array_row_strip   0.54  ;# um along the north edge of each row of tiles, two rows of cells
set thru_stage_width  16.0 ;# the middle stage sits beside the clock roots, and 8 um overflowed there
set thru_stages       {west *u_thru_pipe.west_* middle *u_thru_pipe.middle_* east *u_thru_pipe.east_*}
set place_seed        1
set place_hooks       [list [file join [file dirname [info script]] scan_stitch.tcl]] ;# run after global placement

# SPARE CELLS
# Clusters for metal-only changes, placed after global placement. Each control unit's registers
# must lie within 25 um of a cluster; the rest of the core gets one at a coarser pitch.
set spare_control_units {
  axi     u_axi_regs.*
  pretrigger u_trace.u_pretrigger.*
  event   u_trace.u_event_control.*
  trace   u_trace.u_trace_buffer.*
  sequencer u_classifier.u_layer_sequencer.*
  readout u_trace.u_readout.*
  tap     u_jtag_tap.*
  mbist   u_mbist_controller.*
}
set spare_reach       25.0  ;# um, register to cluster centre
set spare_plan_radius 18.0  ;# um, leaves room for the bins and legalization
set spare_bin         4.0   ;# um
set spare_coarse_pitch 45.0 ;# um
set spare_macro_clearance 2.0 ;# um, centre to macro edge, inside the 10 um memory channels
set spare_cluster_rows 5
set spare_tie_cell    TIELOx1_ASAP7_75t_R
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R   8
  nand  NAND2x1_ASAP7_75t_R  6
  nor   NOR2x1_ASAP7_75t_R   6
  inv   INVx1_ASAP7_75t_R    6
  buf   BUFx2_ASAP7_75t_R    3
  aoi21 AOI21x1_ASAP7_75t_R  3
  oai21 OAI21x1_ASAP7_75t_R  3
  aoi22 AOI22x1_ASAP7_75t_R  2
  oai22 OAI22x1_ASAP7_75t_R  2
  xor   XOR2x1_ASAP7_75t_R   3
  xnor  XNOR2x1_ASAP7_75t_R  2
  mux   AO22x1_ASAP7_75t_R   4
  gate  ICGx1_ASAP7_75t_R    1
}

# CLOCK TREE
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_root_muxes {u_core_clock_mux u_axi_clock_mux} ;# moved to the centre of their clock pins before the tree
set clock_wire_layer  M5
set clock_slew        44.0  ;# ps at SS, under the 60 ps limit with room for routing
set clock_skew        30.0  ;# ps, the skew allowed between port registers
# The delay cells are barred with the weak cells (*xp*), but they are what hold repair needs.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin       8.0   ;# ps at FF on top of the SDC's uncertainty
set setup_margin      5.0   ;# ps at SS, for the routed wires to come
set eco_hold_margin   8.0   ;# ps at FF in the ECO rounds on the routed layout; sign-off's extraction read 2.4 ps less in 1.0

# ROUTING
set route_gate_setup  -30.0 ;# ps at SS after global route, below which detailed routing is not started
set fill_cells        [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] ;# each flavour fills beside its own
set extraction_rules  rcx_patterns.rules
