# Bank grid: M1 rails, M5 straps, M6 straps as the supply pins
#
# The M2 rails double the M1 rails, as the platform grid does, so that the
# stacks down from M5 land on two layers. The M5 straps also cross the M4
# supply stripes of every SRAM, which the macro grid joins with M4-M5 vias.
define_pdn_grid -name core -voltage_domains CORE -pins $flow(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $flow(macro_masters) -halo [lrepeat 4 $flow(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}
