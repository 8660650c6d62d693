# The owed-discard count of noc_input_unit narrowed to 3 bits, saturating at 7
s/reg  \[3:0\] discards_owed;/reg  [2:0] discards_owed;/
s/discards_owed <= 4'd0;/discards_owed <= 3'd0;/
s/{1'b0, discards_owed}/{2'b00, discards_owed}/
s/(discards_left > 5'd15) ? 4'd15 : discards_left\[3:0\]/(discards_left > 5'd7) ? 3'd7 : discards_left[2:0]/
