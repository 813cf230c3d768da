..
   ===========================================================================
   r24_compact_rebuild.rst : compact derivative from a clean clone
   ===========================================================================

==============================================
Run r24: compact derivative from a clean clone
==============================================

Run r24 built the compact derivative again from a clean clone of commit
``d1085c0`` with an empty build folder, as ``make signoff`` builds it:
``make compact-gds``, which first makes the ECO's patched copy and its
synthesis at ``THREADS=8``, then ``make compact-views``, with
``COMPACT_THREADS=7``. It ran beside ``signoff run --release`` on run
r22's build and took 6,434 s (GDS 6,096 s, views 338 s). Its results were
compared with run r22's build, which sign-off passed.

Results
=======

Every database equals run r22's byte for byte: ``2_floorplan``,
``3_pdn``, ``3_taps``, ``3_scan``, ``3_global``, ``3_place``,
``4_1_tree``, ``4_cts``, ``5_grt``, ``5_route``, ``5_eco_1``, ``5_eco``,
``6_final`` and the netlist ``6_final.v``. The GDS differs only in the
dates of its 184 library and structure headers, and with those set to
zero its SHA-256 equals run r22's. The synthesized netlist of the
patched copy differs only in the source paths of its ``src``
attributes. The ten views in ``views/compact/`` equal those that this
run built.

The derivative's layout therefore repeats exactly at ``COMPACT_THREADS=7``
from a clean clone, and its sign-off and own checks of run r22 hold for
this build.

Not run
=======

The sign-off command and the own checks were not run on this build. The
GDS comparison used the same short script outside the repository as run
r23.
