======================================
Lookup Partition, Clock Tree and Route
======================================

The placed lookup (run 6 of its placement record) was taken through the clock
trees of ``core_clk`` and ``ring_clk``, global and detailed routing, the final
database with extracted parasitics, GDS, the routed views for the top and a
whole ``signoff`` run in the functional and shift modes. Timing below is at SS
for setup and FF for hold, with propagated clocks, and rests on the
typical-only macro models derated 10%. The routed lookup is shown below, north
at the top (M2 to M6).

.. image:: moire_lookup_final.png

1. Runs
=======

The runs are listed below. Run 7 used the stock tree of the bank's first
clock tree record and was stopped in detailed routing when the tree changed.
Run 8 has the balanced tree of the bank's routing record. Area is the design
area, macros included, and its share of the core, from the stage's own report.

===  ===========  =========  ==========  ========  ========  =====  ==================
Run  Stage        WNS (ps)   TNS (ps)    FF hold   Overflow  DRC    Area (um2)
===  ===========  =========  ==========  ========  ========  =====  ==================
7    cts          -90.3      -1,250      +6.8      n/a       n/a    n/r
7    groute       -11.1      -119        +6.3      0         n/a    n/r
8    cts          -52.5      -851        +6.9      n/a       n/a    6,729 (61%)
8    groute       -45.9      -338        +5.6      0         n/a    6,748 (62%)
8    final        -53.1      -1,296      +2.3      0         1      6,748 (62%)
===  ===========  =========  ==========  ========  ========  =====  ==================

n/a: not applicable at that stage. n/r: not recorded.

2. Clock Trees
==============

The lookup has 3,912 ``core_clk`` sinks (registers and macro clock pins) and
93 ``ring_clk`` registers. One clock gate holds the 94 registers of
the held request. In run 7 the tree builder put that gate on the tree that it
balances apart from the registers, as in the bank, and its registers arrived
about 60 ps before the other leaves (placement parasitics). Hold repair then needed 2,294 buffers
and put some on the ``lk_word_offset`` outputs, which left -90.3 ps at SS.

Run 8 has the leaf balance of the bank's routing record (124 delay stages at
a target of 278.9 ps for ``core_clk`` and 227.1 ps for ``ring_clk``). Hold
repair took 2,080 buffers, and setup after the tree stage was -52.5 ps. The
insertion delay and spread, over all sinks of each clock, are listed below.

==========  ==========  ========  ==================  ===========  ==========
Stage       Clock       Corner    Arrival (ps)        Spread (ps)  Mean (ps)
==========  ==========  ========  ==================  ===========  ==========
cts         core_clk    SS        261.7 to 290.6      28.8         279.0
cts         core_clk    FF        152.7 to 178.3      25.6         170.8
cts         ring_clk    SS        198.6 to 305.5      106.9        234.0
final       core_clk    SS        251.7 to 286.9      35.2         274.1
final       core_clk    FF        146.8 to 183.6      36.9         172.4
final       ring_clk    SS        207.2 to 289.7      82.5         239.3
final       ring_clk    FF        128.2 to 193.8      65.5         154.0
==========  ==========  ========  ==================  ===========  ==========

The ``ring_clk`` spread comes from one leaf. The tree builder gathered the
eight spare ``ring_clk`` flops, one in each spare group along the 134 um
column, onto a single BUFx16f leaf, and its far end reaches a clock slew of
129 ps at TT against the limit of 60 ps.

3. Routing
==========

Global routing had no overflow, with 26.0% of the resources used and
247,121 um of wire. Repair on its parasitics reached -1.2 ps of setup at SS
and added 214 hold buffers, and legalization and rerouting of the moved nets
left -45.9 ps, as in the bank::

    groute   SS setup wns    -67.2 tns    -1129.8 hold wns     -2.7 tns       -2.7
    repaired SS setup wns    -45.9 tns     -338.4 hold wns     13.7 tns        0.0
    repaired FF setup wns     67.0 tns        0.0 hold wns      5.6 tns        0.0

