# Written for the power breakdown bad case (make power-breakdown-bad): a made-up block of nine instances.
set "::so::activity(u_m.u_macro.rclk)" {2e+09 0.5}
set "::so::activity(u_m.u_macro.wclk)" {2e+09 0.5}
set "::so::activity(u_m.u_macro.ren_in)" {0 1}
set "::so::activity(u_m.u_macro.wen_in)" {1e+06 0.001}
set "::so::activity(clk)" {2e+09 0.5}
