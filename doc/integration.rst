Integration notes
=================

The headset SoC carries two instances of ``slc_top``, one per eye, each driving one 1,920 x
1,920 panel at 90 Hz. The instances share nothing, and each has its own clocks, resets, register
port, AXI read port, pose input, pixel stream and scanline toggle. An instance is planned at
721.6 x 360.8 um and holds 64 ``fakeram_256x64`` macros, so the
SoC holds 128. Behaviour is in the specification and the ports and registers in the interface
description.

Clocks
------

=========  ========  =====================================================
clock      rate      drives
=========  ========  =====================================================
clk        1.06 GHz  core, AXI port, pose input and pixel stream
reg_clk    200 MHz   register port, asynchronous to ``clk``
both       100 MHz   scan shift, from the tester
=========  ========  =====================================================

``clk`` enters at the middle of the north edge, the one edge without an interface, on M7 over
the channel between the second and third partitions of the upper row. The SoC's clock tree must
reach the block there. ``reg_clk`` is on the west edge with the register port. The fabric port,
the tracking unit's pose output and the display pipe's input must run on ``clk``, since the
block has no crossing on those ports. Port delays count from the mean clock arrival at the
block's port registers, and the Liberty view carries the block's clock insertion for the SoC's
tree to balance. On the handed-off top (run 107, SIGNOFF PASS in run 111) the registers see
``clk`` 341 to 490 ps after the pin at SS, 423 ps on average over every register of both
levels (run 108), and the port registers are timed from 407 ps, their mean, with the farthest
20 ps from it (run 111).

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Each passes a
two-flop synchronizer in its own domain, so it asserts and releases on that clock. ``reg_rst_n``
takes effect at the third ``reg_clk`` edge after the pin falls, and ``rst_n``, which passes one
more register, at the fourth ``clk`` edge. A reset pin must stay low for at least four
cycles of its clock. The core reset is then held for 16 more cycles, so the core leaves reset
about 18 ``clk`` cycles after ``rst_n`` rises. Both clocks must run during a reset, since
registers reset synchronously. At power-up both resets must be low together for at least four
``clk`` cycles, because only this cold start clears the AXI epoch, the count of beats owed and
the AR request that a core reset keeps. The testbench holds both low for 40 ``clk`` cycles.
They may be released in either order. Two core resets close together give the old epoch
again, and the block then issues no read until every beat owed on that ID has returned.

Each reset may also be asserted alone at any time, as the specification's resets section sets
out. A core reset alone returns every core register to its reset value, the register file
included. During it ``pose_ready``, ``pix_valid`` and ``axi_rready`` are low, the beat being
offered on the pixel stream is dropped, and a register request waits without acknowledgement.
An AR request already offered stays offered until it is accepted. The next pixel beat is the
first of a new frame. A register port reset alone clears ``reg_ack`` and ``reg_rdata``, and the
core ignores ``reg_req`` until it ends. A write that the core had already made stays written.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. The
block then makes the access in the ``clk`` domain and raises ``reg_ack``, with ``reg_rdata``
valid for a read and 0 for a write. The requester drops ``reg_req``, the block drops
``reg_ack``, and the next request may start once ``reg_ack`` is low. For example, a driver
enables the block by writing the layer geometry (0x10 to 0x14 and 0x20 to 0x24), then 1 to
COMMIT (0x08), then CTRL (0x00) with ENABLE set. Layer registers are taken at the latch of slice
0 after a commit, and the other registers act as soon as they are written.

AXI read port
-------------

