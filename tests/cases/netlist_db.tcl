# Database of a hand-written netlist, unplaced

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
write_db $::env(CASE_DB)
