Closing sign-off from a clean checkout
======================================

The closing run starts from a fresh clone of commit ``1281d58`` with
``build/`` linked to an empty folder, and runs
``make -j3 signoff handoff SIGNOFF_JOBS=4`` on 15 cores. It started at
00:09:48 UTC on 2026-12-23 and had not ended when this record was first
written; the result, the duration and the figures follow once it ends.

A first attempt at commit ``3bcb06e`` was stopped by hand after a few
minutes, when the top's development sign-off showed that ``scan_en`` needed a
tester budget in shift. A second attempt at ``d4a6cad`` stopped by itself
after 8 minutes, because the slice's ORFS ``finish`` ran twice at once and
ORFS's stage copies raced under the job server. ORFS now runs one step at a
time, and the top's final database is built in the same make graph.
