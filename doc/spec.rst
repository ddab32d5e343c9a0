clapboard-slc specification
===========================

The block composes one eye's image for a 1,920 x 1,920 panel at 90 Hz, one slice of eight
output rows at a time, just ahead of the display's scan-out. At each slice boundary the top
latches the newest head pose, builds one projective warp per layer and evaluates it on a grid
every 16 pixels. Eight identical partitions each own a 240-column strip. A partition walks its
strip in raster order, takes up to four bilinear taps per layer sample from a ring of source
rows held in eight 256x64 single-port SRAMs, and blends the two layers with premultiplied
alpha. The top fills the rings over one AXI4 read port and sends finished pixels out on a
256-bit stream.

Ports and registers are in the interface description (doc/interface.rst). This document gives
the behaviour and the exact arithmetic, which the reference model (model/) follows bit for bit.

Levels, clocks and modes
------------------------

============  =========================================================================
item          value
============  =========================================================================
top level     ``slc_top``, spine logic and partitions ``u_part0`` to ``u_part7``
partition     ``slc_part``, hardened once and placed eight times (lower row mirrored)
core clock    ``clk``, 1.06 GHz, 943 ps
register      ``reg_clk``, 200 MHz, asynchronous to ``clk``, top level only
modes         ``func``, and ``shift`` (scan shift, every clock at 10 ns)
uncertainty   28 ps setup, 8 ps hold, every mode
corners       SS (0.63 V, 100 C) for setup, SS and FF for hold, 5% OCV
============  =========================================================================

Source images in tests
----------------------

The testbench and the reference model fill both layers with texels given by a formula of the
layer ``l`` and the texel position, so no image file is needed::

    a  = 255 if l == 0 else 128 + ((x + 2y) & 127)
    r0 = (3x + y + 40l) & 255,   g0 = (x + 5y) & 255,   b0 = ((x >> 1) ^ 2y ^ 90l) & 255
    r  = (r0 * a) >> 8,  g = (g0 * a) >> 8,  b = (b0 * a) >> 8

Number formats
--------------

All arithmetic is two's complement integer arithmetic. ``>>>`` is an arithmetic shift right
(it rounds towards minus infinity), ``floor`` likewise. ``clamp(a, lo, hi)`` is
``min(max(a, lo), hi)``. A format Qm.n has n fractional bits.

======================  ==========  ====================================================
quantity                width       format
======================  ==========  ====================================================
quaternion component    s16         Q1.14 (16384 is 1.0)
rotation entry r        s20         Q.14
layer transform T       s32         Q16.16 (register value)
warp entry H            s40         Q.16
grid sums X, Y, W       s56         Q.16 texel x pixel units
texel coordinate u, v   s20         Q12.8 source texels
interpolated u, v       s32         units of 2^-16 texel
bilinear weight         u9          0 to 256
texel                   32 bits     RGBA8 premultiplied: R [7:0], G [15:8], B [23:16], A [31:24]
======================  ==========  ====================================================

Texels lie at integer coordinates: texel (x, y) of a layer is the 32-bit word at byte address
``base + y * stride + 4 * x``. A 256-bit AXI beat holds eight texels, the lowest address in
bits 31:0.

Slice sequence
--------------

The display has ``ACTIVE_LINES`` output rows (1,920 after reset), so a frame has
``S = ACTIVE_LINES / 8`` slices. Slice ``s`` covers output rows ``8s`` to ``8s + 7``.

1. The scheduler counts edges of ``line_toggle`` (both edges, after a two-flop synchronizer).
   The display stops the toggle in vertical blanking. When ``FRAME_GAP + 2`` cycles pass after
   an edge without another, the scheduler takes that cycle as the frame start, and the first
   edge after it is line 0. An edge in that very cycle is a line, not a frame start. No slice
   becomes due after a reset or an enable until a frame start has been seen, and only an edge
   starts the gap count, so the rest of a frame in progress is skipped. While ``CTRL.ENABLE``
   is 0 the line counter, the slice index and the frame state are held at 0. A slice that has
   started when ENABLE is cleared finishes, and slices that were due but had not started are
   dropped. The line counter stops at 4,095.
