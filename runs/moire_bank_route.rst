=========================================
Data Bank Partition, Clock Tree and Route
=========================================

The placed bank (run 4 of its placement record) was taken through the clock
tree, global and detailed routing, the final database with extracted
parasitics, GDS, the routed views for the top and a whole ``signoff`` run in
the functional and shift modes. Timing below is at SS for setup and FF for
hold, with propagated clocks, and rests on the typical-only SRAM models
derated 10%. The routed bank of run 10 (section 11) is shown below (M2 to
M6).

.. image:: moire_bank_final.png

1. Runs
=======

The runs are listed below. Run 5 is the first tree of the clock tree record,
run 6 the balanced tree of this record. Area is the design area, macros
included, and its share of the core, from the stage's own report.

===  ===========  =========  ==========  ========  ========  =====  ==================
Run  Stage        WNS (ps)   TNS (ps)    FF hold   Overflow  DRC    Area (um2)
===  ===========  =========  ==========  ========  ========  =====  ==================
5    groute       -198.9     -30,382     -89.3     0         n/a    n/r
6    cts          -31.4      -274        -0.2      n/a       n/a    16,862 (62%)
6    groute       -86.6      -14,073     -48.4     0         n/a    17,081 (62%)
6    final        -108.3     -30,928     -47.9     0         0      17,081 (62%)
===  ===========  =========  ==========  ========  ========  =====  ==================

n/a: not applicable at that stage. n/r: not recorded.

2. Clock Tree
=============

2.1 Cause
---------

Nearly every register of the bank sits behind one of its 17 clock gates:
5,520 of 5,663 sinks, against 135 free registers and 8 macros. The tree
builder puts the gates' clock pins on a tree of their own, balanced apart from
the free registers, and builds each gated tree separately. Run 5 left the
gates' clock pins at about 150 ps and the gated registers between 298 and
374 ps, the store buffer entries early and the write-through entries late.
Global routing turned that into -89.3 ps of hold at FF and -198.9 ps of setup
at SS.

2.2 Fix
-------

After the tree, every leaf net (a net that clocks registers or macros) is
delayed towards the 95th percentile of the register arrivals at SS. A chain of
BUFx2 (about 20 ps each) goes first in front of each clock gate, by what all
of its leaves lack, and then in front of each leaf buffer, in two rounds. The
constraints are read again afterwards, so that the port budgets count from the
balanced mean. The step took 214 stages on the bank. The arrivals before and
after it are listed below (SS, placement parasitics, M5 wire for the clock).

==================================  ==================  ==================
Sinks                               Run 5 (ps)          Run 6 (ps)
==================================  ==================  ==================
free registers                      327 to 360          327 to 360
store buffer entries                298 to 338          329 to 356
write-through entries               303 to 374          312 to 370
lane, steer and read registers      302 to 350          327 to 356
macros                              354 to 374          354 to 374
==================================  ==================  ==================

At global route the balanced tree read -128.9 ps of setup at SS and -44.9 ps
of hold at FF before repair, against -198.9 ps and -89.3 ps for run 5 with the
same script.

2.3 Insertion Delay and Skew
----------------------------

The figures at the clock tree stage (placement parasitics) and at the final
stage (extracted) are listed below. Spread is the latest less the earliest
arrival at the 5,663 register and macro clock pins.

==========  ========  ==================  ===========  ==========
Stage       Corner    Arrival (ps)        Spread (ps)  Mean (ps)
==========  ========  ==================  ===========  ==========
cts         SS        312.4 to 373.9      61.5         340.5
cts         FF        191.2 to 243.8      52.6         207.6
final       SS        308.4 to 436.2      127.8        347.9
final       FF        194.4 to 300.5      106.1        215.3
==========  ========  ==================  ===========  ==========

The spread doubled between the tree and the routed database. The latest sinks
are the entries of store buffer slot 1 (467.5 ps at SS in the final latency
report), while the other gated entries stay near the mean::

    Clock core_clk
     285.10         network latency u_wt_fifo.u_entries.gen_slot[2].stored[149]$_DFF_P_/CLK
             467.50 network latency u_store_buffer.gen_slot[1].stored[130]$_DFF_P_/CLK
    ---------------
     285.10  467.50 latency
             182.39 skew

3. Routing
==========

Global routing had no overflow, with 25.5% of the resources used and
505,290 um of wire. Repair on its parasitics took setup at SS from -128.9 ps
to -9.8 ps, and hold to +10.0 ps with 2,726 hold buffers on top of the 4,009
of the tree stage. Legalizing them, with cells moved up to 40 um in a row and
90 um in all, and routing the moved nets again undid most of that repair and
left -86.6 ps at SS and -48.4 ps of hold at FF::

    repaired SS setup wns    -86.6 tns   -14072.5 hold wns    -25.3 tns     -123.8
    repaired FF setup wns     93.2 tns        0.0 hold wns    -48.4 tns    -4029.7

Detailed routing started from there under a floor of -90 ps that the flow
sets for the bank alone, because another round of global routing did not fit
this pass. A second repair pass on the saved global route was tried and
stopped: the router could not restore its routes from the saved guides
(GRT-0304, then GRT-0228 on an edge usage of 65,535). The detailed router
took 1 h 16 min on four threads and reached no marker after 8 of its
10 iterations (17,836, 3,403, 3,024, 133, 15, 3, 3, 0). The antenna check
found no violation.

4. Timing
=========

The final stage reads one extracted SPEF for both corners. Its worst paths are
listed below::

    u_wt_fifo.read_pointer[1] -> wt_data[37]                         -108.3
    lk_store_slot[0] -> gen_way[3].gen_half[0].u_sram.u_macro        -103.6
    lk_store_slot[0] -> u_wt_fifo.u_entries.gen_slot[2].stored[29]   -103.5
    u_store_buffer.gen_slot[0].stored[14] -> gen_slot[1].stored[131]  -47.9 (hold, FF)

