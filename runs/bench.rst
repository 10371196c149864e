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
netlists of both levels. The latency run prints one line for each first copy
that it measures, with the copy's lane, header length and cycle count. The
RTL run is of commit c8a9800 with that line added to the bench. It was run
in the project's checkout.

The netlist runs are older and predate the line. They are of commit 07873d9,
made from an export of that commit (``git archive``) with ``build/`` linked
in. The netlists come from earlier commits. The top's T6 was routed at
b750f76 and the lane's L5 at f7aa8d5. The lane's ``base`` folder was being
rebuilt, so L5 was read from its copy in ``mre_lane/l5``. The files under
``rtl/`` and ``model/`` and both design files are the same at f7aa8d5,
b750f76, 07873d9 and c8a9800. Of the bench, only its SEC-DED run changed
between the netlists' commits and 07873d9, and only the latency run's lines
since.

The runs and the commands that made them are given in the following table.
Each command was run from the project's root.

============================ ====================================================================================
Run                          Command
============================ ====================================================================================
RTL                          ``signoff run signoff/mre.toml --only bench -j 2 --out build/benchrecord2/rtl``
T6 top netlist with L5 lanes ``signoff run signoff/mre.toml -D lane=l5 --only gatesim -j 2 --out build/benchrecord/top_t6_l5``
L5 lane netlist              ``signoff run signoff/mre_lane.toml -D variant=l5 --only gatesim -j 2 --out build/benchrecord/lane_l5``
============================ ====================================================================================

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

    PASS  bench        16 of 16 items passed, 83 s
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

The counts of the RTL run in section 3.1 are these plus the random ones.

2.2 Packet interval
-------------------

The run ``test=workload`` sends 170 packets of 256 bytes, each with eight
branches, two on each lane, and 98-byte headers. The line ``FIGURE
packet_interval`` is the mean spacing of accepted packets between packet 40
and packet 160, counted from 0. The run fails above 24 cycles, and also when
any lane is idle for a cycle in that window.

3. Results
==========

3.1 RTL
-------

The figures of both runs on the RTL are given in the following table.

=== ======= ====== ======= ===== ============ ======== =====
Run Netlist Starts Latency Model First copies Interval Bench
=== ======= ====== ======= ===== ============ ======== =====
RTL RTL     single 12      12    96           24.00    pass
=== ======= ====== ======= ===== ============ ======== =====

The copies checked on each lane in the latency run, and the first copies
whose latency differed from the model's, are given in the following table.

=== ======= ====== ====== ====== ====== ======
Run Netlist Starts Lane 0 Lane 1 Lane 2 Lane 3
=== ======= ====== ====== ====== ====== ======
RTL RTL     single 34 / 0 26 / 0 26 / 0 26 / 0
=== ======= ====== ====== ====== ====== ======

The first copies of the latency run in each lane and header length are given
in the following table. Each cell holds the number of first copies, then the
least and the most cycles counted.

=== ======= ====== ==== ===== =========== =========== =========== ===========
Run Netlist Starts Lane Model 54 B        58 B        94 B        98 B
=== ======= ====== ==== ===== =========== =========== =========== ===========
RTL RTL     single 0    12    5 / 12 / 12 4 / 12 / 12 6 / 12 / 12 9 / 12 / 12
RTL RTL     single 1    12    5 / 12 / 12 8 / 12 / 12 6 / 12 / 12 5 / 12 / 12
RTL RTL     single 2    12    9 / 12 / 12 4 / 12 / 12 6 / 12 / 12 5 / 12 / 12
RTL RTL     single 3    12    7 / 12 / 12 4 / 12 / 12 6 / 12 / 12 7 / 12 / 12
=== ======= ====== ==== ===== =========== =========== =========== ===========

Every first copy on every lane and header length took exactly 12 cycles, as
the model gives. The latency run ended with these lines::

    INFO 96 first copies measured on idle engine
    FIGURE first_copy_latency 12
    INFO 21924 cycles, 30 packets admitted, copies checked per lane 34 26 26 26
    BENCH PASS

