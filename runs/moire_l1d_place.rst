==================================
Top Level, First Placements
==================================

The top was synthesized with the two partitions as black boxes, floorplanned
from the partitions' abstracts, given its M7 grid and scan flops, placed in
its two strips with spare cells and stitched chains, and routed globally to
judge the floorplan. Timing is at SS in the functional mode, with 5% derates,
30 ps of setup uncertainty, ideal clocks and parasitics from the global route.
The partitions are timed by their SS views, written from their placed
databases, so every figure that crosses a partition rests on an abstract and
on typical-only SRAM models and is an estimate. The placed top of run 13 is
shown below, north at the top (partitions grey, flops dark blue, other logic
light blue, spare groups red, pins orange).

.. image:: moire_l1d_place.png

1. Runs
=======

The runs are listed below. The area is that of the top's own logic cells,
spares included and taps left out. The overflow is the number of global-route
gcells that the router reports as overflowing, which it caps at 20,000. No run
was routed, so there is no DRC count yet.

===  ===========  =========  =========  ========  ===============  =====  ==============  ===========================================
Run  Stage        WNS (ps)   TNS (ps)   Hold      Route overflow   DRC    Area (um2)      Partition views and change
===  ===========  =========  =========  ========  ===============  =====  ==============  ===========================================
1    placed       n/a        n/a        n/a       20,000 (capped)  n/a    n/a             bank views, lookup view from its placed database
2    placed       -710.5     -11,613    +12.3     20,000 (capped)  n/a    3,503           repeaters over partitions removed
3    placed       -476.3     -5,788     +12.2     20,000 (capped)  n/a    3,558           glue cells by strip, scan_en free in the flow
4    placed       -902.1     -90,299    +12.3     20,000 (capped)  n/a    3,553           RTL with a reset synchronizer for each strip
5    placed       -154.3     -9,316     +12.3     20,000 (capped)  n/a    4,661           repeaters over partitions moved, not removed
===  ===========  =========  =========  ========  ===============  =====  ==============  ===========================================

Run 1 had a die of 594.54 x 297.27 um from the abstracts of its time. Runs 2
to 5 share the outline below.

2. Outline and Utilization
==========================

The outline follows from the abstracts of runs 2 to 5 (bank 260.55 x
108.27 um, lookup 51.03 x 226.53 um). Two bank columns, the lookup and two
channels of 8.64 um make 589.41 um, and the die is 591.84 x 295.92 um (2:1)
with 1.22 um side margins. The south strip is 49.39 um, the north strip
20.00 um, and the channel between the bank rows 9.43 um. The floorplan
checker measured the channels at 8.63, 8.65 and 9.43 um.

The utilization of each level, as the flow's report gives it for run 5, is
listed below. Start is after the scan swap, before placement.

==============  ======  ===========  ===========  ============  ===========  ===========
Level           Copies  Core (um2)   Cells (um2)  Macros (um2)  Start        Placed
==============  ======  ===========  ===========  ============  ===========  ===========
moire_bank      4       27,418       4,836        11,236        56.1%        58.6%
moire_lookup    1       10,965       3,447        3,049         56.0%        59.2%
moire_l1d own   1       48,826       4,864        0             n/a          10.0%
==============  ======  ===========  ===========  ============  ===========  ===========

The top's figure is over the core less the partitions. The whole die holds
27,655 um2 of standard cells and 47,993 um2 of SRAM macros in 175,137 um2, a
utilization of 43.2%.

3. Cause and Fix
================

Run 1 put the stages in their strips with placement regions. Repair then
placed 3,470 of its 5,902 new buffers on the straight line of nets that cross
a bank, over the partition, where there are no rows. With the regions in
place, legalization had not finished after 20 minutes and was stopped.
Without them it failed::

    [INFO DPL-0035]  u_response/wire9363
    ...
    [ERROR DPL-0036] Detailed placement failed.     (104 instances)

