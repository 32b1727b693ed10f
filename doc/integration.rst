Hohoe-PTW integration
=====================

Hohoe-PTW is hardened as one level, ``hohoe_ptw``, and the chip places eight copies. Each copy serves four L1 TLBs and one AXI4 read port, and carries the neighbouring L2 slice's 576-bit read-return bus from its west edge to its east edge. The function of every port is given in the interface specification, and the floorplan, budgets and margins are derived in the specification. Figures in this note come from the release run of commit d4e07cc, release 1.1, and from ``make views``, ``make views-check`` and ``make views-timing`` on its layout, unless another run is named. Its layout is byte for byte that of release 1.0 (commit f1917fb), and only the timing models differ. Release 1.2 (commit 9a51eab) keeps the floorplan, and the pins of its final.def are those of release 1.1 shape for shape, so the pin figures below hold for it. Its cells and wires are new. Its views were written and checked in its own release run, where ``make views-check`` passed and ``make views-timing`` found every comparison within 0.9 ps. Its sign-off figures are in the release 1.2 record, and the cell, net and timing-model figures of this note are those of release 1.1.

Release 1.3 adds one register field, frag_off in bit 1 of CTX_CONFIG, and is built as a functional ECO on the routed release 1.2 layout. It adds no port and moves no pin, so the ports and pins of this note are unchanged. Bit 1 of CTX_CONFIG was ignored on writes up to release 1.2 and is no longer. Software that writes ones to the register's unlisted bits must write 0 to bit 1 to keep fragments in use, since a 1 there makes the context's walks ignore the fragment fields of its page tables (interface specification, Register map). The abstract of release 1.3 is byte for byte that of release 1.2. Its timing models are written anew from the changed block, with the same pins, and agree with its flat timing within 0.9 ps at all 17,262 comparisons at SS, TT and FF (Release 1.3, Views).

Release 1.4 (commit df9b00b) takes the frag_off change into the RTL and lays the whole block out again, with spare cells placed for later metal-only changes (Spare cells) and the hold delay of each input port set for the port. Nothing changes at the ports. The pins and the outline of its final.def are those of release 1.2 shape for shape, and its abstract is byte for byte the abstract that the same script writes from the release 1.2 layout, so the abstract of the earlier releases still serves. The cells, wires and scan chains are new, so the netlist, the SPEF and the timing models are written anew. In its release run ``make views-check`` passed its 29 items, and ``make views-timing`` found all 17,262 comparisons within 1.1 ps, the largest on the setup of core_rst_n at SS. The figures of the timing-model tables below are those of release 1.1.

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

The outline is fixed at RTL freeze. The die is 198.396 x 133.920 um, with the core 1.08 um inside it on every side (the specification, Floorplan). Signals are routed on M2 to M7 inside the block. M8 and M9 carry its power grid, and the chip can route over the block on both layers between the grid's straps (see Abstract and GDS).

Pins lie on the die edge and alternate between the two layers of their edge. They keep 8 um from the corners and skip the tracks under the power straps. The groups stand in the order below, measured as pin centres in the release run's final.def.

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

Within each port the bits follow their index along the edge. A pin moved off a power strap can stand out of order with its neighbour, which happens at 18 places in the release run, 7 on the north edge and 11 on the south edge (10 of them in axi_rdata). The north edge holds 509 pins (257 on M5, 252 on M7), the south edge 589 (295 on M5, 294 on M7), and the west and east edges 576 each (288 on M4, 288 on M6). The signal pins of the release run's final.def are those that its floorplan stage placed, shape for shape.

Through-bus bit order
~~~~~~~~~~~~~~~~~~~~~

