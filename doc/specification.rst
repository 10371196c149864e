.. ============================================================================
.. specification.rst : design, floorplan and clocking of the engine
.. ============================================================================

=========================================
Furling-MRE Specification
=========================================

1. Design
=========

Furling-MRE is a segment-routing multicast replication engine for a
provider-edge router ASIC. The router chip carries two engines, one for each
half of its packet slices. Packets arrive already decapsulated on one 256-bit
AXI4-Stream port on the west edge, with a replication-segment index in the
sideband. The index selects one of 512 replication-table entries, and an entry
lists up to eight branches. Each branch names one of four lanes and one of 256
downstream nodes. A lane builds an Ethernet, IPv6 and segment-routing header
from the node's segment-list entry, splices it onto the payload and sends the
copy on its own 256-bit egress port on the east edge. Registers and tables are
reached over APB on the north edge.

Ports, formats, registers and the behaviour at the ports during a reset are
fixed by the interface specification.

The block is hardened in two levels, which are named in the following table.

======= ============ ======================== ============= =================
Level   Module       Instances                Own macros    Own instances
======= ============ ======================== ============= =================
Top     ``mre``      1                        4             about 18,000
Lane    ``mre_lane`` ``u_lane0`` to           10 each       about 28,000 each
                     ``u_lane3``, one GDS
======= ============ ======================== ============= =================

The main targets of the design are given in the following table.

===================== ========================================================
Item                  Target
===================== ========================================================
Process               ASAP7, OpenROAD-flow-scripts platform ``asap7``
Core clock ``clk``    1.06 GHz (943 ps) at SS, 0.63 V, 100 C with OCV, hold
                      also at FF
APB clock ``pclk``    100 MHz, asynchronous to ``clk``
Modes                 Functional (``func``) and scan shift (``shift``)
First-copy latency    At most 15 cycles, planned 12
Packet rate           One eight-branch 256-byte packet every 24 cycles
Memory macros         44 (28 ``fakeram_256x64``, 16 ``fakeregfile_128x64``)
Placed instances      About 130,000
SLVT cells            At most 35% of instances at every level
Lane utilisation      52%
Outline               Rectangle 1.3 times taller than wide
Channels              No wider than 12 um
Static IR drop        Within 3% per rail, 1.0% in a lane and 2.0% at the top
Layers                M1 to M6 in a lane, M1 to M7 at the top, M8 and M9 for
                      power only
===================== ========================================================

2. Block diagram
================

Data flows from west to east. The ingress port enters the top column at the
middle of the west edge. The ingress register takes the first beat and its
sideband, and the index addresses the replication table beside it. The
corrected entry waits in a four-entry dispatch queue. The dispatcher splits it
into one copy request for each branch of each lane, or a no-copy request for a
lane that has no branch, so every lane retires every packet in order. The
requests pass a register at each lane's mouth and enter the lane on its west
edge.

The payload takes a second path. From the ingress register every beat passes a
register at the column's centre and the register at each lane's mouth, and is
written into all four payload buffers at the same position.

Inside a lane the copy scheduler queues the requests and reads each node's
segment-list entry ahead of its copy. The header builder forms the header, and
the byte-lane rotator joins it with payload read from the payload buffer and
loads the egress register at the lane's east edge. The egress pins are buffered
in a strip of rows between the lanes and the east edge of the block.

Each lane returns a credit pulse when a request slot frees and a retire pulse
when a packet's payload is no longer read. The top counts them to track free
request slots and free payload-buffer space. Register and table accesses enter
on the north edge in the ``pclk`` domain, cross to the ``clk`` domain, and reach
the replication table directly or a lane over its ``ta_`` port.

3. Units
========

3.1 Top
-------

The top holds the following units.

================================ =============================================
Unit                             Function
================================ =============================================
Ingress and admission            Holds a first beat with ``s_axis_tready`` low,
                                 checks its length, reserves space in every
                                 payload buffer and one dispatch-queue slot,
                                 then accepts exactly the packet's beats.
                                 Checks ``s_axis_tlast`` against the length.
Payload broadcast                Registers every accepted beat at the column's
                                 centre and at each lane's mouth, and sends it
                                 to all four lanes.
Replication table                512 entries of two SEC-DED words on four
                                 ``fakeram_256x64``, in two banks by index bit
                                 8. Both words of an entry are read in one
                                 cycle and corrected in the next.
Dispatch queue and dispatcher    Four looked-up entries. Each lane takes the
                                 requests of the oldest entry in branch order,
                                 at most one a cycle, while it holds a credit.
                                 The dispatcher holds ``COPIES`` credits per
                                 lane.
Lane mouths                      One register on every lane port, at the
                                 lane's west edge.
APB side                         APB slave in the ``pclk`` domain. Holds an
                                 access with ``pready`` low until the ``clk``
                                 domain acknowledges it.
Register and table-access block  Registers, counters and indirect table access
                                 in the ``clk`` domain. Sends one table access
                                 at a time and waits for its acknowledge.
Reset generation                 Synchronises ``rst_n`` and ``presetn`` and
                                 stretches the top's core reset.
================================ =============================================

The APB side ends every access with exactly one termination, ``pready`` with
or without ``pslverr``, in the manner of the bus wrappers in Parametrisierbare
Busschnittstelle für IP-Cores, sections 3 and 4.

3.2 Lane
--------

Every lane holds the following units.

========================== ===================================================
Unit                       Function
========================== ===================================================
Input registers            One register directly behind every west-edge input
Payload buffer             128 beats of 256 bits on four
                           ``fakeregfile_128x64``, one 64-bit slice each.
                           Written by the broadcast and read by the rotator.
Segment-list table         256 nodes of six SEC-DED words on six
                           ``fakeram_256x64``, read in parallel
Copy scheduler             Holds up to ``COPIES`` requests, reads the segment
                           list of the next copy while the current one
                           streams, and starts copies back to back
Header builder             Forms the Ethernet, IPv6 and routing header of 54,
                           58, 94 or 98 bytes
Byte-lane rotator          Splices header and payload at 2-byte granularity
                           and sets ``tkeep`` and ``tlast``
Egress and skid registers  Drive the egress port. ``m_axis_tready`` loads
                           these two registers directly.
Source registers           Source MAC, source IPv6 address, hop limit and
                           traffic class
========================== ===================================================

The source registers are held in every lane and written over ``ta_`` to all
four lanes at once. This keeps 48 + 128 + 8 + 8 = 192 static wires off each
lane's west edge.

A copy must carry one value of each source field even when software commits
new values while the copy is being built. The header builder therefore samples
the source MAC, source IPv6 address, hop limit and traffic class into the
copy's own header registers when it starts the copy's header, and forms every
header beat from those registers.

