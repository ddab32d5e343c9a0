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

Second round
------------

The RTL then took the narrower grid products, clock-gated register groups, the 32-pixel lanes
and registered spine paths (commits up to ``022d704``). Top and partition were placed again.

=======================================  ================  ===============  =====================
run                                      worst slack       TNS              worst path
=======================================  ================  ===============  =====================
partition, lanes of 32                   -123.9 ps         -1,374.9 ps      ``u_ring/fill_write``
                                                                            to
                                                                            ``u_fetch/bank_address``
partition, address selected by the quad  -71.8 ps          -3,464.9 ps      ``u_filter/row_weight_y``
register's valid                                                            to
                                                                            ``u_filter/vertical_low``
top, registered spine paths              -83.6 ps          -2,031.9 ps      ``u_part4/lane_valid``
                                                                            to ``u_pixout``
=======================================  ================  ===============  =====================

In the partition the ring's second fill register selected the address of every bank, through
about six gates and five buffers across the SRAM block (999 ps of arrival). A beat never meets
a quad at the bank stage, so the quad register's valid now selects the address and the fill
register reaches only the enables. The worst paths then moved into the filter's vertical
weight products, which the first placement had at -11.6 ps.

In the top every group of the first round is now inside the aim except the pixel lanes. The
next worst path, ``u_grid/u_recip/stage_exponent`` to ``u_grid/scaled_y``, is at -41.6 ps. The
lanes from the western partitions cross the whole spine to the pixel unit at its east end in
one cycle.

The top's own logic synthesizes to 40,216 cells, 37,508 of them logic cells by signoff's
size check (at most 48,000). The partition synthesizes to 48,944 cells, 45,824 logic cells
(at most 78,000). The global placer's routing estimate in the partition flags 23.9% of its
tiles, while global route itself had no overflow in the first round; the routed congestion of
this round is not yet measured.

Third round
-----------

The filter's vertical weight product is now taken three bits at a time and summed in a stage of
its own, and the pixel lanes pass a spine register in both directions (commits up to
``c82848c``).

=====================================  ===========  ============  ==================================
run                                    worst slack  TNS           worst path
=====================================  ===========  ============  ==================================
partition, filter stage split          -5.6 ps      -8.8 ps       ``u_filter/delta_weight_x`` to
                                                                  ``u_filter/product_rise_low``
top, lanes through spine registers     -133.1 ps    -12,486.5 ps  ``u_pixout`` lane counts to the
                                                                  ``pix_valid`` port
=====================================  ===========  ============  ==================================

The partition is now within 1% of the period. In the top every failing endpoint lies in the
pixel unit. Its five-pixel lane buffers made the logic that forms ``pix_valid`` from the lane
counts, and the logic from ``pix_ready`` to the lane pointers, readies and buffer clock gates,
deep enough that the port budgets (380 ps outside the block) no longer fit: ``pix_valid``
arrives at 668 ps against 535 ps, and ``pix_ready`` reaches the read pointers 130 ps late. The
lanes themselves now meet timing. The fix is a registered output stage, so that ``pix_valid``
leaves a flop and ``pix_ready`` reaches only that stage.

The top synthesizes to 42,991 cells (2,867 buffers), the partition to 49,648 (3,176 buffers).

Fourth round
------------

The pixel unit now pops every lane into a head register with one spare beat behind it, on
registered state alone, so ``pix_valid`` leaves a flop and ``pix_ready`` reaches only that
queue (commit ``a6c4685``).

=====================================  ===========  ============  ==================================
run                                    worst slack  TNS           worst path
=====================================  ===========  ============  ==================================
top, registered pixel output queue     -27.4 ps     -592.8 ps     ``u_grid/u_recip/stage_exponent``
                                                                  to ``u_grid/scaled_y``
=====================================  ===========  ============  ==================================

Both levels are now within 5% of the period at placement: the partition at -5.6 ps (run 8) and
the top at -27.4 ps. The top's next worst path, ``u_pixout/slice_end`` to the scheduler's
pending count, is at -27.0 ps. The top synthesizes to 44,306 cells (2,914 buffers).
