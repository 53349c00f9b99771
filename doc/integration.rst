==============================
Moire-L1D Integration Notes
==============================

Moire-L1D is delivered to chip integration as three hardened levels: the top
``moire_l1d`` (591.84 x 295.92 um), which holds four copies of the data bank
partition ``moire_bank`` and one lookup partition ``moire_lookup``, 46 SRAM
macros in all. The chip instantiates the top only. The partitions' views are
delivered as well, for sign-off that reads the top hierarchically.

The ports and their behaviour are specified in the Moire-L1D Interface, and the
design in the Moire-L1D Specification. This document gives what placing,
powering, clocking and testing the top needs beyond them. The A0 figures are
those of bank run 11, lookup run 10 after its ECO stage and top run 22, each
named where it is used. None of the levels is signed off, and the misses that
bear on integration are listed with the sections they concern. Bank run 12,
lookup run 11 and top run 23 followed, with the write source on the
``lk_source_`` ports in place of ``lk_store_slot`` (design review I6), and
then the release run of release 1.0 (bank run 13, lookup run 12, top run 24
and B0 ECO run 3), whose views the hand-off carries. The bank's lookup-side
pins now lie 24 to 104 um up its east edge and its fill and write-through
controls over the east end of its north edge, and the lookup's ``lk_``
outputs are sized for 40 fF. The release run's sign-off figures are in the
README and the run records; the tables below were not read again on it,
except where a section names the release run.

===============================
1. Deliverables
===============================

1.1 Views
---------

``make handoff`` collects both steppings, and ``make handoff-a0`` and
``make handoff-b0`` one each. The B0 lookup and top are read from the folders
that ``B0_LOOKUP_BUILD`` and ``B0_TOP_BUILD`` name. Every level of a stepping
gets a folder ``build/handoff/A0/LEVEL`` or ``build/handoff/B0/LEVEL`` with the
views below, each file named after its cell.

==================  ======================================  ================================================
View                Files                                   Origin
==================  ======================================  ================================================
Layout              ``LEVEL.gds``                           GDS stage of the level's run
Routed database     ``LEVEL.odb``                           final stage of the level's run
Abstract            ``LEVEL.lef``                           views stage; for the top, the hand-off
Timing views        ``LEVEL_SS.lib``, ``_TT``, ``_FF``      views stage; for the top, the hand-off
Netlist             ``LEVEL.v``                             final stage, physical-only cells left out
Parasitics          ``LEVEL_SS.spef``, ``_TT``, ``_FF``     final stage's extraction
Constraints         ``LEVEL.func.sdc``, ``.shift.sdc``      the level's SDC of each mode
==================  ======================================  ================================================

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction. Each stepping folder holds a ``MANIFEST`` of SHA-256
checksums and a ``handoff_note.txt`` that names the run and the commit of
every file. A collection that lacks any file fails, names the file and
leaves no folder for that stepping.

1.2 Corners and modes
---------------------

The corners and modes of the views and constraints are listed below.

==========  ======================================  ============================================
Item        Conditions                              Used for
==========  ======================================  ============================================
SS          0.63 V, 100 C                           setup and hold
TT          0.70 V, 25 C                            hold, power and clock slew
FF          0.77 V, 0 C                             hold
func        ``scan_en`` = 0, ``clk`` at 1111 ps     timing views and budgets, every corner
shift       ``scan_en`` = 1, both clocks at 10 ns   scan (section 8), SDC only, every corner
==========  ======================================  ============================================

===============================
2. Pins
===============================

2.1 Top level
-------------

The top's signal pins, read from the final database of top run 22, are listed
below. Positions run along the edge from the die's lower left corner. Pins on
the north and south edges are 0.024 x 0.084 um on M5 (``clk`` and
``lsu_req_byte_mask`` 0.024 x 0.300 um), and those on the west edge
0.084 x 0.024 um on M4.

======  =====  =====  ===================================  =====================
Edge    Layer  Pins   Ports                                Position (um)
======  =====  =====  ===================================  =====================
south   M5     2,485  ``lsu_req_``, ``lsu_rsp_``           x 0.73 to 586.52
south   M5     1      ``clk``                              x 309.37
north   M5     1,541  ``noc_req_``, ``noc_fill_``,         x 4.33 to 588.68
                      ``l2tlb_``
west    M4     100    ``ring_in_``, ``ring_out_``,         y 275.77 to 292.62
                      ``ring_clk``, ``ring_rst_n``
west    M4     30     ``rst_n``, ``scan_en``, ``scan_``    y 45.52 to 49.69
======  =====  =====  ===================================  =====================

