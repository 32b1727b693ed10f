Hohoe-PTW integration
=====================

Hohoe-PTW is hardened as one level, ``hohoe_ptw``, and the chip places eight copies. Each copy serves four L1 TLBs and one AXI4 read port, and carries the neighbouring L2 slice's 576-bit read-return bus from its west edge to its east edge. The function of every port is given in the interface specification, and the floorplan, budgets and margins are derived in the specification. Figures in this note come from the release run of commit a9541d3 (Whole sign-off from a clean checkout) and from ``make views`` on its layout, unless another run is named.

Ports
-----

The block has 2,250 signal ports and the two supply pins VDD and VSS. ``N`` is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 14 18

   * - Ports
     - Dir
     - Bits
     - Edge
     - Layers
     - Clock
   * - l1_N_req_valid, l1_N_req_vpn, l1_N_req_ctx, l1_N_req_tag
     - in
     - 49 a port
     - north
     - M5, M7
     - core_clk
   * - l1_N_req_ready, l1_N_rsp_valid, l1_N_rsp_tag, l1_N_rsp_ppn, l1_N_rsp_perm, l1_N_rsp_frag, l1_N_rsp_status
     - out
     - 48 a port
     - north
     - M5, M7
     - core_clk
   * - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     - in
     - 4
     - north
     - M5, M7
     -
   * - reg_req, reg_write, reg_addr, reg_wdata
     - in
     - 50
     - north
     - M5, M7
     - cfg_clk
   * - reg_ack, reg_rdata, reg_error
     - out
     - 34
     - north
     - M5, M7
     - cfg_clk
   * - scan_en, scan_in
     - in
     - 17
     - north
     - M5, M7
     - both
   * - scan_out
     - out
     - 16
     - north
     - M5, M7
     - both
   * - axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_rready
     - out
     - 67
     - south
     - M5, M7
     - core_clk
   * - axi_arready, axi_rvalid, axi_rid, axi_rdata, axi_rresp, axi_rlast
     - in
     - 522
     - south
     - M5, M7
     - core_clk
   * - bus_in
     - in
     - 576
     - west
     - M4, M6
     - core_clk
   * - bus_out
     - out
     - 576
     - east
     - M4, M6
     - core_clk
   * - VDD, VSS
     - supply
     - 2
     - over the block
     - M9
     -

Outline and edges
-----------------

The outline is fixed at RTL freeze. The die is 198.396 x 133.920 um, with the core 1.08 um inside it on every side (the specification, Floorplan). Signals are routed on M2 to M7 inside the block, and M8 and M9 carry its power grid.

Pins lie on the die edge and alternate between the two layers of their edge. They keep 8 um from the corners and skip the tracks under the power straps. The groups stand in the order below, measured as pin centres in the release layout's final.def.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Group, west to east or south to north
     - Place (um)
   * - north
     - L1 port 0
     - x 9.228 to 41.724
   * - north
     - L1 port 1
     - x 44.076 to 76.572
   * - north
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     - x 78.876 to 79.888
   * - north
     - register port (reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, reg_error)
     - x 80.268 to 108.304
   * - north
     - scan_en, then scan_in[0] to [15], then scan_out[0] to [15]
     - x 108.684 to 119.484
   * - north
     - L1 port 2
     - x 121.836 to 154.332
   * - north
     - L1 port 3
     - x 156.684 to 189.132
   * - south
     - the AR channel from axi_arvalid and axi_arready to axi_arprot, then axi_rvalid, axi_rready, axi_rid, axi_rdata (from x 31.884), axi_rresp and axi_rlast
     - x 9.228 to 189.180
   * - west
     - bus_in[0] to bus_in[575]
     - y 9.180 to 124.752
   * - east
     - bus_out[0] to bus_out[575]
     - y 9.180 to 124.752

Within each port the bits follow their index along the edge. A pin moved off a power strap can stand out of order with its neighbour, which happens at 18 places on the north and south edges of the release layout (10 of them in axi_rdata). The north edge holds 509 pins (257 on M5, 252 on M7) and the south edge 589 (295 on M5, 294 on M7). The pins of the release layout's final.def are those that its floorplan stage placed.

Through-bus bit order
~~~~~~~~~~~~~~~~~~~~~

