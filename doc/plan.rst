==============================
Moire-L1D Specification
==============================

Moire-L1D is the physically tagged L1 data cache and micro-TLB of one shader
core in a 96-core compute GPU. It holds 128 KB in 128-byte lines of four
32-byte sectors, four ways by 256 sets, and a 256-entry, four-way micro-TLB of
64 KB pages. It accepts one coalesced line request a cycle at 900 MHz, returns
hits out of order, parks missing loads in a replay queue, and writes every
store through to the network-on-chip. The design is built in ASAP7 as three
levels with 46 SRAM macros, and is taped out twice: A0, then a metal-only B0.

The ports, timing, reset behaviour, ordering and registers are specified in
the Moire-L1D Interface document, which is the reference for verification.
Figures marked as estimates rest on cell-count estimates or on the
typical-only SRAM models.

===============================
1. Design Summary
===============================

The lookup partition reads the micro-TLB and the four tag ways in the same
cycle, because the set index VA[14:7] lies inside the 16-bit page offset. A
hit is sent to four data-bank partitions, one per sector, which read or write
their macros and steer words to the 32 lanes. The top merges the four lane
buses into the response, holds the LSU stage, the fill buffer and the NoC
request stage, and heads the register ring. Misses merge in a 16-entry miss
table, and missing loads wait in the replay queue until the event they wait
for wakes them, in the manner of the non-blocking miss queue of *An
Implementation of a Memory Operation System Architecture for Memory Latency
Penalty Reduction in SIMT Based Stream Processor*.

The targets of the design are listed below.

==============================  ==================================================
Target                          Value
==============================  ==================================================
Core clock                      900 MHz (1111 ps)
Ring clock                      100 MHz, asynchronous
Scan shift                      100 MHz
Throughput                      one 128-byte line a cycle
Load-hit latency                at most 8 cycles from acceptance
Setup corner                    SS, 0.63 V, 100 C
Hold corners                    SS and FF
Clock uncertainty               30 ps setup, 8 ps hold
Outline                         2:1 rectangle
Partition utilization           56% at start
SLVT share                      at most 25% of cells in each level
Static IR drop                  at most 3% per rail in total
Spare cells                     at least 2% of cell area in each level
Cells (placed, estimate)        about 114,000, 53,500 unique
==============================  ==================================================

===============================
2. Address Map and Memories
===============================

Virtual addresses have 48 bits and physical addresses 45 bits. The address
fields are listed below.

====================  ==============  ============================================
Field                 Bits            Use
====================  ==============  ============================================
Byte in line          VA[6:0]         Word offsets select words in the line
Set                   VA[14:7]        Tag and data macro address
Page offset           VA[15:0]        64 KB pages
Micro-TLB set         VA[21:16]       64 sets of four ways
Micro-TLB tag         VA[47:22]       Stored in the TLB word
VPN                   VA[47:16]       Sent to the L2 TLB
PPN                   PA[44:16]       Returned by the L2 TLB
Physical tag          PA[44:15]       Stored in the tag word
Line address          PA[44:7]        Sent to the NoC
====================  ==============  ============================================

Every macro sits behind a wrapper module (``moire_sram_*``) that owns its
pins, its behavioural model and its test hold. The macros and their sizes from
the kit's LEF views are listed below.

==================  =====  =========  ===============  ==========  ===============================================
Macro               Count  Level      Size (um)        Area (um²)  Contents
==================  =====  =========  ===============  ==========  ===============================================
fakeram_256x128     32     8 a bank   16.72 x 84.00    1,404.5     Way w, half h of the bank's sector, by set
fakeram7_256x34     4      lookup     8.93 x 42.00     375.1       One tag way: sector valid[3:0], PA[44:15]
fakeregfile_64x64   4      lookup     8.36 x 28.00     234.1       One TLB way: valid, VA[47:22], PA[44:16], perm
fakeregfile_32x46   6      lookup     6.08 x 16.80     102.1       Replay payload, 276 bits a slot, one slot a row
==================  =====  =========  ===============  ==========  ===============================================

The two-clock macros have both clocks on ``core_clk``. The data and tag
macros have no write mask, so a partial store is a read-modify-write and a tag
update writes the whole word. The kit's behavioural models of
``fakeregfile_*`` and ``fakeram7_256x34`` are not used. The project's own
models are checked against the LEF pins. The SRAM Liberty views are
typical-only, so every timing or power figure that rests on them is an
estimate and is derated by 10%.

The replay queue depth REPLAY_DEPTH may lie from 24 to 48 and is 24. At the
planned depth of 32 the first synthesis gave the lookup 21,022 logic cells
(buffers and ties aside, 23,016 in all) against the estimate of 19,000. Queue
control is most of what the depth moves, and a depth of 24 gives 19,809
logic cells (21,777 in all). It is the lowest depth that the specification
accepts and the one nearest the estimate. The payload still uses one row of
the six 32x46 regfiles.

===============================
3. Levels and Instances
===============================

The design is built as the three levels below. The level names are the
module names and the sign-off configuration names.

==============  ===========================  ===============================================================  ============
Level           Instances                    Contents                                                         Cells (est.)
==============  ===========================  ===============================================================  ============
moire_bank      u_bank0 to u_bank3           One sector of every line, eight data macros, store buffer,       20,000
                                             write-through buffer, lane steering
moire_lookup    u_lookup                     Micro-TLB, tags, arbiter, replay queue, miss table,              19,000
                                             translation table, STATUS, ring node, B0 hooks
moire_l1d       top                          LSU stage, lane merge and response, fill buffer, NoC request     14,500
                                             stage, counters, ring head, reset synchronizers
==============  ===========================  ===============================================================  ============

The cell counts above are the plan's estimates. The first-synthesis figures
are given in section 11.

The four banks are one hardened block. Each copy learns its sector from the
``bank_index`` strap that the top ties to a constant. The B0 stepping is
signed off as ``moire_lookup_b0`` and ``moire_l1d_b0``, which include the A0
limits. Both B0 changes lie in the lookup, so the bank database is the same
in both steppings.

===============================
4. Clocks, Resets and Modes
===============================

4.1 Clocks
----------

The clocks are listed below. The SDC clock names are fixed.

==========  ==========  =========  ==============================================================
Port        SDC clock   Period     Use
==========  ==========  =========  ==============================================================
clk         core_clk    1111 ps    Datapath, control, every macro and every register of the map
ring_clk    ring_clk    10000 ps   Ring stages in the top and the lookup only
==========  ==========  =========  ==============================================================

A register access crosses between the domains by a four-phase handshake with
two-flop synchronizers (``moire_sync``) on each side. The crossing paths are
bounded by ``set_max_delay``, each with its written reason. Clock gates are
``ICGx*_ASAP7_75t_*`` cells behind the ``moire_icg`` wrapper, with SE tied to
``scan_en``.

4.2 Resets
----------

Both reset synchronizers are in the top. The core reset passes through a
two-flop synchronizer on ``clk`` (``u_core_reset_sync``) for both its
assertion and its release, so every handshake output is driven from
registers and falls at one edge. The ring reset is asserted asynchronously
at its two-flop synchronizer on ``ring_clk`` and released through it. The
partitions receive the synchronized resets and use them synchronously,
because ASAP7 scan flops have no asynchronous reset. What each reset does at
the ports is given in the Interface document, section 3. The domains behave
as follows:

* A core reset clears the core domain. After its release the lookup sweeps
  the 256 tag sets and 64 TLB sets in parallel, and ``req_sweep`` stays high
  until the sweep ends, which waits for the generation counts of section 6.3.
  The ring domain keeps running and answers core registers with the error
  bit. Stores that the NoC has already taken survive, and every other request
  inside the core is lost.
