006: first top placements
=========================

The top's own logic is about 22,900 cells after mapping, against the
estimate of 14,000 (run 001), so the strips of the planned floorplan are
tight for it.

The first placement stopped in legalization:

::

    [ERROR DPL-0036] Detailed placement failed.

A later one stopped in repair:

::

    [ERROR RSZ-0025] max utilization reached.

The resizer counts the four lanes, which fill about three quarters of the
core, as used area, so its utilization limit was raised to 90%.
The east strip was widened from 30 to 36 um for the carrier's placed area,
and the rows now stop 2.7 um short of each lane, so that the 5 um channels
between lanes hold no logic (logic placed there had strung the carrier
paths across the lane row).

The top then placed at 75% utilization of the whole core (lanes included),
with -133.2 ps of setup slack, -2,910 ps TNS and 3,351 repair buffers.
This is not yet within 5% of the period.
A run after the lane was sized again (run 005) read -1,048.9 ps; it came
from a flow still being changed, and we have not read its paths.

Open: the strip sizes must be derived again from the measured top area,
and the top's worst paths must be read and fixed. No top figure here is a
sign-off figure.
