# Clock tree settings

# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.02

# Repair setup to 0.1 ns at the tree and global-route stages, for the residual error of the calibrated
# wire estimate against the extraction. The kit update is left to its own ECO: with 12% more wire
# capacitance the routed closing ECO would miss setup at 26 endpoints (-0.163 ns), and about 60 more
# take their worst path through an AND-OR cell that the update bars, a few hundred cells to repair
# against an allowance of about 6,000 (runs/kit_update.rst).
export SETUP_SLACK_MARGIN = 0.1
