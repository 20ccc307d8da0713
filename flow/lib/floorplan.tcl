# Floorplan: rows, tracks, macros, pins, taps and the scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl

load_netlist {slow}
read_constraints $::env(FLOW_SDC)
read_parasitics_model

# Rows and tracks
set sites [core_sites]
puts [format "floorplan: %.0f um2 of scan cells, %.0f um2 of macros, %d sites" \
  [scan_cell_area] [macro_area] $sites]
initialize_floorplan -rows $flow(rows) -sites $sites \
  -core_space $flow(core_space) -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros and pins
if {$case_dir ne "" && [file exists $case_dir/floorplan.tcl]} {
  source $case_dir/floorplan.tcl
} else {
  source $flow_root/flow/$level/floorplan.tcl
}

# Taps every 25 um keep every cell inside the 30 um tap rule. Row pieces
# narrower than 14 um are dropped, because they would get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $flow(macro_halo) \
  -halo_width_y $flow(macro_halo) \
  -row_min_width $flow(min_row_width)

# Scan flops
swap_scan_flops

save_stage floorplan
