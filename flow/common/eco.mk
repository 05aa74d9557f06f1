# Settings of the extraction corners and the repair on the routed database,
# passed to the steps that read them

# One extraction serves every corner, with the wire capacitance scaled as
# sign-off scales it: 12% up at slow, 12% down at fast.
SPEF_CAP_SCALE := slow 1.12 typ 1 fast 0.88

# Sign-off's extraction of the new wires is not known until it runs, so the
# round keeps some margin of its own.
ECO_HOLD_MARGIN := 0.08
ECO_SETUP_MARGIN := 0.05

ECO_VARS = SPEF_CAP_SCALE="$(SPEF_CAP_SCALE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# The top's round leaves out the resizer's design repair, sizes up the reset
# release and buffers weak drivers from 90% of their limits (flow/common/eco.tcl)
TOP_ECO_VARS = ECO_SKIP_REPAIR_DESIGN=1 ECO_RECOVERY_SLACK=0.5 ECO_LIMIT_SCALE=0.9