Setup fails on the write-through read mux to the ``wt_data`` pins on the
north edge, which lie over the macro row, and on the ``lk_store_slot`` decode
into the macros and write-through entries. Hold at FF fails on the scan paths
into store buffer slot 1, whose tree is the latest. The bank has 45,157 logic
cells after routing, with 6.1% SLVT, 214 clock delay buffers and 6,735 hold
buffers.

5. Sign-off
===========

``signoff run signoff/moire_bank.toml`` ran whole on the final database and
GDS, in the functional and shift modes at SS, TT and FF. Its verdict was
SIGNOFF FAIL, with 22 checks passed. The checks that did not pass are listed
below.

=============  ==============================================================================
Check          Result
=============  ==============================================================================
slack          Output setup -142.9 ps at SS (204 of 1,315 endpoints) and -5.4 ps at TT,
               setup -68.9 ps at SS (334 endpoints), in the functional mode. Hold
               -47.9 ps at FF (610 endpoints), -35.9 ps at TT and -25.4 ps at SS, in
               both modes. Shift setup is +4,735.5 ps at SS.
clocks         Port skew 88.3 ps at SS against 55.6 ps (24 port registers), 83.7 ps at
               TT and 85.2 ps at FF. Clock pin slew 223.0 ps at TT against 60 ps on 56
               pins of the write-through entries, in both modes.
electrical     Slew on 43 pins at SS, worst 429.7 ps against 320 ps, in both modes.
gatesim        Every run fails on the synthesized and the final netlist from the second
               random start, with ``lsu_req_ready`` high one cycle into reset.
coverage       The coverage build of run ``test=victim`` fails (a read while every way of
               set 140 was locked), although the same run passes in ``bench``.
record         Error, because ``runs/signoff.csv`` has no row for the bank.
=============  ==============================================================================

``routing`` passed with no marker, ``drc`` with none beyond the stock ones
(23,974 stock markers), and ``lvs``, ``equiv``, ``rtl``, ``structure``,
``ir`` (0.71%), ``power`` (70.9 mW), ``constrained``, ``sdc``, ``mutants``
and ``bench`` passed. The clock latency was 347.9 ps and the skew 127.8 ps.

6. Runs 7 and 8
===============

Run 7 takes the bank with its lane, store, write-through and fill pins
spread evenly over its south and north edges (placement record, run 7)
through the clock tree. The buffer slots' registers then follow their pins
along the whole bank (slot 4 of the write-through buffer spans x of 7 to
235 um and y of 16 to 106 um), while each slot had one clock gate, so every
gated subtree spanned the bank. The tree left 177 ps between slots, and
hold repair stopped at the buffer limit (RSZ-0060) after 7,629 buffers::

    u_wt_fifo.u_entries.gen_slot[5].stored[105] -> gen_slot[4].stored[99]/SI   clock 207.0 ps / 301.3 ps (FF)   slack -67.3

With the limit raised to 40% of the cells, repair took 9,654 hold buffers
and left -16.4 ps of setup, but global routing then read -225.6 ps before
repair, and the run was stopped.

Run 8 gates every store, fill and write-through slot in eight groups of
neighbouring bits, one clock gate a group (RTL change, Implementation Plan,
section 9.1). The outlines stay as they were, because the core areas are
frozen with the RTL.

=====  ===========  =========  ==========  =========  ============  ============
Run    Stage        WNS (ps)   TNS (ps)    FF hold    Skew (ps)     Hold buffers
=====  ===========  =========  ==========  =========  ============  ============
7      placed       -20.7      -161        +12.6      n/a           n/a
7      cts          -16.4      -247        +0.5       176.9         9,654
7      groute       -225.6     -33,038     -70.3      n/r           (stopped)
8      placed       -32.3      -327        +11.9      n/a           n/a
8      cts          -20.3      -297        -4.7       125.3         5,184
8      groute 1     -144.8     -39,634     -49.4      n/r           806
8      groute 2     -56.9      n/r         n/r        n/r           243
8b     groute 2     -289.7     -21,527     -92.9      n/r           n/r
=====  ===========  =========  ==========  =========  ============  ============

Skew is the tree's spread at SS from the stage's clock report. The groute
rows are after the first and second rounds of repair on the global route's
parasitics. The second round's legalization, limited to 20 um in a row and
40 um in all, failed (DPL-0036) with -56.9 ps from the repair itself. Run 8b
legalized both rounds within 40 um and 90 um, and the moves undid both
repairs: -289.7 ps at SS and -92.9 ps of hold at FF, with setup failing at
FF too (-123.6 ps). The bank holds 63% of its core after the tree's 5,184
hold buffers, which are mostly on scan paths between registers of different
clock groups, so every round of repair ends in long legalization moves. Its
detailed route was started from run 8b under a floor of -300 ps, so that the
first full pass has a routed bank. Stitching the chains within clock groups
would remove most of those hold buffers, and is the next change to the bank.

The detailed route of run 8b took 1 h 09 min on six threads and ended with
no marker and no antenna violation. Its final stage (one extracted SPEF for
both corners) reads::

    final SS setup wns   -366.2 tns   -60005.8 hold wns   -104.7 tns    -1354.3
    final FF setup wns   -174.5 tns     -174.5 hold wns   -109.2 tns    -4893.4

The worst paths run from ``held_way[1]``, the way register of a partial
store's write slot, to the enables of the data macros (-366.2 ps). The bank
has 45,695 logic cells (7.8% SLVT) at 63% of its core. Its GDS and routed
views were written; no whole ``signoff`` run has been made on it yet.

