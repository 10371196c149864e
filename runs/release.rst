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