* A ring reset clears the ring stages only. The core domain keeps running.
* The power-on reset (Interface document, section 3.3) also clears the
  generation bit and the counts of section 6.3, which the core reset leaves
  as they are. The lookup tells it from a short overlap of the two resets by
  a 64-stage shift chain of both synchronized resets low, which needs no
  reset of its own and fills with known values.

4.3 Modes
---------

The modes are listed below. Chains never mix clock domains.

======  ========  =============  ==============  ==================================================
Mode    scan_en   core_clk       ring_clk        Checked
======  ========  =============  ==============  ==================================================
func    0         1111 ps        10000 ps        Setup at SS, hold at SS and FF
shift   1         10000 ps       10000 ps        Setup at SS, hold at SS and FF
======  ========  =============  ==============  ==================================================

===============================
5. Pipeline
===============================

A load hit passes the edges below, counted from the edge that accepts it.
The response must leave within 8 cycles, and the pipeline uses all 8. One of
them is the banks' command stage, which gives the route from the lookup's
edge-3 registers to the banks a cycle of its own.

====  ======  ===========================================================================================
Edge  Level   Action
====  ======  ===========================================================================================
0     lookup  Request registered in the lookup's request stage S0. The top registers its store data and
              store slot
1     lookup  Arbiter picks a woken replay, a fill beat, the held store or S0, and clocks the TLB and tag
              addresses into the macros. Banks write store bytes into their store buffer
2     lookup  TLB and tag words registered
3     lookup  VPN compare, PPN select, tag compare, sector check, hit way and park decision registered.
              Banks register the slot's write source (store or fill slot), sent from the edge-2 registers
4     bank    Every other ``lk_`` input registered in the command stage, and the registered store or fill
              slot read into the write source register
5     bank    Data macros clocked with the set and the hit way's enables
6     bank    Sector data registered
7     bank    Words steered to lanes and registered at ``lane_data``
8     top     Four lane buses ORed into the response register
====  ======  ===========================================================================================

The compare at edge 3 is built as sixteen physical tag compares against the
four PPN candidates, selected by the TLB hit, so the TLB compare and the tag
compare run side by side. This step is fixed at one cycle.

Acceptance means issue. ``lsu_req_ready`` is driven from a register and is
high only when the slot of the next accepted request is free, under the rules
of the Interface document, section 4.1. A request in S0 is always issued at
edge 1. Otherwise the arbiter gives the slot, in this order, to nothing (the
write slot after a partial store), a fill beat, a translation response, the
held store, and the lowest woken replay-queue slot. Each of these claims its
slot one cycle ahead by holding ``lsu_req_ready`` low. A partial store reads
at edge 5, merges its bytes and writes at edge 6, so the slot after it is left
empty. A full-sector store writes without reading.

Every bank registers the lookup result where it enters the bank, with no
logic ahead of these registers. The lookup sends each slot's write source,
its store slot, fill slot and whether it is a fill beat, a cycle ahead from
its edge-2 registers, and the bank registers it at edge 3. At edge 4 the
bank reads that store slot, or that fill slot with every byte enabled, into
a write source register, so the 4:1 select across the bank's width starts at
bank registers and not at the end of the top wire. The macros' write data then
passes only the byte merge after a register. The register is held through
the write slot of a partial store, whose merge at edge 6 needs the store
bytes. The slots are read at edge 4, ahead of any reuse. The lookup frees a
store slot at edge 3, and the next store writes it at edge 5 at the
earliest. The way select of the macro read data is an AND-OR from
one-hot way registers of each half.

The partial-store and store-guard rules act on the request that the same
edge accepts, so the register that drives ``lsu_req_ready`` must see
``lsu_req_`` before that edge. The top therefore passes the LSU request
straight to the lookup, which registers it in S0 at edge 0 and loads its
ready register at the same edge. The store data and slot stay in the top's
store stage register for the banks. The timing is given in the Interface
document, section 9.2.

Write-through data leaves each bank through an 8-entry buffer, sized for the
round trip of ``noc_req_ready`` (about six cycles) and counted in the bank's
cells, so stores also run at one line a cycle. The lookup pushes a store's
WRITE header into its order queue at edge 4 and every bank pushes the data
at edge 5. The header stream and the four bank buffers are popped together.

Fill beats enter a two-slot buffer in the top, and a slot is freed by the
lookup's LK_FILL command for that slot. A slot turns round in about six
cycles, so the two-slot buffer sustains about one beat every three cycles at
the fill port.

===============================
6. Replay and Miss Handling
===============================

A load that misses translation or data parks in the replay queue with its
payload (276 bits) and the event it waits for. The wake events are:

* the translation of its VPN is written,
* the fill of its miss entry is written,
* a miss entry becomes free,
* a way of its set unlocks,
* a translation entry becomes free.

Every event wakes every entry that waits for it, so no parked load is left
without a wake-up. A woken entry replays through the arbiter and is decided
again at its edge 3. A partly hitting line parks whole and rereads its hit
sectors after the fill.

6.1 Miss table
--------------

The miss table has 16 entries and holds at most one live entry a line. A READ
fetches the sectors that the load wants and that are not valid. A load whose
line has a live entry merges with it and waits for its fill, even when it
wants other sectors, and after its replay it may miss again. The table is
checked for a free entry before a victim is chosen, so a load that finds the
table full and its set locked waits for a free entry.

The victim is an unlocked invalid way of the set if there is one, and
otherwise any unlocked way. A sector miss on a line that is present takes no
victim. Its entry uses the line's own way and keeps the valid sectors, and the
first beat writes the tag word with those sectors and its own. A way is locked
while a miss entry owns it and until every load woken by that entry's fill has
replayed. A present line whose way is locked by another line's miss can still
hit, and a sector miss on it waits for the way to unlock. If every way of the
set is locked, the load waits for an unlocked way.

The tag macro has one port, so the new tag word is written with the first
fill beat, in that beat's slot, and the old line stays readable until then. A
fill beat writes the tag word at edge 1 of its slot and its bank's two macros
at edge 5, so requests ahead of it read the old tag and data and requests
behind it read the new ones. At the edge 3 of the last beat the miss entry is
freed, and the loads waiting for its fill are woken and take the way lock,
together with those waiting for a free entry. A replay keeps its queue slot
from edge 1 to edge 3 and parks again in the same slot. A woken load releases
its way lock at its own edge 3, and when the last one has done so the way
unlocks and wakes the loads waiting for a way of the set.

6.2 Translation table
---------------------

Translation misses are held in a translation table of four entries, one per
outstanding L2 TLB request, and requests of one VPN share an entry. A load
that misses translation while the table is full, with no entry for its VPN,
waits for a free entry and sends its request after it replays.

An L2 TLB response enters a one-entry response register and claims an issue
slot like a fill beat. In its slot it writes the micro-TLB at edge 1 and
clears the last-store page (section 7), and at edge 3 it frees its entry and
wakes the loads waiting for its VPN and for a free entry. Every wake event is
thus raised at the edge 3 of exactly one pipeline item, so a load never parks
in the cycle of its own wake event. A faulting translation is not written into
the micro-TLB. Its waiters are woken marked as faulted, and each replay ends in
a fault response without a new request. A held store waiting for it ends with
LK_STORE_DROP.

6.3 Generation counts
---------------------

The lookup counts the outstanding fill beats (7 bits) and translations
(3 bits) for each value of the generation bit, in registers that only a
power-on reset clears. A READ adds its number of sectors and an L2 TLB request
adds one, and every beat or translation accepted subtracts one from the count
of its own value, whatever the current generation. A READ is counted when
the NoC takes it (Interface document, section 9.2). The sweep after a core
reset ends only when both counts of the value that the release has taken up
are zero. During the sweep the fill and translation ports keep their normal
flow and drop every response they accept, so the counts can drain.

