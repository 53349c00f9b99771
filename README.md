# Moire-L1D

Moire-L1D is the physically tagged L1 data cache and micro-TLB of one shader
core of a compute GPU, in ASAP7 at 900 MHz. It holds 128 KB in 128-byte lines
of four 32-byte sectors (four ways by 256 sets) and a 256-entry, four-way
micro-TLB of 64 KB pages. It accepts one coalesced line request a cycle from
the load-store unit, returns hits out of order, parks missing loads in a
24-entry replay queue until their fill or translation arrives, and writes
every store through to the network-on-chip. It is built as three levels: four
copies of the hardened data-bank partition `moire_bank` (eight
fakeram_256x128 each), the hardened lookup partition `moire_lookup` (14
macros) and the top `moire_l1d`, 46 macros in all.

The design is **not signed off**. Release 1.0 is commit 60e14f9: one `make
signoff` from a clean checkout of it built every level of A0 and B0 to GDS
(bank run 13, lookup run 12, top run 24, B0 ECO run 3) and ran `signoff`
whole on each, with the project's own checks, and recorded its figures in
`runs/signoff.csv`. No level gives SIGNOFF PASS, and every miss is listed in
`signoff/pending` with its figure. The RTL was frozen at commit efe5767, and
three reviewed changes followed: a command stage at each bank's boundary
(design review I5), the write source sent a cycle ahead from the lookup's
edge-2 registers (I6), and two more B0 hooks in the replay queue (I7).

In the release run the lookup misses setup by 21 ps and hold by 34 ps at
FF. The bank misses setup by 15 ps and hold by 38 ps at FF, and its spare
flops, which hang on the few ungated clock leaves, see 770 ps of clock slew;
its routing, DRC and LVS are clean. The top misses setup by 188 ps and hold
by 42 ps at FF, and 369 of its nets jog on M8, with 45 M8 spacing markers.

After the release, the flow changed in two steps (the records name each
run). First (commit ef30f99): spare flops keep the tree builder's leaf unless
a working leaf lies within 20 um, each partition's views carry its mean
register clock arrival, which the top balances against, and the top splits
its clock gates' scan-enable nets and repairs slew and hold again on its
legalized placement. Second (commit 070645d): the partitions' minimum port
budgets were read again from flat timing of top run 25, the shift mode keeps
the functional minima, and every global route gives the tenth of the nets
with the worst slack their layers by resistance and routes them first.

The RTL then changed at its ports (commits 1da77f2 to fc64de2, Moire-L1D
Interface, sections 3 and 4.1). The core reset is synchronized for its
assertion too, so every handshake output is a register that resets at the
same edge as the logic behind it, and a transfer at that edge is counted on
both sides. Only a power-on reset, both resets held together for at least
80 cycles, clears the generation counts, so a short overlap of the two
resets in traffic no longer loses them. `lsu_req_ready` closes for exactly
the slots that fill beats, translation responses, woken replays and guarded
stores take, and the last replay-queue and write-through entries can be
used. The four-state check of both steppings runs in `make signoff`. B0
carries the same repair, with one more pin moved by its ECO. Every level
was then rebuilt by `make` on a replaced machine and signed off level by
level in the working build (not a clean-checkout `make signoff`):

- bank run 18: setup -27.8 ps at the fill-buffer clock-gate enables and
  -33.0 ps at one output, hold -8.9 ps at FF, clock slew 139.2 ps at the
  spare flops of a chained leaf and 59 slew pins (worst 373.3 ps) stay
  open; static drop, DRC, LVS, the bench, mutants and gate-level runs pass.
  The bank's inputs are run 16's, whose setup was -1.6 ps; the two machines
  part at the first global route.
- lookup run 16: setup -23.0 ps on `l2tlb_req_ready` into the L2 TLB request
  register; every other group passes but `record`, whose figures are
  better than the release record's.
- B0 lookup (ECO run 5 on lookup run 16): setup -25.0 ps (ECO run 4:
  -185.3 ps); frozen, equivalence, LVS, DRC and IR drop pass.
