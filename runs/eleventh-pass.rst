Eleventh pass
=============

This pass mended four faults at the top's ports in one change of the top's RTL, rebuilt both
levels from an empty build folder, signed the partition off again, and laid the top out again
with the change as far as global route, where its new origin clamp still misses setup. Figures
are at SS unless a line says otherwise; the SRAMs' timing rests on the kit's typical-only view,
so every figure through an SRAM is an estimate.

The faults and their tests
--------------------------

Each fault was shown by a directed bench run at the top's ports against the model, first on
the RTL of commit ``9360f38``. The scheduling and reset runs check slice starts, frames,
OVERRUNS, STATUS and the stream; ``yaw_step`` also checks every fetched row's address against
the model's.

================  ==============================================  ===========================
run               on commit ``9360f38``                           after the change
================  ==============================================  ===========================
sched_adjacent    slice 1 never starts in frames 0 to 4 (17        5 frames of 2 slices,
                  errors, ``frame 0: 1 slices started,             OVERRUNS 5
                  expected 2``)
sched_lead        frame 0 runs only slice 0, frame 1 lacks         slices 1 to 3 overrun in
                  slice 0 (13 errors)                              frame 0, frame 1 whole
sched_lines       a slice starts with ``only 7 slices due`` at     4, 3, 2, 2 slices a frame
                  line 16, then the stream is wrong
reset_near        ``ARVALID withdrawn before ARREADY`` and the     passes, with the 60-cycle
                  assertion at ``slc_top.sv:297``                  round and both power-ups
tall              slice 256 composed with grid row 0's data        slices 256 and 257 match,
                  (``expected ff442cab seen ff4128ab``)            1,024-row frame too
yaw_step          a row at an origin the model does not give,      passes, 742 rows checked
                  then wrong pixels from slice 1
================  ==============================================  ===========================

The runs now share twelve entries of sign-off's bench list (several tests to a run, each after
a power-up), since the design check allows twelve. ``tall`` runs 388 slices and is kept out of
that list for its minute of simulation (``make bench-tall``).

The mends
---------

The scheduler (commit ``24d33d1``) compared the line with its slice's line only in the cycle of
the line's edge and blocked a due in the cycle after another one, so the line-0 edge one cycle
after a frame start was never seen. Its slice index advanced only on a due and wrapped only at
the slice count, so a frame start did not restart it. A slice now becomes due once the line
counter has reached its line, each frame start sets both indices to 0 and drops the previous
frame's waiting slices, and no index wraps. The slice index is 9 bits, with a 9-bit grid line
and a 14-bit display ray in the transform unit. The cold start is judged on the synchronized
core pin instead of the stretched core reset.

The prefetcher now clamps each row's origin to 248 texels either side of the previous row's in
its strip and layer. The first version clamped in the cycle after the read, but the row is
queued in that cycle, so the slot's x0 missed the clamp while the address had it (``yaw_step``
failed at slice 1, 0.8 s). Commit ``27162cb`` takes both clamps in the read cycle.

Existing runs: lastrows ran a fifth slice into the next case, because the bench held the
display for longer than FRAME_GAP after its last due slice, which is now a frame start that
begins slice 0. The bench now runs the lines after a pass's last due slice as slowly as the
frame gap allows (commit ``4b959cf``).

Partition (runs 96 and 97)
--------------------------

The partition's RTL did not change. Rebuilt by make from an empty build folder (run 96, 8
threads, synthesis to hand-off in 67 minutes), its flow route read -16.4 ps and its ECO result
was handed off. ``signoff run signoff/slc_part.toml`` gives SIGNOFF PASS again (run 97, 29
checks in 30 minutes at -j 5): setup +5.9 ps, hold +9.8 ps at FF, port skew 34.3 ps, clock
skew 56.3 ps, 35.8 mW, IR drop 0.45%, every figure equal to run 75's.

Top (runs 98 to 100)
--------------------