7. Sign-off of Run 8b
=====================

The whole ``signoff`` run on run 8b (both modes, four cores, 41 min) failed
on slack, with clocks and electrical open, and passed its other 24 checks,
among them drc, lvs, grid, ir, equiv, gatesim, coverage and mutants::

    fail setup/func/SS: -0.36621 ns, held_way[1]$_DFF_P_/QN to gen_way[1].gen_half[1].u_sram.u_macro/wd_in[81]; 857 of 12419 endpoints miss
    fail hold/func/FF: -0.080966 ns, fill_data[125] to u_fill_buffer.gen_slot[1].stored[125]$_DFF_P_/D; 219 of 12419 endpoints miss
    fail slew/func/SS: 551 pins over; worst output12788/A 1.026 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.20444 ns (at most 0.05555), 189 of 5161 port registers over
    SIGNOFF FAIL moire_bank (not signed off): 24 passed; failed: slack, record; open: clocks, electrical

Its figures went into ``signoff.csv``. The record check failed only on the
pending row that stood for the missing run, which is now removed, and the
other rows now carry run 8b's figures. Run 8b is worse than run 6 on every
timing figure (section 5). The slew misses come from detailed routing: the
global-route database read only five pins over its limit on placement
parasitics, while the routed one has 551, most on clock-gate enables that
span the bank. The mutant check left two survivors, ``sector_hit`` stuck at
1 in the load-hit read (already listed in the plan, section 13.1) and one
write-through entry's gate clock inverted, which is equivalent at the ports
and now listed there too.

8. ECO on Run 8b
================

The ECO stage was tried on run 8b with every signal wire removed after the
repair and the whole bank routed again, since the incremental global route
had left the lookup with 598,258 markers (lookup routing record, section 7).
On the extracted parasitics, repair fixed 160 slew violations and took setup
TNS at SS from -28.7 ns to -2.2 ns, but its worst path (the write-through
read pointer to ``wt_data[100]``) stayed at -322.9 ps, and hold repair added
1,949 buffers. Legalizing them within 20 by 40 um failed (DPL-0036); within
40 by 90 um it passed. The new global route then read::

    eco_groute SS setup wns   -551.2 tns  -647677.2 hold wns   -124.5 tns    -2577.1
    eco_groute FF setup wns    -69.9 tns     -346.2 hold wns   -132.6 tns   -38984.5
    [INFO GRT-0018] Total wirelength: 677758 um

against 529,415 um at run 8b's first global route, so the run was stopped
before detailed routing and the ECO script kept its incremental form. The
repaired cells moved by up to 90 um at 63% utilization, and the clock nets
were routed again with the rest, which this run did not separate. An ECO
that keeps the routed clock nets and the guides of untouched nets is still
to be written.

9. Run 9: Chains by Clock Gate
==============================

