<!-- ======================================================================= -->
<!-- README.md : Furling-MRE block overview and status                       -->
<!-- ======================================================================= -->

# Furling-MRE

Furling-MRE is a segment-routing multicast replication engine for a
provider-edge router ASIC, in ASAP7 at 1.06 GHz. Packets arrive on one 256-bit
AXI4-Stream ingress port with a replication-segment index in the sideband.
The index selects one of 512 replication-table entries, each listing up to
eight branches. Four lane partitions build an Ethernet, IPv6 and
segment-routing header for each branch from their segment-list tables, splice
it onto the payload and send the copy on their own 256-bit egress port. Tables
and registers are reached over APB. The block is hardened as a top `mre` and
four copies of one lane partition `mre_lane`, with 44 SRAM macros from the
restricted memory set (no `fakeram_256x128`).

![Routed top level T7: four lanes east, top column and replication table west](runs/img/mre_t7_final.png)

The design is **not signed off**. Both levels are routed to GDS and judged by
whole sign-off runs. The latest routed lane (L6) passes every check but hold
at FF, which misses by 14.6 ps on 226 input paths; a lane run with the flow's
fix for it (L7) is under way. The latest routed top (T7, built on the frozen
views of the earlier lane L5) passes timing, clocks, routing, IR drop, DRC
and LVS, and stays open only on the `levels` check, which needs a passing
lane run on the same GDS. Flat timing of T7 with L5 meets hold and misses
setup by 5.1 ps at one scan output. Section "Status" lists what is closed and
what is open.

## Targets and measured results

