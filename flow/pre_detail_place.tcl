# setup repair on the placed netlist ahead of legalization, hold waits for the clock tree
# The worst tenth of the failing endpoints is worked for 600 moves. On the first placement the
# worst slack went from -321 to -179 ps in 500 moves and did not move in the next 2,200.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10 -max_iterations 600
