# bit 6 of engine 1's owed count inverted at the adder input
s/owed\[e\] <= owed\[e\] + 9'(record_taken\[e\])/owed[e] <= (owed[e] ^ ((e == 1) ? 9'd64 : 9'd0)) + 9'(record_taken[e])/
