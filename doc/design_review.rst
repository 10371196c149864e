.. ============================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ============================================================================

=========================================
Furling-MRE Design Review
=========================================

The plan was worked through with concrete cases before design work, against
its floorplan, budgets, clock and power plans and its own hazards. A second
pass took the resets, the register handshake, header sampling and ingress
lengths. Every finding was shown with a failing case, and the design adopts its
fix. The findings are given in the following table, R1 to R10 from the first
pass and S1 to S5 from the second.

+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                   |
+======+================================================+==========+================================================+==============================+
| R1   | A registered ``s_axis_tready`` cannot depend   | High     | ``s_axis_tready`` comes from a register. The   | Testbench runs test=workload |
|      | on the waiting beat's length, and a path       |          | first beat waits while its stable sideband is  | (packet_interval at most 24) |
|      | through logic has only 943 - 425 - 425 - 28 =  |          | checked against every lane's space and a queue | and test=ingress             |
|      | 65 ps. Admitting only into empty buffers gives |          | slot, both are reserved, and ``s_axis_tready`` |                              |
|      | about one packet per 39 cycles against 24.     |          | rises for exactly the packet's beats           |                              |
|      |                                                |          | (specification, section 4.3).                  |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R2   | A 3 ns core reset during an APB command write  | High     | A core reset sets a flag, and the next request | Testbench run                |
|      | clears the staged address and data while the   |          | is refused with ``pslverr``. After a reset no  | test=core_reset_apb          |
|      | request stays high. The core carries out the   |          | request is carried out until the request has   |                              |
|      | command again and writes zeros to entry 0      |          | been seen low (specification, section 8.3).    |                              |
|      | without an error.                              |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R3   | A core reset after beat 40 of a 4,096-byte     | High     | The ingress source is reset with the engine    | Testbench runs               |
|      | packet leaves the source sending the rest,     |          | (integration notes, section 2). The ingress    | test=core_reset and          |
|      | which the engine takes as new packets with     |          | also checks ``tlast`` against the stated       | test=length                  |
|      | invalid sidebands.                             |          | length, counts a mismatch, pads or cuts every  |                              |
|      |                                                |          | copy and discards beats up to ``tlast``.       |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R4   | Words written one at a time let a lookup       | Medium   | The words of an entry are staged and committed | Testbench run test=tables    |
|      | between two writes see new and old words, all  |          | in one cycle, each in its own macro at the     |                              |
|      | valid codewords. A six-word segment-list entry |          | same address. The source registers are         |                              |
|      | stays mixed for at least 200 cycles.           |          | shadowed the same way. Raw writes remain as a  |                              |
|      |                                                |          | diagnostic (specification, section 6.4).       |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R5   | With ``m3_axis_tready`` low, lane 3's request  | High     | A four-entry dispatch queue between correction | Testbench run                |
|      | slots fill and the dispatcher stops while      |          | and dispatcher, with a slot reserved at        | test=backpressure            |
|      | packets are still admitted. Their looked-up    |          | admission. The other lanes run ahead by        |                              |
|      | entries have nowhere to wait and are lost or   |          | ``COPIES`` requests plus the queue             |                              |
|      | lock the engine.                               |          | (specification, section 5).                    |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R6   | With a register on both sides of the lane      | High     | ``m_axis_tready`` drives the egress and skid   | Testbench run                |
|      | boundary, the lane sees ``m_axis_tready`` a    |          | registers directly, and ``cq_`` uses           | test=backpressure, flat      |
|      | cycle late and overwrites a refused beat. The  |          | ``COPIES`` credits per lane (specification,    | timing of the                |
|      | dispatcher sees a full request queue two       |          | sections 5 and 11.2).                          | ``m{k}_axis_tready`` paths   |
|      | cycles late and sends into it.                 |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R7   | Every switching top port needs a buffer of its | High     | A strip of rows about 3 um wide east of the    | Top electrical check,        |
|      | own, but the lanes' east edges were the        |          | lanes holds one buffer per egress bit. The     | floorplan check in CI        |
|      | block's east edge, so the 1,164 egress ports   |          | outline becomes about 280 x 364 um             |                              |
|      | had no row for one.                            |          | (specification, section 10.1).                 |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R8   | Three facing pairs of segment-list macros need | Medium   | The pairs sit on the south edge from about 15  | Lane floorplan check in CI,  |
|      | 3 x (2 x 16.72 + 10) = 130.3 um, against a     |          | to 150 um, the register files on the north     | placed lane layout picture   |
|      | middle third of 230 / 3 = 76.7 um of the lane. |          | edge at the west end, and the last 80 um holds |                              |
|      |                                                |          | no macro (specification, section 10.2).        |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R9   | Sign-off adds ``power.macro_mw`` to the kit's  | Medium   | The restricted set's Liberty views keep their  | Power and ir checks at both  |
|      | placeholder power of 2.98 mW per               |          | timing and leave out the placeholder power,    | levels, macro power equal to |
|      | ``fakeram_256x64`` and 5.83 mW per             |          | and ``power.macro_mw`` gives 1.5 and 2.5 mW    | the budgets                  |
|      | ``fakeregfile_128x64``. A lane's macros would  |          | (specification, section 6.3).                  |                              |
|      | count 41 mW plus the budgets instead of 19 mW. |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| R10  | ``set_max_delay -datapath_only`` is not an     | Medium   | ``set_max_delay -ignore_clock_latency`` of one | ``signoff run --early`` in   |
|      | OpenSTA option, so the constraints of no mode  |          | core period with ``set_false_path -hold``,     | CI, constrained and          |
|      | could be read.                                 |          | each with its reason (specification, section   | exceptions checks            |
|      |                                                |          | 11.3).                                         |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| S1   | A core reset pulse shorter than a cycle resets | High     | The top's core reset is stretched to at least  | Testbench run                |
|      | the top at edges 1 and 2 but the lanes,        |          | 16 cycles after ``rst_n`` rises                | test=core_reset              |
|      | through two registers, at edges 3 and 4. A     |          | (specification, section 8.2).                  |                              |
|      | credit or retire pulse that a lane launches at |          |                                                |                              |
|      | edge 2 reaches a running top, which counts     |          |                                                |                              |
|      | ``COPIES`` + 1 credits or more than 128 beats  |          |                                                |                              |
|      | of space.                                      |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| S2   | A synchroniser asserts its output at any point | High     | Each synchroniser output passes two ordinary   | Crossings check, flat timing |
|      | of the cycle. A register that takes the        |          | flops in its domain, and every synchronous     | of the reset fan-out,        |
|      | synchronous reset as data can see it change    |          | reset is taken from the last of them           | testbench run                |
|      | inside its setup window in the middle of a     |          | (specification, section 8.2).                  | test=core_reset              |
|      | commit and write a staged entry to a wrong     |          |                                                |                              |
|      | index.                                         |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| S3   | A source-register commit between two beats of  | Medium   | The source MAC, IPv6 address, hop limit and    | Testbench run test=source    |
|      | one header sends a copy whose source address   |          | traffic class are sampled into the copy's own  |                              |
|      | is partly old and partly new.                  |          | header registers when its header is started    |                              |
|      |                                                |          | (specification, section 3.2).                  |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| S4   | A core reset that clears the core's read data  | Medium   | The read-data and error-response registers are | Testbench run                |
|      | while a read's acknowledge is in the           |          | not reset by the core reset and change only    | test=core_reset_apb          |
|      | synchroniser completes the read with cleared   |          | when a new request is carried out              |                              |
|      | data and no ``pslverr``.                       |          | (specification, section 8.3).                  |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| S5   | A length of 0 or above 4,096 never fits the    | High     | Such a length is a length error. It is         | Testbench run test=length    |
|      | payload buffer, so ``s_axis_tready`` never     |          | counted, and the packet's beats are accepted   |                              |
|      | rises and the ingress stops until reset.       |          | and discarded up to ``tlast`` with no lookup   |                              |
|      |                                                |          | and no reservation (specification, section     |                              |
|      |                                                |          | 3.2).                                          |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+

