# bit 0 of the index constant of entry 0 inverted in the round robin of history port 1
s/choice_above\[i\] = CHOICE_BITS'(i) > last_winner;/choice_above[i] = CHOICE_BITS'((p == 1) ? ((i == 0) ? 1 : i) : i) > last_winner;/
