# Setup repair before legalization
# Placement leaves the wide context selects of the lanes behind long trees of small fanout buffers, so the
# placed design is repaired for setup here, before detailed placement legalizes what repair moved.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