2. Each frame start begins the frame's slices again at slice 0. Slices of the previous frame
   that are due but have not started are dropped then, and a running slice finishes. Slices
   become due in order, each at most once a frame. Slice ``s`` becomes due as soon as the line
   counter has reached ``8s - LEAD``, with the counter taken as -1 from the frame start until
   the edge of line 0. Without register writes that is the edge that makes the counter equal
   to ``8s - LEAD``, or the frame start when that line is below 0. Two slices never become due
   less than two cycles apart, so several slices due at once come one every two cycles. If the
   previous slice is still running or waiting when its successor becomes due,
   ``STATUS.OVERRUN`` is set and ``OVERRUNS`` counts one; the slice then starts as soon as the
   previous one has finished. A slice never starts twice.

   ``LEAD`` and ``ACTIVE_LINES`` act as soon as they are written, on the frame in progress as
   well. A raised ``LEAD`` makes every slice whose line it moves to or before the current line
   due at once, one every two cycles, and a lowered one makes the next slice wait for its new
   line. Slices from the new ``S`` on never become due, so a lowered ``ACTIVE_LINES`` ends the
   frame's slices there. Every ``ACTIVE_LINES`` that the register admits (up to 4,088 rows, 511
   slices) is composed with its own grid rows.
3. Slice start (the "latch"): the newest accepted pose is copied into a shadow register. At
   slice 0 the set of the last commit (the layers, the display geometry and the ``CTRL`` layer
   and anisotropy enables, see Layer commits) is taken as well, and it holds for the whole
   frame. Slice 0 also waits until the prefetcher has no read outstanding, then pulses
   ``frame_start`` to the partitions and the prefetcher.
4. The transform unit builds ``R`` from the pose and ``H0 = T0 x R`` and ``H1 = T1 x R`` on one
   shared multiplier (about 100 cycles until the first grid row can start).
5. The grid unit evaluates 484 points (two layers, two grid rows of 121) at one per cycle,
   broadcasts them to the partitions, and ends with ``grid_done``.
6. ``slice_go`` starts the partitions' walkers. Each walks its 8 x 240 pixels, layer 0 then
   layer 1 for each pixel.
7. The pixel unit sends 1,920 beats. The slice ends when the beat with ``pix_eos`` is accepted.
   ``LAST_SLICE_CYCLES`` then holds the cycles from the latch to that acceptance.

A pose accepted in the same cycle as the latch is not used by that slice: the latch takes the
pose held before that cycle. Likewise a commit in the latch cycle of slice 0 is taken at the
next frame's slice 0 latch.
Until a pose is accepted after reset the held pose is the identity quaternion with a time
stamp of zero.

Frame start
-----------

``FRAME_GAP`` must be longer than the longest line, with a few cycles for the synchronizer,
and shorter than the vertical blanking. It is read at each edge, so a new value counts from
the next one. At 90 Hz with 1,920 active and 85 blanking lines a line lasts 1.06 GHz / (90 x
2,005) = 5,874 cycles, and the edge of line 0 comes 86 line times after the edge of line
1,919. Slice 0 should become due ``LEAD`` = 8 lines before line 0, like every other slice
before its first row, so the frame start must come (86 - 8) x 5,874 = 458,172 cycles after
that edge. Since it comes ``FRAME_GAP`` + 2 cycles after it, the reset value of ``FRAME_GAP``
is 458,170, and such a panel needs no write to it. A display that keeps toggling through
blanking, or whose blanking is shorter than ``FRAME_GAP``, gives no frame start, so no slice
starts.

A core reset or an enable while the display scans line 700 therefore costs the rest of that
frame: the next frame start comes with the following blanking, and every later frame is
composed on its own lines. LEAD is normally at most 8, so only slice 0 uses the frame start.

Layer commits
-------------

