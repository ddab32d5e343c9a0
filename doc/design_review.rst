Design review
=============

The plan was reviewed before design work, with only the requirements and the plan in hand,
by working concrete cases through it and recomputing its budgets. Each fault that could be
shown is below with the fix taken into the plan and the test or run that covers it. Rows 10 to
13 come from a second review of the plan made the same way, and rows 14 to 16 from a review of
the clock entry's move to the north edge.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Synchronous resets sit behind root clock gates whose ``wake`` resets to 0, so no gated
       unit sees an edge during reset. Partitions leave reset with random residency, lane
       pointers and ``busy``, and ``pix_valid`` or ``axi_arvalid`` can be 1 or X.
     - high
     - Every root clock gate is also enabled while its domain's synchronized reset is
       asserted. The core reset is stretched to 16 cycles to pass the spine registers.
     - Bench run ``reset_gated`` (passes); ``make fourstate``, Icarus after reset with every
       partition's ``wake`` held low (passes); sign-off's ``gatesim`` on the routed partition
       from random and all-ones starts (passes in runs 14 and 17). The top's gate-level run
       (run 21) stopped at time 0 in every run: a partition assertion checked while the
       partition's rst_n, driven by a top register, read high at power-up. The assertions
       now start once the partition has been in reset, and the top's bench passes from
       random and all-ones starts (24 runs); sign-off's ``gatesim`` on run 21, repeated with
       the mended assertions, passes all 24 runs.
   * - 2
     - Clocking the SRAMs 50 ps after the bank request registers leaves their 50 ps input
       hold uncovered at FF, about 1,500 to 3,000 hold buffers per partition.
     - high
     - The SRAMs are clocked about 50 ps before the bank request registers. The request stage
       has over 600 ps of setup slack and the read stage gains 50 ps.
     - Partition timing at FF after the clock tree, before hold repair: hold slack at the SRAM
       inputs and the count of hold buffers on SRAM input nets (run record ``clock-tree``,
       round 14): SRAMs clocked 7 to 53 ps ahead, one of 592 inputs at -2.7 ps before
       repair, no hold buffer on an SRAM net after the tree, 622 after global route. Run 17
       (same method): 6.5 to 36.8 ps ahead, worst SRAM input hold +15.0 ps before repair,
       no hold buffer on an SRAM net after the tree; hold at sign-off +1.8 ps at FF. Run 29
       (the partition's own tree, the SRAMs on a buffer of their own off the root gate's
       net): 27.8 to 56.8 ps ahead, worst SRAM input hold +4.8 ps before repair, no hold
       buffer on an SRAM net after the tree. Run 31 (branches balanced): 65.7 to 83.8 ps
       ahead, worst +28.8 ps before repair; sign-off's hold at FF -0.55 ps on one shift step,
       none at an SRAM. Run 33 (run record ``fourth-pass``, pinned outline): the same leads and
       +28.8 ps, no hold buffer on an SRAM input net; sign-off's hold passes at every corner.
   * - 3
     - A window origin fixed for the frame leaves 15 texels of slack, and a 0.5 degree roll
       drifts the source columns by 16.8 texels over the frame.
     - high
     - The origin is taken per strip and layer from the newest grid when a row is fetched and
       stored with its slot. The fetch subtracts the row's own origin.
     - Model over a full frame at 0.5 degree roll and at 60 degree/s yaw with zero window
       clamps (``tests/model``, passes, run record ``window-guard``); bench runs check the
       stream against the model.
   * - 4
     - At 1.5 degrees of roll an output row touches 8 to 9 source rows, so no slot is free for
       the next fetch and a slice takes about 8,600 cycles.
     - high
     - Ring depth stays at 16 rows. The supported warp (roll up to about 1.2 degrees at full
       speed), the behaviour beyond it and the meaning of "resident rows" are specified.
     - Bench run ``roll10`` (1.0 degree, 200-cycle AXI latency, within 6,000 cycles) and
       ``roll15`` (reports cycles and row clamps).
   * - 5
     - With one fill register a quad issued in the cycle of a beat's arrival meets the beat at
       the bank request stage.
     - medium
     - The fill bus passes two registers in the partition, and the first one's valid places the
       bubble.
     - Unit test of ``part_fetch`` and ``part_ring``: an 8-beat burst during back-to-back
       quads, three-cycle latency measured.
   * - 6
     - Releasing the last rows of a frame fetches rows 1,920 to 1,927, outside the layer's
       buffer, and an origin above row 0 reads before it.
     - medium
     - Rows above row 0 or below the layer's height are never fetched. Their samples clamp to
       the image edge.
     - Bench run ``lastrows`` with an AXI model that fails on any address outside the
       buffers (the check is on in every run); model test over the same geometry.
   * - 7
     - A core reset with reads outstanding lets a stale burst answer the first new one, and an
       AR being offered is withdrawn.
     - high
     - Bit 0 of ``axi_arid`` is an epoch that flips at each reset release. Stale beats are
       accepted and dropped, and an AR being offered is completed.
     - Bench run ``reset_core`` with bursts outstanding and AXI handshake checks: one reset,
       then two within one read latency with a request held over both (row 12).
   * - 8
     - Square partitions in a 2:1 outline leave an 18 um spine for about 490 long nets.
     - medium
     - Partitions are wider than tall (about 150 x 122 um), leaving a spine of 60 to 70 um.
     - Top-level global route with the routed partition's abstract (run 15, run record
       ``first-pass``): no overflow on any layer; at the spine's centre line the guides take
       41.8% of the M2, 22.9% of the M4 and 2.9% of the M6 tracks of the 78.4 um spine. Run 20
       (run record ``second-pass``, with repair after global route): no overflow; 36.0% of M2,
       23.9% of M4 and 6.2% of M6 at the centre line of the 78.6 um spine; its detailed route
       (run 21) ended with no marker, and sign-off's routing check passed. Run 34 (run record
       ``fourth-pass``, the top's own tree): no overflow; 36.6% of M2, 20.7% of M4 and 4.3% of
       M6 at the centre line of the 78.6 um spine. Run 45 (run record ``fifth-pass``, north
       clock entry): no overflow; 41.9% of M2, 18.6% of M4 and 2.7% of M6. Run 62 (run record
       ``sixth-pass``): no overflow; the first two detailed-route iterations on run 58's global
       route (run 61) leave half of their 2,671 markers in the spine's west end, where its
       cells are densest (45 to 53% of a 40 um tile). Run 76 (run record ``eighth-pass``): no
       overflow (M2 26.1%, M4 20.5% over the die), and detailed routing ends with no marker
       after its eighth iteration in 22 minutes, the west end included; sign-off's routing
       check passes (runs 77 and 79).
   * - 9
     - The locked cell ceilings are twice the estimates, so a partition of 70,000 cells would
       pass the size check.
     - medium
     - No change to the ceilings. The first synthesis count decides the planned size, and the
       outline is fixed at 53% utilization at RTL freeze.
     - First synthesis of each level in ``runs/``, with the count against the estimates.
   * - 10
     - A core reset or an enable while the display scans line 700 took line 700 as line 0,
       since the one-bit toggle carries no frame marker, and every later frame was composed
       700 lines out of place.
     - high
     - The toggle stops in vertical blanking. ``FRAME_GAP`` cycles without an edge mark the
       frame start, the next edge is line 0, and no slice starts after a reset or enable until
       a frame start has been seen.
     - Bench run ``reset_core`` (enabled again at line 701) and the display model of every run,
       which starts each pass inside the previous frame; model test ``test_control``.
   * - 11
     - A slice start could fall among the writes of a layer's transform, so a slice was
       composed with old and new coefficients, and a layer's address and transform could change
       on different slices.
     - high
     - Layer registers are written to live copies, and a write to ``COMMIT`` makes both layers'
       complete sets the frame's at the next slice 0 latch, before its prefetch.
     - Bench run ``regs`` (case ``commit``: writes straddle slice 1's start); model test
       ``test_control``.
   * - 12
     - Two core resets within one read latency gave the same epoch again, so stale beats matched
       it and were written as new rows' texels.
     - high
     - The beats owed on each read ID are counted through a core reset, and an ID is used again,
       and its beats taken, only once nothing is owed on it. The count is cleared only by a cold
       start.
     - Bench run ``reset_core``: two resets over a 10,000-cycle fabric latency, with the AXI
       model failing any ID reused while beats are owed on it.
   * - 13
     - A reset that asserted asynchronously reached the synchronous resets, the root clock gate
       enables and the kept AR request at an untimed moment, so the request could go out partly
       loaded.
     - high
     - Each reset passes its two-flop synchronizer on both edges, and a reset pulse lasts at
       least four cycles of its clock.
     - ``tests/reset/check_reset_paths.py`` (``make reset-paths``): the raw reset pins reach only
       the synchronizers' data inputs.

   * - 14
     - The insertion split of 250 ps to the partition pins and 250 ps inside rests on no
       measurement. At the west-edge trunk's rate (about 0.7 ps a um with buffers), the 180 um
       that the north entry removes saves only about 120 ps, so the flat insertion would stay
       at about 700 to 830 ps against the 600 ps cap.
     - high
     - The rest comes from the trunk on double-width, double-spacing M6 and M7, SLVT trunk
       buffers and a partition tree of at most 250 ps from its pin. The split is about 200 ps
       to the partition pins and 250 ps inside, an estimate until a tree trial confirms it.
     - Tree trial of the north entry on a placed top with the partition's slow view
       (``make top-tree-trial``, run record ``clock-tree``, run 38): partition pins at 172.0 to
       173.8 ps at SS, the top's registers 431.9 to 571.7 ps, flat skew 191.7 ps (estimates).
       With the trunk held to M6 and M7 (run 58), global route reads the partition pins at
       185.0 to 191.5 ps, which confirms the share to the pins; the top's own registers read
       up to 650.0 ps there, since their balance rests on the tree step's estimate.
       ``make clock-skew`` on the routed top of run 76: every register within 365.2 to 495.3
       ps, so the 600 ps cap holds, but the skew is 130.0 ps (run 79, the trunk at three times
       the width: 338.1 to 461.5 ps, 123.3 ps; run 86, after the top's ECO: 338.2 to 460.4
       ps, 122.2 ps; run 95, with feed buffers for far tap loads: 347.2 to 502.7 ps, 155.5
       ps; run 108, with the feeds under a gate split by the fanout: 341.5 to 490.2 ps, 148.7
       ps, on the layout that passes sign-off in run 111), in ``signoff/pending``. The latest
       partition, ``u_part5``, is clocked about 24 ps after ``u_part1``, which shares its ECO
       delay buffer, since the legalizer set that buffer 24.6 um off the middle between their
       pins (probe on run 109's parasitics, run record ``thirteenth-pass``).
   * - 15
     - The SRAMs' lead on their bank request registers is clock-tree delay, so it shrinks to
       about half at FF while the SRAMs' 50 ps hold does not, and the plan left the SRAM clock
       pins out of the 100 ps skew.
     - medium
     - The lead is sized at FF for the SRAM hold, and the SRAM clock pins count in the flat
       skew, so the lead and the register spread together stay within 100 ps.
     - Partition timing at FF before hold repair: SRAM input hold and hold buffers on SRAM
       nets (run 33: a lead of 66 to 84 ps at SS, +28.8 ps before repair, no such buffer; run
       43's trial of the SLVT tree: a lead of 17.9 to 31.3 ps at FF, +13.2 ps before repair, no
       SRAM input below zero; run 47 routed: SRAM clock pins at 173.8 to 178.9 ps and registers
       at 197.8 to 279.4 ps at SS, sign-off's hold +3.2 ps at FF; run 66, the hand-off, with
       the tree in zones: SRAM clock pins at 201.9 to 209.7 ps and registers at 222.3 to 280.7
       ps as late arrivals at SS, 78.8 ps over every sink, sign-off's hold +9.8 ps at FF);
       ``make clock-skew`` over every SRAM clock pin and register of routed run 76: SRAM pins
       366.7 to 396.3 ps, registers 365.2 to 495.3 ps, so the SRAM lead stays inside the
       registers' window, whose 130.0 ps spread misses the 100 ps cap (``signoff/pending``);
       run 86: SRAM pins 339.4 to 365.5 ps, registers 338.2 to 460.4 ps, spread 122.2 ps;
       run 95: SRAM pins 366.4 to 384.9 ps, the partitions' registers 383.9 to 451.6 ps, the
       top's 347.2 to 502.7 ps, spread 155.5 ps; run 108: SRAM pins 375.3 to 423.3 ps, the
       partitions' registers 392.7 to 490.2 ps, the top's 341.5 to 444.1 ps, spread 148.7 ps.
   * - 16
     - With every port register about 500 ps behind the clock pin, input and output delays
       timed from the pin leave the AXI outputs about 210 ps late and the pose inputs failing
       hold.
     - not a fault
     - None. The port budgets count from the port registers' mean clock arrival, as sign-off
       times them, and sign-off's port skew check bounds how far a port register may stand
       from that mean.
     - Sign-off's port budget and port skew checks at both levels (run 33: partition port skew
       33.1 ps against 47.2 ps; the top's, 83.6 ps in run 77 and 81.3 ps in run 79 on 5 of 691
       port registers, passes at 37.2 ps in run 86, after the top's ECO has delayed the clocks
       of the port registers that stood early; fails again at 59.0 ps on 38 of the prefetch's
       AXI port registers in run 95, whose tree clocks them late; passes again in runs 108, 109
       and 111, with the prefetch unit's gates fed in groups: 20.2 ps in run 111).

The case of a fill beat meeting a quad held by pixel backpressure did not hold: no stage after
tap issue stalls, and the walker issues a pixel only while a lane entry is free. Bench run
``stalls`` holds ``pix_ready`` low with fills in flight and checks that every row arrives whole.