=====================  ===================================================================
item                   use
=====================  ===================================================================
ID                     ``{3'b000, epoch}``, one ID outside a core reset, so data returns in
                       order. The epoch flips at each release of ``rst_n``.
bursts                 INCR, 32-byte beats (``ARSIZE`` 5), 8 beats (``ARLEN`` 7). A burst
                       that would cross a 4 KB boundary is split there into two shorter ones.
addresses              40 bits, 32-byte aligned, a row of 1 KB from ``base + y * stride + 4 * x0``
outstanding            at most 8 rows (256 beats)
``RREADY``             high except during a core reset, so the fabric never waits on the block
``RRESP``              a beat other than OKAY is written as zeros and counted in AXI_ERRORS
``RLAST``              not used, since the block counts beats
other AR signals       not present, so the fabric adapter ties ARLOCK, ARCACHE and ARPROT
=====================  ===================================================================

After a core reset alone, beats of reads issued before it carry the old epoch in ``RID[0]``.
The block accepts and drops them, so the fabric may return them before, after or between the new
ones. The block reads only rows 0 to H - 1 of each layer and columns inside its width, so a
layer buffer of H x stride bytes is enough. Base and stride must be multiples of 32 bytes, the
width 256 to 2,048 texels and the height 2 to 2,048 rows. As the sizes and budgets derive, the
port averages 2.8 GB/s per eye at 90 Hz, runs near its 33.9 GB/s peak while a slice is
filtered, and keeps that rate up to a read latency of 256 cycles (241 ns).

Pose input and pixel stream
---------------------------

``pose_data`` carries the predicted orientation as a unit quaternion (w, x, y, z, each s16 Q1.14,
from bit 0 up) and a 64-bit time stamp in bits 127:64. The block keeps the newest accepted pose
and latches it at each slice start. Poses are never queued, and ``pose_ready`` is high except
during a core reset.

The pixel stream sends eight pixels a beat, one per strip. Lane p (bits 32p + 31 to 32p) is
strip p, so beat k of an output row holds column 240p + k in lane p. For example, beat 5 of a
row carries pixels 5, 245, 485, 725, 965, 1,205, 1,445 and 1,685. Pixels are premultiplied
RGBA8 with R in bits 7:0 and A in 31:24. ``pix_eol`` marks beat 239 of each row and ``pix_eos``
the last beat of a slice. ``pix_valid`` stays high until the beat is taken. The display
compressor works on eight 240-pixel slices, so it needs no row buffer. The stream averages
1,920 x 240 beats x 90 = 41.5 million beats a second (1.3 GB/s) and reaches one beat every two
cycles during a two-layer slice. A slice meets its 6,000-cycle bound only if ``pix_ready``
keeps up with that.

Scanline toggle
---------------

``line_toggle`` changes level at each scanline, and both edges count. It is asynchronous and
enters through a two-flop synchronizer, so each level must last at least three ``clk`` cycles.
The display must stop the toggle in vertical blanking. FRAME_GAP cycles without an edge mark
the frame start, and the first edge after it is line 0. After a reset or an enable the block
waits for the next blanking. Slice s becomes due LEAD lines before output row 8s. A slice takes at most 6,000 cycles, about one line time (see the specification, Frame start),
so LEAD must be at least 2 plus the display pipe's latency in lines. LEAD is 8 after reset.

Test
----

===========================  ======================================================
port                         use
===========================  ======================================================
``test_mode``                1 in test, where it bypasses the reset synchronizers
``scan_en``                  shift enable, and the test enable of every clock gate
``scan_in``, ``scan_out``    36 chains, 4p to 4p + 3 through partition p, and 32
                             to 35 through the top (three on ``clk``, one on
                             ``reg_clk``)
===========================  ======================================================

In function ``test_mode`` and ``scan_en`` are held at 0. To shift, the tester sets
``test_mode`` and ``scan_en`` to 1, holds ``rst_n`` and ``reg_rst_n`` at 1, and runs both clocks at
up to 100 MHz. Each chain's ports are timed against its own clock with 3 ns for the tester.
No chain mixes clocks. The ASAP7 scan flop has only an inverting output, so data inverts at
each flop of a chain.

=============  ===========  ======  ==========================================
chains         clock        flops   where
=============  ===========  ======  ==========================================
4p to 4p + 3   ``clk``      2,240   partition p, one of the four has 2,241
32 to 34       ``clk``      3,251   the top's own registers
35             ``reg_clk``  79      the register port
=============  ===========  ======  ==========================================

A load therefore takes 3,251 shift cycles, 32.5 us at 100 MHz.

Supply
------

The block's supply pins are its M9 straps, 1.7 um wide at 5.4 um a rail, VDD and VSS
alternating. The SoC feeds them from a grid of bumps at 43.2 um in both directions, centred on
the block, VDD and VSS alternating so that each rail's bumps stand 61 um apart on the
diagonal; each 16 um pad is centred between a VSS and a VDD strap and covers three straps of
its rail. That is 16 x 8 bumps over the 721.6 x 360.8 um outline, and sign-off takes three
points on each strap under a pad (``signoff/slc_top.bumps.toml``, made by
``flow/scripts/bumps.py`` from the floorplan). The static drop is shared out as 2% in the
top's grid and 1% inside a partition. The partition reads 0.45% (runs 75 and 110), and the
handed-off top 1.77% on VDD and 1.88% on VSS (run 111), both read at a partition's pins.
The earlier grid, M9 straps of 1.6 um at 21.6 um with one strap under each pad, read 6.0% and
3.9% (run 86). All these figures rest on 2.0 mW per active SRAM and are estimates.

Memory release
--------------

The 256x128 SRAM shape is withdrawn. The flow builds a copy of the platform without it, and any
instance of it fails synthesis (``make release-check`` shows this). Each partition's ring is
eight ``fakeram_256x64`` macros with the same capacity and read latency as the four 256x128
macros it replaces. Bank k is ``u_ring/u_bank<k>/u_macro`` in each partition. For word w of
source row y in layer l, the macro is ``{y[0], w[1:0]}`` and the address ``{l, y[2:1],
w[6:2]}``. Fill beat b of a row writes the four macros of the row's parity at ``{l, y[2:1],
b}``. Only the macros that a quad addresses are enabled. The kit has no layout for the macro,
so it is an empty cell in the GDS, to be replaced by the SoC's memory view.

