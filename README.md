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

![Routed top level TG1 of the 1.15 GHz grade: four lanes east, top column and replication table west](runs/img/mre_tg1_final.png)

The **1.06 GHz grade is signed off at both levels**. One `make signoff` on a
clean build, at commit 0925b2d, ended SIGNOFF PASS at the lane (`mre_lane`,
run L8, 29 checks passed) and at the top (`mre`, run T8, 30 checks passed,
the four lanes judged on the same GDS), and every own script passed. Release
1.0 is commit 0925b2d. At release 1.1 the same databases, rebuilt from the
same inputs, passed again with the release bars (`runs/release.rst`).

The **1.15 GHz grade is signed off at the lane and not at the top**. Its
lane (run LG2, repaired to 60% of the slew limit) ended SIGNOFF PASS with
the release bars from a clean build at commit 1460c0e (29 checks passed,
setup +10.0 ps, hold +2.0 ps). Its top (run TG2, on LG2) meets setup
(+13.2 ps) and hold at FF (+0.5 ps) and misses hold at SS by 1.3 ps on two
scan-in links of the ingress data registers, in the top alone and in flat
timing; its full sign-off run was not made. A repair of those links is in
the top's final stage and has not yet run on a routed top (TG3 stopped in
it, `runs/runs.rst`, section 3.10). Section "Status" lists what is closed
and what is open in each grade.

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

The grade's figures name run LG1 (lane) or TG1 (top) in section 3 of
`runs/runs.rst`, both built at commit 63db71b of the flow files and judged
at commit 476b59b, beside release 1.0's (L8, T8), where a cell names LG2
(flow d9a813e, release run at 1460c0e) or TG2 (flow f212183, sign-off
timing checks only). Figures that depend on the
SRAM macros are estimates.

| Target | Specification | 1.06 GHz (L8, T8) | 1.15 GHz (LG1, TG1) |
|---|---|---|---|
| Period `clk` | 943 ps, 869 ps | 943 ps | 869 ps |
| Lane setup and hold, SS and FF, both modes | no negative slack | setup +24.8 ps, hold +0.69 ps at FF | LG2: setup +10.0 ps, hold +2.0 ps at FF, +9.4 ps at SS (LG1: +7.8, +0.67) |
| Lane electrical | Liberty and SDC limits | met | LG1: 118 pins over the 320 ps slew limit; LG2: met (1460c0e, release run) |
| Lane clock | port registers within 5% of the period | latency 303.6 ps, skew 79.3 ps, port skew 45.2 ps (limit 47.2) | latency 272.8 ps, skew 66.7 ps, port skew 39.3 ps (limit 43.5), slew 43.3 ps |
| Lane static IR drop | at most 1% | 0.61% | 0.77% (estimate) |
| Lane power at the workload, TT | none set | 24.77 mW, leakage 0.025 mW | 26.71 mW, leakage 0.026 mW (estimate) |
| Top setup and hold, SS and FF, both modes | no negative slack | setup +8.3 ps, hold +2.3 ps at FF | TG2: setup +13.2 ps, hold +0.5 ps at FF, **hold -1.3 ps at SS** (TG1: +10.4, +2.6) |
| Top clock | slew at most 60 ps at TT | latency 532.9 ps, skew 76.4 ps | latency 527.6 ps, skew 41.6 ps, port skew 24.5 ps (limit 43.5), slew 24.6 ps |
| Top static IR drop | at most 2% | VSS 1.67%, VDD 1.66% | 1.80% (estimate) |
| Block power at the workload, TT | none set | 113.0 mW | 121.6 mW (estimate) |
| Flat timing of the routed hierarchy | no negative slack | setup +10.4 ps SS, hold +0.03 ps FF | **open** (TG2 with LG2): setup +0.7 ps at SS, hold -1.3 ps at SS, +0.5 ps at FF |
| Reset fan-out (flat) | no negative slack | setup +155.3 ps, hold +3.0 ps | TG2: setup +155.5 ps, hold +15.9 ps |
| SLVT share, fill, decap and taps aside | at most 35% | 0.1% lane, 0.3% top | 0.5% lane (128 cells), 0.7% top (149 cells) |
| Scan | every chain shifts | top 10 chains, lane 8 | top 10 chains (21,240 flops), lane 8 (4,173 flops), all PASS |
| First-copy latency, packet interval | at most 15 cycles, 24 cycles | 12 cycles, 24.00 | 12 cycles, 24.00 (RTL and both final netlists) |
| Outline, pins, layers | those of release 1.0 | as frozen | unchanged (same LEF outline and pins) |
| Sign-off verdict | SIGNOFF PASS | PASS at both levels | lane PASS with release bars (LG2, 1460c0e); top not judged (TG2 misses hold at SS) |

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
  thread count is the one it was built at (8), so `make signoff` rebuilds
  T8's routing exactly.
- 1.15 GHz grade: flow variant `g1150` of both levels with its own
  constraints, sign-off configurations and locked limits (`make GRADE=1150`).
  Both levels routed at 869 ps with 0 router and 0 DRC violations and LVS
  passing; setup and hold met at every corner in both modes at both levels;
  the lane's clock within the port-skew bar (39.3 ps against 43.5 ps); the
  clock gates hung on the register tree at both levels (design review I8);
  hand-off views with a passing manifest (`make handoff GRADE=1150`, run
  TG1); scan shift, SLVT share, channels, floorplan, withdrawn macros and
  four-state reset passing on the grade.
- Own scripts: scan shift simulation with chain lengths and balance, flat
  timing with the reset fan-out, clock reports, four-state reset simulation,
  utilisation and floorplan, channels, SLVT share (now over the placed
  instances, fill, decap and taps aside) and withdrawn macros, each seen to
  fail on its bad input.

Open:
- 1.15 GHz top hold at SS (`signoff/pending`): -1.3 ps on two scan inputs
  of `u_ingress/beat_data` from `u_rep_table/g_macro[3].raw_word[10]`, a
  bare wire between registers clocked at 486 ps and 576 ps under different
  clock gates (TG2). The final stage's repair kept no slower flavour there,
  at its 10 ps setup margin. The flat repair session now also slows the
  launching register at a 5 ps flat margin; that step has run on the lane's
  netlist alone, not yet on a routed top. The top's full sign-off run was
  not made.
- 1.15 GHz flat timing (`signoff/pending`): the same hold miss, -1.3 ps at
  SS; setup +0.7 ps at SS, hold +0.5 ps at FF (TG2 with LG2).
- The top's rebuild (TG3) did not reproduce TG2's flat figures before the
  port repair (-8.5 ps against -6.1 ps), so TG2 is not a clean-build
  result.
- Release 1.1 releases the 1.06 GHz grade; of the 1.15 GHz grade only the
  lane has passed its release run (`runs/release.rst`).
- Lane mutants 5 and 97 survive in both grades: no behaviour that the
  interface specification defines shows them. The bars are met.
- Thin hold margins: at 1.06 GHz flat hold at FF is +0.03 ps inside
  `u_lane3`, at 1.15 GHz +0.6 ps, and each lane alone has about +0.7 ps at
  FF.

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
