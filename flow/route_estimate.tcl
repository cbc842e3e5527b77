source flow/setup.tcl
load_stage 3_2_detail_place

# Global routing only, to judge congestion after placement. The adjustments
# leave room on the lower layers, where the detailed router works hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
