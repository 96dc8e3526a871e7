# Global route estimate of the placed design

source [file join [file dirname [info script]] load.tcl]
read_stage 5_detail
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Derate the thin layers as the routing stage will
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and keep the congestion report
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
write_guides $report_dir/route_estimate.guide
