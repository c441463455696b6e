# bfw clock tree settings

export PRE_CTS_TCL = $(BFW_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(BFW_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SLVT tree buffers: with LVT ones the first tree (run r05) had 378 ps of insertion at SS against 350.
# Leaf clusters of at most 20 registers within 30 um keep the leaf wires short enough for the 60 ps
# clock slew limit at TT without splitting leaves later (r12 split 38 of them after routing).
CTS_BUFFERS = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# The clock gates' copies are the macro tree's sinks, which the builder clusters by default in groups
# of up to 4 within 168 um: in r17 such leaves ran up to 27 fF of wire, and once routed a leaf buffer
# and its wire to the gates took 104.5 and 49.5 ps against about 25 each on the estimate (insertion
# 391.8 ps, skew 122.1 ps). The gates are clustered as the registers are.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets -buf_list {$(CTS_BUFFERS)}
export CTS_GATE_CELL = ICGx3_ASAP7_75t_L
# A copy of each clock gate per leaf cluster of its registers (flow/pre_cts.tcl), sized as the tree's
# own leaf clusters: at most 20 registers within 30 um (width plus height of their box).
export CTS_GATE_SINKS = 20
export CTS_GATE_SPAN = 30

# Leaf balancing after the tree (flow/clock_balance.tcl): one BUFx4 of SLVT adds about 22 ps at SS.
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 22
