# simulator of the ECO checks: every tb/ file that tools/sim.mk hands to it is taken from the patched bench
ECO_SIMULATOR = tools/eco_bench $(ECO_SOURCES)/tb $(SIMULATOR)
