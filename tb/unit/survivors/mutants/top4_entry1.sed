# bit 0 of the index constant of entry 1 inverted in the round robin of history port 1
s/choice_above\[i\] = CHOICE_BITS'(i) > last_winner;/choice_above[i] = CHOICE_BITS'((p == 1) ? ((i == 1) ? 0 : i) : i) > last_winner;/
