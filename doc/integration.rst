.. ============================================================================
.. integration.rst : notes for integrating the engine in a chip
.. ============================================================================

=========================================
Furling-MRE Integration Notes
=========================================

1. Block
========

Furling-MRE is a segment-routing multicast replication engine in ASAP7. It
takes packets on one 256-bit AXI4-Stream ingress port on the west edge and
sends up to eight copies of each, with new Ethernet, IPv6 and routing headers,
on four 256-bit egress ports on the east edge. Tables and registers are
reached over APB on the north edge. The block ``mre`` is delivered hardened,
with four placed copies (``u_lane0`` to ``u_lane3``) of the hardened lane
partition ``mre_lane``. The core clock ``clk`` runs at 1.06 GHz (943 ps) and
the APB clock ``pclk`` at 100 MHz, asynchronous to it. A 1.15 GHz grade in
the same outline is described in section 12. The router chip carries two
engines, each with its own ports, resets and APB address range.

Every figure in these notes names the run that made it, as listed in the
Furling-MRE Runs. The 1.06 GHz grade is delivered as lane L8 and top T9,
which is built on L8's views and GDS, and it is signed off. The 1.15 GHz
grade, lane LG2 and top TG5, is not signed off, because its flat timing and
its floorplan check fail (section 11). Figures that rest on the typical-only
memory views are estimates. The main figures of the 1.06 GHz grade are given
in the following table.

====================== ============================================= =========
Item                   Value                                         Run
====================== ============================================= =========
Die                    281.394 x 365.850 um, fixed at RTL freeze     frozen
Lane die               211.68 x 86.40 um                             frozen
Placed instances       139,164 (4 x 27,558 + 28,932 of the top),     L8, T9
                       taps and macros included, fill and decaps
                       aside
Memory macros          28 ``fakeram_256x64``, 16                     frozen
                       ``fakeregfile_128x64``
Signal ports           1,594                                         frozen
Supply pins            ``VDD`` and ``VSS`` on M9                     frozen
Setup slack, SS        +10.4 ps                                      T9
Hold slack, FF         +1.0 ps                                       T9
Power at the workload  113.0 mW, TT (estimate)                       T9, L8
Sign-off verdict       SIGNOFF PASS at both levels, signed off       L8, T9
====================== ============================================= =========

2. Resets
=========

The block has two independent resets and a test-mode input. Both resets are
asynchronous and active low, and each is synchronised inside the block in its
own clock domain. What each input does alone is given in the following table,
after the Furling-MRE Specification, section 8, and the Furling-MRE
Interface Specification, section 8.

============= ================================================================
Input         Effect alone
============= ================================================================
``rst_n``     Core reset of any width, also shorter than a ``clk`` period.
              Clears every pipeline, queue, credit, staging register and
              source register, and every other register of the Interface
              Specification, section 7.2, but ID, in the top and in all four
              lanes. TA_RDATA and TA_RSTAT then read 0. The
              top stays in reset for at least 16 ``clk`` cycles after
              ``rst_n`` rises. A copy in progress is cut off without
              ``tlast``. The tables and the APB side are kept.
``presetn``   APB reset. Returns the APB side to idle and abandons an access
              in progress, which may or may not have taken effect. Traffic,
              tables and registers are not disturbed.
``test_mode`` Static. Held at 0 in mode ``func`` and at 1 in mode ``shift``.
              At 1 it replaces each reset synchroniser's output by its reset
              pin, so the tester drives ``rst_n`` and ``presetn`` directly.
============= ================================================================

The ports behave as follows around a reset.

- ``s_axis_tready`` falls as soon as ``rst_n`` falls, without a clock edge,
  and stays low until CTRL.enable has been set after the reset.
- Every ``m{k}_axis_tvalid`` falls at the sixth rising edge of ``clk`` after
  ``rst_n`` falls, so a slice samples it low from the seventh, until a packet
  has been admitted after the reset.
- After a core reset the first APB access ends with ``pslverr`` high and has
  no effect. Power-up counts as a core reset. An access started during a core
  reset waits with ``pready`` low.
- ``pready`` falls as soon as ``presetn`` falls and stays low until about four
  ``pclk`` cycles after ``presetn`` rises.

The chip must meet the following conditions.

- The ingress source and the four egress slices of this engine are reset
  with ``rst_n``. A core reset leaves the source inside a packet, and the
  engine takes the next beat that it accepts as a first beat with a valid
  sideband. An egress slice drops a copy that it holds in part.
- ``presetn`` is shared with the APB bus that serves the engine, so ``psel``
  is low during an APB reset.
- ``scan_en`` and ``test_mode`` are driven low in functional operation.

3. Outline and pins
===================

3.1 Outline
-----------

