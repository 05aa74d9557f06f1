# u_ch0's top stage taking a beat whatever the maps enable register, for check-gating-bad
s/^        \.in_valid  (ch_dft_valid\[0\] && maps_open),$/        .in_valid  (ch_dft_valid[0]),/
