# Routing: global route, repair on routed estimates, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set corners {slow fast}
load_routed_stage $out_dir/cts.odb $corners

# Global route and repair
global_route -congestion_report_file $out_dir/route.congestion.rpt
estimate_parasitics -global_routing
set route_repair_options {}
flow_hook route_repair
repair_timing -setup {*}$route_repair_options
repair_hold $flow(hold_margin)
repair_design
detailed_placement
global_route -congestion_report_file $out_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary global_route $corners

# Detailed route and fill
finish_routing route
file copy -force $out_dir/route.def $out_dir/final.def

# Timing on extracted wires, after the database is written, because
# extraction drops the router's patches
read_extraction route $corners
report_timing_summary route $corners