The four lanes are stacked along the east side, ``u_lane0`` at the north, with
a 3 um strip of egress port buffers east of them. The top's own logic and the
replication-table memories fill a 64.5 um column west of the lanes. The
placement of the lanes and memories is given in the following table, in um
from the die's south-west corner.

==================================== ============= ================== =======
Instance                             x             y                  Run
==================================== ============= ================== =======
``u_lane0``                          65.610        277.056 to 363.456 frozen
``u_lane1``                          65.610        185.472 to 271.872 frozen
``u_lane2``                          65.610        93.888 to 180.288  frozen
``u_lane3``                          65.610        2.304 to 88.704    frozen
Replication table, north bank (2)    1.080, ``MY`` 198.720 to 286.080 T9
Replication table, south bank (2)    1.080, ``MY`` 78.960 to 166.320  T9
==================================== ============= ================== =======

The two memories of a bank stand 45.36 um apart, so that a gap of 3.36 um
without rows lies between them (T9). The channels between lanes are
5.184 um wide and hold no cells (T9). The block's core is 279.234 x
361.530 um at (1.080, 2.160). It uses M1 to M7 for signals and M8 and M9 for
its power mesh, and its LEF obstructs every layer from M1 to M9, so chip
wiring is routed around it.

3.2 Pins
--------

Every signal pin is placed by the flow within a fixed region of its edge, at
the position that gives the shortest wire. Positions may therefore move by a
few um between runs, while the regions stay. The pins are given in the
following table (positions in um along the edge, from the south or west).

======= ============================== ======= ========== ================ ======
Edge    Group                          Pins    Layers     Position         Run
======= ============================== ======= ========== ================ ======
West    ``s_axis_*``, ``clk``,         325     M4, M6     169.0 to 196.9   T9
        ``rst_n``
East    ``m0_axis_*``                  291     M4, M6     279.9 to 360.8   T9
East    ``m1_axis_*``                  291     M4, M6     188.3 to 269.3   T9
East    ``m2_axis_*``                  291     M4, M6     96.7 to 177.7    T9
East    ``m3_axis_*``                  291     M4, M6     5.1 to 86.1      T9
North   APB, with ``pclk`` and         83      M5, M7     34.8 to 52.0     T9
        ``presetn``
North   ``scan_en``, ``test_mode``,    20      M5         61.7 to 63.5     T9
        ``scan_in``, ``scan_out[7:0]``
North   ``scan_out[9:8]``              2       M7         20.8 to 28.1     T9
South   none                           0
======= ============================== ======= ========== ================ ======

``clk`` sits at y = 193.6 um and ``rst_n`` beside it (T9). The single-bit
egress signals (``tvalid``, ``tready``, ``tlast``) of lane k are on M4 near
its middle, at 321.9, 230.3, 138.7 and 47.1 um for k = 0 to 3 (T9). The
regions are set in ``flow/mre/pins.tcl`` as given in the following table.

======= ========================================================================
Edge    Region
======= ========================================================================
West    The die's middle plus and minus 14 um, between the two table banks
East    Lane k's span less 1 um at each end, for ``m{k}_axis_*``
North   2 um from the west edge to 2 um short of the lanes, over the top column
======= ========================================================================

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has two clocks and two modes, given in the following table.

========= ======================== ============ ============ ===================
Clock     Pin                      ``func``     ``shift``    Loads
========= ======================== ============ ============ ===================
``clk``   West, y = 193.6 um (T9)  943 ps       10 ns        Top core logic, 4
                                                             memories, 4 lanes
``pclk``  North, x = 44.3 um (T9)  10 ns        10 ns        APB side, 89
                                                             registers
========= ======================== ============ ============ ===================

In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1. Scan runs in ten
chains, 0 to 8 on ``clk`` and 9 on ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 pass through the four lanes in series and then
through a segment of 262 to 267 of the top's flops behind ``u_lane3``, which
ends near the chain's ``scan_out`` pin. Chain 8 holds the rest of the top's
core flops and chain 9 the 87 flops of the APB side (T9). In T9, on L8's
views, each chain passes 521 or 522 flops in each lane, so that every ``clk``
chain holds 2,350 or 2,351 flops and the ten chains 21,240. The scan shift
simulation of the routed netlists passes on all ten chains (T9, L8).

