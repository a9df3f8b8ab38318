# Clock tree settings

# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.02
export SETUP_SLACK_MARGIN = 0.0