A length of 0 or above 4,096 can never fit the payload buffer. The ingress
checks the length before it reserves anything and treats such a packet as a
length error, as the interface specification, section 2.3, states. Without
this check the ingress would wait for space that never frees, and it would
stop until the next reset.

4. Pipeline and latency
=======================

4.1 First-copy path
-------------------

Latency is counted as in the interface specification, section 4.3, from the
edge A at which the first beat of a packet is accepted. The first-copy path has
one register at every edge from A to A + 11, and the egress slice samples the
first beat valid at A + 12. The stages are given in the following table.

======== ======= ============================================================
Edge     Level   Stage
======== ======= ============================================================
A        Top     Ingress register takes beat 0 and its sideband
A + 1    Top     Replication-table macros of the selected bank sample the
                 address
A + 2    Top     Raw words registered beside the macros
A + 3    Top     Bank select and SEC-DED correction of both words
A + 4    Top     Dispatcher register with each lane's first branch
A + 5    Top     Register at the lane's mouth
A + 6    Lane    Lane input register
A + 7    Lane    Segment-list macros sample the node address
A + 8    Lane    Raw words, syndromes and flags registered by the macros
A + 9    Lane    SEC-DED correction
A + 10   Lane    Header builder register with beat 0 (header bytes 0 to 31)
A + 11   Lane    Rotator and egress register, ``m_axis_tvalid`` high
A + 12   Slice   First beat sampled valid at the egress port
======== ======= ============================================================

The requirement allows 15 cycles, so three cycles are left for stages found
necessary later. A stage added on this path is entered in the table above, and
the reference model and the RTL must agree with it cycle for cycle on every
lane.

A lookup that meets a table access on one macro waits one cycle (the interface
specification, section 7.4). Table accesses are at least 40 cycles apart, and
the two lookups of a packet are six cycles apart, so a packet meets at most one
access. Its latency is then 13 cycles.

4.2 Payload path
----------------

The payload takes the stages given in the following table.

======== =====================================================================
Edge     Stage
======== =====================================================================
A        Ingress register
A + 1    Register at the column's centre
A + 2    Register at each lane's mouth
A + 3    Lane input register
A + 4    Payload-buffer write
======== =====================================================================

A beat can be read from A + 5, since a beat is never read in the cycle in which
it is written. Beat 0 of a copy holds only header bytes, because the shortest
header is 54 bytes, so the payload is not on the first-copy path. The first
payload bytes leave in beat 1, which is loaded into the egress register at
A + 12 at the earliest, so the broadcast has seven cycles of slack. Later beats
follow at one a cycle on both sides. A copy that catches up with a pause of
the ingress waits with ``m_axis_tvalid`` low.

4.3 Admission
-------------

Admission follows the interface specification, section 2.2. ``s_axis_tready``
is driven from a register, because a path from the first beat's
``s_axis_tuser`` to ``s_axis_tready`` would have 943 - 425 - 425 - 28 = 65 ps,
which the two port buffers use up. The first beat waits at the port with
``s_axis_tready`` low, and its sideband is stable there because the source
holds it while ``s_axis_tvalid`` is high. The sideband is registered at the
port in the first cycle of the wait, and the length check and the space
comparison are made from that copy in the second, so that every path from an
``s_axis_`` port to a register passes at most two gates. The wait comes
before edge A, so it does not add to the latency.

5. Throughput
=============

The rate is set by the lanes. For the workload of the requirement (eight
branches with two on each lane, 256-byte packets and 98-byte headers) it is
derived in the following table.

=========================== ========================== ========
Quantity                    Derivation                 Value
=========================== ========================== ========
Bytes in a copy             98 + 256                   354
Beats in a copy             ceil(354 / 32)             12
Lane cycles per packet      2 copies x 12 beats        24
Ingress cycles per packet   256 / 32 beats + 2 waits   10
Lookups per packet          one entry                  1
=========================== ========================== ========

Each lane is busy in every cycle at this rate, so its two copies must follow
each other without an idle cycle. The scheduler therefore reads the next
copy's segment list and builds its header while the current copy streams. The
ingress is busy for 10 of the 24 cycles.

With ``COPIES`` = 2 one copy streams and one is prepared. When the streaming
copy's last beat is accepted, its credit returns and the dispatcher sends the
next request. In the stages of section 4 this loop holds ten registers: the
lane's credit output, the mouth, the dispatcher, the mouth, the lane input, the
segment-list address, the raw words, the correction, header beat 0 and the
egress register. The prepared copy streams for 12 cycles meanwhile, so the
rate holds at ``COPIES`` = 2 with two cycles to spare, and at every larger
value. The same margin absorbs a lookup delayed by one cycle by a table access.

``m{k}_axis_tready`` low stalls lane k only. The other lanes run ahead of it by
its ``COPIES`` queued requests plus the four-entry dispatch queue, and then
wait with it (the interface specification, section 3.1).

6. Memories
===========

6.1 Macros
----------

The design holds 44 macros from the restricted memory set. They are listed by
level in the following table.

=================== ============================= ======================== === ===== =====
Memory              Organisation                  Macro                    Top Lane  Total
=================== ============================= ======================== === ===== =====
Replication table   2 banks x 2 words x 256       ``fakeram_256x64``       4   0     4
Segment-list table  6 words x 256 nodes           ``fakeram_256x64``       0   6     24
Payload buffer      4 slices of 64 bits x 128     ``fakeregfile_128x64``   0   4     16
Total                                                                      4   10    44
=================== ============================= ======================== === ===== =====

The macros have the sizes and power figures given in the following table. The
kit's power is that of its Liberty views at 1.06 GHz, and the budget is that
of the requirements.

======================== =============== ========== ============ ==========
Macro                    Size (um)       Area (um2) Kit power    Budget
======================== =============== ========== ============ ==========
``fakeram_256x64``       16.72 x 42.00   702.24     2.98 mW      1.5 mW
``fakeregfile_128x64``   8.36 x 33.60    280.90     5.83 mW      2.5 mW
``fakeram_256x128``      16.72 x 84.00   1,404.48   withdrawn    none
======================== =============== ========== ============ ==========

Every macro is instantiated through a wrapper (``mre_sram_sp_256x64``,
``mre_sram_1r1w_128x64``). Both clock pins of the register file are tied to
``clk`` and its write mask is all ones. The kit's behavioural model of
``fakeregfile_128x64`` has the ports of a single-port memory, so the project
writes its own model from the pins of the LEF.

6.2 Rebanking
-------------