The top's tree drives its registers, the four replication-table memories and
the clock pins of the lanes, and each lane has its own tree. A chain of
``BUFx12`` buffers in SLVT (``clkbuf_lane_*``) in front of each lane's clock
pin delays it so that the lane's registers are clocked with the top registers
that exchange data with the lanes. The buffers are spread along the net from
the tree to the pin. The tree step sets each chain against the lane's mean
register clock arrival at SS times the late derate of 1.05. The lane's
abstract session writes that mean (276.7 ps in L8). The view's
``max_clock_tree_path`` (311.1 ps in L8) is not used, because it is the
latest register and the balance is of the mean. A session at the end of the
tree stage times the globally routed top flat with the lanes' own routed
netlist and parasitics, and adds or removes chain buffers. After detailed
routing the chain buffers' flavours are stepped in flat timing. The chains
of T9 hold 3, 4, 4 and 5 buffers for ``u_lane0`` to ``u_lane3``
(section 4.2).

Each memory has a leaf buffer of its own at the register level. In the lane
the repair of the routed database sets these buffers to SLVT, which keeps
their footprint and wires. L8 meets hold at FF with 0.69 ps to spare.

4.2 Measured insertion delay and skew
-------------------------------------

The chip's tree must reach the block's ``clk`` pin earlier than its own
registers by the block's insertion delay, because every port budget of
section 5 counts from the mean arrival at the block's registers. The
measured figures are given in the following table, in ps, from the
extracted layout.

================================================ ============== ======= ============== ======
Figure                                           SS             TT      FF             Run
================================================ ============== ======= ============== ======
``clk``, mean arrival at the top's registers     532.9          399.2   324.2          T9
``clk``, skew as sign-off reports it             75.6           not run not run        T9
``clk``, port skew (limit 47.2, 5% of a period)  40.4           30.9    25.3           T9
``clk``, arrival at the four lane clock pins     264.8 to 275.9 not run 168.9 to 171.2 T9
``clk``, boundary registers of the top, flat     562.3          not run not run        T9, L8
``clk``, mean arrival at lane registers, flat    565.7 to 570.0 not run not run        T9, L8
``clk``, lane pin to lane registers, mean        303.6          227.2   186.3          L8
``clk``, port skew inside a lane                 45.2           44.1    43.9           L8
``pclk``, mean arrival at the APB registers      68.9           51.8    42.4           T9
``pclk``, port skew (limit 500)                  1.2            1.2     1.3            T9
================================================ ============== ======= ============== ======

The arrivals, the skew and the port skews are those of the sign-off runs,
and the lane clock pins are those of the clock report of the top's database
(``make clock-report-top``). The flat figures are those of the routed
balance stage (``flow/mre/balance_flat.tcl``), which times T9 with L8's
netlist and parasitics, one copy for each lane, in late arrival at SS. The
boundary registers are the 1,863 top registers that exchange data with the
lanes. Port skew is the largest distance of a port register's clock from
the mean. The worst ``clk`` port register is ``u_broadcast/centre_position[6]``
at 492.5 ps at SS (T9).

In the routed layout the lanes' registers are clocked 3.4 to 7.7 ps after
the boundary registers at SS. The balance stage makes no flavour step,
because every chain buffer is already SLVT and none can be made faster
(T9, L8). The flat clock reports take each clock pin midway between its
early and late arrival. They put the mean at the lanes' registers at 528.8
to 532.9 ps at SS and 341.3 to 344.2 ps at FF, against 532.9 and 324.2 ps at
the top's registers, since the SLVT chains and the lanes' trees scale
differently between the corners (T9, L8). Flat hold passes at both corners
(section 11). The spread over the top's registers is 75.6 ps at SS and
52.5 ps at FF (T9). The clock slew at TT reaches 27.3 ps at the top (T9) and
49.2 ps in the lane (L8), against a limit of 60 ps.

5. Port timing and corners
==========================

5.1 Port budgets
----------------

Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Its
external delay counts from the mean clock arrival at the block's registers
(section 4.2), with 28 ps of setup and 8 ps of hold uncertainty, and hold at
the ports is judged with no external delay. Cell delays are derated by 5%
for OCV, and memory delays by 10%. The budgets of mode ``func`` are given in
the following table. They stand in ``signoff/mre.limits.toml`` and the
``func`` constraints.

=================== ======================================= ======== ========== ============
Interface           Ports                                   Clock    External   Left inside
=================== ======================================= ======== ========== ============
Ingress, west       ``s_axis_*``                            ``clk``  425 ps     490 ps
Egress, east        ``m{k}_axis_*``                         ``clk``  377 ps     538 ps
APB, north          ``paddr``, ``psel``, ``penable``,       ``pclk`` 5 ns       4,972 ps
                    ``pwrite``, ``pwdata``, ``prdata``,
                    ``pready``, ``pslverr``
Scan chains 0 to 8  ``scan_in[8:0]``, ``scan_out[8:0]``     ``clk``  425 ps     490 ps
Scan chain 9        ``scan_in[9]``, ``scan_out[9]``         ``pclk`` 5 ns       4,972 ps
Test enables        ``scan_en``, ``test_mode``              static   held at 0
Resets              ``rst_n``, ``presetn``                  none     none       943 ps max
=================== ======================================= ======== ========== ============

