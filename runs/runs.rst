.. ============================================================================
.. runs.rst : table of flow runs and their records
.. ============================================================================

=========================================
Furling-MRE Runs
=========================================

1. Table of runs
================

Every flow run that decided something is listed in the following table. Slack
is at the SS corner with a 943 ps period, hold at FF, both in ps. Placement
figures use placement parasitics and ideal clocks, global-route figures the
global route's parasitics, and sign-off figures the extracted layout. T4's
setup figure is at placement (see its record). Figures that depend on the SRAM macros
rest on their typical-only views and are estimates.

===== ======== ========= ============== ======= ======== ====== ========== ===== ===========
Run   Level    Commit    Stage reached  WNS     TNS      Hold   Overflow   DRC   Area (um2)
===== ======== ========= ============== ======= ======== ====== ========== ===== ===========
L0    mre_lane 59752a4   placement      n/a     n/a      n/a    n/a        n/a   20,010 core
L1    mre_lane 2782a48   placement      +46.2   0        -12.1  0 (GRT)    n/a   17,198 core
L2    mre_lane 2782a48   clock tree     failed  failed   -62.9  n/a        n/a   17,198 core
T1    mre      2782a48   placement      -104.0  -526.5   n/a    n/a        n/a   100,951 core
T2    mre      7f9f2ea   placement      +97.4   0        n/a    n/a        n/a   100,951 core
L3    mre_lane 77193d0   placement      +44.2   0        n/a    0 (GRT)    n/a   17,198 core
T3    mre      77193d0   placement      +94.9   0        n/a    n/a        n/a   100,951 core
L4    mre_lane 59775ff   global route   +1.0    0        +6.0   0          n/a   17,198 core
L5    mre_lane f7aa8d5   sign-off       +10.7   0        +0.7   0          0     17,198 core
T4    mre      59775ff   global route   +4.7    0        -0.5   0          n/a   100,951 core
T5    mre      f7aa8d5   sign-off       -87.5   -504.8   -84.2  0          2 DRT 100,951 core
T6    mre      b750f76   sign-off       +7.1    0        +2.5   0          2 DRT 100,951 core
L6    mre_lane 1a9108f   sign-off       +10.3   0        -14.6  0          0     17,198 core
T7    mre      e10d16d   sign-off       +10.7   0        +5.8   0          0     100,951 core
L7    mre_lane c6b6300   sign-off       +24.9   0        -4.0   0          0     17,198 core
L7b   mre_lane f5546fe   final stage    n/a     n/a      n/a    n/a        n/a   17,198 core
L8    mre_lane f5546fe   sign-off       +24.8   0        +0.7   0          0     17,198 core
===== ======== ========= ============== ======= ======== ====== ========== ===== ===========

2. Records
==========

2.1 L0: lane at the first-cut outline
-------------------------------------

The lane was placed on the plan's first-cut core of 230 x 87 um. Its cells
came to about 3,330 um2 against the plan's estimate of 5,000 um2, so the
placed utilisation was 43.6% against the 52% target. The core was redrawn to
209.52 x 82.08 um (3,880 sites by 304 rows), keeping every macro where the
plan puts it. The row count is a multiple of 8 so that the memories' M4 pins
land on tracks when the macros are flush with either core edge. The cost is a
macro-free east end of 64.3 um instead of 80 um and a corridor of 6.48 um
between the macro rows instead of 11.4 um.

2.2 L1: lane placed on the redrawn outline
------------------------------------------

The lane was placed at 50.4% (8,666 um2 of 17,198 um2), with 24,507
instances including 3,245 taps and end caps. Global routing ran with no
overflow and used 24.5% of M2 to M6. The placed layout and the congestion map
are in ``runs/img/mre_lane_place.png`` and ``runs/img/mre_lane_rudy.png``.

Setup met at placement parasitics::

    worst slack max 46.24
    tns max 0.00

With global-route parasitics on the same placement, before repair, the worst
path was -95.1 ps (TNS -368 ps). It runs from the raw words registered beside
the six segment-list macros, through each word's syndrome and uncorrectable
flag, and through an OR over all six words into the scheduler's drop flags,
``ev_uncorr``, ``ev_corr`` and ``ta_rstat``. The six macros span 130 um of the
south edge, so the OR crosses the lane after a deep XOR tree. The fix is in
the RTL: each word's parity and syndrome flag is to be computed from the macro
read data and registered beside the macro with the raw word, so that the
next cycle only combines six registered flags.

2.3 L2: first lane clock tree
-----------------------------

The memory clock pins were moved onto the register tree, the constraints were
read again after the tree and setup was repaired. Hold repair then stopped at
its buffer limit (RSZ-0060) after 4,999 buffers. Before repair 2,749
endpoints failed hold, the worst by 62.9 ps, most of them the west input
registers (``access_wdata``, ``broadcast_data``) and scan links. The run is
kept as a failure. The next try frees the HB delay cells for hold and checks
the skew between gated and free branches before any repair.

2.4 T1: top placed with pre-tree lane views
-------------------------------------------

The top was placed on a 281.39 x 365.85 um die (height over width 1.3001),
with the four lanes stacked along the east edge, 5.18 um channels, a 3.02 um
east buffer strip and a 64.5 um top column. It holds 26,563 instances of its
own, 6,373 of them taps and end caps. The worst paths run from the ingress
sideband through the admission logic::

    Startpoint: s_axis_tuser[14] (input port clocked by clk)
    Endpoint: u_ingress/first$_SDFF_PN0_
                          425.0  425.0 ^ input external delay
                                 995.9   data arrival time
                                -104.0   slack (VIOLATED)