The memory release withdraws ``fakeram_256x128``, which holds 128 bits at each
of 256 addresses. Each such macro is replaced by two ``fakeram_256x64`` at the
same address, with one 64-bit codeword in each. Both are read in the same cycle
and their raw words are registered together, so the latency is unchanged. The
footprint is unchanged too, since two macros of 16.72 x 42.00 um cover the
16.72 x 84.00 um of one withdrawn macro. The replication table goes from two
macros to four and each segment-list table from three to six, which brings the
block from 2 + 4 x 3 + 16 = 30 macros to 4 + 4 x 6 + 16 = 44.

6.3 Restricted memory set
-------------------------

The restricted memory set is the kit's memory LEF and Liberty views without
any ``fakeram_256x128`` view. ``make memset`` builds it into the build folder,
and every level is closed on it. A project check fails on any netlist, at any
level, that instantiates ``fakeram_256x128``.

The Liberty views of the set keep the kit's timing and leave out its
placeholder power, both the internal power tables and the leakage value. The
kit counts 1.345 pJ at each clock edge, which is 2 x 1.345 pJ x 1.06 GHz =
2.85 mW for each clock pin, and 0.129 mW of leakage. Sign-off adds
``power.macro_mw`` to each macro on top of its Liberty power. With the
placeholder kept, a lane's macros would count 6 x 2.98 + 4 x 5.83 = 41.2 mW
plus the 6 x 1.5 + 4 x 2.5 = 19 mW of budgets. Without it, each macro counts
exactly at its budget. Power and IR-drop figures are estimates for that reason.

6.4 Protection and updates
--------------------------

Every table word is a (64,57) SEC-DED codeword, laid out as the interface
specification, section 5, states. Words are checked and corrected on every
read without software, as for the memories of LEON-1 Processor, First
Evaluation Results, sections 3.3 and 4. The raw words are registered beside
the macros and corrected in a cycle of their own. In a lane, each word's
syndrome and its corrected and uncorrectable flags are computed from the
macro's read data and registered with the raw word, because the six macros
span 130 um of the lane and the drop decision must combine all six words in
the next cycle.

An entry is written whole. Software stages its words and a commit writes all of
them in one cycle, since each word of an entry sits in its own macro at the
same address. A lookup therefore sees the old or the new entry, never a mix.
The source registers are shadowed the same way and take effect when their
commit is written. A raw write changes one word as given and is a diagnostic
access. A lookup and a table access never use one macro port in the same
cycle. The access is given the port and the lookup waits one cycle. The tables
are not cleared by any reset.

7. Clocks
=========

7.1 Clock trees
---------------

The block has the two clocks given in the following table.

========== ============= ============ ========= ================================
Clock      Entry         ``func``     ``shift`` Loads
========== ============= ============ ========= ================================
``clk``    West, centre  943 ps       10 ns     Top core logic, replication-table
                                                macros, the four lanes
``pclk``   North         10 ns        10 ns     APB side at the column's north
                                                end
========== ============= ============ ========= ================================

``clk`` enters at the middle of the west edge, beside the ingress pins
(y = 193.6 um, T7, T8). The top's tree feeds the top's registers, the four
replication-table macros and the clock pins of the four lanes, and each lane
has its own tree. Both trees have a ``BUFx24_ASAP7_75t_L`` root and
``BUFx12_ASAP7_75t_L`` buffers below it, and the tree builder clusters sinks
within a diameter of 25 um, at the top with at most 20 sinks a leaf. The
builder still left leaves at the top whose registers spread over up to 67 um
(T6). After the tree, such a leaf is cut at its widest gaps until each part
fits the 25 um, and every part but the first gets a copy of the leaf buffer,
driven from the same net and placed at the centroid of its registers. T8 cut
13 leaves and added 14 buffers.

A memory's clock pin loads as much as a leaf of registers, so each register
file and SRAM has a leaf buffer of its own. It is driven from the net above
the leaf of the nearest ungated register, so that the memory and the
registers around it see the same arrival. The buffer is placed across the
nearest pair of M5 supply straps that lies over rows, so that its rails meet
the via stacks at the buffer (L6, L8, T7, T8). In L5 the lane's worst ``VSS``
drop lay at such a buffer, at the far end of a short row between two payload
slices and 3.3 um from the only M5 pair over those rows.

In the lane, the repair of the routed database sets the memory leaf buffers
to SLVT, a flavour swap that keeps their footprint and wires. In L7 one such
buffer, placed across an M5 supply pair a few um from its memory, had 68 ps
of delay at FF, and three memory write-data inputs missed hold by up to 4 ps.
L8 meets hold at FF with 0.69 ps to spare.

The top's tree is balanced so that the lanes' registers and the top
registers that exchange data with the lanes (the boundary registers) see the
same arrival. A lane's clock pin is therefore reached earlier than a top
register by the lane's own insertion delay. That delay is the mean clock
arrival at the lane's registers at SS without derates, which the lane's
abstract session writes beside its views (276.7 ps in L8), times the late
derate of 1.05. The view's ``max_clock_tree_path`` (311.1 ps in L8) is not
used, because it is the latest register and the balance is of the mean. The
tree builder matches the lane pins to the delay only coarsely, so once the
tree is built each lane pin gets a chain of ``BUFx12_ASAP7_75t_SL`` buffers
in SLVT (``clkbuf_lane_*``). Buffers are added until the pin's arrival plus
the lane's insertion delay reaches the mean arrival at the boundary
registers at SS on placement estimates, within half the last buffer's delay.
The buffers of a chain are spread at equal steps along the line from the
tree's driver to the pin, so that no wire of the chain is long. In T8 the
tree step put the boundary registers at 582.3 ps and the lane's tree at
290.5 ps, and built chains of 2 to 5 buffers. T7 was built before these
changes, with the view's latest register and chains in LVT.

A session at the end of the tree stage routes the top globally and times it
flat at SS with the lanes' own routed netlist and parasitics. It adds or
removes chain buffers until each lane's mean register arrival comes nearest
the boundary registers'. After detailed routing, a balance stage times the
hierarchy flat at SS again. It steps the chain buffers one flavour at a
time, towards RVT to delay a lane and towards SLVT to speed it up, and keeps
each step that brings the lane's mean register arrival nearer the boundary
registers'. A flavour swap keeps the footprint, so the routing stands. A
chain built in SLVT can therefore be stepped two flavours slower. In T8 the
session at global routing found the lanes 1.8 to 24.7 ps early and added one
buffer in front of ``u_lane0`` and one in front of ``u_lane2``. The chains of
T8, timed flat with L8 after detailed routing, are given in the following
table, in ps of late arrival at SS, against 562.1 ps at the 1,863 boundary
registers.

