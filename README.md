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

The design is **not signed off**. Every level is synthesized at full size,
placed on its designed floorplan, routed and streamed to GDS, and every level
has had a whole sign-off run in both modes (the top on its run 22), with
every miss listed as open.
The RTL was frozen at commit efe5767, and three reviewed changes followed: a
command stage at each bank's boundary (design review I5), the write source
sent a cycle ahead from the lookup's edge-2 registers (I6), and two more B0
hooks in the replay queue (I7). The lookup (run 11, after its ECO) misses
setup by 0.8 ps, hold by 23 ps at FF and slew by 0.9 ps on five pins. The
bank (run 12) misses setup by 62 ps and hold by 24 ps at FF (49 ps in
shift), and its
detailed route left 1,148 markers in one corner. The top (run 23, on these
partitions) misses setup by 119 ps and hold by 25 ps at FF in its final
stage, with no router marker.

B0, the metal-only stepping, is a script on the routed A0 lookup (16 placed
spares, no cell added, moved or resized, front-end layers XOR clean). It is
equivalent to the B0 RTL and passes its testbench, coverage and mutants, and
misses setup by 184 ps on the path that one of its three changes lengthens.

![Routed top level, run 23](runs/moire_l1d_final.png)

## Targets and results

The targets are the specification's. Each figure names the run that gave it;
the run records are in `runs/`. Placement figures are at SS in the functional
mode with ideal clocks, 5% derates and 30 ps of setup uncertainty, and rest
on the typical-only SRAM models (derated 10%), so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (placed, goal within 5%) | -56 ps at placement | bank -20.7 ps, lookup -4.6 ps, top +33.8 ps (-3.1 ps on global-route wires) | bank run 7, lookup run 9, top run 13 |
| Core clock, setup and hold after routing (`signoff`, SS setup, FF hold) | 1111 ps, 30 ps / 8 ps uncertainty | lookup -0.8 ps, hold -22.9 ps; bank -62.2 ps, hold -23.7 ps (-49.4 ps in shift); top -119.0 ps, hold -25.4 ps at FF (final stage) | lookup run 11 after its ECO, bank run 12 (commit 995b0a5), top run 23 |
| Throughput, sustained load hits | at least 990 lines per 1,000 cycles | 1000 | testbench `workload` |
| Load-hit latency | at most 8 cycles | 8 | testbench `workload` |
| Store rate against a stalling NoC | not given | 897 lines per 1,000 cycles | testbench `wt_stall` |
| Outline | 2:1 | 591.84 x 295.92 um | top run 13 |
| Channels between partitions | at most 10 um | 8.63, 8.65 and 9.43 um | `make utilization-report` |
| Partition utilization at start | 56% | bank 56.1%, lookup 56.0% | bank run 4, lookup run 6 |
| SLVT share | at most 25% of cells | bank 18.9%, lookup 10.7% (final); top 18.6% (placed) | bank run 11, lookup run 9, top run 13 |
| Spare cells | at least 2% of cell area, within 25 um | lookup 2.28%, farthest cell 10.8 um; bank 2.38%, 14.7 um (final); top 1.98%, 118.7 um (fails) | lookup run 11, bank run 12, top run 23 |
| Static IR drop | 1.5% per level | lookup 1.07%; bank 1.38%; top passes (run 22) | lookup run 11, bank run 12, top run 22 |
| DRC and LVS | no error beyond a stock block's | lookup passes; bank fails in one corner (1,148 router markers, 164 DRC markers, 58 shorts); top run 22: one M8 marker, 152 nets with M8 jogs | lookup run 11, bank run 12 |
| B0 change | under 30 gates a change from placed spares, nothing added, moved or remastered, front-end layers XOR clean | 6 and 10 cells (with one flop), frozen passes (0 added, moved, resized, removed), 14 layers XOR clean; equivalent to the B0 RTL | B0 ECO run 2 |

Cell counts at the first synthesis, against the specification's estimates:
bank 27,349 logic cells (20,000), lookup 19,809 at a replay depth of 24
(19,000), top 13,699 of its own (14,500). The design review table is in
`doc/design_review.rst`; each finding names the run or check that covers it.

## Status

Closed:
- Specification, interface and design review (`doc/`), with the findings of
  the two Murphi protocol models (`models/`, `make model`).
- RTL of every level at full size. After the freeze at efe5767 three
  reviewed changes followed (design review I5, I6 and I7). The self-checking
  top-level testbench of twelve runs passes on the RTL, with a probe build
  that adds checks inside the lookup (`tb/probes.sh`). Mutants and coverage
  pass at every level. The four-state check builds the RTL again (`make
  xcheck`).
- B0: the specification (interface, sections 7.2 and 8.3), the RTL patch in
  `eco/`, the testbench under `MOIRE_B0`, the spare-cell ECO on the routed A0
  lookup, its frozen, equivalence, XOR and spare-placement checks, and the
  hand-off of both steppings (`make handoff`, the Integration Notes).
- The lookup of record, run 11 after its ECO stage, misses only by
  picoseconds (`runs/moire_lookup_route.rst`, section 10).

Open (every item is in `signoff/pending` with its figure):
- Lookup run 11: setup -0.8 ps on `l2tlb_req_ready`, hold -22.9 ps at FF on
  `req_partial` (its budget window leaves no room for delay), five slew pins
  0.9 ps over at FF.
- Bank run 12 (`runs/moire_bank_route.rst`, section 14): setup -55.5 ps and
  hold -23.7 ps at FF in its final stage, and 1,148 router markers in the
  corner where the `lk_` pins landed, beside the south edge's lane pins. The
  next run holds those pins to the middle of the edge.
- Top run 23 (`runs/moire_l1d_route.rst`, section 11): setup -119.0 ps (the
  lookup's `lk_` outputs drive 33 fF of top wire through port buffers sized
  for 10 fF) and -100.8 ps on `noc_req_ready` into the NoC stage's
  clock-gate enables, hold -25.4 ps at FF. Its whole sign-off run was not
  made; its timing groups ran (every clock item passes, 401 scan-enable slew
  pins), and run 22's figures stand for DRC, IR drop and M8 jogs. Its spare
  report fails (1.98%, 118.7 um to hold buffers in the channels). The own
  checks on the final databases otherwise pass (scan shift, clock trees,
  SLVT share, utilization, the six B0 hooks).
- B0 ECO run 2: setup -184 ps where the candidate gate (design review I7)
  puts the replay issue in front of the payload macros' read address.
- Flat timing of bank run 12, lookup run 11 and top run 23 (`make
  flat-timing FINAL=1`): setup -126.3 ps, hold -31.2 ps at FF, within 7 and
  10 ps of the top's run on the views; the write-through ready loop arrives
  49 to 89 ps past its budget.
- Release 1.0: no `make signoff` from a clean checkout has run yet.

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
| `make own-checks` | the project's own checks of the implementation (flat timing, clock trees, utilization, B0 hooks, scan shift, SLVT share, spare cells) |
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
`B0_TOP_BUILD` name. A missing file fails the collection. What the views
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
