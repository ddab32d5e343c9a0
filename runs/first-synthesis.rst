First synthesis
===============

The first synthesis of each level (Yosys through ORFS, ASAP7 SS, LVT and RVT, hierarchy kept)
is the count that decides the planned size.

======================  ==========  ==========  =========================================
level                   estimate    first run   largest units
======================  ==========  ==========  =========================================
``slc_part``            26,000      63,692      grid store 19,892, filter 11,052,
                                                interpolation 8,538, anisotropy 7,759
``slc_part``, reworked  26,000      46,241      filter 12,821, grid store 9,806,
                                                anisotropy 5,775, fetch 5,650
``slc_top`` own logic   16,000      54,582      grid 14,586 (reciprocal 3,988), registers
                                                9,720, transform 9,376, prefetch 8,954
======================  ==========  ==========  =========================================

The first partition kept its 64 grid points in flops read through 32:1 multiplexers for the
four cell corners and the row ranges. The grid tables now rotate as shift registers, so every
reader takes fixed positions, and the interpolation adds slopes instead of multiplying by
``fy``. That took the grid store from 19,892 to 9,806 cells and interpolation from 8,538 to
2,633.

Both levels stay well above their estimates. The partition is 1.78 times the estimate and
below its ceiling of 52,000. At 53% utilization its outline grows from 150 x 122 um to about
167 x 136 um. The top's own logic is 3.4 times its estimate. Of its 54,582 cells about 6,000
are buffers from synthesis, which the size check leaves out, so it holds about 48,600 logic
cells against the 48,000 that synthesis may hold (1.5 times the ceiling of 32,000). Most of it
is exact wide arithmetic in the grid (two 52 x 18 bit products for u and v) and enabled
registers, which cost a flop and a hold multiplexer each on ASAP7. Both are being reduced.