The testbench runs, the floorplan checks in CI and the early constraint runs
named above are run on every change. The routed levels have since been judged
by the flat timing, electrical, power, ir and crossings checks named above.
The flat timing run includes the reset fan-out of S2: every path from the
registered core reset, the top's ``core_rst_n``, the APB reset and each lane's
reset registers to the synchronous-reset registers, across the lane boundary,
at SS and FF. On T6 with L5 its worst setup slack is 139.3 ps and its worst
hold slack 17.2 ps. Besides the gates that hold ``s_axis_tready``, ``pready``
and the ingress acceptance low, the last synchroniser stage of the core reset
reaches five ingress registers and one clock-gate enable through the ingress
run gating. These paths meet timing with the rest, and no register that
writes a table or starts an APB request takes the synchroniser's output.

Two faults were found later by the testbench and fixed in the RTL. Both came
from the delay between a reset pin falling and the registered reset reaching
the logic, which the S2 fix adds. A beat could be accepted in that window and
then lost, and after a short ``presetn`` pulse an abandoned access answered
the master's next access with its stale data. ``s_axis_tready`` and
``pready`` are now held low from the moment the reset pin falls (testbench
runs test=core_reset and test=apb_reset).

Implementation changes
======================

Changes to the floorplan, the scan structure and the clock structure made
during closure were worked through in the same way, with concrete cases
against the requirements and a description of each change. They are given in
the following table.

