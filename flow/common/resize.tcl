# Setup repair after placement
# ABC's buffers went at the floorplan and the flow repairs no setup before the
# tree, so the netlist reaches placement unsized: high fanout nets on single
# strength cells read several ns short. Sizing here gives placement figures
# worth reading; detailed placement legalises what it moved.
estimate_parasitics -placement
repair_timing_helper -setup
