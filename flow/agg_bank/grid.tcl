# Bank grid: M1 rails, M5 straps, M6 straps as the supply pins
#
# The M2 rails double the M1 rails, as the platform grid does, so that the
# stacks down from M5 land on two layers. The M5 straps stand 2.7 um apart.
# At 5.4 um analyze_power_grid showed a clock buffer midway between two straps
# losing 3.7 mV along the 0.018 um rails, more than half the bank's 6.3 mV.
define_pdn_grid -name core -voltage_domains CORE -pins $flow(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

foreach master [placed_macro_masters] {
  add_macro_grid $master 2.7 1.0
}