The ``noc_req_data`` and ``noc_req_byte_mask`` pins spread over the whole
north edge above the bank columns, and ``noc_fill_``, the NoC controls and
``l2tlb_`` lie near the centre, between x 277.4 and 333.2 um.

2.2 Partitions
--------------

The partitions' signal pins, read from the final databases of bank run 11 and
lookup run 10, are listed below. The bank's lookup side is its east edge as
placed in the west column (``u_bank0``, ``u_bank2``) and its west edge in the
mirrored east column.

============  ============  ======  =====  ==========================================================
Level         Edge          Layer   Pins   Ports
============  ============  ======  =====  ==========================================================
moire_bank    south         M5      1,315  ``lane_data``, ``st_``
moire_bank    north         M5      548    ``wt_``, ``fill_``
moire_bank    lookup side   M4, M6  221    ``lk_``, ``clk``, ``rst_n``, ``bank_index``, ``scan_``
moire_lookup  south end     M5      502    ``req_``, ``lk_``, ``clk``, ``rst_n``, ``scan_``
moire_lookup  north end     M5      238    ``fill_``, ``miss_``, ``l2tlb_``, ``ring_``
============  ============  ======  =====  ==========================================================

Of the bank's lookup-side pins, 50 ``lk_`` bits are on M6 and the rest on
M4. The bank's wide buses (``lane_data``, ``st_data``, ``st_byte_mask``,
``fill_data``, ``wt_data``, ``wt_byte_mask``) have pins of 0.024 x 0.300 um.
The partition ports are specified in the Moire-L1D Interface, section 9.

===============================
3. Abstracts and Timing Views
===============================

3.1 Abstracts
-------------

Each LEF is a ``CLASS BLOCK`` abstract whose obstructions cover the whole block
on every layer that the level occupies, the threshold-voltage implant layers
included, because an obstruction that ends
where the level's cells end let the top route a wire over a partition's cells
(Top Level, Detailed Route and Final, section 4). The abstracts are listed
below.

============  ==================  ================  ========================================
Level         Size (um)           Obstructed        Supply pins
============  ==================  ================  ========================================
moire_bank    260.55 x 108.27     M1 to M6          M6, 20 VDD and 20 VSS straps
moire_lookup  51.138 x 226.53     M1 to M6          M6, 53 VDD and 52 VSS strap pieces
moire_l1d     591.84 x 295.92     M1 to M8          M7, 108 VDD and 109 VSS straps
============  ==================  ================  ========================================

The top routes on M1 to M7, but 152 of its nets keep short jogs on M8 (273.9
um of wire, top run 22), so its abstract obstructs M8 too. Until the jogs are
removed, chip wiring crosses the top on M9 only, and the M8 obstruction also
covers the top's M7 supply pins, which a chip grid on M8 must reach through
V7 (section 7.1).

3.2 Timing views
----------------

Each Liberty view is an extracted timing model of the final database with
its SPEF and the level's functional SDC, less its input drivers and output
loads, written one corner a session. The top's views are written the same way
with the partitions' views of the same corner in their instances' places. A
view models the following:

* a clock-to-output arc from ``clk`` or ``ring_clk`` at every output, which
  includes the level's own clock tree, tabulated by output load (1.44 to
  92.16 fF),
* setup and hold checks at every timed input, carrying the SDC's derates and
  tabulated by input transition (5, 80, 320 and 640 ps),
* at FF, the earliest delays, with each clock-to-output arc moved to the
  earliest path to its output.

A view has no arc for ``scan_en``, which the functional mode holds at 0, nor
for ``lsu_req_va[6:0]``, which the core does not read. The resets carry only
the setup arc of their 1000 ps bound. The views set no transition limit on
pins, and the top's SDC sets 320 ps on the whole design instead. The shift
mode has no view, and its timing is taken from the netlist and SPEF with the
shift SDC. The top view of run 22 has clock-to-output arcs on 2,375 outputs,
and setup checks on 1,720 ``core_clk`` and 52 ``ring_clk`` inputs.

On top run 22, the top timed on the partitions' views and the project's flat
timing of all three levels agree within 5 ps: -150.5 against -154.8 ps of
setup at SS and -50.4 against -54.2 ps of hold at FF (Top Level, Detailed
Route and Final, section 9). At every corner the timer finds no arc for some
lines of the derated delays (STA-0191, mostly OA and AO cells), and those arcs
keep their underated delays in the check values.

===============================
4. Clocks
===============================

4.1 Clock ports
---------------

The clock ports are listed below. Both clocks are asynchronous to each
other, and the SDC bounds every crossing to 1000 ps without a hold check
(Moire-L1D Specification, section 4.1).

