Hohoe-PTW specification
=======================

Hohoe-PTW is the L2 TLB and page-table walker of one shader engine. It translates 36-bit virtual page numbers from four L1 TLBs into 28-bit physical page numbers, keeps translations of three sizes (4 KB, 64 KB and 2 MB) in six 256x64 SRAM macros, keeps directory entries in a walk cache of two 128x64 macros, and walks page tables of one to four levels over an AXI4 read port with twenty-four walkers. It also carries the neighbouring L2 slice's 576-bit read-return bus from its west edge to its east edge through two register stages. The block is built on ASAP7 with core_clk at 850 MHz (1176 ps) at the SS corner, has about 46,000 cells, and is hardened as one level, ``hohoe_ptw``, of which the chip places eight copies.

The ports and registers, with their response codes, latencies and reset behaviour, are specified in the interface specification.

Formats
-------

Addresses and fields
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Item
     - Bits
     - Note
   * - virtual page number (VPN)
     - 36
     - 48-bit virtual address, 4 KB pages
   * - physical page number (PPN)
     - 28
     - 40-bit physical address
   * - context ID
     - 4
     - 16 contexts, each with its own registers
   * - requester tag
     - 8
     - returned unchanged
   * - fragment
     - 5
     - log2 of the fragment size in 4 KB pages
   * - permissions
     - 3
     - bit 0 read, bit 1 write, bit 2 execute, passed through unchanged

Page-table entry
~~~~~~~~~~~~~~~~

A page-table entry is 64 bits, and a 64-byte line holds eight of them (entry k in bits 64k+63 to 64k of the line).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Use
   * - 0
     - valid
     - An entry with valid clear ends the walk with a translation fault.
   * - 3:1
     - permissions
     - Returned in the response and stored in the TLB.
   * - 4
     - leaf
     - At a directory level, marks the entry as a leaf. At the last level every valid entry is a leaf and the bit is ignored.
   * - 11:7
     - fragment
     - log2 of the fragment size in pages. Taken as 0 when the walk's context has frag_off set.
   * - 39:12
     - PPN
     - The next table's PPN in a directory entry, the page's PPN in a leaf.
   * - 6:5, 63:40
     - unused
     - Ignored.

The block assumes that every entry inside one fragment describes that fragment with the same fragment field, permissions and PPN offset. One walk answers all queued requests that its installed entry covers, so a request is answered from whichever entry of its fragment was walked. For tables whose fragment fields software cannot trust, it sets frag_off in the context's CTX_CONFIG, and each walk of that context then installs only its leaf's own span (Line reads).

TLB words
~~~~~~~~~

Each size class has two ways of 256 sets, one macro a way, and each 64-bit macro word holds one entry. An entry is valid when its permissions are not all zero, so a leaf without permissions is answered but never installed. Permissions and context sit at the same place in every class.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Field
     - 4 KB
     - 64 KB
     - 2 MB
   * - set index
     - VPN[7:0]
     - VPN[11:4]
     - VPN[16:9]
   * - tag
     - [63:36] VPN[35:8]
     - [60:37] VPN[35:12]
     - [50:32] VPN[35:17]
   * - stored PPN
     - [35:11] PPN[27:3], [10:8] PPN[2:0] or the small-fragment code
     - [36:13] PPN[27:4]
     - [31:13] PPN[27:9]
   * - fragment
     - flag [0], code in [10:8]
     - [12:8]
     - [12:8]
   * - context
     - [7:4]
     - [7:4]
     - [7:4]
   * - permissions
     - [3:1]
     - [3:1]
     - [3:1]
   * - always 0
     - none
     - [63:61], [0]
     - [63:51], [0]

The 4 KB word has no spare bit, so a fragment of 1 to 3 (8 to 32 KB) is kept in the PPN's low bits, which an aligned fragment does not need. With the flag set, the lowest set bit of word bits [10:8] gives the fragment.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Fragment
     - Word [10:8]
     - Response PPN[2:0]
   * - 0 (flag clear)
     - PPN[2:0]
     - PPN[2:0]
   * - 1
     - PPN[2:1], 1
     - PPN[2:1], VPN[0]
   * - 2
     - PPN[2], 1, 0
     - PPN[2], VPN[1:0]
   * - 3
     - 1, 0, 0
     - VPN[2:0]

A hit in the 64 KB class returns the stored PPN[27:4] with VPN[3:0] below it, and a hit in the 2 MB class the stored PPN[27:9] with VPN[8:0]. Hits and walk responses return the same effective fragment.

Walk-cache word
~~~~~~~~~~~~~~~

The walk cache holds directory entries that point to a further table, never leaves. It has two ways of 128 sets, one 128x64 macro a way.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 0
     - valid
   * - 4:1
     - context
   * - 6:5
     - level of the directory entry
   * - 33:7
     - prefix, the VPN shifted down by the level's span (VPN[span+26:span]), the bits that select the entry's table
   * - 61:34
     - PPN of the table that the entry points to
   * - 63:62
     - 0

The set index folds the prefix P, the context and the level into seven bits as ``P[6:0] ^ P[13:7] ^ P[20:14] ^ {0, P[26:21]} ^ {context, level, 0}``. Where both ways hold the key, way 0 is used.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ingress (four)
     - A two-entry buffer for each L1 port, so that ready is driven from a register, gated only by the core reset's port enable (Resets).
   * - lookup arbiter
     - Grants one lookup a cycle among fills, invalidation steps, replays and the four ports.
   * - lookup check
     - Reads the context's registers, finds disabled contexts and VPNs out of range, and compares the lookup with every walk.
   * - TLB ways (six)
     - One macro each, with its read register and tag compare in the channel beside it.
   * - class select
     - Takes the largest class that hits and forms the response.
   * - response (four)
     - One register set a port, shared by lookup responses and answered misses.
   * - miss queue
     - 48 entries. Merges misses with walks, starts walkers, replays waiting misses and keeps answers until they are sent.
   * - walkers (twenty-four)
     - One walk each, from the walk cache to the leaf.
   * - walk cache
     - Two 128x64 macros, probed and filled for the walkers.
   * - AXI read
     - AR issue, R capture of the decoded entry fields, and entry select.
   * - walk step
     - Descends a directory level, fills the walk cache, or passes a leaf, fault or bus error on. For a leaf it reads frag_off of the walk's context from the register core.
   * - fill unit
     - Finds the effective fragment and the class, forms the TLB word and ends the walk.
   * - invalidation engine
     - Sweeps the TLB and the walk cache by context, and clears them after reset.
   * - register port
     - The cfg_clk side of the register interface and its handshake into core_clk. It holds bits 27:0 of the write data, since no register takes bits 31:28.
   * - register core
     - Register decode and the context registers, in core_clk.
   * - through-bus
     - Two 576-bit register stages between bus_in and bus_out.

