# Removes the reset of the AXI write address register, for the reset check to reject.
/^ *aw_held <= 1'b0;$/d
