==============================
Moire-L1D Interface
==============================

Moire-L1D is the physically tagged L1 data cache and micro-TLB of one shader
core. It holds 128 KB in lines of 128 bytes (four 32-byte sectors), four ways
by 256 sets, and translates 48-bit virtual addresses to 45-bit physical
addresses through a 256-entry, four-way micro-TLB of 64 KB pages. It accepts
one coalesced line request a cycle from the load-store unit (LSU), returns
load data out of order, writes every store through to the network-on-chip
(NoC), and fetches translations from the L2 TLB. Control and status
registers are reached over a daisy-chained register ring.

The ports of the top level (``moire_l1d``) and of its two hardened
partitions (``moire_lookup`` and ``moire_bank``) are specified below.

===============================
1. Conventions
===============================

All core-domain ports are sampled and driven on the rising edge of ``clk``.
A valid/ready transfer takes place at a rising edge at which both valid and
ready are high. The sender holds valid and its payload stable from the cycle
it raises valid until the transfer, except that a reset of the sender's domain
withdraws it.

Cycles are counted in rising edges of ``clk``. Edge 0 is the edge that
accepts an LSU request, and edge N is the Nth rising edge after it. A signal
"registered at edge N" is the output of a register loaded at edge N and is
first sampled by the next stage at edge N+1.

Widths below use the sizes of the design package: 48-bit virtual address
(VA), 45-bit physical address (PA), 32 lanes, 4 sectors, 16 miss entries,
4 translation entries, 4 store slots and 2 fill slots.

===============================
2. Top-Level Ports
===============================

The top level ``moire_l1d`` has the ports below. The clock column names the
SDC clock that launches or captures the port. LSU pins lie on the south edge,
NoC and L2 TLB pins on the north edge, and ring and scan pins on the west edge.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

==============  =====  =====  ==========  ==========================================================
Port            Dir    Width  Clock       Description
==============  =====  =====  ==========  ==========================================================
clk             in     1      core_clk    Core clock, 900 MHz (1111 ps)
rst_n           in     1      async       Core reset, active low
ring_clk        in     1      ring_clk    Ring clock, 100 MHz (10 ns), asynchronous to ``clk``
ring_rst_n      in     1      async       Ring reset, active low
==============  =====  =====  ==========  ==========================================================

2.2 LSU request and response
----------------------------

The LSU request and response ports are listed below. All are in the
``core_clk`` domain.

===========================  =====  =====  ===============================================================
Port                         Dir    Width  Description
===========================  =====  =====  ===============================================================
lsu_req_valid                in     1      Request valid
lsu_req_ready                out    1      Request ready, driven from a register
lsu_req_va                   in     48     Virtual byte address of the line (bits 6:0 are ignored)
lsu_req_store                in     1      1 for a store, 0 for a load
lsu_req_sector_mask          in     4      Sectors touched by the request
lsu_req_lane_mask            in     32     Active lanes (loads)
lsu_req_word_offset          in     160    Lane i word offset within the line in bits [5i+4:5i] (loads)
lsu_req_warp                 in     6      Warp identifier, returned in the response
lsu_req_reg                  in     8      Destination register, returned in the response
lsu_req_data                 in     1024   Store data, byte b of the line in bits [8b+7:8b]
lsu_req_byte_mask            in     128    Store byte enables, bit b for byte b
lsu_rsp_valid                out    1      Response valid, one cycle per response
lsu_rsp_fault                out    1      Translation or permission fault
lsu_rsp_warp                 out    6      Warp of the request
lsu_rsp_reg                  out    8      Register of the request
lsu_rsp_lane_mask            out    32     Lane mask of the request
lsu_rsp_data                 out    1024   Lane i data in bits [32i+31:32i]
===========================  =====  =====  ===============================================================

2.3 NoC request and fill
------------------------

The NoC ports are listed below. All are in the ``core_clk`` domain.

===========================  =====  =====  ===============================================================
Port                         Dir    Width  Description
===========================  =====  =====  ===============================================================
noc_req_valid                out    1      Request valid, driven from a register
noc_req_ready                in     1      Request ready
noc_req_kind                 out    1      0 READ (miss), 1 WRITE (write-through)
noc_req_line                 out    38     Physical line address PA[44:7]
noc_req_sector_mask          out    4      READ: sectors to fetch. WRITE: sectors with enabled bytes
noc_req_id                   out    5      Bit 4 generation, bits 3:0 miss entry (0 for a WRITE)
noc_req_data                 out    1024   WRITE data, line aligned, 0 for a READ
noc_req_byte_mask            out    128    WRITE byte enables, 0 for a READ
noc_fill_valid               in     1      Fill beat valid
noc_fill_ready               out    1      Fill ready, driven from a register
noc_fill_id                  in     5      Identifier of the READ that the beat answers
noc_fill_sector              in     2      Sector carried by the beat
noc_fill_data                in     256    Sector data, byte b of the sector in bits [8b+7:8b]
===========================  =====  =====  ===============================================================

2.4 L2 TLB
----------

The L2 TLB ports are listed below. All are in the ``core_clk`` domain.

===========================  =====  =====  ===============================================================
Port                         Dir    Width  Description
===========================  =====  =====  ===============================================================
l2tlb_req_valid              out    1      Translation request valid
l2tlb_req_ready              in     1      Translation request ready
l2tlb_req_vpn                out    32     Virtual page number VA[47:16]
l2tlb_req_id                 out    3      Bit 2 generation, bits 1:0 translation entry
l2tlb_rsp_valid              in     1      Translation response valid
l2tlb_rsp_ready              out    1      Translation response ready
l2tlb_rsp_id                 in     3      Identifier of the request that the response answers
l2tlb_rsp_ppn                in     29     Physical page number PA[44:16]
l2tlb_rsp_perm               in     2      Permissions, bit 1 write, bit 0 read
l2tlb_rsp_fault              in     1      No mapping for the VPN
===========================  =====  =====  ===============================================================

2.5 Register ring and scan
--------------------------

The ring and scan ports are listed below.