SRAMs, clock gates and synchronizers stand behind wrappers (``hohoe_sram_256x64``, ``hohoe_sram_128x64``, ``hohoe_clock_gate``, ``hohoe_sync`` and ``hohoe_reset_sync``).

WALKERS sets the number of walkers and of walks in flight. The miss queue holds QUEUE_ENTRIES = 2 x WALKERS entries, and each port owns PORT_SHARE = 2 x WALKERS / 4 of them. WALKERS is chosen within 12 to 24 as the value whose synthesized cell count comes nearest 48,000, and no logic is added or removed to reach a size. The first synthesis set it to 24 (Walker count, under Sizes and margins), so QUEUE_ENTRIES is 48 and PORT_SHARE is 12. Port widths do not change with WALKERS, and ARID stays 5 bits wide and carries the walker index, 0 to 23.

Lookup pipeline
---------------

A lookup takes four register stages, and every source of the lookup arbiter uses the same pipeline. The cycle in which an L1 request is transferred is cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - What it registers
   * - end of cycle 0
     - The request, into the port's ingress buffer.
   * - end of cycle 1
     - The arbiter's choice. During cycle 1 the arbiter picks one source and forms the three set indices, and this edge starts the read of all six TLB macros and registers the lookup for the check.
   * - end of cycle 2
     - Each way's hit, valid bit and translation, in the read register in the channel beside its macro, so that only six hit bits and six payloads leave the channels. In the same cycle the lookup check reads the context's enable and registers, finds a VPN out of range, and compares context and VPN[35:4] with all walkers, and this edge registers the results.
   * - end of cycle 3
     - The class select's response into the port's response register, or the miss into the miss queue.

rsp_valid is high in cycle 4, so a hit takes 4 cycles and one cycle of the five-cycle bound is left for closure.

The arbiter grants, in order of priority: a TLB fill, an invalidation step, a replay, and then one of the four ports in round-robin order. A port is eligible when its ingress buffer holds a request, it has a credit of its share (Miss handling), it has no answered miss waiting, and no invalidation has stopped lookups.

A way hits when its entry is valid, its context matches and its tag matches the VPN above the class's size. The class select takes the largest class that hits, and within a class way 0 before way 1. It forms the PPN from the stored bits above the class size and the request's VPN below it, and for a 4 KB small fragment from the VPN below the fragment. A lookup whose context was disabled, or whose VPN has a set bit above the root table's range, gets a translation fault whatever the TLB holds, and is neither merged nor queued.

Miss handling
-------------

Queue entries
~~~~~~~~~~~~~

The miss queue has 48 entries, and port p owns entries 12p to 12p + 11. Each entry is in one of these states.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - free
     - Holds nothing.
   * - waiting
     - Holds a miss that has no walk to wait on, or whose walk ended without covering it.
   * - replaying
     - Its replay is in the lookup pipeline, and a walker is held for it.
   * - walking
     - Attached to a walker, either as the walk's owner or merged into it.
   * - done
     - Answered, and waiting for its port's response register. The entry keeps the response in place of its VPN.

A port's credits count its free entries less its lookups in the pipeline. A port without a credit is not granted, so a port holds at most PORT_SHARE entries including its lookups in flight, the four shares fill the queue exactly, and no miss is ever dropped. One port's misses cannot stop the other ports' hits. A lookup that ends with a response returns its credit at once, and a miss returns it when its entry is freed, by its answer or by a replay that hits.

Allocation
~~~~~~~~~~

A walk is open from its start until it closes, unless it has been marked by an invalidation. At the end of cycle 3 a miss is allocated in the first free entry of its port's share and does one of the following.

#. It merges with an open walk of the same context whose VPN lies in the same 64 KB block (VPN[35:4]). The compare against the walkers is made in cycle 2 and registered. The walk that the lookup one stage ahead may start at the end of cycle 2 is not yet among them, so the miss is also compared with that lookup.
#. It takes a free walker and starts a walk as the walk's owner, if no entry is waiting and a walker is free that no replay holds.
#. It waits.

Because every miss is compared with all walks open at its allocation edge, at most one open walk exists for a context and 64 KB block, and a miss matches at most one walk. A walk closes to merges at the edge that selects its last entry from the captured line, one edge after the R capture, and always before the walk's answers are chosen. A miss allocated after that edge is not merged. It walks or waits, and the range answer can still cover it.

Replay
~~~~~~

Whenever a walker is free and an entry is waiting, the oldest waiting entry (by allocation order over the whole queue) is replayed through the lookup pipeline, and a walker is held for it, since a fill may already cover the miss. A younger miss takes no walker while an older one waits. This rule wakes waiting entries without depending on any one walk end, so a walk that ends while replays are stopped loses no wake-up.

A replay carries its queue index and allocates nothing. At the end of its cycle 3 it is handled as follows.

- If its entry is no longer replaying, because a walk answered it meanwhile, the replay is dropped and the held walker is released.
- If it hits or faults, the response goes to the port, the entry is freed and the walker is released.
- If it misses and an open walk covers its 64 KB block, it merges into that walk and the walker is released.
- Otherwise it starts a walk on the held walker, as its owner.

When a walk ends at the edge that ends a replay's cycle 3, the replay keeps its own result and the walk does not answer that entry. An entry is not replayed again while an earlier replay of it is still in the pipeline. The queue's replay pick is registered, so a new replay of an entry freed and allocated again cannot be granted within the three cycles of the old one.

Walk end and answers
~~~~~~~~~~~~~~~~~~~~

When a walk ends in a leaf, every entry of its context whose VPN lies inside the installed entry's range (the same VPN above the class size) is answered and marked done, with the installed entry's PPN above the class size and the answered entry's VPN below it. This covers the walk's owner, the entries merged into it, waiting entries, entries walking on other walks, and replaying entries other than one at its cycle 3. The range is the one of the class that the fill unit chose, whether or not the leaf has permissions and is installed. Entries merged into the walk that the range does not cover return to waiting.

A walk that ends in a translation fault or a bus error answers its owner only, with status 1 or 2, and returns its merged entries to waiting.

