# Sign-off's survivor at pass_sequencer.v:101 by hand: the digit of time bits 23:22 reads 3 mod 3 as 1, with +bad_bank_digit
s/residue\[2\*digit+:2\] = digit_mod3(value\[2\*digit+:2\]);/residue[2*digit+:2] = (digit == 11 \&\& value[23:22] == 2'd3 \&\& $test$plusargs("bad_bank_digit")) ? 2'd1 : digit_mod3(value[2*digit+:2]);/