===========================  =====  =====  ==========  ==================================================
Port                         Dir    Width  Clock       Description
===========================  =====  =====  ==========  ==================================================
ring_in_valid                in     1      ring_clk    Packet valid, one cycle per packet
ring_in_data                 in     48     ring_clk    Packet from the previous core
ring_out_valid               out    1      ring_clk    Packet valid, driven from a register
ring_out_data                out    48     ring_clk    Packet to the next core, driven from a register
scan_en                      in     1      static      Scan enable, 0 in functional mode
scan_in                      in     14     see 2.6     Scan chain inputs
scan_out                     out    14     see 2.6     Scan chain outputs
===========================  =====  =====  ==========  ==================================================

2.6 Scan chains
---------------

Every chain holds flops of one clock domain only. The chains are assigned to
the bits of ``scan_in`` and ``scan_out`` as follows.

============  ============  ==================================================
Bits          Level         Chains
============  ============  ==================================================
2:0           top           two ``core_clk`` chains and one ``ring_clk`` chain
5:3           u_lookup      two ``core_clk`` chains and one ``ring_clk`` chain
7:6           u_bank0       two ``core_clk`` chains
9:8           u_bank1       two ``core_clk`` chains
11:10         u_bank2       two ``core_clk`` chains
13:12         u_bank3       two ``core_clk`` chains
============  ============  ==================================================

Bits 2 and 5 carry the ``ring_clk`` chains.
In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.

===============================
3. Clocks and Resets
===============================

3.1 Domains
-----------

The design has two clock domains. The core domain on ``clk`` holds the
datapath, every SRAM macro and every control and status register. The ring
domain on ``ring_clk`` holds only the ring stages in the top and in the lookup
partition. A register access crosses between the two by a four-phase
handshake. The bank partitions have no ``ring_clk``.

Both resets are asserted asynchronously by the chip. ``rst_n`` passes
through a two-flop synchronizer on ``clk`` for both its assertion and its
release. ``ring_rst_n`` resets its two-flop synchronizer on ``ring_clk``
directly and is released through it. Every register behind the synchronizers
is reset synchronously, so both clocks must run while their resets are
asserted.

A core reset takes effect at edge E, the third rising edge of ``clk`` after
``rst_n`` falls, or one edge later when ``rst_n`` falls inside the setup
window of an edge. Every core-domain output takes its reset value at E.
Every valid and ready output is driven from a register, and
``lsu_req_ready``, ``lsu_rsp_valid``, ``noc_req_valid``, ``noc_fill_ready``,
``l2tlb_req_valid`` and ``l2tlb_rsp_ready`` are 0 from E until the core
domain leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. Up to and including E every port, ``lsu_rsp_`` included, works
normally, and a transfer at E or at an earlier edge has taken place on both
sides. A NoC READ or L2 TLB request taken then is outstanding, and its fill
beats or response are counted against it (section 3.3). A fill beat or
translation response taken then is counted as received, and one taken at E
is dropped without effect. The outputs of the ring domain take their reset
values at the first rising edge of ``ring_clk`` after ``ring_rst_n`` is
asserted.

Either reset may be asserted for any time. An assertion of ``rst_n``
shorter than one ``clk`` cycle may go unseen. A release of ``rst_n`` shorter
than four ``clk`` cycles may go unseen, and the two assertions then act as one
core reset. A long overlap of the two resets acts as a power-on reset
(section 3.3).

3.2 Core reset
--------------

After the release of ``rst_n`` the lookup partition invalidates every tag
(256 sets) and every micro-TLB entry (64 sets) in one sweep of at least 256
cycles. The core domain holds the port states below while it is in reset,
from edge E (section 3.1) until it leaves reset, and during the sweep.

=====================  ===============================  ===============================================
Port                   In reset, from edge E            During the sweep
=====================  ===============================  ===============================================
lsu_req_ready          0                                0
lsu_rsp_valid          0                                0
noc_req_valid          0, a request not taken by E is   0
                       withdrawn
noc_fill_ready         0                                normal, every beat accepted is dropped
l2tlb_req_valid        0, a request not taken by E is   0
                       withdrawn
l2tlb_rsp_ready        0                                normal, every response accepted is dropped
=====================  ===============================  ===============================================

In the sweep ``noc_fill_ready`` and ``l2tlb_rsp_ready`` keep their own flow
control. Either can fall while the two-slot fill buffer or the translation
response register is full, for at most 8 cycles in a row, and every beat or
response taken is dropped.

The sweep does not end while a fill beat or a translation response of the
generation that the release has just taken up (section 3.3) is still
outstanding. When none is, ``lsu_req_ready`` rises at most 300 ``clk``
cycles after ``rst_n`` rises. A request presented in the first cycle in which
``lsu_req_ready`` is high is accepted and handled normally.

A core reset discards every LSU request in flight at edge E. A load that has
not been answered by E gets no response, and a store whose WRITE the NoC has
not taken by E is lost. The counters and the status register read 0 after
the sweep. The ring domain keeps running, and a ring packet that accesses a
register while the core domain is in reset or sweep is answered with the
error bit set and data 0 (section 7.2). Packets for other cores pass through
unchanged.

3.3 Generation bit and power-on reset
-------------------------------------

Every NoC READ and every L2 TLB request carries a generation bit in its
identifier (``noc_req_id[4]``, ``l2tlb_req_id[2]``), and every fill beat and
translation response returns it. The bit is held in a register that the core
reset does not clear. The power-on reset clears it to 0, and it flips at the
release of every other core reset.

The NoC and the L2 TLB keep and deliver the responses to requests taken up to
and including edge E of a core reset. A fill beat or translation response
that arrives during the sweep, or after it with a generation bit other than
the current one, is accepted and dropped without effect. The design counts
the outstanding fill beats (one for each sector of each READ taken by the
NoC) and translations of each generation value, in registers that only the
power-on reset clears. Because the generation is one bit wide, two core
resets in a row bring a value back into use, and the sweep then waits until
every response that still carries that value has been accepted.

