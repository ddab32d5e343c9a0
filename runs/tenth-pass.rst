Tenth pass
==========

This pass routed the top with the new supply grid, gave the partition's views the pin slew
limit that they lacked, and took the top through two ECO rounds to sign-off. Figures are at SS
unless a line says otherwise; the SRAMs' timing rests on the kit's typical-only view, so every
figure through an SRAM is an estimate.

The tree scripts of run 80
--------------------------

The merged tree of the ninth pass (commit ``3b5c420``) was not fit to route: on run 80's
placement it missed setup by 133.5 ps at the register file and the clock slew limit at the
register file's gates, and its flat skew of 111.3 ps still missed 100 ps (runs 87 and 88). Its
edits to ``tree_lib.tcl`` also reach the partition's tree, so a clean run would no longer have
made the signed-off partition of runs 74 and 75. Commit ``9a6437d`` put ``top_tree.tcl``,
``tree_lib.tcl`` and ``tree_trial.tcl`` back to commit ``16c463b``, the scripts of runs 74 and
80, and kept the new grid. The trials stay in `tree balance`_.

Slew at the partitions' pins
----------------------------

The partition's timing views give each input pin scalar setup and hold values, which no input
slew moves, and no slew limit. Neither the top's repair nor sign-off therefore judged the edges
that reach the partitions. Timed with sign-off's parasitics of run 84, 1,006 partition input
pins read over 288 ps (90% of the libraries' 320 ps), and 13 chain inputs over 1 ns:

.. code-block:: text

    over u_part3/scan_in[2] 4013.4
    over u_part3/scan_in[0] 3709.1
    over u_part3/scan_in[1] 3412.5
    over u_part7/scan_in[0] 2209.8

``u_part3/scan_in[1]`` is fed by one BUFx12f near the west edge over 551 um of M2. Commit
``b0bde52`` makes ``write_views.tcl`` state the standard cells' ``default_max_transition``
(320 ps, read from the corner's libraries) on every input pin and bus of each view, since each
pin leads to standard cells inside. The views otherwise equal run 74's. The top's repair and
sign-off's electrical check now see these pins.

Runs 89 and 90: the new grid from the floorplan
-----------------------------------------------

Run 89 took the top from its floorplan with the new grid and run 80's tree (variant ``grid``,
8 threads). Placement came out as run 80's. Global route's hold repair inserted 3,950 buffers
in 41 min, and the incremental global route after it was still running after 6 min, where run
80's took 51 s. Its stack was in FastRoute's maze routing under ``updateDirtyRoutes``, the step
that routes the repaired nets again and, while any 2D overflow is left, adds the nets crossing
it and routes them again. Run 85 had stopped at the same step. The run was stopped.

Run 90 started from the floorplan too, with the new grid and the partition views that state
the pin limit (variant ``lim``, 7 threads). Placement's repair found 122 slew violations and
inserted 213 buffers on 112 nets (run 89: 198 and 221), global route's repair 466 buffers on
297 nets (run 89: 383 on 266).

Run 90's global route was stopped by hand during its hold repair and started again from its
tree database (8 threads). Its hold repair inserted 2,410 buffers in 34 min, and its
incremental route then stalled in the same loop as run 89's (stack taken after 5 min), so it
was stopped too. Commit ``70e0f80`` lets the top's incremental routes keep the overflow they
cannot clear (``-allow_congestion`` on each ``-end_incremental``), for detailed routing to
take. Run 93 routed run 90's tree again with it (10 threads): hold repair inserted the same
2,410 buffers, and the incremental route ended after 14 min with congestion left::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [WARNING GRT-0115] Global routing finished with congestion.
    ...
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The flow's antenna step sets the allowance back to off with its own call, so no routes were
left to estimate from, and the step failed. The stall is congestion after hold repair, which
run 91 below did not meet, so commit ``1ea64dd`` takes the setting out again. Its cause in the
grid (the stacks over M6) or in the hold buffers is not settled.

Run 91: feed buffers for far tap loads (not merged)
---------------------------------------------------

Run 84's register file was the latest group of top registers (up to 460.4 ps flat) because
column 0's tap drove 51 loads over 136 um, and the far ones, the register file's gates at the
west end, took their clock 76 to 86 ps after the tap's output at slews up to 265 ps. The
partitions' clock pins in columns 2 and 3 also read 19.5 ps before those of columns 0 and 1
in sign-off's parasitics (181.2 against 201.1 ps). Run 91 (worktree branch ``tap``, 6
threads, on run 90's placement) tried two changes (commit ``b96c133`` on that branch): tap loads beyond 30 um hang on feed
buffers over their groups, and the ECO brings each column's partition clock pins up to the
latest column with delay buffers.

================  ======================================================================
step              result
================  ======================================================================
tree              41 of tap 8's loads on feeds; last route round: registers 364.7 / 407.0 /
                  424.9 / 473.3 / 517.1 ps (min, 10%, median, 90%, max; run 90: 363.2 /
                  405.1 / 450.9 / 470.5 / 491.5 ps)
global route      468 repair buffers, 1,982 hold buffers, hold met; setup -0.30 ps; the
                  incremental route after hold repair took 11 s
detailed route    29 min 23 s, 0 violations
final report      setup -43.3 ps (TNS -203.2 ps); 19 slew pins, worst
                  ``u_part3/fill_data[120]`` at 646 ps under the views' new limit
================  ======================================================================

In a session with sign-off's parasitics the register file's gates came earlier, but the
prefetch's root gate, far from its tap and already late, got one stage more: the top's
registers read 370 to 548 ps (run 84: 360 to 500 ps; late arrivals at SS), with the prefetch's
950 or so registers at 490 to 548 ps. The ECO on it (run 92) found 39 of the prefetch's AXI
port registers 26 to 29 ps past its window (37 ps from the mean), which would fail sign-off's
port skew limit of 47.2 ps, and it read -89.3 ps of setup after its route, at
``axi_rvalid`` into ``u_prefetch/axi_error`` behind two new hold buffers. One delay buffer
took the east columns' partition pins from 185.8 and 184.4 ps to 221.5 and 219.9 ps against
the latest 212.1 ps (estimates on the new nets). The change was not merged and the second
round was not run.

Sign-off's ir check on run 91's routed database is the first on a routed layout with the new
grid:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 696 s
    drop/VDD: 1.7706 % (at most 2), 12.4 mV at u_part4 (87.432, 71.654)
    drop/VSS: 1.8819 % (at most 2), 13.2 mV at u_part7 (634.152, 71.657)

These are trial N's figures of `IR grid`_ to the digit. Two earlier runs of the same check
passed at 0.66% with the drop at a top cell, because their configurations, made by the
flow's substitution, named the top's GDS as the partition's, and sign-off then counted each
partition at 0 W. Commit ``d5c459b`` mends the substitution; the ninth pass had put this down
to running from another build folder.

Runs 94 and 95: the second ECO round and sign-off
-------------------------------------------------

With runs 89, 90 and 93 stopped in global route, run 91 was the only routed top with the new
grid, so its line was taken on. Run 92's GDS was written, and the second ECO round (run 94,
``make`` on variant ``tap-eco2``, 8 threads, the register move of commit ``e3f1911``) ran on it with sign-off's
parasitics of run 92. It took 4 hold buffers off paths that missed setup and moved the 39 late
prefetch port registers onto the input nets of their leaf buffers. Each move read earlier by
itself, but together they loaded the unit gate's net, and the registers ended at 478.9 to
508.8 ps against a mean of 447.0 ps. The round added 13 cells, routed 59 nets again without a
marker and read -5.9 ps in its own session, at the asynchronous ``line_toggle`` input's
bound.

