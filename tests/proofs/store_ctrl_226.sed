227s/read_valid <= 1'b0;/read_valid <= pick_valid;/