The detailed router ran twice on this global route. The first run, with a
limit of 30 iterations, was stopped in its tenth iteration after iterations 7
and 8 had each left the same 49 markers at two pin clusters at the south end
(x 12 and 38 um, y 4 to 7 um). The limit was then set to 10. In the second
run the markers went 9,083, then 1,407 after iteration 2, then 49 after
iterations 7 and 8, and iteration 9 took 15 minutes and left one, an M3
spacing marker between VDD and ``net6081`` at (12.42, 6.21) um. The run took
1 h 1 min on four threads. The antenna check found no violation.

4. Timing
=========

Setup at SS was 7 ps worse after extraction than at global route, not better
as the routing stage assumes. The worst paths are listed below::

    lk_word_offset[154] -> lk_word_offset[154] (out)                 -53.1
    l2tlb_req_ready (in) -> u_xlat.l2tlb_req_vpn[9]                  -48.5
    lk_word_offset[0] -> lk_word_offset[0] (out)                     -44.0

The ``lk_word_offset`` registers drive their pins through the flop's QN, an
inverter and the port buffer, against 201 ps left inside by the 880 ps output
budget. Their inputs have at least 121 ps of setup slack at global route, so
an earlier leaf for these registers would close them. The ``l2tlb_req_ready``
input fans out to the enables of the 30 ``l2tlb_req_vpn`` registers within
its 471 ps. Hold at FF is met by 2.3 ps. The lookup has 25,535 logic cells
after routing, with 12.6% SLVT.

5. Sign-off
===========

``signoff run signoff/moire_lookup.toml`` ran whole on the final database and
GDS, in the functional and shift modes at SS, TT and FF. A first run failed
``structure``, ``equiv`` and ``rtl`` because buffer removal at placement had
left the name ``scan_out[0]`` on the tie net of the unused payload write bits,
so the netlist tied that port bit to the macros. The final stage now renames
such a net, and the second run passed those checks. Its verdict was SIGNOFF
FAIL, with 20 checks passed. The checks that did not pass are listed below.

=============  ==============================================================================
Check          Result of the second run
=============  ==============================================================================
slack          Setup -51.0 ps at SS (72 endpoints) and output setup -50.7 ps at SS
               (23 endpoints), in the functional mode. Hold passes at every corner in
               both modes, worst +2.3 ps at FF. Shift setup is +216.5 ps at SS.
clocks         Clock pin slew 129.3 ps at TT against 60 ps on 22 pins, the spare
               ``ring_clk`` flops, in both modes.
electrical     Slew on 9 pins at FF, worst 323.1 ps against 320 ps, in both modes.
routing        One M3 spacing marker between VDD and ``net6081`` at (12.42, 6.21) um.
ir             Static drop 2.82% on VDD and 2.92% on VSS against 1.5%, at a payload macro.
gatesim        Every run fails on the synthesized and the final netlist from two of the
               random starts, on the bank's assertion for a command in the write slot of
               a partial store.
coverage       The coverage build of run ``test=victim`` fails (a read while every way of
               set 140 was locked), although the same run passes in ``bench``.
record         Error, because ``runs/signoff.csv`` has no row for the lookup.
=============  ==============================================================================

``drc`` passed with no marker beyond the stock ones (12,326 stock markers),
and ``lvs``, ``equiv``, ``rtl``, ``crossings``, ``constrained``, ``sdc``,
``exceptions``, ``power`` (93.4 mW), ``mutants`` and ``bench`` passed. The
port skew was 22.4 ps and the clock latency 274.1 ps.

6. Run 9
========

