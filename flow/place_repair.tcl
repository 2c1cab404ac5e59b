# Setup repair after placement

# Repair setup on the placed netlist ahead of legalisation, because the stock placement stage fixes only slew,
# load and fanout. The worst tenth of the violating endpoints and 2,000 moves hold the step to about six minutes
# at 90,000 cells.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10 -max_iterations 2000