Bit k of ``bus_in`` and bit k of ``bus_out`` stand at the same height and on the same layer, for all 576 bits, so that copies placed side by side line up. Even bits are on M4 and odd bits on M6. Bit 0 is the lowest, at y = 9.180 um, and bit 575 the highest, at y = 124.752 um, with pins about 0.2 um apart. The M4 pins rise strictly with the bit number. Where an M6 pin was moved off a power strap, it can stand out of order with its neighbour, at 27 places on each edge and by at most 0.292 um (bit 17 at y = 13.072 um above bit 18 at 12.780 um). No bit stands more than two places from its rank in height. The order was measured on the pin centres of the release layout's final.def.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers. Every minimum input delay and every minimum output delay is 0 ps. Inputs are driven through BUFx4_ASAP7_75t_R, and the two clocks through BUFx8_ASAP7_75t_R.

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

In both modes the reset inputs are timed with a maximum delay of 1176 ps and no hold check, and so are the paths between the two clock domains inside the block. The chip's constraints must keep these exceptions rather than declare the two clocks as asynchronous groups, which would drop the bound.

Scan
----

Every register of the block except the first two flops of each reset synchronizer is a scan flop on one of sixteen chains. Chains are shifted with scan_en at 1 and both clocks at 10 ns. The two clocks stay asynchronous in shift mode, and chain 15 holds the cfg_clk registers alone, so the chip's scan control needs no lockup latch between them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - core_clk
     - 739
     - scan_in[0]
     - scan_out[0]
   * - 1 to 14
     - core_clk
     - 740 each
     - scan_in[1] to [14]
     - scan_out[1] to [14]
   * - 15
     - cfg_clk
     - 84
     - scan_in[15]
     - scan_out[15]

The lengths are those that placement stitched in the release run (11,099 core_clk and 84 cfg_clk flops). ASAP7's scan flop drives only an inverted output, so each chain inverts once for each flop it holds. A pattern therefore comes out of chain 0, with its odd length, inverted, and out of the other chains as it went in. A core chain load takes 740 cycles, 7.4 us at 100 MHz. The scan shift simulation of the release run's routed netlist shifted all sixteen chains at 100 MHz and passed. The chains are stitched by location after placement and change with every layout, so the test program must be generated from the hand-off netlist.

Power
-----

The supply pins are the M9 straps of the block's grid, nine for VDD and nine for VSS, 1.6 um wide at a pitch of 21.6 um. VSS starts at x = 2.28 um and VDD at x = 13.08 um, and the straps run from 1.071 um above the south edge to 0.44 um (VSS) or 1.071 um (VDD) below the north edge. The chip's grid can drop onto them anywhere along the block.

The specification's limit of 3% of the 0.7 V supply, 21 mV on each rail, covers the whole path from the chip's supply to the cells and is shared between the block and the chip. The block's drop counts from its own M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - block's static drop, release run
     - 1.45% (10.1 mV)
     - 1.19% (8.3 mV)
   * - left to the chip's grid down to the M9 pins
     - 1.55% (10.9 mV)
     - 1.81% (12.7 mV)

The sign-off command's static analysis took the workload's power (51.5 mW at TT) with the macros at their budgeted 2.5 and 1.5 mW. Both rails are worst at walk-cache macro 0.

What rests on the memories' typical view
----------------------------------------

The kit gives the two SRAM macros, ``fakeram_256x64`` and ``fakeram7_128x64``, a typical Liberty view, a LEF and no layout. The figures below rest on that view and stay estimates at sign-off.

- Setup and hold at the macro pins, and the macro read paths, at every corner. The constraints derate the macros by 10% early and late for this reason.
- Power and static drop, since the macros' power is their budget (18 mW for the eight) rather than a model.
- DRC and LVS, which take the macros as their LEF pins. Their GDS cells are empty.

The port arcs of the timing models do not rest on the macros. In every model session of the release run no port's worst path, early or late, starts or ends at a memory (0 of 2,221 late and 0 of 2,217 early paths).

Views for chip integration
--------------------------

