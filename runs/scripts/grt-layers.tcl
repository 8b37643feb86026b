# Global route alone on a database with a clock tree, with the layer adjustments in GRT_ADJUST
# ({layer value ...}); writes the congestion report to GRT_OUT.rpt. Run from the top of the repository.
read_db $::env(GRT_IN)
set_routing_layers -signal Metal2-Metal5
foreach {layer value} $::env(GRT_ADJUST) { set_global_routing_layer_adjustment $layer $value }
global_route -congestion_report_file $::env(GRT_OUT).rpt -congestion_iterations 30 -verbose
write_db $::env(GRT_OUT).odb
