# icb_engine back-end settings

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well. Buffers stand every
# 300 um: at 100 um the wire between them was short, so each level cost a
# buffer's own delay, and insertion was 0.86 ns longer (clock-2). The
# leaves drive at most eight registers within a cluster, which
# sg13g2_buf_4 does with a slew well within the limit, the branches take
# sg13g2_buf_4 or sg13g2_buf_8, and the tree builder's dummy loads are
# left out, since cts_balance.tcl balances the gated branches afterwards.
# Together they took the clock network's estimate from 24.5 to 17.2 mW
# at global route (clock-8).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
	-dont_use_dummy_load
# Hold repaired with margin, since routing took up to 0.09 ns from it at the fast corner (run route-2)
export HOLD_SLACK_MARGIN = 0.1
# Port budgets follow the built tree, so timing is repaired after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ICB_FLOW)/cts_wires.tcl
export POST_CTS_TCL = $(ICB_FLOW)/cts_repair.tcl

# Routing
# Diodes at the macro pins, whose abstracts carry no antenna values
export PRE_GLOBAL_ROUTE_TCL = $(ICB_FLOW)/macro_diodes.tcl
# Repair slew and capacitance with margin, because routed nets came out longer than their global routes
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# Finishing
# Decap cells break the kit's rules next to some cells, so only plain fill is used
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