When another walk's range answer covers a walk's owner, that walk continues without an owner. An ownerless walk that ends in a leaf installs it and answers the entries in range as usual. One that ends in a fault or a bus error sends no response and only returns its merged entries to waiting. A walk that has been marked by an invalidation answers only the entries attached to it (its owner and its merged entries) that its leaf covers, and installs nothing.

Answered misses
~~~~~~~~~~~~~~~

A done entry waits for its port's response register. In each cycle in which no lookup of the port ends with a response, the port's done entry with the lowest index is sent. While a port has a done entry the arbiter grants it no lookup or replay, so only lookups already in the pipeline and the port's other done entries can go ahead of an answer. These number at most PORT_SHARE - 1 = 11. An answer is therefore loaded into the response register within PORT_SHARE edges after the edge that answered it, and rsp_valid follows one cycle later, so within PORT_SHARE + 1 = 13 cycles.

A walk's last line passes four registers before the queue acts on it: the capture register, the entry select, the walk step and the fill unit. The queue marks the answered entries done, and the fill is written, at the next edge, which ends the fourth cycle after the R transfer. An answered miss is therefore on its port within 17 cycles of the R transfer. These counts follow from the miss-queue, AXI-read, walk-step and fill RTL, and assume that the lookup arbiter grants a fill in the cycle in which the fill unit presents it.

Page walks
----------

Each context has a table base (the root table's PPN), a depth D of one to four levels, a last-level size S of 0 to 3, an enable and a fragment-off bit, frag_off. A walk takes the base, depth and size that its lookup read in cycle 2 and keeps them to its end, so a write of these registers does not change a walk in flight. The enable, in contrast, is followed while the walk runs (Disabled context, below), and frag_off is read only when the walk reaches its leaf (Line reads, below). A lookup that found its context disabled starts no walk.

Levels are numbered from 0 (the root) to D - 1 (the last). The last level is indexed by the 9 + S lowest VPN bits, each level above it by the next nine bits, and the root by what remains, at most nine bits. A VPN with a set bit at or above 9D + S faults without a walk.

.. list-table:: VPN bits indexing each level
   :header-rows: 1
   :widths: 10 20 20 20 20 10

   * - D
     - level 0
     - level 1
     - level 2
     - level 3
     - zero
   * - 1
     - [8+S:0]
     -
     -
     -
     - [35:9+S]
   * - 2
     - [17+S:9+S]
     - [8+S:0]
     -
     -
     - [35:18+S]
   * - 3
     - [26+S:18+S]
     - [17+S:9+S]
     - [8+S:0]
     -
     - [35:27+S]
   * - 4
     - [35:27+S]
     - [26+S:18+S]
     - [17+S:9+S]
     - [8+S:0]
     - none

The root of a depth-4 table has 9 - S index bits. The last-level table holds 2\ :sup:`9+S` entries, so it is 4, 8, 16 or 32 KB. The span of a level is the number of VPN bits indexed below it: 0 at the last level, then 9 + S, 18 + S and 27 + S going up.

Walk-cache probe
~~~~~~~~~~~~~~~~

A walk of depth 1 reads its only level at once. A deeper walk first probes the walk cache, starting at the deepest directory level (D - 2) and moving up a level after each miss. The key of level L is the context, L, and the VPN shifted down by the span of level L. A hit at level L gives the PPN of the level L + 1 table, and the walk reads from there. A miss at the root starts the walk at the context's base. Each probe also records, for its level, the way that a later fill takes, which is an invalid way if the probe saw one (way 0 first) and otherwise the free-running random bit.

The walker loads its table PPN with the context's base at the start edge, from the same snapshot as the walk's depth and size. A miss above the root changes only the level, the index and the recorded way, so the table PPN still holds the base when the root misses, and the walker's reload of the base at that edge writes the value already held. This holds while scan_en is low. With scan_en high the walker's clock gate is open in every cycle, and a walker that waits for a probe grant loads the walk step's table instead. Because dropping the reload changes no output in function mode, no bench run can catch a mutant that drops it, and the testbench's walker checker asserts instead that the table PPN equals the base at every root-level miss of every walker. The checker is bound inside the walkers, so it runs in a simulation of its own, apart from the sign-off bench, which reaches the design through its ports only.

The walk-cache macros serve, in order of priority, a fill, an invalidation step and a probe. The walkers' probes are granted in round-robin order.

Line reads
~~~~~~~~~~

The entry's byte address is the table PPN times 4096 plus 8 times the index. The sum carries into the PPN, so tables larger than 4 KB need not be aligned to their size. The sum is 40 bits wide, and a table that would reach past the top of the physical address space wraps to address 0. The walker reads the line at that address with bits [5:0] cleared, and takes word address[5:3] of it (the index's three low bits). Walkers request reads in round-robin order, and each has one read in flight, with ARID equal to its index. A granted read waits in the AR issue stage, where its line address is formed, until axi_arvalid is low, and is dropped there if its walker's context has been disabled (Disabled context). The AXI fields are listed in the interface specification.

The R data is captured in registers along the south edge. In the next cycle the entry is selected from the line by the walker's index, and the walk closes if the entry ends it (a bus error, an invalid entry, a leaf, or the last level). In the cycle after that the walk step acts on the entry:

- A valid directory entry that is not a leaf moves the walker down a level and is written into the walk cache (at the way that the probe recorded), unless the walk is marked.
- A leaf at level L gives the page's PPN, which is the entry's PPN with its bits below the span of L (all of them where the span is 28 or more) replaced by the VPN's. The fragment limit is the larger of the entry's fragment field and the span, cut to 27. Leaves never enter the walk cache.
- An entry with valid clear ends the walk with a translation fault, and a line returned with SLVERR or DECERR ends it with a bus error. Neither installs anything.

When the walk step acts on a leaf, it reads the current frag_off of the walk's context from the register core, and the fragment limit formed with it is registered at the end of that cycle. With frag_off at 1 the leaf's fragment field is taken as 0, so the limit is the span. The installed entry then covers the leaf's own span, which is 4 KB for a leaf at the last level and the level's span for a directory entry marked as leaf. The class, the range answer and the fragment in the responses follow from that span exactly as for a leaf whose field is 0 (Fill and alignment). Requests merged into the walk that the smaller entry does not cover return to waiting and walk again (Walk end and answers). Walk-cache fills, permissions and faults do not depend on frag_off.