A layer's set (base, stride, width, height and the nine ``T`` words) takes 14 register
writes. The display geometry (``DISPLAY_CX``, ``DISPLAY_CY`` and ``FOCAL``) and the ``CTRL``
layer and anisotropy enables belong to the same committed set, because they change the warp
and the sampling just as the transforms do, and a frame that mixed them would show a seam
between slices. Writes go to live copies, which reads return. A write of 1 to ``COMMIT``
copies the live words in one cycle to a committed set, and the latch of slice 0 makes the
committed set the frame's. Writes after a commit change only the live copies, and a second
commit before that latch replaces the first. ``COMMIT`` reads 1 from a commit until the latch
of slice 0 takes it, and a write of 0 to it has no effect. Software that updates once per frame therefore writes its words and a
commit at any time in the frame, and the next frame uses exactly that set. Without a commit
the frame keeps the last committed set, the reset set included.

Transform arithmetic
--------------------

``pose_data`` carries ``w`` in bits 15:0, ``x`` in 31:16, ``y`` in 47:32 and ``z`` in 63:48,
each s16 Q1.14, and a 64-bit prediction time stamp in bits 127:64. The time stamp of the latched
pose is readable in ``POSE_TIME_LO`` and ``POSE_TIME_HI``.

With ``pab = a * b`` (s32) for quaternion components a and b, the rotation entries are::

    r00 = 16384 - ((pyy + pzz) >>> 13)     r01 = (pxy - pwz) >>> 13     r02 = (pxz + pwy) >>> 13
    r10 = (pxy + pwz) >>> 13               r11 = 16384 - ((pxx + pzz) >>> 13)     r12 = (pyz - pwx) >>> 13
    r20 = (pxz - pwy) >>> 13               r21 = (pyz + pwx) >>> 13     r22 = 16384 - ((pxx + pyy) >>> 13)

Each sum is formed at full width (s33) before the shift. For each layer ``l`` and each ``i``,
``j`` in 0 to 2::

    H[l][i][j] = (T[l][i][0] * r0j + T[l][i][1] * r1j + T[l][i][2] * r2j) >>> 14

formed at full width (s54), then kept as s40 (the value always fits while every T entry is an s32).

The warp maps an output pixel to a source texel through the display ray
``d = (px - DISPLAY_CX, py - DISPLAY_CY, FOCAL)``: ``(X, Y, W) = H x d``, ``u = X / W`` and
``v = Y / W``. So ``T`` is the layer's projection (its intrinsics times its rendered rotation,
transposed), in source texels.

Grid and reciprocal
-------------------

Slice ``s`` uses grid row pair ``k = s >> 1``: grid row 0 at ``gy = 16k`` and grid row 1 at
``gy = 16k + 16``. Each row has 121 points ``i = 0 .. 120`` at ``px = 16i``. For a point::

    X = H00 * (16i - CX) + H01 * (gy - CY) + H02 * FOCAL        (and Y, W with rows 1 and 2)

The hardware forms the first point of a row on the shared multiplier and adds ``16 * H00``
(``16 * H10``, ``16 * H20``) per point. Both give the exact sum above, kept as s56.

The points go out in the order layer 0 row 0, layer 0 row 1, layer 1 row 0, layer 1 row 1,
each with ``i`` rising. When layer 1 is disabled its points are still sent.

For each point the reciprocal unit (``slc_recip``, one result per cycle) gives::

    if W <= 4096:                            # 1/16 in Q.16
        ok = 0, u = 0, v = 0
    else:
        e   = index of the leading one of W  # 12 .. 54
        m   = W >> (e - 15)  if e >= 15  else  W << (15 - e)     # 2^15 <= m < 2^16
        rcp = floor(2^32 / m)                                    # u18, 2^16 < rcp <= 2^17
        Xn  = X >>> (e - 15)  if e >= 15  else  X << (15 - e)    # the shift of m
        Yn  = Y >>> (e - 15)  if e >= 15  else  Y << (15 - e)
        Xs  = clamp(Xn, -2^27, 2^27 - 1)                         # s28
        Ys  = clamp(Yn, -2^27, 2^27 - 1)
        u   = clamp((Xs * rcp) >>> 24, -2^19, 2^19 - 1)
        v   = clamp((Ys * rcp) >>> 24, -2^19, 2^19 - 1)
        ok  = 1

