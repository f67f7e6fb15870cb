232s/(write_enable & arm_select\[arm\])/(((arm == 0) ? 1'b1 : write_enable) \& arm_select[arm])/
