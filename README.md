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

The design is **not signed off**. The RTL is frozen at commit efe5767. Every
level is synthesized at full size, placed on its designed floorplan, routed
without router markers and streamed to GDS, and every level has had a whole
sign-off run in both modes, with every miss listed as open. Setup is missed
by 35 ps in the lookup (run 9), 92 ps in the bank (run 10) and 110 ps at the
top (run 21), whose worst paths run from the lookup into the banks' macro
write data. Hold is missed by 0.25 ps, 13 ps and 44 ps.

![Routed top level, run 21](runs/moire_l1d_final.png)

## Targets and results

The targets are the specification's. Each figure names the run that gave it;
the run records are in `runs/`. Placement figures are at SS in the functional
mode with ideal clocks, 5% derates and 30 ps of setup uncertainty, and rest
on the typical-only SRAM models (derated 10%), so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (placed, goal within 5%) | -56 ps at placement | bank -20.7 ps, lookup -4.6 ps, top +33.8 ps (-3.1 ps on global-route wires) | bank run 7, lookup run 9, top run 13 |
| Core clock, setup and hold after routing (`signoff`, SS setup, FF hold) | 1111 ps, 30 ps / 8 ps uncertainty | lookup -35.1 ps (registers), -20.2 ps (outputs), hold -0.25 ps; bank -83.3 ps (registers), -92.1 ps (outputs), hold -13.2 ps; top -109.5 ps, hold -44.2 ps at SS and -10.0 ps at FF | lookup run 9, bank run 10, top run 21 |
| Throughput, sustained load hits | at least 990 lines per 1,000 cycles | 1000 | testbench `workload` |
| Load-hit latency | at most 8 cycles | 8 | testbench `workload` |
| Store rate against a stalling NoC | not given | 897 lines per 1,000 cycles | testbench `wt_stall` |
| Outline | 2:1 | 591.84 x 295.92 um | top run 13 |
| Channels between partitions | at most 10 um | 8.63, 8.65 and 9.43 um | `make utilization-report` |
| Partition utilization at start | 56% | bank 56.1%, lookup 56.0% | bank run 4, lookup run 6 |
| SLVT share | at most 25% of cells | bank 8.8%, lookup 10.7% (final); top 18.6% (placed) | bank run 10, lookup run 9, top run 13 |
| Spare cells | at least 2% of cell area, within 25 um | bank 1.87%, lookup 1.83% (final); bank 2.3%, 17.8 um and lookup 2.1%, 13.6 um (placed) | bank runs 10 and 4, lookup runs 9 and 6 |
| Static IR drop | 1.5% per level | lookup 2.92%; bank passes; top 2.35% (VDD) | lookup run 9, bank run 10, top run 21 |
| DRC and LVS | no error beyond a stock block's | lookup and bank pass with no router marker; top LVS passes, DRC leaves 30 M8 spacing markers at the router's M8 jogs | lookup run 9, bank run 10, top run 21 |

Cell counts at the first synthesis, against the specification's estimates:
bank 27,349 logic cells (20,000), lookup 19,809 at a replay depth of 24
(19,000), top 13,699 of its own (14,500). The design review table is in
`doc/design_review.rst`; each finding names the run or check that covers it.

## Status

Closed:
- Specification, interface and design review (`doc/`), with the findings of
  the two Murphi protocol models (`models/`, `make model`), and directed
  tests for every case of a second review of the plan, all of which the
  design handles (findings S1 to S3, P1, P2, M1).
- RTL of every level at full size, frozen at commit efe5767 after the last
  changes that the routed runs called for: the NoC request stage derives
  its readies from registers (design review I3), and each bank buffer slot
  is gated in eight groups of neighbouring bits. One change came after the
  freeze, with its own review: a command stage at each bank's boundary
  (design review I5), which takes the eighth cycle of a load hit. A self-checking top-level
  testbench of twelve runs passes on the RTL, with a probe build that adds
  checks inside the lookup (`tb/probes.sh`). Mutants pass their bars at
  every level, and coverage, now part of CI, passes at every level (bank
  100% of lines and branches, lookup 99.7% and 99.7%). The gate-level
  simulations of both partitions pass on their synthesized and final
  netlists.
