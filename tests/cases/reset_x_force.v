// Bad input for scripts/reset_x_check.py: the sign of the I sum ahead of the DAC register held unknown
initial force dut.\u_output_sum.total_i[18]  = 1'bx;
