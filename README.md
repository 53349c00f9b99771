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
placed on its designed floorplan, routed without router markers and streamed
to GDS, and every level has had a whole sign-off run in both modes, with
every miss listed as open. The RTL was frozen at commit efe5767, and one
reviewed change followed: a command stage at each bank's boundary, which
took the lookup result's cross-chip path out of the banks' macros. The
lookup (run 10, after its ECO) fails only on slack: setup by 46 ps on one
L2 TLB input and hold by 28 ps at FF. The bank (run 11) misses setup by
115 ps and hold by 55 ps, and the top (run 22) setup by 150 ps and hold by
50 ps; flat timing agrees with the top's run on the views within 5 ps.

![Routed top level, run 22](runs/moire_l1d_final.png)

## Targets and results

The targets are the specification's. Each figure names the run that gave it;
the run records are in `runs/`. Placement figures are at SS in the functional
mode with ideal clocks, 5% derates and 30 ps of setup uncertainty, and rest
on the typical-only SRAM models (derated 10%), so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (placed, goal within 5%) | -56 ps at placement | bank -20.7 ps, lookup -4.6 ps, top +33.8 ps (-3.1 ps on global-route wires) | bank run 7, lookup run 9, top run 13 |
| Core clock, setup and hold after routing (`signoff`, SS setup, FF hold) | 1111 ps, 30 ps / 8 ps uncertainty | lookup -45.5 ps, hold -27.8 ps; bank -114.5 ps, hold -54.5 ps; top -150.5 ps, hold -50.4 ps at FF; flat timing -154.8 ps and -54.2 ps | lookup run 10 after its ECO, bank run 11, top run 22 (commit e31dbd8) |
| Throughput, sustained load hits | at least 990 lines per 1,000 cycles | 1000 | testbench `workload` |
| Load-hit latency | at most 8 cycles | 8 | testbench `workload` |
| Store rate against a stalling NoC | not given | 897 lines per 1,000 cycles | testbench `wt_stall` |
| Outline | 2:1 | 591.84 x 295.92 um | top run 13 |
| Channels between partitions | at most 10 um | 8.63, 8.65 and 9.43 um | `make utilization-report` |
| Partition utilization at start | 56% | bank 56.1%, lookup 56.0% | bank run 4, lookup run 6 |
| SLVT share | at most 25% of cells | bank 18.9%, lookup 10.7% (final); top 18.6% (placed) | bank run 11, lookup run 9, top run 13 |
| Spare cells | at least 2% of cell area, within 25 um | bank 2.38%, farthest cell 30.1 um; lookup 2.31%, 11.4 um (final) | bank run 11, lookup run 10 |
| Static IR drop | 1.5% per level | lookup 1.07%; bank 0.65% VDD, 1.62% VSS; top passes | lookup run 10, bank run 11, top run 22 |
| DRC and LVS | no error beyond a stock block's | lookup and bank pass with no router marker; top LVS passes, 152 nets keep short M8 jogs (273.9 um) | lookup run 10, bank run 11, top run 22 |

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
- The lookup of record is run 10 after its ECO stage
  (`runs/moire_lookup_route.rst`, sections 7 and 8). Its grid now straps
  the replay payload macros every 1.08 um (static drop 1.07%, was 2.92%),
  its spare `ring_clk` flops sit near the ring node (clock slew 46.5 ps,
  was 164.8 ps), and its ECO removed the last slew misses and the one
  router short. It fails only on slack: setup -45.5 ps on `l2tlb_req_ready`
  into the VPN register's enable, and hold -27.8 ps at FF on `req_partial`
  and the L2 TLB response, whose derived minimum budgets are negative while
  their maximum budgets leave no room for delay.
- The bank of record is run 11, the first with the command stage
  (`runs/moire_bank_route.rst`, section 12). Its tree met timing at both
  corners, but global route lost it: setup -114.5 ps (`lk_store_slot` and
  `lk_fill_slot` into the write source register across the bank's width),
  hold -54.5 ps at FF (command registers into the gated lane registers), a
  clock slew of 489 ps at spare flops on a 100 um leaf, port skew 183 ps at
  the write-through entries, 154 slew pins and a VSS drop of 1.62%. The ECO
  stage fixed its hold but rerouted nets on detours and cost 280 ps of
  setup, so the bank's final stage keeps the routed database. The spare
  report fails on reach (30.1 um to an input buffer placed after the
  groups).
- The top of record is run 22, on the views of bank run 11 and lookup
  run 10 (`runs/moire_l1d_route.rst`). Its static drop now passes (M7
  straps at 5.44 um) and so does the clock slew of its spare `ring_clk`
  flops. Its whole `signoff` run leaves setup -150.5 ps (the lookup's
  `lk_op` into the banks, with the lookup's clock pin 414 ps after bank 0's),
  hold -50.4 ps at FF, port skew 69.5 ps at the response registers, 308
  slew pins (the copied clock gates' scan enables, 752 ps) and 152 nets with
  short M8 jogs (273.9 um, from 534.5 um on 351 nets) open. Global route
  counts M7 at its true capacity in the strips now.
- The partitions' views now carry the SDC's derates in their check arcs,
  are indexed by input transition and leave the output load out, and flat
  timing keeps the coupling of nets joined at partition pins. The two agree
  within 5 ps on top run 22 (-150.5 against -154.8 ps of setup, -50.4
  against -54.2 ps of hold at FF).
- The own checks on the final databases (`make own-checks FINAL=1`): scan
  shift, clock trees, SLVT share, utilization and the B0 hooks pass. Flat
  timing fails on setup and hold (figures above), and the spare report
  fails on the bank's reach.
- Mutant survivors, each explained in the specification, section 13.1
  (equivalent at the ports, or a ring outcome that the interface leaves to a
  register's reset), among them one in the bank's write source register's
  hold of its half flags, which the write slot never reads.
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
| `make eco-bank`, `make eco-lookup` | timing, hold and slew repair on a partition's routed database; the lookup's final stage reads it |
| `make cts-top`, `make route-top`, `make gds-top` | the top's clock tree and routing on the partitions' views after their trees (`TOP_VIEWS_DIR`), and its final stage and GDS on their routed views |
| `make own-checks` | the project's own checks of the implementation (flat timing, clock trees, utilization, B0 hooks, scan shift, SLVT share, spare cells) |
| `make signoff` | every level to GDS, `signoff` whole on each, and the own checks |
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