Chip integration receives the block as the views below. ``make views`` writes them into ``build/views/`` from the final layout (``final.odb`` and ``final.gds`` of the finish stage), and ``make views-check`` reads every view back. Each view is content-stamped like a layout stage, so a view is written again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Content
     - How the top reads it
   * - ``hohoe_ptw.lef``
     - The abstract, class BLOCK: outline, signal pins on their layers at the edges, supply pins on the M9 straps, and obstructions over the whole outline on M1 to M9 and the implant layers.
     - After the technology LEF and the cell LEFs. The top cannot route over the block.
   * - ``hohoe_ptw_ss.lib``, ``hohoe_ptw_tt.lib``, ``hohoe_ptw_ff.lib``
     - One timing model for each corner, cell ``hohoe_ptw`` in the libraries ``hohoe_ptw_ss``, ``hohoe_ptw_tt`` and ``hohoe_ptw_ff``.
     - One corner a session, with only that corner's cell libraries, and clocks propagated up to the block's pins.
   * - ``hohoe_ptw.v``
     - The routed gate-level netlist with the scan chains stitched, without tap and filler cells. In the release run it is the finish stage's netlist byte for byte.
     - For flat timing, as the module of the block's instance, and for the test program.
   * - ``hohoe_ptw.spef``
     - Parasitics of the routed block, 60,005 nets and all 2,250 signal ports in the release run.
     - With ``read_spef -path`` and the instance's name, once for each corner.
   * - ``hohoe_ptw.sdc``, ``hohoe_ptw_shift.sdc``
     - The functional and shift constraints, derived at build time from ``constraints/func.sdc`` and ``constraints/shift.sdc`` without their ``set_driving_cell`` lines.
     - As the reference for budgets and exceptions. They name the block's own ports and source the sign-off command's SDC procedures for the mean clock arrival, so they are not read at the top as they stand.
   * - ``hohoe_ptw.gds``
     - The merged layout, a copy of the finish stage's GDS.
     - At the chip's GDS merge. Cells of the same name must be identical or renamed.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's cell libraries loaded, from the routed database with the extracted parasitics of ``hohoe_ptw.spef``, the functional constraints of ``hohoe_ptw.sdc`` and propagated clocks. A model written with several corners loaded can carry the slow corner's clock-to-output into the fast view, which hides hold misses at the top. The extraction uses the kit's rules and the kit's via resistances, as the detailed route and ECO stages do.

The models contain the block's clock insertion delay. Every clock-to-output arc counts from the edge at the block's clock pin and includes the delay of the block's tree, and every setup and hold arc is taken against the clock at the block's registers. The tree itself appears as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk`` and ``cfg_clk``. The top must propagate its clocks up to the block's pins. With an ideal clock at the pin, OpenSTA takes the block's insertion out of every arc, and in the release run's FF model ``l1_0_rsp_valid`` then reads 95.0 ps instead of 224.1 ps. The top's clock tree must reach the block's clock pins earlier than its own registers by about the block's mean insertion (see the figures below), or the budgets do not hold.

The models carry no driving cell, and the top times its own drivers into the block's pins. The block's SDC drives the inputs through BUFx4_ASAP7_75t_R and the clocks through BUFx8_ASAP7_75t_R to stand for the top's cells. A model writer can count the clock port's driver into every arc, so the models are written from constraints without these lines. A trial build of the SS model at commit 86c445d from the constraints with the drivers gave the same model, so the router's writer does not count them, but the rule stands for any other writer.

In a trial build of the SS model at commit 86c445d without the ``set_timing_derate`` lines, the setup and hold arcs changed (``l1_0_req_valid`` setup from 112.6 to 90.6 ps) and the clock-to-output and clock-tree arcs did not. The setup and hold arcs therefore already carry the block's derates, 5% on cells and nets. The top applies its own cell-delay derate to the block's instance, which covers the clock-to-output arcs, and sets no check derate on it.

The exceptions between ``core_clk`` and ``cfg_clk`` name clocks on both sides and are left out of the models. They cover only paths inside the block, because no port of the models is timed against both clocks. The reset inputs have setup arcs and no hold arcs in the models, and the chip's constraints must keep the reset and crossing exceptions described under Clocks and resets. The models cover the functional mode only.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - Corner
     - View
     - Nominal
     - Cell libraries at the top
   * - SS
     - ``hohoe_ptw_ss.lib``
     - 0.63 V
     - the kit's SS libraries
   * - TT
     - ``hohoe_ptw_tt.lib``
     - 0.70 V
     - the kit's TT libraries
   * - FF
     - ``hohoe_ptw_ff.lib``
     - 0.77 V
     - the kit's FF libraries

The block's sign-off times setup and hold at all three corners, and the top does the same with the view of each corner. A top path that meets its budget against the top's mean register arrival meets the models once the two trees are balanced. As an example at SS, an L1 input that arrives at the end of its budget, 640 ps after the block's mean register arrival of 187.8 ps, comes 215.9 ps before the setup requirement of ``l1_0_req_valid`` in the model (1176 ps less 35 ps of uncertainty and 97.3 ps of setup, counted from the pin).