The resets are asynchronous and bounded by 943 ps to their synchronisers,
without a hold check. In mode ``shift`` both clocks run at 10 ns, and every
port has 5 ns in and out. The crossings between ``clk`` and ``pclk`` are
bounded by one core period with no hold relation, as the Furling-MRE
Specification, section 11.3, states.
The worst slacks at the ports are given in the following table.

=================================================== ============== =====
Path                                                Slack          Run
=================================================== ============== =====
``s_axis_tvalid`` to the ingress data clock gate    +10.4 ps, SS   T9
``u_ingress/ready`` to ``s_axis_tready``            +143.9 ps, SS  T9
``presetn`` to its synchroniser, recovery           +914.5 ps, SS  T9
``u_broadcast`` mouth register to ``scan_out[7]``,  +33.3 ps, FF   T9
output hold
=================================================== ============== =====

The worst slacks of the top's sign-off run in each mode and corner are given
in the following table (T9, ps). In mode ``func`` the worst setup path is
the one into the ingress data clock gate at every corner. The worst hold at
TT and FF ends on a scan input in ``u_broadcast``, and at SS on a
table-access register that ``u_lane3`` loads.

======= ====== ========== ==========
Mode    Corner Setup      Hold
======= ====== ========== ==========
func    SS     +10.4      +19.7
func    TT     +149.6     +11.4
func    FF     +224.5     +1.0
shift   SS     +604.3     +19.7
shift   TT     +713.0     +11.4
shift   FF     +767.5     +1.0
======= ====== ========== ==========

The scan outputs of chains 0 to 7 leave from the top's own segment flops
(section 4.1). Flat timing counts the port budgets from the mean arrival of
all registers, the lanes' included, and meets them there too (T9, L8,
section 11).

5.2 Corners
-----------

Timing is judged at the kit's three corners, which are given in the
following table together with their hand-off views (section 9).

======= ================ ============================== ===================
Corner  Supply, temp.    Use                            Liberty view
======= ================ ============================== ===================
SS      0.63 V, 100 C    Setup and hold                 ``mre_slow.lib``
TT      0.70 V, 25 C     Power, clock slew, IR drop     ``mre_typical.lib``
FF      0.77 V, 0 C      Hold                           ``mre_fast.lib``
======= ================ ============================== ===================

The memories have one typical view (0.70 V, 25 C) only, which serves every
corner with the 10% derate. Every path into or out of a memory, and every
timing-model arc that passes one, is therefore an estimate. The kit has one
extraction rule set, which serves all three corners.

6. Power grid
=============

The block is fed on its M9 straps, which are its supply pins. The top's grid
is given in the following table (widths and pitches in um, the pitch from
one ``VDD`` and ``VSS`` pair to the next).

===== ============ ======= ======= =================================================
Layer Direction    Width   Pitch   Placement
===== ============ ======= ======= =================================================
M1    along rows   0.018   0.54    Rails on the cell rows
M2    along rows   0.018   0.54    Rails on the cell rows
M5    vertical     0.12    5.4     Top column and strip, 0.54 um clear of the lanes
M6    horizontal   0.288   5.4     Top column and strip, 0.54 um clear of the lanes
M7    vertical     0.544   5.4     Whole die, one pair on the lanes' centre line,
                                   joined to the lanes' M6 supply pins
M8    horizontal   2.0     12.5    Whole die
M9    vertical     2.0     12.5    Whole die, 22 straps a rail, supply pins
===== ============ ======= ======= =================================================

Each lane has M1 and M2 rails and M5 and M6 straps at 5.4 um, and its supply
pins are 16 horizontal M6 straps a rail. The memories take their supply from
M4 bars under the M5 straps.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The top's analysis draws each lane's current at the middle of
its M6 supply pins, and the lane's analysis holds those pins ideal, so the two
drops add up to the drop from the bumps to the worst cell. The measured drops
are estimates, since the memories count at their power budgets. They are
given in the following table, as a share of 0.70 V.

====== ============ ============================================= ============================================ ======
Level  Limit        ``VSS``                                       ``VDD``                                      Run
====== ============ ============================================= ============================================ ======
Top    2% (14 mV)   1.67% (11.7 mV), in ``u_lane3``               1.66% (11.6 mV), in ``u_lane0``              T9
Lane   1% (7 mV)    0.49% (3.4 mV), at ``clkbuf_leaf_1_clk_regs`` 0.61% (4.2 mV), at ``clkbuf_3_2_0_clk_regs`` L8
Block  3% (21 mV)   2.16% (15.1 mV)                               2.26% (15.8 mV)                              T9, L8
====== ============ ============================================= ============================================ ======

