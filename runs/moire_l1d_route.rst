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

3. Not Checked
==============

The marker on M5 was not repaired. Hold at the top was not repaired after the
tree stage, and setup not after the tree stage either (the global-route
stage's repair stopped on EST-0104). The final stage's reports rest on one
extracted SPEF for both corners.