Figures
~~~~~~~

The mean register arrival is the block session's own, printed by ``make views``. The other figures are read from the models in OpenSTA by ``make views-check``, with the clocks propagated to the block's pins, 10 fF on every output and no slew on the clock edge or the inputs. Setup and hold count from the clock edge at the pin, and a negative setup means that the data may arrive after that edge. The ``area`` attribute of the models is not the footprint, which the abstract gives.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps), release run
     - SS
     - TT
     - FF
   * - core_clk mean register arrival
     - 187.8
     - 142.2
     - 116.7
   * - core_clk clock-tree path, earliest to latest
     - 164.1 to 206.9
     - 124.7 to 155.8
     - 102.8 to 129.0
   * - cfg_clk mean register arrival
     - 49.0
     - 37.6
     - 31.2
   * - cfg_clk clock-tree path, earliest to latest
     - 46.2 to 51.8
     - 34.9 to 39.6
     - 28.6 to 33.1
   * - ``l1_0_rsp_valid`` clock-to-output, early to late
     - 392.3 to 422.9
     - 277.8 to 295.0
     - 213.5 to 224.1
   * - ``l1_0_req_valid`` setup, hold
     - 97.3, 83.2
     - 44.2, 68.8
     - 20.4, 67.7
   * - ``axi_rvalid`` setup, hold
     - 59.5, 50.9
     - 19.8, 56.7
     - -0.2, 58.7
   * - ``bus_out[0]`` clock-to-output, early to late
     - 311.9 to 334.2
     - 227.6 to 240.8
     - 180.2 to 188.9
   * - ``bus_in[0]`` setup, hold
     - 26.6, 60.1
     - -4.4, 60.0
     - -18.4, 63.0
   * - Latest clock-to-output
     - 539.3 (``bus_out[294]``)
     - 373.6 (``bus_out[294]``)
     - 280.0 (``bus_out[294]``)
   * - Largest setup (``reg_req``, cfg_clk)
     - 482.2
     - 308.5
     - 216.8
   * - Largest hold
     - 114.4
     - 92.2
     - 82.7

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison of the timing models with flat timing of the routed netlist is recorded in runs/views_timing.rst.

Abstract and GDS
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 198.396 x 133.920 um, class BLOCK
   * - Signal pins
     - 2,250, on M5 and M7 at the north and south edges and on M4 and M6 at the west and east edges
   * - Supply pins
     - VDD and VSS on the M9 straps, as under Power
   * - Obstructions
     - The whole outline on M1 to M9 and on the implant layers

The GDS has one top cell, ``hohoe_ptw``, whose extent equals the abstract's outline. In the release run it holds 264 cells: the standard cells from the kit's GDS, the via cells named by the router, and the two memory cells, which are empty because the kit has no layout for them. The memories stay black boxes at the chip's GDS merge as well.

Checks
~~~~~~

``make views-check`` reads the views as they stand and rebuilds nothing. It fails on any of the conditions below, and a view that is missing or cannot be read fails every item that needs it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Fails when
   * - all
     - A view is missing or empty.
   * - abstract
     - The class is not BLOCK, the signal pins differ from the netlist's ports in name or direction, a signal pin lies off M4 to M7 or off the edge, a supply pin lies off M9, or a layer from M1 to M9 has no obstruction.
   * - GDS
     - The top cell is not ``hohoe_ptw`` alone, or its extent exceeds the abstract's outline.
   * - SPEF
     - It names another design or another number of ports than the netlist.
   * - SDC
     - A derived file keeps a ``set_driving_cell``, lacks one of the two clocks, or lacks its generated-by line.
   * - Liberty
     - OpenSTA does not load a model, or the model's library, cell or pin count is wrong.
   * - corners
     - The nominal voltage does not rise from SS to FF, an output's clock-to-output is not below the next slower corner's, or a clock's latest insertion is not below the next slower corner's.

``make views-check-bad`` builds an FF model whose outputs carry the SS model's clock-to-output (``tests/cases/liberty_slow_outputs.py``), and passes only when the check fails on the corner order and on nothing else. In the release run the check passed its 17 items, and on the bad model it failed at 865 of 865 outputs.

Open points
-----------

- The models cover the functional mode only. The shift constraints are handed over, and no shift-mode model is written.
- How the chip's grid joins the M9 straps has not been tried. The abstract obstructs all of M9 over the outline, the straps included.
- The memories' cells in the GDS are empty, so the chip's GDS has no memory layout either.
