# Gates that take only their enable register, without the hold of its input, for check-gating-bad
s/^    assign maps_gate_en = maps_en_next || maps_open;$/    assign maps_gate_en = maps_open;/
s/^    assign est_gate_en = est_en_next || est_open;$/    assign est_gate_en = est_open;/
