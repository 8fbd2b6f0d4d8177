# out_valid flop without its reset
/out_valid_q <= 1'b0;/d