``u`` and ``v`` are in source texels, Q12.8.

X and Y are scaled by the same power of two as W before the product, so the product is 28 x 18
bits rather than 56 x 18 and needs no shift after it. Because rcp is at least 2^16 + 1, an Xn of
2^27 - 1 or more gives at least 2^19 before the clamp of u, and one of -2^27 or less gives less
than -2^19, so the clamp of Xn changes no result. Scaling X first drops its bits below the
shift, which can make u one step (1/256 texel) lower than the product with the full X would.

Partition: interpolation
------------------------

Partition ``p`` keeps grid points ``i = 15p .. 15p + 15`` (local index ``j = i - 15p``, 0 to
15) of both rows and both layers. Points 15p + 15 belong to two neighbouring strips.

For the pixel in local column ``c`` (0 to 239) of output row ``r`` (0 to 7) of slice ``s``,
with cell ``j = c >> 4``, ``fx = c & 15`` and ``fy = 8 * (s & 1) + r``, and with ``a[j][g]``
the value of a (u or v) at point ``j`` of grid row ``g``::

    aL   = a[j][0]   * (16 - fy) + a[j][1]   * fy
    aR   = a[j+1][0] * (16 - fy) + a[j+1][1] * fy
    apix = aL * (16 - fx) + aR * fx                          # units of 2^-16 texel
    dadx = aR - aL
    dady = (a[j][1] - a[j][0]) * (16 - fx) + (a[j+1][1] - a[j+1][0]) * fx
    a_sample = apix >>> 8                                    # Q.8

The sample is valid when the four corners are all ok. An invalid sample is transparent
(all four channels 0) and takes one cycle with no SRAM read and no clamp counted.

Partition: anisotropy and taps
------------------------------

::

    lx = |dudx| + |dvdx|          ly = |dudy| + |dvdy|
    if lx >= ly:  major = lx, minor = ly, (mu, mv) = (dudx, dvdx)
    else:         major = ly, minor = lx, (mu, mv) = (dudy, dvdy)
    N = 1 + (2 * major > 3 * minor) + (2 * major > 5 * minor) + (2 * major > 7 * minor)
    N = 1 if CTRL.ANISO = 0 (the frame's committed value) or major <= 65536
    mu, mv clamped to -2^24 .. 2^24 - 1
    C  = 0, 1024, 683, 512 for N = 1, 2, 3, 4
    hu = mu * C,  hv = mv * C
    tap t (0 .. N-1):  k = 2t + 1 - N
                       u_t = u_sample + ((k * hu) >>> 20),  v_t = v_sample + ((k * hv) >>> 20)

The taps of a sample issue on consecutive cycles (one per cycle, stalls aside), t rising.

Partition: clamps and the quad
------------------------------

Each layer has a row range for the current output row (see Residency). With ``qmin``,
``qmax`` the range of quad top rows, ``W`` and ``H`` the layer's width and height, and
``x0a``, ``x0b`` the window origins (in texels) of the slots of rows ``y`` and ``y + 1``::

    vc = clamp(v_t, 256 * qmin, 256 * (qmax + 1))
    y  = min(vc >> 8, qmax),   wy0 = vc - 256 * y                    # weight of row y + 1
    lo = max(x0a, x0b),        hi = min(x0a, x0b) + 255              # |x0a - x0b| <= 248
    ui = clamp(u_t, 0, 256 * (W - 1))                                # image edge
    uc = clamp(ui, 256 * lo, 256 * hi)                               # window
    window clamp counted when uc != ui
    x  = min(uc >> 8, hi - 1), wx = uc - 256 * x                     # weight of texel x + 1

The prefetcher keeps the origins of consecutive rows of a strip and layer within 248 texels of
each other (see Prefetch), so ``lo <= hi - 7`` and every texel from ``lo`` to ``hi`` lies in
both rows' windows. The slots of rows ``y`` and ``y + 1`` are both resident (the walker waited
for them), and the windows lie inside the image, so the quad is texels ``x`` and ``x + 1`` of
rows ``y`` and ``y + 1``, each read from its own row's slot, all inside the image. Since the clamp to the row range happens first, its y does not
depend on the window.