Most of run 8's 5,184 hold buffers sat on scan links between flops of
different clock gates: a chain cut by location passed from one gate's tree
to another's at almost every link, and each such link carried the skew
between two trees. Run 9 stitches the flops of each clock net together (the
bank's chains set ``chain_by_gate``), so that each chain crosses between
gates once a gate. Chain count and lengths are unchanged (2,828 and 2,827
flops). The tree is the same builder's, and the figures below are at the
clock tree stage with placement parasitics::

    run 8:  [INFO RSZ-0046] Found 5489 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 5184 hold buffers.
    run 9:  [INFO RSZ-0046] Found 2089 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 376 hold buffers.

=====  =========  =========  =========  =========  ============  =============
Run    Setup SS   TNS SS     Hold SS    Hold FF    Hold buffers  Arrival at SS
=====  =========  =========  =========  =========  ============  =============
8      -20.3      -297       +12.3      -4.7       5,184         418.7 to 478.6
9      -13.6      -95        +11.6      -4.4       376           408.0 to 470.0
=====  =========  =========  =========  =========  ============  =============

At global route, before repair, run 9 read -139.6 ps of setup and -50.3 ps
of hold at FF, and after the first round of repair -193.8 ps of setup
(-48.6 ns in all) with hold at -9.5 ps, from 412 hold buffers, against
run 8's -144.8 ps and -49.4 ps. The second round ended at -241.3 ps of
setup (-83.5 ns in all) with hold met at both corners (+15.7 ps at SS,
+2.1 ps at FF), and detailed routing (1 h 24 min on six threads, under the
floor of -300 ps) ended with no marker. The final stage reads::

    final SS setup wns   -202.1 tns   -62237.6 hold wns      1.0 tns        0.0
    final FF setup wns     -8.3 tns       -9.8 hold wns     -7.5 tns      -10.2

=====  =========  =========  =========  =========  ==========  =============
Run    Setup SS   TNS SS     Hold SS    Hold FF    Cell area   Clock spread
=====  =========  =========  =========  =========  ==========  =============
8b     -366.2     -60,006    -104.7     -109.2     63%         n/r
9      -202.1     -62,238    +1.0       -7.5       61%         109.3 ps (SS)
=====  =========  =========  =========  =========  ==========  =============

The worst setup path runs from the ``lk_store_slot`` input pins to the
write enables of the data macros (-202.1 ps), and the worst hold path is a
store buffer slot 1 to write-through entry scan link (-7.5 ps at FF). Run 9
was built in a scratch copy of the repository, with the stitching written
unconditionally but otherwise the committed scripts, and its files were
then taken into the build; it is the bank of record from
here on, and the top's final stage reads its routed views.

Its whole ``signoff`` run (both modes, four cores, 42 min) leaves every miss
under a pending row, and passes the other 24 checks::

    fail setup/func/SS: -0.18764 ns (at least 0), lk_store_slot[0] to gen_way[3].gen_half[0].u_sram.u_macro/wd_in[62]; 610 of 12419 endpoints miss
    fail hold/func/FF: -0.009524 ns (at least 0), fill_data[83] to u_fill_buffer.gen_slot[0].stored[83]$_DFF_P_/D; 14 of 12419 endpoints miss
    fail slew/func/SS: 243 pins over; worst _34548_/C 0.5599 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.063697 ns (at most 0.05555), 54 of 5161 port registers over
    SIGNOFF OPEN moire_bank (not signed off): 24 passed; open: slack, clocks, electrical

10. ECO on the Routed Database
==============================

The ECO stage (``flow/scripts/eco.tcl``) was taken through scratch runs on
the routed database of run 9, on six threads, and its causes of failure
were found one by one.

- Extraction inside the ECO session rewrote the wires of all 39,608 nets
  and dropped the router's patches, after which the detailed router found
  728,847 and 745,070 markers within its first pass. The stage now reads
  the final stage's SPEF of the same database instead.
- The router's track assignment lays every net that has a guide again, on
  top of its old wires (192,701 vertical wires, as many as the full route).
  Routed nets now lose their guides, so that the router keeps their wires
  and routes only the changed nets.
- After ``read_spef`` the resizer had no parasitic source of its own
  (EST-0027), and the routed source stopped ``repair_design`` with a crash
  or RSZ-0074, because the global router routes no net that still has
  wires. The stage keeps the SPEF of every net that it leaves alone and
  estimates the changed nets from their placement.
- An incremental global route from the stored guides missed pins
  (GRT-0703), so the changed nets are routed by a plain ``global_route``
  once their wires are gone.
- DRT-1231 (a pin without access point) stopped the first route on a scan
  enable pin. The stage removes the wires of the net named in the router's
  log and routes again, at most three times.

The repair added 58 buffers for slew, 92 for setup (26 removed, 393 cells
resized) and 16 for hold, and 797 nets were routed again. The script was
run up to its first detailed route, and the routing was continued from
that database in a second run with the failing net unrouted. Read like
the final stage, with extracted parasitics at both corners, the figures
are as below.

=========================  ===================  ===================
Figure                     Run 9 routed         After the ECO
=========================  ===================  ===================
Setup SS, WNS / TNS (ps)   -202.1 / -62,237.6   -216.7 / -69,913.3
Setup FF, WNS / TNS (ps)   -8.3 / -9.8          -4.8 / -4.8
Hold SS, WNS (ps)          +1.0                 +15.0
Hold FF, WNS / TNS (ps)    -7.5 / -10.2         +1.7 / 0
Max slew pins, SS          243                  50
Router markers             0                    12
=========================  ===================  ===================

Slew and hold are repaired, but setup is 14.6 ps worse than before: the
repair estimated -99.0 ps on the changed nets' placement, and the routed
wires are longer. The ``lk_store_slot`` decode net got one buffer at
x = 164 um while eight of its loads lie at x = 37 to 58 um, so that buffer
still drives about 120 um of wire. The stage therefore stays out of the
chain to the final stage, and the bank of record remains run 9. A second
round on the ECO's own extraction, or buffers placed beside the far loads,
is the next step.

11. Run 10: Full Global Route After Repair
==========================================

The bank was rebuilt from a clean checkout with the committed scripts. Its
clock tree stage gave run 9's figures exactly (-13.6 ps of setup, -4.4 ps of
hold at FF), but its global-route stage did not: the second round of repair
ended at -373.0 ps of setup (-71.5 ns in all) and -124.0 ps of setup at FF,
below the routing stage's floor. The worst paths had long detours on nets
that the repair had just built. The buffer that drives the ``lk_store_slot``
decode across the bank (77 um from its driver) had 229 route guides, and
another repair buffer 247 for a reach of 145 um::

    rebuffer17241/Y (BUFx6f)   47.6 fF   197.7 ps to place10754
    place8460/Y (BUFx6f)       61.3 fF   319.8 ps to place8459

Each round of repair ends with an incremental global route after the new
cells are legalized. It routes each changed net again in what the first
route left free, and the bank's first route needed nine extra rounds of
overflow removal, so the nets that the repair touched, the critical ones,
take the detours. Three trials from the same tree, on six threads, judged at
global route, were as follows:

====================================  ===========  ==========  ===========
Trial                                 Setup SS     TNS SS      Hold FF
====================================  ===========  ==========  ===========
Before repair                         -118.0       -32,963     -57.8
Incremental route, round 1            -171.6       -16,735     -50.3
Incremental route, round 2            -373.0       -71,522     -4.6
Full route, round 1                   -88.6        -4,022      -14.4
Full route, round 2 (setup and hold)  -148.0       -38,584     -30.7
Full route, then hold only            -88.8        -3,926      +2.8
====================================  ===========  ==========  ===========

The repair itself ended each round near -4 to -8 ps, so the loss comes from
the route that follows it. A second setup round is lost again in the next
full route, while a hold-only round (83 delay buffers) with an incremental
route keeps the first round's setup. With ``-critical_nets_percentage 10``
the global router gave the same figures as without it through the first
round, and that trial was stopped. The global-route stage now routes the
legalized placement again in full after the first round and repairs only
hold in the second (``REPAIR_ROUTE=full``, set for the bank). The lookup
keeps the incremental rounds, and its rebuilt final database is identical
to run 9's.

The detailed route (twelve threads, 29 minutes, nine iterations) ended
without markers. The final stage read the SDC again after the extracted
parasitics, as sign-off does::

    final SS setup wns    -91.6 tns    -5681.7 hold wns     -9.0 tns      -22.3
    final FF setup wns    100.1 tns        0.0 hold wns    -12.8 tns     -155.5

