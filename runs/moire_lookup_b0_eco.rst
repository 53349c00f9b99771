=====================================
Lookup B0 Spare-Cell ECO and Sign-Off
=====================================

The B0 lookup is the routed A0 lookup of record (run 10 after its ECO stage)
with spare cells rewired for the two B0 changes of the plan, section 12. No
cell was added, moved or resized, and the clock tree, pins and outline are
A0's. The top of B0 is the A0 top database on the B0 lookup. Timing is at SS
for setup and FF for hold, with propagated clocks and extracted parasitics.

1. Runs
=======

B0 ECO run 1 is the first and only ECO of B0. Its stages ran on four threads
from copies of the A0 databases of record, and are listed below with their
wall times. The machine was shared, with a load of 15 to 26.

==========================  ========================================================  ==========
Target                      Result                                                    Wall time
==========================  ========================================================  ==========
``b0-synth-lookup``         Flow synthesis of the patched RTL copy, 3,902 registers   48 s
``eco-lookup-b0``           Spares rewired, 29 nets rerouted, 0 router markers        7 min 23 s
``final-lookup-b0``         Final database, DEF, netlist and extracted SPEF           n/r
``gds-lookup-b0``           GDS and picture                                           n/r
``views-lookup-b0``         LEF and the SS, TT and FF views                           n/r
``final-top-b0``            A0 top database written again, extraction and timing      n/r
``gds-top-b0``              Top GDS with the B0 lookup's GDS merged in                n/r
==========================  ========================================================  ==========

n/r: not recorded apart. The last three lookup stages took 3 min 25 s
together, and the two top stages 1 min 46 s. The ECO stage was run a second
time after its script's comments changed and wrote the same database (equal
checksums of ``7_eco.odb``), so every later stage stayed up to date. Its
session took 524 s that time.

2. ECO
======

The script chose the spares by query, and its first session wrote these
lines::

    Free spares: 90 flops on the status clock, 450 gates
    Change arbiter: 5 cells
    Change flag: 10 cells
    Reset tap net1829, status clock clk
    Nets touched: 29, wires removed from 15
    Detailed route violations after the B0 ECO: 0
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    B0 ECO wall time 425 s

The spares used are listed in the plan, section 12.1. The detailed router
finished in one session, with no pin left without access. The final stage's
slack is within 1 ps of A0's final stage::

    A0 final SS setup wns    -46.1 tns     -825.2 hold wns      5.8 tns        0.0
    A0 final FF setup wns    119.0 tns        0.0 hold wns    -28.0 tns     -498.0
    B0 final SS setup wns    -46.1 tns     -824.4 hold wns      5.8 tns        0.0
    B0 final FF setup wns    119.0 tns        0.0 hold wns    -28.0 tns     -498.0

3. Lookup Sign-Off
==================

``signoff run signoff/moire_lookup_b0.toml -j 4`` ran whole twice. Run 1
held M1 in the frozen check and failed it on 28 new V1 vias (VIA12), which
every rewired M1 pin needs, so run 2 holds no metal layer. Run 2 ended::

    SIGNOFF FAIL moire_lookup_b0 (not signed off): 24 passed; failed: bench,
    coverage, mutants, gatesim, slack, record; not applicable: antenna,
    rebuilt, levels, faults