6.4 Decisions of the protocol models
------------------------------------

The rules of sections 5 to 7 are those that the protocol models check. Seven
of them come from counterexamples and are listed in the design review table:
the generation counts, the fifth wake event, the store match on every busy
queue entry of the line, the store guard at acceptance, the clearing of the
last-store page, the translation slot, and the wake at edge 3. The models
also confirm the empty write slot after a partial store and the store hold
behind a pending miss.

===============================
7. Store Ordering
===============================

Stores keep their order against every older request to the same line. The
visible rules are given in the Interface document, section 8. They rest on
the mechanisms below.

* The last-store page register holds the VPN of the last store that
  translated. A store sets it at edge 3 unless a translation was written
  since its edge 1, and every micro-TLB write clears it.
* The store guard is decided at acceptance. A store whose VPN differs from
  the last-store page, or whose line matches (conservatively, by set index) a
  live miss entry, a busy replay-queue entry or an older load in S0 or at
  edge 1 or 2, holds ``lsu_req_ready`` low until its edge 3, so nothing
  younger is in flight if it is then held.
* The store hold register takes a store that misses translation at edge 3,
  or whose line matches a live miss entry or a busy replay-queue entry. It
  keeps ``lsu_req_ready`` low, sends the store's translation request as soon
  as an entry is free, and issues after fill beats and translations but ahead
  of woken replays, once the translation is present and no entry of the line
  remains. Younger loads never hold a store.
* A store writes only the sectors of its line that are valid. A store that
  misses the line, or finds its sector invalid, is written through only.
* The write-through buffers and the header stream keep acceptance order up to
  the NoC, which keeps the order of a WRITE and a later READ of one line.

Stores cannot park, because a store's payload (1,152 bits with data and byte
mask) does not fit the 276-bit replay row.

===============================
8. Floorplan
===============================

8.1 Arrangement
---------------

The floorplan follows the data flow. The lookup stands between two columns of
banks, so its result reaches every bank through a channel of at most 10 um.
The LSU stage and the lane merge lie in a south strip above the LSU pins, and
the NoC request stage and the fill buffer lie in a north strip under the NoC
pins. The arrangement as placed is shown below (sizes in um).

::

                       north edge: noc_ pins, l2tlb_ pins above the lookup
    +-------------------------------------------------------------------------+
    | north strip 20.0: NoC request stage, fill buffer, counters, ring        |
    +------------------------------+----+------+----+-------------------------+
    | u_bank0 (R0)  260.6 x 108.3  |    |      |    | u_bank1 (MY)            |
    +------------------------------+8.6 |u_look|8.6 +-------------------------+
    |           channel 9.4        |    | up   |    |      channel 9.4        |
    +------------------------------+    | 51.0 |    +-------------------------+
    | u_bank2 (R0)  260.6 x 108.3  |    | x    |    | u_bank3 (MY)            |
    |                              |    |226.5 |    |                         |
    +------------------------------+----+------+----+-------------------------+
    | south strip 49.4: LSU stage, response delay, lane merge, response       |
    +-------------------------------------------------------------------------+
                       south edge: lsu_ pins
    west edge: ring_, scan_, ring_clk and reset pins

8.2 Partition sizes
-------------------

Each partition is sized at 56% utilization with its macros counted. The
macro areas come from the LEF sizes in section 2. The plan's estimate took the
planned cell counts plus 2% spares at a mean of 0.151 um² a cell, assuming a
quarter of the cells are scan flops of 0.365 um² (``SDFHx1``) and the rest
average 0.08 um². That estimate is shown below.

==============  ========  =========  ============  =============  ===========  ============  ================
Level           Cells     Cell area  Macros        Macro area     Total        At 56%        Outline
==============  ========  =========  ============  =============  ===========  ============  ================
moire_bank      20,400    3,083      8             11,236         14,319       25,569        250.0 x 102.3
moire_lookup    19,380    2,929      14            3,049          5,978        10,675        49.8 x 214.6
moire_l1d own   14,790    2,235      0             0              2,235        strips        569.8 x (50+20)
==============  ========  =========  ============  =============  ===========  ============  ================

Areas are in um², and every figure of this table is an estimate. Both
partitions synthesized larger than the estimate (section 11), so each
outline is sized from its synthesized area instead. The areas were frozen
with the RTL, at 27,415 um² for the bank and 10,978 um² for the lookup, from
the synthesis before the bank's slots were gated in groups of neighbouring
bits (section 11), which added about 100 clock gates. Synthesis buffers are
left out, because placement rebuffers, flops count at the area of their scan
twins, 2% spares are added, and the macros are counted at their LEF size. The
bank height is chosen so that the die comes out at 2:1, and the lookup spans
both bank rows and the channel between them, with its width following from
its area. The partitions as placed are listed below. The utilization at start
is measured after the scan swap, before placement.

==============  ================  ================  ===========  ===========
Level           Core (um)         Die (um)          Core (um²)   At start
==============  ================  ================  ===========  ===========
moire_bank      258.39 x 106.11   260.55 x 108.27   27,418       56.1%
moire_lookup    48.87 x 224.37    51.03 x 226.53    10,965       56.0%
==============  ================  ================  ===========  ===========

8.3 Outline
-----------

The top's own area is set by its wiring, not by its cells. The outline is the
partitions, the channels and the two strips. The die is 591.84 x 295.92 um
(2:1), against the estimate of 569.8 x 284.6 um. Its width holds two bank
columns of 260.55 um, the lookup of 51.03 um, two channels of 8.64 um and
side margins of 1.22 um. Its height holds the south strip of 49.39 um, the
lookup of 226.53 um, which spans both bank rows and the 9.43 um channel
between them, and the north strip of 20.00 um.

The die of 175,137 um² holds 26,552 um² of standard cells and 47,993 um² of
SRAM macros after the top's first placement, a whole-die utilization of
42.6%. The top's own cells fill 7.7% of its core outside the partitions.

8.4 Strips, channels and tracks
-------------------------------

The horizontal capacity of the top is counted on M4 (48 nm pitch) and M6
(64 nm), plus a quarter of M2 (36 nm), which cell pins mostly take. That gives
about 43 horizontal tracks a micrometre. Partitions route on M1 to M6 and the
top on M1 to M7, so a top wire crosses a partition only vertically, on M7.
The track use at each place that limits the floorplan is listed below, as
estimated on the planned outline of section 8.2.

===================================  ===========  ==========  ===========================================
Place                                Capacity     Demand      Main signals
===================================  ===========  ==========  ===========================================
South strip, 50 um, at the centre    2,170        1,180       1,024 lane wires between the column pairs
North strip, 20 um                   870          310         256-bit fill bus and control
M7 over a south bank (250 um)        3,900        1,320       North bank ``lane_data`` and ``st_``
M7 over a north bank                 3,900        550         South bank ``wt_`` and ``fill_``
Vertical channel, 10 um              430          212         ``lk_`` to the two banks of a column
===================================  ===========  ==========  ===========================================

The global router takes the top layer of its range as blocked wherever the
layer below it is obstructed, which would leave M7 without tracks over every
partition. The top is therefore routed globally on M2 to M8 with the whole
capacity of M8 taken away, and in detail on M2 to M7. The router counts far
fewer usable M7 tracks over a bank than the layer's pitch gives, about seven
a micrometre with M7 at its whole capacity. The bank's lane and store pins,
and its write-through and fill pins, are therefore spread evenly along its
edges in bit order, and a wire that crosses a bank must cross it straight.

