First and second closing runs
=============================

First closing run
-----------------

``make signoff PART_THREADS=8 TOP_THREADS=8`` as one command, from a clean
checkout of commit 266f192 with an empty build folder, started 2026-12-21
09:29. It rebuilt both levels to GDS, ran each level's whole sign-off and
then the project's checks.

=============================== ================================================
step                            result
=============================== ================================================
partition to GDS and views      built
partition sign-off              SIGNOFF PASS rast_part: 28 passed, 26 minutes
                                (runs/part-signoff-3.rst)
top to GDS                      built
top sign-off                    SIGNOFF FAIL rast_top: 22 passed; failed: ir,
                                slack, clocks, electrical, record; open:
                                gatesim, macros (runs/top-signoff-2.rst)
partition scan flush            passed
lanes in their notches          8 of 8 clear
wells of the merged GDS         8,397 islands, 0 without a tap
top scan flush                  passed
four-state reset check          passed
flat timing                     setup +15.7 ps at SS, hold +9.2 ps at FF
workload power                  stopped by hand before its end, since its
                                lane model was the one that the gate-level
                                runs of sign-off had failed on; no figures
=============================== ================================================

The top's misses and their fixes are in runs/top-signoff-2.rst. The run's
total time was not taken, since its last step was stopped.

Second closing run
------------------

The same command from a clean checkout of commit 2feef71, started
2026-12-21 11:35, with the fixes of runs/top-signoff-2.rst. The partition
gave SIGNOFF PASS again with the same figures, and the top was built to
GDS. The machine was shut down during the top's sign-off, so this run has no
top verdict and no project checks. Release 1.0 (runs/release-1.0.rst)
repeated the command on a later commit whose flow inputs differ from
2feef71 in comments only.
