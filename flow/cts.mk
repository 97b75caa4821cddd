# ORFS settings of the clock tree stage

# Clock tree
# The tree is built from these flags alone. Liberty's fanout limit of 8 binds the leaves too, so clusters hold
# eight sinks at most, and the root from the south pad is buffered every 200 um. Levels are balanced because
# the SRAM read-data registers and every context's state registers sit behind clock gates. The trunk takes no
# non-default rule, since repair after a tree built with one can stop with ODB-0445.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -balance_levels -repair_clock_nets -apply_ndr none
# Repair waits for the tree-built constraints, which the hook reads again from the flow SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export TWRX_FLOW_SDC = $(SDC_FILE)
