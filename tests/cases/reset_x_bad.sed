# Message queue with its word count left out of reset
/^ *stored <= 9'd0;$/d
