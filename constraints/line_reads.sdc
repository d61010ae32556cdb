# LINE STORE READS
# The line macros are read in two cycles. The read address is held for both,
# the macro is enabled in the first, and the capture flops beside its pins
# load on the second edge after the read, with no read in between. An
# assertion in the line store's wrapper checks that order in every
# simulation. Hold stays on the edge that starts the read.
set line_macros  [get_cells {u_line0.u_macro u_line1.u_macro u_line2.u_macro}]
set line_capture [get_cells {u_line0.rd_data*_reg u_line1.rd_data*_reg u_line2.rd_data*_reg}]

# Two cycles from each line macro's clock to its capture flops
set_multicycle_path 2 -setup -from $line_macros -to $line_capture
# Hold checked against the launching edge, one cycle before the setup edge
set_multicycle_path 1 -hold  -from $line_macros -to $line_capture