and the workload run with::

    FIGURE packet_interval 24.00
    INFO 17321 cycles, 170 packets admitted, copies checked per lane 340 340 340 340
    BENCH PASS

3.2 Netlists
------------

The netlist runs predate the line for each first copy, so their logs give
no latency for each lane and header length. Their tables below were printed
by the script of commit c8a9800, which did not read such lines. The present
script stops on these logs with the message ``no LATENCY lines``. Their runs
passed without a latency error, so every first copy took 12 cycles, and the
table of section 2.1 shows from the source that every lane and header length
was measured. The next netlists will be tabulated for each cell by the
present script.

The figures of the netlist runs are given in the following table. Starts
with equal results share a row.

============================ =========== ========================= ======= ===== ============ ======== =====
Run                          Netlist     Starts                    Latency Model First copies Interval Bench
============================ =========== ========================= ======= ===== ============ ======== =====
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
Both hold on the RTL and on both levels' netlists. On the RTL this is shown
for each cell from the run's own lines, and on the netlists from their
passing runs and the bench's source.

4. Regenerating the tables
==========================

The tables of section 3 are printed by ``scripts/bench_figures.py`` from the
runs' logs, with the run names and ``--out`` folders as arguments. The RTL
tables of section 3.1 were printed by this command::

    $PYTHON_EXE scripts/bench_figures.py "RTL=build/benchrecord2/rtl"

It reads ``gatesim/{synth,final}/run.test={latency,workload}.{seed1,seed2,seed3,ones}.log``,
or ``bench/run.test={latency,workload}.log`` for the RTL. From
``model/mre_model.sv`` it reads the latency and the four header lengths that
``header_length`` gives. The table of each lane and header length adds up
the starts of a netlist, but every log is checked on its own.

It stops with exit status 1 when a log, a ``FIGURE`` line, the count of first
copies or a lane's copies are missing, and when a run did not pass. It also
stops when a latency log has no ``LATENCY`` line, has one that it cannot
parse or that names no lane and header length of the model, lacks a first
copy in any lane and header length, or holds fewer or more lines than first
copies measured. After printing the tables it fails when any first copy's
count or model field differs from the model's latency.

The earlier version was seen to fail on copies of the RTL logs with the
``FIGURE packet_interval`` line removed, with lane 2's copy count set to
zero, and with a latency error added. The present version was seen to fail on
the two bad inputs kept under ``build/benchrecord2`` and on the older T6
netlist run, as the following table gives.

============== ========================================================= =======================================================================================================
Input          Content                                                   Message (exit status 1)
============== ========================================================= =======================================================================================================
``bad_cell``   RTL logs without the six lines of lane 2 at 94 B          ``build/benchrecord2/bad_cell/bench/run.test=latency.log: no first copy on lane 2 with 94-byte header``
``bad_cycles`` RTL logs with one line of lane 3 at 58 B set to 13 cycles ``first-copy latency differs from the model in: RTL RTL lane 3 58 B``
``top_t6_l5``  T6 netlist logs, made before the lines                    ``build/benchrecord/top_t6_l5/gatesim/synth/run.test=latency.seed1.log: no LATENCY lines``
============== ========================================================= =======================================================================================================

The next runs (T7 top, L6 lane) are tabulated for each lane and header length
by the same command on their own ``--out`` folders, for example::

    $PYTHON_EXE scripts/bench_figures.py "RTL=build/benchrecord2/rtl" \
        "T7 top netlist=build/<folder>" "L6 lane netlist=build/<folder>"

5. Not checked
==============

- The netlist runs of section 3.2 give no latency for each lane and header
  length. Their cells rest on the bench's source and on their runs passing
  without a latency error.
- The bench compares each first copy with the model's fixed latency, since
  the model does not time each packet of its own.
- No run simulates the top netlist and the lane netlist together. The top's
  gate-level run takes the lanes as RTL, and the lane's takes the top as RTL.
- The gate-level runs have no delays, so they say nothing of timing.
