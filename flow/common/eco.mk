# Settings of the extraction corners and the repair on the routed database,
# passed to the steps that read them

# One extraction serves every corner, with the wire capacitance scaled as
# sign-off scales it: 12% up at slow, 12% down at fast.
SPEF_CAP_SCALE := slow 1.12 typ 1 fast 0.88

# Sign-off's extraction of the new wires is not known until it runs, so the
# round keeps some margin of its own.
ECO_HOLD_MARGIN := 0.08
TOP_ECO_HOLD_MARGIN := 0.12
ECO_SETUP_MARGIN := 0.05

ECO_VARS_BASE = SPEF_CAP_SCALE="$(SPEF_CAP_SCALE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
# The partition's round leaves out the resizer's design repair and sizes up its
# reset release, as the top's does. With the top's 0.6 pF on rst_n and scan_en,
# design repair in the round put single-strength fanout buffers on their trees,
# which it read from wire load models: +0.20 ns on the release before the round,
# -0.67 ns after it once routed (corr_channel-9). Single-strength drivers are
# buffered from 90% of the slew and load limits, as at the top: on
# corr_channel-tree a nand3_1 before 770 um of wire passed the round and read
# 2.572 ns at sign-off against 2.507.
ECO_VARS = $(ECO_VARS_BASE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SKIP_REPAIR_DESIGN=1 ECO_RECOVERY_SLACK=0.5 \
	ECO_LIMIT_SCALE=0.9

# The top's round leaves out the resizer's design repair, sizes up the reset
# release, buffers weak drivers from 90% of their limits, map SRAM outputs from
# 90% of their 64 fF, and top nets that reach a partition input with more than
# 0.75 ns of transition, against the 0.96 ns the partition is signed off with
# (flow/common/eco.tcl). A net from a strong driver gets its buffer halfway to
# its loads; routed after a trial round at 0.85 ns, such nets reached 0.946 ns
# against the 0.95 ns the boundary check allows, so the round starts at 0.75 ns.
# Its hold margin is larger: neman_corr-7 came out at -0.012 ns after a round
# at 0.08 ns, where the clock nets the round had just padded carried no
# extraction. For the same reason it runs a second round on its routed,
# extracted result (ECO_ROUNDS = 2). Hold buffers stay off paths with less than
# 0.25 ns of setup slack: on neman_corr-8 the second round read +0.111 ns of
# setup behind its own hold buffer, which sign-off read at -0.064 ns once that
# buffer's nets were routed, 0.175 ns apart.
TOP_ECO_HOLD_SETUP_MARGIN := 0.25
TOP_ECO_VARS = $(ECO_VARS_BASE) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SKIP_REPAIR_DESIGN=1 \
	ECO_RECOVERY_SLACK=0.5 ECO_LIMIT_SCALE=0.9 ECO_MACRO_CAP=0.0576 ECO_PARTITION_SLEW=0.75 \
	ECO_ROUNDS=2 ECO_HOLD_SETUP_MARGIN=$(TOP_ECO_HOLD_SETUP_MARGIN)
