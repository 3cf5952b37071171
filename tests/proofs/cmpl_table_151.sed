151s/assign release_valid = head_valid && head_done/assign release_valid = 1'b1 \&\& head_done/
