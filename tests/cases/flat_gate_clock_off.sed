/\\u_shard\.u_decision_gate\.u_icg /,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
