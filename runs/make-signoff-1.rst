Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 335dc9c,
with an empty build folder and an empty HOME. It rebuilt the partition from
the RTL to GDS and its routed views, ran the sign-off command on it, then
rebuilt the top to GDS on those views.

Partition, after about 35 minutes:

.. code-block:: text

   SIGNOFF PASS lane_partition: 26 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, goals, faults, record
   mutants  2 of 2 items passed
   gatesim  24 of 24 items passed

The recorded figures are the same as those committed in runs/signoff.csv from
the partition's third whole run, so the partition rebuilds exactly from the
committed files. The lock check has nothing to compare in a clone outside the
project's own folder, hence "not applicable".
