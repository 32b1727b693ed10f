Hohoe-PTW integration
=====================

Hohoe-PTW is hardened as one level, ``hohoe_ptw``, and the chip places eight copies. Each copy serves four L1 TLBs and one AXI4 read port, and carries the neighbouring L2 slice's 576-bit read-return bus from its west edge to its east edge. The function of every port is given in the interface specification, and the floorplan, budgets and margins are derived in the specification.

Outline and edges
-----------------

The outline is fixed at RTL freeze. The die is 198.396 x 133.920 um, with the core 1.08 um inside it on every side (the specification, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Edge
     - Ports, in order
     - Layers
     - Pins
   * - north
     - L1 ports 0 and 1, then clocks, resets, register port and scan, then L1 ports 2 and 3
     - M5, M7
     - 509
   * - south
     - AXI read port
     - M5, M7
     - 589
   * - west
     - bus_in, bit 0 lowest
     - M4, M6
     - 576
   * - east
     - bus_out, bit k level with bus_in bit k
     - M4, M6
     - 576

Signals are routed on M2 to M7 inside the block. M8 and M9 carry its power grid, and the M9 straps (1.6 um wide, a VDD and VSS pair every 21.6 um) are its supply pins.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers. Every minimum delay is 0 ps. Inputs are driven through BUFx4_ASAP7_75t_R, and the two clocks through BUFx8_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20 16

   * - Ports
     - Clock
     - Outside delay, func
     - Outside delay, shift
     - Output load
   * - L1 ports
     - core_clk
     - 640 ps
     - 640 ps
     - 10 fF
   * - AXI read port
     - core_clk
     - 470 ps
     - 470 ps
     - 20 fF
   * - bus_in, bus_out
     - core_clk
     - 410 ps
     - 410 ps
     - 5 fF
   * - register port
     - cfg_clk
     - 4.0 ns
     - 4.0 ns
     - 10 fF
   * - scan_in and scan_out 0 to 14
     - core_clk
     - 640 ps
     - 4.0 ns
     - 10 fF
   * - scan_in[15], scan_out[15]
     - cfg_clk
     - 4.0 ns
     - 4.0 ns
     - 10 fF

In shift mode both clocks run at 10 ns and the functional ports keep their functional outside delays. The neighbour fixes the two through-bus stages, so each of the three hops must close as it is, and the chip's wiring to and from the bus pins must fit in the 410 ps outside delay.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - core_clk
     - 1176 ps in functional mode, 10 ns in shift mode.
   * - cfg_clk
     - 10 ns in both modes, asynchronous to core_clk.
   * - core_rst_n
     - Active low, may be asserted asynchronously, released through a synchronizer inside the block. The L1 requesters and the AXI subordinate must be reset with it.
   * - cfg_rst_n
     - Active low, as core_rst_n, and must stay low for at least two cfg_clk cycles. It resets the cfg_clk side of the register port only.
   * - scan_en
     - 0 in functional mode and 1 in shift mode. It opens every clock gate.

At power-on both resets must be asserted, and core_rst_n must not be released before cfg_rst_n has been low for three cfg_clk edges with the clock running. The core side samples the register port's request level through a synchronizer, and until the cfg side has been reset that level is undefined. A core released first can therefore start a register access or an invalidation with an undefined address. The four-state simulation of the routed netlist applies the resets in this order, and shows unknown ready outputs when the order is reversed. Later resets of either domain alone have no order requirement.

The two clocks stay asynchronous in shift mode, and chain 15 holds the cfg_clk registers alone, so the chip's scan control needs no lockup latch between them. In both modes the reset inputs are timed with a maximum delay of 1176 ps and no hold check, and so are the paths between the two clock domains inside the block. The chip's constraints must keep these exceptions rather than declare the two clocks as asynchronous groups, which would drop the bound.

Views for chip integration
--------------------------

Chip integration receives the following views of the block, all from ``make views``. That target is not built yet, so none of these views exists so far.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - LEF abstract
     - Outline, pins on their layers and the routing obstructions.
   * - Liberty
     - One timing model for each corner at which the block is timed (SS for setup, SS and FF for hold), written from constraints without the driving cells, so that these are not counted twice at the top.
   * - netlist
     - The routed gate-level netlist, with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed block for each extraction corner.
   * - SDC
     - The block's functional and shift constraints, with the exceptions above.
   * - GDS
     - The merged layout.

The SRAM macros have a typical view only, so every timing view that includes their arcs rests on that view with a 10% derate and stays an estimate.

IR drop
-------

The specification's limit of 3% of the 0.7 V supply, 21 mV on each rail, covers the whole path from the chip's supply to the cells, and is shared between the block and the chip. The block's drop counts from its own M9 pins. The estimate in the specification (Sizes and margins, Power and IR drop) gives about 12 mV on the M5 straps at the worst spot, a TLB macro, and under 1 mV each in the M8 and M9 mesh and in the rails, about 13 mV in all. That would leave about 8 mV (1.1%) for the chip's grid down to the block's M9 pins. These figures are estimates until the workload run's activity gives the power and the sign-off IR check has run on the routed block, and no split between the two levels is fixed before then.