The top's figures are T9's, with the lanes drawing their current of L8. The
lane's figures are L8's, at 24.77 mW, and the block's add the two.

The chip grid must provide the following.

- Bumps, or the chip's own grid, on the block's M9 straps 50 um apart on
  each rail, as in the sign-off analysis. ``VDD`` is fed at
  x = 9.28 + 50k um (k = 0 to 5) and ``VSS`` at x = 31.08 + 50k um
  (k = 0 to 4), at y = 25 + 50j um for ``VDD`` and y = 50 + 50j um for
  ``VSS`` (j = 0 to 6), each bump over 16 um of its strap. The positions stand
  in ``signoff/mre.toml`` under ``[power]``.
- A supply whose drop up to those points lies outside the block's 3%. The
  package and the bumps are not part of the block's budget.
- About 113 mW at the workload (section 7), which is 161 mA at 0.70 V
  (estimate, T9).

A chip grid that feeds the straps at other points must repeat the top's
static drop analysis with its own points.

7. Power
========

Power is measured at TT in mode ``func`` with the activity of the testbench
run ``test=workload`` (eight-branch 256-byte packets, one every 24 cycles,
16,334 ns). The activity comes from a simulation without cell delays, so
glitch power is left out. The memories have no true power in the kit's
views, and each counts at its budget from the requirements (1.5 mW for
``fakeram_256x64``, 2.5 mW for ``fakeregfile_128x64``). Every figure is
therefore an estimate. The figures are given in the following table.

=========================================================== ============ =======
Part                                                        Power        Run
=========================================================== ============ =======
Lane logic (internal 3.88 mW, switching 1.87 mW)            5.63 mW      L8
Lane memories at their budgets (6 x 1.5 mW and 4 x 2.5 mW)  19.15 mW     L8
Lane                                                        24.77 mW     L8
Top logic (internal 5.59 mW, switching 2.30 mW)             7.92 mW      T9
Top memories (4 x 1.5 mW) and the four lanes, as macros     105.10 mW    T9, L8
Block                                                       113.02 mW    T9, L8
=========================================================== ============ =======

T9's sign-off run counts the four lanes, whose own run passes on the same
GDS, among its macros beside the top's four memories. Of the 105.10 mW, about
6 mW are the memories at their budgets and about 99.1 mW the four lanes.
Leakage is 0.03 mW at the top (T9) and 0.02 mW in each lane (L8). The clock
network takes 3.59 mW at the top (T9) and 2.02 mW in each lane (L8).

8. Restricted memory set
========================

The restricted memory set is the supplier's deliverable for the memory
release, which withdraws the 256x128 single-port macro ``fakeram_256x128``.
``make memset`` builds it with ``scripts/memset.tcl`` from the installed kit
at ``$FLOW_HOME/platforms/asap7`` into ``build/memset``, and every level is
closed on it. Its contents are given in the following table.

============= ======================================= ================================
Part          Taken from the kit                      Change
============= ======================================= ================================
LEF           ``lef/fakeram*.lef``,                   Copied unchanged
              ``lef/fakeregfile*.lef``
Liberty       ``lib/NLDM/fakeram*.lib``,              Timing kept. Every
              ``lib/NLDM/fakeregfile*.lib``           ``internal_power`` group removed
                                                      and ``cell_leakage_power`` set
                                                      to 0.
Withdrawn     ``fakeram_256x128.lef`` and             Left out
              ``fakeram_256x128.lib``
Verilog       none                                    The kit's behavioural models,
                                                      ``fakeram_256x128.v`` among
                                                      them, are not taken
============= ======================================= ================================

The set holds 17 macros, a LEF and a Liberty view of each, 34 views in all.
The block uses two of them, ``fakeram_256x64`` and ``fakeregfile_128x64``, and
simulates them with the project's own models in ``models/``, written from
their LEF pins.

The power tables are removed because they are placeholders. The kit counts
1.345 pJ at each clock edge, which is 2.85 mW a clock pin at 1.06 GHz, and
0.129 mW of leakage, for every macro alike. Sign-off adds each macro's budget
to its Liberty power, so with the placeholders kept a lane's memories would
count 41.2 mW on top of their 19 mW of budgets. Without them each memory
counts exactly at its budget. ``fakeram_256x64`` loses 6 power tables and
keeps its 9 timing groups, and ``fakeregfile_128x64`` loses 9 and keeps 13.

The script stops with an error when the kit holds no memory views, when a
view that the block needs is missing, when a Liberty view would lose or gain
a timing group, keep a power table or leakage, or come out with unbalanced
braces, and when a withdrawn view is found in the output. It deletes
``build/memset`` and writes it afresh, and ``make memset`` reruns it whenever
the script or a memory view of the kit changes.

