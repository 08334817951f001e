/board.clear_spectrum(15, 0);/d
