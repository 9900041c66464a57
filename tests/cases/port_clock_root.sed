/\\u_ingress\.jin_ready\$/,/;/s/\.CLK([^)]*)/.CLK(clk)/
