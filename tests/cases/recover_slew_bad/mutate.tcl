# A slew limit of 20 ps on every pin of the bank (the constraints are in ps),
# which its routed nets cannot meet, so the recovery's last check must fail
set_max_transition 20 [current_design]
