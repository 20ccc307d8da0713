# Revision B of either level and grade: a metal-only ECO of the routed revision
# A layout in $revision_a, whose every cell stays where it was

[frozen]
start = "$revision_a/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