Bit k of ``bus_in`` and bit k of ``bus_out`` stand at the same height and on the same layer, for all 576 bits, so that copies placed side by side line up. Even bits are on M4 and odd bits on M6. Bit 0 is the lowest, at y = 9.180 um, and bit 575 the highest, at y = 124.752 um, with pins about 0.2 um apart. The M4 pins rise strictly with the bit number. Where an M6 pin was moved off a power strap, it can stand above the next bit or below the previous one. This happens at the same 27 odd bits on both edges: 17, 43, 45, 71, 97, 125, 151, 177, 179, 205, 231, 233, 259, 285, 313, 339, 365, 367, 393, 419, 421, 447, 473, 475, 501, 527 and 555. The largest inversion is 0.292 um (bit 17 at y = 13.072 um above bit 18 at 12.780 um), and no bit stands more than two places from its rank in height. The order was measured on the pin centres of the release run's final.def.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers. The hand-off constraints fix that point as the clock pin of one register whose arrival is the mean (see Hand-off constraints). Every minimum input delay and every minimum output delay is 0 ps. Inputs are driven through BUFx4_ASAP7_75t_R, and the two clocks through BUFx8_ASAP7_75t_R.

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
     - Active low, may be asserted asynchronously, released through a synchronizer inside the block. The L1 requesters and the AXI subordinate must be reset with it. Its fall clears l1_N_req_ready, l1_N_rsp_valid, axi_arvalid and axi_rready asynchronously.
   * - cfg_rst_n
     - Active low, as core_rst_n, and must stay low for at least two cfg_clk cycles. It resets the cfg_clk side of the register port only.
   * - scan_en
     - 0 in functional mode and 1 in shift mode. It opens every clock gate.

At power-on both resets must be asserted, and core_rst_n must not be released before cfg_rst_n has been low for three cfg_clk edges with the clock running. The core side samples the register port's request level through a synchronizer, and until the cfg side has been reset that level is undefined. A core released first can therefore start a register access or an invalidation with an undefined address. The four-state simulation of the routed netlist applies the resets in this order, and shows unknown ready outputs when the order is reversed. Later resets of either domain alone have no order requirement.

In both modes the reset inputs are timed with a maximum delay of 1176 ps and no hold check, and so are the paths between the two clock domains inside the block. The chip's constraints must keep these exceptions rather than declare the two clocks as asynchronous groups, which would drop the bound.

The fall of core_rst_n reaches the four handshake outputs through the clear pin of the synchronizer's second flop. The same bound, less each port's output delay, applies to these paths, but a timer follows a clear pin only when told to (in OpenSTA, ``sta_preset_clear_arcs_enabled``). ``make reset-ports`` times them so on the extracted layout, and the timing models carry no arc for them.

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
     - 741
     - scan_in[0]
     - scan_out[0]
   * - 1 to 7
     - core_clk
     - 742 each
     - scan_in[1] to [7]
     - scan_out[1] to [7]
   * - 8 to 14
     - core_clk
     - 740 each
     - scan_in[8] to [14]
     - scan_out[8] to [14]
   * - 15
     - cfg_clk
     - 84
     - scan_in[15]
     - scan_out[15]

The lengths are those of release 1.3 (11,115 core_clk and 84 cfg_clk flops): placement stitched 739 or 740 flops into each core chain, and the ECO put the 16 new frag_off flops into chains 0 to 7, two at most a chain. ASAP7's scan flop drives only an inverted output, so each chain inverts once for each flop it holds. A pattern therefore comes out of chain 0, with its odd length, inverted, and out of the other chains as it went in. A core chain load takes 742 cycles, 7.42 us at 100 MHz. The scan shift simulation of release 1.3's routed netlist shifted all sixteen chains at 100 MHz and passed. The chains are stitched by location after placement and change with every layout, so the test program must be generated from the hand-off netlist. From release 1.4 the chains also hold the 82 spare flops (Spare cells).

Spare cells
-----------

The block carries 59 groups of spare cells for changes of function made in metal and vias alone. 36
groups stand on a 28 um grid over the standard-cell area and 23 more over the register core, walk step,
miss queue, walkers and lookup units. Every standard cell lies within 32 um of a group centre, measured
along x and y. All spares are RVT.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Cell
     - Each group
     - Block
     - Pins
   * - TIELOx1_ASAP7_75t_R
     - 1
     - 59
     - drives the group's tie net ``spare_NN_low``
   * - TIEHIx1_ASAP7_75t_R
     - 1
     - 59
     - output open
   * - INVx1_ASAP7_75t_R
     - 2
     - 118
     - inputs on ``spare_NN_low``, output open
   * - BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, OA332x1, XOR2x2 (each _ASAP7_75t_R)
     - 1 of each
     - 59 of each
     - inputs on ``spare_NN_low``, outputs open
   * - AO21x1_ASAP7_75t_R, AO32x1_ASAP7_75t_R
     - 1, or 2 in a dense group
     - 82 of each
     - inputs on ``spare_NN_low``, outputs open
   * - SDFHx1_ASAP7_75t_R
     - 1, or 2 in a dense group
     - 82
     - D on ``spare_NN_low``, CLK on a core_clk leaf, SE on the scan_en tree, SI and QN in a scan chain

