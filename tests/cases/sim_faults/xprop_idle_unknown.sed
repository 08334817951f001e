s/idle_o <= ~work;/idle_o <= 1'bx;/
