# registers of the changed RTL that registers of release 1.0 hold, for the change on its layout. the two
# upper bits of the allocation flag's code held the constants 1 and 0, so they take the new lost bits
u_issue.config_lost_flag u_issue.allocate_flag_code[2]
u_issue.allocate_lost_flag u_issue.allocate_flag_code[1]
u_issue.allocate_flag_destination u_issue.allocate_flag_code[0]