The spares are 895 cells, 1.9% of the 46,487 cells of the synthesized netlist and 1.5% of the final layout's. A cell is named
``spare_NN_TYPE_K``, with NN the group and K counting cells of one type from 0, so ``spare_*`` finds
them all and ``spare_*_SDFHx1_*`` the flops. The combinational cells, the tie cells and the tie nets are
dont-touch through every repair of the flow. The flops are not, because the clock tree and the scan
stitch connect their pins.

A change that uses a spare cell disconnects the inputs that it needs from ``spare_NN_low`` and connects
them to its own nets, ties an input high from the group's TIEHIx1 where the function needs a 1, and
connects the output to the loads. Unused inputs stay on the tie net. A spare flop stays in its scan chain.
Its D is moved from the tie net to the new logic and its QN, which already drives the next flop's scan
input, also drives the new loads. A change needs new wires and vias on the touched nets, and no base layer.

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
     - 1.45% (10.2 mV)
     - 1.20% (8.4 mV)
   * - left to the chip's grid down to the M9 pins
     - 1.55% (10.8 mV)
     - 1.80% (12.6 mV)

The sign-off command's static analysis took the workload's power (51.3 mW at TT) with the macros at their budgeted 2.5 and 1.5 mW. Both rails are worst at walk-cache macro 0.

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
     - The abstract, class BLOCK: outline, signal pins on their layers at the edges, supply pins on the M9 straps, obstructions over the whole outline on M1 to M7 and the implant layers, and the grid's M8 straps as obstructions.
     - After the technology LEF and the cell LEFs. The top can route over the block on M8 and M9 outside the grid's shapes.
   * - ``hohoe_ptw_ss.lib``, ``hohoe_ptw_tt.lib``, ``hohoe_ptw_ff.lib``
     - One timing model for each corner, cell ``hohoe_ptw`` in the libraries ``hohoe_ptw_ss``, ``hohoe_ptw_tt`` and ``hohoe_ptw_ff``.
     - One corner a session, with only that corner's cell libraries, and clocks propagated up to the block's pins.
   * - ``hohoe_ptw.v``
     - The routed gate-level netlist with the scan chains stitched, without tap and filler cells. In the release run it is the finish stage's netlist byte for byte, with 57,193 instances.
     - For flat timing, as the module of the block's instance, and for the test program.
   * - ``hohoe_ptw.spef``
     - Parasitics of the routed block, 59,026 nets and all 2,250 signal ports in the release run.
     - With ``read_spef -path`` and the instance's name, once for each corner. The block's port nets need parasitics from the top (see Timing model against flat timing).
   * - ``hohoe_ptw.sdc``, ``hohoe_ptw_shift.sdc``
     - The functional and shift constraints of the routed block, with every port budget counted from a named register. They need no other file.
     - In a session whose top is ``hohoe_ptw``, as the reference for budgets and exceptions (see Hand-off constraints).
   * - ``hohoe_ptw.gds``
     - The merged layout, a copy of the finish stage's GDS.
     - At the chip's GDS merge. Cells of the same name must be identical or renamed.

The views are read as follows in OpenSTA, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Use
     - Commands, in this order
   * - top timed with the model
     - ``read_liberty`` for the kit's libraries of the corner, ``read_liberty hohoe_ptw_ss.lib`` (or ``_tt``, ``_ff``), ``read_verilog`` and ``link_design`` for the top, the top's constraints with ``set_propagated_clock`` on both clocks.
   * - top timed flat
     - ``read_liberty`` for the kit's libraries of the corner, ``read_verilog hohoe_ptw.v`` with the top's netlist, ``link_design``, ``read_spef -path`` with the instance's name and ``hohoe_ptw.spef``, the top's own SPEF, the top's constraints.
   * - block alone against its budgets
     - ``read_liberty`` for the kit's libraries of the corner, ``read_verilog hohoe_ptw.v``, ``link_design hohoe_ptw``, ``read_spef hohoe_ptw.spef``, ``read_sdc hohoe_ptw.sdc`` (or ``hohoe_ptw_shift.sdc``).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The flow's constraints find the mean clock arrival at the registers with a procedure of the sign-off command, which is not part of the hand-off. ``make views`` therefore reads ``constraints/func.sdc`` and ``constraints/shift.sdc``, without their ``set_driving_cell`` lines, on the routed block with its SPEF, and writes them back as ``hohoe_ptw.sdc`` and ``hohoe_ptw_shift.sdc``. Each port delay then names its budget reference as ``-reference_pin``, the clock pin of a register whose arrival, midway between early and late, is the mean arrival of its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Clock
     - Budget reference
     - Arrival at SS, TT and FF (ps)
   * - core_clk
     - ``g_walker[5].u_walker.cache_way[2]$_DFFE_PP_/CLK``, 4,318 port delays
     - 195.2, 147.2, 121.7
   * - cfg_clk
     - ``u_reg_port.reg_rdata[13]$_DFFE_PP_/CLK``, 172 port delays
     - 49.6, 38.2, 32.0