Bilinear filter, per channel ``ch`` with texels ``t(x, y)``::

    top = t(x, y)   * (256 - wx) + t(x + 1, y)   * wx
    bot = t(x, y+1) * (256 - wx) + t(x + 1, y+1) * wx
    tap = (top * (256 - wy0) + bot * wy0 + 32768) >> 16              # 0 .. 255

The hardware reads rows in parity order, so it forms the same sum as ``even * (256 - wy) +
odd * wy`` with ``wy = wy0`` for even ``y`` and ``wy = 256 - wy0`` for odd ``y``.

Accumulation and normalisation per channel: ``sum`` of the N taps (u10), then
``sample = (sum * K) >> 11`` with ``K = 2048, 1024, 683, 512`` for N = 1 to 4.

Blend, per channel including alpha, layer 1 over layer 0 (``a1`` is layer 1's alpha)::

    t   = L0 * (255 - a1) + 128
    out = min(255, L1 + ((t + (t >> 8)) >> 8))

When layer 1 is disabled the pixel is the layer 0 sample.

Partition: lane
---------------

Finished pixels wait in a 32-pixel FIFO for the pixel unit, which takes one pixel from every
lane for each beat. The walker issues a pixel only while fewer than 32 are issued and not yet
taken, so the FIFO never overflows. The depth covers the partition's pipeline (about 28 cycles
from issue to the FIFO) and the slip between partitions that fill bubbles cause. With 16
pixels a two-layer slice took 6,480 cycles, since every partition waited on the one whose fill
bubbles had come last. With 32 it takes about 5,250 (bench run ``workload``).

Partition: ring, residency and release
--------------------------------------

The ring has 16 slots, slot ``{layer, y[2:0]}`` for source row ``y``. For each layer the
partition keeps ``base`` (lowest row not released) and ``filled`` (one past the last row whose
beats have all been written). Rows arrive in order, so rows ``base`` to ``filled - 1`` are
resident. After ``frame_start`` both are unknown. The first fill beat of a layer sets both to
its row. A slot's window origin ``x0`` is taken from its row's beat 0.

At the start of each output row the walker:

1. waits until every earlier tap has left the SRAM read stage;
2. computes, per enabled layer, over those of its 16 points ``j`` whose two grid rows are
   both ok::

       vint(j) = v[j][0] * (16 - fy) + v[j][1] * fy
       qmin = clamp(min(vint) >>> 12, 0, H - 2),  qmax = clamp(max(vint) >>> 12, 0, H - 2)

   A layer with no ok point needs no rows;
3. waits, after ``frame_start``, for the first fill of each layer that needs rows; then if
   ``qmin < base``, sets ``qmin = base`` and ``qmax = max(qmax, qmin)`` and counts a row
   clamp. If ``qmax + 1 - qmin > 7`` it sets ``qmax = qmin + 6`` and counts a row clamp (at most
   one count per layer and output row);
4. releases, lowest first, every row below ``qmin`` (each release increments ``base`` and sends
   one ``rel`` pulse with the layer to the top);
5. waits until ``filled > qmax + 1`` for each layer, then walks the row.

So at most 8 rows of a layer are needed at once, and one more slot must be free for the next
fetch. A slice with resident rows is one in which step 5 never waits.

