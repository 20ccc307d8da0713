# Power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage $out_dir/floorplan.odb {slow}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM power
#
# Each SRAM draws the clock power of its Liberty view (2.7 mW a clock pin at
# 1 GHz, and the register files have two clocks) plus the plan's estimate.
# Currents are taken at the slow corner's 0.63 V.
set sram_power_mw {
  fakeram_256x128   5.7
  fakeregfile_32x46 5.9
  fakeregfile_64x64 6.2
}
set sram_supply 0.63

proc placed_macro_masters {} {
  global flow
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $flow(macro_masters) && $name ni $masters} {
      lappend masters $name
    }
  }
  return [lsort $masters]
}

proc supply_stripes {master layer} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          incr count
        }
      }
    }
  }
  return $count
}

# SRAM straps
#
# An SRAM's supply pins are M4 stripes across its width, and each M5 strap
# over it reaches every stripe through one V4 cut. The straps are spaced so
# that a stripe's share of the current loses at most a sixth of the level's
# drop in its cuts (1 mV in the bank, 2 mV in the top), and never further
# apart than the core straps. For the 32x46 register file that is 9.4 mA
# over 11 stripes through 11.8 ohm cuts, so 11 straps of each net over its
# 6.08 um, 0.528 um apart. The 256x128 draws 0.08 mA a stripe and keeps the
# core pitch. The top's 64x64 gets four straps 2.064 um apart. With seven,
# the routed top missed setup by 18.4 ps once.
#
# These grids take no halo. The bitmap SRAMs abut each other and the table
# column above them, and with the placement halo of 2 um each grid dropped
# the straps that fell in its neighbour's halo. analyze_power_grid then put
# the bitmaps at 9.9 mV.
proc add_macro_grid {master_name core_pitch cut_budget_mv} {
  global sram_power_mw sram_supply
  set master [[ord::get_db] findMaster $master_name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set stripe_ma [expr {[dict get $sram_power_mw $master_name] / $sram_supply / [supply_stripes $master M4]}]
  set cut_ohms [[[ord::get_db_tech] findLayer V4] getResistance]
  set straps [expr {int(ceil($stripe_ma * $cut_ohms / $cut_budget_mv))}]
  set pitch [expr {min($core_pitch, floor($width / $straps / 0.048) * 0.048)}]
  set offset [expr {($pitch - 2 * 0.12 - 0.072) / 2}]
  puts "grid: $master_name straps 0.12 um every [format %.3f $pitch] um, [format %.3f $stripe_ma] mA a stripe"

  define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name -halo 0
  add_pdn_stripe -grid $master_name -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
  add_pdn_connect -grid $master_name -layers {M4 M5}
  add_pdn_connect -grid $master_name -layers {M5 M6}
}

source $flow_root/flow/$level/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage grid
