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

On the release 1.0 layout (closure build 7, byte for byte the layout of the release runs of f1917fb and
d4e07cc) the models of release 1.0 missed the bound at 82 comparisons, 34 at SS, 26 at TT and 22 at FF,
all at L1, register port and AXI inputs and all on the safe side. The models of release 1.1 miss it
nowhere. Differences are model less flat, in ps, out of 17,262 comparisons.

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.0, worst over SS, TT, FF
     - Over the bound
     - Release 1.1, worst over SS, TT, FF
     - Over the bound
   * - L1 ports
     - -18.39 (``l1_0_req_vpn[17]`` hold, SS)
     - 59
     - -0.65 (``l1_0_rsp_tag[0]`` setup, SS)
     - 0
   * - register port
     - -18.47 (``reg_wdata[5]`` hold, SS)
     - 17
     - -0.35 (``reg_rdata[3]`` setup, TT)
     - 0
   * - AXI
     - -9.80 (``axi_rid[2]`` setup, SS)
     - 6
     - -0.43 (``axi_araddr[10]`` hold, SS)
     - 0
   * - through-bus in
     - -0.21 (``bus_in[308]`` setup, SS)
     - 0
     - -0.21 (``bus_in[308]`` setup, SS)
     - 0
   * - through-bus out
     - +0.63 (``bus_out[172]`` late clock-to-output, SS)
     - 0
     - +0.63 (``bus_out[172]`` late clock-to-output, SS)
     - 0
   * - scan
     - -0.72 (``scan_out[0]`` setup, SS)
     - 0
     - -0.72 (``scan_out[0]`` setup, SS)
     - 0
   * - resets
     - +0.72 (``core_rst_n`` setup, TT)
     - 0
     - +0.72 (``core_rst_n`` setup, TT)
     - 0

The misses came from the two timers. The models are written by the layout tool's timer, which by default
times two inputs of a gate that carry one net as switching together, where OpenSTA takes each input on
its own arc. About 10,800 cells of the routed netlist have one net on two inputs. On the hold path of
``reg_wdata[5]`` the AO32x1_ASAP7_75t_R from A2 to Y, with A2 and A3 joined, took 34.4 ps in the layout
tool and 52.3 ps in OpenSTA, 17.9 ps of the 18.5 ps in the table, and the layout tool's own flat timing
agreed with the model within 0.53 ps at every port. The model sessions now set the layout tool's timer to
take each input alone (tools/views_hook.tcl). A trial at all three corners with that setting gave the
figures of release 1.1 above, and ``make views`` then wrote the same models byte for byte::

    worst: model ss L1 ports: -0.65 ps at l1_0_rsp_tag[0] setup (flat 199.02, model 198.38, bound 5.00), 0 over the bound
    worst: model ss AXI: -0.43 ps at axi_araddr[10] hold (flat 180.23, model 179.80, bound 5.00), 0 over the bound
    worst: model ff L1 ports: +0.52 ps at l1_0_rsp_ppn[6] clock-to-output late (flat 278.91, model 279.43, bound 5.58), 0 over the bound
    views_timing: 0 failures, table in build/views/timing/differences_model.csv

The setting changed no clock-to-output of the comparison and no clock-tree figure of ``make views-check``.
It moved the model's setup slack at 454 comparisons (up to 12.4 ps) and its hold slack at 649 (up to
18.5 ps), and the setup and hold of ``l1_0_req_valid`` and ``reg_req`` among the figures of ``make
views-check`` by 0.1 to 1.1 ps.
The router's layout stages keep their default, so their own timing of such gates differs from the
sign-off command's; the sign-off figures are the command's.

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
   * - models timed with inputs one by one
     - every comparison within 0.8 ps
     - The layout tool's timer took inputs that carry one net as switching together. The model sessions
       now time each input alone, as OpenSTA does (release 1.1).
   * - models from the hand-off constraints
     - as in the result above
     - The models are written from the self-contained hand-off constraints rather than from a copy that
       reads the sign-off command's helper. A trial at SS wrote the same model byte for byte.

Checks and commands
-------------------

The figures of the result come from the release 1.0 layout in the main build (closure build 7), whose
final.def is byte for byte that of both release runs. The changes on the way were found on the earlier
layout.

.. code-block:: text

   make views THREADS=4
   make views-check views-check-bad THREADS=4
   make views-timing THREADS=8        # release 1.0 models: 82 differences over the bound; release 1.1: none
   make views-timing-bad THREADS=8

``make views-timing-bad`` shifts the clock-to-output of ``bus_out[0]`` in the SS model by 20 ps
(``tests/cases/liberty_shifted_arc.py``) and passes only when the comparison fails on that port and adds
no other failure. With the models of release 1.1 it added four failures, all at ``bus_out[0]``: setup
-21.2 ps, hold +18.9 ps, latest clock-to-output +21.2 ps and earliest +18.9 ps.

Not checked
-----------

The shift-mode constraints have no model, so only functional mode is compared. The clock
edge at the pin is sharp in both views, so the clock-slew axis of the tables is read only at its first
point. Inputs are sharp, so the data-slew axis is not exercised either.
