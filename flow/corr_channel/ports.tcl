# corr_channel port buffers, ahead of global placement
# At the top each output drives a net of up to 0.5 pF across the die
# (constraints/corr_channel.sdc, port context), where a single-strength port
# buffer gave 2.64 ns of slew at the far load on neman_corr-7 and no top cell
# could be resized. Each output gets a sg13g2_buf_8, which the partition's own
# repair then sees against that load; inputs keep the resizer's own choice.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_8
