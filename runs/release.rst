.. ============================================================================
.. release.rst : release 1.0 of Furling-MRE
.. ============================================================================

=========================================
Furling-MRE Release 1.0
=========================================

1. Release
==========

Release 1.0 is commit 0925b2d. Its build folder was empty at the start, and
``make signoff`` on it ended SIGNOFF PASS at both levels, with every own
script passing (``runs/runs.rst``, sections 2.19 and 2.20, runs L8 and T8).
The release runs then judged the same databases with the release bars, in
which nothing may be open, from the same checkout::

    signoff run signoff/mre_lane.toml --release -j 4 --out build/signoff/mre_lane_release
    signoff run signoff/mre.toml --release -j 6 --out build/signoff/mre_release

Both ended SIGNOFF PASS::

    SIGNOFF PASS mre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The verdict of each level and of every own script is given in the following
table.

================================== =========================================== ============
Check                              Result                                      Run
================================== =========================================== ============
``mre_lane``, release              SIGNOFF PASS, 29 passed                     L8
``mre``, release                   SIGNOFF PASS, 30 passed                     T8
``mre_lane``, ``make signoff``     SIGNOFF PASS, 29 passed                     L8
``mre``, ``make signoff``          SIGNOFF PASS, 30 passed                     T8
Flat timing                        met, setup +10.4 ps SS, hold +0.03 ps FF    T8 with L8
Reset fan-out (flat)               met, setup +155.3 ps, hold +3.0 ps          T8 with L8
Scan shift, lane and top           PASS, 8 and 10 chains, 1.00 x the mean      L8, T8
Clock reports, lane and top        written, SS and FF, database and flat       L8, T8
Four-state reset                   PASS, 16 outputs                            RTL
Withdrawn macros                   PASS, four netlists clean                   L8, T8
SLVT share                         PASS, 0.1% lane, 0.3% top                   L8, T8
Channels between lanes             PASS, 5.184 um                              T8
Floorplan and utilisation          PASS, lane 52.4%                            L8
Bad inputs of the own checks       every check failed on its bad input         L8, T8
================================== =========================================== ============

At the release the mutant bars count the design's own bench alone. The lane
then catches 29 of 30 in the whole draw, with mutant 25 proved equivalent
by the sign-off command, and 18 of 20 in the control draw (bars 85% and
70%). Mutants 5, 97 and 107 survive there, 107 because the lane's own bench,
which kills it, does not count at the release::

    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

2. Hand-off
===========

``make handoff HANDOFF_RUN=T8`` built the views of both levels from the
final databases of this build, and its manifest passed::

    handoff_manifest: PASS: 20 views, 0 faults, build/handoff/manifest.txt

The manifest names commit 0925b2d with no changed or untracked file. Its
views are given in the following table, in bytes. The views stay under
``build/handoff`` and are not committed.

======== ======= ======== ========== =============================
Level    View    Corner   Bytes      Path
======== ======= ======== ========== =============================
mre_lane gds     n/a      41,656,696 mre_lane/mre_lane.gds
mre_lane lef     n/a      121,542    mre_lane/mre_lane.lef
mre_lane liberty SS       639,411    mre_lane/mre_lane_slow.lib
mre_lane liberty TT       639,065    mre_lane/mre_lane_typical.lib
mre_lane liberty FF       638,712    mre_lane/mre_lane_fast.lib
mre_lane verilog logical  4,073,975  mre_lane/mre_lane.v
mre_lane verilog physical 7,885,543  mre_lane/mre_lane_physical.v
mre_lane spef    SS+TT+FF 46,471,442 mre_lane/mre_lane.spef
mre_lane sdc     func     321,720    mre_lane/mre_lane.func.sdc
mre_lane sdc     shift    334,448    mre_lane/mre_lane.shift.sdc
mre      gds     n/a      83,727,358 mre/mre.gds
mre      lef     n/a      267,490    mre/mre.lef
mre      liberty SS       1,526,727  mre/mre_slow.lib
mre      liberty TT       1,523,072  mre/mre_typical.lib
mre      liberty FF       1,521,618  mre/mre_fast.lib
mre      verilog logical  3,661,895  mre/mre.v
mre      verilog physical 9,628,548  mre/mre_physical.v
mre      spef    SS+TT+FF 41,179,164 mre/mre.spef
mre      sdc     func     690,758    mre/mre.func.sdc
mre      sdc     shift    1,252,240  mre/mre.shift.sdc
======== ======= ======== ========== =============================