Fetch latency
-------------

Quad address to registered texels takes 3 cycles, as the requirements allow. The unit test of
``part_fetch`` and ``part_ring`` (``make unit``) measures it while an 8-beat fill burst arrives
during back-to-back quads and prints ``FIGURE fetch_latency 3``.

Hand-off views
--------------

``make handoff`` builds the views under ``build/handoff/``, and the README's table of results
says whether they come from a signed-off database.

=========  ==========================================================================
view       contents
=========  ==========================================================================
GDS        layout of ``slc_top`` with its partitions, the SRAMs as empty cells
LEF        abstract of ``slc_top``, signal pins up to M7 and supply pins on M9
Liberty    timing model of ``slc_top`` at SS and at FF, each written in its own session
netlist    gate-level Verilog of ``slc_top`` and ``slc_part``, with scan
SPEF       parasitics of both levels at SS and at FF
SDC        constraints of ``slc_top`` for the ``func`` and ``shift`` modes
=========  ==========================================================================

Open items
----------

Both levels pass sign-off (SIGNOFF PASS), the partition in run 110 and the top in run 111, on
the layouts that are handed off (runs 96 and 107). The design as a whole is not signed off:
``signoff/pending`` lists what the project's own checks still find on those layouts. What an
integrator should know of the ports, of each item there, and of the supply:

- Every port meets setup and hold in both modes, and in the functional mode at SS every port
  register of ``clk`` stands within 20.2 ps of the port registers' mean clock arrival, inside
  the 47 ps that the port budgets allow (run 111).
- Timed flat across both levels, setup misses by 0.3 ps on one endpoint, the read ID input
  ``axi_rid[0]`` into the prefetcher's ``fill_valid`` register (run 108, on the same layout).
  The flat session takes the input budget from the port registers' mean arrival as it reads
  them itself; sign-off's port budget, which the hand-off's constraints carry, passes the
  path. Flat hold is met (+9.7 ps at FF).
- Clock skew over all registers is 148.7 ps against the 100 ps target; insertion is within
  600 ps (490.2 ps, run 108). ``u_part5``'s registers are clocked about 24 ps after those of
  ``u_part1``, which shares its delay buffer, because that buffer stands 24.6 um off the
  middle between the two partitions' clock pins. Sign-off times every path with these
  arrivals.
- Static IR drop at the top is 1.77% on VDD and 1.88% on VSS from the stated bump grid
  (run 111), within the top's 2%. The bumps should be placed no coarser than stated, and the
  drop rechecked with the SoC's real bump map.
