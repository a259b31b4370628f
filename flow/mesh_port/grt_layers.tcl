# GLOBAL-ROUTE CAPACITY
# The platform derates every layer by 25%. Global routing of the partition
# ended with two overflows on a vertical layer at that derating, and with
# 189 when the SRAM channels had no rows (runs/mesh_port_route.rst). The
# vertical layers M3 and M5 keep 85% of their tracks; set before global
# routing, so that placement is not affected.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# The link inputs' 40 ps of hold delay puts about 500 more hold buffers under
# the link pins, and the incremental route after timing repair then stopped
# on six horizontal overflows there (GRT-0232). M4 and M6 carry a third of
# their tracks or less, so they keep 85% as well.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
