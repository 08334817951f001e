First synthesis and the tube buffer depth
=========================================

The partition was synthesized at the slow corner with the register policy
that keeps every register by name, at four values of ``TUBE_DEPTH``, on the
RTL of commit bd54743 with the flow of commit 25a129f (``make depths``).
Counts come from ``scripts/cell_counts`` on each netlist.

========== =========== =========== ========== ============================
TUBE_DEPTH All cells   Logic cells Registers  Cell and macro area (um2)
========== =========== =========== ========== ============================
6          20,669      19,399      4,247      568,728
7          22,191      20,714      4,583      596,077
8          23,457      21,890      4,919      621,337
12         29,931      27,731      6,263      731,868
========== =========== =========== ========== ============================

Depth 8 comes nearest the planned 23,000 cells and lies inside the accepted
range of 3 to 16, so it became the RTL's default (commit e658f19). The
planned depth of 12 gives 29,931 cells, 30% over the plan. A depth of 8
holds four pulses per tube behind a stopped readout, against six at 12.

The top level synthesizes to about 4,000 cells with the partitions, SRAMs and
pads as boxes, against the 24,000 that the requirements plan. The fitter reads
the spectra over the register ports instead of holding them, and no unit
needs more. Nothing was added to reach the planned count.

Not run here: timing at these depths other than 8.
