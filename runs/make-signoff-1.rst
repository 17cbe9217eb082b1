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

Top, after about 60 more minutes (most of it the DRC deck on 245 windows):

.. code-block:: text

   SIGNOFF FAIL mac_array (not signed off): 25 passed; failed: levels;
   open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt,
   faults, record
   levels   lane_partition: no run of its own has judged this GDS

- ``equiv`` and ``rtl`` now pass, with the partitions' scan inputs held as
  inserted ports. ``slack`` and ``electrical`` are open with the figures of
  top-route-1 (the layout rebuilt the same).
- ``levels`` failed although the partition's own run had just passed on that
  GDS: the top's configuration named no report for the partition, and the run
  sat in build/lane_partition/signoff. The partition's entry now names that
  report. The top has not been run again since, so the item stays open.
- The top's figures were recorded in runs/signoff.csv from this run.