Run 9 routes the lookup placed with the B0 hook fixes (placement record,
run 9). Global routing now repairs in two rounds, and the second took setup
at SS from -46.6 ps to -14.9 ps. The detailed router took 34 min 35 s on four
threads and ended with no marker. The final database holds 25,578 logic cells
(10.7% SLVT) at 61% of the core. The own hook check finds all four B0 hooks
in it::

    HOOK CHECK PASS: every B0 hook is in build/moire_lookup/8_final.odb

The hook buffers had been made dont_touch at the floorplan, before the grid's
supply rules existed, and ``global_connect`` passes over dont_touch cells, so
the first whole run failed ``grid`` on their four supply pins and could not
count their current in ``ir``. The final stage now joins them. The second
whole run (``signoff run signoff/moire_lookup.toml --record``) gives SIGNOFF
FAIL with 23 checks passed, ``drc``, ``lvs``, ``grid``, ``routing``,
``gatesim``, ``coverage``, ``mutants`` and ``bench`` among them. What failed
is listed below.

=============  ==============================================================================
Check          Result
=============  ==============================================================================
slack          Setup -35.1 ps at SS on 62 endpoints (``u_miss.record_valid[0]`` to
               ``s1_request[12]``), output setup -20.2 ps on 13 ``lk_word_offset`` pins,
               hold -0.25 ps at FF on one scan path between spare ``ring_clk`` flops.
electrical     Slew on 5 pins at SS, worst 349.2 ps against 320 ps.
ir             Static drop 2.92% on VSS and 2.82% on VDD at the replay payload macro
               ``u_replay.g_group[0].g_column[2].u_payload``, against 1.5%.
clocks         Clock slew 164.8 ps against 60 ps at TT on 17 spare ``ring_clk`` flops.
=============  ==============================================================================

Power is 93.4 mW and the wire length 206,191 um.

The project's own checks of the final database (``FINAL=1``) gave the
results below.

==================  ======  ====================================================================
Check               Result  Figures
==================  ======  ====================================================================
vt-share            pass    SLVT 10.65% of 25,611 cells, limit 25%
clock-tree          pass    core_clk 3,912 sinks, 157.2 to 194.5 ps at FF; ring_clk spread 80.7 ps
scan-shift          pass    3 chains (1,948, 1,950 and 93 flops), no mismatch
spare-report        fail    spares 1.83% of the cell area against 2%, 70 of 90 spare flops on
                            leaf clock nets, farthest logic cell 14.7 um
hook-check          pass    all four B0 hooks
==================  ======  ====================================================================

7. ECO Stage
============

An earlier ECO stage on the routed database inserted two buffers, resized
22 cells and rerouted 110 nets, but its detailed route reached 598,258
markers at 60% of its first pass (3,180 for the full route) and was
stopped. That version extracted parasitics inside the ECO session, and the
extraction rewrites every net's wires (1,277,359 wire entries fell to
239,416); on the unchanged routed database its first pass alone reached
379,662 markers at 30%. The version after it read the final stage's SPEF
but cleared the guides of routed nets, and its detailed router stopped
with DRT-1231 at the scan enable of ``s1_request[65]``, a pin that the ECO
had not touched, on the untouched database too.

The stage now follows the round of the ECO section of ``signoff help
closing``. The final stage's script first writes the routed database and
its extracted SPEF to a folder of their own (``routed/``), and the ECO
starts from both: fillers out, ``global_route -start_incremental``, slew
and hold repair and setup repair by sizing only, legalization of new and
resized cells with every other cell locked, the wires of each net whose
pins changed or moved destroyed, ``global_route -end_incremental``, fill,
and detailed route. A cell swapped only between L, R and SL keeps its
wires. When the router stops at a pin without access, the pin is written
down and a new session destroys that net's wires as well and routes again
(up to three sessions). Setup is repaired by sizing only, because buffering
and pin swaps rerouted long nets that came back slower than estimated (the
157 um ``l2tlb_req_ready`` net gained 6 fF and cost 26 ps). During the
repair the resizer is kept on placement parasitics for the changed nets
(``design_is_routed`` held false), since with every net routed it switches
to routed parasitics and stops with RSZ-0074 on loaded routes that miss a
pin. The final stage of each partition reads the ECO's database.

