===================================
Top Level, Detailed Route and Final
===================================

Top run 18 is the first top level routed to GDS. Its placement has the
clock port at the lookup's foot, its tree is built in parts and balanced
group by group (clock tree record, sections 5 and 6), and its global route
ended with no overflow. The partitions are the lookup of run 9 and, from the
final stage on, the bank of run 9; the tree and routes were built on the
views of the bank's run 8 clock tree.

1. Detailed Route
=================

Detailed routing on M2 to M7 took 1 h 50 min on eight threads (peak 14.5 GB)
and stopped after its 30 rounds with one marker. The markers by round were::

    12961 2128 1485 186 126 79 12 12 2 2 2 1 1 1 ... 1

The marker left is a metal spacing on M5 at the south edge of ``u_bank1``::

    violation type: Metal Spacing
        srcs: inst:u_bank1 net:net5084
        bbox = (568.4640, 167.3530) - (568.4880, 167.4240) on Layer M5

The antenna check found no violation. The routing stage started without its
setup floor, because the saved global route could not be estimated from
(EST-0005, clock tree record, section 6).

2. Final Stage
==============

With one extracted SPEF read for both corners and the partitions' routed
views, the final stage reads::

    final SS setup wns   -251.0 tns   -20071.6 hold wns   -169.7 tns   -59524.4
    final FF setup wns    -49.1 tns      -49.1 hold wns   -161.4 tns   -82747.0

The worst setup paths run between the partitions through the top, from the
lookup to ``u_bank0`` (-251.0 ps), and from the L2 TLB and load-store input
pins into the lookup (-245.2 ps from ``l2tlb_req_ready``). The worst hold
paths lie inside ``u_response``, from the response lane mask registers to
the tag delay registers (-161.4 ps at FF): the registers of one block sit on
different leaves of the south strip's tree, whose balance was set on
global-route parasitics. 428 pins exceed the 320 ps transition limit at SS,
the worst at the first branch buffer of the ``ring_clk`` tree (677.6 ps),
whose root the global-route stage moved into the north strip.

The die holds 130,837 um2 of cells and partitions, 76% of the core. The
layout, streamed with the partitions' GDS, is in ``moire_l1d_final.png``.

3. Sign-off
===========

The first whole ``signoff`` run of the top (both modes, eight cores) passed
size, design, placement, equiv, grid, bench, rtl, power, coverage, gatesim,
exceptions, constrained, sdc, corners and mutants. Its misses::

    fail setup/func/SS: -0.25096 ns, u_lookup/lk_store_slot[0] to u_bank0/lk_store_slot[0]; 174 of 14334 endpoints miss
    fail hold/func/FF: -0.16144 ns, u_response/lsu_rsp_lane_mask[5]$_DFF_P_/QN to u_response/tag_delay[2][5]$_DFF_P_/SI; 1653 of 14334 endpoints miss
    fail slew/func/TT: 591.67 ps (at most 60), u_response/tag_delay[2][18]$_DFF_P_/CLK; 598 of 5531 pins over
    fail opens: 1 of 50766 signal nets open: clock_strip_pad_net_3 (clock_strip_pad_3/Y on M1 at 298.279 285.696 um does not reach clock_strip_pad_4/A)
    fail gds/cells: 4 cells differ between the GDS and the database: u_bank1 (moire_bank) is not at its place in the GDS, ...
    fail drop/VSS: 204.21 % (at most 1.5), 1.43e+03 mV at u_response/u_east_lanes/_1021_ (588.978, 47.52)

Three of them came from the project's own files and are fixed:

- The GDS merge mirrored the east column's banks about their origin, so
  they lay over the west column and lvs could not trace the GDS. The merge
  now moves each mirrored partition back onto its placed box; the GDS was
  streamed again after this run.
- The top's configuration listed neither its unread inputs (the line
  offset bits 6:0 of ``lsu_req_va``, which the interface ignores) nor its
  crossings (the register access handshake, the two resets, and the ring
  reset into the lookup). Both are listed now, and a run of those two checks
  alone passes them (structure 7 of 7, crossings 8 of 8).

With the GDS streamed again, a run of lvs alone traces it (5 of 7 items)
and finds the open net below and one short, not yet traced::

    fail shorts: 1 shorts: net4145 to the inside of u_lookup
    fail opens: 1 of 50768 nets open: clock_strip_pad_net_3 (clock_strip_pad_3/Y on M1 at 298.279 285.894 um does not reach clock_strip_pad_4/A)

The drc check of the whole run read the first GDS, so its markers (3,600
of ACTIVE.AUX.3 and others near x = 256 to 266 um, where the mirrored banks
overlapped the west column) say nothing of the fixed one; the deck has not
yet run on the GDS streamed again. The whole run ended::

    SIGNOFF FAIL moire_l1d (not signed off): 17 passed; failed: structure, crossings, macros, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels

The open net is a defect of this run's layout, not of the check: two of the
eleven padding buffers of the north strip's root abut, and the net between
them got no guide from the incremental global route, so the detailed router
left it without a wire. The north strip's tree is therefore unclocked in
this GDS. The padding has to be placed with room between its buffers, or
routed by a global route of its own. The other misses are listed in
``signoff/pending``.

4. Causes Found After Run 18
============================

Three misses of run 18 were traced to the project's own scripts.

