005: lane utilization
=====================

The first CI run on a clean clone (commit 5005f4f) placed the lane at
+6.8 ps, and then failed the floorplan check:

::

    FAIL: utilization 49.0% is more than a point from 48%
    ok:   SLVT is 2.6% of 23863 cells
    check_floorplan crx_lane: 1 failed

The core is sized from the synthesized cell area, grown by what scan,
buffering and repair add by detailed placement.
That growth was underestimated, so the core was sized again in the lane
settings, and the next placement (commit 19adc5a) landed at 48% with
+6.6 ps of setup slack at SS.

The same lane placed in a working copy earlier, with more SLVT offered to
repair, reached +14.4 ps with 24.0% SLVT (run 003); the committed flow
keeps SLVT far lower at a few picoseconds of slack.
Hold before the clock tree is -9.5 ps and is left to hold repair after the
tree, which has not been run.
