109s/wire capture_refused = start \& (region == 2'd2)/wire capture_refused = 1'b1 \& (region == 2'd2)/
