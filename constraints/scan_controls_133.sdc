# SCAN CONTROLS TOWARD THE AXI FLOPS
# Read by the speed grade's flow only, where scan enable and test mode are
# free and timed from clk. Toward the aclk flops the crossing bound of one
# core period would leave their trees what remains of 7.5 ns after the clock
# insertion and the input delay, so repair would buffer them for nothing.
# They get the four core cycles that the clk flops get. The sign-off modes
# hold both ports by case analysis.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks aclk]
