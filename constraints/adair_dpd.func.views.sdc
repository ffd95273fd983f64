# Adair-DPD functional mode, added by the top that times the block from its Liberty views

# response stream
# The views relate rsp_data, rsp_valid and rsp_ready to clk_fs, and the top
# defines rsp_clk on the block's rsp_clk pin as clk_fs with edges {1 2 9}.
# Inside the block both ends of these paths are clk_q registers, which hold
# each word for a whole clk_q period, so the paths between clk_fs and rsp_clk
# get four clk_fs cycles for setup and three for hold, as the flat timing of
# the block gives them.
set_multicycle_path -setup -start 4 -from [get_clocks clk_fs] -to [get_clocks rsp_clk]
set_multicycle_path -hold -start 3 -from [get_clocks clk_fs] -to [get_clocks rsp_clk]
set_multicycle_path -setup -end 4 -from [get_clocks rsp_clk] -to [get_clocks clk_fs]
set_multicycle_path -hold -end 3 -from [get_clocks rsp_clk] -to [get_clocks clk_fs]