The SRAM bank map: a 64-bit word holds texels ``2w`` (bits 31:0) and ``2w + 1``. For word ``w``
(0 to 127, relative to the row's ``x0``) of row ``y`` in layer ``l``, the macro is
``{y[0], w[1:0]}`` and the address ``{l, y[2:1], w[6:2]}``. Fill beat ``b`` of a row carries
words ``4b`` to ``4b + 3`` and writes the four macros of the row's parity at address
``{l, y[2:1], b}`` in one cycle. Only the macros that a quad addresses are enabled.

Fill beats have priority over reads. The fill bus passes two registers in the partition. The
first one's valid holds the tap issue for that cycle, so the bubble reaches the bank request
stage together with the beat. Quad address to registered texels is three cycles.

No stage after the tap issue ever stalls, which the bubble relies on. Pixel backpressure
reaches the partition only through the lane count above: the walker stops issuing pixels, and
the taps already issued drain into the lane FIFO, which has room for them. Fill beats that
arrive while the pixel stream is held are written as usual (bench run ``stalls``).

Prefetch
--------

The prefetcher keeps, for each strip ``p`` and layer ``l``, ``next_y`` (next row to fetch),
``free`` (slots released and not yet requested) and ``x0`` (window origin, a multiple of 8 texels).

- At ``grid_done`` of every slice, for each strip and layer with at least one ok point among
  its 32 points (both grid rows, ``j = 0 .. 15``): ``x0 = clamp((floor(umin) - 4) & ~7, 0,
  (W - 256) & ~7)``, with ``umin`` the least ``u`` of those points in Q.8 and ``floor`` to a
  whole texel. Otherwise ``x0`` keeps its value. The guard of 4 texels matters because rows
  released in one slice are fetched with that slice's origin and read by the next: without
  it, an origin that steps down by 8 between two grids clamps the strip's left edge (100
  clamps over a frame at 0.5 degree roll). It leaves a strip up to 244 texels wide.
- ``x0`` is 0 after reset.
- At ``grid_done`` of slice 0 also, for each strip and layer: ``next_y = clamp(floor(min v over
  the ok points of grid row 0), 0, H - 2)`` (0 with no ok point) and ``free = 8``.
- Each release adds one to ``free``. A walker whose rows jump ahead releases rows that were
  never fetched, so ``free`` can exceed 8. Each such row is still requested (it fills a slot
  that the walker then releases again), which keeps slot and row in step.
- A strip and layer is eligible while ``free > 0`` and ``next_y < H`` and the layer is enabled.
  Eligible pairs are served round robin, strips 0 to 7 of layer 0 and then strips 0 to 7 of
  layer 1. Consecutive rows then go to different partitions, which keeps each partition's run
  of fill bubbles short. Serving a pair sends row ``next_y`` with the current ``x0`` (clamped
  as below), then ``next_y += 1`` and ``free -= 1``.
- A row is 32 beats (1 KB) from ``base + next_y * stride + 4 * x0``. It goes as bursts of
  8 beats (``ARLEN`` 7, ``ARSIZE`` 5, ``ARBURST`` INCR); a burst that would cross a 4 KB
  boundary is split there. At most 8 rows (256 beats) are outstanding.
