57s/usable_2 <= 1'b0;/usable_2 <= 1'b1;/
65s/usable_2 <= usable_1;/usable_2 <= 1'b1;/