==========  ==========  ============  ============  =============================
Port        SDC clock   func period   shift period  Pin
==========  ==========  ============  ============  =============================
clk         core_clk    1111 ps       10 ns         south edge, x 309.37 um, M5
ring_clk    ring_clk    10 ns         10 ns         west edge, y 291.76 um, M4
==========  ==========  ============  ============  =============================

Every mode carries 30 ps of setup and 8 ps of hold uncertainty and derates
of 0.95 early and 1.05 late. The partitions' SDCs add 0.90 and 1.10 on the
SRAM macros' cell delays.

4.2 Insertion delay
-------------------

``clk`` and ``ring_clk`` each drive the core's own clock trees, and the top
pads each partition's clock pin until the partition's registers meet the mean
of the top's (Moire-L1D Specification, section 9.1). The insertion delays from the
top's clock pins, flat over all three levels, are listed below (late rising
edge with the SDC's derates, ``make clock-tree-moire_l1d FINAL=1`` on top run
22 with bank run 11 and lookup run 10).

===========  ============================  ======  ======================  ======================
Clock        Sinks                         Count   SS min / mean / max     FF min / mean / max
===========  ============================  ======  ======================  ======================
core_clk     top registers                 5,371   939.0 / 971.3 / 1046.0  575.7 / 608.1 / 682.2
core_clk     bank registers, four copies   24,768  802.1 to 1162.4         497.0 to 761.9
core_clk     bank macros, four copies      32      861.1 to 928.8          510.3 to 571.7
core_clk     lookup registers              3,928   976.7 / 993.7 / 1011.2  554.7 / 581.5 / 595.2
core_clk     lookup macros                 14      973.2 / 991.3 / 1001.1  570.6 / 581.0 / 586.8
ring_clk     top registers                 161     298.0 / 324.6 / 337.2   212.2 / 238.2 / 250.8
ring_clk     lookup registers              69      489.3 / 493.6 / 498.1   359.6 / 364.3 / 367.9
===========  ============================  ======  ======================  ======================

Delays are in ps. The bank copies' register means lie between 938.1 and
969.3 ps at SS and 584.5 and 601.3 ps at FF. Over all 34,113 ``core_clk``
sinks the spread is 360.3 ps at SS and 264.9 ps at FF.

The port budgets of section 5 count from the top register nearest the mean
clock arrival at the top's own 5,371 ``core_clk`` and 161 ``ring_clk``
registers, each arrival taken midway between early and late. Read on top run
22 one corner a session, that mean is 906.7 ps at SS and 568.8 ps at FF for
``core_clk``, and 303.0 ps and 222.6 ps for ``ring_clk``. The budgets take
the neighbours' registers to be clocked with the reference register, so the
chip's tree reaches the core's clock pins that much ahead of the neighbours'
register clock pins.

The partitions' insertion delays from their own clock pins, which their views
carry in every clock-to-output arc, are listed below (late rising edge,
``make clock-tree-LEVEL FINAL=1`` on bank run 11 and lookup run 10).

============  ==========  ======  ======================  ======================
Level         Clock       Sinks   SS min / mean / max     FF min / mean / max
============  ==========  ======  ======================  ======================
moire_bank    core_clk    6,200   451.7 / 588.3 / 781.4   296.1 / 383.9 / 544.6
moire_lookup  core_clk    3,942   270.6 / 291.2 / 308.6   154.5 / 182.5 / 196.3
moire_lookup  ring_clk    69      77.9 / 82.3 / 86.8      46.0 / 51.0 / 54.8
============  ==========  ======  ======================  ======================

Minimum and maximum are over every sink, the mean over the registers. The
bank's latest sinks are its write-through entries, whose port skew of
183.1 ps at SS is open (bank run 11).

===============================
5. Port Budgets
===============================

5.1 Top level
-------------

Each budget is the time outside the top before an input or after an output,
counted from the clock edge at the top register nearest the mean arrival of
that clock. Every SDC picks that register with the ``at_mean_arrival``
procedure of the installed sign-off command's SDC helper, which it sources,
so a timer that reads the SDCs needs that helper. The functional budgets are
listed below (Moire-L1D Specification, section 10.1).

