s/if (words != 1) begin/if (words != 2) begin/
s/words after a leading edge held across two stops, expected 1/words after a leading edge held across two stops, expected 2/