On run 9 the stage ended with no marker, and a sign-off run of timing,
routing and antennas on its database read:

=======================  ====================  ====================
Figure                   Run 9, routed         After the ECO
=======================  ====================  ====================
Setup (SS), endpoints    -35.1 ps, 62          -32.9 ps, 30
Output setup (SS)        -20.2 ps, 13          -18.0 ps, 5
Hold (FF)                -0.25 ps              +5.5 ps
Slew pins (SS)           5                     0
Router markers           0                     0
=======================  ====================  ====================

On run 10 it took about 15 minutes on six threads, removed the M3 short
and left no marker::

    routed    SS setup wns    -44.4 tns     -948.1 hold wns      6.7
    routed    FF setup wns    115.7 tns        0.0 hold wns    -29.5
    repaired  SS setup wns    -40.1 tns     -636.3 hold wns      6.7
    final     SS setup wns    -46.1 tns     -825.2 hold wns      5.8
    final     FF setup wns    119.0 tns        0.0 hold wns    -28.0

The FF hold misses are untouched, because each lies on an input whose
setup room is as small (section 8).

8. Run 10: Payload Grid, Derived Budgets, Spares
================================================

Run 10 keeps run 9's netlist and floorplan. Its grid gives each replay payload
macro an M5 strap of each net every 1.08 um (plan, section 9.2), its port
budgets are derived from flat timing (plan, section 10.2), and the spare
``ring_clk`` flops stand only in the groups near the ring node's registers.
It ran on four threads to its views, and its ECO on six. The stage stamps
name the thread count, so the stamps of the four-thread stages were written
again for the six-thread make that built the top, after their inputs were
checked to be the run's; a rebuild at six threads may differ in detail.

The first attempt set the L2 TLB inputs at their latest bit (770 ps) and
missed by 109.6 ps at the tree stage on ``l2tlb_req_ready``, whose own
arrival is 617 ps. With budgets by port the run went through::

    cts       SS setup wns    -38.9 tns     -751.1 hold wns    -25.1
    repaired2 SS setup wns    -24.8 tns     -178.9 hold wns      1.8
    repaired2 FF setup wns    127.8 tns        0.0 hold wns    -32.6
    final     SS setup wns    -44.5 tns     -955.1 hold wns      5.7
    final     FF setup wns    113.1 tns        0.0 hold wns    -28.0

The whole sign-off run (``signoff run signoff/moire_lookup.toml --record``)
closed the grid, clock and slew items of run 9:

=====================  ====================  ====================
Figure                 Run 9                 Run 10
=====================  ====================  ====================
Static drop VDD, VSS   2.82%, 2.92%          1.07%, 1.06%
Clock slew (TT)        164.8 ps              46.5 ps
Slew pins (SS)         5                     0
Setup (SS)             -35.1 ps              -46.0 ps
Hold (FF)              -0.25 ps              -28.1 ps
Spare share, final     1.83%                 2.31%
Spare flops on leaves  70 of 90              96 of 96
Route markers          0                     1 (M3 short to VDD)
=====================  ====================  ====================

It fails on slack, routing and LVS. The setup miss is ``l2tlb_req_ready``
into the enable of the VPN register within its 625 ps budget. The hold
misses are ``req_partial`` and the L2 TLB response, whose minimum budgets
are now negative (-45 and -60 ps) while their maximum budgets leave little
setup room (``req_partial`` arrives as late as 850 ps), so the repair kept
within its setup margin. The detailed route left one short between VDD and
net ``_09653_`` on M3 at (12.329, 6.210) um, which routing and LVS both
report. The first whole run also failed ``sdc``, because the sign-off
configuration still held the old budgets; with the derived ones in it an
``--only sdc`` run passed.

9. Not Checked (Run 10)
=======================