A north bank's lane bus crosses the bank below it on M7 and meets that bank's
bus at the same x, so the first OR needs no horizontal wiring. Each column's
OR is a module of its own (``moire_top_lane_or``), whose gates are placed
under the south bank's pins. The two column
pairs then meet across the centre of the south strip, which sets its height.
The response pins of each lane lie between its two column-pair positions.
Store data reaches a north bank over the bank below it, and write-through data
leaves a south bank over the bank above it. The ``noc_req_`` data and
byte-mask pins lie above each bank column in line with that column's ``wt_``
pins, and ``noc_fill_``, the NoC control and ``l2tlb_`` lie near the centre,
so the north strip carries only the fill bus and control across.

The ``lk_`` bus is one set of lookup outputs. The lookup takes M1 to M6, so
the top cannot cross it sideways, and the ``lk_`` pins are placed on the
lookup's south end. From
there it runs along the south strip into both vertical channels and up to the
banks, about 200 um to a north bank.

8.5 Pins
--------

Pins are placed by script on the sides below. Pins on a horizontal edge use
the vertical layers, and capacity counts one pin for every two tracks. The
lengths and capacities below are those of the planned outline.

===================  ===========  ======  ==========  ================================================
Level and edge       Length (um)  Pins    Capacity    Ports
===================  ===========  ======  ==========  ================================================
Top, south           569.8        2,486   10,390      ``lsu_``, ``clk``
Top, north           569.8        1,541   10,390      ``noc_``, ``l2tlb_``
Top, west            284.6        130     5,190       ``ring_``, ``scan_``, ``ring_clk``, resets
Bank, south          250.0        1,315   6,080       ``lane_data``, ``st_``
Bank, north          250.0        548     6,080       ``wt_``, ``fill_``
Bank, lookup side    102.3        220     1,860       ``lk_``, ``clk``, ``rst_n``, ``bank_index``, scan
Lookup, south end    49.8         500     1,210       ``req_``, ``lk_``
Lookup, north end    49.8         231     1,210       ``fill_``, ``miss_``, ``l2tlb_``, ``ring_``
===================  ===========  ======  ==========  ================================================

8.6 Macro placement
-------------------

Each bank places its eight macros in one row along its north side, as four
mirrored pairs (one pair a way, MY on the left and R0 on the right) whose pins
face a logic channel of about 10 um. The row is about 190 um long with 2 um
halos. The remaining 60 um at the lookup side holds the command stage, the
store buffer, the write source register and the write-through buffer, and a
band of about 14 um along the south edge holds the sector register, the merge
and the lane registers. Banks in the east column are mirrored (MY).

The lookup places its six payload macros at its south end, next to the
arbiter and the ``lk_`` pins, and the TLB and tag macros above them around the
centre row. The payload macros hold ``lk_word_offset`` bits, which leave on
the south end. With one payload macro at each north end, the lookup's first
placement missed timing by 87.7 ps on the wire from those macros to the
``lk_word_offset`` pins.

===============================
9. Clocking and Power Grid
===============================

9.1 Clock distribution
----------------------

``clk`` enters at the centre of the south edge, beside the lookup's foot. Each
strip has a tree of its own from a root buffer in the strip, and the north
strip's root is fed by a trunk up the lookup's east channel. Every clock gate
of the top drives a tree of its own, and each gated group and each leaf of
ungated registers is delayed by buffers until it meets the latest group.
Buffer chains from the port feed the lookup's clock pin at its south end and
the banks' clock pins on their lookup side, each padded until the
partition's registers meet the mean of the top's registers. Each partition
builds its own tree. Port
registers of the partitions are checked for skew by sign-off. ``ring_clk``
enters on the west edge and serves only the ring stages in the north strip and
at the lookup's north end.

Nearly every register of a bank sits in a store, fill or write-through buffer
slot, and the bits of a slot follow their pins along the whole edge of the
bank. With one clock gate a slot, each gated subtree spanned the bank, and the
first tree of the bank with evenly spread pins left 177 ps between slots and
needed 9,654 hold buffers (bank routing record, run 7). Each slot is
therefore gated in eight groups of neighbouring bits (32 data bits and their
4 byte mask bits), with one clock gate a group, so that every gated subtree
stays within about a quarter of the bank's width.

9.2 Power grid
--------------

The static drop limit of 3% a rail is divided between the levels, because
their drops add: 1.5% (10.5 mV at 0.70 V) for each partition and 1.5% for the
top. Each partition has M1 and M2 rails, M5 and M6 straps, and ends in M6
straps that are its supply pins. The top adds M7 straps over the whole die and
drops to the partitions' M6 straps. The supply estimates for the analysis are
listed below, with 5 mW per 256x128, 2 mW per 256x34 and 1.5 mW per small
two-clock macro, and an assumed 0.5 uW a cell for the logic.

==============  ==========  ==========  ==========  =============  ==========
Level           Macros      Macro mW    Logic mW    Current (mA)   Drop (mV)
==============  ==========  ==========  ==========  =============  ==========
moire_bank      8           40.0        10.2        72             10.5
moire_lookup    14          23.0        9.7         47             10.5
moire_l1d own   0           0           7.4         11             10.5
Die             46          183.0       57.9        344            21.0
==============  ==========  ==========  ==========  =============  ==========

The logic figures are estimates that the workload run's activity replaces.
The die current includes all four banks.

The straps of each grid are sized from the current that reaches them. The
sign-off analysis feeds a partition at its M6 pins and the top at its M7
pins, so the drop of a level lies in the layers below its pins. The layers'
sheet resistances are those of the sign-off analysis (M5 0.463, M6 0.38 and
M7 0.401 ohm a square, V6 8.2 ohm a cut). The grids and their worst drops
are listed below, from the powers of the workload run (bank 72 mW, lookup
93 mW, 400 mW in all).

==============  =========================  ========  =========  ===========================================
Level           Straps                     Width     Pitch      Reason
==============  =========================  ========  =========  ===========================================
partitions      M5 and M6, supply pins     0.120 um  5.40 um    bank 0.65% VDD, 0.72% VSS (bank run 10)
                                           0.288 um
lookup          M5 over payload macros     0.120 um  1.08 um    2.1 mA a macro on four straps (estimate)
top             M7, supply pins            0.288 um  5.44 um    5.1 mA a bank M6 pin, see below
==============  =========================  ========  =========  ===========================================

A replay payload macro is 6.1 um wide, so the 5.4 um pitch gave it one M5
strap of each net and its 2.1 mA dropped 20 mV there (2.82%, lookup run 9).
At the top, the analysis lays each bank's current (103 mA) on its 20 VDD
pins at one column, and the current runs along the 0.288 um M6 pin to the
nearest M7 strap, at most half the M7 pitch away: 15 mV along M6 and 1 mV
in the cuts at a pitch of 10.88 um (2.35%, top run 21), and about 8 mV and
2 mV at 5.44 um (estimates).

===============================
10. Port Budgets
===============================

10.1 Top level
--------------

The top's budgets are the specification's. A path from a top port to a top
register has the clock period less the setup uncertainty (1081 ps) less the
external delay. The top-level budgets and what they leave inside are listed
below.

=====================  ===========  ===========  =============================================
Ports                  Input        Output       Inside the top
=====================  ===========  ===========  =============================================
``lsu_req_``           500 ps                    passed to the lookup (section 10.2)
``lsu_req_ready``                   450 ps       from the lookup (section 10.2)
``lsu_rsp_``                        450 ps       631 ps from register to pin
``noc_``               610 ps       610 ps       471 ps each way
``l2tlb_``             555 ps       555 ps       passed to the lookup (section 10.2)
``ring_``              4 ns         4 ns         ring_clk, 10 ns period
``scan_`` (shift)      4 ns         4 ns         10 ns period
=====================  ===========  ===========  =============================================

