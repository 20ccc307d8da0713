# Settings that the placed bank cannot meet
set flow(utilization) 70.0
