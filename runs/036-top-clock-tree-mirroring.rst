036: the top's clock tree stage mirrors in a session of its own
===============================================================

Runs 031 and 033 built the top's clock tree from placed tops with one
checksum and mirrored 14,333 and 14,332 cells, so each rebuild of the top
was a new layout (design review F1). We took the placed top of run 035
(``place.odb`` 2696669a...) and the flow of 063b206, and wrote the
database just before and just after ``mirror_cells`` in copies of the
stage, in a folder of their own.

What decides the mirroring
--------------------------

.. list-table::
   :header-rows: 1

   * - sessions
     - database before mirroring
     - cells mirrored
   * - the stage itself, run 035 and four more runs, 8 threads, one at a
       time or beside the release run
     - one checksum in all five (0af1b95c...)
     - 14,332 three times (``cts.odb`` 6af42d47..., as in run 033),
       14,333 twice (1b8ea6f3..., as in run 031)
   * - a session that reads that database and runs ``mirror_cells``,
       ``BUILD=build/crx_top``, 22 sessions, with address randomization on
       and off (``setarch -R``), four at a time
     - the same file
     - 14,332 in all 22
   * - the same with ``BUILD=build/crx_top_6``, 8 sessions, 8 threads and
       1 thread
     - the same file
     - 14,333 in all 8
   * - ``BUILD=build/crx_top`` with one more variable in the environment
       (``PAD=x``, ``PAD=xx``, 32 characters)
     - the same file
     - 14,333 in each

The two results differ in one cell, the buffer ``place2720``
(``BUFx6f_ASAP7_75t_L``, nets ``_22590_`` and ``net2720`` of three pins
each), R0 against MY. ``optimize_mirroring`` thus decides that cell by
the process's environment and, inside the stage, by what the threaded
steps before it left behind. It is not the address randomization and not
the thread count. Under valgrind's memcheck one such session printed no
error, but its log ends without a summary, so that is not a proof. The
cause inside the tool is not found.

Fix
---

Commit 4f6ec52: the clock tree stage of the top ends with
``write_db cts_unmirrored.odb``, and make then runs
``flow/cts_mirror.tcl`` (mirroring, placement check, reports,
``cts.odb``) under ``env -i`` with exactly ``PATH``, ``LEVEL``, ``BUILD``,
``SETTINGS`` and ``FLOW_HOME``. Six sessions under ``env -i`` from two
folders, with other variables outside, all mirrored alike. The lane's
stage is unchanged and its stage inputs hash as before, so the lane is
not rebuilt.

``make LEVEL=crx_top cts`` with the fix, on run 035's placed top:

.. list-table::
   :header-rows: 1

   * - run
     - cells mirrored
     - ``cts.odb``
   * - plain
     - 14,332
     - 6af42d47...
   * - two more variables outside make
     - 14,332
     - 6af42d47...
   * - from a checkout in another folder
     - 14,332
     - 6af42d47...

The fixed stage gives the clock tree database of runs 033 and 035 byte
for byte. Whether it repeats on another machine is not shown: the result
depends on the process's start-up state, and a kernel that lays out a
process differently may pick the other cell orientation.

A top built with the fix in a third folder, from run 035's placed top and
lane, by ``make LEVEL=crx_top gds`` under ``nice``: ``cts.odb`` 6af42d47...
again, ``global_route.odb`` bf68a10e... against run 035's c54e7de1...,
and ``route.odb`` 773994a2..., equal to run 035's. The two global route
databases differ while the detailed routes agree; what differs in them
was not looked at. This build was stopped in its repair stage at 05:09Z
to free memory for run 035's sign-offs (runs/035), so its GDS was not
compared.
