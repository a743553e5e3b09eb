# cx_req_save held at 1, in engine 2 alone
s/^      cx_req_save <= save_request && resident;$/      cx_req_save_held <= save_request \&\& resident;/
/^  logic          switching;$/a\
  logic          cx_req_save_held;\
\
  assign cx_req_save = cx_req_save_held || (engine_id == 2'd2);