=========== ======= ================= ================ ==========
Lane        Buffers Registers before  Registers after  Flavour
=========== ======= ================= ================ ==========
``u_lane0`` 3       566.4             566.4            SLVT
``u_lane1`` 4       567.4             567.4            SLVT
``u_lane2`` 4       569.1             569.1            SLVT
``u_lane3`` 5       564.8             564.8            SLVT
=========== ======= ================= ================ ==========

The lanes came out 2.7 to 7.0 ps after the boundary registers, and the
balance stage took no flavour step, because a chain already in SLVT cannot
be made faster. T7 had no session at global routing, and there routing left
the lanes 18 to 50 ps early, which chains of one or two LVT buffers could
not make up. The measured trees are given in the following table, in ps,
from the sign-off runs.

======= ============ ========= ============== ========= =====
Level   Latency, SS  Skew, SS  Port skew, SS  Slew, TT  Run
======= ============ ========= ============== ========= =====
Lane    303.6        79.3      45.2           49.2      L8
Top     532.9        76.4      41.7           27.0      T8
======= ============ ========= ============== ========= =====

``pclk`` enters on the north edge above the top column and clocks only the APB
side, so its tree is small. It is asynchronous to ``clk``.

7.2 Clock gates
---------------

Clock gates are explicit instances of ``mre_clock_gate``, a wrapper around the
kit's integrated clock gate (``ICGx1_ASAP7_75t_R``) with its test enable on
``scan_en``, so every gated register shifts in mode ``shift``. They gate wide
registers that load only with valid data: the per-copy header registers, the
rotator's holding registers, the raw-word registers beside the macros and the
data registers of the payload broadcast. Gated registers lie in the same
domain as the free ones, and the tree is balanced across both.

8. Resets
=========

8.1 Each domain alone
---------------------

The two resets are independent. What each does at the ports is given in the
interface specification, section 8. Inside the block they act on the units as
given in the following table.

=============================================== ============ ==============
Unit                                            ``rst_n``    ``presetn``
=============================================== ============ ==============
Ingress, broadcast, dispatch, lane mouths       Cleared      Not affected
Lanes, through their own ``rst_n``              Cleared      Not affected
Registers, counters, staging, source registers  Cleared      Not affected
Reset flag of the ``clk`` side                  Set          Not affected
Acknowledge and response of the ``clk`` side    Kept         Not affected
APB side                                        Not affected Cleared
Request address and data words                  Not affected Kept
Replication and segment-list tables             Kept         Kept
=============================================== ============ ==============

The APB side's registers are its state, the request, ``pready``, ``pslverr``
and ``prdata``. The acknowledge and response of the ``clk`` side are its
acknowledge, read-data and error-response registers (section 8.3).

8.2 Reset generation
--------------------

The core reset passes the stages given in the following table.

=========================== ==================================================
Stage                       Function
=========================== ==================================================
Synchroniser                Two flops with asynchronous reset, not scanned.
                            Asserts at once and releases two edges after
                            ``rst_n`` rises.
Two plain flops             Ordinary flops in the ``clk`` domain. They make the
                            assertion synchronous as well.
Lane reset register         One register at each lane's mouth, after the two
                            flops. Drives the lane's ``rst_n``.
Lane input register         The register behind the lane's ``rst_n`` port, from
                            which the lane fans its reset out
Stretch counter             Holds the top's reset for at least 16 cycles after
                            ``rst_n`` rises
Top reset register          Source of every synchronous reset of the top
=========================== ==================================================

Assertion is synchronous. A synchroniser asserts its output as soon as
``rst_n`` falls, at any point of the cycle. A register that takes a synchronous
reset as data could see it change inside its setup window, in the middle of a
table commit, and write a staged entry to a wrong index. Each synchroniser
output therefore passes two ordinary flops in its own domain, and every
synchronous reset of that domain is taken from the last of them or from a
register behind it. The reset is then timed as data, with one cycle from its
source register to every register that it resets, and only the synchroniser
flops have recovery and removal checks.

The top's reset is stretched. A lane is reset through the register at its
mouth and its own input register, two cycles after the two flops, and a pulse
that it launches reaches the top's logic two cycles later again. Without the
stretch, a core reset shorter than a cycle would reset the top at two edges
and release it while the lanes still send credit and retire pulses. The top
would count them on top of its reset values, which gives ``COPIES`` + 1
credits or more than 128 beats of free space. The top's reset is therefore
held until at least 16 cycles after ``rst_n`` rises. Every lane has then been
reset, and every pulse that a lane launched before its reset has arrived,
before the top runs again.

The lanes leave reset before the top and see only idle inputs, because the
mouth registers are held in reset with the top. After the top leaves reset,
traffic waits for ``CTRL.enable`` and a table access waits for an APB
handshake, so no request reaches a lane in its first cycles out of reset.

``presetn`` has its own synchroniser and two plain flops in the ``pclk``
domain. It needs no stretch, because the ``pclk`` domain exchanges only the
handshake with the ``clk`` domain, and each side waits for the other's
handshake signal to fall.

8.3 Access handshake across resets
----------------------------------

Every APB access crosses to the ``clk`` domain by a four-phase request and
acknowledge. The following rules keep an access whole across a reset of either
domain.

- A core reset sets a flag in the ``clk`` domain. The first request seen after
  it is answered with an error and not carried out, because its operands may
  have been cleared. The answer clears the flag.
- After a core reset the ``clk`` side takes no request until it has seen the
  request low.
- The acknowledge, read-data and error-response registers of the ``clk`` side
  are not reset by the core reset. They change only when a new request is
  carried out or refused. A read whose acknowledge is already in the
  synchroniser when the reset comes therefore returns its own data.
- The APB side raises a new request only while the synchronised acknowledge is
  low, also after an APB reset that abandoned an access, so the acknowledge of
  an abandoned access is never taken for a new one.
- The request's address and data words are not reset, because the ``clk``
  side may still be reading them when an APB reset comes.

8.4 Test mode
-------------

In ``test_mode`` each synchroniser output is replaced by its reset pin. The
tester then controls reset directly, and the synchroniser flops, which stay out
of the chains, have no effect.

9. Modes and scan
=================

The block has the two modes given in the following table.

========= =========== ============= ========= ========= =======================
Mode      ``scan_en`` ``test_mode`` ``clk``   ``pclk``  Port budgets
========= =========== ============= ========= ========= =======================
``func``  0           0             943 ps    10 ns     Section 11
``shift`` 1           1             10 ns     10 ns     5 ns in and out, every
                                                        port
========= =========== ============= ========= ========= =======================

Scan covers every register except the flops of the reset synchronisers, in ten
chains of one clock domain each. They are given in the following table.