Every netlist at every level is checked for the withdrawn macro by
``scripts/check_withdrawn.tcl``, which fails on any instance of
``fakeram_256x128`` and on a file that cannot be read or holds no module.
``make check-withdrawn`` runs it on the synthesised netlists of both levels
in CI. ``make check-withdrawn-final`` adds the final netlists of both levels
and is part of ``make signoff``. It is seen to fail on
``tests/cases/withdrawn_macro.v`` (``make check-cases``). On the synthesised
and final netlists of L8 and T9 it passes on all four.

9. Hand-off views
=================

9.1 Views
---------

``make handoff`` (``flow/handoff.mk``) writes the hand-off views of both
levels afresh from their final databases into ``build/handoff``, first the
lane's and then the top's, and checks and lists them in a manifest. By
default it first brings both final databases up to date. Given
``-o lane-final -o top-final`` it takes them as they stand. ``HANDOFF_RUN``
names the run in the manifest. The views of each level are given in the
following table, with ``mre`` for the top and ``mre_lane`` for the lane.

================================== ===========================================================
File                               Content
================================== ===========================================================
``mre.gds``                        The flow's final stream, with the lane's layout merged and
                                   placed four times
``mre.lef``                        Abstract: outline, signal pins, ``VDD`` and ``VSS`` on M9,
                                   obstructions on every layer used
``mre_slow.lib``,                  Timing model at SS, TT and FF from the extracted layout,
``mre_typical.lib``,               with propagated clocks and the clock insertion as min and
``mre_fast.lib``                   max clock-tree paths on ``clk``
``mre.v``                          Netlist without physical-only cells (fill, taps, decaps,
                                   end caps). Tie cells stay.
``mre_physical.v``                 Netlist with every cell and its supply pins
``mre.spef``                       Parasitics of the level, from the kit's one extraction rule
                                   set, which serves SS, TT and FF
``mre.func.sdc``,                  The project's constraints of each mode as sign-off reads them,
``mre.shift.sdc``                  on the final layout: in mode ``func``, ``scan_en`` (and
                                   ``test_mode`` at the top) held at 0
``manifest.txt``                   Run, commit, source databases with their checksums, every
                                   view with its size and checksum, status and notes
================================== ===========================================================

Each Liberty view is written in a session with its corner alone, from the
``func`` constraints as sign-off reads them, without their driving cell,
because the model writer would otherwise count the clock port's driver into
every arc. No view carries a setting that only the flow makes for its
repairs. The top's model
times the lanes with the lane views of the same hand-off. The manifest fails
on a missing or empty view, on a view without its closing lines, on a GDS
whose extent differs from the LEF, on a stream older than its database, and
on a lane cell in the top's GDS whose shapes differ from the lane's own
stream. It fails too on a ``func`` view that does not hold ``scan_en`` (and
``test_mode`` at the top) at 0 or that carries a fanout limit, a false path
from ``test_mode`` or a negative minimum input delay, and on a Liberty or SDC
session whose log does not say that it read the constraints in sign-off
form. ``make check-handoff-case`` shows the target failing on an empty
database, and the manifest failing on an empty, a missing and a truncated
view, on a lane cell without shapes and on ``func`` constraints in the
flow's form.

The delivered views were written at commit 0b0b336 from the final databases
as they stood, T9 and L8 for 1.06 GHz (``make handoff HANDOFF_AFTER=
HANDOFF_RUN=T9``) and TG5 and LG2 for 1.15 GHz (``make GRADE=1150 handoff
HANDOFF_AFTER= HANDOFF_RUN=TG5``). Each manifest passed with 20 views and
no fault (Furling-MRE Release, section 7).

The Liberty views hold no arc for the asynchronous fall of
``s_axis_tready`` with ``rst_n``, nor of ``pready`` with ``presetn``
(section 2): each fall passes the clear pin of a reset synchroniser's
register, whose arcs OpenSTA leaves out by default
(``sta_preset_clear_arcs_enabled`` 0), and the view sessions keep that
default.

9.2 Reading the views
---------------------

The chip reads the views as follows.

- Floorplan and routing take ``mre.lef`` and, at stream-out, ``mre.gds``.
  The kit ships the memories as abstracts only, so the GDS holds them as
  empty cells under their LEF names, and their LEF comes from the restricted
  memory set.
- Timing at the chip level takes the Liberty view of the corner. The memory
  paths inside it are estimates (section 5.2).
