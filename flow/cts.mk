# ORFS settings of the clock tree stage

# Clock gates
# Ahead of the tree, each clock gate with more than two registers is cloned by region, so that every clone
# drives at most two registers within 60 um of half perimeter directly, and the tree is built on the root nets
# alone (cts_prepare.tcl, clone_gates.tcl). The gated registers then sit one clock gate below the tree's leaves,
# as the free registers sit one leaf buffer below them, instead of a subtree of their own three or four buffers
# deep. The clock gate is a size-1 cell, so its delay grows fast with its load: on run-15's
# tree every clone with eight registers gave its clock pins more than 150 ps of slew at the typical corner on
# placement estimates, and a clone of two registers is about a leaf buffer's delay behind its leaf, which keeps
# the gated registers within the band's spread.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export TWRX_GATE_SINKS = 2
export TWRX_GATE_SPAN = 60

# Clock tree
# The core clock's trunk and band taps are our own (clock_bands.tcl), and the tree builder builds each band's
# tree from its tap, and the other clocks' trees from their roots, with these flags. The clock gate clones count
# as macros to the tree builder, whose own macro clusters span up to 1.5 mm, so they are clustered like
# registers. Liberty's fanout limit of 8 binds the leaves too, so clusters hold eight sinks at most. Buffers stand
# 400 um apart at most: a buffer's delay is large beside a wire's, and at 200 um the flow's trunk took 13 buffers
# to the farthest leaf. No non-default rule is applied, since repair after a tree built with one can stop with
# ODB-0445.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 80 -distance_between_buffers 400 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none
# Repair waits for the tree-built constraints, which the hook reads again from the flow SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export TWRX_FLOW_SDC = $(SDC_FILE)
