Timing models against flat timing
=================================

The timing models of the hand-off views are compared with flat timing of the routed netlist. At each
corner, OpenSTA times every port of ``hohoe_ptw`` twice under the same constraints, once through the
model (``hohoe_ptw_ss.lib``, ``_tt.lib`` or ``_ff.lib``) as the one cell of a wrapper with the block's
ports, and once flat through ``hohoe_ptw.v`` annotated with ``hohoe_ptw.spef``. Each session reads one
corner's cell libraries. The constraints are the hand-off constraints ``hohoe_ptw.sdc`` with every port
budget counted from the clock arrival at the register that the budgets name, midway between early and
late, so that the wrapper needs no pin inside the block. Clocks are propagated, and the clock edge and
the inputs have no slew.

For every port the worst setup and hold slack are compared, and for every output the latest and earliest
clock-to-output. The clock ports and ``scan_en`` (set by case analysis) are left out. Inputs that drive
nothing and outputs driven by constants have no path in either view, 234 ports at each corner, and are
listed in ``untimed_model_CORNER.txt``.

Bound
-----

A difference may be at most 5 ps or 2% of the quantity, whichever is larger. The quantity is the
clock-to-output for an output, and the setup or hold time at the pin for an input (the value of the
model's arc). The bound follows from what the model carries and what it cannot carry.

- Clock tree. The model carries the tree inside every arc. A clock-to-output arc starts at the block's
  clock pin, and a setup or hold arc is taken against the clock at the registers. With the clock
  propagated to the pin and a sharp edge there, the latency is the same as in flat timing. The model's
  clock-to-output arcs carry no derate, and the 5% cell derate on the instance scales the whole arc as
  flat timing scales each cell and net, so the derate adds no difference.
- Table interpolation. At a sharp clock edge and sharp inputs every table is read at its first index
  point, so only the output load is interpolated. Between two load points (for example 2.88 and
  11.52 fF around the 10 fF of the L1 outputs) a driver's delay bends by well under 2% of the arc.
- Parasitics. The model's output arcs contain the block's own wire from the driver to the pin, taken
  from the same SPEF. The flat timing computes that wire with the outside load in place, and the
  difference in resistive shielding over the short pin wires is within the 5 ps floor. The floor also
  covers rounding between two delay calculations of the same network.

What the model cannot carry is a bound that ignores the clock latency, as the reset ports have. A setup
arc against the block's clock pin already contains the latency to the register, so the reset arcs are
written with ideal clocks and taken into the model (``scripts/views_reset_arcs.py``). The ideal clocks
keep the tree's slew at the reset registers, because the recovery time depends on it.

Result
------

On the release 1.0 layout (closure build 7, the layout of the release run of f1917fb) ``make
views-timing`` misses the bound at 82 comparisons, 34 at SS, 26 at TT and 22 at FF, all at L1, register
port and AXI inputs. Every miss is on the safe side, with the model's slack smaller than the flat slack.
The through-bus, the scan ports, the resets and every clock-to-output stay within 0.8 ps. Differences
are model less flat, in ps, out of 17,262 comparisons.

.. list-table::
   :header-rows: 1

   * - Interface
     - SS
     - TT
     - FF
     - Over the bound (SS, TT, FF)
   * - L1 ports
     - -18.39 (``l1_0_req_vpn[17]`` hold)
     - -13.16 (``l1_0_req_vpn[27]`` hold)
     - -9.87 (``l1_0_req_vpn[17]`` hold)
     - 26, 18, 15
   * - register port
     - -18.47 (``reg_wdata[5]`` hold)
     - -13.16 (``reg_wdata[5]`` hold)
     - -9.68 (``reg_wdata[5]`` hold)
     - 6, 6, 5
   * - AXI
     - -9.80 (``axi_rid[2]`` setup)
     - -7.03 (``axi_rid[4]`` setup)
     - -5.32 (``axi_rid[4]`` setup)
     - 2, 2, 2
   * - through-bus in
     - -0.21 (``bus_in[308]`` setup)
     - -0.15 (``bus_in[325]`` hold)
     - +0.10 (``bus_in[391]`` setup)
     - 0, 0, 0
   * - through-bus out
     - -0.63 (``bus_out[172]`` setup)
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

An earlier layout (finish stage of 20 December, die 198.504 x 133.920 um) gave 113 misses and the same
pattern, up to -17.92 ps at ``l1_1_req_vpn[12]``.

The misses at the L1, register and AXI inputs come from the two timers, not from the model's
construction. The models are written by the layout tool's timer, and in a trial at SS that timer's own
flat timing of the same netlist, SPEF and budgets agreed with the model within 0.53 ps at every port.
OpenSTA gives other delays on some cells with state-dependent arcs. On the hold path of
``l1_1_req_vpn[12]`` the AO32x1_ASAP7_75t_R from A1 to Y takes 33.1 ps in the layout tool and 49.0 ps
in OpenSTA, 15.9 ps of the 17.9 ps in the table. The layout tool appears to take the worst of the
state-dependent arcs and OpenSTA the cell's default arc.

Changes on the way
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Worst difference
     - Cause and change
   * - flat netlist under the wrapper, ``read_spef -path u_block``
     - core_clk clock-to-output +10.3 to +17.0 ps at SS, cfg_clk +2.4 to +3.1 ps
     - OpenSTA left the nets of the block's ports without parasitics (11.31 fF on the core_clk root
       net read as 2.25 fF). The flat side is now read as its own top.
   * - reset arcs from the model with propagated clocks
     - +178.2 ps (``core_rst_n``) and +47.0 ps (``cfg_rst_n``) at SS, model optimistic
     - The arcs hold the clock insertion, which the reset bound ignores. They are now written with ideal
       clocks.
   * - reset arcs with ideal clocks at a sharp edge
     - -8.1 ps (``core_rst_n``) and -5.8 ps (``cfg_rst_n``) at SS, model pessimistic
     - The synchronizers' recovery time is 17.27 ps at a sharp clock edge and 25.35 ps at the tree's
       43.9 ps slew. The ideal clocks now take the largest slew at the reset registers, and the resets
       are within 1.2 ps.
   * - models written by OpenSTA in place of the layout tool
     - earliest clock-to-output +7.6 to +27.6 ps over the three corners (model optimistic), setup slack up
       to +30.5 ps at SS
     - OpenSTA writes one clock-to-output arc an output, from the latest path, so the earliest one is
       lost. In a session that had timed a path before writing, its clock-to-output also grew by 46 ps.
       Not taken.
   * - models from the hand-off constraints
     - as in the result above
     - The models are written from the self-contained hand-off constraints rather than from a copy that
       reads the sign-off command's helper. A trial at SS wrote the same model byte for byte.

Checks and commands
-------------------

The figures of the result come from the release 1.0 layout in the main build (closure build 7), whose
final.def is byte for byte the release run's. The changes on the way were found on the earlier layout.

.. code-block:: text

   make views THREADS=4
   make views-check views-check-bad THREADS=4
   make views-timing THREADS=4        # fails, 82 differences over the bound
   make views-timing-bad THREADS=4

``make views-timing-bad`` shifts the clock-to-output of ``bus_out[0]`` in the SS model by 20 ps
(``tests/cases/liberty_shifted_arc.py``) and passes only when the comparison fails on that port and adds
no other failure. On the release 1.0 layout it added four failures, all at ``bus_out[0]``: setup
-21.2 ps, hold +18.9 ps, latest clock-to-output +21.2 ps and earliest +18.9 ps.

Not checked
-----------

The shift-mode constraints have no model, so only functional mode is compared. The clock
edge at the pin is sharp in both views, so the clock-slew axis of the tables is read only at its first
point. Inputs are sharp, so the data-slew axis is not exercised either.