The power-on reset holds ``rst_n`` and ``ring_rst_n`` low together for at
least 80 ``clk`` cycles. The chip gives it only while the NoC and the L2 TLB
hold no request or response of this core, at power-on or with both of them
reset as well. An overlap of the two resets of at most 24 ``clk``
cycles, in either order and with each reset of any length, acts as a core
reset and a ring reset. The counts are then kept, and the generation bit
flips at the release of ``rst_n``. A longer overlap may act as a power-on
reset, so outside power-on the chip keeps every overlap within 24 ``clk``
cycles.

3.4 Ring reset
--------------

A ring reset alone resets the ring stages only. While the ring domain is in
reset, ``ring_out_valid`` is 0 and packets on ``ring_in`` are dropped. The
core domain keeps running, and traffic on the LSU, NoC and L2 TLB ports is
not affected. A packet inside the core when the ring reset is asserted is
lost. The ring domain leaves reset at the third rising edge of ``ring_clk``
after ``ring_rst_n`` rises, and a packet sampled at or after that edge is
handled normally. The ring master must not send a packet before then. A
ring reset can cut the handshake of a core-register access and leave the
access part done. That state is free, and it never blocks later accesses.

===============================
4. LSU Request and Response
===============================

4.1 Request
-----------

``lsu_req_ready`` is driven from a register, which every edge loads with
the state after that edge, apart from the write-through term below. A
request accepted at edge 0 is issued into the lookup pipeline in the slot of
edge 1 and is never delayed afterwards, and the value loaded at edge 0
already holds the slots that it claims. The port
is closed at an edge when ``lsu_req_ready`` is low in the cycle before it,
so that no request is accepted there. It is closed in the following cases:

* at every edge while the core domain is in reset or sweep (section 3.2),
* at one edge for each fill beat in the fill buffer, each translation
  response in the translation response register (section 6) and each woken
  replay, the edge before the slot in which that item issues, so a burst of
  k woken replays closes it at k edges,
* at edge 1 after a partial store (hit or miss) accepted at edge 0, because
  the slot of edge 2 is its write slot,
* at edges 1, 2 and 3 after a guarded store (section 8.2) accepted at edge 0,
  and after them for as long as the store is held,
* while the free replay-queue entries are fewer than the loads in the
  lookup's request stage S0 (section 9.2), at edges 1 and 2 and parking at
  edge 3, plus one,
* while no store slot is free, or while the write-through occupancy
  (section 9.2) plus the stores in flight, plus one, exceeds 8, the depth of
  the write-through buffer. This term is taken before the edge, so a WRITE
  header taken at an edge frees its entry for the port one edge later.

In B0 a woken replay closes the port only with the replay-queue occupancy at
three quarters of REPLAY_DEPTH or more (section 8.3).

A load accepted at an edge that leaves too few free replay-queue entries
closes the port at the next edge. With 23 of the 24 replay-queue entries
parked and no load in flight one more load is accepted, so loads offered 12
cycles apart fill the queue. Stores are accepted until the write-through
occupancy reaches 8.

A load is a request with ``lsu_req_store`` = 0. Its ``lane_mask`` gives the
active lanes, and ``word_offset`` gives the 32-bit word of the line that each
active lane reads. Its ``sector_mask`` must include the sector (word offset
bits 4:3) of every active lane's word. ``data`` and ``byte_mask`` are
ignored. A load hits when its translation is in the micro-TLB and every sector
of its ``sector_mask`` is valid in the cache at its edge 3. A load that
misses sectors of a line that is present fetches them into the line's own way
and keeps its valid sectors. A missing line takes an unlocked invalid way of
its set if there is one, and otherwise any unlocked way, so no line is
replaced while its set has held at most four distinct lines since the sweep.
The choice among unlocked valid ways, and the micro-TLB way that a new
translation replaces, are free.

A store is a request with ``lsu_req_store`` = 1. ``data`` is line aligned,
``byte_mask`` enables bytes, and ``sector_mask`` must be exactly the set of
sectors with an enabled byte. ``lane_mask`` and ``word_offset`` are ignored.
A store is partial when one of its sectors has a byte mask that is neither
all ones nor all zeros. A store updates the sectors of its line that are
valid in the cache and leaves every other sector as it is, so a store miss
allocates nothing. Every store that does not fault is written through as one
NoC WRITE. A store gets no response unless it faults.

The LSU sends no load with an empty ``lane_mask`` and no store with an
empty ``byte_mask``.

4.2 Response
------------

``lsu_rsp_`` has no ready, and the LSU takes one response a cycle. Every load
gets exactly one response, with ``warp``, ``reg`` and ``lane_mask`` as
requested. For each active lane i, ``data[32i+31:32i]`` is the word at its
word offset. Inactive lanes read 0. Responses may return in any order.

4.3 Faults
----------

A request faults when the L2 TLB answers its VPN with ``l2tlb_rsp_fault`` = 1,
or when its translation lacks the permission it needs (``perm[0]`` read for a
load, ``perm[1]`` write for a store). A faulting request, store or load, gets
exactly one response with ``fault`` = 1, ``data`` = 0, and ``warp``, ``reg``
and ``lane_mask`` as requested. It is then retired. A faulting store leaves
memory and cache unchanged and sends no WRITE.

A translation with ``l2tlb_rsp_fault`` = 1 is never written into the
micro-TLB, so a later request to the same VPN sends a new L2 TLB request. A
translation without fault is written even if the access that fetched it lacks
permission. Every request that waits for a faulting translation, a held store
included, gets its own fault response without a further L2 TLB request.

4.4 Latency and throughput
--------------------------

The latency of a request is N, where edge 0 accepts it and edge N loads
``lsu_rsp_valid`` high with its response. Every load hit must have N of at
most 8. The pipeline answers a load hit, and a request whose translation is
in the micro-TLB but lacks permission, with N = 8. Loads that miss, partly
hit or replay have no latency bound.

Throughput is counted as lines accepted per 1,000 cycles in a measured
window. A stream of load hits keeps ``lsu_req_ready`` high and reaches one
line a cycle (at least 990 lines per 1,000 cycles in the workload run). Each
request uses the pipeline slots below.

==================================  =====  ==========================================================
Operation                           Slots  Condition
==================================  =====  ==========================================================
load hit                            1
store, not partial or guarded       1      write-through buffer not full
guarded store                       4      not held at its edge 3, the next request accepted at
                                           edge 4
