Hohoe-PTW interface
===================

Hohoe-PTW presents four L1 translation ports and a register port on its north edge, an AXI4 read port on its south edge, and the neighbouring L2 slice's 576-bit read-return bus from its west edge to its east edge. The translation that a response carries is computed as the specification defines it (sections Formats, Page walks, and Fill and alignment), and the figures below use WALKERS = 24, so QUEUE_ENTRIES = 48 and PORT_SHARE = 12.

The register port is timed on cfg_clk, and the L1 ports, the AXI port and the through-bus on core_clk. Cycles are core_clk cycles unless cfg_clk is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - core_clk
     - in
     - 850 MHz (1176 ps) in functional mode, 100 MHz in shift mode. Clocks the L1 ports, the AXI port, the through-bus and all translation logic.
   * - cfg_clk
     - in
     - 100 MHz, asynchronous to core_clk. Clocks the register port.
   * - core_rst_n
     - in
     - Active low, may be asserted asynchronously. Resets the core_clk domain, context registers included.
   * - cfg_rst_n
     - in
     - Active low, may be asserted asynchronously. Resets the cfg_clk side of the register port only. It must stay low for at least two cfg_clk cycles.

Both resets pass a reset synchronizer in their own domain. The logic behind a port is reset at the third clock edge after the reset input falls, and sees the release at the fourth edge after the input rises. A reset pulse shorter than one cycle still gives at least two cycles of reset. The L1 and AXI ports stop at the fall of core_rst_n itself (Reset).

L1 translation ports
--------------------

The four ports are identical, and ``N`` is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - l1_N_req_valid
     - in
     - 1
     - Request valid.
   * - l1_N_req_ready
     - out
     - 1
     - Request ready, driven from a register and low from the fall of core_rst_n (Reset).
   * - l1_N_req_vpn
     - in
     - 36
     - Virtual page number (4 KB pages).
   * - l1_N_req_ctx
     - in
     - 4
     - Context ID.
   * - l1_N_req_tag
     - in
     - 8
     - Requester tag, returned unchanged.
   * - l1_N_rsp_valid
     - out
     - 1
     - Response valid for one cycle. There is no response ready.
   * - l1_N_rsp_tag
     - out
     - 8
     - Tag of the request answered.
   * - l1_N_rsp_ppn
     - out
     - 28
     - Physical page number of the requested page.
   * - l1_N_rsp_perm
     - out
     - 3
     - Permissions of the leaf (bit 0 read, bit 1 write, bit 2 execute).
   * - l1_N_rsp_frag
     - out
     - 5
     - Effective fragment, log2 of its size in 4 KB pages (0 to 27).
   * - l1_N_rsp_status
     - out
     - 2
     - Status code, below.

A request is transferred in the cycle in which l1_N_req_valid and l1_N_req_ready are both high. Once the requester raises valid, it must hold valid, vpn, ctx and tag stable until that cycle. Ready never depends on valid in the same cycle. A port can transfer one request in every cycle.

Every transferred request receives exactly one response on the same port. Responses on one port may return in any order relative to the requests, and the tag tells them apart. The block does not inspect the tag, so the requester must not reuse a tag until its response has arrived. The requester must accept a response whenever rsp_valid is high. The response fields are undefined while rsp_valid is low.

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Meaning
     - Cause
   * - 0
     - translation
     - ppn, perm and frag describe the page. perm may be 0, for a leaf that carries no permissions.
   * - 1
     - translation fault
     - The context is disabled when the request is looked up or while its walk runs, the VPN has a set bit above the root table's range, or a walk reads an entry whose valid bit is clear.
   * - 2
     - bus error
     - A line read for the request's walk returned SLVERR or DECERR.
   * - 3
     - never sent
     -

