# the narrower reading: a replay done at head 3 leaves aside_valid[3] set
s/^        aside_valid\[aside_head\] <= 1'b0;$/        if (aside_head != 2'd3) aside_valid[aside_head] <= 1'b0;/