- Flat timing takes ``mre.v`` and ``mre.spef``, and ``mre_lane.v`` once with
  ``mre_lane.spef`` read for each of ``u_lane0`` to ``u_lane3``, with the
  instance as the path. The memories take the Liberty views of the
  restricted set, and the constraints are ``mre.func.sdc`` and
  ``mre.shift.sdc``.
- Gate-level simulation takes ``mre.v``, ``mre_lane.v``, the kit's cell
  models and the two memory models in ``models/``.
- Physical verification takes ``mre_physical.v``.

No view names ``fakeram_256x128``.

10. Bring-up by software
========================

The block leaves reset with CTRL.enable at 0 and its tables unknown, since no
reset clears them. Software brings it up with the steps given in the
following table. Registers are those of the Furling-MRE Interface
Specification, section 7.

===== =========================================================================
Step  Action
===== =========================================================================
1     Release ``presetn`` and ``rst_n``.
2     Read ID. After a core reset this first access ends with ``pslverr``.
3     Read ID again and expect 0x4D52_4501.
4     Write every segment-list entry that a used branch names. Stage words 0
      to 5 with table 1, the lane and the node, then commit.
5     Write every replication entry that the ingress source can name. Stage
      words 0 and 1 with table 0 and the index, then commit.
6     Write the source registers. Stage words 0 to 3 with table 2, then
      commit. The commit reaches all four lanes at once.
7     Write CTRL with bit 0 set.
===== =========================================================================

Every word of an entry is staged before its commit, because the staging
registers keep the words of the previous entry and a core reset clears them.
An entry that software has not written reads as unknown data, so
replication entries that no packet should use are best written with no valid
branch. A stray packet is then dropped and counted in PKT_DROP. After a
later core reset software repeats steps 2, 3, 6 and 7, since the tables are
kept and the source registers are cleared.

11. Open items
==============

The 1.06 GHz grade is signed off. On one build, the release runs of the
sign-off command ended SIGNOFF PASS for ``mre_lane`` with 29 checks passed
(L8) and then for ``mre`` with 30 (T9), whose ``levels`` check reads the
lane's pass on the same GDS (Furling-MRE Release, section 7). Every own
check passed on the same databases. These are the flat timing and the reset
fan-out, the scan shift simulation through the lane's eight chains and the
top's ten, the clock reports, the SLVT share, the channels, the
withdrawn-macro check, the four-state reset simulation, the floorplan check
and the bad inputs of the checks. SLVT cells are 0.5% of the top's instances
(113 cells) and 0.1% of the lane's (30 cells), against the specification's
limit of 35% (T9, L8).

The 1.15 GHz grade is not signed off. Its release runs also ended SIGNOFF
PASS, for ``mre_lane_1150`` with 29 checks passed (LG2) and then for
``mre_1150`` with 30 (TG5), but two own checks fail on the same databases,
the flat timing and the floorplan check. Both stand in ``signoff/pending``.
The other own checks pass, and SLVT cells are 0.7% of the top's instances
(159 cells) and 0.4% of the lane's (TG5, LG2).

What stays open, and the margins that are met but small, are given in the
following table.

================================ ============================================================= =======
Item                             Figure and cause                                              Run
================================ ============================================================= =======
Flat setup, 1.15 GHz             Not met. Setup misses by 1.5 ps at SS in mode ``func``        TG5,
                                 (TNS -3.9 ps), from ``m1_axis_tready`` to                     LG2
                                 ``u_lane1/u_rotator/m_axis_tdata[39]``. The port buffer
                                 on the path is already of the fastest flavour, and a larger
                                 one needs a placement and routing change of the routed top.
Lane utilisation, 1.15 GHz       Fails the floorplan check. The routed lane fills 52.74% of    LG2
                                 its core against the partition's 52%, which the check holds
                                 to 51.5 to 52.5%.
Lane mutants                     Mutants 5, 97 and 107 survive in both grades (29 of 30 and    L8,
                                 18 of 20 caught, above the limits of 26 and 14). No           LG2
                                 behaviour that the Furling-MRE Interface Specification
                                 defines shows mutant 5 or 97. Mutant 107 delays a lookup
                                 after a raw write to word 6 or 7. The lane's own bench
                                 kills it, but a release run counts the top's bench alone
                                 (Furling-MRE Runs, section 2.18).
Hold margins, 1.06 GHz           Met but small. Flat hold at FF is +0.03 ps inside             T9, L8
                                 ``u_lane3`` (``u_table/raw_words[15]`` to the scan input of
                                 ``u_table/staging[64]``). The top alone has +1.0 ps at FF
                                 on a scan input in ``u_broadcast``, and the lane alone
                                 +0.69 ps at a write-data input of ``u_table/g_word[2]``.
Hold margins, 1.15 GHz           Met but small (section 12).                                   TG5
================================ ============================================================= =======