- top run 27 on bank run 18 and lookup run 16: setup -53.5 ps
  (`l2tlb_req_ready` into the lookup, whose budgets leave no room for the
  top's wire), hold -21.9 ps at FF, 124 slew pins, port skew 65.8 ps
  against 55.6 ps, 554 nets jog on M8 (run 26: 616) with 51 M8.S.5 and 5 M8.S.4 spacing
  markers at them (run 26: 41 and 3), none elsewhere; IR drop,
  LVS, equivalence, the bench and coverage pass. Gate-level runs fail from
  a random start on the bank's write-through buffer assertion, which fires
  before the synchronized core reset reaches the bank; its repair is in the
  bank's RTL and needs another bank run. Flat timing reads -52.8 ps of
  setup and -19.2 ps of hold; the spare report fails on reach (118.2 um).
  The B0 top on run 27 reads A0's figures. A `make` rebuild from the
  committed files gives a top of the same logic but another layout
  (`runs/moire_l1d_route.rst`, section 20).

B0, the metal-only stepping, is a script on the routed A0 lookup (16 placed
spares and one moved buffer input, no cell added, moved or resized,
front-end layers XOR clean). It is equivalent to the B0 RTL and passes its
testbench, coverage and mutants.

![Routed top level, top run 27 on bank run 18 and lookup run 16](runs/moire_l1d_final.png)

## Targets and results

The targets are the specification's. Each figure names the run that gave it;
the run records are in `runs/`. Placement figures are at SS in the functional
mode with ideal clocks, 5% derates and 30 ps of setup uncertainty, and rest
on the typical-only SRAM models (derated 10%), so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (placed, goal within 5%) | -56 ps at placement | bank -20.7 ps, lookup -4.6 ps, top +33.8 ps (-3.1 ps on global-route wires) | bank run 7, lookup run 9, top run 13 |
| Core clock, setup and hold after routing (`signoff`, SS setup, FF hold) | 1111 ps, 30 ps / 8 ps uncertainty | lookup -21.1 ps, hold -33.9 ps; bank -15.2 ps, hold -38.0 ps; top -188.2 ps, hold -41.6 ps; flat timing -195.8 ps, hold -64.3 ps | release run: lookup run 12, bank run 13, top run 24 (commit 60e14f9) |
| Throughput, sustained load hits | at least 990 lines per 1,000 cycles | 1000 | testbench `workload` |
| Load-hit latency | at most 8 cycles | 8 | testbench `workload` |
| Store rate against a stalling NoC | not given | 897 lines per 1,000 cycles | testbench `wt_stall` |
| Outline | 2:1 | 591.84 x 295.92 um | top run 13 |
| Channels between partitions | at most 10 um | 8.63, 8.65 and 9.43 um | `make utilization-report` |
| Partition utilization at start | 56% | bank 56.1%, lookup 56.0% | bank run 4, lookup run 6 |
| SLVT share | at most 25% of cells | bank 17.96%, lookup 9.73% (final); top 9.36% (final) | release run (commit 60e14f9) |
| Spare cells | at least 2% of cell area, within 25 um | lookup 2.28%, farthest cell 11.3 um; bank 2.38%, 19.4 um (final); top 1.895%, 119.4 um (fails), 75 of 132 flops on working leaves | release run (commit 60e14f9) |
| Static IR drop | 1.5% per level | lookup 1.07%; bank 1.85% on VSS (fails); top 1.42% | release run (commit 60e14f9) |
| DRC and LVS | no error beyond a stock block's | lookup and bank pass; top: LVS passes, 45 M8 spacing markers at 369 nets that jog on M8 (1,031 um) | release run (commit 60e14f9) |
| B0 change | under 30 gates a change from placed spares, nothing added, moved or remastered, front-end layers XOR clean | 6 and 10 cells (with one flop), frozen passes (0 added, moved, resized, removed); equivalent to the B0 RTL; 14 front-end and local-interconnect layers XOR clean | B0 ECO run 3 (commit 60e14f9) |

Cell counts at the first synthesis, against the specification's estimates:
bank 27,349 logic cells (20,000), lookup 19,809 at a replay depth of 24
(19,000), top 13,699 of its own (14,500). The design review table is in
`doc/design_review.rst`; each finding names the run or check that covers it.

## Status

Closed:
- Specification, interface and design review (`doc/`), with the findings of
  the two Murphi protocol models (`models/`, `make model`).
- RTL of every level at full size. After the freeze at efe5767 three
  reviewed changes followed (design review I5, I6 and I7), and then the
  reset and port-slot repairs of commits 1da77f2 to fc64de2. The
  self-checking top-level testbench of twelve runs (`reset_overlap` and
  `port_slots` among them) passes on the RTL of A0 and B0, with a probe
  build that adds checks inside the lookup (`tb/probes.sh`). Mutants and
  coverage pass at every level. The four-state check of both steppings
  (`make xcheck`, `make xcheck-moire_lookup_b0`) passes and runs among the
  own checks of `make signoff`.
- B0: the specification (interface, sections 7.2 and 8.3), the RTL patch in
  `eco/`, the testbench under `MOIRE_B0`, the spare-cell ECO on the routed A0
  lookup, its frozen, equivalence, XOR and spare-placement checks, and the
  hand-off of both steppings (`make handoff`, the Integration Notes).
- Bank run 13 routes, passes DRC and LVS, and its port skew passes
  (`runs/moire_bank_route.rst`, section 16).

Open in the release run of commit 60e14f9, with its figures (`signoff/pending`
holds every open item with the figure of the latest run of its level, listed
above):
- Lookup run 12 (`runs/moire_lookup_route.rst`, section 12): setup
  -21.1 ps on `l2tlb_req_ready` (its ECO estimated -0.3 ps), hold -33.9 ps
  at FF on `req_partial`, whose budget window leaves no room for delay.
- Bank run 13: setup -15.2 ps (`rst_n` into the lane registers), output
  setup -4.9 ps, hold -38.0 ps at FF (source registers into the macros'
  write data) and in shift (`fill_data`, kept at its functional minimum in
  repair); 85 spare flops hang on the few ungated leaves, so 32 of them miss
  the minimum pulse width and the clock slew reads 768.5 ps; static drop
  1.85% on VSS; one capacitance pin.
- Top run 24 (`runs/moire_l1d_route.rst`, section 14): setup -188.2 ps (bank
  `wt_data` into the NoC request stage through weak hold cells on long
  nets), hold -41.6 ps at FF, 488 slew pins at the copied clock gates' scan
  enables, six capacitance pins, port skew 67.1 ps at the LSU stage, 369
  nets on M8 with 45 M8 spacing markers, and the `levels` item, which needs
  the partitions to pass.
- B0 ECO run 3: setup -217.3 ps where the candidate gate (design review I7)
  puts the replay issue in front of the payload macros' read address.
- Flat timing of the release run (`make flat-timing FINAL=1`): setup
  -195.8 ps at SS, hold -64.3 ps at FF in func and -38.6 ps in shift; the
  write-through ready loop arrives at 568.5 and 592.8 ps on banks 0 and 2
  against its 560 ps budget.
- The own spare report of the top (run 24): 1.895% of cell area, the
  farthest logic cell 119.4 um from a group, 75 of 132 spare flops on leaves
  of working registers. Every other own check of the release run passes:
  scan shift through every chain of every level, clock trees, SLVT share
  (bank 17.96%, lookup 9.73%, top 9.36%), utilization, the B0 hooks, the B0
  layer XOR (`runs/b0_xor.txt`) and the spare listing of every level.
- The mutant check passes its bars at every level, and six mutants survive
  it on the bench of commit fc64de2, which no test answers yet. At the top:
  the ring node's `ack_core` clear stuck at 1 (`moire_lookup_ring.sv`, line
  141), which shows only as the error bit of a STATUS read cut by a core
  reset of one to three cycles, where the bench allows either answer; the
  replay payload's write clock inverted, which writes a free entry half a
  cycle early with the same register data; and `pending_left` stuck at 1 in
  one branch of the slot claim (`moire_lookup.sv`, line 1192), which moved
  no edge of `lsu_req_ready` in the three cases tried. In the bank: a
  write-through buffer clock gate's clock inverted and `source_hold` stuck
  at 0 (`moire_bank.sv`, line 242), both argued from the RTL to leave the
  ports unchanged. In the B0 lookup: one bit of the woken-entry count
  (`moire_lookup_replay.sv`, line 145), which would show with the LSU idle
  while two loads wake.

