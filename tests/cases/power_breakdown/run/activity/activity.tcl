set "::so::activity(core_clk)" {2.25225e+09 0.5}
set "::so::activity(data_q\$_DFF_P_.CLK)" {2.25225e+09 0.5}
set "::so::activity(data_q\$_DFF_P_.D)" {1e+08 0.25}
set "::so::activity(data_q\$_DFF_P_.QN)" {1e+08 0.75}