+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| ID   | Change and failing case                        | Severity | Fix and finding                                | Covered by                   |
+======+================================================+==========+================================================+==============================+
| I1   | Scan chain 8 held all 4,461 of the top's own   | Medium   | The top's own ``clk`` flops are shared out:    | Scan shift simulation of the |
|      | ``clk`` flops, twice the length of the chains  |          | chains 0 to 7 take a segment of 262 or 266     | routed netlists, with chain  |
|      | through the lanes. A segment spliced behind    |          | behind ``u_lane3``, chain 8 keeps 2,345. When  | lengths and a 1.1 x mean     |
|      | ``u_lane3`` hands the last flop the buffers of |          | splicing, the buffers of the old path are      | check; top ``slack``         |
|      | the old path to the port, which lie along the  |          | removed and a new port buffer is placed.       | (``scan_out`` budgets)       |
|      | route from the south of the die.               |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I2   | The replication-table macros of a stacked pair | Low      | The stacked macros stand 45.36 um apart (a gap | Top ``routing`` and ``drc``  |
|      | abutted, and the wire to the upper macro's     |          | of 3.36 um). The 3.0 um row halo leaves no     | checks                       |
|      | ``rd_out[0]``, 48 nm above its edge, broke the |          | rows in the gap, and the pins stay on M4       |                              |
|      | M4 spacing to the lower macro's obstruction.   |          | tracks.                                        |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I3   | A memory clock leaf buffer at the memory's pin | Medium   | The buffer is placed across the nearest M5     | Lane ``ir`` check            |
|      | sat at the far end of a 6 um channel row from  |          | supply pair over rows, then legalised. Its     |                              |
|      | the M5 strap, where the lane's VSS drop        |          | clock wire grows by a few um.                  |                              |
|      | reached 1.02% against its 1% share.            |          |                                                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I4   | The lane clock pins were balanced on placement | High     | The pins are balanced against the registers    | Flat timing at SS and FF in  |
|      | estimates against the mean of all top          |          | that exchange data with the lanes, and after   | both modes                   |
|      | registers. Routed, the lanes' registers were   |          | routing a scripted stage steps the flavour of  |                              |
|      | 14 to 30 ps early against the boundary         |          | each lane's clock buffers in flat timing. A    |                              |
|      | registers, and flat hold missed by 3.2 ps.     |          | step moves less at FF than at SS, so the flat  |                              |
|      |                                                |          | run at FF is the judge of hold.                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I5   | Leaves of 16 registers spread up to 67 um      | Medium   | A clock net whose sinks span more than the     | Top ``clocks`` check (slew)  |
|      | broke the 60 ps clock slew limit at TT.        |          | 25 um cluster diameter is cut at its widest    |                              |
|      |                                                |          | gaps, each part driven by a copy of the leaf   |                              |
|      |                                                |          | buffer at its centroid, the original moved to  |                              |
|      |                                                |          | its own part.                                  |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I6   | The tree step took each lane's clock delay     | High     | The lane's abstract writes the mean register   | Flat timing at SS and FF in  |
|      | from its view's max_clock_tree_path, the       |          | arrival, which the tree step uses. A session   | both modes; top ``clocks``   |
|      | latest of its registers (378 ps against a      |          | at the end of the tree stage times the         | (slew, port skew) and        |
|      | mean of 334.5 ps on a placed lane). A flat     |          | globally routed top flat with the lanes' own   | ``slack``; SLVT share        |
|      | check at global routing showed all four        |          | routed netlist and parasitics, and lengthens   |                              |
|      | lanes 50 to 68 ps early against the            |          | or shortens each chain. Chains are SLVT and    |                              |
|      | boundary registers, as routing had on T7.      |          | spread along the tree net, so that the         |                              |
|      |                                                |          | routed balance can step each buffer two        |                              |
|      |                                                |          | flavours slower. Review found that the         |                              |
|      |                                                |          | balance aims at one figure (the mean late      |                              |
|      |                                                |          | arrival at SS), while the lane's port          |                              |
|      |                                                |          | registers, FF and both modes, the port skew    |                              |
|      |                                                |          | and the slew at the lane pin are judged        |                              |
|      |                                                |          | only by the checks listed beside it.           |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I7   | A memory clock leaf buffer across an M5        | Medium   | The repair of the routed lane sets the         | Lane ``slack`` at SS and FF; |
|      | supply pair had 68 ps of delay at FF, and      |          | memory leaf buffers to SLVT (footprint and     | flat timing at FF            |
|      | three memory write-data inputs of the lane     |          | wires kept). The lane then meets hold at FF    |                              |
|      | missed hold by up to 4 ps (L7).                |          | with 0.69 ps to spare (L8). Review noted that  |                              |
|      |                                                |          | an earlier memory clock costs setup into       |                              |
|      |                                                |          | the memories (L8 meets it) and that the        |                              |
|      |                                                |          | margin is thin for flat timing.                |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+
| I8   | At 869 ps (1.15 GHz grade) the lane's worst    | High     | In the grade, the gates come off the tree      | Lane and top slack at SS and |
|      | setup class (114 endpoints, -49.2 ps on L8)    |          | builder and each gated net gets a tree of its  | FF in both modes; clocks     |
|      | ran from free registers into registers under   |          | own. Each gate is hung on the register tree by | (slew, port skew); flat      |
|      | the header's clock gate, and the top's (111    |          | a buffer of its own: in the lane at the root   | timing at SS and FF          |
|      | endpoints, -63.6 ps on T8) between two gates'  |          | net, the free registers' tree behind a delay   | (runs/runs.rst, section 3)   |
|      | registers. The tree builder puts the clock     |          | buffer there, and at the top at the tree net   |                              |
|      | gates on a macro tree of their own, which      |          | whose arrival suits the gate. The sizes and    |                              |
|      | leaves the clock pin by a separate wire, and   |          | flavours of the delay buffer, the gate buffers |                              |
|      | balances it against the register tree by delay |          | and the gates are chosen on a global route and |                              |
|      | buffers on the placement estimate. The two     |          | judged on a fresh one (lane: 6.1 ps worst,     |                              |
|      | trees share only the pin's net, so the 5%      |          | top: 4.3 ps in a trial). Review found that in  |                              |
|      | derates fall on nearly the whole insertion     |          | the lane the trees still share only the pin's  |                              |
|      | delay, and routed, the groups were up to 56 ps |          | net and the root buffer, that the choice rests |                              |
|      | (lane) and 80 ps (top) apart on those paths.   |          | on global routes which move by up to 17 ps     |                              |
|      |                                                |          | from one to the next, that the choice is made  |                              |
|      |                                                |          | at SS alone, and that hold at FF in both       |                              |
|      |                                                |          | modes, the clock slew, the gate enables and    |                              |
|      |                                                |          | the port skew are judged only by the checks    |                              |
|      |                                                |          | beside it.                                     |                              |
+------+------------------------------------------------+----------+------------------------------------------------+------------------------------+