========= ========= ==========================================================
Chain     Domain    Path
========= ========= ==========================================================
0 to 7    ``clk``   ``scan_in[i]``, chain i of ``u_lane0``, ``u_lane1``,
                    ``u_lane2`` and ``u_lane3`` in that order, segment i of
                    the top's core registers, ``scan_out[i]``
8         ``clk``   The remaining registers of the top's core logic
9         ``pclk``  Registers of the APB side
========= ========= ==========================================================

Each lane has eight chains of its own, stitched when the lane is hardened, and
the top joins them in series. The top's core registers are shared out so that
the nine ``clk`` chains are of equal length, and no ``clk`` chain may be longer
than 1.1 times their mean. The segments take the registers at the north end of
the top column, next to the scan ports, and chain 8 takes the rest. Each chain
therefore ends on a register of the top near its ``scan_out`` pin, which keeps
the functional-mode output path short. Flops are swapped and chains stitched
by location with the project's own OpenDB script, since ``scan_replace``
fails on ASAP7.
Every register that is scanned has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. No chain ends on the first stage of
a synchroniser. The scan ports are declared in the RTL with their outputs tied
low, are rewired by the scan step, and are listed under ``[[inserted]]`` in the
sign-off configurations. The links between lanes are checked for hold in the
flat timing run of mode ``shift``.

The chains as built are given in the following table. The top's segments are
sized from the lane chain lengths that the lane's views give, so T8, built on
L8's views, counts L8's lanes.

========= ================================== ================= ===========
Chain     Flops in the lanes                 Flops of the top  Run
========= ================================== ================= ===========
0 to 7    4 x 521 or 4 x 522 (2,084 or       262 to 267        T8, L8
          2,088)
8         none                               2,350 or 2,351    T8
9         none                               87                T8
All       16,692                             4,548             T8, L8
========= ================================== ================= ===========

Every ``clk`` chain holds 2,350 or 2,351 flops, 1.00 times their mean, and
the ten chains 21,240. The scan shift simulation of the routed netlists
passes on all ten chains (T8, L8). In T7 the last flop of each segment drove
its ``scan_out`` pin through buffers that placement had put on the former
path from ``u_lane3``, and flat setup missed there. Since commit 1284bfa the
stitch removes those buffers and places a new port buffer.

10. Floorplan
=============

10.1 Block
----------

The outline is a rectangle 1.3 times taller than wide. The four lanes are
stacked along the east side, ``u_lane0`` at the north and ``u_lane3`` at the
south, so that each egress port leaves its own lane's east edge. The top's
logic fills a column west of the lanes. Every top port needs a buffer of its
own and may not meet a lane pin directly, so a strip of rows between the lanes
and the east edge holds one buffer for each egress bit.

The first cut uses the estimates of section 13 and about 0.18 um2 a cell. It is
redrawn from the first synthesis, and the outline is fixed at RTL freeze. Its
main sizes are derived in the following table.

========================= ================================== ================
Quantity                  Derivation                         First cut
========================= ================================== ================
Block width               47 column + 230 lane + 3 strip     280 um
Block height              1.3 x 280                          364 um
Lanes and channels        4 x 87 + 3 x 5                     363 um
Edge margin               364 - 363                          1 um
Channel between lanes     plain, no cells, at most 12        about 5 um
Top column                47 x 364                           17,108 um2
Top column contents       4 x 702.24 + 18,000 x 0.18         6,049 um2 (35%)
Strip rows per lane       87 / 0.27                          322
Egress buffers per lane   256 + 32 + 1 + 1 + 1               291
========================= ================================== ================

The strip is about 3 um wide. A lane's span of it holds 322 rows, so each of
the lane's 291 egress buffers sits in a row beside its pin.

The outline was fixed at RTL freeze (commit 76be4ee). The block as built is
given in the following table, in um from the die's south-west corner.

========================= ========================================= ======
Item                      As built                                  Run
========================= ========================================= ======
Die                       281.394 x 365.850, 1.300 times taller     T7, T8
                          than wide
Core                      279.234 x 361.530 at (1.080, 2.160)       T7, T8
Top column                x = 1.080 to 65.610, 64.53 wide           T7, T8
Lanes                     x = 65.610 to 277.290, 211.68 x 86.40     T7, T8
                          each
Lane south edges          277.056, 185.472, 93.888 and 2.304 for    T7, T8
                          ``u_lane0`` to ``u_lane3``
Channels between lanes    5.184, without rows or cells              T7, T8
Egress buffer strip       x = 277.290 to 280.314, 3.02 wide         T7, T8
Margins at the die edge   2.304 south and 2.394 north of the lanes  T7, T8
========================= ========================================= ======

The column takes what the lanes and the strip leave of the core's width,
279.234 - 211.680 - 3.024 = 64.53 um, against the first cut's 47 um.

10.2 Lane
---------

Inside a lane the data flow runs west to east. The lane is sized for 52%
utilisation on its routed database, counted as cells, taps and macros over the
core area, without filler, as ``report_design_area`` and sign-off's
``utilisation_pct`` count it. The first cut is derived in the following table.

========================= ================================== ================
Quantity                  Derivation                         First cut
========================= ================================== ================
Segment-list macros       6 x 16.72 x 42.00                  4,213.4 um2
Register files            4 x 8.36 x 33.60                   1,123.6 um2
Macros                    4,213.4 + 1,123.6                  5,337.0 um2
Cells                     28,000 x 0.18                      5,040 um2
Core for 52%              (5,337 + 5,040) / 0.52             19,956 um2
Lane core                 230 x 87                           20,010 um2
Utilisation               10,377 / 20,010                    51.9%
Segment-list row          3 x (2 x 16.72 + 10)               130.3 um
Register-file row         2 x (2 x 8.36 + 10)                53.4 um
Corridor between rows     87 - 42.0 - 33.6                   11.4 um
Macro-free east end       230 - 150                          80 um
========================= ================================== ================

The first placement on that core (L0) came out at 43.6%, so the core was
redrawn to 209.52 x 82.08 um, 304 rows, keeping every macro where the first
cut puts it. The row count is a multiple of 8 so that the macros' M4 pins land
on tracks when the macros are flush with either core edge. The lane as built
is given in the following table, in um from the lane's south-west corner.

========================= ========================================= ======
Item                      As built                                  Run
========================= ========================================= ======
Die                       211.68 x 86.40                            L6, L8
Core                      209.52 x 82.08 at (1.08, 2.16), 304 rows  L6, L8
Utilisation               52.42%                                    L8
Segment-list row          x = 16.092 to 146.482, y = 2.160 to       L6, L8
                          44.160
Register-file row         x = 16.092 to 69.542, y = 50.640 to       L6, L8
                          84.240