10.2 Partitions
---------------

Partition budgets split each crossing path of 1081 ps between the partition
and the top. They are read from flat timing of the routed levels
(``make port-budgets``): the maxima on top run 21 with bank run 10 and lookup
run 9, the minima again on top run 25 with bank run 14 and lookup run 13,
which gives for every partition pin the latest and earliest arrival at the
partition's own loads and, for an output, the time that the path still takes
after the pin. Each figure counts from the partition's mean register clock
arrival, as the SDC does, and the budget is the worst bit's figure rounded up
by a few ps. An input budget is the time outside before the pin, an output
budget the time outside after it. The budgets are listed below, with the
derived worst bit in parentheses where it differs.

===================================  ==============  ============  ===============================================
Ports                                Maximum         Minimum       Path outside the partition
===================================  ==============  ============  ===============================================
lookup ``req_`` inputs               720 (714)       -15 (-12)     LSU stage register, ``lsu_req_`` pins
lookup ``req_va``, valid, store      610 (605)       -15 (-12)     LSU stage register
lookup ``req_partial``               850 (839)       40 (44)       LSU stage and its byte-mask AND
lookup ``req_`` outputs              570 (564)       0             into the LSU stage
lookup ``lk_`` outputs               480 (see text)  0             top wire into the banks' command stage
bank ``lk_`` inputs                  640 (627)       60 (70)       lookup registers and top wire
bank ``lk_sector_mask``              500 (486)       60 (100)      the same
bank ``st_`` controls and mask       530 (518)       -15 (30)      LSU stage to a north bank over the south one
bank ``st_data``                     320 (312)       -30 (-28)     the same
bank ``fill_`` controls              610 (601)       40 (61)       fill buffer to a south bank over the north one
bank ``fill_data``                   660 (654)       20 (25)       the same
lookup ``fill_``                     220 (215)       35 (43)       fill buffer above the lookup
bank ``lane_data``                   720 (709)       0             top wire, two OR levels, response register
bank ``wt_`` outputs                 240 (225)       0             top wire to the NoC stage's skid register
bank ``wt_ready``                    560 (547)       95 (101)      lookup registers through the NoC stage
lookup ``miss_`` outputs             510 (501)       0             NoC request stage
lookup ``miss_ready``                180 (168)       45 (53)       NoC stage skid register
lookup ``miss_sent`` inputs          210 (201)       0 (34)        NoC stage register in the north strip
lookup ``l2tlb_rsp_`` data           770 (759)       -30 (-18)     ``l2tlb_`` pins and the north strip
lookup ``l2tlb_rsp_id``              660 (654)       -30 (-17)     the same
lookup ``l2tlb_`` ready and valid    625 (617)       -30 (-25)     the same
lookup ``l2tlb_`` outputs            610 (600)       0             the same
bank ``rst_n``                       450 (443)       75 (81)       top synchronizer
lookup ``rst_n``                     230 (219)       30 (37)       top synchronizer
lookup ``ring_``                     4 ns            0             ring_clk, 10 ns period
partition ``scan_`` (func, idle)     555             0             half a period each way
===================================  ==============  ============  ===============================================

The output minima stay at 0, although flat timing of top run 25 reads them
negative (down to -83 ps on the bank's ``wt_data`` at SS and -82 ps on the
lookup's ``lk_lane_mask`` at FF): the outside path then needs hold delay,
which the top's own hold repair adds on its wires. In shift mode every input
keeps its functional minimum, since the shift clock runs on the same trees.

The minimum budgets of the lookup's request and L2 TLB inputs are negative,
because the lookup's clock arrives after the top's LSU stage and the
registers of the ``l2tlb_`` ports (top run 21 missed hold on ``lsu_req_va``
into the lookup by 44 ps at SS), so the lookup holds those inputs itself.
The maximum of the lookup's ``lk_`` outputs was derived for the banks of
run 10, whose macros took the result in the same cycle (996 ps for
``lk_op``). With the banks' command stage (design review I5) it is the top
wire (up to 350 ps for ``lk_lane_mask``), the bank's 65 ps to its command
register or 275 ps to the write source register, less the 30 ps by which
the lookup's reference arrives after the bank's. Since the write source
moved a cycle ahead (design review I6), ``lk_op`` and the
``lk_source_`` ports feed only registers in the bank and take the 640 ps of
the other ``lk_`` inputs. That figure is not derived for the new ports,
which leave from the lookup's edge-2 registers at its south end like the
rest of the bus. In the shift mode every
partition input has the 4 ns shift budget as its maximum and a minimum of
0, as the specification's shift limits ask. The implementation constraints
take the lower of the two minimums, so that hold repair covers both modes,
on every input but the bank's 256 ``fill_data`` bits, which keep their
functional 40 ps: their hold buffers against 0 took the bank's setup after
global route's repair from -33.1 to -115.0 ps (bank routing record, run 13), so
their shift hold at the bank stays open.
Output minimums are left
at zero, which asks each output to change no earlier than the hold
uncertainty after the reference. Read on top run 22, the worst bits would
ask for negative minimums, that is outputs held past the reference: bank
``lane_data`` -77 ps and ``wt_`` -102 ps at SS, lookup ``lk_warp`` and
``lk_reg`` -89 ps at FF, ``miss_`` -50 ps and ``req_store_slot`` -50 ps at
FF. These are the top's hold misses into its response and NoC registers,
and the top holds them itself for now.

===============================
11. Implementation Rules
===============================

The rules below hold at every level, in A0 and in B0.

* Utilization starts at 56% in each partition, spares included. Channels
  between partitions are at most 10 um.
* SLVT cells are at most 25% of each level's cells. Flops and clock buffers
  are LVT.
* Partitions route on M1 to M6 and the top on M1 to M7.
* Macros keep a 2 um halo and the orientations of section 8.6.
* Spare groups of gates and scan flops make at least 2% of each level's cell
  area, are clocked from existing leaves of each clock in the level, are
  stitched into the scan chains at A0, and lie within 25 um of every logic
  cell.
* Every timing exception has a written reason, and there are no blanket false
  paths.

An existing leaf is read as a leaf of the clock's tree as built in A0, so that
B0 changes no clock net: ungated, from a clock port of the level, and at the
tree's leaf level. Such a leaf clocks working registers, or else the tree
builder built it for spare flops alone and drives it from a tree net that
clocks no register itself. A spare flop joins a leaf of working registers
when one of that leaf's sinks lies within 20 um; farther away it keeps its
own leaf. The bank's only ungated working registers stand around the
read-way registers, and with every spare flop moved onto their leaves one
leaf carried 52 spares over 150 um, with 768.5 ps of clock slew and 32
pulse-width misses (bank run 13). A net hung below a leaf for spares, a
buffer added after the tree, or a leaf behind a clock gate fails the spare
report.

A spare group of two scan flops, four NAND2, four NOR2, two AOI22 and two
inverters takes about 1.45 um². A square grid of groups at a pitch of 35 um
keeps every point within 25 um of a group. The count that each level needs is
derived below.

==============  ============  ===============  ================  ==============
Level           2% of area    Groups at 2%     Groups by reach   Groups placed
==============  ============  ===============  ================  ==============
moire_bank      62 um²        43               24                43
moire_lookup    59 um²        41               14                41
moire_l1d own   45 um²        31               61                61 (4.0%)
==============  ============  ===============  ================  ==============

The top needs more than 2% because its cells are spread over the two strips
(17 columns by two rows in the south strip, 17 by one in the north) and the
repeaters in the two vertical channels (five groups each).

The scan chains are listed below. Chain lengths are estimates from the
planned flop counts.

==============  ===============  ==============  =========================
Level           core_clk chains  ring_clk chain  Flops a chain (estimate)
==============  ===============  ==============  =========================
moire_bank      2                0               2,750
moire_lookup    2                1               2,000 and 150
moire_l1d own   2                1               2,250 and 150
Top ports       12               2               14 chains in all
==============  ===============  ==============  =========================

The assignment of the chains to the top's scan ports is given in the Interface
document, section 2.6.

The first-synthesis figures of each level are listed below. Logic cells are
the cells less the synthesis buffers and tie cells, and the top's figures
leave out the five partition instances. The lookup is listed at the planned
depth of 32 and at the chosen depth of 24 (section 2).

==================  ==========  ===========  =======  ==========  ======  ==========
Level               Cells       Logic cells  Flops    Cell area   SLVT    Estimate
==================  ==========  ===========  =======  ==========  ======  ==========
moire_bank          32,261      27,349       5,545    4,005 um²   15.3%   20,000
moire_lookup, 32    23,016      21,022       4,062    3,054 um²   15.0%   19,000
moire_lookup, 24    21,777      19,809       3,901    2,895 um²   19.4%   19,000
moire_l1d own       15,586      13,699       5,339    2,268 um²   25.8%   14,500
==================  ==========  ===========  =======  ==========  ======  ==========

The top's synthesized SLVT share is above the limit of 25%, and its share
after placement is still to be reported.

The RTL is frozen at commit efe5767, after the last changes that the first
routed runs called for: the NoC request stage's ready derivation (design
review I3) and the bank's slot clock gates in groups (section 9.1). A later
RTL change needs a reason from a report, a review finding or a failing test,
and the core areas of section 8.2 stay as frozen with it. The banks' command
stage of section 5 is such a change, made for the setup misses of the routed
runs (design review I5).