In runs 2 to 4 those buffers were removed right after repair, so that such
nets cross the bank on M7 unbroken, and the regions are removed once global
placement has put the stages in their strips. Legalization of run 1 without
those buffers took 3 s, with a largest move of 8.6 um.

Run 2 was limited by the readies and valids that the top module gates with
the reset. Their AND gates belonged to no module and were placed in the south
strip, while their drivers and pins are in the north::

    u_fill/noc_fill_ready -> _03_ (AND2, south strip) -> noc_fill_ready     slack -710.5 (VIOLATED)
    u_noc_request/noc_req_valid -> _06_ -> noc_req_valid                    slack -683.2 (VIOLATED)
    u_lookup/l2tlb_req_valid -> _04_ -> l2tlb_req_valid                     slack -623.7 (VIOLATED)

The flow also read the functional constraints, in which scan_en is a
constant, so repair left its 5,700 loads unbuffered (535 ns of slew at the
scan flops' SE pins). In run 3 a cell of the top module joins the strip of
the module or pin it meets, the flow reads constraints that leave scan_en
free, and the idle scan ports carry 100 ps outside the block in the
functional mode.

Run 3 is limited by the same gates, now placed in the north strip, on the
synchronized core reset, which reaches them through four repeaters::

    u_core_reset_sync/rst_out_n -> 4 buffers, 778 ps -> _02_ (AND2) -> lsu_req_ready   slack -476.3 (VIOLATED)
    u_core_reset_sync/rst_out_n -> ... -> noc_fill_ready                               slack -422.7 (VIOLATED)
    u_core_reset_sync/rst_out_n -> ... -> noc_req_valid                                slack -404.4 (VIOLATED)
    u_core_reset_sync/rst_out_n -> ... -> l2tlb_req_valid                              slack -366.7 (VIOLATED)
    u_core_reset_sync/rst_out_n -> ... -> l2tlb_rsp_ready                              slack -351.5 (VIOLATED)

These outputs need a reset of their own. The RTL of run 4 gives each strip a
reset synchronizer that drives only the gated outputs there. Run 4 then lost
the buffering of the main synchronized reset, whose straight line from the
south strip to the north registers crosses the banks, so that its repeaters
were among those removed::

    u_core_reset_sync/rst_out_n -> 36 loads, 155 fF, 1,026 ps of wire -> u_registers/access_ack    slack -902.1 (VIOLATED)

Run 5 keeps such repeaters and moves each to just outside the nearest edge of
its partition, into a strip or channel, where legalization places it (largest
move 37 um). It is limited inside the NoC request stage, where a select
derived from the skid register's valid reaches the output data registers of
every sector through a chain of repeaters along the north strip::

    u_noc_request/skid_valid -> NOR2 -> 15 repeaters -> AO32 -> g_sector[0].out_data[99]   slack -154.3 (VIOLATED)

That select needs a copy of its register for each bank column. The setup
report of run 5 lists the further paths.

4. Congestion
=============

The global route of run 5 (five rounds of overflow removal) left the
overflowing gcells below, counted by the area that holds their centre. The
router lists at most 20,000, so the counts are a lower bound.

===============  ==============  ===============  ==============  ===============
Area             Horizontal      H overflow       Vertical        V overflow
===============  ==============  ===============  ==============  ===============
south strip      358             2,678            10              22
north strip      0               0                0               0
middle channel   565             1,063            21              30
side channels    0               0                217             792
over u_bank0     807             1,062            2,256           3,247
over u_bank1     502             686              2,257           3,302
over u_bank2     2,337           3,219            2,287           5,472
over u_bank3     1,976           3,113            2,338           5,282
over u_lookup    3,455           10,155           614             1,806
===============  ==============  ===============  ==============  ===============

The router's own summary gives the demand against the capacity of each
layer, some of which lines are::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1782006        948394           53.22%             2 / 11 / 409061
    M5             1323839        471863           35.64%             2 / 11 / 162184
    M7              834216         96303           11.54%             1 /  7 / 18436
    Total          7566210       2822300           37.30%            37 / 35 / 750526

The north strip is free of overflow, as the plan intends with the NoC data
pins above each bank column. Every overflowing gcell over a partition has no
capacity at all in the direction in which it overflows. Over the lookup,
where no horizontal layer is free, the report of run 3 names mostly the
``lk_`` bus, the lane buses and the response's nets, which the router did not
take around the lookup through the south strip. Over the south banks it names
the north banks' ``lane_data`` and ``st_`` bits crossing on M7, and only 450
of the 2,309 such gcells over ``u_bank2`` in run 3 lie under an M7 strap. The
router thus finds much less room on M7 over a bank than the plan's count of
1,320 of 3,900 tracks assumes, and why it does is the next question for the
floorplan. With its repeaters kept, run 5 counts more horizontal overflow
over the south banks (2,337 and 1,976 gcells, against 819 and 961 in run 3)
and less in the south strip and over the lookup.

5. Runs 6 to 11
===============

Runs 6 to 11 change the RTL of the NoC request stage and of the lane merge,
the pins of the byte mask and of the bank, the placement script and the
router's layer settings. Each is judged twice: by the timer on the
placement's own estimate of the wires, and by the global route, whose
parasitics include every detour. Runs 6 and 7 used the partitions' views
from the placed databases of the floorplans then committed. Runs 8 to 13
were placed in a scratch copy of the checkout with the bank's pins spread
evenly along its edges (section 6), runs 11 to 13 also with the lookup's
B0 hook fixes (design review finding I4), which the repository now holds.
Run 13 was then repeated from the repository's own build at four threads and
gave the same figures (overflow 3,943, WNS -3.13 ps, TNS -6.18 ps, 27,139
logic cells), with the bank placed again on its spread pins at -20.7 ps
(bank run 7) and the lookup with its hook fixes at -4.6 ps (lookup run 9).

===  ===============================================  ============  ============  ==========  =========
Run  Change                                           WNS, placed   WNS, groute   Overflow    Moved
===  ===============================================  ============  ============  ==========  =========
6    skid select copies, byte mask pins under lookup  -24.5         -335.4        748,084     3,390
7    repeaters moved only north or south              +12.4         -155.4        n/r         3,390
7b   run 7 routed with M8 in range, no capacity       +12.4         -175.6        190,012     3,390
8    bank pins spread evenly                          n/r           -219.3        213,127     n/r
9    lane OR per column, kept under its column        n/r           -282.2        56,087      489
10   every cell on a north-bank pin moved under it    n/r           -767.9        476,069     455
11   lane OR gates under their pins, lk_ split        n/r           -460.5        41,815      422
12   store pins spread, M7 at full capacity           n/r           -165.5        3,418       426
13   transition limit on the whole design             +33.8         -3.1          3,943       n/r
===  ===============================================  ============  ============  ==========  =========

WNS is in ps at SS in the functional mode with ideal clocks. Overflow is the
router's total overflow after five rounds of overflow removal. Moved is the
number of repeaters taken off the partitions. n/r: not reported in that run.

Run 6 leaves a single path under the placement's estimate, from the byte
mask register to the store pins of ``u_bank0``, which pulled the register to
the pins under the lookup. Run 7 keeps each sector's byte-mask register
under its bank column and meets timing on that estimate, with +12.4 ps. The
global route of run 7 detours so far that its worst paths are 155 ps short,
on nets whose route runs around a partition.

The NoC request stage of run 5 was limited by one select register that
reached the 1,152 data and byte-mask registers of all four sectors through a
chain of repeaters. The RTL now keeps a copy of the skid register's state for
each sector (``moire_copy_flop``, a cell instance, because synthesis merges
registers of equal input). Run 7b then showed the same chain on the
request kind from the lookup, which cleared the data of a READ before the
register. A READ is now cleared after the register, by a copy of the
output's kind for each sector, so the kind from the lookup loads four
registers only.

6. Routing Capacity over the Partitions
=======================================

The router of runs 1 to 7 treats M7 over a partition as blocked: a routing
layer whose lower neighbour is obstructed and which is the top of the
routing range counts as unusable, and the partitions' abstracts obstruct M1
to M6. On a test block with one bank and 40 nets crossing it, routed on M2
to M7, the router took 13,709 um of wire for 6,400 um of straight runs and
put 2,124 of its demand on M7 against 7,638 on M5. With M8 in the range and
its capacity set to zero, every net crossed straight on M7 (6,384 um), and
the M7 resource of the top rose from 1,236,034 to 2,507,142. The top's
global route (run 7b) now sets M2 to M8 with M8 at an adjustment of 1.0, the
detailed route stops at M7, and the floorplan checker accepts a range above
the top layer only where its capacity is taken away. This removed three
quarters of the overflow over the partitions.

The bank's lane pins came out of its pin placer in 150 um at the lookup end
of its south edge, about 10 wires a micrometre, and its write-through and
fill pins in the same stretch of the north edge. Over the south bank both
sets share M7, where the router finds about five tracks a micrometre at an
adjustment of 0.25 (a test with 300 nets at 10.4 a micrometre routed only
with detours). Run 8 places the lane pins, and the write-through and fill
pins interleaved, one by one at an even pitch over the whole edge. Alone
this made no difference, because the lane merge was one OR4 a bit, placed
near the response registers, so every north-bank lane wire still crossed the
south bank on a slant towards the middle. Run 9 merges each column in a
module of its own (``moire_top_lane_or``), kept under its column, and cut
the overflow to 56,087, with none left in the middle channel, the side
channels or over the north banks.

Run 9 still overflows in two places. Over ``u_bank2`` and ``u_bank3`` the
north banks' lane and store wires cross where the OR gates and store
registers gathered (x of 80 to 160 um in ``u_bank2``), not under their pins.
Over the lookup, the ``lk_`` bus runs up from its pins at the lookup's south
end over the lookup on M7 and then across it, where there is no horizontal
layer, instead of along the side channels. Run 10 moved every cell of the
south strip that connects to a north-bank pin under that pin, 5,024 cells in
one row, and overflowed the south strip (3,318 gcells) and the timing with
it. Run 11 moves only the lane OR gates, 2,048 of them, and gives each lk_ bit
a buffer for each column at the foot of that column's side channel, so that
the bus runs through the south strip and up the channels. The overflow over
the lookup fell from 9,890 gcells to 777, and the nets over the south banks
now cross straight (``u_bank0/lane_data[370]`` at x = 92.0 um, its OR gate
at 91.8 um). The south banks still overflow on M7, about 5,000 gcells each,
where the bank's store pins gather (x of 60 to 160 um in ``u_bank2``) among
the evenly spread lane pins. A test block with straight nets and no straps
routed without detours up to 6.9 nets a micrometre on M7 and detoured at
8.3, so the router counts about half of M7's tracks. Lane and store pins
together come to 7.4 wires a micrometre there. Run 12 spreads the store pins
among the lane pins (5.1 a micrometre) and gives M7 its whole capacity.

The worst paths of run 11 are the NoC request data pins behind the output
kind's copy, which drives the 288 output gates of its sector through a chain
of four repeaters (-460.5 ps with the global route's wires). Each quarter of
a sector now has its own copies of the select and the kind.

A full global route of run 9's placement, with 50 rounds of overflow removal
instead of five, had not passed round 17 after 75 minutes and was stopped.

Run 12 spreads the bank's store pins among its lane pins (one store bit after
every four lane bits, 1,312 pins at a 0.192 um pitch), sets M7's adjustment
to zero, and gives each quarter of a NoC request sector its own copies. The
overflow fell to 3,418 (950 gcells over each south bank, 858 over the
lookup, 87 in the south strip), and a single path fails with the global
route's wires::

    scan_in[8] -> input1772 (BUFx4) -> 95.7 fF, 2,484 ps slew -> u_bank1/scan_in[0]     slack -165.5 (VIOLATED)

The partitions' timing views carry no transition limit on their pins, so
repair left the wire from the west edge to the east bank's chain unbuffered.
The top's constraints now set the cells' 320 ps limit on the whole design.

Run 13 meets the placement goal on both estimates: +33.8 ps on the
placement's wires and -3.1 ps (TNS -6.2 ps) on the global route's, against
the 55.6 ps that 5% of the period allows. Its route, with five rounds of
overflow removal, leaves 3,943 of overflow: 1,710 and 950 gcells on M7 over
the south banks, where the lane and store wires still run about one a gcell
over the router's count, 817 over the lookup (``lk_word_offset`` bits that
still climb over the lookup) and 60 in the south strip. The placed top of
run 13 is the picture at the head of this record. Its logic is 27,139 cells
(4,857 um2, SLVT 18.6%).