Channel within a pair     10.0                                      L6, L8
Corridor between rows     6.48                                      L6, L8
Macro-free east end       x = 146.482 to 210.600, 64.1 wide         L6, L8
========================= ========================================= ======

The macros stand at the positions given in the following table, the lower
left corner of each placed macro (L6, L8). Each instance ends in
``.u_sram/u_macro``.

============================ ====================== ====== ======== ========
Instance                     Macro                  Orient x        y
============================ ====================== ====== ======== ========
``u_table/g_word[0]``        ``fakeram_256x64``     MY     16.092   2.160
``u_table/g_word[1]``        ``fakeram_256x64``     R0     42.822   2.160
``u_table/g_word[2]``        ``fakeram_256x64``     MY     59.562   2.160
``u_table/g_word[3]``        ``fakeram_256x64``     R0     86.292   2.160
``u_table/g_word[4]``        ``fakeram_256x64``     MY     103.032  2.160
``u_table/g_word[5]``        ``fakeram_256x64``     R0     129.762  2.160
``u_buffer/g_slice[0]``      ``fakeregfile_128x64`` MY     16.092   50.640
``u_buffer/g_slice[1]``      ``fakeregfile_128x64`` R0     34.452   50.640
``u_buffer/g_slice[2]``      ``fakeregfile_128x64`` MY     42.822   50.640
``u_buffer/g_slice[3]``      ``fakeregfile_128x64`` R0     61.182   50.640
============================ ====================== ====== ======== ========

The six segment-list macros sit against the south edge in three pairs, 15 um
from the core's west edge. The two macros of a pair face each other across a
10 um channel, the western one mirrored about its vertical axis (``MY``), so
that the pins of both face the channel. The pairs stand next to each other,
at most 0.02 um apart. The four payload-buffer register files sit against the
north edge at the west end, in two facing pairs of the same kind. The
correction, scheduler and header logic fill the north half east of the
register files. The rotator and the egress registers take the last 64.1 um,
which holds no macro.

Macros are flush with the core's north or south edge. None is rotated, because
their pins are on M4, which is horizontal. Their LEFs obstruct only M1 to M4,
so the west-edge buses cross the macros on M5 and M6. Rows stop 2 um from
every macro, and soft blockages reaching 3 um either side of the macro edge
keep cells out of the mouths of the macro channels.

10.3 Top column
---------------

The four replication-table macros sit against the west edge of the column, one
bank north and one south of the ingress pins, mirrored so that their pins face
east. Each bank stacks its two macros a whole number of 2.16 um row steps
apart, at least one step more than their height, which gives a pitch of
45.36 um and a gap of 3.36 um (T7, T8). The 3.0 um row halo leaves the gap
without rows. In T6 the macros of a bank abutted, the upper macro's lowest M4
pin lay 48 nm above the lower macro's M4 obstruction, and its wire broke the
spacing rule. The macros stand at the positions given in the following table, in um
from the die's south-west corner (T7, T8).

================================== ====== ======== ===================
Instance                           Orient x        y
================================== ====== ======== ===================
``u_rep_table/g_macro[1]``         MY     1.080    244.080 to 286.080
``u_rep_table/g_macro[0]``         MY     1.080    198.720 to 240.720
``u_rep_table/g_macro[2]``         MY     1.080    124.320 to 166.320
``u_rep_table/g_macro[3]``         MY     1.080    78.960 to 120.960
================================== ====== ======== ===================

The ingress pins lie between the banks, from y = 169.0 to 196.9 um (T7, T8).
The ingress register and the broadcast's centre register sit between the
banks at the middle of the edge, and the broadcast fans out north and south
along the column to the register at each lane's mouth. The APB side and the
reset synchronisers sit at the column's north end, under the APB and test
pins. The pins of every edge are listed in the Furling-MRE Integration Notes,
section 3.

10.4 Layers and power grid
--------------------------

Layers are used at each level as given in the following table.

====== ============= ================================ ========================
Level  Signal wires  Pins                             Supply
====== ============= ================================ ========================
Lane   M2 to M6      M4 and M6 horizontal, M5         M1 and M2 rails, M5 and
                     vertical                         M6 straps, pins on M6
Top    M2 to M7      M4 and M6 horizontal, M5 and     M1 and M2 rails, M5 to
                     M7 vertical                      M9 straps, pins on M9
====== ============= ================================ ========================

The top's M7 straps join the lanes' M6 supply pins. The M8 and M9 mesh is fed
at bump points 50 um apart on each rail, on every fourth strap of the rail.
The grids as built are given in the following table (widths and pitches in
um, the pitch from one VDD and VSS pair to the next). The lane's is that of
L6 and the top's that of T7 and T8.

====== ====== =========== ======= ======= ==========================================
Level  Layer  Direction   Width   Pitch   Placement
====== ====== =========== ======= ======= ==========================================
Lane   M1     along rows  0.018   0.54    Rails on the cell rows
Lane   M2     along rows  0.018   0.54    Rails on the cell rows
Lane   M5     vertical    0.12    5.4     Whole core, over the macros' M4 supply
                                          bars
Lane   M6     horizontal  0.288   5.4     Whole core, supply pins (16 a rail)
Top    M1     along rows  0.018   0.54    Rails on the cell rows
Top    M2     along rows  0.018   0.54    Rails on the cell rows
Top    M5     vertical    0.12    5.4     Column and strip, 0.54 um clear of the
                                          lanes
Top    M6     horizontal  0.288   5.4     Column and strip, 0.54 um clear of the
                                          lanes
Top    M7     vertical    0.544   5.4     Whole die, a pair on each lane's centre
                                          line, joined to the lanes' M6 pins
Top    M8     horizontal  2.0     12.5    Whole die
Top    M9     vertical    2.0     12.5    Whole die, supply pins (22 a rail),
                                          bumps on every fourth pair
====== ====== =========== ======= ======= ==========================================

Static drop analysis at the top draws each lane's current at the middle of
every one of its M6 supply pins, so one M7 pair straddles the lanes' vertical
centre line, which all four lanes share. The lanes' macro grid at the top has
a halo of 0.54 um, so the top's M5 and M6 straps stop 0.54 um short of the
lanes, whose edge strips their obstructions leave open. Straps there met the
lanes' own M5 and M6 and shorted VDD to VSS in T5. The memories take their
supply from M4 bars across their whole width, which the M5 straps passing
over them reach. Their macro grid has a 2 um halo in the lane and a 0.54 um
halo at the top. M7 is limited to 0.544 um by the kit's width table, and M8
and M9 to 2.0 um.

