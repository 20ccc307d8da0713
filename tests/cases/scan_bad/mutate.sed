# The first spare flop shifts nothing: its scan enable is moved to its tied-low data net
/^ *SDFH[a-z0-9]*_ASAP7_75t_[RLS]* spare_0_0 (/,/;/ s/\.SE([^)]*)/.SE(spare_0_low)/
