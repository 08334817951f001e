/for (int tube = 0; tube < TUBES; tube++) board.clear_spectrum(tube, 0);/d