Both files start with a generated-by line and contain no ``source`` or ``package`` command. They carry the two clocks, propagated and with their uncertainty, the port delays and loads, the output transition limit, the case on scan_en, the reset and crossing exceptions and the derates. The shift file differs from the functional one only in the period of core_clk (10 ns), the budgets of scan ports 0 to 14 (4.0 ns) and the case on scan_en. The reference register is part of the netlist and not of the timing models. A top timed with the models therefore counts the budgets from the block's clock pin plus the arrival in the table above, as ``make views-timing`` does.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's cell libraries loaded, from the routed database with the extracted parasitics of ``hohoe_ptw.spef``, the functional constraints of ``hohoe_ptw.sdc`` and propagated clocks. A model written with several corners loaded can carry the slow corner's clock-to-output into the fast view, which hides hold misses at the top. The extraction uses the kit's rules and the kit's via resistances, as the detailed route and ECO stages do.

The layout tool's timer writes the models. By default it times two inputs of a gate that carry one net as switching together, and OpenSTA times each input on its own arc. About 10,800 cells of the block have one net on two inputs (AO32x1 with A2 and A3 joined, for example), and on some of them the two timers differ by up to 18 ps. The models are therefore written with the layout tool's timer set to take each input alone, as OpenSTA does at the top.

The models contain the block's clock insertion delay. Every clock-to-output arc counts from the edge at the block's clock pin and includes the delay of the block's tree, and every setup and hold arc is taken against the clock at the block's registers. The tree itself appears as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk`` and ``cfg_clk``. The top must propagate its clocks up to the block's pins. With an ideal clock at the pin, OpenSTA takes the block's insertion out of every arc, and in the release run's FF model ``l1_0_rsp_valid`` then reads 89.3 ps instead of 227.2 ps. The top's clock tree must reach the block's clock pins earlier than its own registers by about the block's mean insertion (see the figures below), or the budgets do not hold.

The models carry no driving cell, and the top times its own drivers into the block's pins. The block's constraints drive the inputs through BUFx4_ASAP7_75t_R and the clocks through BUFx8_ASAP7_75t_R to stand for the top's cells. A model writer can count the clock port's driver into every arc, so the models are written from constraints without these lines. In a trial on the release run's layout, the SS model written from the hand-off constraints with the two driver lines added was identical byte for byte to the released one, although the drivers delayed the clock at the reference register by 16 to 18 ps in that session. The layout tool's writer therefore does not count them, but the rule stands for any other writer.

In a second trial on the same layout, without the ``set_timing_derate`` lines, the SS model's setup and hold arcs changed (``l1_0_req_valid`` setup from 69.8 to 49.8 ps and hold from 121.7 to 106.5 ps), and none of its clock-to-output or clock-tree arcs did. The setup and hold arcs therefore already carry the block's derates, 5% on cells and nets. The top applies its own cell-delay derate to the block's instance, which covers the clock-to-output arcs, and sets no check derate on it.

The reset inputs are bounded with the clock latency ignored, which a setup arc against the block's clock pin cannot express. Their arcs are therefore written a second time with ideal clocks and taken into the model in place of the first ones. The ideal clocks keep the tree's largest slew at the reset registers, because the recovery time depends on it (34.6 ps on core_clk and 19.4 ps on cfg_clk at SS). The reset inputs have setup arcs and no hold arcs in the models.

The exceptions between ``core_clk`` and ``cfg_clk`` name clocks on both sides and are left out of the models. They cover only paths inside the block, because no port of the models is timed against both clocks. The chip's constraints must keep the reset and crossing exceptions described under Clocks and resets. The models cover the functional mode only.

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