7. Runs 14 to 16
================

Run 14 takes the first RTL change of design review I3: the NoC request stage
no longer reads the banks' ``wt_valid``, so ``miss_ready`` comes from the
stage's skid register and ``wt_ready`` from the lookup's output registers.
Its placement also moves the ``lk_`` column buffers 3 um below the lookup's
south edge (at 3 um above it, the gcell row of the connection lay over the
lookup) and gives every other net with pins west and east of the lookup,
between the strips, a buffer for the far side in the strip. Run 13's nets
over the lookup were the reset and scan enable of the north banks, the scan
chain into ``u_bank1`` and three ``lk_`` bits, each driven from one side of
the lookup with a load on the other. Run 14 counted only nets with loads on
both sides and missed a driver on one side with its loads on the other.
Run 15 counts the driver's side too and buffers 11 nets. Run 16 is run 15 on
the views of the bank whose buffer slots are gated in groups (bank run 8),
from its placed database.

=====  ========  ===========  ===============  ===============  =========
Run    Overflow  Over lookup  Over south banks  South strip     WNS (ps)
=====  ========  ===========  ===============  ===============  =========
13     3,943     842          1,766 / 1,192     131              -3.1
14     2,967     339          1,547 / 997       55               -71.3
15     2,740     130          1,559 / 987       48               -58.6
16     2,974     145          1,553 / 1,220     51               -130.2
=====  ========  ===========  ===============  ===============  =========