- Every B0 hook is present in the routed lookup (`make hook-check`).
- Synthesis and placement of every level within the timing goal. The top's
  route at placement fell from 748,084 to 3,943 of overflow once the router
  was given M7 over the partitions and the bank's pins were spread
  (`runs/moire_l1d_place.rst`, section 6).

Open:
- The lookup fails `signoff` on setup (-35.1 ps), output setup (-20.2 ps),
  hold (-0.25 ps), slew on five pins, the spare `ring_clk` leaf's clock slew
  and a static drop of 2.92% at a replay payload macro
  (`runs/moire_lookup_route.rst`, section 6). The ECO stage on the routed
  database (`make eco-lookup`) does not route yet (section 7 there).
- The bank of record is run 10. Its global-route stage now routes the
  repaired placement again in full, where the incremental route had sent
  the repaired, critical nets round detours (setup -373 ps at global route
  on a rebuild of run 9). Its whole `signoff` run leaves setup (-83.3 ps,
  `held_way` to the macros' write data), output setup (-92.1 ps, the
  write-through read mux to `wt_data`), hold (-13.2 ps), clock slew on 62
  write-through entry pins, port skew (72.6 ps against 55.6 ps) and 366
  slew pins open (`runs/moire_bank_route.rst`, section 11).
- The top of record is run 21, rebuilt on the routed views of bank run 10
  and lookup run 9 with the clock built from its leaves up (clock tree
  record, section 7) and the input hold strings rebuilt from delay cells
  (routing record, section 5). It routes without markers or antenna faults.
  Its whole `signoff` run leaves setup (-109.5 ps), hold (-44.2 ps at SS on
  four LSU inputs into the lookup, -10.0 ps at FF), 295 slew pins (worst at
  the scan enables of copied clock gates), two spare `ring_clk` clock pins,
  a static drop of 2.35% and 351 nets with short jogs on M8 open
  (`runs/moire_l1d_route.rst`, section 7). The jogs are the detailed
  router's, which takes the layer above its range for them and ignores an
  obstruction there.
- The ECO stage on a routed database routes only the nets it changes: on
  the bank of run 9 it repaired slew (243 pins to 50) and hold, but left
  setup 14.6 ps worse (-216.7 ps) and 12 router markers, so it stays out of
  the chain to the final stage (`runs/moire_bank_route.rst`, section 10).
  The top's own ECO (`make eco-top`) was stopped in its first detailed
  route on run 20 with 6,809 markers (`runs/moire_l1d_route.rst`,
  section 6).
- The own checks on the final databases (`make own-checks FINAL=1`): scan
  shift, clock trees, SLVT share, utilization and the B0 hooks pass. Flat
  timing, which reads every level's routed SPEF in full, fails on setup
  (-149.5 ps at SS, the lookup's `lk_store_slot` into bank 0) and hold
  (-43.1 ps at FF in both modes); the spare report fails on both partitions
  (1.87% and 1.83% of the cell area against 2%, and spare flops off leaf
  clock nets).
- Six mutant survivors, each explained in the specification, section 13.1
  (equivalent at the ports, or a ring outcome that the interface leaves to a
  register's reset).
- The B0 ECO.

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
| `make eco-bank`, `make eco-lookup` | timing repair on a partition's routed database (does not route yet) |
| `make cts-top`, `make route-top`, `make gds-top` | the top's clock tree and routing on the partitions' views after their trees (`TOP_VIEWS_DIR`), and its final stage and GDS on their routed views |
| `make own-checks` | the project's own checks of the implementation (flat timing, clock trees, utilization, B0 hooks, scan shift, SLVT share, spare cells) |
| `make signoff` | every level to GDS, `signoff` whole on each, and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make check-faults` | shows that each of the project's own checks fails on a bad input |

Every stage saves its database under `build/` and reruns only when the
content of its inputs changes.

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
