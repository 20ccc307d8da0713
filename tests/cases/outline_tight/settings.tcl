# Outline settings that the placed cluster cannot meet
set flow(outline_max_area) 140000.0
set flow(south_pins) [file join [file dirname [info script]] south_pins.txt]
set flow(ingest_max_occupancy) 40.0
set flow(min_row_width) 15.0
set flow(macro_halo) 5.0
set flow(merge_banks) {u_bank0 u_bank1 u_bank2 u_bank3}
set flow(merge_head_reach) 5.0