Run 95 is ``signoff run signoff/slc_top.toml -j 8`` on run 94 handed off into ``build/slc_top``
(57 min, DRC 3,378 s of it):

.. code-block:: text

    FAIL  slack        29 of 30 items passed
            fail output_setup/func/SS: -0.00294 ns, u_prefetch/ar_address[26]/QN to axi_araddr[31]
    FAIL  clocks       12 of 16 items passed
            fail port_skew/func/SS/clk: 0.058977 ns (at most 0.04715), u_prefetch/ar_address[34]/CLK
              at 0.4734, mean 0.4144; 38 of 691 port registers over
            fail slew/func/TT: 87.439 ps (at most 60), u_prefetch/ar_address[34]/CLK; 39 of 9832 pins over
    FAIL  ir           2 of 3 items passed   (only the stale pending row)
    FAIL  electrical   13 of 14 items passed (only the stale pending row)
    SIGNOFF FAIL slc_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record

The IR drop (1.77% and 1.88%) and every slew pin now pass, as do DRC, LVS, routing, gatesim
(24 runs), equivalence, rtl, macros, power and crossings. What fails is the prefetch's AXI
address registers: their clock comes late from the tap feed of run 91's tree, and the move of
run 94 gave them slow clock edges at TT as well. The move is taken out again (commit
``b73cb50``) and has not been run since. The record check fails on the moved setup slack and
wire length, which were not recorded again.

The own checks on run 95's netlist and parasitics:

==============  ======  ====================================================================
check           result  figures
==============  ======  ====================================================================
clock-skew      FAIL    insertion 347.2 to 502.7 ps, skew 155.5 ps; the partitions' registers
                        383.9 to 451.6 ps and SRAMs 366.4 to 384.9 ps (their columns within
                        11 ps after the ECO's delay buffers), the top's registers 347.2 to
                        502.7 ps
flat-timing     FAIL    func setup -19.1 ps at SS on 4 endpoints (``spine_fill_data`` into
                        ``u_part0``'s ring, and the late AXI address registers); hold +4.3 ps
                        at FF in both modes
scan-shift      PASS    the partition's 4 chains and the top's 36 chains
slvt-share      PASS    flat 0.66%
idle-power      PASS    6.18% of full load at SS (estimate)
==============  ======  ====================================================================

``make handoff`` then wrote every view from run 94's top and run 74's partition, and each read
back passes.

Not run or not settled
----------------------

- The ECO without the register move, and any layout with run 80's tree and the new grid that
  gets through global route. The congestion after hold repair in runs 89, 90 and 93 is not
  traced to its place.
- The partition's tree (spread 56.3 ps) and the SRAMs' lead take 85 ps of the 100 ps skew
  budget, so the top's registers must lie in a 15 ps band around them; neither tree tried
  comes near that.
- The partition was not run again; its views differ from run 74's by the input slew limit.
