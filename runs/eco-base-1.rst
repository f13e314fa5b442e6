ECO base check
==============

The functional ECO of release 1.2 starts from release 1.1's routed, filled
databases, which ``make signoff`` rebuilds from the unchanged tree at 8
threads. runs/release-1.1-base.sha256 holds the SHA-256 of each level's
final netlist and DEF as release 1.1's own build wrote them (the clean clone
of commit 649805e, built for runs/release-1.1.rst). ``make eco-base-check``
compares a build with it, and both ECO stages run the same check on their
own level before they read the base, so an ECO never starts on another
layout.

The working build of this session, laid out again from the tree on
2026-12-21, matched byte for byte::

    base: same build/part/results/asap7/rast_part/base/6_final.v
    base: same build/part/final/rast_part.def
    base: same build/top/orfs/results/asap7/rast_top/base/6_final.v
    base: same build/top/final/rast_top.def
    base: all 4 files match release 1.1

Bad input
---------

``make eco-base-check-bad`` copies the partition DEF with one component
moved (the first ``PLACED`` x coordinate gets a leading 1) and checks the
copy. The check fails and names the file::

    base: CHANGED build/part/final/rast_part.def (fd6d8f1aa7802150, release 1.1 d26a6b774f8219a1)
    base: 1 of 1 files differ from release 1.1; the ECO does not start

Not covered: the digest holds the netlist and DEF, and the ECO stages read
the flow's database beside them (the partition) or the DEF itself (the
top). A database that differed from its own DEF would pass unseen; both
are written by the same flow step.