frag_off is not taken with the walk like base, depth and size. That would add a bit to the context registers of the lookup check and of every walker, which sit behind other clock gates, and renumber about 800 register bits by whose names the layout patch finds its logic. A walk whose leaf reaches the walk step while a write of frag_off is crossing may use either value, and every walk whose leaf reaches it after reg_ack rises uses the new one. A write of frag_off does not touch the entries already in the TLB, which are removed by the invalidation that follows it in the software sequence of the interface specification (Context registers in use).

Disabled context
~~~~~~~~~~~~~~~~

Each walker reads its context's current enable in every cycle. While the enable is low the walker raises no walk-cache probe and no read request. A walker that waits to probe or to read moves to an abort state, in which it accepts no merges. So does a walker whose probe has been granted but not yet issued to the walk-cache macros, or whose read has been granted but is still in the AR issue stage, and that probe or read is dropped. In the next cycle without an R capture an aborting walker passes the entry select as an invalid entry, and three edges later it ends with a translation fault like a walk that read an invalid entry. The owner, if still attached, receives the fault. Merged entries return to waiting, and while the context stays disabled their replays receive the lookup's fault for a disabled context. An ownerless walk sends nothing, and nothing is written into the TLB or the walk cache.

A walker whose probe has been issued to the macros waits for its result and then aborts. A walker whose read is on the AXI port (axi_arvalid high) or has been transferred waits for the beat, because its ARID is free only then. The enable is looked up when the beat is captured, and the beat of a disabled walker is dropped and ends the walk with a translation fault, also where it carries a bus error. A beat captured in the cycle before the enable falls is still used, so its leaf can be installed or its directory entry written into the walk cache. The invalidation that software runs before it enables the context again clears both.

An abort waits for a cycle without an R capture. Each read in flight returns one beat, so the wait is bounded, but under a burst of beats it can last several cycles. A walk that starts after the enable has fallen between its lookup's check in cycle 2 and the allocation edge also ends in this way.

Fill and alignment
------------------

The fill unit takes a leaf one edge after the walk step and ends the walk at the next edge. The effective fragment f is the largest value, up to the fragment limit, for which VPN[f-1:0] equals the page's PPN[f-1:0]. f = 0 always qualifies, so a misaligned fragment is cut down rather than installed wrongly. The class follows from f:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - f
     - Class
   * - 9 to 27
     - 2 MB
   * - 4 to 8
     - 64 KB
   * - 0 to 3
     - 4 KB, with the small-fragment flag for f of 1 to 3

A fill writes one way of the chosen class, in the set given by the walk's VPN. The way is an invalid one where the walk's missed lookup saw one in that class (way 0 first), and otherwise bit 0 of a 16-bit LFSR (x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1, reset to 1) that advances every cycle. The walk cache takes its random bit from bit 8 of the same register. The set may have changed since the lookup, so a fill can overwrite a valid entry, and a second walk of the same page can leave a second copy in the other way. Both are harmless. A leaf without permissions, and any leaf of a marked walk, is not written.

Invalidation
------------

A write to INVALIDATE with context C starts the invalidation engine. It stops new lookups and replays and waits for the lookup pipeline to empty, so that all misses of C are in the queue. It then marks every walk of C in flight. A marked walk accepts no merges and installs nothing in the TLB or the walk cache. The engine then sweeps the TLB set by set. It reads all six ways of a set, compares their contexts in the next cycle, and where any way holds a valid entry of C it writes zero to those ways in a third cycle. The walk cache is swept in the same way over its 128 sets at the same time. Lookups and replays resume once both sweeps are done, and waiting misses of C walk again as usual.

The sweep takes no step while a fill is waiting, because a fill chosen before the walks were marked would otherwise be written behind the sweep and leave an old translation of C in the TLB. The protocol model found this case. A fill of another context can still land between a sweep step's read and its write, and is then cleared if it took a way that held C. This costs only a later walk.

The engine reports the invalidation done once the sweep is done, no marked walk remains and no done queue entry of C is left. Without the last condition an answer read from the old tables could reach an L1 after the acknowledge, a case that the protocol model found. Done entries of C made after the sweep, while C stays enabled and its misses walk, hold the acknowledge as well. Each drains within PORT_SHARE + 1 cycles of its walk end, but an unbroken series of them would hold the acknowledge, and nothing bounds that wait. With C disabled, as the software sequence in the interface specification has it, no new done entry of C appears once its marked walks have ended.

The TLB sweep takes two cycles for each set, or three for a set that held an entry of C, so 512 to 768 cycles, plus at most one for each fill written during it. A fill holds a step back by one cycle where it meets the step's read or write, and costs nothing where it meets the compare. Lookups stop for the sweep and for 3 to 5 cycles more. The last lookup granted before the stop takes up to two cycles to leave the pipeline, the engine takes one cycle to see the pipeline empty and one to mark the walks, and after the sweeps it takes one cycle to see them done before lookups resume. The walk-cache sweep takes 256 to 384 cycles alongside. After core_rst_n is released, the same engine writes zero to all sets of the eight macros (256 cycles, the walk cache's 128 sets in the first half), and the L1 ports and axi_rready stay low until it finishes.

Register map
------------

The registers are held in the register core, in the core_clk domain. Fields, access and errors are given in the interface specification (Register port).

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Address
     - Register
     - Held in
   * - 0x0000
     - ID
     - Constant, from WALKERS and QUEUE_ENTRIES.
   * - 0x0004
     - INVALIDATE
     - The invalidation request level and its context, held until the engine reports the invalidation done.
   * - 0x0100 + 16 C
     - CTX_BASE(C)
     - 28 flops for each context, behind the context's clock gate.
   * - 0x0104 + 16 C
     - CTX_CONFIG(C)
     - Enable, frag_off, depth minus one and S, 6 flops for each context, behind the same gate.

Every access is decoded on the core side, so errors make the full round trip as well.

Resets
------

Each reset input passes a ``hohoe_reset_sync`` in its own domain: two flops with asynchronous reset for the release, then two plain flops. The logic, which resets synchronously, sees the reset two edges after the input falls (it is reset at the third edge) and sees the release four edges after the input rises. A pulse shorter than a cycle still gives two cycles of reset. The two plain flops keep an asynchronous assertion from reaching the synchronous reset of the logic untimed. The core synchronizer also gives a port enable, which falls asynchronously with core_rst_n and rises at the edge at which the logic leaves reset. l1_N_req_ready, l1_N_rsp_valid, axi_arvalid and axi_rready are gated by it, so each is low from the fall of core_rst_n, also in the cycles before the logic is reset. After the reset the logic keeps them low until the clear ends or there is a response or a read to issue.

