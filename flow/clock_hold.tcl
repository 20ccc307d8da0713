# Hold buffers of a cluster stage by where their chain starts: a bank output
# pin, an input port or any other cell

read_db $::env(FLOW_DB)
set report_file $::env(CLOCK_REPORT)
set block [ord::get_db_block]

set counts [dict create bank 0 port 0 other 0]
set banks {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  incr total

  # Up the chain of hold buffers to its start
  set start $inst
  set kind other
  while 1 {
    set input [$start findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$net eq "NULL"} {
      error "clock hold: [$start getName] has no input net"
    }
    if {[llength [$net getBTerms]] > 0} {
      set kind port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock hold: [$net getName] has no driver"
    }
    set start [$driver getInst]
    if {[[$start getMaster] isBlock] && [[$start getMaster] getName] eq "agg_bank"} {
      set kind bank
      dict incr banks [$start getName]
      break
    }
    if {![regexp {^hold\d+$} [$start getName]]} {
      break
    }
  }
  dict incr counts $kind
}

set stage [file rootname [file tail $::env(FLOW_DB)]]
set per_bank [join [lmap bank [lsort [dict keys $banks]] {format "%s %d" $bank [dict get $banks $bank]}] {, }]
set channel [open $report_file w]
puts $channel [format "hold buffers %s: %d in all, %d on chains from a bank output pin (%s), %d from input ports, %d from other cells" \
  $stage $total [dict get $counts bank] $per_bank [dict get $counts port] [dict get $counts other]]
close $channel
