# laypnr: before detailed routing its setup repair resizes every cell for
# slack and area, even where no end fails. A level with
# flow(route_failing_only) keeps it to the cells of failing paths.
if {[info exists flow(route_failing_only)] && $flow(route_failing_only)} {
  lappend route_repair_options -few_cells
}