partial store, hit or miss          2      the second slot is its write slot
fill beat                           1      taken from LSU slots
translation response                1      taken from LSU slots
woken replay                        1      taken from LSU slots in A0, and in B0 at three quarters
                                           of REPLAY_DEPTH or more
==================================  =====  ==========================================================

===============================
5. NoC Request and Fill
===============================

5.1 Requests
------------

``noc_req_`` is driven from registers, and requests leave in the order in
which the lookup creates them. The two kinds are:

* READ (``kind`` = 0) for a data miss. ``line`` is PA[44:7],
  ``sector_mask`` holds the sectors to fetch, ``id`` is {generation, miss
  entry}, and ``data`` and ``byte_mask`` are 0.
* WRITE (``kind`` = 1) for every store that does not fault. ``line``,
  ``sector_mask`` (sectors with enabled bytes), ``byte_mask`` and ``data``
  (line aligned) come from the store, and ``id`` is {generation, 0000}. Bytes
  whose mask bit is 0 carry no meaning.

WRITEs leave in store acceptance order. A WRITE and a later READ of the same
line leave in that order, and the NoC must keep that order, so the READ's fill
includes the WRITE. A WRITE never leaves while a READ of its line has fill
beats outstanding. At most 16 READs of the current generation are
outstanding, one per miss entry, and at most one of them for each line. A
load that needs sectors outside the outstanding READ of its line waits for
that READ's fill, replays, and may then send a READ of its own.

5.2 Fill beats
--------------

The NoC returns one beat for each sector in a READ's ``sector_mask``, in any
order and at most one a cycle. Beats of different READs may interleave. A
beat carries the sector's memory contents after every WRITE that the NoC
accepted before the READ. A beat with an id that has no outstanding READ of
the current generation, or for a sector outside the READ's mask, is an error
of the environment.

``noc_fill_ready`` is driven from a register. Beats enter a two-beat fill
buffer, and outside a core reset ``noc_fill_ready`` falls only when the
buffer could overflow. A beat of the old generation is accepted and dropped
(section 3.3). The time from the acceptance of a beat to the write of its
sector is free.

===============================
6. L2 TLB
===============================

A micro-TLB miss sends one request with ``vpn`` = VA[47:16] and ``id`` =
{generation, translation entry}, so at most four requests of the current
generation are outstanding. Requests of one VPN share its translation entry,
so no two outstanding requests carry the same VPN. A request that misses the
micro-TLB while all four entries are busy with other VPNs waits for a free
entry and then sends its own request.

The L2 TLB answers every request exactly once, in any order and after any
delay, with the request's ``id``, ``ppn`` (PA[44:16]), ``perm`` and
``fault``. ``ppn`` and ``perm`` carry no meaning when ``fault`` is 1.

``l2tlb_req_`` is driven from registers, as ``noc_req_`` is. A response is
taken into a one-entry response register, and ``l2tlb_rsp_ready`` is driven
from a register that is low while that register is full and while the core
domain is in reset (section 3.1). The response then claims an issue slot like
a fill beat. In its slot the translation is written into the micro-TLB at
edge 1, and its translation entry is freed at edge 3, which wakes the loads
waiting for its VPN or for a free entry. The time from the acceptance of a
response to the write of its translation is free.

===============================
7. Register Ring
===============================

7.1 Packet format
-----------------

The ring carries one 48-bit packet per ``ring_clk`` cycle in which valid is
high, with no backpressure. The packet fields are listed below.

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
47         response    0 request, 1 response
46         write       1 write, 0 read (requests)
45         error       Set in a response to a failed access
44:38      hop         Cores still to pass before the addressed one
37:32      address     Register address
31:0       data        Write data in a request, read data in a response
=========  ==========  ==============================================================

The ring master sends one request at a time and waits for its response on
the ring before sending the next. Each core handles a packet as follows:

* A request with hop not 0 leaves on ``ring_out`` with hop decreased by 1.
* A request with hop 0 is for this core. It leaves as a response (bit 47 set)
  with the read data, or with the error bit set.
* A response passes through unchanged.

A packet leaves ``ring_out`` a few ``ring_clk`` cycles after it enters, and
later when it accesses a core register. That delay is free. The fields of a
response other than bits 47, 45 and 31:0 are free, and so is the data field
of a write response, except that an access answered during a core reset or
sweep carries data 0 (section 7.2).

7.2 Register map
----------------

All registers are 32 bits wide and lie in the core domain. Addresses 0x00 to
0x1F are decoded in the top and 0x20 to 0x3F in the lookup partition. The
registers are listed below.

=======  ============  ======  ===============  ===========================================================
Address  Name          Access  Reset            Contents
=======  ============  ======  ===============  ===========================================================
0x00     ID            RO      0x4D4C3144       Design identifier
0x01     LOAD_COUNT    RO      0                Load responses without fault, wraps
0x02     STORE_COUNT   RO      0                WRITE requests taken by the NoC, wraps
0x03     MISS_COUNT    RO      0                READ requests taken by the NoC, wraps
0x20     STATUS        RO      0                Bits 5:0 replay-queue occupancy, bit 6 reserved (A0, reads 0),
                                                bits 11:7 miss entries in use, bit 12 a store is held
=======  ============  ======  ===============  ===========================================================

A write to a read-only register is ignored and answered without error. An
access to any other address is answered with the error bit set. While the
core domain is in reset or sweep, every access is answered with the error bit
set and data 0. A read of STATUS or of a counter returns a value sampled in
one core cycle during the access, and its relation to traffic in flight is
free.

REPLAY_DEPTH is the depth of the replay queue, 24 entries. In the B0
stepping, STATUS bit 6 is a sticky replay-queue-full flag, FULL_SEEN. Its
rules are listed below.

==================  ==========================================================
Event               Effect on FULL_SEEN
==================  ==========================================================
Core reset          Cleared to 0. A ring reset alone leaves it as it is.
Queue full          Set at the edge that ends any cycle in which the registered
                    occupancy (STATUS[5:0]) equals REPLAY_DEPTH.
