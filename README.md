<!-- ======================================================================= -->
<!-- README.md : Furling-MRE block overview and status                       -->
<!-- ======================================================================= -->

# Furling-MRE

Furling-MRE is a segment-routing multicast replication engine for a
provider-edge router ASIC, in ASAP7, in two speed grades of the same RTL:
1.06 GHz (release 1.0) and 1.15 GHz. Packets arrive on one 256-bit
AXI4-Stream ingress port with a replication-segment index in the sideband.
The index selects one of 512 replication-table entries, each listing up to
eight branches. Four lane partitions build an Ethernet, IPv6 and
segment-routing header for each branch from their segment-list tables, splice
it onto the payload and send the copy on their own 256-bit egress port. Tables
and registers are reached over APB. The block is hardened as a top `mre` and
four copies of one lane partition `mre_lane`, with 44 SRAM macros from the
restricted memory set (no `fakeram_256x128`). The 1.15 GHz grade keeps the
outlines, pin edges and order and layers of release 1.0, so that it drops
into the same floorplan.

The **1.06 GHz grade is signed off at both levels**. One `make signoff` on a
clean build, at commit 0925b2d, ended SIGNOFF PASS at the lane (`mre_lane`,
run L8, 29 checks passed) and at the top (`mre`, run T8, 30 checks passed,
the four lanes judged on the same GDS), and every own script passed. Release
1.0 is commit 0925b2d. At release 1.1 the same databases, rebuilt from the
same inputs, passed again with the release bars (`runs/release.rst`).

The **1.15 GHz grade is signed off at the lane; its top has no verdict
yet**. Rebuilt from an empty build folder, its lane (run LG2) ended
SIGNOFF PASS with the release bars (29 checks passed, from the checkout at
commit b2b28c5). Its top (run TG4, on LG2) passed the first 25 checks of
its release run at bb9657a, timing, LVS, electrical, IR drop and
gate-level simulation among them, and was stopped in DRC for time; a run
of the rest on the same databases passed DRC, mutants and levels, and
could not judge goals, whose figures come from the other checks. No single
run gives the top a verdict. Flat timing of the routed hierarchy met
(setup +0.9 ps at SS, hold +0.5 ps at SS and +1.0 ps at FF), and every own
script passed but one: the routed lane fills 52.74% of its core, over the
partition utilisation of 52% (the floorplan check holds 51.5 to 52.5%),
which stays open in `signoff/pending`. At the same commits the 1.06 GHz grade was rebuilt and
its lane passed its release run again; its top's release run was stopped
in DRC likewise (`runs/release.rst`, section 5). A further rebuild of
both grades from an empty folder, at ddc238e, gave the same lanes and new
tops: TG5 at 1.15 GHz, whose flat setup misses by 1.5 ps at SS, and T9 at
1.06 GHz, whose flat timing meets (`runs/runs.rst`, section 3.12). The
hand-off views of both grades were rebuilt from those databases at
0b0b336, with the constraints as sign-off reads them, and pass their
manifest (`runs/release.rst`, section 6). Section "Status" lists what is
closed and what is open in each grade.

![Routed top level TG4 of the 1.15 GHz grade: four lanes east, top column and replication table west](runs/img/mre_tg4_final.png)

## Targets and measured results

### 1.06 GHz grade (release 1.0)