=======================  ==========  ==========  ==========
Figure                   Run 9       Run 10      Unit
=======================  ==========  ==========  ==========
Setup at global route    -241.3      -88.8       ps
Setup, final (SS)        -202.1      -91.6       ps
Setup TNS, final (SS)    -62,238     -5,682      ps
Hold, final (FF)         -7.5        -12.8       ps
Hold TNS, final (FF)     -10.2       -155.5      ps
Cell area                61%         61%
SLVT share               n/r         8.8%
=======================  ==========  ==========  ==========

The worst setup path is now the write-through output, from
``u_wt_fifo.read_pointer[0]`` through the read mux to ``wt_data[96]``
(-91.6 ps against the 540 ps output budget). The worst hold paths run from
``wt_ready`` into the write-through read pointer (-12.8 ps at FF).

Its whole ``signoff`` run (both modes, three cores, 30 min) passes 24 checks
and leaves slack, clocks and electrical open, each under a pending row::

    fail output_setup/func/SS: -0.092113 ns (at least 0), u_wt_fifo.read_pointer[0]$_SDFFE_PN0P_/QN to wt_data[96]; 154 of 1315 endpoints miss
    fail setup/func/SS: -0.083305 ns (at least 0), held_way[1]$_DFF_P_/QN to gen_way[1].gen_half[1].u_sram.u_macro/wd_in[109]; 64 of 12419 endpoints miss
    fail hold/func/FF: -0.013154 ns (at least 0), wt_ready to u_wt_fifo.read_pointer[0]$_SDFFE_PN0P_/D; 46 of 12419 endpoints miss
    fail slew/func/SS: 366 pins over; worst _37779_/A2 0.5441 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.072583 ns (at most 0.05555), 65 of 5161 port registers over
    fail slew/func/TT: 196.75 ps (at most 60), u_wt_fifo.u_entries.gen_slot[2].stored[92]$_DFF_P_/CLK; 62 of 5655 pins over
    SIGNOFF OPEN moire_bank (not signed off): 24 passed; open: slack, clocks, electrical

The full reroute cut the setup miss but not the slew, clock slew and port
skew misses of the write-through entries, which grew. Those nets were not
repaired after routing.

A trial on the same tree (not in the chain) read the port budgets again
after every global route and replaced the second round's hold repair by
``repair_design -slew_margin 20 -cap_margin 20`` followed by another full
route. Its final stage, with five threads for the detailed route, read:

=========================  ===========  ===========
Figure (final stage)       Run 10       Trial
=========================  ===========  ===========
Setup WNS (SS)             -91.6        -92.3
Setup TNS (SS)             -5,682       -4,139
held_way to macro wd_in    -83.3        -63.8
lk_store_slot paths        -39.5        -63.2
Hold WNS / TNS (FF)        -12.8 / -156 -10.2 / -24
Slew pins                  372          140
=========================  ===========  ===========

The worst path, ``wt_data[96]``, kept its cells and its slack, so the trial
was not taken into the chain. Nearly all of the 102 ps lost between the
guides and extraction on the ``held_way`` path lies on one long net with a
weak driver (an OA211x2) whose slew was near its limit at global route.

12. Run 11: Command Stage, Derived Budgets, Spares and Leaves
=============================================================

Run 11 is the first bank with the command stage of design review I5: every
``lk_`` input is registered at the bank's boundary, the store or fill slot is
read into a write source register at the same edge, and the macros are
clocked one edge later from bank registers. The same run takes the port
budgets derived from flat timing (plan, section 10.2), spares sized for
2.5% of the placed cells and moved onto working leaves after the tree, tree
leaves of at most 30 um, and repair at global route with 20% slew and load
margins after the SDC is read again. It ran on six threads, the detailed
route on twelve.

The first attempt (11a) set each port group at its latest bit. Its global
route ended at -164.9 ps, below the floor, on ports whose own derived
budget lay up to 80 ps lower::

    -164.9     7  fill_valid -> u_fill_buffer.gen_slot[].gen_group[].u_icg.u_icg/ENA
    -147.3   112  lk_fill_slot -> source_data[]/D
     -68.9    12  st_slot[] -> u_store_buffer.gen_slot[].gen_group[].u_icg.u_icg/ENA
     -42.8    10  lk_store_slot[] -> source_data[]/D
     -35.9     3  read_way[]/QN -> gen_way[].gen_half[].u_sram.u_macro/wd_in[]

These ports now have budgets of their own (``lk_`` slots and op 480 ps,
``st_slot`` and ``st_valid`` 480 ps, ``fill_valid`` 540 ps). With them the
tree stage met setup and hold at both corners (+0.1 ps at SS, +5.8 ps hold
at FF), where run 10's tree had -13.6 ps. Global route then lost it::

    groute    SS setup wns    -88.5 tns    -5849.0 hold wns   -173.4
    repaired  SS setup wns    -74.2 tns    -4739.2 hold wns     10.4
    repaired2 SS setup wns   -136.2 tns    -8975.5 hold wns    -42.5
    final     SS setup wns   -115.3 tns    -5974.0 hold wns    -50.1
    final     FF setup wns     70.5 tns        0.0 hold wns    -54.5

The first repair round found 1,184 hold misses but inserted only 131 hold
buffers within its 50 ps setup margin (RSZ-0064), and the hold-only second
round with an incremental route cost 62 ps of setup, where on run 10 it
cost none. The worst setup paths are now inside the bank: ``lk_store_slot``
and ``lk_fill_slot`` into the write source register, whose 292 bits lie
along the whole bank, and ``fill_data`` into the fill buffer (-81.0 ps).
The worst hold paths run from the command registers to the lane registers
behind their clock gate, with 97 ps between their clock arrivals at FF.
The detailed route ended without markers, and the final area is 62% of the
die.