The Liberty views come from the ``func`` constraints without
``set_driving_cell``, one corner a session, with the extracted parasitics of
the final layout. The memories have a typical view only, so every path
through them, and the power and drop figures, are estimates. ASAP7 has one
extraction rule set, so each level has one SPEF for every corner.

3. Release 1.1
==============

Release 1.1 adds the 1.15 GHz grade (flow variant ``g1150``) beside the
1.06 GHz grade of release 1.0. The release runs of the 1.06 GHz grade were
made by one ``make signoff`` from the checkout at commit 870411d, on the
build folder of release 1.0, whose stages its stage stamps found up to date
(the top's final stage rebuilt once, identical netlist and parasitics, after
the stage runner stopped hashing the thread count)::

    make signoff SIGNOFF_ARGS=--release

Both levels ended SIGNOFF PASS with the release bars, and every own script
passed (flat timing met with setup +10.4 ps and hold +0.03 ps, the reset
fan-out met, scan shift, clock reports, SLVT share, channels, floorplan,
withdrawn macros, four-state reset and the bad inputs)::

    SIGNOFF PASS mre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The later commits up to the release commit change no input of the 1.06 GHz
grade: they add the grade's rows to ``runs/signoff.csv``, a dependency of
the continuous-integration target and documents.

The 1.15 GHz grade was judged at commit 476b59b by ``make signoff GRADE=1150
SIGNOFF_ARGS="--record -j 4"``, and its release runs from the same checkout::

    signoff run signoff/mre_lane_1150.toml --release -j 2 --out build/signoff/mre_lane_1150_release
    signoff run signoff/mre_1150.toml --release -j 3 --out build/signoff/mre_1150_release

The grade is not released. Its verdicts are given in the following table.
The top's release run was stopped during its DRC check once the lane's
release run had failed, since the grade could not be released at this
commit, so that the top's ``make signoff`` run could finish before the stop.
It was not judged.

====================================== ============================================= ============
Check                                  Result                                        Run
====================================== ============================================= ============
``mre_lane_1150``, ``make signoff``    SIGNOFF OPEN, 27 passed, open: electrical     LG1
``mre_1150``, ``make signoff``         SIGNOFF OPEN, 28 passed, open: levels         TG1
``mre_lane_1150``, release             SIGNOFF FAIL, 28 passed, failed: electrical   LG1
``mre_1150``, release                  stopped during DRC, not judged                TG1
Flat timing                            not met, setup -0.4 ps SS, hold +0.6 ps FF    TG1 with LG1
Reset fan-out (flat)                   met, setup +71.1 ps, hold +16.4 ps            TG1 with LG1
Scan shift, lane and top               PASS, 8 and 10 chains                         LG1, TG1
Four-state reset                       PASS                                          RTL
Withdrawn macros                       PASS, four netlists clean                     LG1, TG1
SLVT share                             PASS, 0.5% lane, 0.7% top                     LG1, TG1
Channels between lanes                 PASS, 5.184 um                                TG1
Floorplan and utilisation              PASS                                          LG1
Hand-off                               manifest PASS, 20 views                       TG1
====================================== ============================================= ============

``make handoff GRADE=1150 HANDOFF_RUN=TG1`` built the grade's views from
the checkout at 476b59b under ``build/handoff_1150``::

    handoff_manifest: PASS: 20 views, 0 faults, build/handoff_1150/manifest.txt

4. Release runs after release 1.1's record
==========================================

The 1.06 GHz grade's ``make GRADE=1060 signoff SIGNOFF_ARGS=--release``
ended SIGNOFF PASS at both levels at commit be2ac0b (29 and 30 checks
passed), with every own script passing. That build folder was lost with
the machine; no later commit changes an input of the grade.

The 1.15 GHz grade's lane (run LG2) was rebuilt from an empty build folder
at commit 1460c0e, and its release run from that checkout::

    signoff run signoff/mre_lane_1150.toml --release -j 3 --out build/signoff/mre_lane_1150_release

ended::

    SIGNOFF PASS mre_lane_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's top has no release run: TG2 misses hold at SS by 1.3 ps
(``runs/runs.rst``, section 3.8), and its rebuild TG3 stopped in its final
stage (section 3.10). The 1.15 GHz grade is therefore not released, and
the two grades have not passed at one commit.

5. Release runs of both grades from one rebuild
===============================================

