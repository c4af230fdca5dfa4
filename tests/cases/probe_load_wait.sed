# Hold back every second word within a packet, with +bad_load_wait, so that the scheduler waits for words that the merge does not hold
s/^    wire       take = output_free & held\[select\];$/    reg        bad_hold;\n    always @(posedge clk) bad_hold <= $test$plusargs("bad_load_wait") \&\& !bad_hold;\n    wire       take = output_free \& held[select] \& ~(bad_hold \& locked);/