The static IR-drop limit of 3% per rail is divided between the levels, since
their drops add. A lane is allowed 1.0% and the top 2.0%, which at the typical
supply of 0.70 V is 7 mV and 14 mV. Each macro counts at its budget of section
6.3, so the measured drops are estimates. The lane's drop is 0.49% on VSS and
0.61% on VDD (L8). The top's is 1.67% on VSS and 1.66% on VDD with the lanes'
current (T8). The block's drop is therefore 2.16% on VSS and 2.27% on VDD,
within the 3%.

11. Timing budgets
==================

11.1 Block ports
----------------

Setup is timed at SS, 0.63 V, 100 C with OCV and 28 ps of uncertainty. Hold is
timed at both corners with 8 ps. Port budgets count from the mean clock
arrival at the registers (``at_mean_arrival``), and hold at ports is judged
with no external delay. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF. The budgets are given in the following table.

=============== ======== ================== ===================================
Interface       Clock    External delay     Left inside the block
=============== ======== ================== ===================================
Ingress, west   ``clk``  425 ps in and out  943 - 425 - 28 = 490 ps
Egress, east    ``clk``  377 ps in and out  943 - 377 - 28 = 538 ps
APB, north      ``pclk`` 5 ns in and out    10,000 - 5,000 - 28 = 4,972 ps
All, ``shift``  both     5 ns in and out    10,000 - 5,000 - 28 = 4,972 ps
=============== ======== ================== ===================================

11.2 Lane ports
---------------

Every lane port except ``clk`` and ``m_axis_tready`` has a register directly
behind it inside the lane, and the top registers the other side at the lane's
mouth. The lane's own budgets are given in the following table.

========================== ============================= =====================
Lane ports                 External delay                Left inside the lane
========================== ============================= =====================
West edge, in and out      500 ps                        943 - 500 - 28 =
                                                         415 ps
Egress outputs             377 ps plus the top wire,     to be measured
                           rounded up to 5 ps
``m_axis_tready``          377 ps plus the port buffer   538 ps less the port
                           and the top wire              buffer and wire
========================== ============================= =====================

The top's side of a west-edge path has the other 500 ps, from its mouth
register to the lane pin or back, which is far more than the short wire at the
mouth needs. Ready signals never cross the boundary with a register on both
sides. ``cq_`` uses credits, and ``m_axis_tready`` drives the egress and skid
registers directly. Flat timing of the routed hierarchy is the project's own
STA run and is the measure of truth. Inside a lane 6 ps of hold margin is kept
beyond the uncertainty, for the difference between the lane timed alone and
flat timing.

11.3 Crossings
--------------

The block has the clock-domain crossings given in the following table.

=================================== =========== ========== ==================
Signal                              From        To         Scheme
=================================== =========== ========== ==================
Request                             ``pclk``    ``clk``    Two-flop synchroniser
Acknowledge                         ``clk``     ``pclk``   Two-flop synchroniser
Address, write flag, write data     ``pclk``    ``clk``    Held, qualified by
                                                           the request
Read data, error response           ``clk``     ``pclk``   Held, qualified by
                                                           the acknowledge
``rst_n``, ``presetn``              pin         own domain Reset synchroniser
=================================== =========== ========== ==================

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period (943, since the SDC is in ps) with ``set_false_path -hold``. A held
word therefore arrives before the signal that qualifies it can pass its
synchroniser. There are no other crossings and no multicycle paths.

12. Verification
================

The top-level testbench takes the reference model as its scoreboard and checks
every copy's bytes, and the first-copy cycle on an idle engine. The lane is
tested where it stands. The runs are given in the following table.

====================== ==================================================== =============================
Run                    Content                                              Prints
====================== ==================================================== =============================
``test=latency``       Idle engine, every lane and header length            ``FIGURE first_copy_latency``
``test=workload``      Eight-branch 256-byte packets, 98-byte headers, two  ``FIGURE packet_interval``
                       branches per lane, activity for power
``test=lengths``       Mixed lengths up to 4,096 bytes filling the payload
                       buffer, short and long ``tlast``, lengths 0 and
                       above 4,096
``test=tables``        Table access and commits of entries in use under
                       full traffic, source-register commits during copies,
                       raw writes
``test=secded``        Single and double errors in both tables
``test=backpressure``  One egress port stalled for 2,000 cycles, then
                       random ``tready`` on every lane
``test=pauses``        Ingress pauses inside packets
``test=core_reset``    Core reset alone in mid-traffic, one shorter than a
                       cycle, one inside an APB command write, one while a
                       read is acknowledged, and an access in the first
                       cycle after
``test=apb_reset``     APB reset alone in mid-traffic and mid-access, and
                       an access in the first cycle after
====================== ==================================================== =============================

There are at most 12 runs, and together they must finish within 40 seconds.
The project's own scripts add a scan shift simulation through every chain and a four-state
simulation in which no control output is unknown after reset.

13. Size and parameters
=======================

The parameters of the design are given in the following table. ``COPIES`` is
set once, after the first synthesis, to bring the block nearest 130,000 placed
instances. The rates and the latency hold for every value in its range.

============================== ================ =============================
Parameter                      Value            Range
============================== ================ =============================
``COPIES``                     3                2 to 4, planned 3
Replication entries            512              fixed
Branches per entry             8                fixed
Segment-list nodes per lane    256              fixed
Payload buffer per lane        128 beats        fixed
Dispatch queue                 4 entries        fixed
============================== ================ =============================

The size of each level is given in the following table. Synthesised cells
are counted in the netlist of the flow's synthesis, placed instances in the
detailed-placement database, taps and end caps included. Both are at
``COPIES`` = 3.

================== ========= ================ ================ ======
Level              Estimate  Synthesised      Placed           Macros
                             cells            instances
================== ========= ================ ================ ======
``mre`` own logic  18,000    17,047           26,563           4
``mre_lane`` each  28,000    21,414           24,507           10
Block              130,000   102,703          124,591          44
================== ========= ================ ================ ======

The lane's synthesised size for each value of ``COPIES`` is given in the
following table. Each added copy in flight adds a set of per-copy header
registers and their multiplexers.

======== ==================== ===========================
COPIES   Lane cells           Block placed (estimate)
======== ==================== ===========================
2        20,853               about 122,000
3        21,414               124,591 (measured)
4        22,485               about 129,500
======== ==================== ===========================

``COPIES`` = 3 is chosen. At placement it gives 124,591 instances, and the
clock trees, hold repair and timing repair still to come add cells at both
levels: 8 to 24% of cell area between the scan netlist and routing is usual
for ASAP7 blocks of this size. ``COPIES`` = 4 would already stand at about
129,500 at placement and end further from 130,000 after routing. The placed
estimates for 2 and 4 scale the lane's placed count by its synthesised count.
The top's placed count includes 6,373 taps and end caps along the tall column
and the east buffer strip, which is why it exceeds the 18,000 estimate.