=======================  ==========  ==========  ==========
Figure                   Run 10      Run 11      Unit
=======================  ==========  ==========  ==========
Setup, tree (SS)         -13.6       +0.1        ps
Setup at global route    -88.8       -136.2      ps
Setup, final (SS)        -91.6       -115.3      ps
Setup TNS, final (SS)    -5,682      -5,974      ps
Hold, final (FF)         -12.8       -54.5       ps
Hold TNS, final (FF)     -155.5      -5,980      ps
Spare share, final       1.87%       2.38%
Spare flops on leaves    19 of 110   142 of 142
=======================  ==========  ==========  ==========

The ECO stage of the lookup (lookup routing record, section 7) was run on
this database too. Its repair found 47 slew misses, 152 setup and 290 hold
endpoints, inserted 28 slew and 882 hold buffers, and estimated +3.0 ps of
setup and +5.0 ps of hold at FF. The detailed route ended without markers,
but the rerouted nets came back far longer than estimated, and the final
stage read -394.8 ps of setup (TNS -11,089 ps) and -9.8 ps of setup at FF,
with hold met::

    _39074_/Y (OA21x2_ASAP7_75t_SL)    73.8 fF   366.4 ps slew
    wire15149/Y (BUFx16f_ASAP7_75t_R)             644.9 ps

Three of the hold buffers also sat on the setup-critical ``read_way`` path
(127 ps). The bank's final stage therefore keeps the routed database, and
its whole sign-off run is of that database:

====================  ==============================================
Group                 Run 11
====================  ==============================================
slack                 setup -114.5 ps (158 endpoints), hold -54.5 ps
clocks                clock slew 489.3 ps, port skew 183.1 ps
electrical            154 slew pins at SS, worst 633.6 ps
ir                    VDD passes, VSS 1.62% against 1.5%
every other group     passes (lvs, drc, equiv, mutants and the rest)
====================  ==============================================

The clock slew is at spare flops that the tree stage moved onto the
nearest working leaf, which spans 100 um by 95 um, and the port skew at
the write-through entries is worse than run 10's (72.6 ps). Both come from
the tree of this run and are open. The farthest logic cell from a spare
group is 30.1 um (an input buffer at the pin edge, placed after the
groups), against the 25 um limit, so the spare report fails on reach. The cross-chip paths of the top no longer end
in the bank's macros. What limits the bank now is the write source select
across its width and the hold repair that global route cannot finish.

13. Not Checked (Run 11)
========================

Run 11's clock tree was not traced further than section 12 states: why a
working leaf spans 100 um with 30 um clusters, and why the write-through
entries arrive 183 ps after the mean, are open. The ECO's rerouted nets
were not compared with their estimates net by net beyond the worst path.
The port budgets' output minimums were not derived (they stay at zero).
Views and flat timing were compared on run 21's databases only.

14. Run 12: Write Source a Cycle Ahead
======================================

Run 12 is a new synthesis with the write source registered at edge 3 from
the lookup's edge-2 registers (design review I6), the way select written out
for Icarus, and spare groups that cover every free point of the core on a
5 um grid and every pin (73 groups, 3.01% at placement, farthest cell
20.7 um). It ran on six threads, the detailed route on twelve. Three first
attempts were stopped, each at its tree or global route:

* With the main clock's spare flops moved next to the bank's few ungated
  registers, the macro clock twins hung 60 to 116 um from their leaf and the
  macros came 130 to 200 ps after their data registers at FF (tree hold
  -185.1 ps, setup -117.0 ps after the hold repair). The flops went back into
  every group.
* With the flops back, the tree met timing (setup +4.9 ps, hold +11.0 and
  +1.4 ps), but the second repair round at global route left -194.5 ps on
  ``wt_data`` through a 287 ps wire, and the routing stage stopped at its
  -200 ps floor (-220.0 ps after its own global route).
* A twin more than 15 um from its leaf then got a feed buffer, and the leaf
  balance left the macros out.

The fourth went through::

    cts       SS setup wns      5.0 tns        0.0 hold wns     10.1
    groute    SS setup wns    -59.2 tns    -2383.9 hold wns   -105.1
    groute    FF setup wns    199.4 tns        0.0 hold wns   -167.1
    repaired2 SS setup wns    -49.4 tns     -247.6 hold wns    -19.4
    repaired2 FF setup wns    165.4 tns        0.0 hold wns    -35.8
    final     SS setup wns    -55.5 tns     -399.3 hold wns     -4.8
    final     FF setup wns    169.7 tns        0.0 hold wns    -23.7

The lookup's slot select is gone from the worst paths. The worst setup path
is ``fill_slot`` into a fill-buffer clock gate (-55.5 ps), and the worst
hold is a scan path between two write-through entries (-23.7 ps at FF). Global
route inserted 1,234 and 252 hold buffers, against 131 and 92 on run 11, and
the detailed route ended after its last iteration with 1,148 markers, all in
one 20 um tile at the south-east corner (x 240 to 260 um, y 0 to 20 um)::

    561 Lef58EolKeepOut   225 Short   123 Lef58SpacingEndOfLine
    107 Metal Spacing     107 Lef58CutSpacingTable   14 Cut Short

The pin placer put the ``lk_`` pins, ``clk`` and ``bank_index`` at the low
end of the lookup-side edge this time, beside the last 60 ``lane_data`` pins of
the south edge, so the command stage (166 registers) and its buffers crowd
that corner: 3,310 cells in the tile, 871 of them fillers. The next run
holds the ``lk_`` pins to the middle of the edge.

=====================  ====================  ====================
Figure                 Run 11                Run 12
=====================  ====================  ====================
Setup (SS), final      -115.3 ps             -55.5 ps
Hold (FF), final       -54.5 ps              -23.7 ps
Hold buffers, groute   223                   1,486
Router markers         0                     1,148 (one tile)
Spare share, placed    2.5%                  3.01%
=====================  ====================  ====================