The machine was replaced with an empty build folder, and both grades were
rebuilt from it to their final databases (``runs/runs.rst``, section 3.11):
the 1.15 GHz grade on 12 threads (LG2, TG4) and the 1.06 GHz grade on 8
(L8 and T8 rebuilt). The lanes' release runs were made from the checkout at
commit b2b28c5, once each lane was final::

    signoff run signoff/mre_lane_1150.toml --release -j 3 --out build/signoff/mre_lane_1150_release
    signoff run signoff/mre_lane.toml --release -j 3 --out build/signoff/mre_lane_release

Both ended SIGNOFF PASS::

    SIGNOFF PASS mre_lane_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tops' release runs were started from the checkout at commit bb9657a,
after the 1.15 GHz top's final stage (at ad5c71a) and the emptied pending
list::

    signoff run signoff/mre_1150.toml --release -j 4 --out build/signoff/mre_1150_release
    signoff run signoff/mre.toml --release -j 4 --out build/signoff/mre_release

Each passed its first 25 checks (lock, placement, size, structure, design,
equiv, crossings, parasitics, electrical, slack, corners, routing, grid,
lvs, power, bench, exceptions, clocks, constrained, sdc, macros, coverage,
ir, rtl, gatesim). Both were then stopped in their DRC check, which at
four windows at a time would have ended about an hour later than this
record could wait. Neither gave a verdict. The 1.15 GHz top's remaining
checks were run on the same databases with more cores::

    signoff run signoff/mre_1150.toml --only drc,mutants,levels,goals -j 14 --out build/signoff/mre_1150_rest

It passed drc (3 of 3 items; 215 of the die's 1,073 windows, as in every
run), mutants (2 of 2) and levels (1 of 1). Its goals check ended in
error, since an ``--only`` run measures none of the figures that goals
reads (latency, packet interval, die area and aspect); goals is therefore
not judged. No single run gives the 1.15 GHz top a verdict, and the
1.06 GHz rebuild's top has no DRC result.

