99s/request_enable_q <= 1'b0;/request_enable_q <= 1'b1;/