15. Not Checked (Run 12)
========================

Why global route saw four times more hold violations than the tree stage
(FF -167.1 ps against +0.0 ps) was not traced beyond the macro clocks. The
corner's markers were not rerouted by an ECO round.

16. Run 13: Lookup-Side Pins Off the Corner, Shift Minimums
===========================================================

Run 13 places the lookup-side pins (``lk_``, ``bank_index``, ``clk``,
``rst_n`` and scan) on the east edge from 24 to 104 um, 0.4 um apart a
layer, so that they no longer meet the last ``lane_data`` pins in the
south-east corner where run 12's router stopped, and the fill and
write-through controls over the east end of the north edge (x 200 to
255 um). Its implementation constraints repair hold against the shift
mode's minimum of 0 on the lookup-side inputs, the fill and write-through
controls and ``rst_n``.

The first attempt (13a, six threads) also repaired the 256 ``fill_data``
inputs against 0. Global route's second repair round left setup at
-115.0 ps at SS (TNS -780) and hold at -63.3 ps at FF (TNS -26,693). The
worst path came from ``fill_data[147]``: its input buffer (BUFx2) drove
45.8 fF at 305 ps of slew, and hold buffers followed it, all behind the
port's 660 ps maximum. The attempt was stopped after global route. Three
trials from the same synthesis, each to the end of global route on four
threads, then split the two changes:

========  =========================  ===================  ==================  ==================
Trial     Fill and write-through     ``fill_data``        Setup (SS) at       Hold (FF) at
          control pins               hold minimum         global route        global route
========  =========================  ===================  ==================  ==================
13a       north edge, x 200-255 um   0 (shift)            -115.0 ps           -63.3 ps
13b       north edge, x 200-255 um   40 ps (func)         -33.1 ps            -34.7 ps
13c       anywhere on the north edge 40 ps (func)         -92.1 ps (1st)      -119.6 ps (1st)
13d       anywhere on the north edge 0 (shift)            -422.4 ps (1st)     -275.2 ps (1st)
========  =========================  ===================  ==================  ==================

Each figure is the last of global route's two repair rounds; "(1st)"
marks the first, after which 13c and 13d were stopped. The comment in the
bank's implementation constraints sets 13a's -115.0 ps against 13b's
routing stage (-37.7 ps); the like figure is 13b's -33.1 ps. Trial 13b's global route log::

    cts       SS setup wns      8.9 tns        0.0 hold wns      8.2
    groute    SS setup wns    -51.9 tns    -2161.3 hold wns    -84.8
    repaired2 SS setup wns    -33.1 tns      -66.6 hold wns     11.4
    repaired2 FF setup wns    203.1 tns        0.0 hold wns    -34.7
    groute    SS setup wns    -37.7 tns     -123.6 hold wns     22.6   (routing stage)
    groute    FF setup wns    197.8 tns        0.0 hold wns    -34.7   (routing stage)

``fill_data`` therefore keeps its functional minimum of 40 ps, and its hold
in the shift mode at the bank is left open (run 12 read -49.4 ps at FF
there, and flat timing reads +66.7 ps, since the top's fill registers launch
it). A second attempt (13e) ran 13b's scripts on six threads, from the same
placement (its global route started at the same -51.9 ps). Its first repair
round ended 0.1 ps from 13b's, but the second left -116.6 ps at SS, and the
routing stage's own global route -160.0 ps::

    repaired  SS setup wns    -31.0 tns      -56.8 hold wns    -59.1
    repaired2 SS setup wns   -116.6 tns     -375.4 hold wns     18.2
    repaired2 FF setup wns    157.7 tns        0.0 hold wns     -9.8

    Startpoint: st_slot[1] (input port clocked by core_clk)
    Endpoint: u_store_buffer.gen_slot[1].gen_group[5].u_icg.u_icg
         16.7  257.0  149.9 1173.5 ^ _52740_/Y (AND3x1_ASAP7_75t_R)
         46.9   67.9   61.2 1234.7 ^ place7600/Y (BUFx6f_ASAP7_75t_L)
               434.1  143.3 1378.0 ^ u_store_buffer.gen_slot[1].gen_group[5].u_icg.u_icg/ENA
                      293.0 1404.0   clock network delay (propagated)
                     -112.7 1261.4   library setup time
                             -116.6   slack (VIOLATED)

The store slot's decode into five clock gates drives 46.9 fF at 434 ps of
slew after the hold buffers' legalization, and the gate's clock comes 187 ps
before the reference register's. That is the same class as run 12's
``fill_slot`` path: an input port into clock-gate enables, with the gates
early in the tree. 13e was stopped in its detailed route. Run 13 pins the
bank's layout stages to four threads, which repeats 13b's repair, and the
class stays open: the thread count changes the outcome, not the cause.

Run 13 repeated 13b's global route to the picosecond on four threads, and
its detailed route ended with no marker (twelve threads)::

    repaired2 SS setup wns    -33.1 tns      -66.6 hold wns     11.4
    repaired2 FF setup wns    203.1 tns        0.0 hold wns    -34.7
    final     SS setup wns    -15.7 tns      -27.0 hold wns     14.6
    final     FF setup wns    193.0 tns        0.0 hold wns    -38.0

