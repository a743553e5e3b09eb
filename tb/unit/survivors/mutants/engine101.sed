# bit 1 of flight_kept set, in lane 0 alone
s/^  assign flight_kept = in_flight - 3'(total_valid);$/  string mutant_scope;\
  logic  mutant_here;\
  initial begin\
    mutant_scope = $sformatf("%m");\
    mutant_here = mutant_scope.substr(mutant_scope.len() - 16, mutant_scope.len() - 1) == "g_lane[0].u_lane";\
  end\
  assign flight_kept = (in_flight - 3'(total_valid)) | {1'b0, mutant_here, 1'b0};/