Equivalence with the B0 synthesis and with the B0 RTL passed on every item
(3,974 registers' next states, 3,902 clocks and resets, 367 outputs), as did
crossings, routing, LVS, DRC, IR drop (1.07%, as A0), electrical and clocks.
The failing items of run 2 are listed below against lookup run 10.

==========================  ===========================================  ==========  ==========
Item                        Path or cause                                B0          A0 run 10
==========================  ===========================================  ==========  ==========
slack setup/func/SS         ``l2tlb_req_ready`` to the VPN register      -46.1 ps    -45.5 ps
slack hold/func/FF          ``req_partial`` to ``accept_blocks``         -28.2 ps    -27.8 ps
slack hold/func/TT          ``req_partial`` to ``accept_blocks``         -16.1 ps    -15.9 ps
slack hold/shift/FF         ``miss_ready`` to ``u_order.miss_valid``     -5.1 ps     -4.6 ps
bench                       ``wake_burst`` and ``core_reset`` on the     fail        pass
                            B0 RTL
gatesim                     the same two runs on the B0 synthesized and  fail        pass
                            final netlists
coverage, mutants           stop on ``wake_burst``                       error       pass
record                      no row for ``moire_lookup_b0`` in            error       pass
                            ``runs/signoff.csv``
==========================  ===========================================  ==========  ==========

The four slack items are A0's, with the same endpoints and counts. Their
data paths and capture clocks are unchanged to 0.1 ps. Each port budget counts
from the register of mean clock arrival, and the mean moved by 0.03 ps, so
the timer took another register as the reference (at SS ``s3_ppn[23]`` at
290.3 ps became ``u_replay.entry_set[118]`` at 290.9 ps, at FF
``u_miss.entry_line[162]`` at 157.6 ps became ``u_replay.entry_wait[34]`` at
157.2 ps). No new slack, slew or drop item fails.

The bench's ``wake_burst`` run expects the A0 arbiter ("0 of 8 woken loads
replayed ahead of a stream of new requests under the A0 arbiter"), and its
``core_reset`` run expects STATUS bit 6 to read 0 (read 0x40). Both fail on
the B0 RTL itself, ahead of any layout, and the final netlist fails them at
the same cycles as the synthesized one. The bench of the B0 design
description is not updated for B0 yet.

4. Frozen Figures
=================

The frozen check compared the B0 database with the A0 one of record. Its
figures are listed below.

================  =====  ============================================================
Figure            Value  Kept
================  =====  ============================================================
cells_added       0      placement, base_layers, clock_tree, pins, pin_order, outline,
cells_removed     0      ports (each 0 changes)
cells_resized     0
cells_moved       0
nets_rerouted     29
================  =====  ============================================================

5. Top
======

The top's final stage on the B0 views wrote a DEF and a netlist equal to
A0's, and the same slack as top run 22::

    final SS setup wns   -150.5 tns    -7818.7 hold wns     15.7 tns        0.0
    final FF setup wns     66.2 tns        0.0 hold wns    -50.4 tns    -3797.6

The whole run of ``signoff/moire_l1d_b0.toml -j 4``, drc included, took
52 min and ended::

    SIGNOFF FAIL moire_l1d_b0 (not signed off): 20 passed; failed: bench,
    coverage, mutants, gatesim, routing, drc, slack, clocks, electrical,
    levels, record; not applicable: antenna, rebuilt, faults

A first run with the A0 top database itself as the frozen start stopped that
check ("frozen.start is the final layout itself") and was ended, and the
start is now the A0 top DEF. The frozen check then passed on all 17 items
(netlist, placement, base layers, clock tree, pins, pin order, outline, ports
and M1 to M9), with no cell added, removed, resized or moved and no net
rerouted. Equivalence, crossings, LVS and IR drop passed. The failing items
are listed below against top run 22.

==========================  =================================================  ============  ============
Item                        Path or cause                                      B0            A0 run 22
==========================  =================================================  ============  ============
slack setup/func/SS         the lookup's ``lk_op[0]`` into bank 0              -150.5 ps     -150.5 ps
slack hold/func/FF          the lookup's ``lk_warp[2]`` into the response tag  -50.4 ps      -50.4 ps
slack hold/func/TT          ``lsu_req_data`` into the LSU stage                -16.0 ps      -16.0 ps
slack hold/shift/FF, TT     as in the functional mode                          -50.4, -16.0  -50.4, -16.0
clocks port_skew (3)        response data registers                            69.5 ps       69.5 ps
electrical slew (6)         copied clock gates' scan enables, 308 pins at SS   751.8 ps      751.8 ps
routing top_layer           nets jogging on M8                                 152 nets      152 nets
drc rule/M8.S.5             one marker at (236.65, 41.28) um                   1             1
levels                      bank run 11 and the B0 lookup's run 2 say FAIL     fail          fail
bench, gatesim              ``wake_burst`` and ``core_reset``, as in the       fail          pass
                            lookup's run
coverage, mutants           stop on ``wake_burst``                             error         pass
record                      no row for ``moire_l1d_b0``                        error         pass
==========================  =================================================  ============  ============

The setup figure moved by 0.02 ps and the FF hold figure by 0.01 ps. The
levels check read the bank's run 11 report, copied with the A0 databases.

6. Own Checks
=============

The project's checks that were run on the B0 lookup are listed below.

==============================  ======  ================================================================
Check                           Result  Line
==============================  ======  ================================================================
scan-shift-moire_lookup_b0      pass    SCAN SHIFT PASS moire_lookup: 3 chains pass their patterns
xcheck-moire_lookup_b0          pass    XCHECK PASS: no unknown control output in 565 cycles
check-faults-b0                 pass    xcheck_b0: detected, XCHECK FAIL: 27329 unknown control outputs
vt-share-moire_lookup_b0        pass    VT SHARE PASS moire_lookup: SLVT 10.02% of 26514 cells
spare-report-moire_lookup_b0    pass    SPARE REPORT PASS moire_lookup: 2.309% of cell area, farthest
                                        cell 11.4 um
scan-shift-moire_lookup         pass    A0, run again on the changed run script
xcheck                          fail    Icarus does not build the RTL (A0 RTL, not changed here)
==============================  ======  ================================================================

The chains are 1,963, 1,965 and 69 flops long, as in A0. The four-state run
takes the banks and the B0 lookup as their final netlists, because Icarus 13
stops on the bank RTL's way select (``moire_bank.sv`` line 319, a loop index
into an array of packed arrays). The same error fails ``make xcheck`` on the
A0 RTL. The bad input of ``check-faults-b0`` ties the lookup netlist's
``rst_n`` input buffer high.

