Window origin guard
===================

The model tests run a full 1,920-line frame in coordinates only (``tests/model``,
``test_review.py``). With the window origin taken as ``floor(umin) & ~7``, two of the frames
clamped samples at the strip's left edge.

============================  =============  ===========
frame                         WINDOW_CLAMPS  ROW_CLAMPS
============================  =============  ===========
roll +0.5 degree              100            0
roll -0.5 degree              0              0
yaw +60 degree/s              0              0
yaw -60 degree/s              192            0
============================  =============  ===========

Rows released in one slice are fetched with that slice's origin and read by the next slice.
When ``umin`` drops just below a multiple of 8 between the two grids, those rows start 8
texels too far right. At slice 4 of the +0.5 degree frame the origin of strips 0 to 6 fell
from 240p + 8 to 240p, and rows 26 to 29, fetched with the old origin, gave 28 clamps.

The origin now keeps 4 texels of guard, ``(floor(umin) - 4) & ~7``, which leaves a strip up to
244 texels wide. All four frames and the 1.0 degree roll then give zero window clamps. The
``limits`` case changed from 9,329 to 9,905 window clamps and was regenerated.
