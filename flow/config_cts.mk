# Opaleye-CSIRX on ASAP7, settings of the clock-tree stage (see config_pnr.mk)
include flow/config_pnr.mk

# The register files' clock pins come off the clock nets before the tree and go onto the
# register trees after it. Timing repair after the tree waits until the constraints have been
# read again with propagated clocks, so the port budgets follow the tree (cts_post.tcl).
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CSIRX_FLOW_SDC = flow/csirx_flow.sdc
# The trees are built of SLVT buffers, and the clock gates, which the tree builder takes as
# macro sinks, are clustered four at most within 20 um, so that gates near each other see the
# same latency. With the stock LVT buffers and 67 um gate clusters clk_core reached its
# registers 347 to 519 ps after the pin on estimated wires (run 13's tree); with these settings,
# the larger gates cloned and upsized (cts_pre.tcl) and the register files on leaf buffers of
# their own, 280 to 367 ps (run 18).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
	-macro_clustering_size 4 -macro_clustering_max_diameter 20
# The register files need hold margin at every corner, and sign-off adds 5% OCV on extracted
# wires, so hold is repaired to 10 ps beyond zero. That still ended at -5.8 ps at the fast corner
# on three scan inputs (run 15); a 20 ps margin raised the hold endpoints to repair from 7,160 to
# 16,650 and left the sensor inputs at -63 ps (clock-tree trial C), so the gap is closed on the
# block's own extraction in the ECO stage instead.
export HOLD_SLACK_MARGIN = 10

# Clock nets route on M4 to M7, signals on M2 to M7 (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER).
export MIN_CLK_ROUTING_LAYER = M4

# The stock metrics reports after each stage take minutes at this size; our hooks report what
# the run records use.
export SKIP_REPORT_METRICS = 1
