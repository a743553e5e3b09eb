# every start competes for history port 0
s/((int'(start_line\[k\]\[0\]) == p) || start_middle\[k\])/((p == 0) || (int'(start_line[k][0]) == p) || start_middle[k])/