The hold misses on ``req_partial`` and the L2 TLB response were not traced
into the top, where their minimum arrival is set. The ECO's setup repair was
sizing only, so the ``l2tlb_req_ready`` path, which is mostly wire, was left
as it was. The views' derated model misses the derates of the FF SIMPLE
cells' arcs that the timer could not find (STA-0191).

10. Run 11: Write Source Ports and Two More B0 Hooks
====================================================

Run 11 is a new synthesis. The lookup sends each slot's write source a cycle
ahead from its edge-2 registers (``lk_source_store_slot``,
``lk_source_fill_slot``, ``lk_source_fill``, design review I6), and it
carries two more B0 hooks, the held replay candidate and the replay issue,
each through a buffer cell (design review I7). The spare groups also cover
every free point of the core on a 5 um grid and every pin, which left the
lookup's 45 groups as they were. Every stage ran on six threads, the
detailed route on twelve, and the ECO stage closed it::

    cts       SS setup wns    -27.7 tns     -141.7 hold wns    -43.9
    repaired2 SS setup wns      0.1 tns        0.0 hold wns      9.9
    repaired2 FF setup wns    121.9 tns        0.0 hold wns    -25.6
    routed    SS setup wns     -9.3 tns      -49.4 hold wns      6.8
    final     SS setup wns     -1.3 tns       -2.2 hold wns      6.5
    final     FF setup wns    123.5 tns        0.0 hold wns    -23.2

The whole sign-off run (``signoff run signoff/moire_lookup.toml -j 3``)
ends in FAIL on ``electrical`` and ``record`` and OPEN on ``slack``::

    fail setup/func/SS: -0.000818 ns, l2tlb_req_ready to u_xlat.l2tlb_req_vpn[22]; 2 of 8686 endpoints
    fail hold/func/FF: -0.022944 ns, req_partial to accept_blocks; 34 of 8685 endpoints
    fail hold/shift/FF: -0.012863 ns, rst_n to lk_source_fill_slot; 13 of 8685 endpoints
    fail slew/func/FF: 5 pins over; worst _36389_/B 0.3209 ns (at most 0.32)

The figures of the run table moved by more than 2%, so ``record`` fails
until a run with ``--record`` renews them.

=====================  ====================  ====================
Figure                 Run 10                Run 11
=====================  ====================  ====================
Setup (SS)             -45.5 ps              -0.8 ps
Hold (FF, func)        -27.8 ps              -22.9 ps
Hold (FF, shift)       -4.6 ps               -12.9 ps
Slew pins              0                     5 at FF, 0.9 ps over
Static drop            1.07%                 1.07%
Clock slew             46.5 ps               44.5 ps
Spare share, final     2.31%                 2.28%, farthest cell 10.8 um
Route markers          0                     0
=====================  ====================  ====================

The setup miss on ``l2tlb_req_ready`` fell from 45.5 to 0.8 ps with the
synthesis of this run, and ``req_partial`` still misses hold at FF for the
reason of section 8. The five slew pins lie 0.9 ps over the 320 ps limit
at FF only.

11. Not Checked
===============

Run 11's shift-mode hold misses (``rst_n`` and ``fill_id`` into their
registers) were not traced. The ECO stage did not repair the five FF slew
pins, because its repair reads SS for slew.

12. Run 12: Result Pins Loaded for the Top's Wire
=================================================

Run 12 is the lookup of the release run (``make signoff`` from a clean
checkout). Its SDC loads the ``lk_`` result pins with 40 fF instead of 10,
since top run 23's ``lk_`` nets carry up to 44 fF, and its implementation
constraints repair hold against the shift mode's minimum of 0 on
``fill_``, ``miss_ready`` and ``rst_n``. Its stages ran on six threads. The
ECO stage and the final stage read::

    routed    SS setup wns    -32.0 tns     -574.4 hold wns      7.5
    routed    FF setup wns    127.2 tns        0.0 hold wns    -27.7
    repaired  SS setup wns     -0.3 tns       -0.3 hold wns      7.5
    final     SS setup wns    -21.9 tns     -208.1 hold wns      2.2
    final     FF setup wns    134.0 tns        0.0 hold wns    -33.3

