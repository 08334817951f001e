s/16'h0000, "bin after a partition reset during the clear after power-up"/16'hffff, "bin after a partition reset during the clear after power-up"/
