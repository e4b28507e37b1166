set "::so::activity(clk)" {5e+08 0.5}
set "::so::activity(u_reg.QN)" {2.5e+08 0.5}
set "::so::activity(u_other.QN)" 2.5e+08
