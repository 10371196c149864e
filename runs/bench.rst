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
netlists of both levels. All three runs are of commit 07873d9, made from an
export of that commit (``git archive``) with ``build/`` linked in. The
netlists come from earlier commits. The top's T6 was routed at b750f76 and
the lane's L5 at f7aa8d5. The lane's ``base`` folder was being rebuilt, so
L5 was read from its copy in ``mre_lane/l5``. The files under ``rtl/`` and
``model/`` and both design files are the same at f7aa8d5, b750f76 and
07873d9. Only ``tb/mre_tb.sv`` has changed since, in its SEC-DED run.

The runs and the commands that made them are given in the following table.
Each command was run from the project's root.

============================ ===================================================================================
Run                          Command
============================ ===================================================================================
RTL                          ``signoff run signoff/mre.toml -D lane=l5 --only bench -j 2 --out build/benchrecord/rtl``
T6 top netlist with L5 lanes ``signoff run signoff/mre.toml -D lane=l5 --only gatesim -j 2 --out build/benchrecord/top_t6_l5``
L5 lane netlist              ``signoff run signoff/mre_lane.toml -D variant=l5 --only gatesim -j 2 --out build/benchrecord/lane_l5``
============================ ===================================================================================

Each gate-level run simulates the synthesized netlist and the final netlist
from the same result folder, from three random starts and from all ones.
What each run puts in the simulation is given in the following table.

============================ ====================================================== ==========================================
Run                          Top                                                    Lanes
============================ ====================================================== ==========================================
RTL                          RTL                                                    RTL
T6 top netlist with L5 lanes ``mre/base/6_final.odb``, exported by sign-off         RTL (L5 gives only the lane views)
L5 lane netlist              RTL                                                    all four from ``mre_lane/l5/6_final.odb``
============================ ====================================================== ==========================================

The result folders are ``build/flow/results/asap7/mre/base`` (T6) and
``build/flow/results/asap7/mre_lane/l5`` (L5). Cells are simulated from their
Liberty functions with no delay, and the memories from ``models/``. The runs
therefore check function in clock cycles, and timing rests on the sign-off
figures in ``runs/runs.rst``.

The RTL run ended with these lines::

    PASS  bench        16 of 16 items passed, 77 s
    figures: bench_first_copy_latency=12 bench_packet_interval=24

The run of the T6 top netlist ended with::

    PASS  gatesim      24 of 24 items passed, 275 s

and the run of the L5 lane netlist with::

    PASS  gatesim      24 of 24 items passed, 522 s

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

The model builds headers of four lengths (54, 58, 94 and 98 bytes), because
a VLAN tag adds 4 bytes to the 54 and a second carrier adds 40. The run
programs four nodes on every lane, one of each length, and eight entries with
one branch on each lane, two entries for each length. The number of first
copies that these entries send in each lane and header length is given in the
following table. The run's other entries add
six first copies on each lane at lengths drawn at random.

====== ======== ======== ======== ========
Lane   54 B     58 B     94 B     98 B
====== ======== ======== ======== ========
0      5        4        4        5
1      5        4        4        5
2      5        4        4        5
3      5        4        4        5
====== ======== ======== ======== ========

The bench prints no latency for each lane and length. Every first copy in
every cell took exactly 12 cycles, because every run passed without a latency
error.

2.2 Packet interval
-------------------

The run ``test=workload`` sends 170 packets of 256 bytes, each with eight
branches, two on each lane, and 98-byte headers. The line ``FIGURE
packet_interval`` is the mean spacing of accepted packets between packet 40
and packet 160, counted from 0. The run fails above 24 cycles, and also when
any lane is idle for a cycle in that window.

3. Results
==========

The figures of both runs are given in the following table. Starts with equal
results share a row, and the RTL run has a single start.

============================ =========== ========================= ======= ===== ============ ======== =====
Run                          Netlist     Starts                    Latency Model First copies Interval Bench
============================ =========== ========================= ======= ===== ============ ======== =====
RTL                          RTL         single                    12      12    96           24.00    pass
T6 top netlist with L5 lanes synthesized seed1, seed2, seed3, ones 12      12    96           24.00    pass
T6 top netlist with L5 lanes final       seed1, seed2, seed3, ones 12      12    96           24.00    pass
L5 lane netlist              synthesized seed1, seed2, seed3, ones 12      12    96           24.00    pass
L5 lane netlist              final       seed1, seed2, seed3, ones 12      12    96           24.00    pass
============================ =========== ========================= ======= ===== ============ ======== =====

The copies checked on each lane in the latency run, and the first copies whose
latency differed from the model's, are given in the following table.

============================ =========== ========================= ====== ====== ====== ======
Run                          Netlist     Starts                    Lane 0 Lane 1 Lane 2 Lane 3
============================ =========== ========================= ====== ====== ====== ======
RTL                          RTL         single                    34 / 0 26 / 0 26 / 0 26 / 0
T6 top netlist with L5 lanes synthesized seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
T6 top netlist with L5 lanes final       seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
L5 lane netlist              synthesized seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
L5 lane netlist              final       seed1, seed2, seed3, ones 34 / 0 26 / 0 26 / 0 26 / 0
============================ =========== ========================= ====== ====== ====== ======

The lines of the final lane netlist's latency run from seed 1 were::

    INFO 96 first copies measured on idle engine
    FIGURE first_copy_latency 12
    INFO 21924 cycles, 30 packets admitted, copies checked per lane 34 26 26 26
    BENCH PASS

and those of its workload run::

    FIGURE packet_interval 24.00
    INFO 17321 cycles, 170 packets admitted, copies checked per lane 340 340 340 340
    BENCH PASS

First-copy latency is 12 cycles on every lane and header length, as the model
gives, and the engine accepts an eight-branch 256-byte packet every 24 cycles.
Both hold on the RTL and on both levels' netlists.

4. Regenerating the tables
==========================

The two tables of section 3 are printed by ``scripts/bench_figures.py`` from
the runs' logs, with the run names and ``--out`` folders as arguments::

    $PYTHON_EXE scripts/bench_figures.py "RTL=build/benchrecord/rtl" \
        "T6 top netlist with L5 lanes=build/benchrecord/top_t6_l5" \
        "L5 lane netlist=build/benchrecord/lane_l5"

It reads ``gatesim/{synth,final}/run.test={latency,workload}.{seed1,seed2,seed3,ones}.log``,
or ``bench/run.test={latency,workload}.log`` for the RTL, and the model's
latency from ``model/mre_model.sv``. It stops with exit status 1 when a log, a
``FIGURE`` line, the count of first copies or a lane's copies are missing, and
when a run did not pass. It was seen to fail on copies of the RTL logs with
the ``FIGURE packet_interval`` line removed, with lane 2's copy count set to
zero, and with a latency error added. The next runs (T7 top, L6 lane) are
tabulated by the same command on their own ``--out`` folders.

5. Not checked
==============

- The logs give no latency for each lane and header length, so the script
  can check that every lane sent copies but not that every length was sent.
  The table of section 2.1 comes from the bench's source. A line for each
  first copy, with its lane, header length and count, would let the script
  check each cell.
- No run simulates the top netlist and the lane netlist together. The top's
  gate-level run takes the lanes as RTL, and the lane's takes the top as RTL.
- The gate-level runs have no delays, so they say nothing of timing.
