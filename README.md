<!-- ======================================================================= -->
<!-- README.md : Furling-MRE block overview and status                       -->
<!-- ======================================================================= -->

# Furling-MRE

Furling-MRE is a segment-routing multicast replication engine for a
provider-edge router ASIC, in ASAP7, in two speed grades of the same RTL:
1.06 GHz and 1.15 GHz. Packets arrive on one 256-bit AXI4-Stream ingress
port with a replication-segment index in the sideband. The index selects one
of 512 replication-table entries, each listing up to eight branches. Four
lane partitions build an Ethernet, IPv6 and segment-routing header for each
branch from their segment-list tables, splice it onto the payload and send
the copy on their own 256-bit egress port. Tables and registers are reached
over APB. The block is hardened as a top `mre` and four copies of one lane
partition `mre_lane`, with 44 SRAM macros from the restricted memory set (no
`fakeram_256x128`). The 1.15 GHz grade keeps the outlines, pin edges and
order and layers of the 1.06 GHz grade, so that it drops into the same
floorplan.

The **1.06 GHz grade is signed off at both levels**. Its lane L8 and top T9
are the final databases of one build from an empty build folder, with the
flow files of commit ddc238e. On that build the sign-off command's release
run ended SIGNOFF PASS on the lane (29 checks passed, from the checkout at
0b0b336) and then on the top (30 passed, from the checkout at 69fd293, its
`levels` check reading the lane's pass on the same GDS), and every own check
passed on the same databases. The commits between change only records,
documents and an own-check row of the 1.15 GHz grade in the pending list. The grade's hand-off views were written from these databases
at 0b0b336 and pass their manifest (`runs/release.rst`, section 7).

The **1.15 GHz grade is not signed off**. On the same build its lane LG2
and its top TG5 each end SIGNOFF PASS with the release bars (29 and 30
checks passed), but two own checks fail on these databases: flat timing of
the routed hierarchy misses setup by 1.5 ps at SS, and the routed lane
fills 52.74% of its core against the partition utilisation of 52%. Both
stand in `signoff/pending`. The grade's hand-off views are written from TG5
and LG2 at 0b0b336 and carry that status. Section "Status" lists what is
closed and what is open.

![Routed top level T9 of the 1.06 GHz grade: four lanes east, top column and replication table west](runs/img/mre_t9_final.png)

## Targets and measured results

### 1.06 GHz grade

Figures name the run in `runs/runs.rst` (L8, section 2.19; T9, sections
3.12 and 3.13) and come from the release runs and own checks of the build
above. Every figure that depends on the SRAM macros rests on their
typical-only views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| First-copy latency | at most 15 cycles, equal to the model | 12 cycles on every lane and header length, model 12 | bench (`runs/bench.rst`); L8, T9 gate-level |
| Packet interval, 8 branches, 256 bytes | at most 24 cycles | 24.00 | bench; L8, T9 gate-level |
| Lane setup and hold, SS and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +24.8 ps at SS; hold +0.69 ps at FF, +4.7 ps at TT, +7.2 ps at SS | L8 |
| RTL comparison, lane and top | every register proved or matched | passes: lane 11 of 13,923 compare points and top 48 of 16,757 rest on random runs (64 of 20,000 cycles, no difference), the rest proved | L8, T9 |
| Lane static IR drop | at most 1% (block share) | 0.61% (4.2 mV) (estimate) | L8 |
| Lane routing, DRC, LVS (traced) | clean | 0 router and 0 DRC violations; traced LVS passes; the kit has no antenna rules | L8 |
| Lane power at the workload, TT | none set | 24.77 mW, 19.15 mW of it the memories at their budgets (estimate) | L8 |
| Lane clock | port registers within 30 ps or 5% of the mean; slew at most 60 ps at TT | latency 303.6 ps at SS, skew 79.3 ps, port skew 45.2 ps (limit 47.2 ps), slew 49.2 ps | L8 |
| Lane utilisation | 52% | 52.42% routed | L8 |
| Top setup and hold, SS, TT and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +10.4 ps at SS; hold +1.0 ps at FF, +11.4 ps at TT, +19.7 ps at SS | T9 |
| Top clock | slew at most 60 ps at TT | slew 27.3 ps; latency 532.9 ps at SS, skew 75.6 ps, port skew 40.4 ps (limit 47.2 ps) | T9 |
| Lane boundary, flat | lanes' registers with the top's | mean at the lanes' registers 528.8 to 532.9 ps against 532.9 ps at the top's at SS, 341.3 to 344.2 ps against 324.2 ps at FF | T9 with L8 |
| Top routing, DRC, LVS (traced) | clean, no DRC class beyond a stock block's | 0 router and 0 DRC violations; traced LVS passes | T9 |
| Top static IR drop | at most 2% | VSS 1.67% (11.7 mV), VDD 1.66% (11.6 mV), with the lanes' current (estimate) | T9 |
| Block power at the workload, TT | none set | 113.0 mW with four lanes (estimate) | T9 with L8 |
| Flat timing of the routed hierarchy | no negative slack, SS and FF, both modes | setup +12.0 ps at SS; hold +7.1 ps at SS and +0.03 ps at FF (func), +0.7 ps at FF (shift) | T9 with L8 |
| Reset fan-out (flat) | no negative slack | setup +154.1 ps, hold +3.0 ps | T9 with L8 |
| Placed instances | about 130,000 | 139,164 with taps and macros, fill and decap aside (4 x 27,558 in the lanes, 28,932 in the top) | L8, T9 |
| SLVT share | at most 35% at every level | 0.1% in the lane (30 cells), 0.5% at the top (113 cells) | L8, T9 |
| Channels between lanes | at most 12 um | 5.18 um, no cells | T9 |
| Scan | every chain shifts; no `clk` chain over 1.1 x the mean | top: 10 chains, 21,240 flops, the nine `clk` chains of 2,350 or 2,351 (1.00 x the mean); lane: 8 chains of 521 or 522 | T9, L8 |
| Outline | lane 18,150 to 18,300 um2, top 102,400 to 103,000 um2, aspect 1.3 | lane 211.68 x 86.40 um (18,289 um2), top 281.39 x 365.85 um (102,948 um2, 1.3001) | L8, T9 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (3 points at the top and 1 in the lane excluded with reasons) | L8, T9 |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20; lane 29 of 30 and 18 of 20 | T9, L8 |

### 1.15 GHz grade

The grade's figures name run LG2 (lane, `runs/runs.rst`, section 3.7) or
TG5 (top on LG2, sections 3.12 and 3.13), from the same build and the same
release runs and own checks as the 1.06 GHz grade's. The 1.06 GHz figures
stand beside them. Figures that depend on the SRAM macros are estimates.

| Target | Specification | 1.06 GHz (L8, T9) | 1.15 GHz (LG2, TG5) |
|---|---|---|---|
| Period `clk` | 943 ps, 869 ps | 943 ps | 869 ps |
| Lane setup and hold, SS and FF, both modes | no negative slack | setup +24.8 ps, hold +0.69 ps at FF | setup +10.0 ps at SS, hold +2.0 ps at FF, +9.4 ps at SS |
| Lane electrical | Liberty and SDC limits | met | met (repair to 60% of the slew limit) |
| Lane clock | port registers within 5% of the period | latency 303.6 ps, skew 79.3 ps, port skew 45.2 ps (limit 47.2) | latency 274.4 ps, skew 66.0 ps, port skew 36.5 ps (limit 43.5), slew 56.2 ps |
| Lane static IR drop | at most 1% | 0.61% | 0.67% (estimate) |
| Lane power at the workload, TT | none set | 24.77 mW, leakage 0.025 mW | 26.74 mW, leakage 0.027 mW (estimate) |
| Top setup and hold, SS and FF, both modes | no negative slack | setup +10.4 ps, hold +1.0 ps at FF | setup +12.9 ps at SS, hold +2.1 ps at FF, +0.2 ps at SS |
| Top clock | slew at most 60 ps at TT | latency 532.9 ps, skew 75.6 ps, port skew 40.4 ps, slew 27.3 ps | latency 529.3 ps, skew 50.0 ps, port skew 26.1 ps (limit 43.5), slew 22.3 ps |
| Top static IR drop | at most 2% | VSS 1.67%, VDD 1.66% | VSS 1.80%, VDD 1.79% (estimate) |
| Block power at the workload, TT | none set | 113.0 mW | 121.7 mW (estimate) |
| Flat timing of the routed hierarchy | no negative slack | setup +12.0 ps SS, hold +0.03 ps FF | **setup -1.5 ps at SS** (TNS -3.9 ps), hold +0.2 ps at SS, +1.9 ps at FF |
| Reset fan-out (flat) | no negative slack | setup +154.1 ps, hold +3.0 ps | setup +158.5 ps, hold +15.9 ps |
| SLVT share, fill, decap and taps aside | at most 35% | 0.1% lane, 0.5% top | 0.4% lane (110 cells), 0.7% top (159 cells) |
| Placed instances | about 130,000 | 139,164 | 140,219 (4 x 27,929 + 28,503) |
| Scan | every chain shifts | top 10 chains, lane 8 | top 10 chains (21,240 flops), lane 8 (4,173 flops), all PASS |
| First-copy latency, packet interval | at most 15 cycles, 24 cycles | 12 cycles, 24.00 | 12 cycles, 24.00 (bench record on the RTL and on LG1's and TG1's netlists; the same tests pass on LG2's and TG5's final netlists in the release runs' gate-level simulation) |
| Outline, pins, layers | those of the 1.06 GHz grade | as frozen | unchanged (same LEF outline and pins) |
| Lane utilisation | 52% | 52.42% | **52.74%** (own check fails: holds 51.5 to 52.5%) |
| Sign-off command | SIGNOFF PASS | PASS at both levels | PASS at both levels |
| Own checks | all pass | all pass | flat timing and floorplan fail |

## Status

Closed:
- Specification, interface specification, integration notes and design
  review (`doc/`). RTL freeze at 76be4ee (specification, section 14); both
  grades are built from it.
- RTL of both levels at full size, the reference model, the top's
  self-checking testbench of 12 runs and the lane's own bench of 5 runs, with
  100% line and branch coverage.
- 1.06 GHz grade: lane L8 and top T9 SIGNOFF PASS with the release bars,
  lane first, on one build, and every own check passing on the same
  databases (`runs/release.rst`, section 7). Hand-off views from them
  (`make handoff HANDOFF_AFTER= HANDOFF_RUN=T9`, commit 0b0b336, manifest
  PASS, 20 views), with the constraints in the form that sign-off reads
  (mode `func` with `scan_en` and `test_mode` held at 0, and no flow-only
  setting).
- 1.15 GHz grade: flow variant `g1150` of both levels with its own
  constraints, sign-off configurations and locked limits (`make GRADE=1150`).
  Lane LG2 and top TG5 each end SIGNOFF PASS with the release bars on one
  build, lane first, and every own check but two passes on them. Hand-off
  views from them (`make GRADE=1150 handoff HANDOFF_AFTER= HANDOFF_RUN=TG5`,
  commit 0b0b336, manifest PASS, 20 views).
- Own scripts: scan shift simulation with chain lengths and balance, flat
  timing with the reset fan-out, clock reports, four-state reset simulation,
  utilisation and floorplan, channels, SLVT share (over the placed
  instances, fill, decap and taps aside) and withdrawn macros, each seen to
  fail on its bad input; the hand-off manifest, seen to fail on views in
  the flow's form of the constraints.

Open:
- 1.15 GHz flat timing (`signoff/pending`, own check `flat-timing`): TG5
  with LG2 misses setup in mode `func` at SS by 1.5 ps (TNS -3.9 ps) on
  `m1_axis_tready` into `u_lane1`'s egress registers. The one top cell on
  the path, the port buffer, is already at the fastest flavour, so a
  larger buffer needs a placement and routing ECO on the routed top, which
  is not written. The top alone meets setup by 12.9 ps.
- 1.15 GHz lane utilisation (`signoff/pending`, own check
  `check-floorplan-final`): LG2 fills 52.74% of the lane's core against the
  partition utilisation of 52% (the check holds 51.5 to 52.5%). The repair
  to 60% of the slew limit adds the area. Recovering area off the critical
  paths in the lane's repair, then rebuilding both levels, would close it;
  not done.
- The tops do not reproduce from an empty build folder: builds from the
  same flow files on the same thread count gave different top layouts
  (T9 after T8, TG5 after TG4), while the lanes rebuild identically. The
  cause is not known, so `make` from a clean checkout may give a top with
  other figures than those above.
- `make signoff`, which runs the same steps in one call, was not itself
  run on this build; its steps were run one by one (the lane's release
  run, the top's, then every own check by its make target).
- The Liberty views hold no arc for the asynchronous fall of
  `s_axis_tready` with `rst_n` or of `pready` with `presetn`: each passes
  a synchroniser register's clear pin, whose arcs OpenSTA leaves out by
  default (integration notes, section 9.1).
- Thin hold margins: at 1.06 GHz, flat hold at FF is +0.03 ps inside
  `u_lane3`; at 1.15 GHz, +0.2 ps at SS on a scan-in link of the ingress
  data registers, in the top alone and flat.
- Lane mutants 5 and 97 survive in both grades, and 107 in the draw that
  counts the design's own bench alone: no behaviour that the interface
  specification defines shows 5 and 97. The bars are met.
- The bench's own record (latency on every lane and header length, packet
  interval) was made on earlier netlists (L8 and T8, LG1 and TG1), not on
  T9's and TG5's; on those, the release runs' gate-level simulation passes
  the same tests.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the sign-off
command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | Test command: bench, coverage and mutants through `signoff`, the lane's flow through placement with its gate checks, `signoff run --early` on both levels in both grades (the 1.15 GHz grade on its synthesised netlists), and the own checks with their bad cases |
| `make memset` | Builds the restricted memory set under `build/memset` |
| `make lane-place`, `make top-place` | Flow of each level to detailed placement |
| `make lane-final`, `make top-final` | Each level to its repaired final database, netlist, parasitics and GDS |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the lane, then on the top beside every own check on the final databases; `SIGNOFF_ARGS` passes options such as `--release` or `--record` to both runs |
| `make handoff` | Hand-off views of both levels from their final databases (GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF, SDC) and a manifest under `build/handoff` |
| `make check-scan-lane`, `make check-scan-top`, `make flat-timing`, `make clock-report-lane`, `make clock-report-top` | Own checks on the routed levels |
| `make check-reset-x` | Four-state reset simulation in Icarus |
| `make pictures` | Placement and congestion pictures of both placed levels under `build/pictures` (`PICTURE_STAGE=6_final` for the routed ones) |
| `GRADE=1150` with any target | The same for the 1.15 GHz grade: flow variant `g1150` (settings in `flow/*/g1150/` over the base ones), its constraints (`constraints/*_1150.*.sdc`, the lane's shift mode shared), `signoff/*_1150.toml`, reports in `build/flat_1150` and `build/handoff_1150` |

The scripts in `flow/retired/` are not run by `make` or CI. Each runs at
the commit that its header names, with that commit's Makefile:
`eco_split.tcl` (routed nets over the slew limit split between copies of
their driver, in the 1.15 GHz lane's final step) at 992d112.

Build results go to `build/`, which may be a link to a cache folder. Each
stage is redone when the content of its inputs or its command changes, its
thread count aside. Each grade runs at the thread count that its release was
built at (`LANE_CORES` and `TOP_CORES`: 8 for 1.06 GHz, 12 for 1.15 GHz),
since routing differs between counts.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/`, `lane/`, `top/` |
| `models/` | Behavioural models of the two memory macros, from their LEF pins |
| `model/`, `tb/` | Reference model and testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `flow/retired/` | ECO scripts that no current layout needs, outside the build and CI |
| `scripts/` | Memory set, stage runner and own checks |
| `signoff/` | Sign-off configurations and the locked limits |
| `tests/cases/` | Bad inputs on which each own check is seen to fail |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and run records |