=======================================  ==========  ==========  ===========  ============
Ports                                    Clock       Input max   Output max   Minimum
=======================================  ==========  ==========  ===========  ============
``lsu_req_``, ``lsu_rsp_``               core_clk    500 ps      450 ps       0
``noc_req_``, ``noc_fill_``              core_clk    610 ps      610 ps       0
``l2tlb_``                               core_clk    555 ps      555 ps       0
``scan_in``, ``scan_out`` bits 2 and 5   ring_clk    4 ns        4 ns         0
other ``scan_in``, ``scan_out`` bits     core_clk    100 ps      100 ps       0
``ring_in_``, ``ring_out_``              ring_clk    4 ns        4 ns         0
``rst_n``                                core_clk    1000 ps     -            no hold
``ring_rst_n``                           none        1000 ps     -            no hold
=======================================  ==========  ==========  ===========  ============

The reset bound ignores clock latency. ``rst_n`` enters the data pin of the
core reset synchronizer, so it carries an input delay of 0 on ``core_clk``
to give the bound a start point. In the shift mode every port of both
clocks has 4 ns each way. The SDCs take a ``BUFx4_ASAP7_75t_R`` to drive every
input and 10 fF to load every output, and no transition in the design may
exceed 320 ps. A minimum of 0 asks an input to stay until the reference edge
and an output to change no earlier than it. The partitions' budgets are
internal to the top and are given in the Moire-L1D Specification, section
10.2.

5.2 Open at the ports
---------------------

The misses of top run 26 at the top's ports are listed below (Top Level,
Detailed Route and Final, section 18, and the open items of the sign-off
configuration).

====================================================  ======  ==========  ===========================
Path or registers                                     Corner  Check       Figure
====================================================  ======  ==========  ===========================
``l2tlb_req_ready`` and ``lsu_req_va`` into the       SS      setup       -19.2 ps, 20 endpoints
lookup's pins
``noc_req_ready`` into the NoC request stage's        SS      setup       -8.5 ps (final stage's
clock-gate enables                                                        report)
====================================================  ======  ==========  ===========================

The worst hold path of run 26 (-19.5 ps at FF) lies inside the top, from a
bank's ``wt_data`` into the NoC request stage's skid register. Port skew at
the top's port registers passes.

===============================
6. Resets
===============================

The reset ports are listed below.

============  ==========  ======================================  ======================================
Port          Asserted    Two-flop synchronizer                   Resets
============  ==========  ======================================  ======================================
rst_n         async, low  on ``clk``, for assertion and release   core domain of every level
ring_rst_n    async, low  on ``ring_clk``, for release            ring stages of the top and the lookup
============  ==========  ======================================  ======================================

The synchronizers are in the top, and both partitions use the synchronized
resets synchronously. Their port behaviour is specified in the Moire-L1D
Interface, section 3. The chip sequences them as follows:

1. Both clocks run while either reset is asserted, because every register
   behind the synchronizers is reset synchronously (Moire-L1D Interface,
   section 3.1).
2. At power-on the chip gives the power-on reset of the Moire-L1D
   Interface, section 3.3. It holds ``rst_n`` and ``ring_rst_n`` low together
   for at least 80 ``clk`` cycles while neither the NoC nor the L2 TLB holds
   a request or response of this core.
3. Outside power-on, every overlap of the two resets is kept within 24
   ``clk`` cycles, so that it acts as a core reset and a ring reset.
4. After release, the LSU waits for ``lsu_req_ready`` (Moire-L1D Interface,
   section 3.2), and the ring master sends no packet before the third
   ``ring_clk`` edge after ``ring_rst_n`` rises (Moire-L1D Interface,
   section 3.4).

A core reset alone leaves the ring running (Moire-L1D Interface, section
3.2). Either reset may be asserted for any time. A release of ``rst_n``
shorter than four ``clk`` cycles may go unseen, and the two assertions then
act as one core reset.

===============================
7. Power
===============================

7.1 Hookup
----------

The core has one supply, VDD and VSS. Its supply pins are the top's M7 straps,
0.288 um wide at a 5.44 um pitch over the whole die height, onto which the
chip's grid drops. Below them the top's grid has M1 and M2 rails and M5 and
M6 straps in the strips and channels, and lands on each partition's M6 strap
pins through V6 cuts at an 80 nm pitch. Each partition has M1 and M2 rails
and M5 and M6 straps at 5.4 um, and the lookup's replay payload macros an M5
strap of each net every 1.08 um (Moire-L1D Specification, section 9.2).

The top's abstract obstructs M8 over the whole die (section 3.1), so a chip
grid that reaches the M7 pins from M8 conflicts with it until the top's M8
jogs are removed.

7.2 Static drop
---------------

The static drop limit of 3% a rail is divided between the levels, whose drops
add: 1.5% (10.5 mV at 0.70 V) for each partition and 1.5% for the top's own
grid. Each level is analysed with ideal supplies at its own pins, the
partitions at M6 and the top at M7, so the chip's own drop down to the
top's M7 pins is not counted in these figures. The shares and the drops of the whole sign-off
runs are listed below.

