# restore_even_macros loaded in every cycle instead of at the pop
/restore_even_macros\[m\] <= queue_head\[257\]/d
/^  localparam logic \[1:0\] FILL_EMPTY = 2'd0;$/i\
  always_ff @(posedge clk) begin\
    for (int m = 0; m < 8; m++) begin\
      restore_even_macros[m] <= queue_head[257] && ({queue_head[278], queue_head[269], 1'b0} == 3'(m));\
    end\
  end\