The 425 ps input delay leaves about 490 ps, and the path has eleven gate
levels of length check and space comparison. The fix is in the RTL: the
sideband is to be registered at the port while the first beat waits with
``s_axis_tready`` low, and the admission decision taken from the registered
copy. The packet rate allows one more admission cycle (10 of 24 cycles).

The lane views used here were written before the lane's clock tree, and they
give the lane clock pin a tree delay of 1,144.6 ps. Paths into and out of the
lanes are therefore not judged in this run. The placement report also shows
a slew of 722 ps against 320 ps on the core reset synchroniser's input gate,
which is not buffered yet.

2.5 T2: top placed with the registered ingress sideband
-------------------------------------------------------

The ingress sideband is now registered at the port while the first beat
waits, and the admission decision is taken from that copy one cycle later
(the packet waits two cycles instead of one, 10 of its 24 cycles at the
workload rate). Nothing else changed, and the lane views are still the
pre-tree ones of L1. The placed top meets setup at SS::

    tns max 0.00
    worst slack max 97.39

The top now holds 25,585 instances of its own (19,212 cells and 6,373 taps
and end caps), against 26,563 in T1: the ingress lost the 256 thermometer
flops that served the late sideband. The congestion estimate
(``runs/img/mre_rudy.png``) is highest along the column's east side, where
the broadcast and the request registers at the four lane mouths sit; routing
there will have to use M7 over the lanes. The slew of 727 ps against 320 ps
on the core reset synchroniser's input gate is still there, because repair
does not buffer the ``rst_n`` input net.

The table compares the two runs.

===================== ============ ============
Figure                T1           T2
===================== ============ ============
Setup WNS at SS       -104.0 ps    +97.4 ps
Setup TNS at SS       -526.5 ps    0
Own instances         26,563       25,585
===================== ============ ============

2.6 L3: lane with registered SEC-DED flags
------------------------------------------

Each segment-list word's syndrome and its corrected and uncorrectable flags
are now registered beside the macro with the raw word, so the drop decision
only combines six registered flags. The lane holds 24,251 instances (21,006
cells and 3,245 taps and end caps). At placement parasitics setup still
meets::

    tns max 0.00
    worst slack max 44.21

With global-route parasitics (``make lane-grt-timing``) the SEC-DED paths are
gone from the worst endpoints. Two endpoints still miss, both on the table
read-data register, fed from the source registers' read multiplexer over a
long wire that a small buffer drives::

    u_table/ta_rdata[49]  -59.93 (VIOLATED)
    u_table/ta_rdata[61]  -52.76 (VIOLATED)
         1   29.5  145.3   47.8  722.6 v u_table/place2788/Y (BUFx2_ASAP7_75t_L)
         1    0.7   30.6  228.8  951.5 v u_table/_6341_/Y (OA211x2_ASAP7_75t_L)

The worst slack with global-route parasitics moves from -95.1 ps (TNS -368
ps) in L1 to -59.9 ps (TNS -112.7 ps). The remaining misses are a wire that
placement-stage repair did not see, and timing repair after the clock tree
runs with global-route parasitics. Whether it closes them is not known until
the clock tree runs.

The table compares the two lane runs.

================================ ============ ============
Figure                           L1           L3
================================ ============ ============
Setup WNS, placement parasitics  +46.2 ps     +44.2 ps
Setup WNS, global route          -95.1 ps     -59.9 ps
Setup TNS, global route          -368 ps      -112.7 ps
Instances                        24,507       24,251
================================ ============ ============

2.7 T3: top on the views of L3
------------------------------

The top was placed again with the registered sideband of T2 and lane views
written from L3, still before the lane's clock tree. Setup meets at SS with
placement parasitics::

    tns max 0.00
    worst slack max 94.90

The top holds 25,562 instances of its own (19,189 cells and 6,373 taps and
end caps). Two scan inputs of broadcast mouth registers miss the 320 ps slew
limit by 0.2 ps, and the core reset synchroniser's input gate still sees
716 ps. Both are left to repair after the clock tree. Paths into and out of
the lanes are still not judged, for the reason given under T1.

2.8 L4: lane clock tree with a leaf buffer for each memory
----------------------------------------------------------