Figures name the run in `runs/runs.rst` and the commit of the flow files that
made it. Every figure that depends on the SRAM macros rests on their
typical-only views and is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| First-copy latency | at most 15 cycles, equal to the model | 12 cycles on every lane and header length (16 cells, 96 copies), model 12 | bench (`runs/bench.rst`), fcf2632 |
| Packet interval, 8 branches, 256 bytes | at most 24 cycles | 24.00 | bench, fcf2632 |
| Lane setup and hold, SS and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +10.3 ps at SS; hold -14.6 ps at FF on 226 input paths, listed open | L6, 1a9108f |
| Lane RTL comparison | every register proved or matched | passes: 0 unmatched, 11 of 13,923 points on random runs (987 unmatched in L5) | L6, 1a9108f |
| Lane static IR drop | at most 1% (block share) | VSS 0.47% and VDD 0.54% (3.7 mV), VSS was 1.02% in L5 (estimate) | L6, 1a9108f |
| Lane routing, DRC, LVS (traced) | clean | 0 router and 0 DRC violations; traced LVS passes; the kit has no antenna rules | L6, 1a9108f |
| Lane power at the workload, TT | none set | 24.71 mW, 19.15 mW of it the memories at their budgets (estimate) | L6, 1a9108f |
| Lane clock | port registers within 30 ps or 5% of the mean; slew at most 60 ps at TT | latency 303 ps at SS, skew 79 ps, port skew 36.7 ps (limit 47 ps), slew 49.5 ps | L6, 1a9108f |
| Lane utilisation | 52% | 52.19% routed | L6, 1a9108f |
| Top setup and hold, SS, TT and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +10.7 ps at SS, hold +5.8 ps at FF and +32.2 ps at SS (views of L5) | T7, e10d16d |
| Top clock | slew at most 60 ps at TT | 27.5 ps (87.0 ps on 26 pins in T6); latency 508 ps at SS, skew 58 ps, port skew 23.4 ps | T7, e10d16d |
| Top routing, DRC, LVS (traced) | clean, no DRC class beyond a stock block's | 0 router violations (2 in T6), 0 judged DRC markers on the deck's 215 windows, traced LVS passes | T7, e10d16d |
| Top static IR drop | at most 2% | VSS 1.68%, VDD 1.66% with the lanes' current (estimate); T7's run read 0.52% without it, since no lane run judged L5's GDS | T6, b750f76 |
| Flat timing of the routed hierarchy | no negative slack, SS and FF, both modes | T7 with L5: hold +17.2 ps at SS and +0.7 ps at FF; setup -5.1 ps at SS at `scan_out[6]`, listed open | T7, e10d16d |
| Reset fan-out (flat) | no negative slack | setup +166.9 ps, hold +14.3 ps | T7 with L5 |
| Placed instances | about 130,000 | 137,751 with taps and macros, fill and decap aside (4 x 27,161 in the lanes, 29,107 in the top); 118,366 standard cells without taps | L6, T7 |
| SLVT share | at most 35% at every level | 0.3% in the lane (L6), 0.3% at the top (T7) | L6, T7 |
| Outline | lane 18,150 to 18,300 um2, top 102,400 to 103,000 um2, aspect 1.3 | lane 211.68 x 86.40 um (18,289 um2), top 281.39 x 365.85 um (102,946 um2, 1.3001) | L6, T7 |
| Channels between lanes | at most 12 um | 5.18 um, no cells | T7 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (3 points excluded with reasons) | bench, fcf2632 |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20; lane 29 of 30 and 19 of 20 with its own bench (18 of 20 by the top's bench alone) | T7, L6 |
| Scan | every chain shifts; no `clk` chain over 1.1 x the mean | 10 chains, 21,200 flops, the nine `clk` chains at 2,345 or 2,346 (1.00 x the mean); lane 8 chains of 521 or 522 | T7, L6 |

## Status

Closed:
- Specification, interface specification, integration notes and design
  review (`doc/`). RTL freeze at 76be4ee (specification, section 14).
- RTL of both levels at full size, the reference model, the top's
  self-checking testbench of 12 runs and the lane's own bench of 5 runs, with
  100% line and branch coverage.
- Lane: the RTL comparison (synthesis keeps don't-care register states), the
  VSS drop (memory clock leaf buffers across the M5 supply pairs), both in L6.
- Top: the clock slew (leaves cut to the cluster diameter), the M4 spacing at
  the replication-table macros (a 3.36 um gap between stacked macros), the
  scan chain balance and flat hold (routed lane clock balance), all in T7.
- Hand-off views (`make handoff`) with a checked manifest, and the testbench
  record of latency and packet interval (`runs/bench.rst`).
- Own scripts: scan shift simulation with chain lengths and balance, flat
  timing with the reset fan-out, clock reports, four-state reset simulation,
  utilisation and floorplan, channels, SLVT share and withdrawn macros, each
  seen to fail on its bad input.

Open (each in `signoff/pending` with its figure):
- Lane hold at FF: -14.6 ps on 226 input paths in L6. The flow's repair timed
  inputs from one register fixed when the tree was built, where sign-off
  counts from the routed tree's mean; the flow now asks 25 ps more input hold
  (run L7).
- Top `levels`: T7 was built on L5's views and GDS, whose own run is open.
  The top must be rebuilt on the passing lane.
- Flat timing: setup -5.1 ps at `scan_out[6]` in T7, through buffers of the
  old scan path that the stitch now removes (after T7). The lane clock chains
  of one or two buffers could not make up the 18 to 50 ps by which routing
  left the lanes early, so u_lane2 stays 38 ps ahead of the boundary
  registers.
- Lane mutants 5 and 97 survive: no behaviour that the interface
  specification defines shows them (argued in `runs/runs.rst`).
- `make signoff` has not been run whole from a clean checkout.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the sign-off
command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | Test command: bench, coverage and mutants through `signoff`, the lane's flow through placement with its gate checks, `signoff run --early` on both levels, and the own checks with their bad cases |
| `make memset` | Builds the restricted memory set under `build/memset` |
| `make lane-place`, `make top-place` | Flow of each level to detailed placement |
| `make lane-final`, `make top-final` | Each level to its repaired final database, netlist, parasitics and GDS |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the lane and then the top, and every own check on the final databases |
| `make handoff` | Hand-off views of both levels from their final databases (GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF, SDC) and a manifest under `build/handoff` |
| `make check-scan-lane`, `make check-scan-top`, `make flat-timing`, `make clock-report-lane`, `make clock-report-top` | Own checks on the routed levels |
| `make check-reset-x` | Four-state reset simulation in Icarus |
| `make pictures` | Placement and congestion pictures of both placed levels under `build/pictures` |

Build results go to `build/`, which may be a link to a cache folder. Each
stage is redone when the content of its inputs changes.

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
