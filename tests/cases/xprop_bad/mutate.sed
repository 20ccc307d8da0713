# Egress valid register left without its reset
/^ *output_valid *<= 1'b0;$/d
