# Settings and libraries of adair_dpd, sourced by every step

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_sdc $::env(FLOW_SDC)
set script_dir [file dirname [file normalize [info script]]]
set lib_dir $platform_dir/lib/NLDM
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

foreach file [glob [file dirname $script_dir]/lib/*.tcl] {
  source $file
}

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
set slow_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  lappend slow_libs $lib_dir/asap7sc7p5t_$group
}
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
  lappend fast_libs $lib_dir/$master.lib
}

# cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set flop_masters {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}
set scan_masters {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set buffer_master BUFx4_ASAP7_75t_L
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *_R}

# floorplan
set target_utilization 0.61
set aspect_ratio 0.5
# Repair buffers and resized cells after placement, as a share of the
# synthesized cell area; measured at the placed stage.
set repair_growth 0.06
set core_margin 2.16
set halo 2.0
set double_channel 5.0
set end_channel 3.0
set row_min_width 14.0
set tap_distance 25

# placement
set place_density 0.6

# macros, found by master and instance name
set north_banks {fakeram_256x64 *g_xbank*}
set south_banks {fakeram_256x64 *g_ybank*}
set centre_macros {fakeregfile_64x64 u_correlator.*}
set solver_macros {fakeram7_128x64 u_solver.*}
# centre of the solver's pair, as a share of the core width from the west
set solver_position 0.2

# pins by edge
set pin_edges {
  left   {smp_data[*] smp_valid smp_tag rsp_clk rsp_data[*] rsp_valid rsp_ready}
  right  {dac_data[*] dac_valid}
  bottom {fb_data[*] fb_valid}
  top    {clk_fs scan_clk rst_n scan_mode scan_en scan_in[*] scan_out[*]}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# clock trees
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Each macro's clock gate, sized for its pins at SS: ICGx1 gave about 144 ps
# and a 290 ps edge into a 256x64 clock pin, ICGx4 about 58 ps.
set clock_macro_gate ICGx4_ASAP7_75t_L
# levels of the tree above the nearest register's clock net at which it hangs
set clock_macro_gate_levels 1
# then moved to the net, within reach (um), that best centres its macro pin
# among its registers; at most so many gates share one net two levels up
set clock_macro_gate_reach 25
set clock_macro_gate_share 2
# Macro pins came out about 30 ps later, extracted at SS, than the tree
# stage's estimate had them, against the registers of their clock.
set clock_macro_gate_lateness 30
# levels that a gate may also climb from its own feed, out of reach
set clock_macro_gate_climb 0
# Candidate feeds hung and timed for each gate, best first (0: none, the
# taken delay decides). With the taken delay alone the capture banks' gates,
# which took up to 79 ps into their clock pins against 62 to 66 ps for the
# rest, put a macro pin 61.2 ps after the earliest clk_h register.
set clock_macro_gate_measure 12
# buffers that may stand in front of a gate on an early net: {cell count ps}
set clock_macro_gate_pad {}
set clock_max_skew 30
# Divided trees that start earlier than the clk_fs tree by more than this
# get a root buffer of this kind (about 20 ps at SS) after their gate.
set clock_balance_buffer BUFx12f_ASAP7_75t_L
set clock_balance_threshold 12
set root_pin u_clkgen.u_root_mux.u_mux/Y
set gate_pins {u_clkgen.u_gate_h.u_icg/GCLK u_clkgen.u_gate_q.u_icg/GCLK}
set hold_margin 10
set route_setup_margin 15

# routed ECO
# The ECO repairs setup up to a margin, and hold, slew and capacitance only
# where they fail.
set eco_setup_margin 10
set eco_hold_margin 2
set eco_slew_margin 5
# pad buffers for early macro pins on the extracted layout: window in ps
# from the registers of the pin's clock (0: none), then {cell count first_ps}
set eco_macro_gate_window 0
set eco_macro_gate_pad {}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid, M7 reservation for the top
# halo of the register files' grid, inside which the core straps stop
set regfile_grid_halo $halo
# the same halo for a grid rebuilt before routing ({}: the grid stays)
set route_regfile_grid_halo {}
set m7_pitch 0.064
set m7_period_tracks 300
# least width of a blockage, in tracks
set m7_blockage_tracks 100

# a derivative's own settings, read after these
if {[info exists ::env(FLOW_BLOCK_SETUP)] && $::env(FLOW_BLOCK_SETUP) ne ""} {
  source $::env(FLOW_BLOCK_SETUP)
}
