# Cluster grid: rails and straps over the strip, M7 straps over everything
#
# The M7 straps are the cluster's supply pins and land on the M6 strap pins of
# every bank through the bank macro grid. Their vias are spread to a 0.08 um
# cut pitch, because the default M6-M7 arrays stand 34 nm apart where the
# rule deck asks for 45 nm.
define_pdn_grid -name core -voltage_domains CORE -pins $flow(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells $flow(blocks) -halo [lrepeat 4 $flow(macro_halo)]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.08 0.08}

# Egress SRAMs
foreach master [placed_macro_masters] {
  add_macro_grid $master 5.4 2.0
}
