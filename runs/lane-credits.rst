Lane depth and slice cycles
===========================

The first full bench run met every stream but missed the slice bound in ``workload`` and
``roll10``.

::

    slice 3: due at cycle 29338, ..., LAST_SLICE_CYCLES 6478
    ERROR ... a slice after slice 0 took 6870 cycles, over 6000

A pixel beat needs a pixel from all eight lanes, so every partition waits on the one whose
fill bubbles came last. The walker allowed 16 pixels between issue and the lane's pop, while
issue to pop took 41 to 45 cycles on average (at least 27 with no wait), so a walker was held
at its limit about 55% of the time and made about 0.36 pixels a cycle against the 0.5 that
two layers need.

The lane FIFO and the walker's credits went to 32 pixels (512 more flops per partition).

====================  ==============================  ================================
credits               workload, LAST_SLICE_CYCLES     bench runs passing
====================  ==============================  ================================
16                    6,480 and 6,478 (slices 2, 3)   10 of 12
24 (trial copy)       about 5,400                     12 of 12
32                    about 5,250                     12 of 12
====================  ==============================  ================================

The bench's own figure, from the line edge that makes a slice due to its last beat, is now
``FIGURE slice_cycles 5256`` against the limit of 6,000. The case line periods were also
raised (workload 1,000 cycles, roll10 1,200) so that the frame's first slice, which waits for
4,096 fill beats, does not make its successor overrun and add that wait to the figure.
