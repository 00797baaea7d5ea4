# Congestion map of a globally routed layout

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram7_256x256.lef
read_def $::env(LAYOUT_DEF)

# Route again with the flow's layers and adjustments, since the heat map reads the router of this session
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -allow_congestion
gui::dump_heatmap Routing $::env(HEATMAP_CSV)
