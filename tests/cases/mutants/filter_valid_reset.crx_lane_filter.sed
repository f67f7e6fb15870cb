164s/valid_1 <= 1'b0;/valid_1 <= window_valid;/
