Further drc draws
=================

The drc check of ``signoff run`` runs the deck on a sample of windows of the die, so a pass
covers only the windows drawn. Two further draws were run on the slice's release database
(variant ``release_eco``, slice route 4), each with the drc check alone::

    signoff run signoff/transit_slice.toml --only drc --seed 2 -j 2 --out build/signoff/slice_drc_seed2
    signoff run signoff/transit_slice.toml --only drc --seed 3 -j 2 --out build/signoff/slice_drc_seed3

Both took about 12 minutes beside the top's detailed routing (commit 6e43a97 of the repository,
unchanged slice database). Each ran 258 rules on 36 of the die's 112 windows and found 0
violations; 16,705 and 17,436 markers fell in the 14 rules that stock blocks break too, which
the check does not judge.

The report does not list the windows. Each window's GDS holds the whole layout, and the flat
shapes of its top cell give the window's lower-left corner (um, rounded):

======= =========================================================================================
Draw    Windows (lower-left corners)
======= =========================================================================================
seed 2  (47.9, 27.8) (57.6, 27.8) (26.1, 27.8) (9.1, 18.4) (47.9, 18.4) (115.9, 27.8) (26.1, 18.4)
        (86.8, 27.8) (38.2, 18.4) (96.5, 18.4) (67.3, 27.8) (38.2, 8.9) (51.0, 8.9) (86.8, 18.4)
        (96.5, 8.9) (86.8, 8.9) (26.1, 8.9) (76.0, 18.4) (67.4, 18.4) (26.1, 1.1) (86.8, 1.1)
        (76.0, 8.9) (76.0, 1.1) (115.9, 8.9) (96.5, 1.1) (67.4, 8.9) (1.1, 8.9) (125.6, 27.8)
        (67.4, 1.1) (125.6, 18.4) (51.0, 1.1) (68.7, 56.3) (1.1, 1.1) (125.6, 1.1) (96.5, 65.8)
        (56.5, 65.8)
seed 3  (57.6, 27.8) (9.1, 27.8) (18.8, 8.9) (26.1, 27.8) (18.8, 27.8) (9.1, 18.4) (18.8, 18.4)
        (47.9, 18.4) (9.1, 8.9) (26.1, 18.4) (86.8, 27.8) (38.2, 18.4) (100.9, 18.4) (96.5, 8.9)
        (1.1, 27.8) (47.9, 1.1) (76.0, 18.4) (106.2, 27.8) (18.8, 1.1) (38.2, 1.1) (76.0, 8.9)
        (1.1, 18.4) (67.4, 8.9) (125.6, 27.8) (115.9, 1.1) (67.4, 1.1) (96.5, 56.3) (96.5, 37.3)
        (68.7, 56.3) (77.1, 37.3) (68.7, 65.8) (86.8, 37.3) (26.9, 46.8) (38.2, 37.3) (94.1, 56.3)
        (38.2, 46.8)
======= =========================================================================================

Most windows of both draws lie in the lower half of the slice, where the standard cells are.
A corner read this way is that of the window's own shapes, so it can sit up to a few microns
inside the window itself. The top's release database has no further draw yet, because the top
is not signed off.
