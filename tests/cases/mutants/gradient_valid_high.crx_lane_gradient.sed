53s/valid_2 <= 1'b0;/valid_2 <= 1'b1;/
61s/valid_2 <= valid_1;/valid_2 <= 1'b1;/
