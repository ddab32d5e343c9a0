Sizes and budgets
=================

The block is eight hardened partitions in two rows about a horizontal spine. Most of its sizes
follow from three inputs: 26,000 cells per partition, eight 256x64 SRAMs per partition and a
starting utilization of 53%. Limits come from the requirements (block implementation
specification). Kit files are named relative to ``$FLOW_HOME/platforms/asap7``. A figure that
rests on the SRAM's single typical view is marked "estimate, typical-only SRAM model".

Kit figures
-----------

=====================  ======================================  ==================================
figure                 value                                   source
=====================  ======================================  ==================================
SRAM outline           16.72 x 42.00 um                        ``lef/fakeram_256x64.lef``
SRAM pins              139 signal pins on one 42 um edge, M4   same, M1 to M4 blocked over it
SRAM clock to output   218 ps at every load and slew           ``lib/NLDM/fakeram_256x64.lib``
SRAM setup and hold    50 ps and 50 ps on every input          same
track pitch            48 nm on M4 and M5, 64 nm on M6, M7     ``lef/asap7_tech_1x_201209.lef``
wire                   about 20 ohm and 0.18 fF per um on      ``setRC.tcl``
                       M4, M5, 12 ohm and 0.16 fF on M6, M7
cell area (RVT)        SDFHx1 0.365, AO22x1 0.131 um2          ``lib/NLDM``
=====================  ======================================  ==================================

The SRAM's Liberty is a typical view only. Gate and flop delays below come from OpenSTA on the
SS and FF RVT views, with 2 fF on each gate output and the constraints' 5% OCV derate.

Partition outline
-----------------

The average cell area is an estimate from the Liberty areas. We take one cell in five to be a
scan flop (SDFHx1, 0.365 um2) and the gates to average 0.095 um2, between a NAND2x1 (0.087)
and an AO22x1 and pulled down by inverters (0.044). That gives 0.2 x 0.365 + 0.8 x 0.095 =
0.149, so we use 0.15 um2. The flow counts the SRAMs into the instance area, so the 53% covers both.

==================================  ==============================  ==================
item                                arithmetic                      result
==================================  ==============================  ==================
standard cells                      26,000 x 0.15 um2               3,900 um2
SRAMs                               8 x 16.72 x 42.00 um            5,618 um2
core at 53%                         (3,900 + 5,618) / 0.53          17,958 um2
core, height 0.813 of the width     sqrt(17,958 / 0.813) = 148.6    148.6 x 120.8 um
die, with the flow's 1.08 um edge   148.6 + 2.16, 120.8 + 2.16      150.8 x 123.0 um
==================================  ==============================  ==================

We use 151 x 123 um below, and the next section shows why the height is 0.813 of the width.
The SRAMs have all their pins on one long edge, so each macro stands upright with its pins
towards a channel. Four columns of two take 84 um of the 121 um core height on the far side
from the spine. That leaves a band 37 um deep along the spine edge for the walker,
interpolator, aniso unit, filter and lane FIFO.

The columns form two facing pairs (``flow/slc_part/macros.tcl``). In each pair a parity 0
column, mirrored so its pins face east, looks across a 14 um channel at a parity 1 column with
its pins facing west. The west pair holds word phases 0 and 1, the east pair phases 2 and 3. A
quad reads one or two adjacent word phases of both rows. For example, a quad at x = 1 needs
words 0 and 1, enables the four macros of the west pair, and its data meets in that pair's
channel. The pairs stand back to back in the middle, so the 4:1 select of a parity gathers from
two channels 47 um apart and no read wire is longer than about 100 um. The macro block is
4 x 16.72 + 2 x 14 = 95 um wide. Each channel serves four macros with 74 inputs and 64 outputs
each (552 nets) and has 291 M5 and 388 M3 tracks along it. M5 over the macros is free and takes
the rest.

Top outline and spine
---------------------

