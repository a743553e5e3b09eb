# the condition that records the restore arbiter's last winner inverted
/^  always_ff @(posedge clk) begin$/{
N
N
N
N
s/\(ar_last <= '0;\n    end else if \)(ar_any \&\& ar_slice_ready)/\1(!(ar_any \&\& ar_slice_ready))/
}