An earlier release run of the 1.15 GHz top at ad5c71a failed its slack
check on the stale pending row alone (``nothing fails under the pending row
mre_1150:slack:hold/*: remove the row``), every check before it passing,
and was stopped so that the row could go. The commits from b2b28c5 to
bb9657a change the 1.15 GHz top's flat repair script, documents and the
pending list, whose rows named only the 1.15 GHz top and flat timing; no
input that decides a lane's run changed.

The own checks ran by their make targets on each grade's final databases
(``make GRADE=1150 check-reset-x check-withdrawn-final check-slvt
check-channels check-floorplan-final check-scan-lane check-scan-top
flat-timing clock-report-lane clock-report-top check-cases-final``, and the
same with ``GRADE=1060``). ``make signoff``, which runs the same steps in
one call, was not itself run. The verdicts are given in the following
table.

====================================== ============================================= ==========
Check                                  Result                                        Run
====================================== ============================================= ==========
``mre_lane_1150``, release             SIGNOFF PASS, 29 passed                       LG2
``mre_1150``, release                  25 checks passed, stopped in DRC, no verdict  TG4
``mre_1150``, remaining checks         drc, mutants, levels PASS; goals not judged   TG4
``mre_lane``, release                  SIGNOFF PASS, 29 passed                       L8 rebuilt
``mre``, release                       25 checks passed, stopped in DRC, no verdict  T8 rebuilt
Flat timing, 1.15 GHz                  met, setup +0.9 ps SS, hold +0.5 ps SS        TG4 with LG2
Flat timing, 1.06 GHz                  met, setup +10.4 ps SS, hold +0.0 ps FF       T8 with L8
Reset fan-out, 1.15 GHz; 1.06 GHz      met, +156.2 / +15.9 ps; +158.7 / +3.0 ps      both
Scan shift, lane and top               PASS in both grades, 8 and 10 chains          both
Clock reports, lane and top            written, SS and FF, database and flat         both
Four-state reset                       PASS, 16 outputs                              RTL
Withdrawn macros                       PASS, four netlists clean, both grades        both
SLVT share, 1.15 GHz; 1.06 GHz         PASS, 0.4% lane, 0.7% top; 0.1%, 0.5%         both
Channels between lanes                 PASS, 5.184 um, both grades                   both
Floorplan and utilisation, 1.15 GHz    **FAIL**, lane 52.74% against 51.5 to 52.5%   LG2
Floorplan and utilisation, 1.06 GHz    PASS, lane 52.4%                              L8 rebuilt
Bad inputs of the own checks           every check failed on its bad input, both     both
Hand-off, 1.15 GHz                     manifest PASS, 20 views                       TG4
====================================== ============================================= ==========

The 1.06 GHz rebuild's top counts 113 SLVT cells of 22,571 (0.5%), where
T8's record gives 0.3%; the difference was not traced. Its reset fan-out
setup (+158.7 ps) also differs from T8's record (+155.3 ps), while flat
setup and hold equal T8's.

``make handoff GRADE=1150 HANDOFF_RUN=TG4`` built the 1.15 GHz grade's
views from the checkout at bb9657a under ``build/handoff_1150``::

    handoff_manifest: PASS: 20 views, 0 faults, build/handoff_1150/manifest.txt

6. Hand-off views in sign-off form
==================================

Until commit 0b0b336 every hand-off session ran through the flow's make,
which exports the flow-only switch ``SCAN_FREE`` from each level's
synthesis settings, so the views were written from the flow's form of the
``func`` constraints. Since 0b0b336 the view script reads the constraints
as sign-off reads them, and the manifest checks the ``func`` views' form.
The views of both grades were rebuilt from their final databases, which
are those of the rebuild in ``runs/runs.rst``, section 3.12 (TG5 on LG2,
T9 on L8), from the checkout at 0b0b336 with no changed or untracked
file::

    make GRADE=1150 handoff HANDOFF_AFTER= HANDOFF_RUN=TG5
    handoff_manifest: PASS: 20 views, 0 faults, build/handoff_1150/manifest.txt
    make handoff HANDOFF_AFTER= HANDOFF_RUN=T9
    handoff_manifest: PASS: 20 views, 0 faults, build/handoff/manifest.txt

In each ``func`` view ``scan_en``, and ``test_mode`` at the top, is held
at 0, every minimum input delay of the lane is 0, and no fanout limit or
false path from ``test_mode`` is left. The views written from the same
1.15 GHz databases by the view script of ddc238e, the last before the
mend (into ``build/handoff_1150_before``), fail the new manifest with 16
faults::

    handoff_manifest: FAIL: mre_lane/mre_lane.func.sdc does not hold scan_en at 0
    handoff_manifest: FAIL: mre_lane/mre_lane.func.sdc carries a negative minimum input delay, which only the flow sets (394 lines)
    handoff_manifest: FAIL: mre/mre.func.sdc does not hold test_mode at 0
    handoff_manifest: FAIL: mre/mre.func.sdc does not hold scan_en at 0
    handoff_manifest: FAIL: mre/mre.func.sdc carries a maximum fanout, which only the flow sets (1 line)
    handoff_manifest: FAIL: mre/mre.func.sdc carries a false path from test_mode, which only the flow sets (1 line)

and ten lines of the form ``logs/mre_liberty_slow.log does not say that
the constraints were read in sign-off form``, one for each Liberty and SDC
session of the two levels. Between the two sets, the lane's Liberty views
lose the setup and hold arcs of ``scan_en`` (1,170 timing groups against
1,168), and the top's lose six timing groups (1,915 against 1,909).
``make check-handoff-case`` passed in both grades, with the new case of
``func`` views in the flow's form failing on each of its six faults.

The views stay under ``build/handoff`` and ``build/handoff_1150`` and are
not committed. The release 1.0 views of section 2, and those of TG1 and
TG4 in sections 3 and 5, were written before the mend and carry the flow's
form.

7. Hand-off of both grades
==========================

The hand-off views of both grades come from the final databases of one
build from an empty build folder, with the flow files of commit ddc238e
(``runs/runs.rst``, sections 3.12 and 3.13): lane L8 and top T9 at
1.06 GHz, lane LG2 and top TG5 at 1.15 GHz. They were written at commit
0b0b336 (section 6). On the same databases the lanes' release runs were
made first, from the checkout at 0b0b336, and the tops' after them, from
the checkout at 69fd293::

    signoff run signoff/mre_lane.toml --release -j 3 --out build/signoff/mre_lane_release
    signoff run signoff/mre_lane_1150.toml --release -j 3 --out build/signoff/mre_lane_1150_release
    signoff run signoff/mre.toml --release -j 6 --out build/signoff/mre_release
    signoff run signoff/mre_1150.toml --release -j 5 --out build/signoff/mre_1150_release

All four ended SIGNOFF PASS::

    SIGNOFF PASS mre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_lane_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_1150: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits from 0b0b336 to 69fd293 change records, documents and the
pending list, to which they add the own-check row ``flat_timing_1150``;
no input of either level changed. The own checks ran by their make targets
from the checkout at 69fd293 (``make GRADE=1060 check-reset-x
check-withdrawn-final check-slvt check-channels check-floorplan-final
check-scan-lane check-scan-top flat-timing clock-report-lane
clock-report-top check-cases-final``, one target at a time, and the same
with ``GRADE=1150``). ``make signoff``, which runs the same steps in one
call, was not itself run. The verdicts are given in the following table.

====================================== ============================================= ==============
Check                                  Result                                        Run
====================================== ============================================= ==============
``mre_lane``, release                  SIGNOFF PASS, 29 passed                       L8
``mre``, release                       SIGNOFF PASS, 30 passed                       T9
``mre_lane_1150``, release             SIGNOFF PASS, 29 passed                       LG2
``mre_1150``, release                  SIGNOFF PASS, 30 passed                       TG5
Flat timing, 1.06 GHz                  met, setup +12.0 ps SS, hold +0.03 ps FF      T9 with L8
Flat timing, 1.15 GHz                  **FAIL**, setup -1.5 ps SS (TNS -3.9 ps)      TG5 with LG2
Reset fan-out, 1.06 GHz; 1.15 GHz      met, +154.1 / +3.0 ps; +158.5 / +15.9 ps      both
Scan shift, lane and top               PASS in both grades, 8 and 10 chains          both
Clock reports, lane and top            written, SS and FF, database and flat         both
Four-state reset                       PASS, 16 outputs                              RTL
Withdrawn macros                       PASS, four netlists clean, both grades        both
SLVT share, 1.06 GHz; 1.15 GHz         PASS, 0.1% lane, 0.5% top; 0.4%, 0.7%         both
Channels between lanes                 PASS, 5.184 um, both grades                   both
Floorplan and utilisation, 1.06 GHz    PASS, lane 52.4%                              L8
Floorplan and utilisation, 1.15 GHz    **FAIL**, lane 52.74% against 51.5 to 52.5%   LG2
Bad inputs of the own checks           every check failed on its bad input, both     both
Hand-off, 1.06 GHz                     manifest PASS, 20 views, commit 0b0b336       T9, L8
Hand-off, 1.15 GHz                     manifest PASS, 20 views, commit 0b0b336       TG5, LG2
====================================== ============================================= ==============

The 1.06 GHz grade is therefore signed off at both levels on these
databases, and its views are the signed-off hand-off. The 1.15 GHz grade
is not signed off: the sign-off command passes both levels, while flat
timing and the floorplan check fail, both listed in ``signoff/pending``.
Its views are those of TG5 and LG2 and carry that status.

The main figures of the four release runs are given in the following
table. Power, drop and every path through a memory rest on the memories'
typical-only views and are estimates.

=================================== ================== ================== ================== ==================
Figure                              L8                 T9                 LG2                TG5
=================================== ================== ================== ================== ==================
Setup slack, SS                     +24.8 ps           +10.4 ps           +10.0 ps           +12.9 ps
Hold slack, FF                      +0.69 ps           +1.0 ps            +2.0 ps            +2.1 ps
Hold slack, SS                      +7.2 ps            +19.7 ps           +9.4 ps            +0.2 ps
Clock latency, SS                   303.6 ps           532.9 ps           274.4 ps           529.3 ps
Clock skew, port skew               79.3, 45.2 ps      75.6, 40.4 ps      66.0, 36.5 ps      50.0, 26.1 ps
Clock slew, TT                      49.2 ps            27.3 ps            56.2 ps            22.3 ps
Static IR drop                      0.61%              1.67%              0.67%              1.80%
Power at the workload, TT           24.77 mW           113.02 mW          26.74 mW           121.68 mW
DRC and router violations           0, 0               0, 0               0, 0               0, 0
Mutants, whole and control draw     29/30, 18/20       30/30, 20/20       29/30, 18/20       30/30, 20/20
=================================== ================== ================== ================== ==================

The tops' power counts the four lanes from the lanes' own runs. The
views stay under ``build/handoff`` and ``build/handoff_1150`` and are not
committed. Their manifests name commit 0b0b336 with no changed or
untracked file, and the checksums that they give for the four final
databases equal those of the databases that the release runs judged.