A core reset clears every core_clk register, the context registers included (every context disabled, with frag_off 0), and then the clear described under Invalidation runs. The through-bus has no reset, so the neighbour's words pass through a core reset with their two-cycle latency. The L1 requesters and the AXI subordinate must be reset with the core, since their outstanding requests and reads are abandoned.

A cfg reset clears the cfg side of the register port only, and the context registers, frag_off among them, keep their values. It must last at least two cfg_clk cycles, so that the core side always sees the request level drop. The core side notes a drop that comes while an invalidation is running, lets the invalidation finish without raising done, and returns to idle. A request that is high afterwards is taken as a new one. The cfg side takes a new request only once its synchronized done is low, so a request after a cfg reset is not acknowledged by the interrupted operation. The held address and data registers have no reset.

The core side starts an access whenever its synchronized request level is high and done is low, and a core reset clears done. An access whose synchronized request level is still high when the core side leaves reset is therefore performed then, also where it had been performed before the reset. A rerun write takes effect, and a rerun invalidation sweeps again after the clear. The outcomes at each port and what software does after a core reset are given in the interface specification (Reset).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Name
     - Kind
     - Value
   * - core_clk
     - clock
     - 1176 ps in func, 10 ns in shift
   * - cfg_clk
     - clock
     - 10 ns in both modes, asynchronous to core_clk
   * - core_rst_n, cfg_rst_n
     - reset
     - active low, asserted asynchronously, released through a reset synchronizer in its domain

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 16 20 50

   * - Mode
     - scan_en
     - Clocks
     - Timed
   * - func
     - 0
     - 1176 ps and 10 ns
     - SS for setup, SS and FF for hold, all port budgets
   * - shift
     - 1
     - 10 ns and 10 ns
     - shift paths in each chain, SS and FF

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Cells and nets are derated by 5% early and late, and the SRAM macros, which have a typical view only, by 10%.

Crossings
~~~~~~~~~

The only crossings are the register port's handshake and the two reset inputs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Signal
     - Scheme
   * - request level, cfg_clk to core_clk
     - ``hohoe_sync`` (two flops) in the register core.
   * - done level, core_clk to cfg_clk
     - ``hohoe_sync`` in the register port.
   * - held write, address and data, cfg_clk to core_clk
     - Loaded at the cfg_clk edge at which the request level rises, stable until the access ends, and read only once the synchronized request is seen.
   * - read data and error, core_clk to cfg_clk
     - Stable while done is high, and loaded into reg_rdata and reg_error only once the synchronized done is seen.
   * - core_rst_n, cfg_rst_n
     - ``hohoe_reset_sync`` in each domain.

The held data reaches the core side at least two core_clk edges before the synchronized request that qualifies it, so it needs only to arrive within one core_clk period. All data paths between the domains therefore carry a maximum delay of 1176 ps, with clock latency ignored, and no hold check. A plain false path would drop that bound. The qualification holds only while synthesis keeps the request term as the last gate before each enable of the context registers, which a timing or structural check of the netlist must confirm.

Clock gates
~~~~~~~~~~~

Clock gates are the kit's ICG cell behind ``hohoe_clock_gate``, with their test enable on scan_en so that every register is clocked in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Group
     - Gates
     - Enabled when
   * - walker state
     - one a walker
     - the walk starts, a probe returns, or the walk steps down
   * - miss-queue entries
     - one an entry
     - the entry is allocated, answered, or its replay starts a walk
   * - context registers
     - one a context
     - the context is written, and during reset
   * - way read registers
     - one a way
     - a lookup reads the macros

The context gates stay open during reset so that the synchronous reset reaches their registers. The through-bus has no valid bit, so its stages load every cycle and are not gated.

Scan
----

Every register except the first two flops of each reset synchronizer, which have an asynchronous reset, becomes a scan flop. The flow swaps the flops after the floorplan and stitches sixteen chains by location after a first placement.

- Chains 0 to 14 hold the core_clk registers, with lengths within 10% of each other.
- Chain 15 holds the cfg_clk registers alone. The two clocks stay asynchronous in shift mode, and a lockup latch between them could not be timed.
- ASAP7's scan flop drives only an inverted output, so each chain inverts once for each register it holds.
- No chain ends on a synchronizer's first stage, which would hand an unsynchronized node to scan_out.
- Clock gates pass the clock in shift mode through their test enable.

At 24 walkers the placement run (Placement at full size) stitched chains 0 to 14 with 739 or 740 flops each, about 11,100 core_clk registers, so a chain load takes about 7.4 us at 100 MHz. Chain 15 holds the 84 scanned cfg_clk registers, those of the register port and of its reset synchronizer.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.5 to 1, wide along the through-bus, sized so that cells, taps and macros fill 50% of the core. It is fixed at RTL freeze from the frozen netlist (RTL of commit ec47f3d, 46,274 cells), whose cells the floorplan stage measures from their LEF sizes, each flop at the size of its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - standard cells, synthesized
     - 6,995.5 um\ :sup:`2`
   * - with flops at their scan twins' size
     - 7,810.8 um\ :sup:`2`
   * - macros
     - 6 x 16.72 x 42.0 + 2 x 16.72 x 21.6 = 4,935.7 um\ :sup:`2`
   * - tap cells
     - 84.8 um\ :sup:`2`
   * - core at 50%
     - (7,810.8 + 4,935.7 + 84.8) / 0.5 = 25,662.6 um\ :sup:`2`
   * - core at 1.5 to 1
     - 196.20 x 130.80 um, rounded up to 196.236 x 131.760 um
   * - die
     - 198.396 x 133.920 um, 26,569 um\ :sup:`2` (1.48 to 1)

The core height is rounded up to a multiple of 2.16 um, where the 0.27 um rows and the 0.048 um M4 tracks of the macro pins meet, and the width to a multiple of two sites. The core sits 1.08 um inside the die on every side. The floorplan stage prints these figures in its log, and the project's outline check (make outline) measures the final layout against the 1.5 to 1 ratio.

Bands
~~~~~

