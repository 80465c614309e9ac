# Global routing capacity by layer
# With the stock 0.25 on every layer, global routing put 68% of its demand on M2 and M3
# (run 13), and detailed routing took almost four hours on 8 threads, most of it mending M2
# and M3. Less capacity there moves the longer nets up to M4 to M6, which have room: on run
# 13's tree these figures put 48% of the demand on M2 and M3, with no overflow and 0.3% more
# wire.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