Write, bit 6 = 1    Cleared at the edge that ends the access cycle.
Write, bit 6 = 0    No effect.
Set and clear       When the queue is full in the access cycle of a clearing
                    write, the set wins and the flag stays 1.
Read                Returns the flag as it was in the access cycle, before any
                    clear of that access takes effect.
==================  ==========================================================

A ring write to STATUS during core reset or sweep is answered with the error
bit set and does not clear the flag. In A0, bit 6 reads 0 and a write to it
has no effect.

===============================
8. Ordering
===============================

8.1 Rule
--------

Requests are ordered by acceptance. Every load returns the memory contents
as of its position in that order, so it sees every older store to its bytes
and no younger one. This holds for hits, misses, replays and partly hitting
lines alike. Responses may leave in any order. Memory here is the NoC's
contents as updated by WRITEs in the order they leave.

The rule holds for two virtual pages of one physical page as well.

8.2 Stores
----------

A store is guarded when, at its acceptance, its VPN differs from the
last-store page, or its line matches a live miss entry, a busy replay-queue
entry (whatever it waits for) or an older load in S0 or at edge 1 or 2. A
guarded store holds ``lsu_req_ready`` low until its own edge 3, so nothing
younger is in flight if it is then held. The line compare may be conservative
(the set index alone, for example), so a store that is not guarded by this
rule may also hold the port, and the testbench must accept that.

The last-store page is set at edge 3 by a store that translated, unless a
translation has been written into the micro-TLB since that store's edge 1.
Every translation written into the micro-TLB clears it.

At edge 3 a store is held when it misses the micro-TLB, or when its line
matches a live miss entry or a busy replay-queue entry. A store that faults
at edge 3 is never held. Younger loads never hold a store. A held store waits
in the store hold register with ``lsu_req_ready`` low. It sends its
translation request at once if a translation entry is free or already holds
its VPN, and otherwise as soon as one frees, ahead of parked loads. It issues
when its translation is present and no miss entry or queue entry of its line
remains, that is after the line's fill is written and every load of the line
in the queue has replayed. STATUS bit 12 is set while a store is held.

8.3 Arbitration
---------------

New requests, fill beats, translation responses, the held store and woken
replays share one issue slot a cycle. A request in S0 is always issued at the
next edge. Otherwise the slot goes, in this order, to nothing (the write slot
after a partial store), a fill beat, a translation response, the held store
when it may issue, and a woken replay. Each of these closes the LSU port
for the slot it takes (section 4.1), the woken replay in A0 always and in B0
only at or above the threshold below.

In A0 a woken replay therefore issues ahead of new requests. In B0 the port
is closed for a woken replay only when the registered occupancy (STATUS[5:0])
is at least three quarters of REPLAY_DEPTH (18 at 24) in the cycle before.
The compare and the woken state are both taken in the same cycle as every
other term of ``lsu_req_ready``. The outcomes are listed below.

========  ================================  ====================================================
Stepping  Occupancy in cycle t              Woken replay in cycle t, request offered at t+1
========  ================================  ====================================================
B0        below three quarters of           The port stays open at t+1. The request is accepted
          REPLAY_DEPTH                      and issues, and the replay waits.
B0        three quarters of REPLAY_DEPTH    The port is closed at t+1 and the replay issues in
          or more                           the slot.
A0        any                               The port is closed at t+1 and the replay issues in
                                            the slot.
========  ================================  ====================================================

Below the threshold, a woken load waits for as long as the LSU offers a
request every cycle. It issues in the first slot that the LSU leaves empty,
or once the occupancy reaches three quarters of REPLAY_DEPTH. Its hit
latency counts from its own acceptance, so the 8-cycle limit does not apply
to the replay.

8.4 Cases
---------

The table below gives the outcome wherever two requests can meet on one
address or resource. "Free" means that the order or timing is not specified
and the testbench must accept any. The last column names the design review
finding that covers the case, where there is one.