============  ==========  ==========  ====================================
Level         Share       Run         Static drop
============  ==========  ==========  ====================================
moire_bank    1.5%        13          VSS 1.85% (12.9 mV), open
moire_lookup  1.5%        12          1.07% (7.5 mV)
moire_l1d     1.5%        24          1.42% (9.9 mV)
============  ==========  ==========  ====================================

These are the worst rail of each level in the release run. The drops rest
on the power of the workload run at TT: 73.8 mW a bank (run 13), 94.1 mW
for the lookup (run 12) and 407.4 mW for the whole core (run 24), in which
each partition counts at its own run's figure. These are estimates (section 10).

===============================
8. Scan
===============================

Every chain holds flops of one clock domain, and the chains of the
partitions run straight through the top to its ports. The chains of top run
22 with bank run 11 and lookup run 10 are listed below, from the project's
shift simulation of the final netlists (``make scan-shift-moire_l1d
FINAL=1``), which passed every chain.

==========  ======================  ==========  ======  =========
Port bit    Level                   Clock       Flops   Polarity
==========  ======================  ==========  ======  =========
0           top                     core_clk    2,683   inverting
1           top                     core_clk    2,682   in phase
2           top                     ring_clk    159     inverting
3           u_lookup                core_clk    1,963   inverting
4           u_lookup                core_clk    1,965   inverting
5           u_lookup                ring_clk    69      inverting
6 to 13     u_bank0 to u_bank3      core_clk    3,096   in phase
==========  ======================  ==========  ======  =========

An inverting chain delivers at ``scan_out`` the complement of the bit shifted
in. The ``ring_clk`` chains are bits 2 and 5 (Moire-L1D Interface, section
2.6), and the SDCs time them on ``ring_clk``.
In the shift mode ``scan_en`` is 1 and both clocks run at 10 ns, so the
longest chain loads in 3,096 cycles (30.96 us). ``scan_en`` is static, and
the scan pins lie at the south end of the west edge (section 2.1).

===============================
9. The B0 Stepping
===============================

B0 is a metal-only ECO of the routed A0 lookup. No instance is added, moved
or remastered, the clock tree stays, and the front-end and local-interconnect
layers must XOR clean against A0 (Moire-L1D Specification, section 12). Its
behaviour at the ports changes in two places, the STATUS bit 6 flag
(Moire-L1D Interface, section 7.2) and the arbitration of woken replays
(Moire-L1D Interface, section 8.3). The deliverables of the
two steppings differ as listed below.

==============  ============================  ==============================================
Level           B0 sign-off name              B0 files against A0
==============  ============================  ==============================================
moire_bank      moire_bank                    the same files, from bank run 11
moire_lookup    moire_lookup_b0               new layout, database, netlist, SPEF and timing
                                              views; abstract the same up to its obstructions
moire_l1d       moire_l1d_b0                  new layout, which holds the B0 lookup, and new
                                              timing views; the top's own database, netlist
                                              and extraction those of A0
==============  ============================  ==============================================

The cell names stay those of A0, so a B0 folder replaces the A0 folder of
the same level. ``make handoff-b0`` fails when the B0 lookup's database is the
A0 one or its abstract differs from the A0 one in size or pins, and when the
B0 top's layout is the A0 one. Its note takes the B0 runs from the rows of
``moire_lookup_b0`` and ``moire_l1d_b0`` in the run table (Moire-L1D
Implementation Runs).

===============================
10. Estimates
===============================

The SRAM macros have typical Liberty views only, which the partitions' SDCs
derate by 10% each way, and the sign-off's macro power is a fixed figure for each macro
(5 mW for a ``fakeram_256x128``, 2 mW for a ``fakeram7_256x34`` and 1.5 mW for
each small two-clock macro). The figures of this document that rest on them,
and are therefore estimates, are listed below.

=============================================  ========  =============================================
Figure                                         Section   Rests on
=============================================  ========  =============================================
Timing views of every level at every corner    3.2       macro arcs at the typical corner
Setup and hold slacks and the open paths       3.2, 5.2  the same
Partition port budgets                         5.1       flat timing through the macros
Insertion delay at the macros' clock pins      4.2       the macros' typical pin capacitance
Power and static drop                          7.2       the fixed macro power and typical views
=============================================  ========  =============================================

Pin positions and layers, sizes, obstructions, chain lengths and the
insertion delays at the registers do not rest on the macro models.
