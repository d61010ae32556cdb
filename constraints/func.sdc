# FUNCTIONAL MODE
# The core period is the configuration's own, from the environment.
set clk_period  $::env(CLK_PERIOD)
set aclk_period 16.666
set test_state  0

# PORT BUDGETS
set dma_delay 3.3
set rgb_delay 4.2
set axi_delay 7.5

source [file join [file dirname [info script]] common.sdc]
