# Take the reset off bf_valid and make it hold its value
# A register that keeps its own state without a reset stays X from power-up, which the check must catch.
/bf_valid <= 1'b0;/d
s/bf_valid <= s1_valid;/bf_valid <= bf_valid | s1_valid;/