===============================
12. The B0 Changes
===============================

A0 tapes out without two changes that B0 adds:

* Arbitration. A0 gives woken replays strict priority over new requests. B0
  lets a new request win unless the replay-queue occupancy is at least three
  quarters of REPLAY_DEPTH.
* Status flag. B0 adds a sticky, write-one-to-clear replay-queue-full flag on
  STATUS bit 6.

Both are spare-cell ECOs on the routed A0 lookup database. Each takes fewer
than 30 gates from placed spares. No instance is added, moved or remastered,
the clock tree stays as it is, a used spare flop joins an existing scan chain,
and any net may be rerouted. The front-end and local-interconnect layers must
XOR clean against A0. Synthesis would remove a constant read bit, a write
decode that nothing uses and a select that it can fold, so A0 keeps the nets
that B0 taps as named hooks through synthesis and layout. The hooks are
listed below.

==========================  ======================================================  ===============================
Hook                        A0 content                                              B0 use
==========================  ======================================================  ===============================
Occupancy count             Registered replay-queue occupancy, also STATUS[5:0]     Three-quarters-full compare
Arbiter select              One net, "woken replay wins", buffered after the hook   Gated by the occupancy compare
Reserved status bit         A read-hold flop for STATUS[6], fed from a tie cell     Driven by the sticky flag
Status write-one strobe     Decoded write strobe of STATUS, with a kept load        Clears the flag
Held candidate              Replay candidate's valid register, buffered before it   Gated by the replay issue
                            leaves the last candidate out of the next choice
Replay issue                Issue of the replay candidate, through a buffer cell    Gates the held candidate
==========================  ======================================================  ===============================

The B0 RTL is the patch ``eco/b0.patch``, which make applies to a copy of
the RTL (``make b0-rtl``). It changes two things:

* The arbiter select into the port's ready term is ``hook_replay_wins`` ANDed
  with ``occupancy >= 18`` (three quarters of REPLAY_DEPTH), so a woken
  replay closes the port only with the queue at 18 entries or more.
* The replay queue leaves the last candidate out of its next choice only
  when it issued (``hook_candidate_held`` ANDed with ``hook_replay_issue``).
  In A0 the candidate alternates with an empty cycle, which is harmless
  while a woken replay closes the port, but in B0 a lone woken load would
  miss an empty LSU slot of the wrong parity.
* A flag register ``full_seen`` in the status block is set in any cycle with
  ``occupancy == 24`` and otherwise cleared by the write-one strobe. The
  reserved read-hold flop loads it in place of the tie cell's 0.

The sticky flag is a spare core-domain flop on an ungated leaf of
``core_clk``. Each change is proved equivalent to the B0 RTL patch in
``eco/`` and signed off again at the same limits, with the frozen check
against A0. The ECO script is first run on the first routed A0 lookup, with
equivalence and crossings, long before A0 is signed off.

12.1 Spare Cells Used
---------------------

The ECO (``make eco-lookup-b0``) rewires spares of lookup run 11 after its
ECO stage. Each gate is the nearest free spare of its kind to the hook that it
serves: the arbiter buffer for the threshold, the held candidate's buffer for
the candidate gate, the drivers of the occupancy count for the full compare,
and the reserved read-hold flop for the flag. The flag's flop is the nearest
free spare that is clocked from the ``clk`` port through buffers alone, on a
leaf of working registers. Its scan input and output keep their nets, so it
keeps its place in its scan chain. Its reset is taken from the nearest net of
the ``rst_n`` buffer tree. The flop stores the flag true, and QN is its
complement.

The arbiter and candidate changes take 6 gates, and the flag takes 9 gates
and one flop (B0 ECO run 2). The cells are listed below, each at the lower
left corner of its placement.

=========  ======================  ===================  ================  =================================================
Change     Instance                Cell                 Location (um)     Output
=========  ======================  ===================  ================  =================================================
Arbiter    spare18_or2x2           OR2x2_ASAP7_75t_R    28.404, 53.460    occupancy[3] OR occupancy[2]
Arbiter    spare18_aoi22x1         AOI22x1_ASAP7_75t_R  27.000, 53.460    NOT (occupancy[4] AND any of occupancy[3:1])
Arbiter    spare18_invx2           INVx2_ASAP7_75t_R    26.784, 53.460    NOT occupancy[5]
Arbiter    spare18_nand2x1         NAND2x1_ASAP7_75t_R  26.136, 53.190    ``queue_high``, occupancy of 18 or more
Arbiter    spare18_and2x2          AND2x2_ASAP7_75t_R   28.080, 53.460    ``replay_wins_gated``, into the buffer u_replay_wins
Candidate  spare3_and2x2           AND2x2_ASAP7_75t_R   12.150, 52.920    held candidate AND replay issue, into u_candidate_held
Flag       spare20_or2x2           OR2x2_ASAP7_75t_R    27.648, 83.430    occupancy[5] OR occupancy[2]
Flag       spare19_or2x2           OR2x2_ASAP7_75t_R    27.864, 68.580    occupancy[1] OR occupancy[0]
Flag       spare20_nor2x1          NOR2x1_ASAP7_75t_R   25.488, 83.160    occupancy[5], [2], [1] and [0] all 0
Flag       spare20_and2x2          AND2x2_ASAP7_75t_R   27.378, 83.160    occupancy[4] AND occupancy[3]
Flag       spare19_and2x2          AND2x2_ASAP7_75t_R   27.540, 68.580    ``queue_full``, occupancy of exactly 24
Flag       spare29_nor2x1          NOR2x1_ASAP7_75t_R   24.840, 217.890   ``full_seen`` AND NOT the write-one strobe
Flag       spare29_or2x2           OR2x2_ASAP7_75t_R    26.784, 217.890   ``queue_full`` OR the kept flag
Flag       spare29_and2x2          AND2x2_ASAP7_75t_R   26.460, 217.890   ``rst_n`` AND the above, into the flop's D
Flag       spare14_flop1_core_clk  SDFHx1_ASAP7_75t_L   16.578, 216.540   NOT ``full_seen`` on QN
Flag       spare29_invx2           INVx2_ASAP7_75t_R    25.164, 217.890   ``full_seen``, into the read-hold flop for the tie
=========  ======================  ===================  ================  =================================================

