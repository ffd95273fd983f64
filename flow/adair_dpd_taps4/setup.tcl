# Settings of adair_dpd_taps4 that differ from the product's

# clock trees
# The feedback banks east of the middle lie under the actuator, which has no
# clk_h registers, so their gates hang on leaf feeds 60 to 150 um away and
# their macro pins came out up to 63 ps after the registers at SS. Such a
# gate may climb two levels of its own feed, and more gates may share a net
# two levels up, which the wider reach finds.
set clock_macro_gate_reach 40
set clock_macro_gate_share 6
set clock_macro_gate_climb 2

# A climbed net's driver stands elsewhere than the first feed's, so the delay
# taken from the first feed misjudged it: with climbing alone, four of those
# banks came out 50 ps early. Each gate is hung on its best candidates in
# turn and timed there. Their nets still left a gap, about 50 ps early or
# late, so an early one may take up to three buffers in front of the gate.
# Six gates may share a net two levels up: with four, four feedback banks
# found every earlier net taken and stayed 45 ps late.
set clock_macro_gate_measure 12
set clock_macro_gate_pad {BUFx4_ASAP7_75t_L 3 30}

# Against the registers of their clock, a moved gate's macro pin came out 43
# ps earlier to 12 ps later extracted at SS than this stage's estimate, so no
# target here centres them all. The targets lie 40 ps before the register
# window's middle, so that few pins come out late, and the routed ECO pads the
# early ones on the extracted wires.
set clock_macro_gate_lateness 40

# routed ECO
# A macro pin stays within 42 ps of every register of its clock, in late
# arrivals with both corners loaded. These differ from the clock report's
# (the middle of early and late at SS alone): a pin 50.0 ps after the
# earliest register here read 60.1 ps there.
set eco_macro_gate_window 42
set eco_macro_gate_pad {BUFx4_ASAP7_75t_L 3 25}

# power grid
# The core's M5 straps stop about 50 nm short of the register files' grid
# halo. The central row's halo edges lie 0.07 um above and 0.06 um below the
# nearest row rails, so those two rails got no M2-M5 via over the row's 92 um
# and dropped 3.2% (VDD) and 4.2% (VSS) at the middle of their M1/M2 run.
# The rows keep the 2 um halo; the grid's halo is 0.2 um less, so the straps
# reach past those rails as they do in the product, whose rails stand 0.20 um
# from the halo. The grid is rebuilt so before routing, not at the
# floorplan: the placer's routing estimate reads the grid, and with the
# smaller halo from the start every cell moved and the trees closed on this
# placement missed by up to 60 ps.
set route_regfile_grid_halo 1.8