7. Not Checked
==============

Flat timing and the clock tree check were not run on B0, because both take
the level's name as its module and constraint names and have no B0 target.
The hook check describes A0, whose tie cell the B0 flag replaces, so it was
not run on B0. No row was recorded in ``runs/signoff.csv``, so the sign-off's
record check fails until a recorded run is committed.

8. Run 2 on Lookup Run 11
=========================

B0 ECO run 2 starts from lookup run 11 (after its ECO stage), the A0
lookup of record now. B0 has a third change since run 1: the B0 bench
found that a lone woken load missed a one-cycle LSU gap of one parity
(design review I7), so the replay queue leaves its last candidate out of the
next choice only when it issued, one spare AND of the two new A0 hooks. The
B0 bench (``MOIRE_B0``) now checks every B0 rule. The ECO's own lines::

    Change arbiter: 6 cells
    Change flag: 10 cells
    Nets touched: 34, wires removed from 19
    Detailed route violations after the B0 ECO: 0
    B0 ECO wall time 566 s
    final SS setup wns   -184.0 tns    -5084.6 hold wns      6.3
    final FF setup wns    123.5 tns        0.0 hold wns    -23.2

``signoff run signoff/moire_lookup_b0.toml -j 3 --record`` ended in FAIL on
``slack`` and ``electrical`` alone. Equivalence with the B0 synthesis and
with the B0 RTL, the bench (16 of 16), coverage, mutants, the gate-level
runs, frozen (no cell added, removed, resized or moved, 34 nets rerouted),
crossings, LVS, DRC and IR drop (1.07%) pass::

    fail setup/func/SS: -0.18395 ns, write_slot to u_replay...u_payload.u_macro/raddr_in[3]; 43 of 8687 endpoints
    fail hold/func/FF: -0.023776 ns, req_partial to accept_blocks; 34 of 8686 endpoints
    fail slew/func/FF: 5 pins over; worst _36389_/B 0.3209 ns (at most 0.32)

The hold and slew items are A0's (lookup run 11, within 1 ps). The setup
miss is the third change. The replay issue (about 400 ps of logic from
``write_slot``) now gates the candidate choice, whose pick drives the
payload macros' read address in the same cycle (about 430 ps more), so the
path is twice as long as either half. The A0 hooks cannot shorten it, since
the issue is only known in the cycle of the pick. It stays open in
``signoff/pending``: a B0 that meets timing here needs the exclusion from a
registered term, which the A0 netlist does not carry.


9. Run 3 on Lookup Run 12
=========================

B0 ECO run 3 is the B0 of the release run: the same scripts on lookup run
12 (after its ECO stage), built by ``make signoff`` from a clean checkout.
The ECO's own lines::

    Change arbiter: 6 cells
    Change flag: 10 cells
    Nets touched: 34, wires removed from 19
    Detailed route violations after the B0 ECO: 0
    B0 ECO wall time 274 s
    final SS setup wns   -217.3 tns    -6723.5 hold wns      2.2
    final FF setup wns    133.9 tns        0.0 hold wns    -33.3

