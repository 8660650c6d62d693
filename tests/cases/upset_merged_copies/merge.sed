# Drive all three voter inputs of core0's E6 control register from copy A
/\\g_output\[0\]\.u_output\.u_control\.u_vote /,/);/ {
    s/u_control\.copy_[bc]\([[ ]\)/u_control.copy_a\1/g
}