The tree of L2 was rebuilt in a scratch session and its register latencies
were read before any repair. At SS they spread from 310 to 428 ps. The gated
branches were tight (within 10 ps each, 328 to 363 ps), and the spread came
from the ungated tree. A memory clock pin loads 25 fF, as much as a whole
leaf of registers, and the leaves that had also taken memory pins in L2 ran
up to 90 ps late::

     66.8   84.8   88.9  336.8 ^ clkbuf_leaf_23_clk_regs/Y (BUFx12_ASAP7_75t_L)
            84.9    1.9  338.7 ^ broadcast_data[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Three changes followed. Each memory now gets a leaf buffer of its own, driven
from the net above the leaf that clocks the nearest ungated register, so it
sits at the registers' tree level without loading their leaf. The tree is
built from BUFx12 leaves of at most 25 um under a BUFx24 root, which kept the
ungated registers within 318 to 356 ps (10th to 90th percentile) in the
scratch runs. Hold repair may take the HB delay cells, which the platform
bars with every ``*xp*`` cell.

The tree then built and both repairs finished::

    cts_post: 10 memory leaf buffers on the register tree
    [INFO RSZ-0046] Found 2571 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2571 hold buffers.
    worst slack max 16.83
    worst slack min 4.67

Global routing needed ten extra iterations and ended with no overflow (25.8%
of M2 to M6 used). Repair with global-route parasitics took setup from -90.4
ps to +1.0 ps and added 288 hold cells (hold +6.0 ps, the flow's margin). The
design area is then 9,026 um2, 52% of the core.

================================ ============ ============
Figure                           L2           L4
================================ ============ ============
Hold endpoints before repair     2,749        2,571
Worst hold before repair         -62.9 ps     -42.1 ps
Hold cells added at the tree     4,999 (stop) 2,571
Setup WNS after global route     n/a          +1.0 ps
Hold WNS after global route      n/a          +6.0 ps
================================ ============ ============

2.9 L5: routed lane, its first whole sign-off run and the routed-database repair
--------------------------------------------------------------------------------

The lane of L4 was routed in 55 minutes on 8 threads. The router's first
pass left 9,262 violations, the first repair pass 1,097, and the last pass
none. Antenna checks found no violation. The first whole sign-off run on
that database failed on timing, one unread input, the RTL comparison and the
drop on VSS::

    fail setup/func/SS: -0.030811 ns (at least 0), u_scheduler/in_copy$_SDFFE_PP0P_/QN
         to u_header/beat_header[190]$_DFF_P_/D; 11 of 9098 endpoints miss, by 0.1097 ns in all
    fail hold/func/FF: -0.004066 ns (at least 0), access_node[5]$_DFF_P_/QN
         to u_table/g_word[2].u_sram/u_macro/addr_in[5]; 4 of 9098 endpoints miss
    fail drop/VSS: 1.0163 % (at most 1), 7.11 mV at clkbuf_memory_1 (31.86, 82.62)

Global routing had promised +1.0 ps, so detailed routing cost about 32 ps on
the header paths. A repair of the routed database was added ahead of the
final report. The first version sized and buffered as well, and rerouted the
215 nets it touched. The router's first pass over them grew to 406,626
violations at 30% and the run was stopped. The second version used
``repair_timing`` for threshold-voltage swaps alone. It met timing in the
flow, but with the incremental global router that the resizer needed, 59
nets of the swapped cells came out open at sign-off (``lvs`` and
``parasitics`` failed). The third version swaps flavours cell by cell with
``replace_cell``, walking back from each failing endpoint, and fails if any
cell moves or any net loses its wires. On the same database it made 32
cells faster and 5 slower::

    eco: 32 cells set to a faster flavour for setup
    eco: 5 cells set to a slower flavour for hold
    worst slack max 10.73
    worst slack min 0.66

Run in the final report's own session, that repair came out with the five
M2 shapes of ``gds/wires`` missing from the GDS and 2,963 corner-spacing
violations in ``routing``. Extraction rewrites the database's wires, and the
final report had written its database after the repair's extraction. The
repair now runs in a session of its own and writes its swaps, which the
final report applies to the database as routed. The whole sign-off run on
that database (``signoff run signoff/mre_lane.toml --record``) ends::

    SIGNOFF OPEN mre_lane (not signed off): 24 passed; open: rtl, structure, ir

Timing passes in both modes at every corner: setup +10.7 ps at SS, hold
+0.7 ps at FF. Routing, DRC, the traced LVS, grid, placement, clocks,
electrical limits, crossings, equivalence with the synthesised netlist,
gate-level simulation and mutants (27 of 30 and 18 of 20) pass. The three
open checks stand in ``signoff/pending``: ``test_mode`` has no load in the
lane, 987 registers are not matched to the RTL, and the VSS drop is 1.02%
against the block's 1%. The routed lane is in ``runs/img/mre_lane_final.png``.

The table gives the lane's figures before and after the repair.

=============================== ================ ================
Figure (sign-off)               Routed           Repaired
=============================== ================ ================
Setup WNS, func, SS             -30.8 ps         +10.7 ps
Setup TNS, func, SS             -109.7 ps        0
Hold WNS, func and shift, FF    -4.1 ps          +0.7 ps
Utilisation                     52.48%           52.48%
Power at the workload           24.75 mW         24.75 mW
VSS drop                        1.02%            1.02%
Clock latency, skew at SS       304 ps, 76 ps    304 ps, 76 ps
Port skew                       32.8 ps          32.8 ps
=============================== ================ ================

2.10 T4: top on views of the lane's clock tree
----------------------------------------------

The top was synthesised, placed, given its clock tree and routed globally
with lane views written from L4's clock-tree database
(``make top-route LANE_VIEW_STAGE=4_cts``), so that it could start while the
lane was being routed. Its sign-off reads views written afterwards from the
routed lane. Placement met setup (+4.68 ps, TNS 0). After the tree, the only
setup misses that repair left were the lanes' ``scan_en`` pins::

    final |  3 |  37 |  6 | 0 | 0 | +0.0% | -58.959 | -36907.7 | -145.1 | 3 | u_lane2/scan_en

The flow's constraints leave ``scan_en`` free and time it from the clock edge,
so that its tree fits in one core period. Sign-off holds it by case analysis
in both modes, so these paths are not timed there. Hold repair added 1,311
cells at the tree. Global routing ended with no overflow (19.2% of M2 to M7
used) and hold at -0.5 ps on one lane input before detailed routing.

Detailed routing ran on 8 threads and converged slowly: 9,487 violations
after the first pass, 1,788 after the second and 1,283 after the third.
The route ended after 64 passes with two metal-spacing violations on M4 at
the pins of two replication-table macros (``u_rep_table/g_macro[3]`` and
``[0]``, nets ``macro_rdata[128]`` and ``[64]``), and no antenna violation.

2.11 T5: routed top and its first whole sign-off run
----------------------------------------------------

The routed top of T4 went through the same repair as the lane and the final
stage with the routed lane's GDS merged (``make top-final
LANE_VIEW_STAGE=4_cts``). The repair's flow constraints leave ``scan_en``
free, so it chased those paths as well::

    eco: 226 cells set to a faster flavour for setup
    eco: 0 cells set to a slower flavour for hold

The lane views were then written from the routed lane (``make
lane-abstract``), and the whole sign-off run of the top read them. It passed
placement, grid, parasitics, corners, equivalence, the RTL comparison,
crossings, bench, gate-level simulation, coverage, mutants, power, sdc,
constrained and exceptions, and failed these::

    fail setup/func/SS: -0.087549 ns, scan_in[1] to u_lane0/scan_in[1]; 8 of 10986 endpoints miss
    fail hold/func/SS: -0.0842 ns, u_lane2/ta_rdata[6] to g_port[2].u_port/access_rdata[6]$_DFF_P_/D;
         215 of 10982 endpoints miss
    fail slew/func/SS: 682 pins over; worst u_resets/u_core_sync/_5_/B 0.7139 ns (at most 0.32)
    fail slew/func/TT: 94.629 ps (at most 60), u_dispatch/request_length[16]$_DFF_P_/CLK
    fail drop/VSS: 3.962 % (at most 2), 27.7 mV at u_lane3 (171.45, 45.477)
    fail unread_input: 34 unread inputs: s_axis_tkeep[0] ... s_axis_tuser[31:30]
    fail lef/mre_lane: 12 differences from the LEF that the layout was made with
    fail shorts: 1 shorts: VDD to VSS to the inside of u_lane0 to the inside of u_lane1
    fail rules/Metal_Spacing/M4: 2 (the two left by detailed routing)
    fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (141.93, 95.00) in mre ...
    SIGNOFF FAIL mre (not signed off): 19 passed; failed: structure, macros, routing, ir,
         drc, lvs, slack, clocks, electrical; open: levels

The DRC deck ran on 215 of the top's 1,073 windows and found 10 markers in
five rules of M5, M6 and V5 beside the south edge of ``u_lane2``, where the
top's grid meets the lane. The run read the pending list as it stood when it
started, before the top's rows were written, so every miss above counts as
a failure in it. The top's misses now stand in ``signoff/pending``.

Flat timing of the routed hierarchy (``make flat-timing``, both netlists and
each level's SPEF, one lane SPEF per instance) agrees with the hold misses
and shows their cause in the clock report (``make clock-report-top``). At SS
the top's registers are clocked at 600 ps on average, the lanes' at 477 to
523 ps, so paths from a lane into the top gain 77 to 123 ps of hold
requirement. The top's tree was built against views of the lane's
clock-tree database, which the routed lane does not match. The next run
builds the top against the routed lane's views, which ``make signoff`` does
by default, and delays the lane clock pins to the top's registers.

The table gives flat timing in ps.

======= ====== ============ ============ ========== ==========
Mode    Corner Setup WNS    Setup TNS    Hold WNS   Hold TNS
======= ====== ============ ============ ========== ==========
func    SS     -26.2        -107.9       -77.7      -11,102
func    FF     +128.3       0            -62.8      -5,859
shift   SS     +490.5       0            -77.7      -8,116
shift   FF     +711.3       0            -62.8      -4,551
======= ====== ============ ============ ========== ==========

The scan shift simulation of the routed netlists passes on all ten chains of
the top (21,200 flops, chain 8 with 4,461) and on the lane's eight. The top
holds 28,983 placed instances of its own (6,373 of them taps and end caps)
and each lane 24,600, 127,383 in the block, fill cells aside. SLVT is 0.3%
of the top's instances and 0.1% of the lane's.

2.12 T6: top rebuilt on the routed lane's views
-----------------------------------------------

The top was rebuilt from synthesis on the views of the routed lane (L5) with
the fixes that T5's reports called for (commits d62ca2c to b750f76, ``make
top-final TOP_CORES=12``).

*Grid.* The lanes' macro grid now has a 0.54 um halo. In T5 the top's M5 and
M6 straps ran through the edge strips of the lanes, which the lanes'
obstructions leave open, and met the lanes' own M5 and M6 there. That was
both the VDD to VSS short and the ten DRC markers beside ``u_lane2``. The
drop of 3.96% sat at the lanes' centres because static drop analysis draws a
lane's whole current at the middle of each of its M6 supply pins, so the
M7 straps nearest the centre line and the mesh above them carried 25 mW each.
Variants of the grid were solved on T5's placement with the same sources and
instance powers as sign-off, with the results given in the following table.

======================================================= ======= =======
Top grid (T5 placement, lanes at 24.75 mW each)         VSS     VDD
======================================================= ======= =======
T5: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 25 um   3.96%   3.85%
M7 pair on the lanes' centre line, lane halo            3.25%   n/a
and M8 and M9 at 12.5 um                                2.05%   2.19%
and M7 at 5.4 um                                        1.91%   2.10%
M7 at 5.4 um, M8 and M9 2.0 um at 12.5 um (T6)          1.67%   1.79%
M7 at 10.8 um, M8 and M9 2.0 um at 12.5 um              1.80%   1.87%
======================================================= ======= =======

M7 is limited to 0.544 um by the kit's width table, and M8 and M9 to 2.0 um.
On T6's own floorplan, with the lanes and memories alone, the grid read 1.70%
(VSS) and 1.79% (VDD).

*Lane clock pins.* After the tree, ``flow/mre/cts_post.tcl`` adds
``BUFx12_ASAP7_75t_L`` buffers in front of each lane's clock pin until the
pin's arrival plus the lane's clock-tree delay from its slow view (311 ps)
reaches the mean arrival at the top's core registers. Seven buffers were
added::

    cts_post: core registers at 553.4 ps, lane clock tree 311.0 ps
    cts_post: u_lane0 clock pin at 239.0 ps, registers at 549.9 ps
    cts_post: u_lane3 clock pin at 243.4 ps, registers at 554.4 ps

*Slew.* The 682 pins over the limit in T5 were scan enables, scan inputs and
flop outputs on wide nets, and ``test_mode``, which the flow held constant,
so that repair never buffered it (800 ps at the lane pins). On T5's worst
pins the placement estimate read 60% of the extracted slew, as the following
table shows.

============================================ ============= ==============
Pin (T5, SS)                                 Estimate (ps) Extracted (ps)
============================================ ============= ==============
``u_dispatch/g_slot[3].length[0]$_DFF_P_/SI`` 301.5        472.8
``u_ingress/beat_data[86]$_SDFF_PP0_/SE``      386.2        593.1
``u_broadcast/_2076_/A``                       280.9        458.3
============================================ ============= ==============

Repair now works to 60% of the slew limit (``SLEW_MARGIN`` 40,
``CAP_MARGIN`` 20) with a fanout of 16 in the flow's constraints, and
``test_mode`` is left free in the flow's constraints until the tree, so that
placement buffers it. The first start left it free without an exception and
reported a 4.2 ns miss from ``test_mode`` to ``pready`` through the reset
bypass, and the second a like miss from ``presetn``. Both were stopped, and
the run kept the second one's placement, with ``test_mode`` held at 0 from
the tree on. Clock leaves hold at most 20 registers.

*Flow.* Placement took 15 minutes, the tree 10 and global routing 23, with no
overflow (22.6% of M2 to M7 used, M7 22.3%). Hold repair added 1,527 cells at
the tree and 985 at global routing. Detailed routing took 94 minutes on 12
threads (11,112 violations after the first pass, 2,045 after the second) and
ended with the same two M4 spacing violations at the replication-table macro
pins as T4. The threshold-voltage repair of the routed database made 24 swaps
from register endpoints. A whole sign-off run then found one output port,
``scan_out[1]``, 17.6 ps short at SS on its way from ``u_lane3`` to the north
edge, and two pins 8 and 10 ps over the slew limit. ``eco.tcl`` walks back
from register pins only, so ``flow/mre/eco_ports.tcl`` now follows it in the
final stage and made 10 swaps along the failing port's path and 2 on the
slow pins' drivers.

The whole sign-off run on this database (``signoff run signoff/mre.toml
--record``) passed timing at every corner in both modes, the electrical
limits, IR drop, DRC on the deck's 215 windows, the traced LVS and the
lane's LEF, where T5 failed each of them. The lines that follow are from
its log::

    fail slew/func/TT: 86.957 ps (at most 60), g_port[1].u_port/lane_rst_n_out$_DFF_P_/CLK; 26 of 4552 pins over
    fail rules/Metal_Spacing/M4: 2 ... u_rep_table/macro_rdata[64] at 17.788 240.744 um,
         ... u_rep_table/macro_rdata[128] at 17.788 124.344 um
    fail pending/*: nothing fails under the pending row mre:drc:*: remove the row
    fail pending/shorts: nothing fails under the pending row mre:lvs:shorts: remove the row
    fail mre_lane: build/signoff/mre_lane/report.json says OPEN
    figures: ... power_mw=113.08 period_ns=0.943 setup_slack_ns=0.007147 hold_slack_ns=0.002503 ...

The run read the pending list from before the run, so the rows that no
longer fail counted as failures. A second whole run on the same database,
with those rows removed (a884984), ends::

    SIGNOFF OPEN mre (not signed off): 26 passed; open: routing, clocks, levels

It is open on the clock slew, the two routing violations and the lane's open
run. The clock
leaf ``clknet_leaf_52_clk_regs`` holds 16 lane-mouth registers spread over
67 um in y, despite the 25 um cluster diameter given to the tree builder.
The routing violations sit at the ``rd_out[0]`` pin of the upper macro of
each stacked pair of the replication table, 48 nm above the lower macro,
whose M4 obstruction reaches its top edge. Both need a new tree or
floorplan, which this run did not have time for.

The table compares T6 with T5.

=============================== ================ ================
Figure (sign-off)               T5               T6
=============================== ================ ================
Setup WNS, SS                   -87.5 ps         +7.1 ps
Hold WNS, SS                    -84.2 ps         +14.7 ps
Hold WNS, FF                    n/a              +2.5 ps
Pins over the slew limit, SS    682              0
Clock slew, TT                  94.6 ps          87.0 ps
IR drop, VSS and VDD            3.96%, 3.85%     1.68%, 1.66%
LVS                             1 short          clean
DRC (judged rules)              10 markers       0
Power at the workload           112.69 mW        113.08 mW
Own placed instances            28,983           32,566
SLVT share                      0.3%             2.5%
=============================== ================ ================

Flat timing (``make flat-timing``) now misses by 8.0 ps of setup on paths
out of the lanes and by 3.2 ps of hold at SS, as the table shows (ps).

======= ====== ============ ============ ========== ==========
Mode    Corner Setup WNS    Setup TNS    Hold WNS   Hold TNS
======= ====== ============ ============ ========== ==========
func    SS     -8.0         -11.6        -3.2       -3.3
func    FF     +156.8       0            -0.1       -0.1
shift   SS     +509.4       0            -3.2       -3.3
shift   FF     +731.6       0            -0.1       -0.1
======= ====== ============ ============ ========== ==========

The clock report gives the reason. With routed parasitics the top's
registers are clocked at 526.9 ps on average at SS, and the lanes' at 494.7
to 509.9 ps, where the tree's estimate had both at about 553 ps. The scan
shift simulation passes on all ten chains of the top and the eight of the
lane, and the four-state reset simulation, utilisation, channels (5.18 um),
SLVT share and withdrawn-macro checks pass. The routed top is in
``runs/img/mre_final.png``.

2.13 L6: lane with register states kept, memory leaf buffers under the grid
--------------------------------------------------------------------------

The lane was rebuilt from synthesis (``make lane-abstract LANE_CORES=6``, lane
files as at 1a9108f) with two fixes from L5's sign-off run.

*RTL comparison.* L5's ``rtl`` check left 987 of 4,128 registers unmatched
and 83 undecided. The names were not the cause. Synthesis had tied
``u_scheduler.rotation[0]`` to a constant (it has no reset and only ever loads
1) and merged ``slot_length_routed[2:0]`` into ``slot_length``. The RTL
reading keeps both as registers, which stay unknown until their first load,
so the next states of ``beat_keep``, ``offer_slot`` and ``slot_passed`` could
not be proved, and that spread through the header and rotator registers.
``flow/common/synth.tcl`` now runs the synthesis steps with ``-keepdc`` on
every optimisation (53 more cells, 0.1% of area, 4,173 registers). The check
passes::

    PASS  rtl  7 of 9 items passed
      fail pending/registers: nothing fails under the pending row mre_lane:rtl:registers: remove the row
      note: not a full proof: 11 of 13923 compare points rest on 20000 random cycles (u_table.staging[0], ...)

*VSS drop.* L5's worst point was ``clkbuf_memory_1`` (7.1 mV), a BUFx12 at
the far end of a 6 um channel row between two payload slices, 3.3 um from
the only M5 supply pair over those rows. The memory leaf buffers are now
placed across the nearest M5 pair over rows (``flow/common/cts_post.tcl``)::

    cts_post: clkbuf_memory_1 for u_buffer/g_slice\[1\].u_sram/u_macro at x 28.044, pin at x 34.000

The VSS drop fell from 1.02% to 0.47% (3.3 mV), and VDD from 0.99% to 0.54% (3.7 mV), with the M5 pitch unchanged.

*Flow.* The tree added 2,466 hold buffers, global routing 167 more, and
detailed routing took 74 minutes on 6 threads (1,196 violations after the
first pass, 0 at the end). The repair of the routed database made 18 setup
and 2 hold swaps. The lane's views now also give each scan chain's length
(521 or 522 flops), which the top's placement reads.

*Sign-off.* ``signoff run signoff/mre_lane.toml`` ended ``SIGNOFF FAIL`` with
26 checks passed. ``rtl`` and ``ir`` failed only on their pending rows, which
no longer fail. ``slack`` failed on hold at FF::

    fail hold/func/FF: -0.014572 ns (at least 0), bc_data[5] to broadcast_data[5]$_DFF_P_/D; 226 of 9118 endpoints miss, by 1.706 ns in all

Sign-off counts input budgets from the mean clock arrival of the routed tree
at each corner, 171.9 ps at FF, while the broadcast registers' leaf clocks
them at 226.0 ps. The flow's constraints, written when the tree was built,
time the inputs from one register (``u_table/staging[173]``) that then stood
at the mean, and its repair saw these paths met. The flow's constraints now
ask 25 ps more hold on every input (c6b6300), and sign-off and the views keep
0. That run is L7.

=============================== ================ ================
Figure (sign-off)               L5               L6
=============================== ================ ================
Registers unmatched (``rtl``)   987              0
Setup WNS, SS                   +10.7 ps         +10.3 ps
Hold WNS, FF                    +0.7 ps          -14.6 ps
IR drop, VSS and VDD            1.02%, 0.99%     0.47%, 0.54%
Clock slew, TT                  43.3 ps          49.5 ps
Port skew                       32.8 ps          36.7 ps
Power at the workload           24.75 mW         24.71 mW
Instances, fill and decap aside 27,855           27,161
Utilisation                     52.48%           52.19%
=============================== ================ ================

2.14 T7: top with split clock leaves, spaced macros, balanced scan chains and a routed clock balance
---------------------------------------------------------------------------------------------------

The top was rebuilt from synthesis on a frozen copy of L5's views
(``make top-final LANE_VARIANT=l5 TOP_VARIANT=t7 TOP_CORES=8``, top files as
at e10d16d), with the fixes that T6's sign-off and flat timing called for.
L6 was not yet routed when T7 started, so T7 cannot close the ``levels``
check, which needs the lane's run to pass on the same GDS.

*Macros.* The stacked replication-table words stand 45.36 um apart, a gap of
3.36 um, which the 3.0 um row halo leaves without rows.

*Clock leaves.* After the tree, a clock net whose sinks span more than the
25 um cluster diameter is cut at its widest gaps, each part with a copy of
the leaf buffer at its centroid::

    cts_post: clknet_leaf_58_clk_regs cut into 3 parts
    cts_post: 16 leaves cut, 18 leaf buffers added

*Scan.* The top's own ``clk`` flops are shared out: chains 0 to 7 take a
segment of 262 or 266 flops behind ``u_lane3`` and chain 8 keeps 2,345, so
that all nine ``clk`` chains hold 2,345 or 2,346 flops (chain 8 held 4,461).
The scan shift simulation of the routed netlists passes on all 10 chains
(21,200 flops).

*Lane clock balance.* The tree balanced the lane clock pins against the top
registers that exchange data with the lanes, on placement estimates::

    cts_post: boundary registers at 549.1 ps, lane clock tree 326.5 ps
    cts_post: u_lane2 clock pin at 222.7 ps, registers at 549.2 ps

Routed and timed flat with L5's netlist and parasitics, the lanes came out 18
to 50 ps early. The routed balance stage (``flow/mre/balance_flat.tcl``)
stepped the chain buffers to RVT, which the chains of one or two buffers
could not fully make up::

    balance: 1862 top registers at the lane boundary, clocked at 535.1 ps
    balance: u_lane2 registers at 485.5 ps before, 497.5 ps after, chain of 1: BUFx12_ASAP7_75t_R
    balance: u_lane3 registers at 517.0 ps before, 536.7 ps after, chain of 2: BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R

The tree's estimate put the lane clock pins about 60 ps later than routing
did (u_lane2: 222.7 ps at the tree, about 165 ps routed, with its own tree
from L5's netlist), against 14 ps for the boundary registers. The lane's
own tree agrees with its view (326.5 ps with the late derate, about 321 ps
flat on T6), so the difference lies on the top's side, most likely in the
estimate of the long clock nets from the top's leaves to the lane pins; the
view's clock pin load (24.2 fF) was not compared with the flat netlist. Flavour steps alone
cannot make up that much. The next top run needs a routed balance that can
add buffers, with an incremental route of the changed clock nets.

*Flow.* Placement took 13 minutes, the tree 7 and global routing 8, with no
overflow (13.7% of M2 to M7 used). Hold repair added 1,723 cells at the tree
and 136 at global routing (1,527 and 985 in T6). Detailed routing took 60
minutes on 8 threads, from 7,287 violations after the first pass to 0. The
repair of the routed database made 3 setup swaps and 20 swaps on output port
paths.

*Flat timing* (T7 with L5, ``make flat-timing``) meets hold at both corners
in both modes (+17.2 ps at SS, +0.7 ps at FF, where T6 had -3.2 and -0.1 ps)
and misses setup at SS by 5.1 ps at ``scan_out[6]``. The last flop of that
chain's segment drives the port through ten buffers that placement had put
along the old path from ``u_lane3``; the stitch now removes those buffers and
places a new port buffer (1284bfa), which T7 predates. Flat timing counts the
port budgets from the mean arrival of all registers, the lanes' included,
while the top's own sign-off counts from the top's registers, which passes
the same path. The reset fan-out meets with 166.9 ps of setup and 14.3 ps of
hold.

The whole sign-off run on this database (``signoff run signoff/mre.toml -D
variant=t7 -D lane=l5``) passed timing at every corner in both modes, the
clocks, routing, electrical limits, DRC on the deck's 215 windows and the
traced LVS. It ends::

    FAIL  clocks   fail pending/*: nothing fails under the pending row mre:clocks:*: remove the row
    FAIL  routing  fail pending/*: nothing fails under the pending row mre:routing:*: remove the row
    OPEN  levels   fail mre_lane: no run of its own has judged this GDS
    FAIL  record   fail power_mw: 13.74, recorded as 113.08 (within 2.26)
    SIGNOFF FAIL mre (not signed off): 26 passed; failed: routing, clocks, record; open: levels

``clocks`` and ``routing`` fail only on their pending rows, which no longer
fail. Since no lane run has judged L5's GDS with its current limits, the
run leaves the lanes out of ``levels``, of power and of the drop: its 13.74
mW, 0.52% drop, wire length and cell area are the top's own and cannot be
compared with T6's, which the ``record`` check flags. T6's 1.68% stands as
the top's drop with the lanes' current.

=============================== ================ ================
Figure                          T6               T7
=============================== ================ ================
Setup WNS, SS (sign-off)        +7.1 ps          +10.7 ps
Hold WNS, FF (sign-off)         +2.5 ps          +5.8 ps
Clock slew, TT                  87.0 ps          27.5 ps
Clock skew, port skew           n/a, 41.3 ps     57.8 ps, 23.4 ps
Router violations               2                0
Flat setup WNS, SS              -8.0 ps          -5.1 ps
Flat hold WNS, SS and FF        -3.2, -0.1 ps    +17.2, +0.7 ps
Longest ``clk`` scan chain      4,461            2,346
Own instances, fill aside       32,566           29,111
Buffers (BUF)                   8,558            4,536
SLVT share                      2.5%             0.3%
=============================== ================ ================

2.15 L7: lane with the flow's input hold margin
-----------------------------------------------

The lane was rebuilt from synthesis with the flow's 25 ps input hold margin
(c6b6300, ``make lane-abstract LANE_CORES=8``). The tree added 2,846 hold
buffers (2,466 in L6) and global routing 192, and detailed routing took 63
minutes on 8 threads to 0 violations. Its sign-off run met hold on every
input and missed hold at FF on three memory inputs::

    fail hold/func/FF: -0.003986 ns (at least 0), u_table/staging[145]$_SDFFE_PP0P_/QN to u_table/g_word[2].u_sram/u_macro/wd_in[17]; 3 of 9118 endpoints miss, by 0.009397 ns in all

The memory's clock came from ``clkbuf_memory_6`` with 68 ps of delay at FF,
against about 20 ps for a register leaf, since the buffer now sits across an
M5 supply pair a few um from the memory and drives two memory clock pins.
The gates between the flop and the memory pin were already RVT. In a
session on the routed lane, the memory leaf buffers in SLVT met hold at FF
(+0.7 ps) with setup at SS unchanged (24.9 against 24.8 ps there). The
repair of the routed database now sets them to SLVT first (a flavour swap,
wires kept), and L7's final stage was rerun with it (L7b).

L7b's sign-off run did not finish: the machine was shut down during it,
and the build folder with L7's databases was lost. The memory leaf buffers
in SLVT are judged in the next lane run from a clean build (L8).

2.16 Attempt: lane clock buffers added on the routed top
--------------------------------------------------------

To make up the lanes' early clocks in T7, a scripted session on T7's filled
database removed the fillers, added two BUFx12 buffers in front of
``u_lane2/clk`` and one in front of ``u_lane0/clk``, legalised them, routed
the changed nets incrementally and ran the detailed router. The router's
first pass left 172 violations after 28 minutes, and the run was stopped
after 58 minutes in its second pass, to leave the machine to L7. A routed
balance that adds buffers needs the changed nets' wires alone rerouted, or
the balance done at global routing, before the detailed route.

2.17 Continuous integration time
--------------------------------

``make ci`` now runs the bench, coverage and mutants at the top beside the
lane's flow through placement, the early runs and the own checks
(``make -j4``, each flow call held at ``-j1``). A clean clone of c6b6300
with an empty home folder passed ``.ci/run`` in 1,244 s (20.7 minutes),
beside an 8-thread lane run on the same 15 cores. Clean runs had taken 24 to
30 minutes with the parts in series.

2.18 Lane bench and the surviving lane mutants
----------------------------------------------

The lane's sign-off configuration runs a bench of its own on the lane's
ports (``tb/mre_lane_tb.sv``, five runs of 1,500 to 3,400 cycles) beside the
top's bench. It kills mutant 107: a raw write to word 6 or 7 must do nothing
(Furling-MRE Interface Specification, section 7.3) and must not delay a
lookup, and the mutant delayed it by one cycle. Mutants 3 and 23 sat in the
segment-list corrector's comparators for data positions 47 (word 4) and 41
(word 1); the top's secded run now plants a single error at every data bit
of every word and kills both. With both benches the lane kills 29 of 30 and
19 of 20 (18 of 20 by the top's bench alone, which is what a release
counts).

Two survive. Mutant 97 loads ``ta_rdata`` and ``ta_rstat`` on every cycle
instead of only on a read; at every read acknowledge both versions hold the
same value, and the interface specification (section 9) defines these
outputs only with ``ta_ack``. Mutant 5 inverts the reset value of
``broadcast_valid``: after reset the buffer rewrites the last beat it
received and its written end moves past it. Every beat is written again
before it is read, because the top sends a request only after its packet's
first beat is written (section 9), so the ports differ only for a request
that comes before its first beat, which the interface excludes. Neither is
an equivalent mutant, and neither is claimed as one.

2.19 L8: the lane from a clean build, its first SIGNOFF PASS
-------------------------------------------------------------

The build folder was empty: L8 is the lane's part of a whole ``make
signoff`` from a fresh clone (``make lane-final LANE_CORES=8`` at f5546fe,
whose lane inputs are those of the later commits). Its flow repeated L7
step for step, with the same 2,846 hold buffers at the tree, and its final
stage set the memory leaf buffers to SLVT (L7b's change). Stage times on 8
threads: synthesis 1.5 minutes, floorplan 2, placement 9, the tree 3,
global routing 9, detailed routing 53 and the final stage 5. The repair of
the routed database read::

    eco: before repair
    worst slack max 6.32
    worst slack min -7.40
    eco: 2 cells set to a faster flavour for setup
    eco: 2 cells set to a slower flavour for hold
    eco: after repair
    worst slack max 10.72
    worst slack min 0.69

The sign-off run (``signoff run signoff/mre_lane.toml -j 3 --out
build/signoff/mre_lane_l8``) passed every check::

    PASS  slack        36 of 36 items passed, 616 s
    PASS  clocks       10 of 10 items passed, 1316 s
    PASS  ir           2 of 2 items passed, 1550 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ================ ================
Figure                          L7               L8
=============================== ================ ================
Setup WNS, SS                   +24.9 ps         +24.8 ps
Hold WNS, FF                    -4.0 ps          +0.69 ps
Hold WNS, TT and SS             n/a              +4.7 ps, +7.2 ps
Clock latency (SS), skew        n/a              303.6 ps, 79.3 ps
Port skew (limit 47.2 ps)       n/a              45.2 ps
Clock slew, TT                  n/a              49.2 ps
Static drop VDD, VSS            n/a              0.61%, 0.49%
Power at the workload, TT       n/a              24.77 mW (19.15 in memories)
Utilisation                     n/a              52.42%
Wire length                     n/a              271,287 um
Instances, fill and decap aside n/a              27,558 (24,303 cells, 3,245 taps, 10 macros)
=============================== ================ ================

The worst hold at FF stays on the memory input of L7
(``u_table/staging[145]`` to ``u_table/g_word[2].u_sram/u_macro/wd_in[17]``)
with 0.69 ps to spare. Flat timing at the top reads hold inside a block a
few ps worse than the block alone, so the flat figures of the top run on
this lane decide whether that margin holds. Power and drop rest on the
memories' typical-only views and are estimates. The routed lane is in
``runs/img/mre_lane_l8_final.png``.
