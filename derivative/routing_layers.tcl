# The base's layers, with the trunk and the upper levels of the trees on Metal4 and Metal5
source $::env(FLOW_DIR)routing_layers.tcl
set_routing_layers -clock Metal4-Metal5