Its whole sign-off run failed on ``electrical`` alone, for a pending row
that nothing fails under any more (A0's five slew pins are gone), and left
``slack`` open; frozen, equivalence, the bench, coverage, mutants, LVS, DRC
and IR drop (1.07%) pass::

    fail setup/func/SS: -0.21731 ns, u_miss.record_valid[0]$_SDFFE_PN0P_/QN to u_replay.g_group[0].g_column[3].u_payload.u_macro/raddr_in[3]; 69 of 8687 endpoints
    fail hold/func/TT: -0.022039 ns, req_partial to s0_partial$_DFF_P_/D; 2 of 8686 endpoints
    fail hold/func/FF: -0.033866 ns, req_partial to s0_partial$_DFF_P_/D; 35 of 8686 endpoints

The hold items are A0's (lookup run 12). The setup miss is the path of
section 8, now starting at the miss records' valid bits, 33 ps worse on the
rerouted A0 database.

10. Run 4 on Lookup Run 15
==========================

The same two changes (arbiter 6 cells, flag 10 cells with one spare flop,
from 90 free spare flops and 450 gates) on lookup run 15's routed database,
which has run 12's placement and new routes (``make gds-lookup-b0
views-lookup-b0``). The ECO's detailed route has no marker (290 s). Flow
figures::

    a0    SS setup wns     -5.4   hold wns   26.6   (FF hold +5.2)
    final SS setup wns   -185.3   hold wns   26.6   (FF hold +0.5)

Sign-off (``signoff run signoff/moire_lookup_b0.toml``, own output
folder)::

    SIGNOFF FAIL moire_lookup_b0 (not signed off): 27 passed; failed: slack, electrical, record

Frozen, equivalence, LVS, DRC, IR drop, the bench and mutants pass. Setup
misses by 185.3 ps on 42 endpoints, the path of section 8 from the miss
records' valid bits into the payload macros' read address (run 3: -217.3
ps, 69 endpoints). Hold passes at every corner now that A0 meets it
(``slack`` also failed on the pending hold row, which nothing fails under
any more; removed). One slew pin is new: ``spare29_or2x2/A`` at 340.8 ps
at SS, an input of a spare gate of the flag change. ``record`` reads setup
and hold both better than the release record.

11. Run 5 on Lookup Run 16
==========================

The ECO of run 5 is run 4's with one more step: the buffer ``u_replay_held``
takes every woken entry (``hook_replay_waiting``) instead of the A0 claim
(``hook_replay_left``), since B0 keeps a candidate that did not issue
(Moire-L1D Interface, section 4.1). That step moves one pin and adds no
cell. The ECO ran on lookup run 16 (``make gds-lookup-b0
views-lookup-b0``), and its detailed route has no marker. Flow figures::

    a0    SS setup wns    -28.1   (FF hold +5.2)
    final SS setup wns    -25.0   (FF hold +2.3)

The B0 change cells are 6 (arbiter) and 10 (flag), as in run 4, and 36
nets were touched. Setup at sign-off misses by 25.0 ps on 14 endpoints,
from ``issue_new`` through the replay issue into the payload macros' read
address (run 4: -185.3 ps on 42). The sign-off of run 5 was repeated after
the B0 netlist was synthesized and the B0 RTL copy refreshed; its verdict
is in the pending list and the README.

12. Run 6 on Lookup Run 17
==========================

Run 6 is run 5's ECO script, unchanged, on lookup run 17 (``make
gds-lookup-b0 views-lookup-b0``), with the B0 patch taken again at the new
line numbers of the lookup RTL (same body), so the B0 RTL carries the
edge-2 park mend of ``lsu_req_ready``. The change cells are again 6
(arbiter) and 10 (flag, with one flop), and the ECO's detailed route ended
with no marker and no antenna fault. Flow figures::

    a0    SS setup wns     -7.7   (FF hold +5.1)
    final SS setup wns    -63.4   (FF hold +5.6)

Sign-off (``signoff run signoff/moire_lookup_b0.toml``, own output
folder)::

    SIGNOFF OPEN moire_lookup_b0 (not signed off): 28 passed; open: slack, record

Setup misses by 63.4 ps on 20 endpoints, from the miss table's
``record_valid[0]`` through the replay issue into the payload macros' read
address (``u_replay.g_group[0].g_column[5].u_payload.u_macro/raddr_in[0]``),
the class of runs 4 and 5 (run 5: -25.0 ps). Frozen, equivalence, LVS,
DRC, IR drop, gate-level runs, the bench, coverage and mutants pass.
``record`` reads setup, hold and wire length better than the release
record, and 22,319 synthesized cells against its 21,724.

13. Not Checked (Run 6)
=======================

Why the same script costs 55.7 ps more on run 17 than on its A0 database's
own final stage was not traced route by route.
