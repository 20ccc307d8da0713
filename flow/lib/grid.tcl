# Power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage $out_dir/floorplan.odb {slow}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_root/flow/$level/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage grid