The static drop of 204% on VSS lay along one row in each strip: every node
over 1.5% sat on the rail at y = 47.52 um (VSS, the south strip's top row)
or at y = 277.83 um (VDD, the north strip's bottom row). Those rails lie
within 2.16 um of the partitions, inside the halo of the partitions' macro
grid, so the top's M5 straps stopped short of them (at y = 47.003 um) and
they reached the grid only through the M1 rail along the whole strip. The
halo is now 1.08 um above and below the partitions, and the straps of run
19 reach y = 47.543 um in the south strip and start at y = 276.849 um in
the north one.

The short of ``net4145`` into the lookup is an M5 wire of the top at
x = 320.844 um, which runs up the 0.81 um between the end of the placed
lookup abstract's obstructions (x = 320.712 um) and the lookup's east edge.
The obstructions of a bloated abstract end where the level's cells end,
and the routed lookup has cells out to x = 320.915 um, so the wire lies over
them. The same difference fails the macros check. Every abstract now
obstructs the whole block on each layer that it occupies.

The open clock net lay between two abutting pad buffers at the north root,
whose net got no guide from the incremental route. The pads now stand
2.16 um apart along the wire that feeds them, and the global-route stage
stops if any net with two or more pins is left without a guide.

5. Run 20: Input Hold Delays
============================

Run 20 starts from run 19's placement and clock tree and repeats the
global-route stage. The routing stage of run 19 had overflowed in the north
strip above the lookup, where 2,838 hold buffers stood, 2,004 of them on
``noc_fill_data`` alone. Every input needs about 90 ps of delay at FF to its
first register, because the port budget counts from the earliest register
arrival (derate 0.95) and the capture from the latest (1.05) on 480 ps of
insertion, with 8 ps of uncertainty and 7 ps of hold time on top::

    u_fill/fill_data[161]/CLK   452.6   reference of the input budget (FF, early)
    u_fill/fill_data[78]/CLK    528.7   capture (FF, late)
    noc_fill_data[78] to D      116.0   eleven BUFx2, slack +25.0 ps

The tree stage had built those delays from strings of BUFx2 (about 11 ps
each). The global-route stage now takes every hold buffer on a string from
an input port out (7,609 in run 20) before it routes, and its hold repair
may use the kit's delay cells (``HB*xp67``), which stay barred everywhere
else. The first attempt passed odb objects to ``remove_buffers``, which then
took out all 21,033 buffers of the design, the clock tree's too. The stage
now passes names and stops if more instances go than were named.

The figures of the stage and of the routing stage's global route were:

===========================  ==========  ==========  ==========  ==========
Figure                       Run 19      Run 20      Unit        Source
===========================  ==========  ==========  ==========  ==========
Hold cells added at groute   5,135       4,375       cells       stage log
BUFx2 hold buffers removed   0           7,609       cells       stage log
Strip above the lookup       6,060       4,027       cells       odb count
Its cell area                58          48          %           odb count
Setup after repair (SS)      -242.0      -206.1      ps          stage log
Hold after repair (FF)       +8.7        -7.0        ps          stage log
Routing stage overflow       2 gcells    0           gcells      route log
Its rounds and run time      50, 64 min  14, 10 min              route log
Setup on its route (SS)      n/a         -215.3      ps          route log
Hold on its route (FF)       n/a         -23.2       ps          route log
===========================  ==========  ==========  ==========  ==========

The strip is counted between x = 262 and 330 um above y = 277 um. Run 19's
routing-stage figures come from the trial route recorded in the clock tree
record, section 8, which read -46.9 ps of hold at FF on the same kind of
global route.

6. Run 20: Detailed Route and Final Stage
=========================================

The detailed route of run 20 took seven iterations on twelve threads (about
50 minutes) and ended without markers or antenna faults. Its markers fell as
follows:

=========  ======  =====  =====  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6
=========  ======  =====  =====  ===  ===  ===  ===
Markers    12,188  2,025  1,335  33   3    3    0
=========  ======  =====  =====  ===  ===  ===  ===

The routed database held 670 um of signal wire on M8, although the top routes
to M7 and the stage had set the layers to M2 to M7, so the final figures
below belong to a layout that breaks the layer target and are not carried
into the sign-off table. Section 7 gives the cause.

The final stage (extracted parasitics, propagated clocks) read:

=======================  ==========  ==========  ==========
Figure                   SS          FF          Unit
=======================  ==========  ==========  ==========
Worst setup slack        -239.9      +5.3        ps
Setup TNS                -33,965     0           ps
Worst hold slack         +8.4        -21.2       ps
Hold TNS                 0           -87.4       ps
=======================  ==========  ==========  ==========

The standard-cell area was 130,446 um2, 75% of the area left free by the
partitions. A hold and slew repair on this routed database (``eco-top``, out
of the chain) was tried once. It added 123 buffers on 183 slew nets and 24
delay cells on 44 hold endpoints, with an estimated FF hold slack of -1.5 ps,
and sent 327 nets to the router. The router's first iteration reported 6,809
markers, shorts and end-of-line spacing on every layer including M8, after
35 minutes, and the run was stopped there. The cause was not found.

The whole sign-off run of run 20 was started and did not finish, so it gave
no figures.

7. Run 21: Rebuild on the Bank of Run 10
========================================

Run 21 is the top rebuilt from a clean checkout, with the scripts of run 20,
on the routed views of bank run 10 and lookup run 9. The partitions' better
input paths show at every stage:

=========================  ==========  ==========  ==========
Figure                     Run 20      Run 21      Unit
=========================  ==========  ==========  ==========
Setup after the tree (SS)  -152.2      -41.0       ps
Hold after the tree (FF)   -81.4       -80.8       ps
Input strings removed      7,609       8,205       cells
Setup after repair (SS)    -206.1      -108.8      ps
Hold after repair (FF)     -7.0        -6.6        ps
Setup, routing stage (SS)  -215.3      -104.4      ps
Setup, final (SS)          -239.9      -109.5      ps
Setup TNS, final (SS)      -33,965     -6,495      ps
Hold, final (SS)           +8.4        -40.7       ps
Hold, final (FF)           -21.2       -10.0       ps
Hold TNS, final (FF)       -87.4       -263.0      ps
=========================  ==========  ==========  ==========

The run-20 figures of the tree stage are run 19's, whose tree run 20 kept.
The routing stage's global route took 13 rounds (6 min 51 s) to clear its
overflow, and the detailed route eight iterations on twelve threads
(27 min), ending without markers or antenna faults. The worst setup paths
run from the lookup into bank 0 and 2 (-109.5 ps), the worst FF hold path
from the response warp register into a response tag delay register
(-10.0 ps).

The detailed router does read ``set_routing_layers`` in this version, and
refuses its own layer options (DRT-0509), yet run 21 again has 534.5 um of
signal wire on M8, on 351 nets, with 990 vias between M7 and M8. Every piece
is a short jog of an M7 wire, as on this clock-strip net::

    NEW M8 ( 328996 96916 ) ( 329040 * )
    NEW M8 ( 328996 96916 ) ( * 97156 )
    NEW M8 ( 328912 97156 ) ( 328996 * )
    NEW M7 ( 328912 97156 ) ( * 100624 )

The router takes the layer above its top layer for such jogs. A trial of
the routing stage from run 21's global-route database, with an obstruction
on M8 over the whole die during the detailed route (eight threads, not the
stage's twelve), ended without markers and with exactly the same wire on
every layer, M8 included (534.5 um, 990 vias between M7 and M8), so the
router ignores an obstruction above its layer range. The M8 jogs stay open,
and the obstruction was not kept in the stage.

Its whole ``signoff`` run (both modes, six cores, about 45 min) passes 19 checks,
among them lvs, parasitics, macros and port skew, which run 18 failed, so
the misses of run 18 that came from the project's scripts (section 4) are
gone. What is left stands under the pending rows::

    fail setup/func/SS: -0.10947 ns (at least 0), u_lookup/lk_store_slot[1] to u_bank0/lk_store_slot[1]; 150 of 14595 endpoints miss
    fail hold/func/SS: -0.044224 ns (at least 0), lsu_req_va[8] to u_lookup/req_va[8]; 4 of 14595 endpoints miss
    fail hold/func/FF: -0.010001 ns (at least 0), u_response/lsu_rsp_warp[5]$_DFF_P_/QN to u_response/tag_delay[2][38]$_DFF_P_/SI; 90 of 14595 endpoints miss
    fail slew/func/SS: 295 pins over; worst clock_gate_copy_242/SE 1.271 ns (at most 0.32)
    fail slew/func/TT: 75.687 ps (at most 60), spare47_flop2_ring_clk/CLK; 2 of 5531 pins over
    fail drop/VDD: 2.3531 % (at most 1.5), 16.5 mV at u_bank2 (131.475, 103.005)
    fail top_layer: 351 nets above M7: bridge_east_net_10 on M8 at 329.040 148.676 um, ...
    fail rule/M8.S.5: 27 of 'Min. spacing between two M8' edges, ... (327.26, 45.98) in moire_l1d and 24 more
    SIGNOFF FAIL moire_l1d (not signed off): 19 passed; failed: macros, routing, lvs, parasitics, slack, clocks; open: ir, drc, electrical, levels

The failed groups besides routing held pending rows of run 18 with nothing
left under them, which are now removed. A second run of routing,
parasitics, lvs, macros, slack, clocks, electrical, ir and levels alone
(``--only``) with the new pending rows left each of them passed or open,
none failed. The DRC markers all lie on the M8
jogs. The worst slew pins are the scan enables of the clock gates that the
tree stage copies into each leaf, which no repair after the tree reached.

The project's flat timing on the final databases of bank run 10, lookup
run 9 and top run 21 reads -149.5 ps of setup at SS (``lk_store_slot`` into
bank 0's macro write data, 3,497 endpoints) and -43.1 ps of hold at FF in
both modes (the lookup's ``lk_warp`` into a response tag delay register),
against -109.5 ps and -10.0 ps on the views.

8. Views Against Flat Timing
============================

On the databases of run 21 (bank run 10, lookup run 9) the top's run on the
partitions' views read -109.5 ps of setup and -10.0 ps of hold at FF, and
the project's flat timing -149.5 ps and -43.1 ps. Both sessions were built
again and the worst flat path (``u_lookup`` ``lk_store_slot[1]`` into
``u_bank0``'s macro ``wd_in[61]``) was split into the same pieces:

=====================================================  ======  ======  ======
Piece of the setup path at SS (ps)                     Flat    Views   Gap
=====================================================  ======  ======  ======
Last top clock buffer and net into the lookup          67.7    87.5    -19.8
Lookup clock tree to the register (late)               230.9   224.9   +6.0
Clock-to-output and lookup data path                   157.7   160.3   -2.6
The views SDC's 10 fF load kept in the delay arc       0       22.9    -22.9
Top wire and repeaters                                 225.1   223.1   +2.0
Bank data path to ``wd_in``                            653.9   566.3   +87.6
Bank clock tree to the macro (early)                   406.5   419.6   +13.2
Slack                                                  -149.5  -84.9   +64.6
=====================================================  ======  ======  ======

The view's worst path was another one (-109.5 ps views, -135.5 ps flat).
Four causes in the views make up the gap. The model writer sets the SDC's
derates aside, and the top derates only delay arcs, never the check arcs
(52 ps here). A check arc is one value taken at an ideal input edge, while
the top wire delivered a 439 ps edge to the bank's pin (56 ps). The views
SDC's ``set_load 10`` stays in every clock-to-output arc even though the
model writer sets it aside, and the top adds its own load (23 ps at SS,
11 ps at FF). The FF view had the latest delays and paths (12 ps on the
worst hold path). Flat timing had an error of its own: the stitched SPEF
named the partition nodes of every joined net after the partition's net,
so the timer dropped their coupling capacitors (6 fF of 22 fF on the
lookup's clock net); 46,616 nodes are now named after the top net.

The views are now written with check arcs derated by the SDC's factors
(through SDF annotation) and indexed by the input transition at 5, 80, 320
and 640 ps, no output load, and the FF view from the earliest delays
(``flow/scripts/view_arcs.tcl``). On run 21's databases:

===============================  ==========  ===========  ==========  ==============
Check                            Views then  Views now    Flat then   Flat, coupling
===============================  ==========  ===========  ==========  ==============
Setup at SS, worst               -109.5      -171.0       -149.5      -175.0
Hold at FF, worst                -10.0       -43.4        -43.1       -40.1
===============================  ==========  ===========  ==========  ==============

Through each partition's pins the views then agree with flat timing within
3 to 6 ps at SS inputs and 4 ps at FF. At SS outputs they read 9 to 17 ps
better, which is the ideal clock edge at the model's clock pin (about 8 ps
of the bank's tree) and a scan output not traced. Paths from top ports
still differ by up to 13 ps, because the port budgets of the two sessions
take different reference registers. The SS view keeps the latest delays,
so hold at SS on a partition's outputs reads a little better on the views.
When annotating the derated lookup model, the timer found no arc for some
IOPATH lines of the FF SIMPLE cells (STA-0191, over a thousand), which keep
their underated delay.

9. Run 22: Command-Stage Banks, New Views, Strip Capacity and Grid
==================================================================

Run 22 is built on bank run 11 and lookup run 10 (after its ECO) with the
views of section 8, the top's M7 straps at 5.44 um (plan, section 9.2),
spare ``ring_clk`` flops only near the ring head, and M7 counted at its
true capacity in the north and south strips. It ran on six threads, the
detailed route on twelve.

Two global routes stopped before it passed. With the strip blockages in
the channels as well, 180 gcells over the lookup stayed one wire over on
M2 and M6 after 20 rounds; with them in the strips only, the same 180
gcells did. They were two scan nets into bank 1, each driven by a repeater
beside bank 0::

    net8344  wire8346 (245.4, 160.4) -> u_bank1/scan_in[1]
    net8347  wire8349 (244.9, 160.1) -> u_bank1/scan_in[0]

The global-route stage now moves any buffer beside the lookup that drives
a net across it into the nearer strip, as it did for clock drivers (three
moved: these two and a ``ring_clk`` leaf buffer), and the route cleared::

    cts       SS setup wns    -83.6 tns    -1744.4 hold wns     11.3
    repaired  SS setup wns    -77.1 tns    -2542.3 hold wns      1.9
    groute    SS setup wns   -144.9 tns   -10743.0 hold wns     21.4   (routing stage)
    final     SS setup wns   -150.5 tns    -7818.5 hold wns     15.7
    final     FF setup wns     66.2 tns        0.0 hold wns    -50.4

The detailed route ended without markers. 152 nets keep short jogs on M8,
273.9 um in all (run 21: 351 nets, 534.5 um), 301 of the 410 pieces on two
nets. The worst setup path is the lookup's ``lk_op`` into bank 0's command
stage: the lookup's clock-to-output arc is 461 ps, because the top's tree
reaches the lookup's clock pin at 737.5 ps and bank 0's at 323.3 ps. The
next are ``noc_req_ready`` into the clock-gate enables of the NoC request
stage's output registers (-104.6 ps), whose gates sit 190 ps before the
reference register in the tree. Hold at FF is the lookup's ``lk_warp`` into
the response tag register (-50.4 ps).

=========================  ====================  ====================
Figure                     Run 21                Run 22
=========================  ====================  ====================
Setup (SS), sign-off       -109.5 ps             -150.5 ps
Setup (SS), flat timing    -149.5 ps             -154.8 ps
Hold (FF), sign-off        -10.0 ps              -50.4 ps
Hold (FF), flat timing     -43.1 ps              -54.2 ps
Static drop                2.35% VDD             passes
Spare ``ring_clk`` slew    75.7 ps               passes
Port skew                  passes                69.5 ps at SS
Slew pins (SS)             295, worst 1,271 ps   308, worst 752 ps
M8 wire                    351 nets, 534.5 um    152 nets, 273.9 um
=========================  ====================  ====================

The views and flat timing now agree within 5 ps, so the top is repaired
against what flat timing sees, and the figures are the real ones. The
slew misses are still the copied clock gates' scan enables, routed on M2
and M3 in the crowded strips (437 um on a net whose pins span 150 um in
run 21), where the estimates of the repair see a short net.

10. Not Checked (Run 22)
========================

The top's ECO stage was not run on run 22. Why the top's tree reaches the
lookup's clock pin 414 ps after bank 0's was not traced, nor the two nets
that carry most of the M8 jogs. The output minimum budgets of the
partitions stay at zero and were not derived.

11. Run 23: Write Source Ports, Spare Coverage and Share
========================================================

Run 23 is built on bank run 12 and lookup run 11, whose ``lk_source_``
ports carry each slot's write source a cycle ahead (design review I6), so
``lk_op`` now ends in the banks' command stage alone. The top places 4% of
its cell area in spare groups, since its area grows by half after placement,
and its tree hangs every spare flop on the nearest free leaf of its clock
within 40 um. Its stages ran on their pinned thread counts.

The first attempt (23a) ran its tree and global route on the partitions'
tree-stage views with spare groups over the free grid of the core as well.
Those put spare groups and their flops into the channels between the
partitions, 47 flops got leaves of their own there, and global route read
hold at -381 ps at SS and -434 ps at FF, with setup -149 ps even at FF::

    cts       SS setup wns    -31.8 tns     -898.7 hold wns     14.1
    groute    SS setup wns   -264.8 tns   -46266.6 hold wns   -381.0
    repaired  SS setup wns   -159.5 tns   -25250.1 hold wns   -324.5

It was stopped in its detailed route. The top's spare groups now cover its
placed cells only (64 groups, 4.09% at placement, 15 flops on leaves of
their own), and run 23 ran on the routed views::

    cts       SS setup wns    -65.4 tns    -2126.2 hold wns      6.3
    cts       FF setup wns    131.6 tns        0.0 hold wns    -14.4
    groute    SS setup wns   -251.2 tns   -13347.9 hold wns   -218.4
    repaired  SS setup wns    -90.7 tns    -5390.6 hold wns    -39.3
    repaired  FF setup wns     91.4 tns        0.0 hold wns    -17.0
    final     SS setup wns   -119.0 tns    -7507.7 hold wns    -45.0
    final     FF setup wns     80.6 tns        0.0 hold wns    -25.4

The detailed route ended without markers. The worst setup path is now the
lookup's ``lk_set[1]`` into bank 0's command stage (-119.0 ps): the
lookup's clock pin is reached at 850 ps and bank 0's at 330 ps, and the
view's arc from the lookup's clock to ``lk_set[1]`` is 653 ps with 216 ps of
transition into 32.9 fF of top wire, three times the 10 fF that the
lookup's SDC loads its outputs with. Next come ``noc_req_ready`` into the NoC
stage's clock-gate enables (-100.8 ps) as on run 22. The worst hold at FF is
``noc_fill_data`` into the fill buffer (-25.4 ps).

=========================  ====================  ====================
Figure                     Run 22                Run 23
=========================  ====================  ====================
Setup (SS), final stage    -150.5 ps             -119.0 ps
Hold (FF), final stage     -50.4 ps              -25.4 ps
Hold (SS), final stage     +15.7 ps              -45.0 ps
Router markers             0                     0
Spare share, placed        2.5%                  4.09%
=========================  ====================  ====================

12. Not Checked (Run 23)
========================

Run 23 had no whole sign-off run. Its slack, clock and electrical groups
were run alone (section 13), and DRC, IR drop, LVS, the spare report and flat
timing were not run on it. The lookup's output load in its SDC was not yet
set to the top's real load.

13. Run 23, Timing Groups of Sign-Off
=====================================

``signoff run signoff/moire_l1d.toml --only slack,clocks,electrical -j 8``
on run 23 ended::

    fail setup/func/SS: -0.11898 ns, u_lookup/lk_set[1] to u_bank0/lk_set[1]; 238 of 14677 endpoints
    fail hold/func/SS: -0.045 ns, u_core_reset_sync/rst_out_n to u_lookup/rst_n; 18 of 14677 endpoints
    fail hold/func/FF: -0.021575 ns, noc_fill_data[36] to u_fill/fill_data[36]; 224 of 14677 endpoints
    fail slew/func/SS: 401 pins over; worst clock_gate_copy_243/SE 0.6067 ns (at most 0.32)
    fail capacitance/func/FF: 1 pins over; worst u_response/hold26169/Y 23.08 fF (at most 23.04)

Every clock item passes, the port skew at the response registers included
(69.5 ps on run 22), and the clock slew of the spare ``ring_clk`` flops.
The only ``clocks`` failure was the pending row of run 22's port skew, which
nothing fails under any more, and the row is removed.

The B0 top (``make gds-top-b0``: the final stage of this database on the B0
lookup's views) reads setup -121.1 ps at SS and hold -25.4 ps at FF, within
2.1 ps of A0. Its sign-off run was not made.


14. Run 24: the Release Run
===========================

Run 24 is the top of the release run (``make signoff`` from a clean
checkout), built on bank run 13 and lookup run 12, whose ``lk_`` result
pins are now sized for 40 fF of top wire, and whose lookup-side pins sit
24 to 104 um up the bank's east edge. Its scripts are run 23's::

    cts       SS setup wns    -53.7 tns    -1969.0 hold wns      3.6
    cts       FF setup wns    128.4 tns        0.0 hold wns    -19.9
    groute    SS setup wns   -161.6 tns    -7597.3 hold wns   -185.0
    repaired  SS setup wns    -81.4 tns    -4530.2 hold wns     28.1
    repaired  FF setup wns     96.9 tns        0.0 hold wns    -12.1
    groute    SS setup wns   -273.6 tns   -10997.6 hold wns     26.4   (routing stage)
    final     SS setup wns   -188.2 tns    -8732.6 hold wns      5.1
    final     FF setup wns    102.2 tns        0.0 hold wns    -41.6

The detailed route ended without markers, with 1,031 um of wire on M8. The
lookup's ``lk_`` paths are gone from the worst setup paths. The worst is now
bank 3's ``wt_data[232]`` into the NoC request stage (-188.2 ps), through a
hold buffer that the top's repair put on the net at global route::

     1.9   16.0 1020.6 1384.8 ^ u_bank3/wt_data[232] (moire_bank)
    27.5  638.7  345.5 1730.4 ^ hold28634/Y (HB4xp67_ASAP7_75t_R)
    22.6  198.9  196.3 1926.7 ^ hold28108/Y (BUFx2_ASAP7_75t_R)
                            -188.2   slack (VIOLATED)

A weak hold cell drives 27.5 fF of routed wire, which its global-route
estimate did not see, and the same cells are the six capacitance misses.
The worst hold path at FF is bank 2's ``wt_data[29]`` into the NoC stage's
skid register (-41.6 ps): bank 2's clock pin is reached at 169.6 ps and the
skid register's at 580.5 ps at FF. Its whole sign-off run ended::

    fail setup/func/SS: -0.18816 ns, u_bank3/wt_data[232] to u_noc_request/g_sector[3].out_data[232]$_DFF_P_/D; 207 of 14677 endpoints miss
    fail hold/func/FF: -0.041649 ns, u_bank2/wt_data[29] to u_noc_request/g_sector[2].skid_data[29]$_DFF_P_/D; 335 of 14677 endpoints miss
    fail hold/func/TT: -0.014646 ns, noc_fill_data[9] to u_fill/fill_data[9]$_DFF_P_/D; 68 of 14677 endpoints miss
    fail slew/func/SS: 488 pins over; worst clock_gate_copy_245/SE 0.9552 ns (at most 0.32)
    fail capacitance/func/SS: 6 pins over; worst hold28456/Y 28.59 fF (at most 23.04)
    fail port_skew/func/SS/core_clk: 0.06707 ns (at most 0.05555), u_lsu_stage/g_sector[0].data_q[22]$_DFF_P_/CLK at 0.7513, mean 0.8183; 158 of 3733 port registers over
    fail top_layer: 369 nets above M7
    fail rule/M8.S.5: 42 of 'Min. spacing between two M8' edges ...
    fail rule/M8.S.4: 3 of 'Min. spacing between two M8' edges ...
    fail moire_bank: build/signoff/moire_bank/report.json says FAIL

IR drop and LVS pass, and so do the bench, equivalence, mutants, coverage,
gate-level simulation, grid, power and the SDC checks. The B0 top (the same
database on the B0 lookup's views) reads the same figures, and its
``levels`` item fails on bank run 13 and the B0 lookup.

=========================  ====================  ====================
Figure                     Run 23                Run 24
=========================  ====================  ====================
Setup (SS), sign-off       -119.0 ps             -188.2 ps
Hold (FF), sign-off        -21.6 ps              -41.6 ps
Slew pins (SS)             401, worst 606.7 ps   488, worst 955.2 ps
Port skew                  passes                67.1 ps
M8 wire                    not measured          369 nets, 1,031 um
DRC markers (M8)           not run (run 22: 1)   45
=========================  ====================  ====================

15. Not Checked (Run 24)
========================

Why the routing stage's own global route read 190 ps worse than the
repaired database before it was not traced, nor why the top's hold repair
chose HB4xp67 cells for nets of 27 fF. The M8 jogs were not located on
this run. The top's ECO stage (off the chain since run 22) did not run.

16. Run 25: Insertion From the Views, Scan-Enable Groups, Hold Cells
====================================================================

Three causes of run 24's misses were read from its databases and sign-off:

* The worst setup path (-188.2 ps) ran from bank 3's ``wt_data[232]``
  through ``hold28634`` (HB4xp67) and ``hold28108`` (BUFx2) to the NoC
  request stage. The two cells stood at (375.8, 165.0) and (327.0, 219.8)
  um, with the driver pin at x 330 and the loads at (375.7, 281.6): 110
  hold cells of the ``wt_data`` strings up the 8.6 um channel east of the
  lookup had been legalized 20 to 53 um out of their nets' boxes, along
  the channel between the south and north banks. At FF the path kept
  180 ps more hold than it needed.
* The 488 slew pins at SS were the scan enables of copied clock gates:
  the tree stage copies a gate once a leaf, and every copy's SE joins its
  gate's net, so one net ran 147 um along the south strip from one
  BUFx16f to 28 gates (955 ps).
* The top balanced each partition at the midpoint of its view's earliest
  and latest clock-tree arc. That read the bank 44 ps (SS) and 75 ps (FF)
  later than its register mean, because of the spare flops on long
  leaves, and the top's registers were clocked 55 to 80 ps after the
  banks' at FF: bank 3's registers at 483 ps against 564 ps in the north
  strip, which is what the ``wt_data`` hold strings paid for.

Run 25 takes each partition's mean register clock arrival from its views
(bank run 14: 446.06 ps at SS, 297.00 ps at FF; lookup run 13: 224.68 ps
and 150.42 ps), splits every clock-gate scan-enable net into groups at most
30 um across, each driven by a BUFx4f at its centre, and after the hold
repair's legalization repairs slew and load on the legalized placement,
repairs hold again (margin 15 ps) and legalizes once more. Three trials
from run 24's tree came first, on the release's partitions:

=====  ==========================================  =================  =================
Trial  Change at global route                       Repaired (SS/FF)   Routing-stage GR
=====  ==========================================  =================  =================
25a    every wire cut at 100 um                     -96.4 / -23.5 ps   stopped at GR
25b    scan-enable groups, slew repair after        -83.1 / -54.1 ps   not run
25c    as 25b, and a second hold round              -83.1 / -10.2 ps   -95.9 ps (SS)
=====  ==========================================  =================  =================

Trial 25a added 6,433 and then 3,855 buffers, and its routing stage's
global route was still removing overflow after 28 rounds when it was
stopped. In 25b the slew repair after legalization took FF hold from
-10.2 to -54.1 ps, which the second hold round of 25c gave back. The trials
used means read in sign-off's timing sessions of the release (bank 425.2
and 268.8 ps, lookup 261.6 and 163.6 ps), which differ from the views'
own; the figures judge the global-route changes only. Run 25 itself ran
its tree, global-route, routing and final stages with the stage commands
of ``make final-top`` and their pinned thread counts (4, 6, 12 and 8), on
bank run 14 and lookup run 13.

    Clock balance: u_bank0 at 1162.0 ps, 149.1 ps before the latest, 6 pads
    Clock balance: u_lookup at 1181.9 ps, 129.1 ps before the latest, 5 pads
    Clock-gate scan-enable nets: 16, group buffers: 47
    Hold cells more than 20 um outside their nets: 1
    cts       SS setup wns    -40.9 tns    -954.8   FF hold wns    -19.6
    repaired2 SS setup wns    -86.4 tns   -4447.9   FF hold wns    -10.5
    groute    SS setup wns    -99.8 tns   -4909.6   FF hold wns    -29.3   (routing stage)
    final     SS setup wns    -85.7 tns   -2940.5   FF hold wns    -41.9

Run 24's routing stage read -273.6 ps at its own global route and -188.2 ps
at the final stage; run 25 reads -99.8 ps and -85.7 ps. After its hold
repair the top held 4,736 delay cells, against 5,962 in run 24.

Sign-off on run 25 (``signoff run signoff/moire_l1d.toml``, own output
folder), with bank run 14 and lookup run 13::

    fail setup/func/SS: -0.089489 ns, noc_req_ready to u_noc_request/g_sector[1].u_out_data_icg/u_icg/ENA; 147 of 14677 endpoints miss
    fail hold/func/FF: -0.041866 ns, u_bank2/lane_data[797] to u_response/g_group[3].data_q[29]$_DFF_P_/D; 208 of 14677 endpoints miss
    fail slew/func/SS: 232 pins over; worst wire8751/A 0.5366 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.069282 ns (at most 0.05555), u_response/g_group[1].data_q[216]$_DFF_P_/CLK at 0.8784, mean 0.8091
    fail top_layer: 240 nets above M7
    fail rule/M8.S.5: 15 ... fail rule/M8.S.4: 3
    SIGNOFF FAIL moire_l1d (not signed off): 23 passed; failed: clocks, electrical, record; open: routing, drc, slack, levels

=========================  ====================  ====================
Figure                     Run 24 (release)      Run 25
=========================  ====================  ====================
Setup (SS), sign-off       -188.2 ps, 207 ends   -89.5 ps, 147 ends
Hold (FF), sign-off        -41.6 ps, 335 ends    -41.9 ps, 208 ends
Slew pins (SS)             488, worst 955.2 ps   232, worst 536.6 ps
Capacitance pins           6                     passes
Port skew (SS)             67.1 ps               69.3 ps (also TT, FF)
M8 wire                    369 nets              240 nets
DRC markers (M8)           45                    18
Flat timing, setup (SS)    -195.8 ps             -97.9 ps
Flat timing, hold (FF)     -64.3 ps              -38.3 ps
Ready loop, wt_ready       592.8 ps (560)        477.6 ps (560)
Ready loop, miss_ready     177.9 ps (180)        199.5 ps (180)
Spare report               share, reach, leaves  reach only (119.3 um)
=========================  ====================  ====================

IR drop and LVS pass. The worst setup path is now ``noc_req_ready`` into
the NoC request stage's clock-gate enables, the clock-gate enable class;
the ``wt_data`` path through hold cells is gone from the list. The worst
FF hold path runs from bank 2's ``lane_data`` into the response stage. The
port skew moved from the LSU stage's registers (early) to the response
stage's (69 ps late). The own checks on run 25: scan shift through the 14
chains, clock trees, SLVT share (10.76%) and utilization pass; the spare
report passes on share (2.025%) and leaves, and fails on reach.

The B0 top's final stage ran again on run 25's database with the B0
lookup's views (ECO run 3, unchanged, since lookup run 13 has run 12's
DEF) and bank run 14's GDS. Its sign-off (``signoff run
signoff/moire_l1d_b0.toml``, own output folder) passes frozen (17 items),
LVS, IR, equivalence and gate-level simulation, and reads the A0 top's
setup, hold, slew, port skew and M8 figures, with the same 18 M8 spacing
markers::

    SIGNOFF FAIL moire_l1d_b0 (not signed off): 24 passed; failed: clocks, electrical, record; open: routing, drc, slack, levels

17. Not Checked (Run 25)
========================

The slew pins left (``wire8751/A`` and the response stage's lane inputs)
were not traced, nor why the response stage's registers are clocked 69 ps
after the mean, nor the new ``miss_ready`` loop figure. Bank run 15's late
read-clock branch appeared in global route's second incremental round
(hold at FF -12.9 ps after the first, -102.2 ps after the second), which
points at clock nets rerouted there; that was not checked. The top's ECO
stage did not run.


18. Run 26: Critical Nets Routed First, on Bank Run 16 and Lookup Run 15
========================================================================

Run 26 keeps run 25's placement (its stage stamps matched) and builds the
tree, the routes and the final stage again (``make gds-top``) on the
routed views of bank run 16 and lookup run 15, whose minimum budgets come
from flat timing of run 25 (plan, section 10.2). Its one change is in the
global route of the global-route and routing stages: the tenth of the nets
with the worst slack are routed first, on layers chosen by their
resistance (``-critical_nets_percentage 10 -resistance_aware``). Tried
alone on run 25's tree database (run 26a, global-route stage only), the
first estimate of setup at SS went from -152.4 to -31.2 ps, and after the
stage's repairs setup from -86.4 to -44.6 ps and FF hold from -10.5 to
+13.8 ps.

=========================  ====================  ====================
Stage                      Run 25                Run 26
=========================  ====================  ====================
Tree, setup / FF hold      -40.9 / -19.6 ps      -31.6 / -14.6 ps
Global route, repaired     -86.4 / -10.5 ps      -34.8 / +15.0 ps
Routing stage's estimate   -99.8 ps              -32.5 / +12.8 ps
Final                      -85.7 / -41.9 ps      -18.6 / -19.5 ps
Detailed route markers     0                     0
=========================  ====================  ====================

Both global routes left no overflow.

Sign-off (``signoff run signoff/moire_l1d.toml``, own output folder):

=========================  ====================  ====================
Figure                     Run 25                Run 26
=========================  ====================  ====================
Setup (SS)                 -89.5 ps, 147 ends    -19.2 ps, 20 ends
Hold (FF), func and shift  -41.9 ps, 208 ends    -19.5 ps, 138 ends
Hold (TT, SS)              -18.6 / -3.0 ps       pass
Slew pins (SS)             232, worst 536.6 ps   125, worst 649.0 ps
Port skew                  69.3 ps               passes
Nets with M8 wire          240                   616 (1,914 um)
M8 spacing markers         18                    44 (41 M8.S.5, 3 M8.S.4)
Flat timing, setup (SS)    -97.9 ps              -17.9 ps
Flat timing, hold (FF)     -38.3 ps              -21.1 ps (shift -26.9)
wt_ready loop (560 ps)     477.6 ps              446.4 ps
miss_ready loop (180 ps)   199.5 ps              210.1 ps
=========================  ====================  ====================

The worst setup path is now ``l2tlb_req_ready`` through the top into the
lookup's pin: the top's 555 ps port budget, its wire and the lookup's
625 ps input budget do not fit in one period, as flat timing of run 25 had
read (650 ps at that pin); the NoC request stage's clock-gate enables,
run 25's worst, read -8.5 ps in the final stage's report. The enable of
those gates comes from ``noc_req_ready`` at the middle of the north edge
and reaches 136 gates and copies spread from x = 10 to 580 um along the
north strip (counted on run 25's database, whose placement run 26 keeps), so its wire spans the die in one cycle after a 610 ps port
budget. The worst hold path runs from bank 2's ``wt_data`` into the NoC
request stage's skid register. Views and flat timing now agree within
2 ps on setup and hold, the spread of finding C9 gone. The routing
layer item got worse: with the critical nets first, the detailed router
jogged 616 nets on M8, and the deck's windows hold 44 M8 spacing markers
(run 25: 18), all at those jogs as before. The summary::

    SIGNOFF FAIL moire_l1d (not signed off): 23 passed; failed: clocks; open: routing, drc, slack, electrical, levels, record

``clocks`` failed only on the pending port-skew row, which nothing fails
under any more (removed). IR, LVS, equivalence, gate-level simulation and
the bench pass.

The own checks on run 26: scan shift through the 14 chains, the clock
trees, SLVT share (10.83%) and utilization pass; the spare report passes
on share (2.059%) and leaves and fails on reach (119.2 um); flat timing
fails on setup, hold and the ``miss_ready`` loop as above. Its mutant run
passes the bars with the three survivors of run 25 (the ring's
``ack_core`` reset value, bank 2's fill-valid select, a replay entry's
fault target), which no test has answered yet.

An ECO trial on run 26's routed database (the top's ECO stage, run 26e,
out of the make chain as before) repaired FF hold from -19.5 to +5.0 ps in
its estimate, setup unchanged, and took the wires off 251 nets. Its
detailed router stopped twice on a pin without access point
(``DRT-1231``, at scan-enable pins of the response stage's registers) and
routed those nets again in a new session each time; the second session
read 12,307 and then 4,733 markers in its first two rounds, and the third
was stopped at 40 minutes, as not converging in the time left. The top
keeps its routed database.

The B0 top's final stage ran on run 26's database with the views of the B0
lookup's ECO run 4 (``make gds-top-b0``; final stage -18.3 ps setup, -19.5
ps FF hold). Its sign-off passes frozen, LVS, IR, equivalence and
gate-level simulation and reads the A0 top's figures, setup -18.9 ps on 19
endpoints, with the same 44 M8 spacing markers::

    SIGNOFF FAIL moire_l1d_b0 (not signed off): 24 passed; failed: clocks; open: routing, drc, slack, electrical, levels, record

``clocks`` failed on the pending port-skew row alone (removed).

19. Not Checked (Run 26)
========================

Where the 616 M8 nets lie (strips or over the partitions) and whether
their guides carry M8 were not counted. The 125 slew pins, worst at the
response stage's west lane OR gates, were not traced to their nets. The
ECO's pins without access point were not looked at in the layout.

20. Run 27: Reset Crossing and Slot Claims, on Bank Run 18 and Lookup Run 16
============================================================================

Run 27 is the top of the RTL with the synchronized core reset and without
the asynchronous gates at the handshake outputs, on bank run 18 and lookup
run 16, built by ``make THREADS=6`` on a replaced machine. Its flow and
constraints are run 26's, with the north port reset synchronizer gone from
the north strip's module list.

=========================  ====================  ====================
Stage                      Setup (SS)            Hold (FF)
=========================  ====================  ====================
Tree                       -28.5 ps              +9.0 ps
Global route, repaired     -13.4 ps              +14.7 ps
Routing stage's estimate   -18.5 ps              +12.6 ps
Final                      -53.5 ps              -21.9 ps
=========================  ====================  ====================

Global route has no overflow and the detailed route no marker. Sign-off
(``signoff run signoff/moire_l1d.toml``, own output folder):

=====================  ====================  ====================
Figure                 Run 26                Run 27
=====================  ====================  ====================
Setup (SS)             -19.2 ps, 20 ends     -53.5 ps, 98 ends
Hold (FF), func/shift  -19.5 ps, 138 ends    -21.9 ps, 180 ends
Slew pins (SS)         125, worst 649.0 ps   124, worst 537.1 ps
Port skew              passes                65.8 ps against 55.6 ps
Nets on M8             616                   554
=====================  ====================  ====================

The setup path is run 26's, ``l2tlb_req_ready`` through the top into the
lookup's pin, whose budgets leave no room for the top's wire. Hold misses
at FF on bank 2's ``wt_data`` into the NoC request stage's skid register.
Port skew misses at 47 of 3,732 port registers, the LSU stage's data
registers of sector 2 (``g_sector[2].data_q``) 66 ps early against the
mean. DRC finds 51 M8.S.5 and 5 M8.S.4 spacing markers in the deck's
windows, at the router's M8 jogs and none elsewhere (run 26: 41 and 3). IR drop, LVS, equivalence, crossings, constraints, the bench and
coverage pass.

``gatesim`` fails on every run from the third random start: the bank's
write-through buffer assertion (``moire_bank_wt_fifo.sv``, line 80) fires
in the two edges before the synchronized core reset reaches the bank, as
the NoC request stage's did before it was made to wait for the reset. The
same gating in the bank's RTL is the repair; it was not made, since it
changes the bank's synthesis input and the session had no time for another
bank run.

One build step went wrong: after the NoC request stage's assertion change
(simulation only, inside ``ifndef SYNTHESIS``), a later ``make gds-top-b0``
synthesized the top again and its netlist came out different, so make
started the top again from its floorplan. That run was stopped at its tree
stage. The routed and final databases, GDS and extraction of run 27 were
not touched, and sign-off read them; ``files.synth`` (``build/top/1_synth.v``)
is the new synthesis, which the equivalence check passes against. The B0
top's final stage ran on run 27's final database with make told not to
remake it (``make -o build/top/8_final.odb -o build/top/8_final.def
gds-top-b0``). A rebuild by make from the committed files gives a top of
the same logic but not run 27's layout.

Own checks on run 27 (``FINAL=1``): flat timing fails (func setup -52.8 ps
at SS, func and shift hold -19.2 ps at FF, ``miss_ready`` at 229.2 ps
against its 180 ps budget, and ``check_setup`` lists the core reset
synchronizer's first stage as an unconstrained endpoint, since ``rst_n`` is
timed by its maximum delay alone, which sign-off's ``constrained`` group
accepts); the spare report fails on reach (118.2 um); SLVT share 11.06%
passes.

The sign-off verdict::

    SIGNOFF FAIL moire_l1d (not signed off): 22 passed; failed: gatesim, clocks; open: routing, drc, slack, electrical, levels, record

The B0 top on run 27 reads A0's timing, slew, port skew, M8 and DRC
figures (51 M8.S.5 and 5 M8.S.4 markers)::

    SIGNOFF FAIL moire_l1d_b0 (not signed off): 21 passed; failed: gatesim, power, ir, clocks; open: routing, drc, slack, electrical, levels, record

``power`` and ``ir`` failed there because the B0 lookup's sign-off report
was not in the default folder that the configuration names; with it copied
there, ``--only power,ir`` passes both.

21. Not Checked (Run 27)
========================

Why the LSU stage's sector 2 data registers sit 66 ps early was not traced.