Its whole sign-off run, in the release's ``make signoff``, ended::

    fail setup/func/SS: -0.015196 ns, rst_n to u_lanes.lane_data[150]$_SDFF_PN0_/D; 3 of 13479 endpoints miss
    fail output_setup/func/SS: -0.004869 ns, u_wt_fifo.read_pointer[1]$_SDFFE_PN0P_/QN to wt_data[110]; 1 of 1315
    fail hold/func/FF: -0.038017 ns, source_data[8]$_DFF_P_/QN to gen_way[1].gen_half[0].u_sram.u_macro/wd_in[8]; 98 of 13479
    fail hold/shift/TT: -0.023371 ns, fill_data[160] to u_fill_buffer.gen_slot[0].stored[160]$_DFF_P_/D; 271 of 13479
    fail pulse_width/func/SS: -0.24041 ns, spare1_flop1_core_clk/CLK; 32 of 6198 endpoints miss
    fail slew/func/TT (clocks): 768.5 ps (at most 60), spare1_flop1_core_clk/CLK; 97 of 6198 pins over
    fail slew/func/SS (electrical): 142 pins over; worst spare1_flop1_core_clk/CLK 0.7699 ns
    fail capacitance/func/SS: 1 pins over; worst _34182_/Y 48.25 fF (at most 46.08)
    fail drop/VSS: 1.8489 % (at most 1.5), 12.9 mV at clkbuf_1_0_0_clk_regs (115.398, 56.7)

Routing, DRC and LVS pass: the south-east corner routes clean with the
``lk_`` pins held up the edge, and run 12's three pending rows for them are
removed. The port skew of the write-through entries passes (run 12:
245.4 ps). The worst setup path is now the reset input into the lane
registers' synchronous reset (-15.2 ps, three endpoints); the store and fill
slots into their clock gates meet timing in this run.

The spare flops' clock is the largest miss. The tree stage moved 85 spare
flops onto working leaves, each to the leaf with the nearest working
register. Spare group 1's flops at (17.6, 19.7) um went onto
``clknet_leaf_6_clk_regs``, whose buffer stands at (165.2, 92.3) um and
whose 56 pins span 150 um by 90 um, so they see 770 ps of clock slew and
fail the minimum pulse width (32 spare flops). Of those 56 pins, 52 are
spare flops and two are working registers (``read_way[3]`` and
``read_way[7]``, next to the leaf's buffer). The rule moves each flop to
the leaf of the nearest sink, and spare flops moved before it count as
sinks. A trial tree stage (14a) counted working registers only: spare
group 1's flops then went onto ``clknet_leaf_4_clk_regs``, with 70 spare
flops and six working registers (``read_way[0]`` to ``[6]``, all at x 115
to 119 um, y 89 to 91 um), and the tree stage's skew report still ended at one of
its flops (latency 545.5 ps; run 13: a flop of group 19, 586.4 ps). The cause is that almost
every bank register is behind a clock gate, and the ungated leaves lie
around the read-way registers in the middle of the north half, so every
spare flop that must sit on an ungated working leaf hangs on one of a few
leaves there. The trial was stopped at its tree stage and the rule left
as it was. Closing this needs either ungated working leaves spread over
the bank or spare-only leaves, which the project's spare report fails
("clocks spares only") under its reading of the specification's "clocked
from existing leaves of each clock"; it stays open.

The hold misses at FF are the source registers into the macros' write data
(98 endpoints, -38.0 ps), against run 12's scan paths; the bank's final stage
keeps the routed database, with no ECO round (section 12). The drop on VSS
(1.85% at a clock buffer in the middle of the macro row) was 1.38% on run
12; it was not traced.

=====================  ====================  ====================
Figure                 Run 12                Run 13
=====================  ====================  ====================
Setup (SS), sign-off   -62.2 ps              -15.2 ps
Hold (FF), sign-off    -23.7 ps              -38.0 ps
Hold (FF), shift       -49.4 ps              -38.0 ps
Router markers         1,148 (one tile)      0
DRC, LVS               fail (corner)         pass
Port skew              245.4 ps              passes
Clock slew (TT)        438.6 ps              768.5 ps
Static drop            1.38% VSS             1.85% VSS
Spare share, placed    3.01%                 2.97%
=====================  ====================  ====================

After the release run, the ECO stage (``make eco-bank``, off the bank's
chain since run 11) ran on run 13's routed database as a trial, and the
final stage's script extracted its result into a folder of its own. Its
detailed route ended with no marker, and it repaired every hold endpoint,
but setup moved from -15.7 to -49.4 ps on extraction::

    routed    SS setup wns    -32.3 tns     -392.9 hold wns     14.6
    routed    FF setup wns    176.1 tns        0.0 hold wns    -38.0
    repaired  SS setup wns      0.6 tns        0.0 hold wns     14.6
    repaired  FF setup wns    181.1 tns        0.0 hold wns      5.0
    extracted SS setup wns    -49.4 tns     -142.8 hold wns     14.8
    extracted FF setup wns    134.6 tns        0.0 hold wns      2.7

    Startpoint: fill_slot (input port clocked by core_clk)
    Endpoint: u_fill_buffer.gen_slot[1].gen_group[1].u_icg.u_icg
     4   23.8   15.4   39.9 1166.8 v load_slew16001/Y (BUFx16f_ASAP7_75t_R)
     4   28.5   24.2  118.1 1284.9 v wire16000/Y (BUFx16f_ASAP7_75t_R)
                             -49.4   slack (VIOLATED)

(The ``routed`` lines are timed with the implementation constraints, whose
minimums and free scan enable differ from the functional SDC of the final
stage.) The worst path is again a slot input into the fill buffer's clock
gates, through 118 ps of rerouted wire. The bank's final stage keeps the
routed database; the trial shows that hold at FF closes by ECO on this
database, and that the clock-gate enable paths are what a bank ECO must
leave alone or guard.

17. Not Checked (Run 13)
========================

The VSS drop's location was not compared with run 12's, and the two
remaining setup paths were not traced past the signoff lines above. No ECO
round ran on the bank.