The top is 2:1 with plain channels of 12 um. We also keep 12 um between the outer partitions
and the die edge for the port buffers and the edge of the supply grid. The top is then
4 x 151 + 5 x 12 = 664 um wide and 332 um high, and the spine is 332 - 2 x 123 - 2 x 12 = 62
um high (74 um with the partitions flush to the edge). Every um by which a partition is wider
than tall adds 2 um of spine. Square partitions of 136 um with no edge gap leave
(4 x 136 + 36) / 2 - 2 x 136 = 18 um. The spine's own logic, 16,000 cells at 0.15 um2, takes
2,400 um2 or 6% of the 664 x 62 um band, so wiring sets the spine height.

The long nets are summed from the partition ports in the interface description. The fill bus,
for example, is valid, strip 3, layer, row 11, beat 5, x0 8 and data 256, 285 nets in all, and
the configuration and slice controls are the ``cfg_*`` ports with frame_start, slice_go and
slice_half. The busiest section of the spine lies west of the pixel unit, between the third
and fourth partition columns.

==================================  ====  ===============================
group                               nets  crossing the section
==================================  ====  ===============================
grid bus                            51    51
fill bus                            285   285
configuration and slice controls    53    53
lane, to the pixel unit             34    six partitions, 204
release, to the prefetcher          2     two partitions, 4
total                                     597
==================================  ====  ===============================

M6 runs horizontally at 64 nm, so the 62 um spine has 968 M6 tracks and the 597 nets take 62%
of them. The count is higher than the 490 nets of the design review (finding 8), but the 18 um
spine had only 281 M6 tracks either way. A flatter partition would widen the spine further but
make the logic band between the SRAMs and the spine shallower than 37 um, so we stop at 0.813.
M6 and M7 over the partitions are free for the top. The 324 AXI nets run north from the centre
of the south edge on M7. They need 324 x 64 nm = 21 um of M7 tracks, more than the 12 um
channel, so they spread over the two partitions beside it.

Fetch read stage
----------------

The read stage runs from the SRAM clock through the wire from the farthest macro, the 4:1 bank
select (AO22x1 and OR2x2) and the 2:1 texel select (AO22x1) to the texel register.

=========================================  =====  =========================================
item                                       ps     source
=========================================  =====  =========================================
period less setup uncertainty, 943 - 28    915    requirements
SRAM clock to output, 218 x 1.10           240    estimate, typical-only SRAM model
wire, up to 100 um of M4 and M5            40     0.5 RC = 0.5 x 1.93 kohm x 18 fF = 17 ps,
                                                  and the slower slew (estimate)
4:1 bank select, 47 + 46                   93     SS RVT
2:1 texel select                           51     SS RVT
texel register setup (DFFHQNx1)            30     SS RVT
slack                                      461
slack with the SRAMs clocked 50 ps early   511
=========================================  =====  =========================================

The early SRAM clock is for hold (design review finding 2). Each SRAM input must hold for
50 ps plus 8 ps of uncertainty after the SRAM's clock. A bank request register (DFFHQNx1 into
one SRAM pin and its wire, 10 fF) gives 57 ps at FF with the early derate, so with a common
edge all 592 SRAM inputs of a partition (8 x 74) sit at the limit. Clocked 50 ps before the
request registers, the SRAMs need only 8 ps. Buffers sized for 50 ps at SS give about 25 ps at
FF, which leaves a need of 33 ps against the 57. The request stage pays the 50 ps and keeps
915 - 143 (clock to output at SS) - 20 (wire) - 50 (SRAM setup) - 50 = 652 ps of slack.

Slice cycles
------------

============================================  ======  =====================================
step                                          cycles  source
============================================  ======  =====================================
pose latch and transform                      114     ``slc_xform``, first grid point
grid, 484 points at one per cycle             484     specification, slice sequence
filtering, 240 x 8 pixels x 2 layers          3,840   one sample per cycle, requirements
fill bubbles, 2 layers x 8 rows x 32 beats    512     at most, one per beat for the strip
row starts, 8 x about 28                      224     ``part_walk``, 16-cycle row step
last beat, through blend, lane, pixel unit    20      estimate
total                                         5,194   against 6,000
============================================  ======  =====================================

