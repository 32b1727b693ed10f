Band heights from the synthesized unit areas
============================================

Until RTL freeze the south band took 54/132 of the core height, as planned, and the macro band sat at
y 58.32. At freeze the height beside the macro band is shared between the south and north bands in the
ratio of their units' synthesized area (Floorplan, Bands in the specification). The areas come from a
synthesis of the frozen RTL that keeps the units apart after optimising across them (make unit-areas).
It gives the block's 46,274 cells and 11,811.3 um2 exactly, so the split is that of the block's own
netlist::

    band north,,north,1367.3,0.0,1367.3
    band channels,,channels,102.0,4127.8,4229.9
    band south,,south,5165.1,688.0,5853.0
    band fences,,fences,361.1,0.0,361.1

The south band therefore grew to 70.4 um and the north band shrank to 15.4 um, with the macro band at
y 73.44 to 115.44.

The first layout of the new floorplan (run B1) ended with three slew violations that the ECO stage could
not repair::

    scan_enable_buffer_1_15/A             320.00  329.41   -9.41 (VIOLATED)
    scan_enable_buffer_1_14/A             320.00  327.29   -7.29 (VIOLATED)
    scan_enable_buffer_1_11/A             320.00  320.50   -0.50 (VIOLATED)

The scan enable tree is built at placement and kept out of repair. Its top buffer drove 20 trunk
buffers spread over the whole die. Trunk levels now take eight loads each and the tree grows until the
port drives one buffer (512, 64, 8 and 1 buffers a level). The second run (B2) ended clean.

The placer spreads each band's logic over the rows beside it whatever the band heights, so the fill of
the two bands hardly moved. The floorplan check now reports it and holds the two within 10 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, south band 54/132
     - B1, bands from unit areas
     - B2, with the trunk fix
   * - placed setup slack at SS
     - +116.9 ps
     - +150.7 ps
     - +150.0 ps
   * - band fill at placement, south and north
     - 46.5% and 41.6%
     - 45.8% and 41.1%
     - 45.8% and 41.1%
   * - gcell edges over the adjusted capacity
     - 3
     - 0
     - 0
   * - global-route setup slack after repair
     - +25.2 ps
     - +28.8 ps
     - +47.0 ps
   * - detailed-route setup and hold slack
     - +68.4 and -0.4 ps
     - +54.2 and +8.0 ps
     - +72.3 and +7.3 ps
   * - delay cells added by the ECO stage
     - 280
     - 56
     - 112
   * - electrical violations after the ECO stage
     - 0
     - 3
     - 0
   * - design area after the ECO stage
     - 13,872 um2
     - 13,860 um2
     - 13,833 um2

Slack figures are the router's, before sign-off's extraction. Run 9 is the layout of the first whole
sign-off run's hold fix (First full pass and whole sign-off run). B1 and B2 were built in the main build
folder from commit 5acad6e, B2 with the scan enable change of the commit after it.