Run 98 (commit ``24d33d1``'s RTL) passed the clock tree step in 10 minutes and was in hold
repair after global route (1,387 buffers, worst hold -33.9 ps at a prefetch chain input) when
the prefetcher fault above was found. It was stopped, since its netlist carried the fault.

Run 99 (commit ``27162cb``) placed in 14 minutes, 107,955 um2 at synthesis. Its clock tree step
then met the global-route stall of runs 89 and 90. The tree step measures its balance on a
global route of every net (``tree_route``, with congestion allowed), and each of those routes
now took about 20 minutes in FastRoute's maze routing and ended with congestion:

.. code-block:: text

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
    [WARNING GRT-0115] Global routing finished with congestion.
    top_tree: route 0, load means 430.4 to 609.0 ps, registers 414.4 / 457.3 / 484.2 / 535.1 / 694.2 ps

A thousand nets were left without a route (EST-0026), so these arrivals are not a measure of
the tree. Run 98's placement, from an RTL that differs only in the prefetcher's origin clamp,
passed the same routes in about a minute each. A global route of run 99's placement without
the tree (2 threads, 25% adjustment, the same layers) took 22 seconds with no overflow, so the
demand that does not fit comes with the tree. Run 100 routed the tree's clock nets from M5 up
instead of M6 on a copy of run 99's placement: its first tree route had not ended after 20
minutes either, so the clock layers alone are not the cause.

The overflow lies in the transform unit. A global route of run 99's database after its tree
step (the tree step's layers and adjustment, two congestion rounds, 22 seconds) leaves 959
overflowing edges, spread over M2 to M7, and the congestion report places them at x 74 to 95
um, y 184 to 197 um: the west end of the pose and transform fence, where the transform
registers' buses come in from the register file. Its nets are the transform's own, ``t0`` and
``t1`` words, pose bits and a few clock leaves:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1918609        601485           31.35%             4 /  1 / 227
    M3             2444935        385068           15.75%             1 /  4 / 187
    M4             1873831        389209           20.77%             4 /  1 / 186
    Total         15806112       1822367           11.53%            12 / 12 / 959
    violation type: Horizontal congestion
        srcs: net:t0\[24\] net:t1\[194\] net:u_pose/_546_ net:u_xform/_01746_ ...
        comment: capacity:19 usage:24 overflow:5
        bbox = (74.6700, 196.6500) - (75.2400, 197.2200)

The fence itself is only 19% full (1,131 of its 6,066 um2), so the cells are not crowded by
the fence: the placer packs the transform's cells to its 60% target density at the fence's
west edge, next to their sources. The tree step's setup repair and clock cells add to that
spot, which tips it over. Run 99's own global route step then failed after its 30 congestion
rounds:

.. code-block:: text

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 14%
    [ERROR GRT-0116] Global routing finished with congestion.

Run 101 placed the same netlist at a target density of 45% (run 99's floorplan, 8 threads).
The tree step's three routes then took about a minute each with no congestion warning, and
global route had no overflow in 45 seconds. After the step's repair (312 slew buffers, 2,676
hold buffers, the incremental route in 12 seconds) it read:

=============================  ==========  ==========
figure                         run 99      run 101
=============================  ==========  ==========
tree step's routes             20 min,     1 min,
                               congested   clean
global route overflow          failed      0
setup WNS / TNS (ps)           \-          -24.0 / -98.1
worst hold before repair (ps)  \-          -39.9
=============================  ==========  ==========

The worst setup path runs from ``u_prefetch/pick_index[3]`` to ``row_x0[5]``: commit
``27162cb`` had put both origin clamps in the read cycle, behind the pair multiplexers. Commit
``c22c32f`` takes the step clamp in the next cycle again and has the queue take the clamped
value itself as the row is queued in that cycle, which is what the first version missed. The
bench's twelve runs pass on it, yaw_step among them. Commit ``7fee054`` sets the top's
target density to 45%.

Run 102 rebuilt the top by make from synthesis with both commits (12 threads). The tree step's
routes were clean again, and global route had no overflow in 27 seconds, so the density holds
on a new placement. After the step's repair (328 slew buffers, 1,585 hold buffers) it read
setup -52.3 ps (TNS -2,963 ps), still from ``u_prefetch/pick_index[0]`` to ``row_x0[6]``: the
second cycle of commit ``c22c32f`` began at the same pair multiplexer, now followed by the
bound adders and the compare. It was stopped as detailed routing began, since timing was not
nearly met. Commit ``2b335b7`` registers the clamp's bounds in the read cycle, so the queue
cycle compares the origin with registers alone; the bench's twelve runs, the four-state run
and the reset path check pass on it, and it has not been laid out.

Not run in this pass: the top's detailed route, ECO rounds and sign-off with the new RTL, and
the own checks that read the routed top (flat timing, clock skew, SLVT share, idle power, scan
shift). The top's open items of the tenth pass stand as recorded there, on the old RTL.