This leaves about 800 cycles for a slice with resident rows, in which the walker never waits.
The bench measures 5,296 cycles from the line edge that makes the slice due, which adds the
line synchronizer and the wait for all eight lanes to the sum above.
Slice 0 of a frame is not one, because its rows come in the frame's first fill of 16 strip and
layer pairs x 8 rows x 32 beats = 4,096 beats. An output row at unit scale touches
240 tan(roll) + 2 source rows, and one of a layer's eight slots must stay free for the next
fetch. So 240 tan(roll) + 2 <= 7, which gives tan(roll) <= 5 / 240 and a supported roll of up
to 1.19 degrees. A row touches 6.2 source rows at 1.0 degree and 8.3 at 1.5 degrees.

AXI bandwidth
-------------

================================  ========================================  =============
case                              arithmetic                                result
================================  ========================================  =============
peak                              32 bytes x 1.06 GHz                       33.9 GB/s
one frame, per eye                16 pairs x 1,920 rows x 1 KB              31.5 MB
average at 90 Hz                  31.5 MB x 90                              2.8 GB/s, 8%
during a slice, per output row    16 rows x 32 beats in 480 + 64 cycles     512 beats, 94%
================================  ========================================  =============

At unit scale each output row releases one source row of each of the 16 pairs, so the
prefetcher asks for 512 beats while a partition spends 480 cycles on samples and 64 on the
fill bubbles of its own two rows. The port is nearly busy while a slice runs and idle for most
of the slice period of 8 line times, 46,992 cycles with the line time of the specification's
Frame start. At most 8 rows, 256 beats, are
outstanding. With a read latency of L cycles the port streams min(1, 256 / L) beats a cycle,
so a 200-cycle latency keeps the full rate, which starts to fall beyond 256 cycles (241 ns).

Port budgets
------------

The limits are the delays outside the block. What remains inside is the period less the setup
uncertainty and the limit, counted from the mean clock arrival at the port registers.

=================  =======  =======  =======================  ================================
interface          period   outside  inside                   what it covers
=================  =======  =======  =======================  ================================
AXI, south         943 ps   470 ps   943 - 28 - 470 = 445 ps  166 um of M7 to the prefetcher
                                                              (0.5 RC = 25 ps), setup 30 ps
pose, west         943 ps   380 ps   535 ps                   pose unit at the spine's west end
pixel, east        943 ps   380 ps   535 ps                   pixel unit at the spine's east end
register, west     5 ns     2.25 ns  2,722 ps                 front end at the spine's west end
every port, shift  10 ns    3 ns     6,972 ps
=================  =======  =======  =======================  ================================

Every partition input is taken into a register near its pin and every output leaves a
register, so a boundary path runs from register to register across the spine. The partition
constraints (``flow/sdc/slc_part.func.sdc``) give the top 600 ps, two thirds of the period less
the uncertainty. The partition keeps 943 - 28 - 600 = 315 ps for its pin buffers and setup, or
for its clock to output and the wire to its pin. Buffered wire at SS costs about 0.6 ps per um
(a BUFx12 every 200 um of M6 takes 76 ps with 36 fF, and the wire's 0.5 RC is 42 ps). The
longest spine net, a lane from strip 0 to the pixel unit, is about 530 um long and would take
143 + 0.6 x 530 = 460 ps of the top's 600. Placed, that lane missed by 84 ps (run record
``placement``), so each lane now passes a spine register in both directions and no spine net is
longer than about half the spine. Hold is checked at each level with no delay outside, and
across the boundary by flat timing.

``wake`` and ``rst_n`` are the exception. They open the partition's root clock gate, which
samples its enable at the root, one tree latency (about 400 ps) before the registers' mean,
and needs 90 ps of setup. These two pins get 200 ps, so the top must drive them from registers
clocked ahead of its others (run record ``clock-tree``).

Clock insertion and skew
------------------------

The caps are 600 ps of insertion and 100 ps of skew, counted flat from the ``clk`` pin over
every sink of ``clk``, the SRAM clock pins included. The clock enters at the middle of the
north edge, over the channel between the second and third partitions of the upper row. The
trunk drops 181 um down that channel to the spine's centre line and splits there as an H-tree:
183 um to the middle of each half of the partition columns, then 92 um to each column. At each
column end one buffer drives the two partitions' clock pins, 40 um above and below the centre
line, and a tap beside it feeds the top's loads nearest that column. A partition pin is thus
about 499 um of wire from the clock pin, where the west-edge entry of the earlier runs needed
676 um.