The block's sign-off times setup and hold at all three corners, and the top does the same with the view of each corner. A top path that meets its budget against the top's mean register arrival meets the models once the two trees are balanced. As an example at SS, an L1 input that arrives at the end of its budget, 640 ps after the reference arrival of 195.2 ps, comes 236.5 ps before the setup requirement of ``l1_0_req_valid`` in the model (1176 ps less 35 ps of uncertainty and 69.3 ps of setup, counted from the pin). Flat timing gives 236.7 ps of slack on the same input.

Figures
~~~~~~~

The reference arrival is that of the budget reference register, midway between early and late, as ``make views`` prints it for each corner. The other figures are read from the models in OpenSTA by ``make views-check``, with the clocks propagated to the block's pins, 10 fF on every output and no slew on the clock edge or the inputs. Setup and hold count from the clock edge at the pin, and a negative setup means that the data may arrive after that edge. No derate is set in that session. The ``area`` attribute of the models is not the footprint, which the abstract gives.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps), release 1.1 run
     - SS
     - TT
     - FF
   * - core_clk reference arrival
     - 195.2
     - 147.2
     - 121.7
   * - core_clk clock-tree path, earliest to latest
     - 169.5 to 219.8
     - 128.9 to 166.1
     - 105.6 to 137.8
   * - cfg_clk reference arrival
     - 49.6
     - 38.2
     - 32.0
   * - cfg_clk clock-tree path, earliest to latest
     - 47.1 to 52.0
     - 36.1 to 40.1
     - 30.1 to 33.5
   * - ``l1_0_rsp_valid`` clock-to-output, early to late
     - 373.7 to 414.0
     - 270.4 to 294.4
     - 210.8 to 227.2
   * - ``l1_0_req_valid`` setup, hold
     - 69.3, 121.1
     - 40.2, 93.5
     - 28.0, 82.2
   * - ``axi_arvalid`` clock-to-output, early to late
     - 389.4 to 429.0
     - 279.0 to 301.7
     - 215.7 to 230.7
   * - ``axi_rvalid`` setup, hold
     - -15.8, 124.9
     - -25.7, 96.6
     - -29.3, 84.7
   * - ``bus_out[0]`` clock-to-output, early to late
     - 330.1 to 362.2
     - 244.6 to 262.7
     - 194.9 to 206.0
   * - ``bus_in[0]`` setup, hold
     - -53.0, 123.9
     - -53.1, 101.5
     - -51.1, 92.8
   * - ``reg_ack`` clock-to-output, early to late
     - 248.0 to 269.8
     - 172.5 to 184.2
     - 129.4 to 136.4
   * - ``reg_req`` setup, hold
     - 354.4, -23.0
     - 236.5, -12.6
     - 170.6, -6.3
   * - Latest clock-to-output
     - 546.5 (``bus_out[172]``)
     - 385.6 (``bus_out[172]``)
     - 292.8 (``bus_out[172]``)
   * - Largest setup (``reg_req``, cfg_clk)
     - 354.4
     - 236.5
     - 170.6
   * - Largest hold
     - 155.3
     - 119.0
     - 100.8

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-timing`` times every port of the block in OpenSTA twice at each corner, under the same constraints. One session reads the model as the one cell of a wrapper with the block's ports, and the other reads ``hohoe_ptw.v`` with ``hohoe_ptw.spef`` as its own top. Each session reads one corner's cell libraries. The constraints are those of ``hohoe_ptw.sdc`` with every budget counted from the reference arrival of its clock, so that the wrapper needs no pin inside the block. Clocks are propagated, and the clock edge and the inputs have no slew.

For every port the worst setup and hold slack are compared, and for every output also the latest and earliest clock-to-output. The clock ports and ``scan_en``, which is set by case analysis, are left out. Inputs that drive nothing and outputs driven by constants have no path in either view, 234 ports at each corner. That leaves 5,754 comparisons at each corner.

A difference may be at most 5 ps or 2% of the arc, whichever is larger. The arc is the clock-to-output for an output, and the setup or hold time at the pin for an input. The bound follows from what the model carries.

