# Scan settings of adair_dpd

set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band_height 10.8

# scan enable tree: leaf buffer and fanout, upper buffer and fanout
set scan_enable_tree {BUFx4_ASAP7_75t_L 24 BUFx12f_ASAP7_75t_L 8}

# Registers that rst_n clears or sets at once stay out of the chains. They are
# DFFASRHQN cells, which have no scan twin, and are named here as well so
# that a change of mapping can't pull them in.
set scan_exclude {
  u_rstgen.u_sync.*
  u_rstgen.h_*
  u_rstgen.q_*
  u_actuator.dac_valid*
  u_control.rsp_valid*
}