.. list-table::
   :header-rows: 1
   :widths: 26 58 8

   * - Case
     - Outcome
     - Finding
   * - Store, then load of the same line
     - The load sees the store's bytes, whether the store hit or missed.
     - S1
   * - Load, then store to the same line
     - The load returns the data before the store. If the load missed, the
       store is held until the fill is written and the load has replayed.
       The WRITE leaves after the last fill beat of the line's READ.
     - R6
   * - Store hitting a sector of a parked, partly hitting load
     - The store is held until the load has replayed, and the load does not
       see the store's bytes.
     - R6
   * - Store missing a line with a READ outstanding
     - The store is held until the fill is written and its loads have
       replayed. The fill never installs pre-store data as valid.
     - R6
   * - Two loads missing the same line
     - One miss entry and one READ serve both when the second wants no sector
       outside that READ. Otherwise the second waits for the fill, replays and
       may send its own READ. Both see the filled data, and the order of their
       responses is free.
     - 
   * - Fill beat and a lookup of the same sector
     - A request issued before the beat's slot reads the old tag and data and,
       if it misses, is woken by that fill. A request issued after it reads
       the new tag and data. Both get the filled data.
     - 
   * - Load hit to a victim line between its miss and the first fill beat
     - The hit returns the old line's data. A sector miss on the victim line
       waits for its way to unlock. From the first fill beat on, the old line
       misses.
     - R8, S2
   * - Store to a present line whose sector is not valid
     - The store is written through only, and the sector stays invalid. A
       later load of the sector misses and sees the store's bytes in its fill.
     - 
   * - Woken replay and a new request in the same slot
     - A0: the replay issues first. B0: the new request issues first unless
       occupancy is at least three quarters of REPLAY_DEPTH. The data of both
       follows the rule of section 8.1.
     - R1, S3
   * - Load hit accepted while a fill wakes k parked loads, or during a fill
       burst
     - The hit is answered with N = 8. The woken loads issue in slots that
       ``lsu_req_ready`` leaves free.
     - R1
   * - Translation written while its VPN is looked up
     - A request issued before the translation's slot misses, joins the
       translation entry of its VPN (live until the translation's edge 3) and
       is woken by it. A request issued after reads the new translation. No
       second L2 TLB request is sent.
     - P3
   * - Load that parks waiting for a free translation entry in the cycle in
       which the last outstanding translation arrives
     - The load is woken and answered.
     - P4
   * - Partial store, hit or miss, and the next request
     - ``lsu_req_ready`` is low for one cycle after the partial store. A load
       of the line offered in that cycle is accepted one cycle later, sees
       the merged bytes and is answered with N = 8.
     - 
   * - Three stores to an untranslated page, then a load of the first
       store's address
     - The load sees the bytes of all three stores.
     - R7
   * - Store that misses the micro-TLB, then a younger load of its address
     - The load sees the store's bytes.
     - R7
   * - Load miss of a line on a translated page, then back to back a store
       S1, a store S2 and a load of the line
     - S1 is guarded and holds ``lsu_req_ready`` low from its acceptance
       until its edge 3, then waits for the fill. The WRITEs leave as S1, S2.
       The first load returns the data before S1, the last load S2's data.
     - P1
   * - Stores to a page whose translation was evicted after the last store
       to it, or whose last store raced a translation write to its TLB set
     - The first such store is guarded. No store overtakes another, and the
       WRITEs keep acceptance order.
     - P2
   * - Load that misses the micro-TLB, then a younger store to its address
     - The store is held until the load has replayed, and the load returns the
       data before the store.
     - R6, R7, M3
   * - Load that misses the micro-TLB while the four translation entries are
       busy with other VPNs
     - The load waits for a free entry, then sends its own request and
       completes.
     - M2
   * - 17th distinct missing line while 16 miss entries are busy
     - The load parks and is woken when a miss entry frees, then completes.
     - R2
   * - Fifth missing line in a set whose four ways are locked
     - The load parks and is woken when a way unlocks, then completes.
     - R2
   * - Faulting load, faulting store, permission fault on a mapped page
     - One fault response each. The store sends no WRITE, and a younger load
       of its address does not see it.
     - R3
   * - Store stream while ``noc_req_ready`` is low
     - ``lsu_req_ready`` falls when the write-through buffer is full. No
       store is lost, and WRITEs keep acceptance order.
     - R10
   * - Fill or translation of the old generation after a core reset
     - Accepted during or after the sweep and dropped. A new miss that reuses
       the same entry gets only its own beats.
     - R4
   * - Two core resets in a row with beats and translations of the first
       generation outstanding
     - After the second release, ``lsu_req_ready`` stays low until every such
       beat and translation has been accepted and dropped. A miss in the first
       cycle after it rises gets only its own beats.
     - M1
   * - Request in the first cycle after the sweep
     - Accepted and handled normally, misses included.
     - R4
   * - Ring access during a core reset or sweep
     - Answered with the error bit set and data 0, without waiting for the
       reset or the sweep to end. A write has no effect.
     - 
   * - Ring access that is in progress when a core reset is asserted
     - Answered once, before the sweep ends, and later accesses are handled
       normally. If the core domain took the access before the reset acted,
       the response has no error bit and carries the register's value, or its
       reset value 0 when the reset acts before the answer has left the
       register's partition. Otherwise the response has the error bit set and
       data 0.
     - 
   * - Ring access in the first ring cycle after the ring domain leaves
       reset
     - Handled normally.
     - 
   * - Ring read of STATUS or a counter during traffic
     - Returns a value of one core cycle. Its relation to requests in flight
       is free.
     - 
   * - STATUS bit 6 set and cleared in one cycle (B0)
     - The set wins and the flag stays 1 (section 7.2).
     - 

===============================
9. Partition Interfaces
===============================

The top holds the store stage register, the response stage, the fill
buffer, the NoC request stage, the ID register and counters, the ring head
and ring out stage, and the reset synchronizers. Both partitions receive the
synchronized resets on their ``rst_n`` and ``ring_rst_n`` inputs and use them
synchronously. Every ``lk_`` signal goes unchanged to all four banks. In the
tables, "reg" in the timing column means driven from a register of the
named edge.

9.1 Lookup command encoding
---------------------------

``lk_op`` carries one command per slot with the encodings below.

==============  =====  ====================================================================
Command         Value  Meaning
==============  =====  ====================================================================
LK_NONE         0      No bank action. With ``lk_rsp`` = 1 and ``lk_fault`` = 1 it answers a
                       faulting load
LK_LOAD         1      Load hit: read the hit way, steer words to lanes (``lk_rsp`` = 1)
LK_STORE_FULL   2      Store hit: write fully masked sectors, push write-through
LK_STORE_RMW    3      Partial store hit: read, merge and write next cycle, push write-through
LK_STORE_WT     4      Store that writes no sector of the cache: push write-through only
LK_FILL         5      Write the fill slot into way ``lk_way``. ``lk_sector_mask``
                       is one-hot, or 0 to drop an old-generation beat or one taken in the sweep
LK_STORE_DROP   6      Faulting store: release its store slot (``lk_rsp`` = 1, ``lk_fault`` = 1)
==============  =====  ====================================================================

The cycle after LK_STORE_RMW carries no command. Every LK_STORE_FULL,
LK_STORE_RMW and LK_STORE_WT pushes one write-through entry in every bank, and
the lookup sends the matching WRITE header on ``miss_`` in the same order, so
the four bank buffers and the header stream stay in step.

9.2 moire_lookup
----------------

The lookup partition holds the arbiter, the micro-TLB and tag macros, the
compare, the replay queue, the miss table, the translation table, the STATUS
register, its ring node and the B0 hooks. Its ports are listed below.

=======================  =====  =====  ==========  ==============  ===================================================================
Port                     Dir    Width  Clock       Timing          Description
=======================  =====  =====  ==========  ==============  ===================================================================
clk                      in     1      core_clk                    Core clock
rst_n                    in     1      core_clk    sync            Synchronized core reset
ring_clk                 in     1      ring_clk                    Ring clock
ring_rst_n               in     1      ring_clk    sync            Synchronized ring reset
req_valid                in     1      core_clk    LSU, edge 0     LSU transfer at this edge (``lsu_req_valid`` and ``lsu_req_ready``)
req_ready                out    1      core_clk    reg             Drives ``lsu_req_ready``
req_store_slot           out    2      core_clk    reg             Store slot for the next accepted store
req_sweep                out    1      core_clk    reg             High in core reset and sweep
req_va                   in     48     core_clk    LSU, edge 0     ``lsu_req_va``
req_store                in     1      core_clk    LSU, edge 0     ``lsu_req_store``
req_partial              in     1      core_clk    LSU, edge 0     Store with a partly masked sector, from ``lsu_req_byte_mask``
req_sector_mask          in     4      core_clk    LSU, edge 0     ``lsu_req_sector_mask``
req_lane_mask            in     32     core_clk    LSU, edge 0     ``lsu_req_lane_mask``
req_word_offset          in     160    core_clk    LSU, edge 0     ``lsu_req_word_offset``
req_warp                 in     6      core_clk    LSU, edge 0     ``lsu_req_warp``
req_reg                  in     8      core_clk    LSU, edge 0     ``lsu_req_reg``
lk_op                    out    3      core_clk    reg edge 3      Command (section 9.1)
lk_set                   out    8      core_clk    reg edge 3      Set VA[14:7]
lk_way                   out    2      core_clk    reg edge 3      Hit way, or victim way for LK_FILL
lk_sector_mask           out    4      core_clk    reg edge 3      Sectors acted on
lk_lane_mask             out    32     core_clk    reg edge 3      Lane mask
lk_word_offset           out    160    core_clk    reg edge 3      Word offsets
lk_fill_slot             out    1      core_clk    reg edge 3      Fill slot of LK_FILL
lk_rsp                   out    1      core_clk    reg edge 3      The slot answers the LSU
lk_fault                 out    1      core_clk    reg edge 3      The answer is a fault
lk_warp                  out    6      core_clk    reg edge 3      Warp of the answer
lk_reg                   out    8      core_clk    reg edge 3      Register of the answer
lk_source_store_slot     out    2      core_clk    reg edge 2      Store slot of the slot at edge 2
lk_source_fill_slot      out    1      core_clk    reg edge 2      Fill slot of the slot at edge 2
lk_source_fill           out    1      core_clk    edge 2          The slot at edge 2 is a fill beat, decoded
                                                                   from its registered kind
fill_valid               in     1      core_clk    edge t+1        A beat entered fill slot ``fill_slot``
fill_slot                in     1      core_clk    edge t+1        Fill slot
fill_id                  in     5      core_clk    edge t+1        Identifier of the beat
fill_sector              in     2      core_clk    edge t+1        Sector of the beat
miss_valid               out    1      core_clk    reg             Request header valid
miss_ready               in     1      core_clk                    Taken by the NoC request stage
miss_kind                out    1      core_clk    reg             READ or WRITE
miss_line                out    38     core_clk    reg             PA[44:7]
miss_sector_mask         out    4      core_clk    reg             As ``noc_req_sector_mask``
miss_id                  out    5      core_clk    reg             As ``noc_req_id``
miss_sent                in     1      core_clk    reg             A READ was taken by the NoC at the previous edge
miss_sent_generation     in     1      core_clk    reg             Bit 4 of that READ's ``noc_req_id``
miss_sent_beats          in     3      core_clk    reg             Number of sectors in that READ's ``noc_req_sector_mask``
l2tlb_*                  both   74     core_clk    section 6       Connected to the top-level ports of the same name
ring_in_valid            in     1      ring_clk    reg             Packet from the ring head
ring_in_data             in     48     ring_clk    reg             Packet from the ring head
ring_out_valid           out    1      ring_clk    reg             Packet to the ring out stage
ring_out_data            out    48     ring_clk    reg             Packet to the ring out stage
scan_en                  in     1      static                      Scan enable
scan_in                  in     3      both                        Two ``core_clk`` chains, one ``ring_clk`` chain
scan_out                 out    3      both                        As ``scan_in``
=======================  =====  =====  ==========  ==============  ===================================================================

The top passes the LSU request to the lookup without a register.
``req_valid`` is the transfer at the accepting edge, high when
``lsu_req_valid`` and ``lsu_req_ready`` are both high. ``req_va`` and the
other ``req_`` fields are the LSU pins of the same name passed straight
through, and ``req_partial`` is computed by the top from the raw
``lsu_req_byte_mask`` (a store with a sector whose byte mask is neither all
ones nor all zeros). The lookup registers the request in its own request
stage (S0) at edge 0 and loads its ``req_ready`` register at the same edge,
so that a partial store or a guarded store accepted at that edge already
holds the next slot (section 4.1). The store data and the value of
``req_store_slot`` stay in the top's store stage register, which the banks
see on ``st_`` at edge 1 (section 9.3).

The lookup drives ``lk_`` from registers of edge 3 for exactly one cycle per
slot, with ``lk_op`` = LK_NONE and
``lk_rsp`` = 0 in empty slots. The top captures ``lk_rsp``, ``lk_fault``,
``lk_warp``, ``lk_reg`` and ``lk_lane_mask`` at edge 4 and presents them at
the response port from edge 8, where it ORs in the four banks' ``lane_data``.

A fill beat accepted at edge t is held in the top's fill buffer.
``fill_valid``, ``fill_slot``, ``fill_id`` and ``fill_sector`` are high for
the cycle after edge t and first sampled at edge t+1. The top frees the slot
when it sees ``lk_op`` = LK_FILL with ``lk_fill_slot`` equal to it.

``miss_`` is a valid/ready stream of request headers in creation order.
``miss_sent``, ``miss_sent_generation`` and ``miss_sent_beats`` come from a
register of the top's NoC request stage, loaded at the edge at which the NoC
takes a READ, so the lookup samples them one edge after that transfer. The
lookup adds ``miss_sent_beats`` to the outstanding beat count of generation
``miss_sent_generation`` (section 3.3) from these inputs, not from ``miss_``,
because the top's request stage drops what it holds at a core reset, and a
READ dropped there must never be counted. The lookup counts write-through
occupancy itself (a push for each store command, a pop for each WRITE header
taken on ``miss_``) against the depth of the bank buffers (section 9.3).

The top's ring head passes every packet to the lookup's ``ring_in``. The
lookup's node answers a request with hop 0 and an address from 0x20 to 0x3F,
and passes every other packet unchanged to the top's ring out stage, which
decrements the hop of a request.

9.3 moire_bank
--------------

The bank partition holds one 32-byte sector of every line. Bank k holds bytes
32k to 32k+31 and is told k on its ``bank_index`` input, which the top ties
to a constant. The four copies are one hardened block with no parameter. Its
ports are listed below.

=======================  =====  =====  ==========  ==============  ============================================
Port                     Dir    Width  Clock       Timing          Description
=======================  =====  =====  ==========  ==============  ============================================
clk                      in     1      core_clk                    Core clock
rst_n                    in     1      core_clk    sync            Synchronized core reset
bank_index               in     2      static                      Sector k served by this copy
lk_op                    in     3      core_clk    edge 4          Command, as on the lookup
lk_set                   in     8      core_clk    edge 4          Set, to the macro addresses
lk_way                   in     2      core_clk    edge 4          Way, to the macro enables
lk_sector_mask           in     4      core_clk    edge 4          The bank acts when bit ``bank_index`` is set
lk_lane_mask             in     32     core_clk    edge 4          Lane mask
lk_word_offset           in     160    core_clk    edge 4          Word offsets
lk_source_store_slot     in     2      core_clk    edge 3          Store slot of the next command
lk_source_fill_slot      in     1      core_clk    edge 3          Fill slot of the next command
lk_source_fill           in     1      core_clk    edge 3          The next command is LK_FILL
st_valid                 in     1      core_clk    reg edge 0      The store stage holds a store
st_slot                  in     2      core_clk    reg edge 0      Store slot of the store
st_data                  in     256    core_clk    reg edge 0      Store bytes 32k to 32k+31
st_byte_mask             in     32     core_clk    reg edge 0      Byte enables of those bytes
fill_valid               in     1      core_clk    edge t+1        A beat for this sector entered fill slot ``fill_slot``
fill_slot                in     1      core_clk    edge t+1        Fill slot
fill_data                in     256    core_clk    edge t+1        Sector data of the beat
wt_valid                 out    1      core_clk    reg             Write-through buffer not empty
wt_ready                 in     1      core_clk                    Pops the buffer head
wt_data                  out    256    core_clk    reg             Head data, bytes 32k to 32k+31 of the line
wt_byte_mask             out    32     core_clk    reg             Head byte enables
lane_data                out    1024   core_clk    reg edge 7      Lane words of this sector, 0 elsewhere
scan_en                  in     1      static                      Scan enable
scan_in                  in     2      core_clk                    Two ``core_clk`` chains
scan_out                 out    2      core_clk                    As ``scan_in``
=======================  =====  =====  ==========  ==============  ============================================

The top slices ``st_data`` and ``st_byte_mask`` to bytes 32k to 32k+31 for
bank k. ``st_valid`` is high when the top's store stage register holds a store, and the bank writes the
store's bytes into slot ``st_slot`` of its four-entry store buffer at edge 1.
``fill_valid`` reaches only the bank of the beat's sector, which takes
``fill_data`` into fill slot ``fill_slot``.

The lookup sends the write source of each slot a cycle ahead of its
command, from its edge-2 registers: ``lk_source_store_slot``,
``lk_source_fill_slot`` and ``lk_source_fill``. The bank registers them at
edge 3 and every other ``lk_`` input at edge 4 in its command stage. At
edge 4 it reads the registered store slot of its store buffer into its write
source register, or, when the registered ``lk_source_fill`` is set, the
registered fill slot with every byte enabled.
``lk_source_fill`` is set exactly for the slots whose command is LK_FILL, and
the two slot numbers are those of the same slot's store or fill beat. The macro write data and the write-through buffer take their data
from that register. The bank clocks its macros at edge 5 (address ``lk_set``,
enables of way ``lk_way``) and acts only when ``lk_sector_mask[bank_index]``
is set, except that every store command pushes an entry. The actions are:

* LK_LOAD reads the way at edge 5, registers the sector at edge 6, and
  registers ``lane_data`` at edge 7. Lane i receives word
  ``lk_word_offset[5i+2:5i]`` of the sector when ``lk_lane_mask[i]`` is set
  and ``lk_word_offset[5i+4:5i+3]`` equals ``bank_index``, and 0 otherwise.
  ``lane_data`` is 0 in every cycle that carries no load.
* LK_STORE_FULL writes the sector at edge 5.
* LK_STORE_RMW writes a fully masked sector at edge 5. A partly masked sector
  is read at edge 5, merged with the store bytes and written at edge 6.
* LK_STORE_FULL, LK_STORE_RMW and LK_STORE_WT push {data, byte mask} of the
  command's store slot into the write-through buffer at edge 5, with a mask of 0
  when the bank's sector has no enabled byte, and free the store slot.
* LK_STORE_DROP frees the store slot.
* LK_FILL writes the command's fill slot into way ``lk_way``, both
  macros of the sector.

The bank reads a store slot or a fill slot only at edge 4. The lookup frees a
store slot at edge 3, and a store accepted at edge 4 may write it at edge 5.
The top frees a fill slot at edge 4, and a new beat writes it in the bank at
edge 6 at the earliest.

The write-through buffer holds 8 entries. ``wt_valid``, ``wt_data`` and
``wt_byte_mask`` show its head, and a transfer with ``wt_ready`` pops it. The
NoC request stage takes a WRITE header without looking at ``wt_valid``. The
header enters the lookup's order queue at edge 4 of its store and the data
enters every bank's buffer at edge 5. The header is driven on ``miss_`` from
edge 5 and taken at edge 6 at the earliest, and headers and data leave in
order. The data of a WRITE header at the stage is therefore always at the head
of all four buffers, which an assertion in the stage checks in every
simulation. The lookup's occupancy count rises at edge 4, one edge ahead of
the buffers, so no buffer holds more entries than that count. The stage pops
all four buffers at once, and places bank k's data and mask at
``noc_req_data[256k+255:256k]`` and ``noc_req_byte_mask[32k+31:32k]``. A READ
leaves without popping.