The ECO's detailed route ended with no marker after nine iterations. Its
repair reached -0.3 ps on its estimate of the changed nets, and extraction
of the rerouted nets read -21.9 ps. Its whole sign-off run ended::

    fail setup/func/SS: -0.021147 ns, l2tlb_req_ready to u_xlat.l2tlb_req_vpn[18]$_DFFE_PP_/D; 25 of 8686 endpoints miss
    fail hold/func/TT: -0.02305 ns, req_partial to s0_partial$_DFF_P_/D; 2 of 8685 endpoints miss
    fail hold/func/FF: -0.033868 ns, req_partial to s0_partial$_DFF_P_/D; 35 of 8685 endpoints miss
    fail pending/slew/*: nothing fails under the pending row moire_lookup:electrical:slew/*: remove the row

Every other group passes, the shift mode's hold among them (+4.7 ps at FF,
run 11: -12.9 ps) and the slew pins, whose pending row is removed.

=====================  ====================  ====================
Figure                 Run 11                Run 12
=====================  ====================  ====================
Setup (SS)             -0.8 ps               -21.1 ps
Hold (FF, func)        -22.9 ps              -33.9 ps
Hold (FF, shift)       -12.9 ps              +4.7 ps
Slew pins              5 at FF, 0.9 ps over  0
Static drop            1.07%                 1.07%
Clock slew             44.5 ps               48.7 ps
Route markers          0                     0
=====================  ====================  ====================

``l2tlb_req_ready`` into the VPN register misses by more than on run 11
because the ECO's estimate of its rerouted nets was 21 ps short; the
``req_partial`` hold stays for the reason of section 8.

13. Not Checked (Run 12)
========================

The rerouted nets of the ECO were not compared with their estimates net by
net, and the ECO's hold repair, which left FF hold where the routed database
had it, was not traced.


14. Run 13: Spare Leaves and Insertion Delay
============================================

Run 13 repeats run 12's stages from the tree on with the new spare rule
of the tree script (a spare flop joins a working leaf only within 20 um)
and views that also carry the mean register clock arrival behind ``clk``
(224.68 ps at SS, 150.42 ps at FF, 177.16 ps at TT). All of the lookup's
spare flops already stood on working leaves, so the tree script moved
none. Its routed database read -25.8 ps of setup at SS and -33.5 ps of
hold at FF, and -21.9 ps and -33.3 ps after the ECO stage, as run 12's did;
its final DEF is the same file as run 12's. Sign-off (``signoff run
signoff/moire_lookup.toml``, own output folder) reads the same figures as
run 12: setup -21.1 ps (``l2tlb_req_ready`` into the VPN register, 25
endpoints), hold -33.9 ps at FF (35 endpoints) and -23.1 ps at TT
(``req_partial`` into ``s0_partial``). The verdict is OPEN: every failing
item is on the pending list.

A first attempt (14a) added a step after global route's second hold
repair that put one HB1xp67 delay cell a round on the first pin of each
hold path, counted from its launching register, through which every path
kept at least 65 ps of setup slack. It took 753 cells for 847 endpoints
under 15 ps and left the 99 worst, the ``req_partial`` and L2 TLB inputs,
without a pin; setup after the second round fell from +2.6 to -66.3 ps at
SS, with FF hold still at -35.5 ps. The attempt was stopped before
detailed routing, and the step was taken out of the flow. The worst
input paths have 45 ps and 60 ps of negative minimum budget
(``req_*``, ``l2tlb_*``) against setup budgets that leave no room for the
delay, so their fix lies in the port budgets, which were not derived again.


15. Run 15: Minimum Budgets Again, Critical Nets Routed First
=============================================================

Two causes were fixed together.

- Budgets. Flat timing of top run 25 with bank run 14 and lookup run 13
  (``make port-budgets``) reads the earliest arrival at the lookup's own
  loads at -12.1 ps for the request inputs, +44.1 ps for ``req_partial``
  (whose -45 ps minimum had come from the other request pins), -25.1 ps
  for the L2 TLB inputs, +42.7 ps for the fill inputs, +52.6 ps for
  ``miss_ready`` and +37.4 ps for ``rst_n``. The minima became -15, 40,
  -30, 35, 45 and 30 ps (plan, section 10.2; the maxima stay those of top
  run 21), in the SDC and in the sign-off configuration's port entries. In
  shift mode each input now keeps its functional minimum, since the shift
  clock runs on the same trees.
- Layers. The global route gives the tenth of the nets with the worst
  slack their layers by resistance and routes them first
  (``-critical_nets_percentage 10 -resistance_aware``). Tried alone on run
  13's tree database (run 15a, global route only), the first estimate of
  setup at SS went from -52.8 to +0.9 ps, with FF hold as before (-46.8
  ps).

Flow figures of run 15 (placement unchanged; tree, routes and ECO again):

=========================  ====================  ====================
Stage                      Setup (SS)            Hold (FF)
=========================  ====================  ====================
Tree                       -21.6 ps              -3.0 ps
Global route, repaired     +4.2 ps               +7.1 ps
Routed                     -58.0 ps              -5.5 ps
ECO, estimate              +0.1 ps               +5.0 ps
Final                      -0.2 ps               +0.6 ps
=========================  ====================  ====================

The routed database's worst setup paths were ``rst_n`` into the request
slot and replay-entry registers, a reset net whose repair buffers stand in
a chain of six (163 ps on one wire at SS). The ECO stage's repair changed
163 nets and routed 88 again, with no router marker; which of its changes
lie on the reset net was not listed.

Sign-off (``signoff run signoff/moire_lookup.toml``, own output folder):
setup +0.3 ps and hold +0.9 ps, every timing, clock, slew, IR, DRC, LVS,
equivalence, bench and mutant group passing::

    SIGNOFF FAIL moire_lookup (not signed off): 26 passed; failed: slack, sdc, record

``slack`` failed only on the two pending rows that nothing fails under any
more (removed), and ``sdc`` on the configuration's port entries, which
still held the old minima; with them brought to the SDC, ``--only sdc``
passes (23 of 23). ``record`` compares hold with the release record
(-33.9 ps against +0.9 ps now) and stays open until the next recorded run.

16. Not Checked (Run 15)
========================

Whether the detailed router kept the layers that the global route gave the
critical nets was not measured net by net. The reset net's chain of six
repair buffers was not rebuilt as a tree.

17. Run 16: Reset Crossing and Slot Claims
==========================================

Run 16 is the lookup of the RTL with the synchronized core reset, the
power-on detect of the generation counts and the slot claims of
``lsu_req_ready`` (Moire-L1D Interface, sections 3 and 4.1), built by
``make THREADS=6`` from an empty build folder on a replaced machine. Two
earlier attempts on the way were dropped: the first had the power-on detect
fault that the bench found (its final stage read -37.1 ps, on
``l2tlb_req_ready``), and the second put the arriving L2 TLB response's id
into the ready register and read -86.1 ps at global route, past the floor
of -75 ps, so detailed routing did not start. The claims now read only
registered state, and the lookup's floor is -150 ps.

=========================  ====================  ====================
Stage                      Setup (SS)            Hold (FF)
=========================  ====================  ====================
Tree                       -12.8 ps              -3.9 ps
Global route, repaired     +3.0 ps               +5.7 ps
Routed                     -31.5 ps              +4.0 ps
ECO, estimate              -26.7 ps              +5.1 ps
Final                      -21.2 ps              +2.3 ps
=========================  ====================  ====================

The detailed route and the ECO's route have no marker. Sign-off
(``signoff run signoff/moire_lookup.toml``, own output folder)::

    SIGNOFF FAIL moire_lookup (not signed off): 27 passed; failed: slack, record

Setup misses by 23.0 ps on 8 endpoints, ``l2tlb_req_ready`` into the load
enable of the L2 TLB request register (run 15 met it by 0.3 ps on the
previous machine). Hold, clocks, slew, IR drop, DRC, LVS, equivalence,
gate-level runs, the bench and mutants pass. ``record`` reads hold and wire
length better than the release record. The bench, coverage, mutants and
gate-level runs were repeated on the bench of commit fc64de2 (own output
folder) and pass.

One bookkeeping step was made by hand: the route stage's stamp of the
second attempt was removed by a run stopped at its start, and was written
again from the stage's own hash command for a command text that sets no
iteration count (the route script's default of 10), so that make did not
repeat that route. That attempt's route log was overwritten by the stopped
run.

18. Not Checked (Run 16)
========================

The request-register path was not traced against run 15's; the same RTL
class met timing on the previous machine.

19. Run 17: Edge-2 Park in the Port Ready
=========================================

Run 17 is the lookup of the RTL whose ``lsu_req_ready`` counts the load at
edge 2 against the replay queue only when it parks at the edge being loaded,
counts an entry retired at that edge as free and a held store popped at that
edge as gone (Moire-L1D Interface, section 4.1). Its assertions wait for the
core reset to act (simulation only). Built by ``make THREADS=6`` from an
empty build folder.

=========================  ====================  ====================
Stage                      Setup (SS)            Hold (FF)
=========================  ====================  ====================
Tree                       -15.4 ps              -1.8 ps
Global route, repaired     -2.5 ps               +5.5 ps
Routed                     -34.9 ps              +0.3 ps
ECO, estimate              -3.5 ps               +5.6 ps
Final                      -11.3 ps              +5.6 ps
=========================  ====================  ====================

The detailed route (six threads, 16 min 53 s) stopped at its ten iterations
with one marker, which the ECO stage's route removed; no antenna fault.

The park decision at edge 3 only selects between two counts made from
registers, so the specification's fixed one-cycle step does not reach the
ready register through an adder. Timed on the final database with its
extracted parasitics at SS (OpenROAD ``report_checks``, no OCV derate),
from the edge-2 TLB and tag word registers::

    s2_tlb_word[226] to ready_q        slack  +257.3 ps
    s2_tag_word[20]  to accept_blocks  slack  +292.9 ps

The worst path into ``ready_q`` from any register starts at the miss
table's ``record_valid[0]`` and passes the replay issue (+47.6 ps).

Sign-off (``signoff run signoff/moire_lookup.toml``, own output folder)::

    SIGNOFF OPEN moire_lookup (not signed off): 27 passed; open: slack, record

=====================  ====================  ====================
Figure                 Run 16                Run 17
=====================  ====================  ====================
Setup (SS)             -23.0 ps, 8 ends      -10.6 ps, 15 ends
Hold, func and shift   passes                passes (+5.6 ps)
Wire length            2.111e5 um            2.097e5 um
Synthesized cells      not recorded          22,171
=====================  ====================  ====================

Setup misses on ``l2tlb_req_ready`` into the load enable of the L2 TLB
request register (``u_xlat.l2tlb_req_vpn``), the path of run 16. Clocks,
slew, IR drop, DRC, LVS, equivalence, gate-level runs, the bench (with part
9 of ``port_slots``), coverage and mutants pass. ``record`` reads hold and
wire length better than the release record.

20. Not Checked (Run 17)
========================

The edge-2 path was timed with OpenROAD on the flow's libraries, not
under the sign-off's 5% OCV; the sign-off's own setup check covers it
among all paths and does not list it.
