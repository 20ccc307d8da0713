# Cluster clock trees
#
# clk_core enters at the southwest corner and reaches the top's flops, the
# egress SRAMs and the clock pin at the middle of each bank's south edge. The
# bank views carry the tree inside each bank, so the trunk is balanced against
# the bank's own insertion. Tree cells are SLVT, as in the bank. With RVT the
# top's registers saw 647 ps at the slow corner, against 462 ps now.
#
# The trunk to the bank clock pins takes double width and spacing (below).
# Earlier trials of the rule missed setup on the register block's counters,
# which stood 300 um from their step registers then. With the step registers
# beside their counters the rule gained 14.1 ps of routed setup and 4.9 ps of
# skew over every sink.
set cts_options {
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30
  -apply_ndr none
}
flow_hook clock_tree
clock_tree_synthesis {*}$cts_options

# Trunk wire rule
#
# With flow(trunk_rule) set, the nets from the clock port down to the bank
# clock pins take double width and double spacing, which halves their
# resistance and their coupling to the strip's signal wires.
proc trunk_nets {port pins} {
  set nets {}
  foreach iterm $pins {
    set net [$iterm getNet]
    while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $nets
}

if {$flow(trunk_rule)} {
  set bank_pins {}
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend bank_pins [[[ord::get_db_block] findInst $bank] findITerm clk_core]
  }
  create_ndr -name trunk -width *2 -spacing *2
  foreach net [trunk_nets clk_core $bank_pins] {
    assign_ndr -ndr trunk -net [$net getName]
    puts "trunk rule: [$net getName]"
  }
}
