Run 11: a clean checkout of the two-round repair; stopped in the second round
=============================================================================

Run 11 builds every stage from a clean checkout of commit 4f09c2c on an empty
build folder, on 12 threads. Commit 379a12b (the repair's second round) was
pulled in while detailed routing ran, and ``make signoff`` was started again at
the post-route repair so that the stage ran with that commit's recipe; the
stages before it are the same in both commits.

Repeatability
-------------

Synthesis to detailed routing repeated run 10 exactly: the placed database
(``dromore_placed.odb``) and the routed database (``dromore_route.odb``) have the
same sha256 as run 10's (``d968b3c4...`` and ``d2fcd3ec...``), and detailed
routing went 22,877, 2,558, 1,498, 52, 0 violations as in run 10. Runs at 12
threads repeat on this machine.

Post-route repair
-----------------

The first round repeated run 10c's: the same reading before the repair (setup
-28.6 ps, hold -34.4 ps), 458 changes, 525 nets unrouted, routed clean, and
after it setup +5.8 ps and hold -2.2 ps in the flow constraints. The stage then
started its second round, which stopped at ``repair_design`` with EST-0104
(inconsistent parasitics state), and the stage failed: run 11 has no final
database and no sign-off verdict.

Cause: the second round removes the filler cells after reading the extraction.
A session on run 10c's repaired database repeated the error; it passed with the
fillers not removed (with or without the global router's incremental start),
and failed with the incremental start left out but the fillers removed. Run
10d, with the fillers removed before the estimate and the SPEF are read, passed
``repair_design``. The first round had passed only because its clock-sink buffering,
which the second round leaves out, ran between the two. Commit 92e3681 removes
the fillers first. Run 10d is the second round with that fix on run 10c's
database.
