# the condition of entry_available held at 1 for anchor queue entry 3
/entry_available\[i\] <= (sum >= 8'sd64) ? 7'd64 : sum\[6:0\];/{
n
a\
      if ((i == 3) && !(queue_push && (queue_tail == 4'(i)))) begin\
        logic signed [7:0] mutant_sum;\
        mutant_sum = entry_count[i] + $signed({1'b0, event_delta});\
        entry_available[i] <= (mutant_sum >= 8'sd64) ? 7'd64 : mutant_sum[6:0];\
      end
}