Figures name the run in `runs/runs.rst` and the commit of the flow files that
made them. L8 and T8 are the two levels of one clean build (section 2.19 and
2.20 of the runs record). Every figure that depends on the SRAM macros rests
on their typical-only views and is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| First-copy latency | at most 15 cycles, equal to the model | 12 cycles on every lane and header length (16 cells, 96 copies), model 12 | bench (`runs/bench.rst`), fcf2632; L8, T8 |
| Packet interval, 8 branches, 256 bytes | at most 24 cycles | 24.00 | bench, fcf2632; L8, T8 |
| Lane setup and hold, SS and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +24.8 ps at SS; hold +0.69 ps at FF, +4.7 ps at TT, +7.2 ps at SS | L8, f5546fe |
| Lane RTL comparison | every register proved or matched | passes: 0 unmatched, 11 of 13,923 points on random runs | L8, f5546fe |
| Lane static IR drop | at most 1% (block share) | VDD 0.61% (4.2 mV), VSS 0.49% (3.4 mV) (estimate) | L8, f5546fe |
| Lane routing, DRC, LVS (traced) | clean | 0 router and 0 DRC violations (258 rules); traced LVS passes; the kit has no antenna rules | L8, f5546fe |
| Lane power at the workload, TT | none set | 24.77 mW, 19.15 mW of it the memories at their budgets (estimate) | L8, f5546fe |
| Lane clock | port registers within 30 ps or 5% of the mean; slew at most 60 ps at TT | latency 303.6 ps at SS, skew 79.3 ps, port skew 45.2 ps (limit 47.2 ps), slew 49.2 ps | L8, f5546fe |
| Lane utilisation | 52% | 52.42% routed | L8, f5546fe |
| Top setup and hold, SS, TT and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +8.3 ps at SS; hold +2.3 ps at FF and +18.3 ps at SS | T8, 0925b2d |
| Top clock | slew at most 60 ps at TT | slew 27.0 ps; latency 532.9 ps at SS, skew 76.4 ps, port skew 41.7 ps (limit 47.2 ps) | T8, 0925b2d |
| Lane boundary, flat | lanes' registers with the top's | lane registers at 527.9 to 532.0 ps against 532.9 ps at the top's at SS, 340.8 to 343.6 ps against 324.3 ps at FF | T8 with L8, 0925b2d |
| Top routing, DRC, LVS (traced) | clean, no DRC class beyond a stock block's | 0 router and 0 DRC violations (258 rules); traced LVS passes | T8, 0925b2d |
| Top static IR drop | at most 2% | VSS 1.67% (11.7 mV), VDD 1.66% (11.6 mV), with the lanes' current (estimate) | T8, 0925b2d |
| Block power at the workload, TT | none set | 113.0 mW with four lanes (estimate) | T8, 0925b2d |
| Flat timing of the routed hierarchy | no negative slack, SS and FF, both modes | setup +10.4 ps at SS; hold +5.8 ps at SS and +0.03 ps at FF (func), +0.7 ps at FF (shift) | T8 with L8, d6971ef |
| Reset fan-out (flat) | no negative slack | setup +155.3 ps, hold +3.0 ps | T8 with L8, d6971ef |
| Placed instances | about 130,000 | 139,164 with taps and macros, fill and decap aside (4 x 27,558 in the lanes, 28,932 in the top) | L8, T8 |
| SLVT share | at most 35% at every level | 0.1% in the lane, 0.3% at the top | L8, T8 (`make signoff`) |
| Channels between lanes | at most 12 um | 5.18 um, no cells | T8 |
| Scan | every chain shifts; no `clk` chain over 1.1 x the mean | top: 10 chains, 21,240 flops, the nine `clk` chains of 2,350 or 2,351 (1.00 x the mean); lane: 8 chains of 521 or 522 | T8, L8 |
| Outline | lane 18,150 to 18,300 um2, top 102,400 to 103,000 um2, aspect 1.3 | lane 211.68 x 86.40 um (18,289 um2), top 281.39 x 365.85 um (102,946 um2, 1.3001) | L8, T8 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (3 points excluded with reasons) | L8, T8 |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20; lane 29 of 30 and 19 of 20 | T8, L8 |

### 1.15 GHz grade

The grade's figures name run LG2 (lane) or TG4 (top, on LG2) in section 3
of `runs/runs.rst`, both rebuilt from an empty build folder: LG2 with the
flow files of commit 1460c0e (unchanged since) and judged from the checkout
at b2b28c5, TG4 routed with the flow files of b2b28c5, its final stage at
ad5c71a, judged at bb9657a. Release 1.0's figures (L8, T8) stand beside
them. Figures that depend on the SRAM macros are estimates.

