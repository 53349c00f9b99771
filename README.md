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

The design is **not signed off**. Every level was built by `make
THREADS=6` from the committed files into an empty build folder (bank run
19, lookup run 17, top run 28, B0 ECO run 6 and the B0 top on run 28), so
a clean checkout gives these layouts. `signoff` then ran whole on each
level in its own output folder, with the project's own checks (`make
own-checks FINAL=1`, `make b0-xor`, `make spare-placement`); this was not
one clean-checkout `make signoff`. No level gives SIGNOFF PASS, and every
miss stands in `signoff/pending` with its figure:

- bank run 19: setup -81.8 ps (`read_way[5]` into a macro's write data,
  +14.3 ps at global route), hold -4.9 ps at FF, port skew 62.8 ps against
  55.6 ps, static drop 1.958% on VSS, clock slew 83.5 ps at spare flops and
  47 slew pins; DRC, LVS, the bench, mutants and gate-level runs pass.
- lookup run 17: setup -10.6 ps on `l2tlb_req_ready` into the L2 TLB
  request register; every other group passes.
- B0 lookup (ECO run 6 on lookup run 17): setup -63.4 ps through the replay
  issue into the payload macros' read address; frozen, equivalence, LVS,
  DRC and IR drop pass.
- top run 28: setup -41.2 ps (`l2tlb_req_ready` into the lookup, whose
  budgets leave no room for the top's wire), hold -24.8 ps at FF (bank 2's
  `wt_data` into the NoC request stage), 142 slew pins, 573 nets that jog
  on M8 with 49 M8.S.5 and 4 M8.S.4 spacing markers at them and none
  elsewhere, and `levels`, which needs the partitions to pass. Port skew,
  gate-level runs, IR drop, LVS, equivalence, the bench and coverage pass.
  The B0 top reads A0's figures (setup -40.4 ps).
- own checks: flat timing (setup -81.8 ps, the bank's path; hold -27.7 ps
  at FF; `miss_ready` arrives at 307.8 ps against its 180 ps budget) and
  the top's spare reach (118.0 um) fail; the rest pass.

Release 1.0 is commit 60e14f9, whose `make signoff` from a clean checkout
recorded the figures in `runs/signoff.csv` that the `record` group compares
against.

B0, the metal-only stepping, is a script on the routed A0 lookup (16 placed
spares and one moved buffer input, no cell added, moved or resized,
front-end layers XOR clean). It is equivalent to the B0 RTL and passes its
testbench, coverage and mutants.

![Routed top level, top run 28 on bank run 19 and lookup run 17](runs/moire_l1d_final.png)

## Targets and results

The targets are the specification's. Each figure names the run that gave it;
the run records are in `runs/`. Placement figures are at SS in the functional
mode with ideal clocks, 5% derates and 30 ps of setup uncertainty, and rest
on the typical-only SRAM models (derated 10%), so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (placed, goal within 5%) | -56 ps at placement | bank -20.7 ps, lookup -4.6 ps, top +33.8 ps (-3.1 ps on global-route wires) | bank run 7, lookup run 9, top run 13 |
| Core clock, setup and hold after routing (`signoff`, SS setup, FF hold) | 1111 ps, 30 ps / 8 ps uncertainty | lookup -10.6 ps, hold +5.6 ps; bank -81.8 ps, hold -4.9 ps; top -41.2 ps, hold -24.8 ps; B0 lookup -63.4 ps, hold +5.6 ps; flat timing -81.8 ps, hold -27.7 ps | lookup run 17, bank run 19, top run 28, B0 ECO run 6 |
| Throughput, sustained load hits | at least 990 lines per 1,000 cycles | 1000 | testbench `workload` |
| Load-hit latency | at most 8 cycles | 8 | testbench `workload` |
| Store rate against a stalling NoC | not given | 897 lines per 1,000 cycles | testbench `wt_stall` |
| Outline | 2:1 | 591.84 x 295.92 um | top run 13 |
| Channels between partitions | at most 10 um | 8.63, 8.65 and 9.43 um | `make utilization-report` |
| Partition utilization at start | 56% | bank 56.1%, lookup 56.0% | bank run 4, lookup run 6 |
| SLVT share | at most 25% of cells | bank 18.98%, lookup 10.01%, top 10.70% (final) | bank run 19, lookup run 17, top run 28 |
| Spare cells | at least 2% of cell area, within 25 um | lookup 2.283%, farthest cell 11.7 um; bank 2.342%, 18.3 um; top 2.285%, 118.0 um (fails) (final) | bank run 19, lookup run 17, top run 28 |
| Static IR drop | 1.5% per level | lookup 1.20%; bank 1.958% on VSS (fails); top 1.42% | bank run 19, lookup run 17, top run 28 |
| DRC and LVS | no error beyond a stock block's | lookup, B0 lookup and bank pass; top: LVS passes, 49 M8.S.5 and 4 M8.S.4 spacing markers at 573 nets that jog on M8 | bank run 19, lookup run 17, top run 28, B0 ECO run 6 |
| B0 change | under 30 gates a change from placed spares, nothing added, moved or remastered, front-end layers XOR clean | 6 and 10 cells (with one flop), frozen passes; equivalent to the B0 RTL; 14 front-end and local-interconnect layers XOR clean (`runs/b0_xor.txt`) | B0 ECO run 6 |

Cell counts at the first synthesis, against the specification's estimates:
bank 27,349 logic cells (20,000), lookup 19,809 at a replay depth of 24
(19,000), top 13,699 of its own (14,500). The design review table is in
`doc/design_review.rst`; each finding names the run or check that covers it.

## Status

Closed:
- Specification, interface and design review (`doc/`), with the findings of
  the two Murphi protocol models (`models/`, `make model`).
- RTL of every level at full size, and the self-checking top-level
  testbench of twelve runs, which passes on the RTL of A0 and B0, with a
  probe build that adds checks inside the lookup (`tb/probes.sh`). The
  four-state check of both steppings (`make xcheck`, `make
  xcheck-moire_lookup_b0`) passes and runs among the own checks.
- B0: the specification (interface, sections 7.2 and 8.3), the RTL patch in
  `eco/`, the testbench under `MOIRE_B0`, the spare-cell ECO on the routed A0
  lookup, its frozen, equivalence, XOR and spare-placement checks, and the
  hand-off of both steppings (`make handoff`, the Integration Notes).
- Own checks that pass on the current runs: scan shift through every chain
  of every level, clock trees, SLVT share, utilization, the B0 hooks, the
  four-state runs, the B0 layer XOR and the spare listing of every level.

Open (figures above and in `signoff/pending`):
- Setup of the bank, the lookup, the B0 lookup and the top, hold at FF of
  the bank and the top, the bank's port skew, clock slew and static drop,
  slew pins of the bank and the top, and the top's M8 jogs with their
  spacing markers.
- Flat timing, with the `miss_ready` loop over its budget, and the top's
  spare reach.
- Mutants: the mutant check passes its bars at every level, and seven
  mutants survive it, which no test answers yet. At the top: the ring
  node's `ack_core` clear stuck at 1 (`moire_lookup_ring.sv`, line 141),
  which shows only as the error bit of a STATUS read cut by a core reset of
  one to three cycles, where the bench allows either answer; the replay
  payload's write clock inverted, which writes a free entry half a cycle
  early with the same register data; and `pending_left` stuck at 1 in one
  branch of the slot claim (`moire_lookup.sv`, line 1220), which moved no
  edge of `lsu_req_ready` in the three cases tried. In the bank: a
  write-through buffer clock gate's clock inverted and `source_hold` stuck
  at 0 (`moire_bank.sv`, line 242), both argued from the RTL to leave the
  ports unchanged. In the B0 lookup and the B0 top: one term of the
  woken-entry count (`moire_lookup_replay.sv`, line 145 at the lookup,
  line 144 at the top), which would show with the LSU idle while two loads
  wake.

Kept outside the build chain: the top's ECO stage (`make eco-top`,
`flow/top/eco.tcl`) and the bank's (`make eco-bank`), which the current
layouts do not use. They run as committed at afd05a9 (top run 26e) and
2e8d8de (bank run 13 trial), where their records are.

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