The macro band is 42.0 um tall and keeps 2 um from each of the other bands. The 85.76 um of core height left beside it is shared between the south and north bands in the ratio of their units' synthesized area, so that both are filled alike. Each unit's area comes from a synthesis of the frozen RTL in which logic is optimised across the unit borders as in the block's own synthesis and then grouped back into the units (make unit-areas). It gives the same 46,274 cells and 11,811.3 um\ :sup:`2` as the block's synthesis, and is kept in flow/unit_areas.csv, which the floorplan stage reads.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Band
     - Units
     - Synthesized area
   * - north
     - ingress (4), lookup arbiter, lookup check, responses (4), register port, register core with the context registers, reset synchronizers, and the top module's own logic, which holds the class select
     - 1,367.3 um\ :sup:`2`
   * - macro band
     - six TLB ways with their read registers and compares in the channels
     - 102.0 um\ :sup:`2` and 4,127.8 um\ :sup:`2` of macros
   * - south
     - miss queue, 24 walkers, walk cache with its two macros, AXI read port, walk step, fill unit, invalidation engine
     - 5,165.1 um\ :sup:`2` and 688.0 um\ :sup:`2` of macros
   * - fences
     - through-bus, two stages of 576 registers
     - 361.1 um\ :sup:`2`

The south band therefore takes 85.76 x 5,853.0 / (5,853.0 + 1,367.3) = 69.52 um, and the macro band starts on the 2.16 um grid at or above 69.52 + 2 um.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Region
     - Place (die, um)
     - Contents
   * - west fence
     - x 1.08 to 9.08
     - through-bus stage 1 (576 registers)
   * - east fence
     - x 189.32 to 197.32
     - through-bus stage 2 (576 registers)
   * - north band
     - y 117.44 to 132.84
     - ingress, arbiter, class select, response registers, register port and context registers, with port 0 at the west end and port 3 at the east end
   * - macro band
     - y 73.44 to 115.44
     - the three TLB pairs, 4 KB, 64 KB and 2 MB from west to east, with their channels
   * - south band
     - y 1.08 to 71.44
     - walk-cache pair, walkers, miss queue, fill unit, invalidation engine, AXI registers along the south edge

The bands are not fenced. They set where the macros stand, and the placer spreads the logic of each band over the rows beside them.

Macro pairs
~~~~~~~~~~~

Each TLB class is one pair of macros. Way 0 is mirrored about the y axis so that its pins, which are all on one edge on M4, face east, and way 1 faces west. The channel between them is 16.2 um wide, so that after the 1.08 um halos its rows are at least 14 um long and take tap cells. It holds that class's read registers and tag compare, so the macro read reaches its register over a few microns. The class select sits north of the 64 KB pair. The three pairs are spaced evenly between the fences, with a gap at each fence and between the pairs. Each pair is 2 x 16.72 + 16.2 = 49.6 um wide, so at the 196.24 um core the gaps are (196.24 - 16 - 3 x 49.6) / 4 = 7.83 um. The rows beside the outer pairs reach the core edge through the fences and are long enough for taps, but the rows in the two gaps between pairs are about 5.5 um long after the halos and cannot take taps, so those gaps carry a placement blockage and only wires cross them. The walk-cache pair is built the same way and placed at the centre of the south band.

The macros block M1 to M4. The L1 and AXI wires cross the macro band on M5 and M7 and through the gaps. The through-bus runs on M6 over the macros, and on M4 where rows allow.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - Edge
     - Ports, in order
     - Layers
     - Pins
   * - north
     - L1 ports 0 and 1, then clocks, resets, register port and scan, then L1 ports 2 and 3
     - M5, M7
     - 509 (97 a port, 121 others)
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

Pins alternate between the two layers of their edge, are spread evenly over each group, keep 8 um from the corners and skip tracks under power straps. On each layer they take under 15% of the edge's tracks (288 of the 2,093 M6 tracks along the 133.9 um west and east edges), below the quarter that the floorplan check allows.

Fences
~~~~~~

The two through-bus stages are held in exclusive regions 8 um wide along the west and east core edges, and the floorplan checks that each holds exactly 576 registers. Other cells may not enter them. Clock and repair buffers join no fence, so the fences keep room for the buffers that the bus inputs need for hold.

Spare cells
~~~~~~~~~~~

A change of function after the base layers are made must be possible in metal and vias alone, so the block carries groups of spare cells over its standard-cell area. Each group holds the cell types that the netlist uses most and that the release 1.3 change needed: two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AO21, AO32, OA332 and XOR2 gates, a scan flop, and a tie-low and a tie-high cell. Every input of a group is on its tie-low cell and every output is open. A change moves inputs from the tie net to its own nets and takes the outputs, and it can reach a logic 1 from the tie-high cell.

The spare flop is a core_clk scan flop like every other register (Scan). Its D is tied, its clock comes from a leaf of the tree and it is stitched into chains 0 to 14, so a change can take it as a register without touching the chains.

Every standard cell must lie within 32 um of the centre of a group, measured along x and y. Groups are denser over the register core, walk step, miss queue, walkers and lookup units, which earlier changes reached, and each of those groups holds a second AO21, AO32 and scan flop. The spares are RVT and under 2% of the block's cells, so they add no SLVT cells.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - rails along the rows, 0.018 um
   * - M5
     - vertical straps, 0.12 um wide, 0.072 um apart, a pair every 5.4 um, also reaching the macros' M4 pins
   * - M6
     - horizontal straps, 0.288 um wide, 0.096 um apart, a pair every 5.4 um
   * - M7
     - vertical straps, 0.544 um wide, 0.096 um apart, a pair every 21.6 um, joined to M6 at a 0.078 um cut pitch
   * - M8
     - horizontal straps 1.6 um wide, 9.2 um apart, a pair every 21.6 um, joined to M7
   * - M9
     - vertical straps as M8, joined to it at a 0.114 um cut pitch, and the block's supply pins

The supply enters at the M9 straps, which are the block's pins, so the chip's grid can drop onto them anywhere along the block. Each layer is joined only to the next, so that no via stack leaves a wide pad on a layer that it passes. An M5 to M8 stack under the 1.6 um M8 straps left M6 pads 1.33 um tall, over the 0.64 um width limit of rule M6.W.2, and the M7 straps were added to step between them. They cover about 6% of the M7 tracks. The cut pitch between M6 and M7 keeps the V6 cuts 45 nm apart, and the one between M8 and M9 keeps every via of the database in the GDS. No signal or clock net runs above M7. The flow gives M8 and M9 the extraction rules' resistance, since the platform has none for them.

Sizes and margins
-----------------

The figures in this section are derived by hand from the numbers in this document, the slow-corner Liberty tables and the platform's layer RC, except those that name the run they come from. The derived figures are estimates until the placed design is timed. Those that rest on the SRAM macros use their typical-only view and stay estimates at sign-off.