| Target | Specification | 1.06 GHz (L8, T8) | 1.15 GHz (LG2, TG4) |
|---|---|---|---|
| Period `clk` | 943 ps, 869 ps | 943 ps | 869 ps |
| Lane setup and hold, SS and FF, both modes | no negative slack | setup +24.8 ps, hold +0.69 ps at FF | setup +10.0 ps at SS, hold +2.0 ps at FF, +9.4 ps at SS |
| Lane electrical | Liberty and SDC limits | met | met (repair to 60% of the slew limit) |
| Lane clock | port registers within 5% of the period | latency 303.6 ps, skew 79.3 ps, port skew 45.2 ps (limit 47.2) | latency 274.4 ps, skew 66.0 ps, port skew 36.5 ps (limit 43.5), slew 56.2 ps |
| Lane static IR drop | at most 1% | 0.61% | 0.67% (estimate) |
| Lane power at the workload, TT | none set | 24.77 mW, leakage 0.025 mW | 26.74 mW, leakage 0.027 mW (estimate) |
| Top setup and hold, SS and FF, both modes | no negative slack | setup +8.3 ps, hold +2.3 ps at FF | setup +12.5 ps at SS, hold +1.0 ps at FF, +0.5 ps at SS |
| Top clock | slew at most 60 ps at TT | latency 532.9 ps, skew 76.4 ps | registers at 530.0 ps mean, skew 50.6 ps at SS (own clock report); slew not recorded |
| Top static IR drop | at most 2% | VSS 1.67%, VDD 1.66% | VSS 1.80%, VDD 1.79% (estimate) |
| Block power at the workload, TT | none set | 113.0 mW | not recorded: the release run was stopped before its report |
| Flat timing of the routed hierarchy | no negative slack | setup +10.4 ps SS, hold +0.03 ps FF | setup +0.9 ps at SS, hold +0.5 ps at SS, +1.0 ps at FF |
| Reset fan-out (flat) | no negative slack | setup +155.3 ps, hold +3.0 ps | setup +156.2 ps, hold +15.9 ps |
| SLVT share, fill, decap and taps aside | at most 35% | 0.1% lane, 0.3% top | 0.4% lane (110 cells), 0.7% top (159 cells) |
| Scan | every chain shifts | top 10 chains, lane 8 | top 10 chains (21,240 flops), lane 8 (4,173 flops), all PASS |
| First-copy latency, packet interval | at most 15 cycles, 24 cycles | 12 cycles, 24.00 | 12 cycles, 24.00 (bench record on the RTL and on LG1 and TG1's netlists; the same tests pass on LG2's and TG4's final netlists in the release runs' gate-level simulation) |
| Outline, pins, layers | those of release 1.0 | as frozen | unchanged (same LEF outline and pins) |
| Lane utilisation | 52% | 52.42% | **52.74%** (own check fails: holds 51.5 to 52.5%) |
| Sign-off verdict | SIGNOFF PASS | PASS at both levels | lane PASS with the release bars (LG2); top: 25 checks passed, stopped in DRC, no verdict (TG4) |

## Status

Closed:
- Specification, interface specification, integration notes and design
  review (`doc/`). RTL freeze at 76be4ee (specification, section 14); both
  grades are built from it.
- RTL of both levels at full size, the reference model, the top's
  self-checking testbench of 12 runs and the lane's own bench of 5 runs, with
  100% line and branch coverage.
- 1.06 GHz grade: both levels to SIGNOFF PASS (L8 and T8, release 1.0 at
  0925b2d), and again with the release bars at release 1.1 from the same
  inputs, with every own script passing (`runs/release.rst`). The stage
  runner no longer hashes the top's thread count, and the grade's default
  thread count is the one it was built at (8). A rebuild from an empty
  build folder still gives a top of its own (T9, `runs/runs.rst`, section
  3.12), while the lane comes out as L8.