- Clock tree. The model carries the tree inside every arc. A clock-to-output arc starts at the block's clock pin, and a setup or hold arc is taken against the clock at the registers. With the clock propagated to the pin and a sharp edge there, the latency is the same as in flat timing. The clock-to-output arcs carry no derate, and the 5% cell derate on the instance scales the whole arc as flat timing scales each cell and net, so the derate adds no difference.
- Table interpolation. At a sharp clock edge and sharp inputs every table is read at its first index point, so only the output load is interpolated. Between two load points (2.88 and 11.52 fF around the 10 fF of the L1 outputs) a driver's delay bends by well under 2% of the arc.
- Parasitics. The output arcs contain the block's own wire from the driver to the pin, taken from the same SPEF. Flat timing computes that wire with the outside load in place, and the change in resistive shielding over the short pin wires stays within the 5 ps floor. The floor also covers rounding between two delay calculations of the same network.

The reset ports have no arc against the clock pin that could meet the bound, since their bound ignores the clock latency. Their arcs written with ideal clocks, as described under Timing models, make the chip's maximum delay of 1176 ps on the resets hold on the model as it does flat.

With the models of release 1.1 every comparison is within 0.8 ps, against a bound of at least 5 ps. The largest differences are on setup at the scan and L1 outputs, where the model reads up to 0.72 ps less slack than flat timing. Differences below are model less flat, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 24 12

   * - Interface
     - SS
     - TT
     - FF
     - Over the bound (SS, TT, FF)
   * - L1 ports
     - -0.65 (``l1_0_rsp_tag[0]`` setup)
     - -0.63 (``l1_0_rsp_tag[2]`` setup)
     - +0.52 (``l1_0_rsp_ppn[6]`` late clock-to-output)
     - 0, 0, 0
   * - register port
     - -0.26 (``reg_rdata[5]`` setup)
     - -0.35 (``reg_rdata[3]`` setup)
     - -0.21 (``reg_rdata[27]`` setup)
     - 0, 0, 0
   * - AXI
     - -0.43 (``axi_araddr[10]`` hold)
     - -0.42 (``axi_rready`` setup)
     - +0.41 (``axi_rready`` late clock-to-output)
     - 0, 0, 0
   * - through-bus in
     - -0.21 (``bus_in[308]`` setup)
     - -0.15 (``bus_in[325]`` hold)
     - +0.10 (``bus_in[391]`` setup)
     - 0, 0, 0
   * - through-bus out
     - +0.63 (``bus_out[172]`` late clock-to-output)
     - -0.55 (``bus_out[172]`` setup)
     - -0.37 (``bus_out[334]`` setup)
     - 0, 0, 0
   * - scan
     - -0.72 (``scan_out[0]`` setup)
     - -0.52 (``scan_out[2]`` setup)
     - -0.50 (``scan_out[2]`` setup)
     - 0, 0, 0
   * - resets
     - +0.68 (``core_rst_n`` setup)
     - +0.72 (``core_rst_n`` setup)
     - +0.37 (``core_rst_n`` setup)
     - 0, 0, 0

The models of release 1.0 were written with the layout tool's default, and missed the bound at 82 input comparisons (34 at SS, 26 at TT and 22 at FF), all with the model's slack below the flat slack, by up to 18.5 ps on the hold of ``reg_wdata[5]`` at SS. On that path the AO32x1_ASAP7_75t_R from A2 to Y took 34.4 ps in the layout tool, with A2 and A3 switching together, and 52.3 ps in OpenSTA. Release 1.0's models remain safe to use but are pessimistic at those inputs.

OpenSTA's ``read_spef -path`` on the block's instance leaves the nets of the block's ports without parasitics. In a trial on the release run's layout at SS, the core_clk root net read with 2.3 fF of pin load and no wire, against 11.2 fF as the block's own top. The clock arrived 7.7 to 9.4 ps early at the reference register, and the clock-to-output of ``l1_0_rsp_valid``, ``reg_ack`` and ``bus_out[172]`` came out 11.4, 13.0 and 16.0 ps short. Flat timing of the top in OpenSTA must therefore take those nets from the top's own parasitics. ``make views-timing`` reads the block as its own top for this reason.

Abstract and GDS
~~~~~~~~~~~~~~~~

The abstract closes M1 to M7 over the whole outline and leaves M8 and M9 open to the top except for the block's grid. The grid's M8 straps and via pads stand in it as obstructions, and its M9 straps are the supply pins.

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
     - VDD and VSS, nine M9 straps each, as under Power
   * - Obstructions over the whole outline
     - M1 to M7, and the implant layers LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP
   * - M8 obstructions
     - 247 shapes: 13 horizontal grid straps 1.6 um wide (7 VSS from y = 2.28 um, 6 VDD from y = 13.08 um, each net at a pitch of 21.6 um) and 234 via pads that lie within them
   * - M9 obstructions
     - none
   * - Open to the top
     - M8 between the grid's straps (9.2 um gaps), and M9 between the supply straps