Overflow is the router's total after five rounds, split by the area of each
overflowing gcell (horizontal and vertical added). Over the lookup only the
placement's clock net still crosses (87 gcells), which the clock tree
replaces, and the rest lie at the lookup's pin edges. The worst path of
runs 14 to 16 is the core reset into ``u_bank0`` through its new strip
buffer, 330 um of wire from the reset synchronizer (-130.2 ps in run 16,
before any repair with built clocks)::

    u_core_reset_sync/rst_out_n -> wire8650 -> wire8649 -> bridge_west_buffer_7 -> u_bank0/rst_n   slack -130.2

Over the south banks the overflow sits in about ten columns of gcells
(x of 46.7, 98.0, 115.1, 122.0, 131.7, 135.7, 156.2 and 198.9 um over
``u_bank2``), each one wire over along the bank's whole height. The
router's guides for run 13 put at most four wires in any column over
``u_bank2`` at y = 100 um (1,080 wires in 376 columns), against 8.9 M7
tracks a gcell. Without the top's M7 straps the router counts 2.88 million
M7 resources, against 4.79 million by track count, while M3 and M5, which
the partitions block, keep exactly the strips' 29% of theirs. So the router
counts 44% of M7's tracks over a partition. The same figures came with M8
at a capacity of 0 or 0.5, with M9 in the range, and with the partitions'
M6 obstructions taken away, so no setting found here changes it.

8. Not Checked
==============

Detailed routing, DRC, extracted timing, the shift mode and IR drop were
not run on the top. Its clock tree and global route (on placement run 16)
are in the top's clock tree record. Every placement here used the
partitions' views from their placed databases. The floorplan checker was not
run on runs 6 to 16.
