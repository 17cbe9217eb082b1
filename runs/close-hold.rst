Closing hold at two lane pairs, per level and flat
==================================================

Hold is judged at FF with the sign-off derates and 8 ps of uncertainty. Each
level's flow repairs hold with a 10 ps margin, and the own flat check times
both levels together (``make flat_timing``: both netlists, each partition copy
with its own parasitics).

The flat miss of the three-pair top
-----------------------------------

The last three-pair top read hold +1.2 ps at its own sign-off but -4.4 ps in
the flat check, on act_data and wgt_valid into the loaders' input registers.
We timed the same path on the present top both ways (FF, sign-off's
parasitics, commit bee63a9)::

    top alone:  237.4  clock network delay (propagated)   <- input reference
                270.8  clock network delay (propagated)   <- u_act_loader.input_data[1]
                 16.2  slack (MET)
    flat:       230.9  clock network delay (propagated)
                270.8  clock network delay (propagated)
                  9.8  slack (MET)

The input budget counts from the mean clock arrival at the registers (the
port budget rule of the sign-off's timing help). At the top alone the mean is
taken over the top's own registers, which the delay chains hold back to the
partitions' registers. Flat, it is taken over every register, and 25,000 of
the 30,000 are inside the partitions, whose FF arrival falls a little earlier
than the held-back top registers'. So the reference, and with it every input
path's arrival, is 6.5 ps earlier in the flat check. The loaders' registers
themselves arrive 33 ps after the reference, which the hold buffers make up.

The gap is the constraint's, not the layout's, so we keep the fix in the
margin: each level's flow repairs hold to 10 ps, which holds the flat gap of
6.5 ps. The three-pair top had left these paths at +1.2 ps at its own
sign-off, under its margin, and that is what the flat check found.

Results
-------

================================ ============= ============== ===============
Layout (commit)                  Own sign-off  Flat (own)     Worst flat path
================================ ============= ============== ===============
partition (b79e095)              +11.8 ps      \-             \-
three-pair top (759561a)         +1.2 ps       -4.4 ps        act_data to loader
two-pair top (bee63a9)           +15.8 ps      +9.8 ps        act_data[1] to loader
================================ ============= ============== ===============

The shift mode's flat hold is +9.8 ps on the same path. The partition's hold
at its own sign-off is +11.8 ps, and its worst path in the flat check, inside
the replay control (``u_replay.map``), reads +11.8 ps as well.