The pin move alone saves too little. The tree trial of run 38 (run record ``clock-tree``)
built the trunk from the north pin on run 34's placement and changed one thing at a time. Each
row keeps the rows above it. Arrivals are at SS with 5% OCV and wires estimated from the
placement, and they are estimates until a routed run.

=====================================================  ==============  =====
trunk                                                  partition pins  saved
                                                       mean (ps)       (ps)
=====================================================  ==============  =====
west entry, LVT BUFx24 every 120 um on M5 (run 36)     486.2           \-
north entry, the same trunk                            344.0           142.2
on M6 and M7 instead of M4 and M5                      285.2           58.8
twice the width and spacing on M6 and M7               248.5           36.7
stages up to 200 um, four cells to a pin and not six   215.3           33.2
BUFx16f instead of BUFx24                              201.5           13.8
SLVT buffers (the committed trunk)                     172.6           28.9
=====================================================  ==============  =====

At twice the width, M6 and M7 have 5.9 and 6.3 ohm per um against 19.3 on M5, so a stage of
180 um costs about 19 ps of wire and 30 ps of buffer, and four stages reach every pin. The
trunk's 11 SLVT cells are 0.02% of the top's cells, far under the 25% share.

The split that the trial supports is below, as estimates until a routed run. The partition's
share is run 33's routed tree in its slow view, timed with sign-off's parasitics, and the 5%
OCV derate is inside every figure.

=======================================  ======  =========================  ======
share                                    plan    run 38 (estimate)          budget
=======================================  ======  =========================  ======
clock pin to partition pin               200 ps  172 to 174 ps              180 ps
partition pin to its latest register     250 ps  325 ps (earliest 208 ps)   325 ps
top's registers about that register      \-      65 ps before to 75 after   70 ps
left under the 600 ps cap                150 ps  28 ps                      25 ps
flat skew                                100 ps  192 ps (380 to 572 ps)     \-
=======================================  ======  =========================  ======

The top's registers are balanced on the partitions' latest register (pin plus the latest
latency in the slow view, 497 ps), because fill, grid and lane paths cross the boundary. They
spread 140 ps about it, so the latest sink of all is a top register at 572 ps. The trunk has
26 ps in hand against the plan, the partition is 75 ps over its plan, and the cap is met with
28 ps. The skew cap is missed twice over: a partition alone spans 117 ps, and the top's
registers 140 ps. Both are the next work, the partition's tree first, as the plan says. In the
top the widest spread, 135 ps, lies under one cloned root gate: its latest registers sit below
a feed buffer, a unit's own gate and a leaf, 240 ps below the clone, and its free registers
are reached sooner.

Each partition has one clock gate at its root, as do the top's transform and grid units, its
prefetcher and its pixel unit. A root gate samples its enable at the head of its own tree, one
subtree latency before its registers: in run 38 one of the gate clones is clocked at 263 ps and
its registers at about 500 ps. The SRAM clock pins lead their bank request registers
by about 50 ps, sized at FF for the SRAMs' hold, and that lead counts in the skew together with
the registers' spread. The first passes, with the west-edge entry, reached about 900 ps flat
(run record ``clock-tree``).

Static IR drop
--------------

The limit is 3% per rail at 0.63 V, 18.9 mV. The drops of the two levels add, so the top's M8
and M9 grid gets 2% (12.6 mV) and a partition's grid, from its M5 pins down, gets 1% (6.3 mV).
The platform gives M8 and M9 no resistance, so the flow must set it from the extraction rules,
and the supply sources must be the bump pattern rather than every top strap.

Each active 256x64 macro counts 2.0 mW (estimate, from the requirements). A quad read enables
two macros when x is even (one word in each row) and four when x is odd. A fill beat writes the
four macros of one parity, and it takes the place of a read in its cycle. So at most four of
the eight macros are active at full rate, and a partition carries 4 x 2.0 = 8.0 mW of macro
power, 12.7 mA at 0.63 V. The eight partitions draw 64 mW of it through the top's grid. The
worst local case is the four macros of one pair, which quads on word phases 0 and 1 enable, so
the partition's analysis places its 8.0 mW there.