Placed timing at SS, with scan flops, clock gates, the 5% derates and the 35 ps uncertainty, must come within 5% of the period (59 ps) of closure before the first full pass. The placement run at 24 walkers, with ideal clocks, met this with 129.2 ps of setup slack (Placement at full size). The frozen RTL placed with +150.0 ps before the stage margins were added (Band heights from the synthesized unit areas).

Stage margins and RC table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates before routing take their layer values from flow/tech/rc_table.csv, which is fitted by least squares to OpenRCX extractions of this block with the kit's rules (make rc-table). Each signal net's extracted resistance and capacitance are fitted against its routed length on each layer and its vias on each cut layer. A layer's fitted capacitance moves by 3 to 4.5% from one layout to the next with the share of wire beside other wires, so the table is set at the centre of the fits of four layouts of the current netlist. The global-route estimate also scales each layer's values by its routed length over its global-route length (flow/gr_length_table.csv, make rc-gr-lengths), from 0.57 on M7 to 1.25 on M5, because global routes are about 10% longer than the routed wires and lie on other layers. The nets on the worst paths are routed shorter, higher and with more room than the average net, and their estimate takes a further length factor of 0.98 and a capacitance factor of 0.93, both measured on the same layouts.

The added setup uncertainty on core_clk is 90 ps at placement, 15 ps after the clock tree and 20 ps at global route (flow/stage_margins.tcl, make stage-margins). Each stage is timed on the 200 worst setup endpoints of the extracted final layout at SS, and its margin is its largest shift to extraction over the same four layouts less 20 ps, plus 5 ps, rounded up to 5 ps. Placement gives each clock gate's clock pin a latency of minus its measured advance over the registers (46 to 107 ps), because the gates sit high in the tree. The placement margin is set by the enables of the miss-queue clock gates, whose paths the later stages change. The figures and the runs behind them are in the run record Release 1.6.

Walker count
~~~~~~~~~~~~