## Building

`signoff` (installed in /usr/local/bin) is a tool that the project needs: it
is the sign-off of every level, configured in `signoff/`. Synthesis runs in
OpenROAD-flow-scripts (`$FLOW_HOME`), and the project's own OpenROAD stages in
`flow/` follow it.

| Command | What it does |
|---|---|
| `make test` | the checks that run on every landing (`.ci/run` calls it) |
| `make model` | the two Murphi protocol models (Debian package `rumur`) |
| `make place-bank`, `make place-lookup`, `make place-top` | synthesis to a placed database of each level, in `build/` |
| `make gds-bank`, `make gds-lookup`, `make views-bank`, `make views-lookup` | a partition's clock tree, routing, final database, GDS and routed views |
| `make eco-bank`, `make eco-lookup` | timing, hold and slew repair on a partition's routed database; the lookup's final stage reads it |
| `make cts-top`, `make route-top`, `make gds-top` | the top's clock tree and routing on the partitions' views after their trees (`TOP_VIEWS_DIR`), and its final stage and GDS on their routed views |
| `make own-checks` | the project's own checks of the implementation (four-state runs of A0 and B0, flat timing, clock trees, utilization, B0 hooks, scan shift, SLVT share, spare cells) |
| `make b0-rtl`, `make gds-lookup-b0`, `make views-lookup-b0`, `make gds-top-b0` | the B0 RTL copy, the B0 ECO on the routed A0 lookup with its final database, GDS and views, and the B0 top |
| `make b0-xor`, `make spare-placement` | the B0 layer XOR against A0, and every spare of every level with the ones B0 uses |
| `make signoff` | every level of A0 and B0 to GDS, `signoff` whole on each, the own checks, the XOR and the spare listing (`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make check-faults` | shows that each of the project's own checks fails on a bad input |
| `make port-budgets` | partition port budgets read from flat timing of the routed levels (the source of the plan's budget table) |

Every stage saves its database under `build/` and reruns only when the
content of its inputs changes.

## Hand-off

`make handoff` collects the hand-off to chip integration for A0 and B0 in
`build/handoff/A0/` and `build/handoff/B0/`, one folder a level: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF for each corner (one extraction, as
the kit has one set of extraction rules), the `func` and `shift` SDC and the
routed database, with a `MANIFEST` of checksums and a note that names the run
and commit of every file. `make handoff-a0` and `make handoff-b0` collect one
stepping, the B0 lookup and top from the folders that `B0_LOOKUP_BUILD` and
`B0_TOP_BUILD` name. A missing file fails the collection. The notes of the release run's hand-off, written by `tests/handoff/collect.sh`, are committed as `runs/handoff_A0.txt` and `runs/handoff_B0.txt`. What the views
model, and the pins, clocks, budgets, resets, power and scan chains, are in
the Moire-L1D Integration Notes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the macros' behavioural models |
| `tb/` | top-level testbench and reference model; `tb/cells/` holds simulation models of the kit cells that the RTL instantiates |
| `models/` | Murphi models of the replay, miss and fill protocol and of the lookup pipeline |
| `constraints/` | SDC of each level by mode (`func`, `shift`) and for the flow |
| `flow/` | synthesis settings and OpenROAD stages of each level |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` hold the specification's limits |
| `doc/` | specification, interface and design review |
| `tests/` | the project's own checks and their bad-input cases |
| `runs/` | run records, report excerpts and layout pictures |
