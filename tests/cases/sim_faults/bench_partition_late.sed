s/bit \[17:0\] expected = times\[0\];/bit [17:0] expected = times[0] + 18'(part == 2 ? 2 : 0);/
