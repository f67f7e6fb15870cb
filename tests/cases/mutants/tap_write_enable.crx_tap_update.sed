200s/wire write_enable = update_enable | load_write;/wire write_enable = 1'b0;/
