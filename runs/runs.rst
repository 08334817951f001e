Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Setup WNS and TNS are at the slow corner, hold at the slow and fast
corners; placement rows are before the clock tree, with ideal clocks. DRC is
the router's count and, for sign-off rows, the kit's deck. The record that
explains each run is named in the last column.

The RTL is frozen at commit 9faad52, the last change that a failing run called
for (the spectrum lane select that the mutation analysis read differently).
From there on CI also runs coverage, and the flow goes through detailed
routing at both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 8 12 8 10 14 12

   * - Run (commit)
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial (bd54743, flow 25a129f)
     - tdc_part
     - place
     - +0.268
     - 0
     - -0.596 / -0.246
     - --
     - --
     - 707,096 um2, 70%
     - trial_placement
   * - trial (bd54743, flow 25a129f)
     - tdc_part
     - cts
     - +0.016
     - 0
     - +0.245 / +0.100
     - --
     - --
     - 726,162 um2, 72%
     - trial_placement
   * - trial (b765b07, flow a690329)
     - ixora_tdc
     - place
     - -3.538
     - -17.69
     - -0.812 / -0.464
     - --
     - --
     - die 9.655 mm2
     - trial_placement
   * - trial (b765b07, flow a690329)
     - ixora_tdc
     - cts
     - +0.154
     - 0
     - +0.279 / +0.100
     - --
     - --
     - die 9.655 mm2
     - trial_placement
   * - first route (bd54743 RTL)
     - tdc_part
     - route
     - +0.120
     - 0
     - -- / +0.089
     - 0
     - 0
     - 72%
     - tdc_part_route
   * - sign-off 2 (e658f19)
     - tdc_part
     - sign-off
     - +0.355
     - 0
     - -- / +0.079
     - 0
     - 0 / 0
     - cells 514,177 um2
     - tdc_part_route
   * - sign-off 3 (9faad52)
     - tdc_part
     - sign-off
     - +0.305
     - 0
     - +0.280 / +0.072
     - 0
     - 0 / 0
     - cells 514,901 um2, 72.9%
     - tdc_part_route
   * - route (bf2ba97)
     - ixora_tdc
     - final
     - +0.764
     - 0
     - +0.209 / +0.087
     - 0
     - 0
     - 4,366,936 um2, 79%
     - ixora_tdc_route
   * - release, clean checkout (5d2deb8)
     - tdc_part
     - sign-off
     - +0.305
     - 0
     - +0.280 / +0.072
     - 0
     - 0 / 0
     - cells 514,901 um2, 72.9%
     - this table; the figures are in signoff.csv
   * - release, clean checkout (6766b2d)
     - tdc_part
     - sign-off
     - +0.305
     - 0
     - +0.280 / +0.072
     - 0
     - 0 / 0
     - cells 514,901 um2, 72.9%
     - signoff_tdc_part
   * - release, clean checkout (6766b2d)
     - ixora_tdc
     - sign-off
     - +0.797
     - 0
     - +0.276 / +0.078
     - 0
     - 0 / 73 (density)
     - die 9.624 mm2, 78.7%
     - signoff_ixora_tdc
