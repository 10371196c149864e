.. ============================================================================
.. bench.rst : testbench latency and workload runs
.. ============================================================================

=========================================
Furling-MRE Testbench Latency and Rate
=========================================

1. Runs
=======

The latency and workload runs of the top-level testbench (``tb/mre_tb.sv``,
scored by ``model/mre_model.sv``) were run on the RTL and on the final
netlists of both levels, within the sign-off runs of one ``make signoff`` on
a clean build at commit 0925b2d. The latency run prints one line for each
first copy that it measures, with the copy's lane, header length and cycle
count. The netlists are those of the lane run L8 and the top run T8
(``runs/runs.rst``, sections 2.19 and 2.20).

The runs and the commands that made them are given in the following table.
Each command was run from the project's root by ``make signoff``.

============================ ====================================================================================
Run                          Command and check
============================ ====================================================================================
RTL                          ``signoff run signoff/mre.toml --out build/signoff/mre``, check ``bench``
T8 top netlist with the RTL  ``signoff run signoff/mre.toml --out build/signoff/mre``, check ``gatesim``
L8 lane netlist              ``signoff run signoff/mre_lane.toml --out build/signoff/mre_lane``, check ``gatesim``
============================ ====================================================================================

Each gate-level run simulates the synthesized netlist and the final netlist
from the same result folder, from three random starts and from all ones.
What each run puts in the simulation is given in the following table.

============================ ====================================================== ==========================================
Run                          Top                                                    Lanes
============================ ====================================================== ==========================================
RTL                          RTL                                                    RTL
T8 top netlist with the RTL  ``mre/base/6_final.odb``, exported by sign-off         RTL (the lane is a hardened block there)
L8 lane netlist              RTL                                                    all four from ``mre_lane/base/6_final.odb``
============================ ====================================================== ==========================================

The result folders are ``build/flow/results/asap7/mre/base`` (T8) and
``build/flow/results/asap7/mre_lane/base`` (L8). Cells are simulated from their
Liberty functions with no delay, and the memories from ``models/``. The runs
therefore check function in clock cycles, and timing rests on the sign-off
figures in ``runs/runs.rst``. The tables of section 3 were printed by
``scripts/bench_figures.py`` from the runs' logs.

The three checks ended with these lines::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 291 s

for the top, and for the lane::

    PASS  gatesim      24 of 24 items passed, 667 s

2. What the bench compares
==========================

2.1 First-copy latency
----------------------

The run ``test=latency`` sends 30 packets to an idle engine with every egress
port ready, and waits until each has left before the next. For the first copy
of each packet on each lane it counts the cycles from the edge at which the
first beat is accepted to the first edge at which that copy's first beat is
offered. Each count is compared with the model's ``FIRST_COPY_LATENCY`` of
12, and any other count is an error that names the lane and the packet. The
comparison is therefore cycle for cycle on every first copy, but against the
model's fixed latency, since the model does not time each packet of its own.
The number of first copies measured must equal the number that the model's
entries call for (96). The line ``FIGURE first_copy_latency`` gives the
largest count. Every copy's bytes, header and payload, are also
checked against the model.

Each first copy also gives a line with its lane, the length of the header
that the model builds for it, its count, the model's latency and the
packet's number in the run, for example::

    LATENCY lane=2 header_bytes=94 cycles=12 model=12 packet=9

No table is written while the run sends, so every copy has exactly one
header that the model allows.

The model builds headers of four lengths (54, 58, 94 and 98 bytes), because
a VLAN tag adds 4 bytes to the 54 and a second carrier adds 40. The run
programs four nodes on every lane, one of each length, and eight entries with
one branch on each lane, two entries for each length. The number of first
copies that these entries send in each lane and header length does not depend
on the seed, and is given in the following table. It was read from the
bench's source, and shows that every lane and header length is measured. The
run's other entries add six first copies on each lane at lengths drawn at
random.

====== ======== ======== ======== ========
Lane   54 B     58 B     94 B     98 B
====== ======== ======== ======== ========
0      5        4        4        5
1      5        4        4        5
2      5        4        4        5
3      5        4        4        5
====== ======== ======== ======== ========

The counts of the RTL run in section 3 are these plus the random ones.

2.2 Packet interval
-------------------

The run ``test=workload`` sends 170 packets of 256 bytes, each with eight
branches, two on each lane, and 98-byte headers. The line ``FIGURE
packet_interval`` is the mean spacing of accepted packets between packet 40
and packet 160, counted from 0. The run fails above 24 cycles, and also when
any lane is idle for a cycle in that window.

3. Results
==========

The figures of every run are given in the following table.

=== =========== ========================= ======= ===== ============ ======== =====
Run Netlist     Starts                    Latency Model First copies Interval Bench
=== =========== ========================= ======= ===== ============ ======== =====
RTL RTL         single                    12      12    96           24.00    pass
T8  synthesized seed1, seed2, seed3, ones 12      12    96           24.00    pass
T8  final       seed1, seed2, seed3, ones 12      12    96           24.00    pass
L8  synthesized seed1, seed2, seed3, ones 12      12    96           24.00    pass
L8  final       seed1, seed2, seed3, ones 12      12    96           24.00    pass
=== =========== ========================= ======= ===== ============ ======== =====