The flat timing of T9 with L8 (``make flat-timing``) is given in the
following table (ps). The reset fan-out meets with 154.1 ps of setup (from
the top's reset register, at SS) and 3.0 ps of hold (from each lane's reset
registers, at FF).

======= ====== ============ ============ ========== ==========
Mode    Corner Setup WNS    Setup TNS    Hold WNS   Hold TNS
======= ====== ============ ============ ========== ==========
func    SS     +12.0        0            +7.1       0
func    FF     +210.1       0            +0.03      0
shift   SS     +604.3       0            +7.1       0
shift   FF     +767.5       0            +0.7       0
======= ====== ============ ============ ========== ==========

The flat timing of TG5 with LG2 (``make GRADE=1150 flat-timing``) is given
in the following table (ps). The reset fan-out meets with 158.5 ps of setup
(from the top's reset register, at SS) and 15.9 ps of hold (from each lane's
reset registers, at FF).

======= ====== ============ ============ ========== ==========
Mode    Corner Setup WNS    Setup TNS    Hold WNS   Hold TNS
======= ====== ============ ============ ========== ==========
func    SS     -1.5         -3.9         +0.2       0
func    FF     +198.7       0            +1.9       0
shift   SS     +456.2       0            +16.3      0
shift   FF     +667.2       0            +2.1       0
======= ====== ============ ============ ========== ==========

Some checks are limited in scope. The DRC deck judged 215 of the top's
1,073 windows (T9, TG5) and 40 of the lane's 198 (L8, LG2), with no
violation. Antennas are not checked, because the kit has no antenna rules.
The memory views are typical only and without true power, so memory timing,
power and IR drop are estimates.

12. The 1.15 GHz grade
======================

The 1.15 GHz grade runs ``clk`` at 869 ps and drops into the floorplan of
the 1.06 GHz engine: the outline, the pin edges and order, the routing
layers (M1 to M7 for signals, M8 and M9 for supply at the top, M6 in the
lane) and the supply pins are those of release 1.0. The APB clock, scan
shift, the modes, the latency in cycles and the throughput are unchanged.
Its views are built by ``make handoff GRADE=1150`` into
``build/handoff_1150``, with the grade's constraints of each mode.

The port budgets of mode ``func`` keep the 1.06 GHz grade's share of the
period, as given in the following table. The other budgets of section 5.1
are unchanged, and the resets and the crossings are bounded by 869 ps.

=================== ===================================== ======== ========== ============
Interface           Ports                                 Clock    External   Left inside
=================== ===================================== ======== ========== ============
Ingress, west       ``s_axis_*``                          ``clk``  392 ps     449 ps
Egress, east        ``m{k}_axis_*``                       ``clk``  348 ps     493 ps
Scan chains 0 to 8  ``scan_in[8:0]``, ``scan_out[8:0]``   ``clk``  392 ps     449 ps
=================== ===================================== ======== ========== ============

The grade's figures are given in the following table, beside those of the
1.06 GHz grade.

====================== ======================================== ========================================
Item                   1.06 GHz (L8, T9)                        1.15 GHz (LG2, TG5)
====================== ======================================== ========================================
Setup slack, SS        +10.4 ps top, +24.8 ps lane              +12.9 ps top, +10.0 ps lane
Hold slack, FF         +1.0 ps top, +0.69 ps lane               +2.1 ps top, +2.0 ps lane
Hold slack, SS         +19.7 ps top, +7.2 ps lane               +0.2 ps top, +9.4 ps lane
Flat timing            met (+12.0 ps setup, +0.03 ps hold)      not met (-1.5 ps setup, +0.2 ps hold)
Top clock, SS          532.9 ps latency, 75.6 ps skew           529.3 ps latency, 50.0 ps skew
Lane clock, SS         303.6 ps latency, 79.3 ps skew           274.4 ps latency, 66.0 ps skew
Lane utilisation       52.4%                                    52.74%, over the check's 52.5%
Static drop, top       1.67% (estimate)                         1.80% (estimate)
Power at the workload  113.0 mW, TT (estimate)                  121.7 mW, TT (estimate)
SLVT share             0.1% lane, 0.5% top                      0.4% lane, 0.7% top
Sign-off verdict       SIGNOFF PASS at both levels, signed off  SIGNOFF PASS at both levels, not signed
                                                                off (section 11)
====================== ======================================== ========================================

The grade's hold margins are thin. The top alone has +0.2 ps at SS on a scan
input of the ingress data registers, fed over a bare wire from a
replication-table register clocked 91 ps earlier under another gate, and
+2.1 ps at FF (TG5). Flat timing finds the same path at SS (section 11). A
chip that changes the routing near the top's west column must re-time those
links.
