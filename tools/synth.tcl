# Synthesis of adair_dpd; tools/tools.mk sets the SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, LVT first
# The first file sets the time unit (ps), and its Vt gives the flops. SLVT comes
# without its sequential file, so flops and clock gates stay LVT. Macros go last
# because their Liberty is in ns.
set libraries {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  lappend libraries $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# barred cells
# The thin *xp* and *x1p* cells crowd the pins, as in the platform's own list.
# Every flop must have a scan twin (SDFH) for the swap after the floorplan, so
# DFFHQx4 and the negative-edge and latch cells go. Scan flops and clock gates
# are placed by the layout and by the RTL only. DFFASRHQNx1 stays for the
# registers that rst_n clears asynchronously, which are kept out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDF* ICG*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
# The sign-off RTL check pairs registers by name, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart, so that cells can be counted by unit and found by name.
# dpd_clkgen is flattened, so that its cells have the same names here as in
# the layout, where the constraints name them.
set_keep_hierarchy {dpd_rstgen dpd_ingress dpd_actuator dpd_coef_bank dpd_capture
                    dpd_aligner dpd_correlator dpd_solver dpd_control}

set defines {}
foreach define [split [string trim $::env(SYNTH_DEFINES)]] {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Room for what placement and repair lose: 5% of late derate over the layout's.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -effort medium -stages $out/stages

write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/cells_by_unit.txt
report_checks -path_count 20 > $out/paths.txt
