# Outline rules of the floorplan check

# Die: 2.4 to 2.6 to 1, long side east-west, within the cluster's area budget
set flow(outline_ratio) {2.4 2.6}
set flow(outline_max_area) 143500.0

# Pins: south pins at their release 1.0 places, ingest within the strip on
# the west edge, egress beside the column on the east edge. A pin takes two
# tracks of its layer, as the floorplan's place_pins -min_distance gives it.
set flow(south_pins) [file join [file dirname [info script]] south_pins.txt]
set flow(ingest_pins) s_axis_*
set flow(ingest_max_occupancy) 75.0
set flow(pin_min_tracks) 2
set flow(egress_pins) m_axis_*

# Egress column
set flow(egress_orient) MY
set flow(egress_index) {g_sram\\?\[(\d+)\\?\]}