12.2 Layer XOR
--------------

The B0 lookup GDS is compared with the A0 lookup GDS by an XOR of the whole
flattened top cell (``make b0-xor``, files given as ``A0_GDS`` and
``B0_GDS``). On each listed layer the XOR must be empty and both files must
hold the same number of shapes, because an instance stacked exactly on a twin
adds shapes without XOR area. A listed layer that is empty in both files
fails. The layers are listed below with their numbers in the ASAP7 layer map,
all of drawing purpose.

==========  =====  ===========================================================================
Layer       GDS    Reason
==========  =====  ===========================================================================
well        1/0    N-well, which changes with any cell that is added, moved or flipped
fin         2/0    Fins, which set the width of every device
Gate        7/0    Gate of every transistor
GCut        10/0   Gate cut, which splits a gate line between the devices of a cell
Active      11/0   Diffusion of every device
Nselect     12/0   N+ implant
Pselect     13/0   P+ implant
LIG         16/0   Local interconnect to the gates
LISD        17/0   Local interconnect to sources and drains
SDT         88/0   Source-drain trench contact under LISD
V0          18/0   Contact from local interconnect to M1. The router's lowest via is V1, so
                   every V0 cut belongs to a cell
SLVT        97/0   SLVT implant. The RVT, LVT and SLVT cells of one footprint differ on this
                   layer and LVT alone, so a threshold swap shows nowhere else
LVT         98/0   LVT implant, as for SLVT
BOUNDARY    100/0  Cell outlines. Not a mask, but it shows an added or moved cell by its place
==========  =====  ===========================================================================

M1 and every layer above it are left out, because a metal-only change may
reroute any net. M1 goes with them, since the router lands V1 on the cells'
M1 pins and a landing often reaches past the pin. In the A0 lookup 31,362
pieces of V1 landings lie outside the cells' own M1, and every M1 difference
between the B0 and A0 lookups lies inside a V1 landing. The layer map's
Dummy (8/0) and SRAMVT (110/0) are left out as well. The three standard-cell
libraries draw neither and the memories have no layout, so both layers are
empty at every level and would fail the XOR. Pin and label purposes are not
masks.

12.3 Spare Placement
--------------------

``make spare-placement`` lists every spare cell of each level's final
database, and of the B0 lookup once it exists, one CSV file a level with a
summary. A row gives the group, master, lower-left corner and orientation of
the spare, and for a flop its clock leaf net, the clock port behind that
net, and its scan chain and position. A position counts the level's own
flops from ``scan_in``, the first being 1, and a partition that a top-level
chain crosses adds nothing to it.

A B0 spare counts as used when a pin that A0 ties is no longer tied, or when
an output drives a load that it did not drive in A0. The share of cell area
and the largest distance from a logic cell to a group centre are measured as
in the spare report. The listing judges no limit. It fails when a level's
database is missing, when a chain cannot be traced, and when a B0 spare is
missing, added, moved or remastered against A0.

``make b0-xor-cases`` and ``make spare-placement-cases`` show both checks
failing on bad inputs made from the A0 lookup under ``tests/cases/``.

===============================
13. Verification
===============================

13.1 Testbench
--------------

The self-checking top-level testbench is written from the Interface document
by an engineer other than the RTL's author. Its scoreboard is the reference
model, a SystemVerilog package that predicts every response and every NoC
request. Every run checks the ordering rule, the handshake rules and the
8-cycle limit on each load hit. Each counterexample of the protocol models is
a case in the run that the design review table names. The runs are listed
below.

=============  ==========================================================================================
Run            Traffic and checks
=============  ==========================================================================================
workload       Sustained load hits. Prints ``FIGURE lines_per_kcycle`` and ``FIGURE load_hit_latency``
               and writes the activity for power
mixed          Loads, stores, misses, fills, partial stores and translation misses with random NoC and
               L2 TLB delays
wake_burst     A fill that wakes many parked loads, and fill bursts, while hits are accepted. A woken load
               meets a stream of hits with 17, 18 and 24 loads in the replay queue, one or two woken loads
               meet one empty LSU slot at either parity, and one meets a stream that parks an 18th load
gather         A 32-line gather (more lines than miss entries) and a 32-request column to one set
faults         A faulting load, a faulting store and a permission fault on a mapped page
core_reset     Core reset alone in mid-traffic with 16 misses and translations outstanding, old-generation
               responses, and a miss in the first cycle after the sweep. Core reset alone with STATUS
               bit 6 set, then a request and a STATUS read in the first cycle after the sweep
store_order    Stores behind pending misses and parked loads, and three stores to an untranslated page
               followed by a load of the first store's address
victim         Hits to the victim line between its miss and its first fill beat
wt_stall       A store stream against a stalling NoC, then requests queued behind a full request
               stage, which must leave one a cycle once the NoC takes them. Prints the store rate
ring           Every register, unknown addresses, forwarding, ring reset alone in mid-traffic, an access in
               the first ring cycle after reset, and accesses during a core reset. STATUS bit 6 set by a
               full queue, written with 0 and with 1, cleared while the queue stays full and at 16 points
               of its drain, and kept through a ring reset alone in mid-traffic
partial        Partial stores followed by requests to the same line in the next slots
translation    A fifth page while four translations are outstanding, stores to a page whose translation
               was replaced, and a load that parks for a free entry as the last translation arrives
=============  ==========================================================================================

Each build checks one stepping. The B0 design descriptions define
``MOIRE_B0`` for their bench, which then expects the B0 arbiter and STATUS
bit 6 of the B0 stepping. Every other build expects A0, with strict replay
priority and bit 6 read as 0. A woken load that goes first must be answered
within 24 cycles of its fill beat. Below the threshold in B0, each woken load
must be answered 8 edges after an empty LSU slot, the woken loads taking the
empty slots in turn, and a load that brings the occupancy to 18 must release
a waiting replay within 24 cycles.

The occupancy is not visible at the ports, so the model bounds it from the
loads outstanding. A load answered after edge 8 holds a queue slot from its
edge 3 until five edges before its answer, and the bounds leave one to three
edges of margin for a registered count. From them the model keeps the values
that bit 6 may hold in each cycle, and a STATUS read must return one of them
for some cycle between its request and its answer. The access cycle of a
write is not visible, so a clear that meets the last full cycle looks the
same as one that acts a cycle later, and the rule that the set wins is
checked only where the queue stays full through the whole write.

The probe build (``tb/probes.sh``, run in CI) is the same testbench with
checks bound inside the lookup, which the sign-off bench leaves out because
it may not reach inside the design: no two miss entries own one way or one
line, no request matches two ways, and the B0 arbiter hook forced low still
lets every woken load replay in an empty slot.

Mutants that the testbench does not catch are listed below, each with the
reason. The levels' mutant checks pass their bars with them.

=========  =====================================================  ===========================================================
Level      Mutant                                                 Reason
=========  =====================================================  ===========================================================
bank       ``sector_hit`` stuck at 1 in the load-hit read         A bank outside the sector mask then reads and steers
                                                                  words, but every active lane's word lies in a sector of
                                                                  the mask, so the lanes stay zero