- All reads use ``ARID = {3'b000, epoch}``. Beats return in order. A beat whose ``RID[0]``
  differs from the epoch is accepted and dropped, and a dropped beat is not counted in
  ``AXI_ERRORS``, whatever its ``RRESP``.
- The prefetcher counts the beats owed on each ID, from the request until its last beat, and
  keeps the counts through a core reset. Two core resets closer together than the fabric's
  read latency give the old epoch again. So after a reset a read with the new epoch is issued,
  and a beat with it is taken, only once nothing is owed on that ID. Until then such beats
  are dropped as well.
- A row takes the ``x0`` that holds when it is requested, clamped to ``(W - 256) & ~7`` of the
  current frame's width, since an origin kept from an earlier frame may lie past a narrower
  layer. It is then clamped to ``[p - 248, p + 248]``, where ``p`` is the origin that the pair's
  previous row took in this frame (the pair's first row after a frame start takes no second
  clamp). Rows fetched in different slices would otherwise have windows 256 texels or more
  apart after a pose step of about 14 degrees of yaw, and a quad would find no column resident
  in both of its rows. The same clamped origin forms the address and goes out with the row's
  beats. A request that waits past the next
  ``grid_done`` takes the newer origin. The stream does not depend on this unless a sample is
  clamped to its window. A beat with ``RRESP`` other than OKAY
  is written as zeros (transparent) and counted in ``AXI_ERRORS``, unless it is dropped.

Layer geometry must have ``W`` from 256 to 2,048, ``H`` from 2 to 2,048, and base and stride
multiples of 32 bytes.

Pixel stream
------------

Beat ``k`` of an output row carries column ``k`` of all eight strips: lane ``p`` (bits
``32p + 31`` to ``32p``) is strip ``p``. ``pix_eol`` marks beat 239 of each row and ``pix_eos``
the last beat of a slice. ``pix_valid`` stays high until the beat is accepted.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Each passes a
two-flop synchronizer in its own domain, so it asserts and releases on that domain's clock.
A reset pin must stay low for at least four cycles of its domain's clock, with the clock
running. An assertion of ``reg_rst_n`` reaches its registers at the third ``reg_clk`` edge after
the pin falls, and outputs show it from the fourth. We synchronize the assertion as well
because an asynchronous one would reach the synchronous resets and the clock gate enables at
an untimed moment, and with them the AR request that a core reset keeps.

The core reset is held for 16 more cycles after its synchronizer releases, so it passes the
pipeline registers along the spine, and it leaves through one more register. So an assertion
of ``rst_n`` reaches the core's registers at the fourth ``clk`` edge after the pin falls, and
outputs show it from the fifth. The root clock gates' enable registers take the reset from
ahead of that register, so every root clock gate is enabled in every cycle in which the core
reset is asserted, and the partitions' gates in the cycle of its release as well. In
``test_mode`` the synchronizers are bypassed, and a core reset reaches the registers at the
second ``clk`` edge.

A reset of ``clk``'s domain alone returns every core register, the register file included, to
its reset value, with these exceptions: the AXI epoch flips at the release of the reset, the
beats owed per read ID are kept, and an AR request that was being offered when the reset came
stays offered until it is accepted. From the fifth ``clk`` edge after ``rst_n`` falls until
the reset ends, ``pose_ready``, ``pix_valid`` and ``axi_rready`` are low, and the only AR
request offered is one that was offered at that edge. A register request waits without
acknowledgement until the reset ends. The
epoch, the owed beats and the AR request are cleared only while both resets are asserted
together (power-up), for which both pins must be low together for at least four ``clk``
cycles. ``axi_arvalid`` is then low from the fifth ``clk`` edge after both are low.

A reset of ``reg_clk``'s domain alone clears ``reg_ack`` and ``reg_rdata``, and the core ignores
``reg_req`` until it ends. A request in progress when it came is abandoned: a write whose
access the core had already made stays written. An access that completes before the reset
reaches the port may still raise ``reg_ack`` while ``reg_rst_n`` is low, so the requester
ignores ``reg_ack`` while it holds the port in reset.

Status counters
---------------

=================  =======================================================================
counter            counts
=================  =======================================================================
WINDOW_CLAMPS      taps whose u was clamped to the window of its rows
ROW_CLAMPS         row clamps at row start (per layer and output row)
OVERRUNS           slices that became due while the previous one was running or waiting
AXI_ERRORS         beats with RRESP other than OKAY, not counting dropped beats
SLICES             slices completed
=================  =======================================================================

The counters saturate at 2^32 - 1 and clear on reset or on a write of any value.

Size
----

The plan estimated 26,000 cells for a partition and 16,000 for the top's own logic. The first
full synthesis gave 63,692 and 54,582. After the grid tables became shift registers, the grid's
products were narrowed and the register groups were clock-gated, a partition synthesizes to
about 49,600 cells and the top's own logic to about 44,300, buffers included (run records
``first-synthesis`` and ``placement``). Those are the planned sizes from now on, inside the
ceilings of 52,000 and 32,000 cells times the 1.5 that synthesis may hold. A partition's outline
at 53% utilization grows to about 167 x 136 um, and the top's to about 708 x 354 um.

Supported warp
--------------

An output row at unit scale touches ``240 tan(roll) + 2`` source rows, and one more slot must
be free for the next fetch, so full speed holds up to a roll of about 1.2 degrees between the
rendered and the displayed pose. Up to 8 rows the walker waits for each fill. Beyond that the
extra rows clamp and are counted. Rolls beyond about 1.2 degrees are outside the supported
range.
