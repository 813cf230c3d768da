..
   ===========================================================================
   r23_release_rebuild.rst : releases 1.0 and 1.1 with the shared scripts
   ===========================================================================

=====================================================
Run r23: releases 1.0 and 1.1 with the shared scripts
=====================================================

The compact derivative reuses the macro's stage scripts, which now take
their build folder, constraints and settings from make, and the macro's
outline and placement density moved into ``flow/settings/eepp.tcl``
(commit ``920484e``). Every stage hash of releases 1.0 and 1.1 changed
with them, so run r23 built both again from a clean clone of commit
``7458cae``, with an empty build folder, at ``THREADS=8``: ``make gds``,
``make views``, ``make eco1-gds`` and the ECO's views, as ``make signoff``
builds them. It ran beside the derivative's runs r21 and r22 and a CI
run, and took 10,229 s (gds 4,263 s, views 325 s, the ECO 5,263 s, its
views 378 s). Its results were compared with run r18's build folder,
the release build of release 1.1.

Results
=======

Every database of both releases equals run r18's byte for byte:

=====================================  =========================================
Release 1.0 (``build/eepp``)           ``2_floorplan``, ``3_place``, ``4_cts``,
                                       ``5_grt``, ``5_route``, ``5_eco``,
                                       ``6_final`` and the netlist ``6_final.v``
Release 1.1 (``build/eco1/eepp``)      ``5_func_place``, ``5_func`` and
                                       ``5_func_1`` to ``5_func_5``, ``6_final``
                                       and ``6_final.v``
=====================================  =========================================

The GDS files differ from run r18's only in the dates that the stream
writer puts into the library and structure headers (184 records in
release 1.0's GDS and 187 in release 1.1's). With those dates set to zero,
the SHA-256 of each stream equals run r18's. The synthesized netlists
differ only in the source paths of their ``src`` attributes, which name
the clone's folder.

Every committed view was built again equal: the ten files in ``views/``
and the ten in ``views/eco1/`` equal those that this run built, byte for
byte.

Not run
=======

The sign-off command and the own checks were not run on this build,
because its databases and views equal those that run r18 signed off.
The date comparison of the GDS files was made with a short script
outside the repository, which parses the stream records and zeroes the
twelve date words of each library and structure header.