bank       write-through read pointer bit 3 inverted at output    Delays the head WRITE one cycle when a buffer holds eight
                                                                  entries; the interface does not time WRITEs
bank       clock of one write-through entry's gate inverted       The group is written half a cycle early from inputs that
                                                                  are stable through the cycle, and an entry is read only
                                                                  in cycles after the one that writes it
bank       ``source_hold`` stuck at 0 in the hold of the write    The half flags are then reloaded in the write slot of a
           source register's half flags                           partial store, where the lookup sends no command and no
                                                                  flag is read, so the mutant is equivalent at the ports
top        ring ``ack_core`` hold term stuck                      Differs only for a 1-cycle core reset 27 or 28 cycles
                                                                  after the ring samples, where the answer is the no-error,
                                                                  zero-data outcome that Interface section 8.4 allows
top        ``fill_valid`` of bank 2 stuck at 1                    The beat's slot, sector and data registers load only on
                                                                  an accepted beat, so the bank rewrites the same data into
                                                                  the same slot
top        replay payload write clock of one column inverted      The row is written half a cycle early from inputs that
                                                                  are stable through the cycle
=========  =====================================================  ===========================================================

13.2 Protocol models
--------------------

The replay, miss and fill protocol is model-checked in Murphi (Rumur) before
the lookup RTL is written. ``make model`` runs both models outside continuous
integration, and each counterexample becomes a testbench case. The models and
their results are listed below.

==========  ==========================================  ================  ===================
Model       Size                                        States            Result
==========  ==========================================  ================  ===================
messages    Two lines of two sectors in one set of two  6,164,969         No error, 69 s on
            ways, each line on its own page, one TLB                      4 threads
            entry, one translation entry, two miss
            entries, two replay slots, two values, a
            NoC queue of one, two core resets
pipeline    Two lines of one sector in one set of two   997,046           No error
            ways, one TLB entry, one translation
            entry, two miss entries, two replay
            slots, two values, one core reset
==========  ==========================================  ================  ===================

The message model checks ownership, data, order and deadlock, with a message
that a state does not expect taken as an error. It leaves out timing (a
request is decided in one step), translation faults and permissions, and the
bank data paths, partial stores and write-through depth (a store writes one
sector, and the NoC queue stands for every write-through buffer). It takes
woken replays, held stores and new requests in any order, so the A0 and B0
arbiters are both covered. Progress is checked as an invariant that every
wait has an outstanding cause, because a full liveness search did not finish
within the time limit.

The pipeline model follows the lookup cycle by cycle with its tables and only
the stalls and bypasses of this specification: S0, edges 1 to 3, the bank
write of a partial store at edge 5, the ready register, the two-slot fill
buffer, the translation response register, the store hold register and the
last-store page. It checks that a load reads the newest older store, that no
younger store reaches edge 3 while an older one is held, that an accepted
request is never delayed, that the write slot stays empty, the table
invariants, and, by a liveness search, that a state with an empty queue and no
held store can always be reached. It leaves out sectors (a fill
is one beat, and partial hits do not occur), bytes (a partial store writes the
whole value but keeps the read-modify-write timing and its empty slot), NoC
backpressure, fill buffer flow control, translation faults, the B0 arbiter and
the edges after the bank read.

13.3 Sign-off
-------------

The installed ``signoff`` command is configured in ``signoff/`` for each
partition, for the top, and for the B0 lookup and top. A0 and B0 are done when
each passes at every level. Continuous integration runs the early sign-off of
every level on its placed database or synthesized netlist. The project's own
scripts cover the rest:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* flat timing across the hierarchy,
* a check of the placed design against the floorplan and scan targets
  (utilization, keep-outs, pin sides, macro orientation, chains, layers),
* a check that each B0 hook exists in the routed A0 lookup.

13.4 Own checks
---------------

The ``signoff`` command judges each level on its own. The project's own
checks measure what it leaves out, mainly timing across the partition
boundaries, and each is a make target in ``tests/checks.mk``. They read the
final netlist, SPEF and database of each level (``8_final.v``,
``8_final.spef``, ``8_final.odb``). Until a level has them, they read its
newest stage database, the timing checks with parasitics estimated from
placement, and each report names the files it read. With ``FINAL=1`` only the final files are
accepted. Every check runs on two threads, and a check that can't read an
input fails. The checks are listed below.

==========================  ==================================================  ===================================================
Target                      Measures                                            Fails on
==========================  ==================================================  ===================================================
``flat-timing``             Setup at SS and hold at FF in both modes, on the    Negative slack, a loaded net without parasitics or
                            top's netlist with every partition's, one corner    with two drivers, a read warning, an unclocked or
                            a session. The worst path into and out of each      unconstrained endpoint, a ready-loop pin over its
                            partition instance, and the ready-loop budgets      budget
``clock-tree-LEVEL``        Latest insertion delay of the rising edge at every  A register or macro on an unbuffered clock net, or
                            register and macro clock pin, by clock and by       reached by no clock
                            group (the level's own sinks, each partition
                            instance), with the timer's setup and hold skew.
                            The top is measured flat
``utilization-report``      Utilization of each level after the scan swap and   A partition that starts more than one point off
                            at the end, of the whole die, every channel         56%, a channel over 10 um, a pin off its planned
                            between partitions, and signal pins by side         side or off the edge, a missing database
``hook-check``              The six B0 hooks of section 12 in the lookup        A hook net that is missing or not driven as
                            database or netlist                                 planned, or that lacks its buffer, tie cell or kept
                                                                                flop
``scan-shift-LEVEL``        A random pattern shifted through every chain of     A chain that breaks in the trace, a bit that
                            the final netlist, the top with its partitions      arrives wrong at ``scan_out``, a signal with two
                                                                                drivers in the netlist
==========================  ==================================================  ===================================================

For flat timing the SPEF of the top and one SPEF of each partition instance
are joined into one flat SPEF. The timer reads a partition's SPEF at its
instance path, but it does not join a top net to the net behind the
partition pin, so the loads inside a partition would see none of the top's
wire. In the shift mode the timer passes no rising edge through a clock gate
whose test enable is held high. The flat session therefore holds the scan
enable high at the scan flops alone and leaves the gates' test enables free.

The write-through and miss ready loop of section 10.2 is judged in the
functional mode at SS. Each pin's latest arrival is counted from the mean
``core_clk`` arrival at the registers, at the driving cell inside the
partition for an output and at the first cell inside for an input. The
limits are listed below.

================================================  =========  ==============  ==============
Partition pins                                    Direction  Budget outside  Latest arrival
================================================  =========  ==============  ==============
``wt_valid`` of ``u_bank0`` to ``u_bank3``        output     540 ps          541 ps
``wt_ready`` of ``u_bank0`` to ``u_bank3``        input      810 ps          810 ps
``miss_valid`` and ``miss_kind`` of the lookup    output     400 ps          681 ps
``miss_ready`` of the lookup                      input      700 ps          700 ps
================================================  =========  ==============  ==============

``make own-checks`` runs every own check to its end and prints a summary, and
``make signoff`` builds every level to GDS, runs ``signoff`` whole on the
partitions and then on the top, and runs the own checks with ``FINAL=1``.
``make handoff`` collects the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and both SDC files of each level in ``build/handoff/LEVEL/``, with a
checksum list. Its LEF and Liberty are written from the final database with
its extracted SPEF, one corner a session.

Setup and hold of a level on its own, port budgets and the skew of port
registers, slew, capacitance and fanout, placement legality, coverage and the
other checks of ``signoff`` have no own script, so the clock tree check sets
no skew limit and the utilization report judges no placement. Each own check
fails on a bad input under ``tests/cases/``, and ``make check-faults`` shows
it.