The copies checked on each lane in the latency run, and the first copies
whose latency differed from the model's, are given in the following table.

=== =========== ========================= ====== ====== ====== ======
Run Netlist     Starts                    Lane 0 Lane 1 Lane 2 Lane 3
=== =========== ========================= ====== ====== ====== ======
RTL RTL         single                    34 / 0 26 / 0 26 / 0 26 / 0
T8  synthesized seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
T8  final       seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
L8  synthesized seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
L8  final       seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
=== =========== ========================= ====== ====== ====== ======

The first copies of the latency run in each lane and header length are given
in the following table. Each cell holds the number of first copies, then the
least and the most cycles counted. A netlist run counts the first copies of
its four starts together.

=== =========== ========================= ==== ===== ============ ============ ============ ============
Run Netlist     Starts                    Lane Model 54 B         58 B         94 B         98 B
=== =========== ========================= ==== ===== ============ ============ ============ ============
RTL RTL         single                    0    12    5 / 12 / 12  4 / 12 / 12  6 / 12 / 12  9 / 12 / 12
RTL RTL         single                    1    12    5 / 12 / 12  8 / 12 / 12  6 / 12 / 12  5 / 12 / 12
RTL RTL         single                    2    12    9 / 12 / 12  4 / 12 / 12  6 / 12 / 12  5 / 12 / 12
RTL RTL         single                    3    12    7 / 12 / 12  4 / 12 / 12  6 / 12 / 12  7 / 12 / 12
T8  synthesized seed1, seed2, seed3, ones 0    12    20 / 12 / 12 16 / 12 / 12 24 / 12 / 12 36 / 12 / 12
T8  synthesized seed1, seed2, seed3, ones 1    12    20 / 12 / 12 32 / 12 / 12 24 / 12 / 12 20 / 12 / 12
T8  synthesized seed1, seed2, seed3, ones 2    12    36 / 12 / 12 16 / 12 / 12 24 / 12 / 12 20 / 12 / 12
T8  synthesized seed1, seed2, seed3, ones 3    12    28 / 12 / 12 16 / 12 / 12 24 / 12 / 12 28 / 12 / 12
T8  final       seed1, seed2, seed3, ones 0    12    20 / 12 / 12 16 / 12 / 12 24 / 12 / 12 36 / 12 / 12
T8  final       seed1, seed2, seed3, ones 1    12    20 / 12 / 12 32 / 12 / 12 24 / 12 / 12 20 / 12 / 12
T8  final       seed1, seed2, seed3, ones 2    12    36 / 12 / 12 16 / 12 / 12 24 / 12 / 12 20 / 12 / 12
T8  final       seed1, seed2, seed3, ones 3    12    28 / 12 / 12 16 / 12 / 12 24 / 12 / 12 28 / 12 / 12
L8  synthesized seed1, seed2, seed3, ones 0    12    20 / 12 / 12 16 / 12 / 12 24 / 12 / 12 36 / 12 / 12
L8  synthesized seed1, seed2, seed3, ones 1    12    20 / 12 / 12 32 / 12 / 12 24 / 12 / 12 20 / 12 / 12
L8  synthesized seed1, seed2, seed3, ones 2    12    36 / 12 / 12 16 / 12 / 12 24 / 12 / 12 20 / 12 / 12
L8  synthesized seed1, seed2, seed3, ones 3    12    28 / 12 / 12 16 / 12 / 12 24 / 12 / 12 28 / 12 / 12
L8  final       seed1, seed2, seed3, ones 0    12    20 / 12 / 12 16 / 12 / 12 24 / 12 / 12 36 / 12 / 12
L8  final       seed1, seed2, seed3, ones 1    12    20 / 12 / 12 32 / 12 / 12 24 / 12 / 12 20 / 12 / 12
L8  final       seed1, seed2, seed3, ones 2    12    36 / 12 / 12 16 / 12 / 12 24 / 12 / 12 20 / 12 / 12
L8  final       seed1, seed2, seed3, ones 3    12    28 / 12 / 12 16 / 12 / 12 24 / 12 / 12 28 / 12 / 12
=== =========== ========================= ==== ===== ============ ============ ============ ============

Every first copy on every lane and header length took exactly 12 cycles, as
the model gives, on the RTL and on both final netlists. The RTL's latency
run ended with these lines::

    INFO 96 first copies measured on idle engine
    FIGURE first_copy_latency 12
    INFO 21924 cycles, 30 packets admitted, copies checked per lane 34 26 26 26
    BENCH PASS

and its workload run with::

    FIGURE packet_interval 24.00
    INFO 17321 cycles, 170 packets admitted, copies checked per lane 340 340 340 340
    BENCH PASS

4. The 1.15 GHz grade
=====================

