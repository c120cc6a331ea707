/^  rbn_power_seq u_seq (/,/);/ s/\.test_mode(test_mode)/.test_mode(1'b0)/
