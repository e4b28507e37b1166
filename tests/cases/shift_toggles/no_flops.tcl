set "::so::activity(clk)" {5e+08 0.5}