The same runs were made on the 1.15 GHz grade's final netlists, within the
sign-off runs of ``make signoff GRADE=1150`` at commit 476b59b: the top's
``bench`` on the RTL, the top's ``gatesim`` with TG1's netlist and the lanes
as RTL, and the lane's ``gatesim`` with all four lanes from LG1's netlist.
The result folders are ``build/flow/results/asap7/mre/g1150`` (TG1) and
``build/flow/results/asap7/mre_lane/g1150`` (LG1). Every first copy left at
12 cycles on every lane and header length, equal to the model, and the
packet interval was 24.00 cycles, in each netlist and from each start. The
tables were printed by ``scripts/bench_figures.py`` from the runs' logs. The
first gives latency and interval, the second the copies checked and
mismatched on each lane, and the third the first copies measured at each
header length (count / latency / model).

=== =========== ========================= ======= ===== ============ ======== =====
Run Netlist     Starts                    Latency Model First copies Interval Bench
=== =========== ========================= ======= ===== ============ ======== =====
RTL RTL         single                    12      12    96           24.00    pass
TG1 synthesized seed1, seed2, seed3, ones 12      12    96           24.00    pass
TG1 final       seed1, seed2, seed3, ones 12      12    96           24.00    pass
LG1 synthesized seed1, seed2, seed3, ones 12      12    96           24.00    pass
LG1 final       seed1, seed2, seed3, ones 12      12    96           24.00    pass
=== =========== ========================= ======= ===== ============ ======== =====

=== =========== ========================= ====== ====== ====== ======
Run Netlist     Starts                    Lane 0 Lane 1 Lane 2 Lane 3
=== =========== ========================= ====== ====== ====== ======
RTL RTL         single                    34 / 0 26 / 0 26 / 0 26 / 0
TG1 synthesized seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
TG1 final       seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
LG1 synthesized seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
LG1 final       seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
=== =========== ========================= ====== ====== ====== ======

=== =========== ========================= ==== ===== ============ ============ ============ ============
Run Netlist     Starts                    Lane Model 54 B         58 B         94 B         98 B
=== =========== ========================= ==== ===== ============ ============ ============ ============
RTL RTL         single                    0    12    5 / 12 / 12  6 / 12 / 12  8 / 12 / 12  5 / 12 / 12
RTL RTL         single                    1    12    9 / 12 / 12  4 / 12 / 12  4 / 12 / 12  7 / 12 / 12
RTL RTL         single                    2    12    7 / 12 / 12  4 / 12 / 12  8 / 12 / 12  5 / 12 / 12
RTL RTL         single                    3    12    5 / 12 / 12  8 / 12 / 12  4 / 12 / 12  7 / 12 / 12
TG1 synthesized seed1, seed2, seed3, ones 0    12    20 / 12 / 12 24 / 12 / 12 32 / 12 / 12 20 / 12 / 12
TG1 synthesized seed1, seed2, seed3, ones 1    12    36 / 12 / 12 16 / 12 / 12 16 / 12 / 12 28 / 12 / 12
TG1 synthesized seed1, seed2, seed3, ones 2    12    28 / 12 / 12 16 / 12 / 12 32 / 12 / 12 20 / 12 / 12
TG1 synthesized seed1, seed2, seed3, ones 3    12    20 / 12 / 12 32 / 12 / 12 16 / 12 / 12 28 / 12 / 12
TG1 final       seed1, seed2, seed3, ones 0    12    20 / 12 / 12 24 / 12 / 12 32 / 12 / 12 20 / 12 / 12
TG1 final       seed1, seed2, seed3, ones 1    12    36 / 12 / 12 16 / 12 / 12 16 / 12 / 12 28 / 12 / 12
TG1 final       seed1, seed2, seed3, ones 2    12    28 / 12 / 12 16 / 12 / 12 32 / 12 / 12 20 / 12 / 12
TG1 final       seed1, seed2, seed3, ones 3    12    20 / 12 / 12 32 / 12 / 12 16 / 12 / 12 28 / 12 / 12
LG1 synthesized seed1, seed2, seed3, ones 0    12    20 / 12 / 12 24 / 12 / 12 32 / 12 / 12 20 / 12 / 12
LG1 synthesized seed1, seed2, seed3, ones 1    12    36 / 12 / 12 16 / 12 / 12 16 / 12 / 12 28 / 12 / 12
LG1 synthesized seed1, seed2, seed3, ones 2    12    28 / 12 / 12 16 / 12 / 12 32 / 12 / 12 20 / 12 / 12
LG1 synthesized seed1, seed2, seed3, ones 3    12    20 / 12 / 12 32 / 12 / 12 16 / 12 / 12 28 / 12 / 12
LG1 final       seed1, seed2, seed3, ones 0    12    20 / 12 / 12 24 / 12 / 12 32 / 12 / 12 20 / 12 / 12
LG1 final       seed1, seed2, seed3, ones 1    12    36 / 12 / 12 16 / 12 / 12 16 / 12 / 12 28 / 12 / 12
LG1 final       seed1, seed2, seed3, ones 2    12    28 / 12 / 12 16 / 12 / 12 32 / 12 / 12 20 / 12 / 12
LG1 final       seed1, seed2, seed3, ones 3    12    20 / 12 / 12 32 / 12 / 12 16 / 12 / 12 28 / 12 / 12
=== =========== ========================= ==== ===== ============ ============ ============ ============
