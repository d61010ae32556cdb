# IMPLEMENTATION
# The flow closes function and shift in one pass at the functional periods.
# Scan enable and test mode stay free, so that repair buffers the scan enable
# tree and hold repair sees the shift paths.
set clk_period  $::env(CLK_PERIOD)
set aclk_period 16.666
set test_state  free

# PORT BUDGETS
set dma_delay 3.3
set rgb_delay 4.2
set axi_delay 7.5

source [file join [file dirname [info script]] common.sdc]
