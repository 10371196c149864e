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

![Routed top level: four lanes east, top column and replication table west](runs/img/mre_final.png)

The design is **not signed off**. Both levels are routed to GDS and judged by
a whole sign-off run. The lane's run ends SIGNOFF OPEN on two listed items
(the RTL comparison and its VSS drop). The top's run (T6) ends SIGNOFF OPEN
with 26 checks passed, timing at every corner in both modes, the electrical
limits, IR drop, DRC and LVS among them. It is open on the clock slew of 26
register pins, two routing violations at replication-table macro pins and
the lane's open run (section "Status").

## Targets and measured results

Figures name the run in `runs/runs.rst` and the commit that made them. Every
figure that depends on the SRAM macros rests on their typical-only views and
is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| First-copy latency | at most 15 cycles, equal to the model | 12 cycles on every lane and header length, model 12 | bench, 30232d7 |
| Packet interval, 8 branches, 256 bytes | at most 24 cycles | 24.00 | bench, 30232d7 |
| Lane setup and hold, SS and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +10.7 ps at SS, hold +0.7 ps at FF | L5, f7aa8d5 |
| Lane routing, DRC, LVS (traced), antennas | clean | 0 router and 0 DRC violations; traced LVS and the routing rules pass; the kit has no antenna rules for sign-off | L5, f7aa8d5 |
| Lane static IR drop | at most 1% (block limit) | VSS 1.02% (7.1 mV), listed open | L5, f7aa8d5 |
| Lane power at the workload, SS | none set | 24.75 mW, of which 19.15 mW the memories at their budgets (estimate) | L5, f7aa8d5 |
| Lane clock | port registers within 30 ps or 5% of the mean | latency 304 ps at SS, skew 76 ps, port skew 32.8 ps (limit 47 ps) | L5, f7aa8d5 |
| Lane utilisation | 52% | 52.48% routed | L5, f7aa8d5 |
| Top setup and hold, SS, TT and FF, both modes | 943 ps (shift 10 ns), no negative slack | setup +7.1 ps at SS (scan_out[1] from u_lane3), hold +2.5 ps at FF, +14.7 ps at SS | T6, b750f76 |
| Top electrical limits | slew 320 ps, capacitance 23 fF | 0 pins over at every corner | T6, b750f76 |
| Top clock | slew at most 60 ps at TT | 87.0 ps on 26 pins, listed open | T6, b750f76 |
| Flat timing of the routed hierarchy | as above | setup -8.0 ps and hold -3.2 ps at SS, hold -0.1 ps at FF, func; listed open | T6, b750f76 |
| Top static IR drop | at most 2% | VSS 1.68% (11.7 mV at u_lane3), VDD 1.66% (estimate) | T6, b750f76 |
| Top routing, LVS (traced) | clean | LVS passes; two M4 spacing violations at replication-table macro pins, listed open | T6, b750f76 |
| Top DRC | no class beyond a stock block's | passes on the 215 of 1,073 windows that the deck drew | T6, b750f76 |
| Placed instances | about 130,000 | 130,966 (4 x 24,600 + 32,566 own, taps included, fill aside) | L5, T6 |
| SLVT share | at most 35% at every level | 0.1% in the lane, 2.5% at the top | L5, T6 |
| Outline aspect | 1.3 (1.295 to 1.305) | 281.39 x 365.85 um, 1.3001 | T6 |
| Channels between lanes | at most 12 um | 5.18 um, no cells | T6 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (3 points excluded with reasons) | bench, 30232d7 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at the top; 27 of 30 and 18 of 20 at the lane | 30232d7, L5 |
| Scan | every chain shifts | all 8 lane chains and all 10 top chains (21,200 flops flat) pass on the routed netlists | L5, T6 |

## Status

Closed:
- Specification, interface specification, integration notes and design
  review (`doc/`). RTL freeze at 76be4ee (specification, section 14).
- RTL of both levels at full size, with `COPIES` = 3, the reference model and
  the self-checking testbench of 12 runs, with 100% line and branch coverage.
- Both levels to GDS: clock trees, routing, a repair of the routed database
  by threshold-voltage swaps, GDS (the top with four copies of the lane's),
  and a whole sign-off run of each. The lane's run ends SIGNOFF OPEN with
  timing, routing, DRC and LVS passing. The top's run (T6) passes timing at
  every corner in both modes, the electrical limits, IR drop (1.68%), DRC,
  LVS and the lane's LEF.
- Own scripts: scan shift simulation, flat timing, clock reports, four-state
  reset simulation, utilisation and floorplan, channels, SLVT share and
  withdrawn macros, each seen to fail on its bad input. `make signoff`
  rebuilds both levels and runs the command and these scripts; it has not
  yet been run whole from a clean checkout.

Open:
- Top clock slew: 87.0 ps against 60 ps at TT on 26 pins. The tree builder
  put 16 sparse lane-mouth registers, 67 um apart in y, on one leaf buffer.
- Top routing: two M4 spacing violations at the `rd_out[0]` pins of the
  upper replication-table macro of each stacked pair, which lie 48 nm above
  the lower macro's obstruction. A gap between the stacked macros is the
  fix, at the next floorplan.
- Flat timing of the routed hierarchy misses by 8.0 ps (setup, out of the
  lanes) and 3.2 ps (hold) at SS, because the routed top clocks its
  registers 17 to 32 ps later than the lanes', where the tree estimate had
  them level.
- The lane's RTL comparison (`rtl`) leaves 987 registers unmatched, and its
  VSS drop is 1.02% against 1%, so the lane's run is open and with it the
  top's `levels` check. Each stands in `signoff/pending` with its cause.
- Chain 8 holds all 4,461 of the top's own core flops, twice the length of
  the chains through the lanes, so it sets the shift time.
- Five mutants survive in the lane's run, which kills 27 of 30 and 18 of 20
  (the limits are 26 and 14). Two of them (3 and 23, in the segment-list
  corrector at positions 6 and 7) survive the errors that the bench's
  secded run now plants at those positions on every lane, for a cause not
  yet found. The others (5, 97 and 107) have no targeted test.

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
