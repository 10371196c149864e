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

![Placed top level: four lanes east, top column and replication table west](runs/img/mre_place.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and a whole sign-off run are still open (section "Status").

## Targets and measured results

Figures name the run in `runs/runs.rst` and the commit that made them.
Placement figures use placement parasitics and ideal clocks. Every figure
that depends on the SRAM macros rests on their typical-only abstract views
and is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| First-copy latency | at most 15 cycles, equal to the model | 12 cycles on every lane and header length, model 12 | bench, e8d2680 |
| Packet interval, 8 branches, 256 bytes | at most 24 cycles | 24.00 | bench, e8d2680 |
| Lane setup WNS at SS, placed | 943 ps period (goal at placement: WNS no worse than -47 ps) | +44.2 ps, TNS 0; -59.9 ps, TNS -112.7 ps with global-route parasitics | L3, 77193d0 |
| Top setup WNS at SS, placed | as above | +94.9 ps, TNS 0 | T3, 77193d0 |
| Placed instances | about 130,000 | 122,566 (4 x 24,251 + 25,562 own, taps included) | L3, T3 |
| Lane utilisation | 52% | 50.4% placed (sized for 52% routed) | L1 |
| SLVT share | at most 35% at every level | 0% at both levels, placed | L3, T3 |
| Outline aspect | 1.3 (1.295 to 1.305) | 281.39 x 365.85 um, 1.3001 | T3 |
| Channels between lanes | at most 12 um | 5.18 um, no cells | T3 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants, e8d2680 |
| Hold, both corners; routing; DRC; LVS; IR drop | see sign-off | not run yet | |

## Status

Closed:
- Specification, interface specification, integration notes and design
  review (`doc/`).
- RTL of both levels at full size, with `COPIES` = 3.
- Reference model and the self-checking testbench: 11 runs pass, and the
  mutant check catches every drawn mutant.
- Restricted memory set, constraints by mode for both levels, the flow to
  placement for both levels, and `signoff run --early` on both levels.

Open:
- The lane meets setup at placement parasitics (+44 ps) but misses by 60 ps
  on two table read-data endpoints with global-route parasitics, a long wire
  that repair after the clock tree has to close.
- The top's paths into and out of the lanes are not judged yet, because the
  lane views come from the lane before its clock tree.
- Lane clock tree: hold repair stopped at its buffer limit (RSZ-0060).
- Routing, GDS, flat timing, a whole sign-off run at every level, and the
  own scan shift simulation have not been run.
- `signoff/pending` lists every open sign-off item once a whole run exists.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the sign-off
command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | Test command: bench and mutants through `signoff`, the lane's flow through placement with its gate checks, `signoff run --early` on both levels, and the own checks with their bad cases |
| `make memset` | Builds the restricted memory set under `build/memset` |
| `make lane-place`, `make top-place` | Flow of each level to detailed placement |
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
