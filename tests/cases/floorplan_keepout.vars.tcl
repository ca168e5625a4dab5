# ============================================================================
# floorplan_keepout.vars.tcl
# Flow settings for the keep-out fault case
# ============================================================================
set env(PLATFORM) "asap7"
set env(TECH_LEF) "$::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef"
set env(SC_LEF) "$::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
set env(ADDITIONAL_LEFS) "$::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef"
set env(MIN_ROUTING_LAYER) "M2"
set env(MAX_ROUTING_LAYER) "M7"
