Top wells: the sign-off item against the merged GDS
===================================================

The wells item of the top's LVS (`top-signoff-1`_) reports 3,704 n-wells
that reach no tap, all inside partition instances. We looked at the merged
top GDS to see whether the merge had lost the partitions' taps or wells, or
whether the count comes from the way the item reads a hierarchy. Both GDS
files are the ones that sign-off read (their SHA-256 match the run's
inputs): ``build/top/final/rast_top.gds`` and
``build/part/final/rast_part.gds``. Every figure below comes from KLayout's
Python module on these files.

The merge keeps the partitions
------------------------------

The finish stage streams the top's DEF and then reads the kit's cell GDS
files and the partition's GDS into the same layout. In the result, all eight
partition instances place one cell, ``rast_part``, at their DEF origins (N in
the upper row, FS in the lower one). That cell is the partition's layout, not
its abstract:

==================================== ================== ==================
figure                               partition GDS      in the merged GDS
==================================== ================== ==================
child cell kinds of ``rast_part``    318                318
instances in ``rast_part``           397,871            397,871
``TAPCELL_ASAP7_75t_L`` instances    3,080              3,080
n-well islands                       636                636 in each u_part_N
n-well XOR against the partition's   n/a                0 in each u_part_N
islands without a tap                0                  0 in each u_part_N
==================================== ================== ==================

No cell was renamed or dropped. No partition island touches a well of the
top's own cells, so the 3,309 islands of the top and the 8 x 636 of the
partitions make up the 8,397 islands of the merged die.

The merge does change one thing. Every cell that the partition's GDS
defines again (its 301 kit cells, and 9 via cells that the top's DEF also
makes) holds each of its shapes twice in the merged file, because the
reader adds the second copy's shapes to the cell of the same name. The copies are exactly coincident
(XOR empty), so no well, tap or wire is lost. They make the file larger and
double every shape count taken from it.

What the item counts
--------------------

The item takes as taps only the n-wells of tap masters that the top's own
database places, and counts an untapped island only where it holds a logic
cell of a master that the top also places. The top places
``TAPCELL_ASAP7_75t_R`` (14,580 of them) and the partitions are tapped with
``TAPCELL_ASAP7_75t_L``, which the top does not place. The item does
flatten the n-wells inside ``rast_part``, so every partition island looks
untapped to it, and those that hold a cell such as ``INVx1_ASAP7_75t_L``
(which the top places too) are reported. We took this from the item's code
in the sign-off command and then reproduced it on the merged GDS:

================================================================ ==========
islands of the merged GDS                                        count
================================================================ ==========
all                                                              8,397
without a tap of any ``TAPCELL`` master                          0
without a tap of ``TAPCELL_ASAP7_75t_R``                         5,088
the same, holding a logic cell of a master that the top places   3,704
================================================================ ==========

The 3,704 split as 463 in each of the eight partitions, which is exactly the
item's figure. The first point it names, 392.529, 307.638 um, is the centre
of an island of ``u_part_3`` that spans 370.956 to 414.102 um by 307.503 to
307.773 um. The cells at that point are a ``DECAPx10_ASAP7_75t_R`` and an
``INVx1_ASAP7_75t_L``, and the island holds three of the partition's taps.
The other four points it names are likewise centres of tapped islands of
``u_part_3``.

The fault is therefore in the item and not in the merge, and the flow is
unchanged. A top placed with ``TAPCELL_ASAP7_75t_L`` would make the item
count the partitions' taps too. That is a new layout of the top, and it has
not been tried.

The project's check
-------------------

``scripts/check_top_wells.py`` used to skip the partition instances. It now
flattens every n-well of the merged GDS and merges them, so an island is
judged as drawn whatever level its cells come from. A tap counts when the n+
diffusion of one of the kit's ``TAPCELL`` cells lies in the island. A block
instance whose cell holds no n-well fails as an abstract, and the lanes are
named as black boxes. ``make top-check-wells`` gives::

    check_top_wells: 8397 n-well islands, 0 without a tap
      top        3309 islands      0 without a tap   14580 taps
      u_part_0    636 islands      0 without a tap    3080 taps
      ...
      u_part_7    636 islands      0 without a tap    3080 taps
      black boxes with no layout, not checked: 8 ser_lane
    check_top_wells: 16 s

``make top-check-wells-bad`` writes three damaged copies and must see each
fail. The first two must leave every island of that level untapped and
every other level clean:

============================================ ======== ================================================
copy                                         exit     result
============================================ ======== ================================================
top's 14,580 taps removed                    1        top: 3,400 islands, 3,400 without a tap
``u_part_3``'s 3,080 taps removed            1        ``u_part_3``: 642 islands, 642 without a tap
``u_part_5``'s 67,486 kit cells removed      1        ``u_part_5`` holds no n-well (an abstract)
============================================ ======== ================================================

Taking the taps out splits some islands, because a tap's own n-well bridges
the gap between its neighbours. That is why the stripped levels show more
islands than the intact GDS. The old check passed the copy without
``u_part_3``'s taps (3,309 islands of the top, 0 without a tap). Without
``--black-box ser_lane`` the check fails on the eight empty lane cells, and a
missing file gives exit 2.

The good case takes 21 s of wall time in ``make`` and about 620 MB. The
three bad cases together take 63 s, on one thread.

Not checked
-----------

No distance from a tap to the far end of its island is checked, by this
check or by the item. Whether each tap's diffusion reaches VDD inside the
partitions is traced by the partition's own LVS, not by the top's. The
lanes have no layout at this level. The sign-off command was not run again.
The doubled shapes in the merged file are left as they are.

.. _top-signoff-1: top-signoff-1.rst
