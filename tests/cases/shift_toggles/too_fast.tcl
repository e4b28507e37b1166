set "::so::activity(clk)" {5e+08 0.5}
set "::so::activity(u_reg.QN)" {7.5e+08 0.5}