The counts above are from the first placement of each level. After the
ingress sideband was registered and the lane's SEC-DED flags were moved next
to the macros, the top holds 25,562 instances of its own and each lane
24,251, 122,566 in all at placement. As routed, with taps and macros and
without fill and decaps, the top holds 28,932 instances of its own (22,563
cells, 6,361 taps and 8 macros) and each lane 27,558, 139,164 in all (T8,
L8).

14. RTL freeze
==============

The RTL is frozen as of commit 76be4ee, the last commit that changed
``rtl/``. Both levels were routed, repaired and judged from it, and the
outline is fixed with it as given in the following table.

============ ================= ================= ===========
Level        Die (um)          Core (um)         Die area
============ ================= ================= ===========
``mre``      281.39 x 365.85   279.23 x 361.53   102,947 um2
``mre_lane`` 211.68 x 86.40    209.52 x 82.08    18,289 um2
============ ================= ================= ===========

A later change of function is made as an ECO on the frozen database, with
the RTL change kept as a patch, so that the frozen RTL and scripts still
rebuild the signed-off design.

15. Speed grade 1.15 GHz
========================

15.1 Grade
----------

The 1.15 GHz grade is the same engine, with the same RTL, function and
latency in cycles, built to run ``clk`` at 869 ps. It drops into the chip's
floorplan in place of the 1.06 GHz engine: the outlines, the pin edges and
order, and the routing and supply layers of both levels are those of release
1.0. The APB clock and scan shift stay at 10 ns. The grade is the flow
variant ``g1150`` of both levels (``make GRADE=1150``), with the limits of
its own specification in ``signoff/mre_1150.limits.toml`` and
``signoff/mre_lane_1150.limits.toml``. The 1.06 GHz grade is built and
signed off as before, from the same checkout.

The grade's budgets are given in the following table. The block's port
budgets keep their share of the period. The lane's are the project's own,
at the shares that the 1.06 GHz grade used.

================== =========== ============= =============================
Budget             1.06 GHz    1.15 GHz      Basis
================== =========== ============= =============================
Period ``clk``     943 ps      869 ps        specification
Ingress, west      425 ps      392 ps        specification
Egress, east       377 ps      348 ps        specification
Scan chains 0 to 8 425 ps      392 ps        as the ingress
Lane, west edge    500 ps      461 ps        same share of the period
Lane, east edge    397 ps      368 ps        the block's egress plus 20 ps
Memory power       1.5, 2.5 mW 1.63, 2.72 mW scaled with the clock
================== =========== ============= =============================

15.2 Clock gates
----------------

In the grade, the clock gates of both levels come off the tree builder.
Each gated net gets a tree of its own, and each gate is hung on the
register tree by a clock buffer of its own (``clkbuf_gate_*``). In the lane
every gate buffer sits on the root net of the register tree, and the free
registers' tree moves behind a delay buffer beside the root
(``clkbuf_regs_pad``). The lane's sample gate, whose tree is 30 ps shorter
than the others, hangs behind that delay buffer. At the top each gate
buffer sits on the register tree's net nearest to the gate whose arrival
suits it. The sizes and threshold flavours of the delay buffer, the gate
buffers and the gates are then chosen on a global route, so that every group
of gated registers sits nearest the mean of the free registers, and judged
on a fresh global route (Furling-MRE Design Review, item I8). Gates whose
trees are short take a larger or faster gate cell (``ICGx2`` and ``ICGx3``
at the top's replication-table gates). The 1.06 GHz grade keeps the tree
builder's macro tree for the gates.

15.3 Measured figures
---------------------

The grade's figures come from the lane run LG2 and the top run TG4 on it,
both rebuilt from an empty build folder (LG2 with the flow files of commit
1460c0e, TG4 routed with those of b2b28c5 and finished at ad5c71a), as
given in the following table beside release 1.0's. Figures that rest on the
memories' typical-only views are estimates.

============================== ====================== ======================
Figure                         1.06 GHz (L8, T8)      1.15 GHz (LG2, TG4)
============================== ====================== ======================
Lane setup, SS                 +24.8 ps               +10.0 ps
Lane hold, FF                  +0.69 ps               +2.0 ps
Lane clock latency, skew, SS   303.6 ps, 79.3 ps      274.4 ps, 66.0 ps
Lane port skew (limit)         45.2 ps (47.2 ps)      36.5 ps (43.5 ps)
Lane slew over the limit       none                   none
Lane utilisation               52.42%                 52.74%
Top setup, SS                  +8.3 ps                +12.5 ps
Top hold, FF; SS               +2.3 ps; +18.3 ps      +1.0 ps; +0.5 ps
Top register clock, SS         532.9 ps, 76.4 ps      530.0 ps, 50.6 ps
Flat setup, SS; hold, FF       +10.4 ps; +0.03 ps     +0.9 ps; +1.0 ps
Flat hold, SS                  +5.8 ps                +0.5 ps
Lane power at the workload     24.77 mW               26.74 mW (estimate)
Block power at the workload    113.0 mW               not recorded
SLVT share, lane and top       0.1%, 0.3%             0.4%, 0.7%
First-copy latency, interval   12 cycles, 24.00       12 cycles, 24.00
============================== ====================== ======================

The lane LG2 ends SIGNOFF PASS with the release bars. The top TG4 passes
the first 25 checks of its release run, timing among them, and DRC,
mutants and levels in a run of the rest; goals was not judged and no
single run gives it a verdict. Flat timing of the
routed hierarchy meets every mode and corner. The lane's utilisation
misses its target (section 15.4) (Furling-MRE Runs, sections 3.7 to 3.11; Furling-MRE Release,
section 5).

15.4 Open items
---------------

The top's goals check and a single-run verdict are owed. One own check
fails, the lane's utilisation, and the margins below are given for a chip
that takes the grade.

============================= =============================================================== ======
Item                          Figure and cause                                                Run
============================= =============================================================== ======
Lane utilisation              52.74% of the lane's core against 52% (the floorplan check      LG2
                              holds 51.5 to 52.5%). The repair to 60% of the slew limit
                              added 0.29 points over LG1. Area recovered off the
                              critical paths in the lane's repair closes it.
Hold margin at SS             +0.5 ps on a scan input of ``u_ingress/beat_data`` from         TG4
                              ``u_rep_table/g_macro[3].raw_word[15]``, a bare wire between
                              registers clocked 91 ps apart under different gates. The
                              final stage slowed three such links' launching registers.
Hold margin at FF             +1.0 ps at the top and flat                                     TG4
Top rebuild                   TG4 does not reproduce TG3, routed with the same flow files;    TG4
                              the cause is not known
============================= =============================================================== ======
