# laypnr: bound the clock skew, which its tree builder otherwise spends on
# data paths
lappend cts_options -max_skew $flow(clock_skew)
