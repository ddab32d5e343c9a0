First placement of both levels
==============================

Both levels were synthesized and placed from one copy of the RTL (checksums in the run's
``SHA1SUMS``), with scan flops swapped in and the RTL's clock gates, at SS with 5% OCV and
28 ps uncertainty and ideal clocks. The top reads the partition's abstract and its timing
views written one corner a session.

============================  ===================  ====================
figure                        ``slc_part``         ``slc_top``
============================  ===================  ====================
cells after placement         45,639               56,014
worst setup slack             -11.6 ps             -193.8 ps
total negative slack          -52.9 ps             -211.6 ns
placed density                56.2% of the core    12.3% of the spine
global route overflow         0 (372 mm)           0 (978 mm)
============================  ===================  ====================

.. image:: pictures/slc_part_place.png
   :width: 45%

.. image:: pictures/slc_top_place_spine.png
   :width: 100%

Partition
---------

The first placement put the bank request and select logic inside the two SRAM channels and
joined the channels with horizontal wires. No partition layer runs horizontally over an SRAM,
so global route overflowed by 6,342 (4,768 on M2), all across the SRAM bodies. The channels
are now soft placement blockages. The requests and selects sit in the band just below the
channel mouths and global route has no overflow.

========================  ===============  =====================
run                       worst slack      global route overflow
========================  ===============  =====================
channels open             -18.5 ps         6,342
channels blocked          -20.9 ps         0
scan inputs on own nets   -11.6 ps         0
========================  ===============  =====================

The worst paths are inside the filter, ``u_filter/row_weight_y[8]`` to
``u_filter/vertical_high[1][16]`` at -11.6 ps, and one fill path, ``u_ring/fill_write`` to
``u_fetch/bank_address[59]``, at -10.2 ps. The partition is within 5% of the period.

Top
---

The first top placement stopped in detailed placement (``DPL-0033`` after ``DPL-0008 Region
placement check failed (74)``) because the spine fences did not lie on whole rows and sites.
They are now snapped to the grid. The first timing read -9,236 ps, from a ``macro clock tree
delay`` of -9,358.8 ps in the partition view, which measured the unbuffered clock net. With
ideal clocks on both sides that path is zero in the view, and the top read -193.8 ps.

The top misses the -47 ps aim on paths that cross the spine in one cycle.

=======================================================  =========  =======
start to end                                             endpoints  worst
=======================================================  =========  =======
``u_part0`` lane valid to the pixel unit's clock gate     5          -193.8
reciprocal to the grid's partial products                140        -174
scheduler latch to the prefetcher's row minima           185        -167
register file enables to the prefetcher                  30         -166
one reset register to every unit of the spine            about 600  -159
transform product to its entry sum                       84         -91
pixel read pointer to ``pix_data``                       2          -58
=======================================================  =========  =======

These need RTL changes: the reset registered again in each unit, the pixel unit's wake taken
from registered lane valids, local copies of the latch and configuration in the prefetcher,
and one more pipeline stage in the grid's product and the transform's sum.
