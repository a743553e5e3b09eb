# the fill condition of the victim_valid clear inverted
s/^    end else if ((install_write || victim_fill) \&\& op3_victim) begin$/    end else if (!(install_write || victim_fill) \&\& op3_victim) begin/
