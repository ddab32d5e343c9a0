clapboard-slc interface
=======================

This is what is seen at the ports of ``slc_top`` and ``slc_part`` and in the register file.
Arithmetic and the slice sequence are in the specification (doc/spec.rst).

Top-level ports
---------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF (AXI
outputs 8 fF). Budgets are input and output delays against the named clock. The edge is the
side of the block that holds the pin.

================  ===  =====  =====  =========  =======  =================================================
port              dir  edge   width  clock      budget   meaning
================  ===  =====  =====  =========  =======  =================================================
clk               in   north  1      \-         \-       core clock, 943 ps, at the middle of the north edge
rst_n             in   west   1      async      \-       core reset, active low, at least 4 clk cycles
reg_clk           in   west   1      \-         \-       register port clock, 5 ns
reg_rst_n         in   west   1      async      \-       register port reset, active low, at least 4 cycles
test_mode         in   west   1      static     \-       bypasses the reset synchronizers
scan_en           in   west   1      \-         3 ns     scan shift enable, every clock gate's test enable
scan_in           in   west   36     \-         3 ns     scan chain inputs (shift mode)
scan_out          out  west   36     \-         3 ns     scan chain outputs (shift mode)
axi_arvalid       out  south  1      clk        470 ps   AXI4 read address valid
axi_arready       in   south  1      clk        470 ps
axi_arid          out  south  4      clk        470 ps   ``{3'b000, epoch}``
axi_araddr        out  south  40     clk        470 ps   byte address, 32-byte aligned
axi_arlen         out  south  8      clk        470 ps   beats minus one, at most 7
axi_arsize        out  south  3      clk        470 ps   always 5 (32 bytes)
axi_arburst       out  south  2      clk        470 ps   always INCR (1)
axi_rvalid        in   south  1      clk        470 ps
axi_rready        out  south  1      clk        470 ps   high except during core reset
axi_rid           in   south  4      clk        470 ps
axi_rdata         in   south  256    clk        470 ps
axi_rresp         in   south  2      clk        470 ps
axi_rlast         in   south  1      clk        470 ps   not used: the beat count is known
pose_valid        in   west   1      clk        380 ps
pose_ready        out  west   1      clk        380 ps   high except during core reset
pose_data         in   west   128    clk        380 ps   quaternion and time stamp
pix_valid         out  east   1      clk        380 ps
pix_ready         in   east   1      clk        380 ps
pix_data          out  east   256    clk        380 ps   lane p (bits 32p+31:32p) is strip p
pix_eol           out  east   1      clk        380 ps   beat 239 of a row
pix_eos           out  east   1      clk        380 ps   last beat of a slice
line_toggle       in   east   1      async      \-       toggles at each line, both edges count, stops in vertical blanking
reg_req           in   west   1      reg_clk    2.25 ns  four-phase request
reg_we            in   west   1      reg_clk    2.25 ns
reg_addr          in   west   8      reg_clk    2.25 ns  word address
reg_wdata         in   west   32     reg_clk    2.25 ns
reg_ack           out  west   1      reg_clk    2.25 ns
reg_rdata         out  west   32     reg_clk    2.25 ns  valid while ``reg_ack`` is high
================  ===  =====  =====  =========  =======  =================================================

Register port
-------------

A four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable and keeps them so until ``reg_ack`` rises. The block makes
the access in the ``clk`` domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read
(0 for a write). The requester then drops ``reg_req``, and the block drops ``reg_ack``. The next
request may be raised once ``reg_ack`` is low.

Registers
---------

Word addresses. Unlisted addresses read 0 and ignore writes. Fields not listed read 0.
"Layer" registers and fields are taken by a write of 1 to COMMIT, and the latch of slice 0
makes the last committed set the frame's (see the specification, Layer commits). Reads
return the values written. Other registers act as soon as they are written.

=======  ==================  ======  ============  ===========================================
address  name                access  reset         fields
=======  ==================  ======  ============  ===========================================
0x00     CTRL                rw      0x00000006    [0] ENABLE, [1] LAYER1 (layer), [2] ANISO (layer)
0x01     STATUS              ro/w1c  0             [0] BUSY (ro, 1 from a slice's latch until its last beat is accepted), [1] OVERRUN, [2] AXI_ERROR (sticky, write 1 clears; set by every beat that AXI_ERRORS counts)
0x02     FRAME_GAP           rw      458170        [23:0] cycles without a toggle edge that start a frame
0x03     ACTIVE_LINES        rw      1920          [11:0] output rows, a multiple of 8
0x04     LEAD                rw      8             [11:0] lines a slice starts ahead of its first row
0x05     DISPLAY_CX          rw      960           [11:0] layer
0x06     DISPLAY_CY          rw      960           [11:0] layer
0x07     FOCAL               rw      1024          [11:0] layer, display focal length in pixels
0x08     COMMIT              rw      0             [0] write 1 to commit the layer registers, reads 1 until the latch of slice 0 takes them; a write of 0 has no effect
0x10     L0_BASE_LO          rw      0             [31:5] layer, byte address bits 31:5
0x11     L0_BASE_HI          rw      0             [7:0] layer, byte address bits 39:32
0x12     L0_STRIDE           rw      8192          [19:5] layer, bytes per row
0x13     L0_WIDTH            rw      1920          [11:0] layer, 256 to 2048
0x14     L0_HEIGHT           rw      1920          [11:0] layer, 2 to 2048
0x15     L0_T00              rw      see below     T00 to T22 in 0x15 to 0x1D, s32 Q16.16, layer
0x20     L1_BASE_LO          rw      as layer 0    layer 1 from 0x20 to 0x2D, laid out as 0x10 to 0x1D
0x30     WINDOW_CLAMPS       ro/wc   0             counter
0x31     ROW_CLAMPS          ro/wc   0             counter
0x32     OVERRUNS            ro/wc   0             counter
0x33     AXI_ERRORS          ro/wc   0             counter
0x34     SLICES              ro/wc   0             counter
0x35     LAST_SLICE_CYCLES   ro      0             cycles from latch to the accepted ``pix_eos`` beat
0x36     POSE_TIME_LO        ro      0             time stamp of the latched pose, bits 31:0
0x37     POSE_TIME_HI        ro      0             bits 63:32
0x38     LINE                ro      0             [11:0] line of the last edge, 0 until a frame start
=======  ==================  ======  ============  ===========================================

The transforms reset to a unit mapping, ``u = px`` and ``v = py`` with the reset display
geometry: ``T00 = T11 = 1024 * 65536``, ``T02 = T12 = 960 * 65536``, ``T22 = 65536``, others 0.
"wc" means that a write of any value clears the counter.

Partition ports
---------------

``slc_part`` has all its pins on the spine edge. Every input is taken into a register near
the pin, and every output leaves from a register, so the spine wires see a whole cycle.

===============  ===  =====  ============================================================
port             dir  width  meaning
===============  ===  =====  ============================================================
clk              in   1      core clock (ungated; the partition gates it at its root)
rst_n            in   1      synchronous reset, already synchronized and stretched by the top
scan_en          in   1      scan enable, test enable of the root clock gate
scan_in          in   4      chain inputs
scan_out         out  4      chain outputs
wake             in   1      enables the root clock gate from the next cycle
strip_id         in   3      tied at the top: strip number p
cfg_layer1_en    in   1      layer 1 enable (frame shadow)
cfg_aniso_en     in   1      anisotropy enable (frame shadow)
cfg_width0       in   12     layer 0 width (frame shadow)
cfg_height0      in   12     layer 0 height
cfg_width1       in   12     layer 1 width
cfg_height1      in   12     layer 1 height
frame_start      in   1      pulse: forget all ring rows
slice_go         in   1      pulse: walk the slice
slice_half       in   1      ``s & 1`` of the slice (gives fy)
grid_valid       in   1      grid point broadcast
grid_layer       in   1
grid_row         in   1
grid_index       in   7      point i, 0 to 120
grid_u           in   20     Q12.8
grid_v           in   20     Q12.8
grid_ok          in   1
fill_valid       in   1      fill beat broadcast
fill_strip       in   3      the strip that takes the beat
fill_layer       in   1
fill_row         in   11     source row y
fill_beat        in   5      beat b of the row, 0 to 31
fill_x0          in   8      window origin in units of 8 texels
fill_data        in   256    eight texels
rel_valid        out  1      one row of ``rel_layer`` released
rel_layer        out  1
lane_valid       out  1      pixel stream lane
lane_data        out  32
lane_ready       in   1      registered on the spine
busy             out  1      walker running or pixels in flight
clamp_window     out  1      pulse: one window clamp
clamp_row        out  1      pulse: one row clamp
===============  ===  =====  ============================================================

The root clock gate's enable comes from one register beside it, on the ungated ``clk``, which
takes ``wake`` and the reset. So the gate is open in the cycle after each cycle in which
``wake`` is high or ``rst_n`` is low, and the partition's own reset register, which follows
``rst_n`` a cycle later, sees every cycle of the reset and its release.
The top drives ``wake`` from a register. It rises in the cycle before a grid point, a fill beat
for the strip, ``frame_start`` or ``slice_go`` reaches the pins, and it stays high while
``busy`` is high and for a few cycles after.

Since ``lane_ready`` comes from a register, the partition may send up to two pixels after
``lane_ready`` falls at its pin. The lanes pass a spine register in each direction, which
adds two more, so the pixel unit holds four pixels per lane for that.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as below.

====================================  ======================================================
requests                              outcome
====================================  ======================================================
fill beat and quad read on a bank     The beat is written. The tap issue held back one cycle
                                      earlier, so no quad is at the bank stage in that cycle.
                                      No read is lost and no read waits more than that cycle.
row release and refill of its slot    The release comes first. The prefetcher requests the
                                      next row of that slot only after the release, and the
                                      walker releases a row only after its last read has left
                                      the SRAM stage.
refill beat and a read of its slot    Cannot meet. A slot is read only while its row is
                                      resident, and the walker never waits on the same row
                                      it releases.
register write and slice latch        No register is taken at a slice latch. A layer
                                      register waits for a commit and the next latch of
                                      slice 0.
commit and latch of slice 0           A commit that completes in the latch cycle is taken at
                                      the next frame's slice 0 latch. COMMIT stays 1 until
                                      then.
layer write after a commit            Only the live copy changes. The committed set keeps its
                                      values until the next commit, which replaces it whole.
pose accepted and slice latch         The latch takes the pose held before that cycle. The
                                      new pose is latched at the next slice.
two poses before a latch              The newer one wins. Poses are never queued.
slice due while one runs or waits     The due slice waits and ``OVERRUNS`` counts one. It
                                      starts two cycles after the running slice's last
                                      beat is accepted.
two slices due in adjacent cycles     The second becomes due two cycles after the first.
frame start and a waiting slice       Slices of the previous frame that have not started
                                      are dropped. A running slice finishes, and slice 0
                                      of the new frame waits for it.
counter increment and clearing write  The write wins: the counter reads 0 afterwards.
STATUS sticky set and w1c write       The set wins.
core reset and an AR being offered    The request stays offered until ``axi_arready``.
core reset and read data in flight    Beats of reads issued before the reset carry the old
                                      epoch in ``RID[0]``. After the reset they are accepted and
                                      dropped. During the reset ``axi_rready`` is low. Two
                                      core resets within one read latency give the old epoch
                                      again. New reads then wait until every beat owed on it
                                      has returned, and those beats are dropped as well.
core reset and pose transfer          ``pose_ready`` is low during the reset. A pose offered
                                      then is taken after it, if still offered.
core reset and pixel stream           ``pix_valid`` falls with the reset and the beat being
                                      offered is dropped. The next beat is the first of a new
                                      frame.
core reset and register request       The request waits, unacknowledged, until the reset ends
                                      and is then served.
core reset or enable in mid-frame     No slice starts until the next frame start, at the
                                      following vertical blanking.
register-port reset and a request     ``reg_ack`` and ``reg_rdata`` clear. The core ignores
                                      ``reg_req`` until the reset ends. A write the core had
                                      already made stays written.
====================================  ======================================================