The GDS has one top cell, ``hohoe_ptw``, whose extent equals the abstract's outline. In the release run it holds 261 cells: the top cell, 238 standard cells from the kit's GDS, 20 via cells named by the router, and the two memory cells, which are empty because the kit has no layout for them. The memories stay black boxes at the chip's GDS merge as well.

Checks
~~~~~~

``make views-check`` reads the views as they stand and rebuilds nothing. It checks the abstract against the final DEF, reads each constraint file and each model in an OpenSTA session of its own, and fails on any of the conditions below. A view that is missing or cannot be read fails every item that needs it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Fails when
   * - all
     - One of the nine views is missing or empty.
   * - abstract
     - The class is not BLOCK, the signal pins differ from the netlist's ports in name or direction, a signal pin lies off M4 to M7 or off the edge, the supply pins are not a power and a ground pin on M9 alone, a layer from M1 to M7 is not obstructed over the whole outline, or M8 or M9 is obstructed over the whole outline or M9 carries any obstruction.
   * - abstract against the final DEF
     - The size differs from the die, a pin differs in layer, rectangle, direction or use, a signal pin stands off the edge and layers of its group, the supply pins lie on other M9 straps, or the M8 obstructions differ from the M8 shapes of the DEF's supply grid.
   * - GDS
     - The top cell is not ``hohoe_ptw`` alone, or its extent exceeds the abstract's outline.
   * - SPEF
     - It names another design or another number of ports than the netlist.
   * - SDC, each mode
     - The file lacks its generated-by line, reads another file, keeps a ``set_driving_cell`` or lacks one of the two clocks. It does not read alone with the netlist in a fresh OpenSTA session without an error or warning, or a budget reference is not a register's clock pin. Read back, it differs from the flow's constraints read on the routed block in any of eleven kinds of command, or counts other ports from a register. A port delay differs from the specification's budget, or the case on scan_en is not that of the mode.
   * - Liberty
     - OpenSTA does not load a model, or the model's library, cell or pin count is wrong.
   * - corners
     - The nominal voltage does not rise from SS to FF, an output's clock-to-output is not below the next slower corner's, or a clock's latest insertion is not below the next slower corner's.

``make views-timing`` fails when a difference exceeds its bound. It also fails when a view or the budget reference is missing, when a session exits with an error, times out, does not finish or prints an error or a warning other than about the cell libraries, when a line of its report cannot be read, or when a port is timed in one view and not in the other.

In the release 1.1 run ``make views-check`` passed its 29 items and ``make views-timing`` passed.

Each check is seen to fail on bad views. ``make views-check-bad`` writes three of them: an FF model whose outputs carry the SS model's clock-to-output (``tests/cases/liberty_slow_outputs.py``), an abstract with M8 and M9 closed over the outline and ``bus_in[7]`` moved by 0.096 um (``tests/cases/abstract_closed_top.py``), and functional constraints that read the sign-off command's procedures and give ``axi_rvalid`` a late input delay of 500 ps (``tests/cases/sdc_helper_kept.py``). It passes only when the check fails on exactly the seven items that these views break and on nothing else. In the release run it did: the corner order at 865 of 865 outputs, the open M8 and M9, the moved pin, one M8 obstruction not in the grid, the sourced file, the changed input delay against the flow's constraints, and one port off its budget. ``make views-timing-bad`` moves the clock-to-output of ``bus_out[0]`` in the SS model by 20 ps (``tests/cases/liberty_shifted_arc.py``), and passes only when the comparison adds a late clock-to-output failure at that port and none at any other. In the release run it added four failures, all at ``bus_out[0]``: setup -21.2 ps, hold +18.9 ps, latest clock-to-output +21.2 ps and earliest +18.9 ps.

Open points
-----------

- The models cover the functional mode only. The shift constraints are handed over, and no shift-mode model is written.
- Routing of the chip over the block on M8 and M9 has not been tried, and neither has the way the chip's grid joins the M9 straps. The block's SPEF holds no coupling to wires that the top routes over it on M8.
- The memories' cells in the GDS are empty, so the chip's GDS has no memory layout either.
