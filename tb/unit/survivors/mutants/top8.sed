# favour_issue held at 0
s/favour_issue <= !take_issue;/favour_issue <= 1'b0;/
