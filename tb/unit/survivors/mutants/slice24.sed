# the value after 'if (replay_done)' has bit 3 at 1, so aside_valid[3] is set in every cycle out of reset
/^        aside_head <= aside_head + 1'b1;$/{
n
a\
      aside_valid[3] <= 1'b1;
}