The RTL was synthesized at four walker counts with the same script, libraries and constraints (Walker count from the first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - WALKERS
     - Cells
     - Registers
     - Distance from 48,000
   * - 12
     - 27,445
     - 7,186
     - 20,555
   * - 16
     - 33,256
     - 8,439
     - 14,744
   * - 20
     - 39,529
     - 9,802
     - 8,471
   * - 24
     - 45,716
     - 11,186
     - 2,284

Each added walker costs about 1,530 cells, most of them in its two queue entries. No count within the range reaches 48,000. 24 walkers come nearest it, 4.8% short, so WALKERS is 24. The outline is sized from the measured area, so the shortfall changes the die and not the function.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ec47f3d, the last change to rtl/. The whole sign-off run on its layout asked for no change to the RTL: its failures were a hold miss, fixed in the ECO stage, the power grid's M6 markers, and structure and crossing items that the sign-off configuration now lists with their reasons (First full pass and whole sign-off run). The outline and the band heights above are set from this RTL's netlist. A later change to the RTL needs a reason from a report, a review finding or a failing test, and is listed in this section with it.

Release 1.3 changes the RTL for one function, frag_off in CTX_CONFIG (Page walks, Register map). Its reason is a new need of software rather than a report or a failing test. The walks of a context must be able to ignore page-table fragment fields that software cannot trust. The change adds one flop for each context in the register core and, in the walk step, a select of the walk's context's frag_off in front of the fragment limit. In release 1.3 it was kept as a patch to a copy of the frozen RTL, so rtl/ stayed that of release 1.2, and the changed block was built as a functional ECO on the routed release 1.2 database. The findings of the review of its plan are listed in Design review (Plan review of release 1.3).

Release 1.4 takes the frag_off change into rtl/ and its bench cases into tb/, and the RTL is frozen again at that commit, with revision 1.3 of the specification as the reason for the change. The base design is then release 1.3's changed design, and the whole block is laid out again. The outline and band heights stay as set from commit ec47f3d, since the change adds 16 registers and their select to about 46,300 cells.

Release 1.5 changes the RTL for two faults, each shown by a failing testbench case, with revision 1.4 of the specification as the reason. The core ports' handshake outputs followed the logic's synchronous reset, which comes two edges after core_rst_n falls, so an AR stayed valid into the reset, and after a core_rst_n pulse shorter than a cycle a read or an L1 request could be transferred and then lost at the logic's reset. They are now gated by the core reset synchronizer's port enable (Resets). A read or walk-cache probe granted to a walk but not yet issued was issued after its context had been disabled. The AR issue stage and the walk cache's probe stage now drop it, and the walker aborts (Disabled context). The RTL is frozen again at commit d547ebc and the whole block is laid out again. The outline and band heights stay as set from commit ec47f3d, since the change adds four registers and a few hundred gates (46,976 cells against 46,479 in synthesis).

Area and latency
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Derivation
   * - utilization
     - The outline is aimed at 50% from the measured cell area, with flops at their scan twins' size. After placement of the frozen netlist the cells, taps and macros take 52.0% of the 196.236 x 131.760 = 25,856 um\ :sup:`2` core, and 53.9% after the clock tree, repair and the ECO stage (Whole sign-off from a clean checkout).
   * - macro area
     - 6 x 16.72 x 42.0 + 2 x 16.72 x 21.6 = 4,213 + 722 = 4,936 um\ :sup:`2`.
   * - hit latency
     - four register stages, 4 cycles of the 5 allowed.
   * - lookup rate
     - one grant a cycle, so 100 lookups in 100 cycles while all four ports hold requests and no fill, step or replay comes ahead of them.
   * - queue and shares
     - 2 x 24 = 48 entries, 48 / 4 = 12 for each port, so the four shares fill the queue exactly.
   * - one port missing
     - It holds at most 12 entries, so at a memory latency of 200 cycles it takes at most 12 lookups and causes at most 12 fills in 200 cycles. The three ports that hit keep at least (200 - 24) / 200 = 88% of the lookup slots.
   * - answered-miss drain
     - at most 11 responses ahead of an answer, so 13 cycles from the answering edge and 17 from the R transfer.
   * - invalidation stall
     - lookups stop for the sweep, 512 to 768 cycles plus at most one for each fill written during it, and for 3 to 5 cycles more, 0.6 to 0.9 us.
   * - reset to ready
     - 4 edges of release, 256 cycles of clear and a registered ready, so about 262 cycles.

Interface budgets
~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Each leaves the period less the outside delay and the 35 ps setup uncertainty, and the path inside must also cover the register's setup (about 28 ps for the scan flop at SS with a sharp input) and the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Path
     - Budget
     - Use
   * - L1 input to ingress register
     - 1176 - 640 - 35 = 501 ps
     - About 450 ps of cell and wire delay after setup and derate. The path is an input buffer (about 26 ps), a load select and the wire, about 100 ps.
   * - response register to L1 output
     - 501 ps
     - Response register clock-to-output and an output buffer driving the 10 fF load. This class had 141.0 ps of slack in the placement run at 24 walkers (Placement at full size).
   * - AXI R input to capture register
     - 1176 - 470 - 35 = 671 ps
     - The data path is a wire and a buffer. The capture register keeps the 38 decoded bits (valid, permissions, leaf, fragment and PPN) of each of the line's eight entries, 304 registers, which sit along the south edge under their pins, so that the line does not converge before the entry select in the next cycle. RID selects the walker's entry index, last-level flag and enable through a 24-to-1 select before their registers. The worst path of the class had 169.2 ps of slack in the placement run at 24 walkers (Placement at full size).
   * - AXI AR output, arready input
     - 671 ps
     - AR signals leave registers, axi_arvalid through the gate of the core reset's port enable, and arready feeds only the AR issue stage.
   * - bus_in to stage 1, stage 2 to bus_out
     - 1176 - 410 - 35 = 731 ps
     - A pin, under 8 um of wire and a register in each fence, under 100 ps.
   * - register port
     - 10,000 - 4,000 - 35 = 5,965 ps
     - Registers on cfg_clk with a few gates between them.

The L1 inputs need only about a fifth of their budget, but the ingress registers are still placed within about 30 um of their pins. A register on a port path must be clocked within the looser of 5% of the period (59 ps) and 30 ps of the mean arrival, so the port registers are kept together at their edge under few clock leaves. Inputs have a minimum delay of 0 ps, so an input register clocked 59 ps late needs about 75 ps of path delay for hold, which hold repair adds as buffers. The 576 bus inputs in the west fence and the 522 AXI inputs have the most of these.

Through-bus hops
~~~~~~~~~~~~~~~~

The neighbour fixes the two stages, so each of the three hops must close as it is. The in and out hops are covered in the table above. The middle hop runs from the west fence to the east fence, about 190 um on M6. At 11.9 ohm and 0.176 fF per micron the wire has about 2.3 kohm and 33 fF, a distributed delay of about 0.38 x RC = 29 ps. With the stage 1 register's clock-to-output (about 55 ps), a driver of eight-fold strength (about 40 ps), the setup at the slower input edge (about 44 ps) and up to 118 ps between the two fences' clock arrivals (each within 59 ps of the mean), the hop needs about 290 ps of the 1141 ps that the period leaves after uncertainty. The bus takes 576 of about 1,730 M6 tracks that the straps leave over the core height, and the rest of the bus wiring can use M4 in the standard-cell bands.

Macro read path
~~~~~~~~~~~~~~~

The macro's clock-to-output is 218 ps in its typical view, 240 ps with the 10% derate. The channel wire adds about 5 ps and the 28-bit tag compare three gate levels after the XNOR, about 120 ps in slow-corner LVT cells. With the read register's setup the path takes about 395 ps of the 1141 ps, which leaves about 750 ps. The macro inputs need 50 ps of setup and 50 ps of hold at every corner, so the channels keep room for about five hold buffers an input. This figure rests on the typical-only macro view and stays an estimate.

Port driving cell and load
~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours are assumed to drive each input through a buffer of four-fold strength (BUFx4_ASAP7_75t_R at the slow corner), and the two clocks through one of eight-fold strength (BUFx8_ASAP7_75t_R). Each output drives one such buffer input (about 0.53 fF) and the route to it, at 0.193 fF per micron (the mean of M2 to M5 in the technology set-up).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outputs
     - Route
     - Load
   * - L1 ports, register port and scan_out (north)
     - about 50 um
     - 10 fF
   * - AXI read port (south, to the fabric)
     - about 100 um
     - 20 fF
   * - bus_out (east, to the neighbour's bus stage)
     - about 23 um
     - 5 fF

The timing views for chip integration are written from constraints without the driving cell, so that it is not counted twice at the top.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros are budgeted at 2.5 mW each for the TLB and 1.5 mW each for the walk cache, 18 mW together. The standard cells are estimated at about 15 mW at the typical corner, of which the ungated through-bus registers and their long wires take about 5 mW. At 0.7 V the block draws about 50 mA, and the 3% limit allows 21 mV on each rail.

With the power delivered from the M9 pins, the M8 and M9 mesh drops under 1 mV and the rails well under 1 mV. The worst spot was expected at a TLB macro, whose 3.6 mA reach it over about three M5 straps, so that each strap carries about 1.2 mA along 21.6 um between M7 straps and drops about 12 mV, under 2% of the supply. The sign-off command's static analysis of the release layout, with the workload's power of 51.5 mW and the macros at their budgets, reads 1.45% (10.1 mV) on VDD and 1.19% (8.3 mV) on VSS, worst at walk-cache macro 0 (Whole sign-off from a clean checkout). The block's figure counts from its own M9 pins. The drop of the chip's grid above them adds to it, so the chip's limit is shared between the two levels and the chip's grid must stay within what the block leaves. The memories' power is their budget rather than a model, so the figures stay estimates.

Revision history
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Change
   * - 1.3
     - CTX_CONFIG bit 1 becomes frag_off, held with the other context fields in the register core (6 flops of CTX_CONFIG for each context). A walk of a context with frag_off set takes its leaf's fragment field as 0 and installs the leaf's own span (Line reads). The walk step reads frag_off when it takes the leaf, and walks do not carry it. The RTL change is listed under RTL freeze.
   * - 1.4
     - The core reset synchronizer gives a port enable that falls asynchronously with core_rst_n, and l1_N_req_ready, l1_N_rsp_valid, axi_arvalid and axi_rready are gated by it, so the L1 and AXI ports take no transfer from the fall of core_rst_n until the clear has ended (Resets). A read in the AR issue stage, and a walk-cache probe granted but not yet issued to the macros, are dropped once the walk's context is disabled, and the walker aborts (Line reads, Disabled context). Invalidation now gives at most one cycle for each fill written during the sweep and the 3 to 5 cycles besides the sweep in which lookups stop, and Resets gives which register accesses run again after a core reset.