- 1.15 GHz grade: flow variant `g1150` of both levels with its own
  constraints, sign-off configurations and locked limits (`make GRADE=1150`).
  Lane LG2, rebuilt from an empty build folder, ends SIGNOFF PASS with the
  release bars (29 checks passed); top TG4 on it passes timing at every
  corner and mode in the top alone, with flat timing,
  the reset fan-out, scan shift, clock reports, SLVT share, channels,
  withdrawn macros and four-state reset passing, and hand-off
  views with a passing manifest (`make handoff GRADE=1150 HANDOFF_RUN=TG4`,
  commit bb9657a, in the flow's form of the constraints). The top's hold at SS, which TG2 missed by 1.3 ps on
  scan-in links between clock-gate groups, is closed by the final stage's
  flat repair, which slows the launching register of such a link one
  flavour (`runs/runs.rst`, sections 3.9 and 3.11).
- Hand-off views of both grades in the form that sign-off reads (mode
  `func` with `scan_en`, and `test_mode` at the top, held at 0, and no
  flow-only setting), rebuilt at 0b0b336 from TG5 and LG2 and from T9 and
  L8, manifest PASS in both (`make GRADE=1150 handoff HANDOFF_AFTER=
  HANDOFF_RUN=TG5`, `make handoff HANDOFF_AFTER= HANDOFF_RUN=T9`); the
  manifest fails on views in the flow's form, shown on views written by
  the script before the mend (`runs/release.rst`, section 6). The hand-off
  views of release 1.0 and of TG1 and TG4 carried the flow's form.
- Own scripts: scan shift simulation with chain lengths and balance, flat
  timing with the reset fan-out, clock reports, four-state reset simulation,
  utilisation and floorplan, channels, SLVT share (now over the placed
  instances, fill, decap and taps aside) and withdrawn macros, each seen to
  fail on its bad input.

Open:
- 1.15 GHz top verdict: TG4's release run passed its first 25 checks and
  was stopped in DRC, which at four windows at a time needed about another
  hour; a run of the remaining checks on 14 cores passed DRC, mutants and
  levels, and goals could not be judged in it. A full release run to its
  end is still owed. The 1.06 GHz rebuild's top has no DRC result (its 1.0
  and 1.1 release runs passed on identical inputs).
- 1.15 GHz lane utilisation (`signoff/pending`, own check
  `check-floorplan-final`): LG2 fills 52.74% of the lane's core against
  the partition utilisation of 52% (the check holds 51.5 to 52.5%). LG1
  filled 52.45%; the repair to 60% of the slew limit added the rest.
  Recovering area off the critical paths in the lane's repair, then
  rebuilding both levels, closes it; not done.
- The release runs of the two grades were made from two checkouts: the
  lanes' from b2b28c5 and the tops' from bb9657a. The commits between
  change the top's flat repair script, documents and the pending list,
  whose rows named only the 1.15 GHz top and flat timing, so no input that
  decides a lane's run (`runs/release.rst`, section 5).
  `make signoff` itself was not run end to end at this commit; its steps
  were run one by one (the command at each level, then every own check).
- TG5, the 1.15 GHz top of the latest rebuild (flow files of TG4), misses
  flat setup by 1.5 ps at SS (TNS -3.9 ps) on `m1_axis_tready` into
  `u_lane1`'s egress registers, whose port buffer is already at the
  fastest flavour; listed in `signoff/pending`. A larger buffer needs a
  placement and routing ECO on the routed top, not written. Alone, TG5
  meets setup by +12.9 ps at SS and hold by +0.2 ps at SS and +2.1 ps at
  FF. Its release run was made before the lane's own run on the same
  build: 28 checks passed, DRC among them, and it failed `levels` (no
  lane run had judged the lane's GDS) and `record` (power 14.73 mW
  without the lanes' power, against the recorded 121.55 mW). T9's
  release run, started likewise, failed the same two checks with 28
  passed. The lanes' own release runs then ended SIGNOFF PASS in both
  grades (29 passed); neither top was run again after them.
- The Liberty views hold no arc for the asynchronous fall of
  `s_axis_tready` with `rst_n` or of `pready` with `presetn`: each passes
  a synchroniser register's clear pin, whose arcs OpenSTA leaves out by
  default (integration notes, section 9.1).
- TG4 does not reproduce TG3, routed with the same flow files (final
  stage before repair -69.5 ps and -2.9 ps against -59.1 ps and -2.1 ps,
  with `scan_en` free); the cause is not known. The lanes rebuild
  identically.
- Thin hold margins at 1.15 GHz: +0.5 ps at SS on a scan-in link of the
  ingress data registers and +1.0 ps at FF, in the top alone and flat. At
  1.06 GHz flat hold at FF is +0.03 ps inside `u_lane3`.
- Lane mutants 5 and 97 survive in both grades: no behaviour that the
  interface specification defines shows them. The bars are met.
- The bench's own record (latency on every lane and header length, packet
  interval) was made on LG1's and TG1's final netlists, not on LG2's and
  TG4's; on those, the release runs' gate-level simulation passes the same
  tests.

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
| `scripts/` | Memory set, stage runner and own checks |
| `signoff/` | Sign-off configurations and the locked limits |
| `tests/cases/` | Bad inputs on which each own check is seen to fail |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and run records |
