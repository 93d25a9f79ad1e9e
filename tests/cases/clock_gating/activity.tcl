# ----------------------------------------------------------------------------
# activity.tcl  Workload activity of the gating case's ports
# ----------------------------------------------------------------------------
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(enable)" {1e+08 0.25}
set "::so::activity(load)" {5e+07 0.1}
