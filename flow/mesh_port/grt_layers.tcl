# GLOBAL-ROUTE CAPACITY
# The platform derates every layer by 25%. Global routing of the partition
# ended with two overflows on a vertical layer at that derating, and with
# 189 when the SRAM channels had no rows (runs/mesh_port_route.rst). The
# vertical layers M3 and M5 keep 85% of their tracks; set before global
# routing, so that placement is not affected.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