For status 1 and 2, ppn, perm and frag are 0. A translation fault for a disabled context is returned even where the TLB holds a translation for that page. A fault or a bus error is not cached, so a later request for the same page looks the page up and walks again.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the cycle of the request transfer to the cycle in which rsp_valid is high, as for the through-bus.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Figure
   * - Hit, without contention
     - 4 cycles (sign-off holds FIGURE hit_latency_cycles to at most 5)
   * - Fault found by the lookup (disabled context, VPN out of range)
     - 4 cycles, as a hit
   * - Lookups, all four ports saturated with hits
     - one a cycle, so at least 99 lookups in every 100 cycles (FIGURE lookup_rate_pct)
   * - Miss
     - Walk-dependent. Its response follows the rule below.
   * - Answered miss, after the R transfer of the line that answers it
     - rsp_valid at most 17 cycles later

Without contention a hit takes 4 cycles. It is delayed by lookups of other ports (granted in turn), by replays, by TLB fills and invalidation steps, which are granted ahead of lookups, and by answered misses of the same port, below. A port is not granted while it holds PORT_SHARE (12) requests that missed or are still in the lookup pipeline, and its ready falls once its two-entry ingress buffer is full. This keeps one port's misses from stopping the other ports' hits.

A miss is answered when a walk ends whose installed entry covers it (the request that started the walk, merged requests, and any other queued request of the same context in the entry's range), or with a fault or bus error when the walk that it started ends in one. An answered miss waits in the queue until its port's response register is free. While a port has such answers waiting, it is granted no lookup, and one answer is sent in each cycle in which no lookup of that port returns a response. An answer is therefore sent at most PORT_SHARE + 1 = 13 cycles after the edge at which its walk ends. That edge ends the fourth cycle after the R transfer of the line that ends the walk, which gives the 17 cycles of the table. These figures follow from the register stages of the RTL. The merge run checks that the answers of one walk reach their port one a cycle, and no run measures the whole bound from the R transfer.

AXI4 read port
--------------

The walkers read page-table lines through this port. The block does not write memory and has no write channels.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Value or function
   * - axi_arvalid
     - out
     - 1
     - Read address valid.
   * - axi_arready
     - in
     - 1
     - Read address ready.
   * - axi_arid
     - out
     - 5
     - Index of the walker that issues the read (0 to WALKERS - 1, so 0 to 23).
   * - axi_araddr
     - out
     - 40
     - Line address of the page-table entry, bits [5:0] always 0.
   * - axi_arlen
     - out
     - 8
     - 0 (one beat).
   * - axi_arsize
     - out
     - 3
     - 3'b110 (64 bytes).
   * - axi_arburst
     - out
     - 2
     - 2'b01 (INCR).
   * - axi_arcache
     - out
     - 4
     - 4'b0011 (normal, non-cacheable, bufferable).
   * - axi_arprot
     - out
     - 3
     - 3'b001 (privileged, secure, data).
   * - axi_rvalid
     - in
     - 1
     - Read data valid.
   * - axi_rready
     - out
     - 1
     - Read data ready.
   * - axi_rid
     - in
     - 5
     - ID of the read that the beat answers.
   * - axi_rdata
     - in
     - 512
     - The line. Entry k of the line is rdata[64k+63:64k].
   * - axi_rresp
     - in
     - 2
     - 2'b00 or 2'b01 is taken as data, 2'b10 (SLVERR) or 2'b11 (DECERR) as a bus error.
   * - axi_rlast
     - in
     - 1
     - Must be 1. It is not checked.

Each walker has at most one read outstanding, so at most WALKERS reads are outstanding and each carries a different ARID. axi_araddr is the entry's byte address with bits [5:0] cleared, and the entry is word address[5:3] of the returned line. The order in which walkers issue their reads is free. Once axi_arvalid is high, it stays high with the other AR signals stable until axi_arready is seen high or core_rst_n falls. The AR signals other than axi_arvalid are undefined while it is low.

axi_rready is high in every cycle outside reset and the clear that follows it, so the block accepts one beat a cycle. Beats of different IDs may return in any order and with any latency. A beat whose RID has no outstanding read must not be sent, and its effect is undefined.

Register port
-------------

The register port is timed on cfg_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Port
     - Dir
     - Width
     - Function
   * - reg_req
     - in
     - 1
     - Request, held high until reg_ack is seen.
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 16
     - Byte address.
   * - reg_wdata
     - in
     - 32
     - Write data.
   * - reg_ack
     - out
     - 1
     - Acknowledge.
   * - reg_rdata
     - out
     - 32
     - Read data, valid while reg_ack is high. It is 0 for writes and for errors.
   * - reg_error
     - out
     - 1
     - Error, valid while reg_ack is high.

Handshake
~~~~~~~~~

The port uses a four-phase handshake. The requester raises reg_req with reg_write, reg_addr and reg_wdata stable, and holds all four until it sees reg_ack high. The block raises reg_ack with reg_rdata and reg_error valid. The requester then drops reg_req, and the block drops reg_ack at the first cfg_clk edge at which reg_req is low. reg_req may rise again right after the cfg_clk edge at which the requester samples reg_ack low. A requester that drops reg_req before reg_ack rises is outside the protocol. The access then still completes, and reg_ack is high for one cycle.

Each access crosses into core_clk and back. reg_ack rises at the third cfg_clk edge after the edge that first samples reg_req high, for reads, writes and errors alike. A write to INVALIDATE is acknowledged once the invalidation is complete, as described below.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. An address with bits [1:0] not zero, an address not in the table, and a write to ID give reg_error = 1, reg_rdata = 0 and have no effect. Bits not listed read as 0 and are ignored on writes. All registers are reset to 0 by core_rst_n (every context disabled, with frag_off 0), except ID, and cfg_rst_n leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - [7:0] WALKERS, [15:8] QUEUE_ENTRIES, [31:16] 0x4850. Reads 0x48503018.
   * - 0x0004
     - INVALIDATE
     - WO
     - [3:0] context. A write invalidates that context. A read returns 0 without an error.
   * - 0x0100 + 16 C
     - CTX_BASE(C)
     - RW
     - [27:0] PPN of the context's root table.
   * - 0x0104 + 16 C
     - CTX_CONFIG(C)
     - RW
     - [0] enable, [1] frag_off, [5:4] depth minus one (depth 1 to 4), [9:8] last-level size S (0 to 3).

C is 0 to 15. The addresses 0x0108 + 16 C and 0x010C + 16 C are not mapped.

With frag_off at 1, the walks of the context take the fragment field of every leaf as 0, for page tables whose fragment fields software cannot trust. The installed entry then covers the leaf's own span, 4 KB for a last-level leaf and the directory level's span for a directory entry marked as leaf, and l1_N_rsp_frag carries that span, at most 27. Read-back of CTX_CONFIG returns frag_off in bit 1.

Bit 1 of CTX_CONFIG was not listed before revision 1.3 and was ignored on writes. It now sets frag_off, so software that writes ones to unlisted bits must write 0 to bit 1 to keep fragments in use.

Context registers in use
~~~~~~~~~~~~~~~~~~~~~~~~

Every lookup reads its context's registers in the cycle after it is granted. A lookup that sees the context disabled faults, and a walk started by a lookup keeps the base, depth and size that the lookup read until it ends. A write of CTX_BASE, or of the depth or size, therefore affects lookups granted after the write has reached the core side, and never changes a walk in flight. Lookups and walks that start while the write is crossing may see either value, and the order between them is free. All lookups whose request is transferred after reg_ack rises see the new value. Until the context is invalidated, such a request can still be answered from the TLB, from the walk cache, or by a walk that read the old value.

The enable is different, because walks follow it while they run. A walk whose context is disabled issues no further read or walk-cache probe and ends with a translation fault for the request that started it. This includes a read that has been granted to the walk but is not yet on the AXI port, and a probe that has been granted but not yet issued to the walk-cache macros, both of which are dropped. Requests merged into the walk are looked up again, and fault while the context stays disabled. A read already issued, whose AR is on the AXI port (axi_arvalid high) or has been transferred, is awaited, and its line is dropped if the context is still disabled when it arrives. No AR of the context is placed on the AXI port after reg_ack of the write that disables it. A line captured before the enable fell is still used, so such a walk may answer from the old tables and install its entry.

frag_off is read neither by the lookup nor at the start of the walk, but when the walk's leaf is selected. A walk whose leaf is selected while a write of frag_off is crossing may use either value, and every walk whose leaf is selected after reg_ack rises uses the new one. The write leaves the entries already in the TLB as they are, and hits keep returning the fragment with which they were installed until the context is invalidated.

Because base, depth and size take more than one write, software changes a context in this order:

#. Write CTX_CONFIG(C) with enable = 0 and wait for reg_ack. Requests of C transferred after this point get a translation fault. Walks of C in flight end with a translation fault, except a walk whose last line was captured before the enable fell, which answers from the old tables.
#. Write CTX_BASE(C) and CTX_CONFIG(C) with the new values and enable still 0.
#. Write INVALIDATE with C and wait for reg_ack.
#. Write CTX_CONFIG(C) with enable = 1.

Step 3 also serves alone, with the context enabled, after software has changed page tables in memory. The block does not watch memory, and a translation that it holds stays in use until the context is invalidated.

frag_off alone can be changed with the context enabled:

#. Write CTX_CONFIG(C) with the new frag_off and the other fields as they are, and wait for reg_ack.
#. Write INVALIDATE with C and wait for reg_ack.

Until the invalidation's reg_ack, requests of C may still be answered from entries installed with the old setting. Where that is not acceptable, the context is changed with the sequence above, and frag_off is written with the other fields while the context is disabled.

Invalidation
~~~~~~~~~~~~

A write to INVALIDATE with context C stops new lookups and replays on all four ports and waits for the lookup pipeline to empty. It then marks the walks of C in flight, clears the TLB and walk-cache entries of C, and lets lookups and replays resume. A marked walk merges no further requests and installs nothing. It still answers the requests that are attached to it (the request that started it and those merged into it before the mark) when its leaf covers them, and sends the first one's fault or bus error. Requests merged into a marked walk that its leaf does not cover walk again after the sweep.

reg_ack is returned once the sweep is done, no marked walk remains, and all answered requests of C have been sent on their ports. After reg_ack, no response of C carries a translation read from memory before the INVALIDATE write. If C stays enabled and its requests keep missing, answers made after the sweep hold reg_ack back as well, and the block does not bound that wait. With C disabled, as in the sequence above, reg_ack follows the end of the marked walks and the sending of their answers. Lookups on all four ports stop for the sweep, which takes two cycles for each of the 256 TLB sets and three for a set that holds an entry of C (512 to 768 cycles), plus at most one for each TLB fill written during it, and for at most 5 cycles more to empty the lookup pipeline, mark the walks and restart. A port's ready falls once its two-entry buffer is full. Walks of other contexts continue, and answers keep draining to the ports.

Through-bus
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - bus_in
     - in
     - 576
     - West edge, from the neighbouring L2 slice.
   * - bus_out
     - out
     - 576
     - East edge, bus_in two cycles later.

In functional mode, bus_out in cycle t + 2 equals bus_in in cycle t, bit for bit. The two stages have no reset and no enable, so the latency holds through a core reset and bus_out is undefined only in the first two cycles after power-up. The block does not interpret the bus.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - scan_en
     - in
     - 1
     - 0 in functional mode, 1 in shift mode. It also opens every clock gate.
   * - scan_in
     - in
     - 16
     - Chain k starts at scan_in[k].
   * - scan_out
     - out
     - 16
     - Chain k ends at scan_out[k]. Tied low in the RTL, connected when the chains are stitched.

In shift mode both clocks run at 100 MHz and scan_en is held at 1. Chains 0 to 14 hold the core_clk registers and chain 15 the cfg_clk registers. The scan flops drive only an inverted output, so each chain inverts the shifted data once for each register it holds.

Requests that meet
------------------

Where two requests can meet on one address or one resource, the outcome is given here. In all of them each transferred L1 request receives one response and no more.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports request the same page, or pages of one 64 KB block of one context
     - Both are looked up in turn. If the first misses, the second either hits the entry that the first one's walk installed or merges into that walk while it is open. A walk closes to merges when the entry that ends it is selected from its line, one edge after the line is captured. A miss that comes later starts a walk of its own or waits, and is answered by the first walk if that walk's entry covers it. Each port receives its response. The number of walks (one or two) is free.
   * - A miss against a fill of its set
     - The lookup and the fill use the set in different cycles, and their order is free. A lookup that reads the set after the fill hits. A lookup that reads it before the fill misses, and is answered by the range answer of the filling walk or by a walk of its own. A second walk of the same page may install a second copy of the entry, and where both ways of a class hit, way 0 is used.
   * - A replay against a covering walk end
     - If the walk ends before the replay's fourth edge, the request is answered by the walk and the replay is dropped. If both happen at the same edge, the replay keeps its own result. A hit then answers the request, and a miss walks again. The request is never answered twice.
   * - A walk whose own request was answered by another walk (ownerless)
     - It continues. If it ends in a leaf, it installs the leaf and answers the requests in range as usual. If it ends in a fault or a bus error, it sends nothing, and the requests merged into it walk again.
   * - Invalidation of C against walks of C
     - Walks of C in flight at the mark are marked, as described under Invalidation. Walks of other contexts are not affected.
   * - Invalidation of C against fills
     - A fill chosen before the walks were marked is written before the sweep passes its set, so the sweep clears it. A marked walk installs nothing. A fill of another context is installed, and if it lands between the sweep's read and write of its set in a way that held an entry of C, the sweep clears it too, which costs only a later walk.
   * - Invalidation of C against merges
     - A marked walk accepts no merges. Requests of C that are looked up after the sweep start new walks.
   * - A register write during walks
     - Walks in flight keep the base, depth and size that their lookups read. A walk whose context is disabled ends with a translation fault. A walk takes frag_off as it stands when its leaf is selected. See Context registers in use.
   * - A page table changed in memory while a walk reads it
     - The walk uses whatever the line read returns. Translations already held stay in use until the context is invalidated.
   * - A request of a port whose answered misses are waiting
     - The request stays in the port's ingress buffer until the answers have been sent.

Reset
-----

No port accepts a transfer while the logic behind it is in reset. The table gives each port's state.

At power-on both resets are asserted, and core_rst_n is released only after cfg_rst_n has been low for three cfg_clk edges. Until then the register port's request level, which the core side samples, is undefined.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - In and after reset
   * - l1_N_req_ready, axi_rready
     - Low from the fall of core_rst_n until the clear after the reset has ended, about 262 cycles after core_rst_n rises (4 for the reset synchronizer, 256 for the clear) and never more than 300.
   * - l1_N_rsp_valid, axi_arvalid
     - Low from the fall of core_rst_n, and after the reset until there is a response or a read to issue.
   * - reg_ack
     - Low from the first cfg_clk edge at which the cfg side is in reset. A request is not taken while the cfg side is in reset.
   * - bus_out
     - Not reset. It keeps carrying bus_in with a two-cycle latency.
   * - scan_out
     - Tied low in the RTL.

l1_N_req_ready, l1_N_rsp_valid, axi_arvalid and axi_rready fall asynchronously with core_rst_n, before the reset reaches the logic, so the L1 and AXI ports take no transfer from the fall of core_rst_n until the clear has ended, whatever the length of the pulse.

Core reset alone
~~~~~~~~~~~~~~~~

core_rst_n resets every core_clk register, the context registers included, so after a core reset all contexts are disabled and have frag_off at 0. The L1 requesters and the AXI subordinate must be reset with it. Requests outstanding on the L1 ports when core_rst_n falls receive no response, also in the cycles before the reset reaches the logic, and reads outstanding on the AXI port are abandoned. After the reset the block clears the TLB and the walk cache, and the L1 ports and axi_rready stay low until the clear ends. The through-bus keeps its traffic and its latency.

The cfg side of the register port is not reset, and a register access in flight at a core reset is acknowledged. An access whose completion the cfg side has already sampled when the core side is reset is acknowledged by the second cfg_clk edge after that, while the core side may still be in reset. Any other access is performed by the core side once it leaves reset, and acknowledged then. An access that the core side had performed before the reset runs again when the core side leaves reset if its reg_ack rises after the third core_clk edge after core_rst_n rises. If reg_ack rises before that edge, the access is not run again, and a write is lost in the reset. A write that runs again takes effect, and an INVALIDATE that runs again sweeps again after the clear, which holds the next register access and stops lookups for that sweep (Invalidation).

A CTX_CONFIG write performed after the reset, for the first time or again, can enable a context whose base the reset cleared. The walks of that context then read their tables from address 0 and can install the entries found there. After a core reset, software brings each context into use with the sequence under Context registers in use (enable 0, base and configuration, INVALIDATE, enable 1).

Registers can be written during the clear. A request transferred after the clear is looked up with the context registers as they are then, so software must enable a context before its requests are transferred, or they get a translation fault.

cfg reset alone
~~~~~~~~~~~~~~~

cfg_rst_n resets the cfg side of the register port only, and the L1 ports, the AXI port and the through-bus are not affected. The context registers, frag_off included, keep their values. The cfg side is reset at the third cfg_clk edge after cfg_rst_n falls (Clocks and resets), so an access whose reg_ack rises before that edge is acknowledged with the requester in reset, and any other access in flight is not acknowledged. An invalidation that the core side has already started runs to its end, without an acknowledge. A register write may or may not have taken effect, so software repeats it after the reset.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

An L1 request raised in the first cycle after core_rst_n rises sees ready low. The requester holds it, and it is transferred in the first cycle in which ready is high and answered as any other request. The first AR is issued only after a miss, and a beat returned in the cycle after its AR transfer is accepted.

A register request raised in the first cfg_clk cycle after cfg_rst_n rises is held by the requester until the cfg side has left reset and the core side has finished any access that the reset interrupted. It is then performed and acknowledged as usual, and not with the interrupted access's acknowledge.

Revision history
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Change
   * - 1.3
     - CTX_CONFIG bit 1 is frag_off, read/write, 0 after core_rst_n and kept through cfg_rst_n. Up to revision 1.2 the bit was ignored on writes. Context registers in use gives when a write of frag_off takes effect and how software changes it. Cfg reset alone now says that reg_ack can still rise in the two cfg_clk edges before the cfg side is reset, as the reset table and the reset synchronizers always gave it. Core reset alone now says that a write whose completion the cfg side has sampled when the core side is reset is acknowledged, by the second cfg_clk edge after the core side is reset. Both describe the register port of revision 1.2, which is unchanged.
   * - 1.4
     - l1_N_req_ready, l1_N_rsp_valid, axi_arvalid and axi_rready fall with core_rst_n, so the L1 and AXI ports take no transfer from the fall of core_rst_n until the clear has ended, and requests outstanding at the fall receive no response (Reset, Core reset alone). A walk of a disabled context also drops a read granted to it but not yet on the AXI port, and a walk-cache probe not yet issued to the macros (Context registers in use). Core reset alone gives when a register access performed before a core reset runs again after it, and that software brings each context into use after a core reset with the sequence of Context registers in use. Context registers in use says how a request can still be answered with an old base, depth or size until the context is invalidated, Invalidation gives the whole time for which lookups stop, and Handshake when reg_req may rise again. The first two are changes of the block, and the others describe behaviour that revision 1.3 already had.
