Twelfth pass
============

This pass laid the top out with the RTL of commit ``2b335b7`` (the change at the top's ports
of the eleventh pass) from synthesis to its hand-off, and signed it off again. The partition's
RTL and flow did not change, so its run 96 hand-off and run 97 sign-off stand. Figures are at
SS unless a line says otherwise; the SRAMs' timing rests on the kit's typical-only view, so
every figure through an SRAM is an estimate.

Run 103: the prefetch unit's gates on one feed
----------------------------------------------

Run 103 is ``make top-handoff PD_CORES=12`` from synthesis (107,958 um2 at synthesis, 45%
target density). The tree step and global route were clean (no overflow, 992,558 um), and
setup after the step's repair read -34.4 ps on 38 endpoints, the worst into
``u_part7/cfg_width1``. Hold repair then stopped improving: after 1,364 buffers the worst
endpoint still read -55.8 ps, ``u_prefetch/width[0][10]/SI``, and the run was stopped.

A session on the tree step's database with placement parasitics showed the capture clock of
that register 187 ps behind its launch at FF. Every unit gate of the prefetcher whose own tree
has one level hangs on a feed buffer, so that it sits as deep as the gates with two, and all
56 of them shared one feed:

.. code-block:: text

    Fanout    Cap   Slew  Delay   Time   Description            (FF)
         2   28.2   93.7   47.0  378.1 ^ u_prefetch_icg/u_cell/GCLK (ICGx4_ASAP7_75t_L)
               147.0   39.4  417.5 ^ ctree_feed_366/A (BUFx24_ASAP7_75t_L)
        56  140.5  110.6   81.5  499.0 ^ ctree_feed_366/Y (BUFx24_ASAP7_75t_L)
               127.7   23.9  522.9 ^ u_prefetch/u_frame_gate/u_cell/CLK (ICGx4_ASAP7_75t_L)

This is also the likeliest cause of the late prefetch port registers of run 95 (port skew
59.0 ps against 47.15 ps), whose tree had the same feed. Commit ``8220b2f`` splits the fed
gates into groups of at most the tree's fanout, with a feed buffer each. The partition's root
gate feeds 10 gates, so its tree is built as before.

Run 104: the prefetch unit's root gate far from its unit
--------------------------------------------------------

Run 104 took run 103's placement from the tree step with the split feeds. The spread under the
prefetch gate fell from 53.4 to 20.0 ps in the step's estimate, and under the pixel gate's
east copy from 56.0 to 33.1 ps; in the step's last global route the top's registers read
378.8 to 484.6 ps (run 103: 363.3 to 510.0 ps). Global route had no overflow and setup after
repair read -29.9 ps. Hold repair stopped improving again, at -66.1 ps into
``u_prefetch/queue_count[3]/SI``: its launch register hangs on the prefetch gate's copy in the
next column, at 318 ps at FF, and it is captured under the home gate at 428 ps.

The home gate stood where the placer left it, beside its enable register at (214.2, 182.0)
um, while its unit's fence begins at x = 317.8 um. Its output net reached its five loads at x
330 to 343 um, and at the far end its edge took 61.4 ps of wire and 189.9 ps of slew at FF.
Commit ``8220b2f`` also moves each of the top's root gates to the middle of the first level of
its own tree once that tree is built. The enable path from the wake register has over half a
cycle to spare, since the gate is clocked a subtree ahead of its registers.

Run 105: both changes
---------------------

Run 105 took run 103's placement from the tree step with both changes (12 threads).

====================================  ==============  ==============  ==============
figure                                run 103         run 104         run 105
====================================  ==============  ==============  ==============
prefetch gate's spread (estimate)     53.4 ps         20.0 ps         20.0 ps
top registers, step's last route      363.3 / 422.7   378.8 / 417.0   362.3 / 421.1
(min / median / max)                  / 510.0 ps      / 484.6 ps      / 469.3 ps
global route overflow                 0               0               0
setup after repair (WNS)              -34.4 ps        -29.9 ps        -30.0 ps
hold repair                           stuck at        stuck at        met, 1,254
                                      -55.8 ps        -66.1 ps        buffers
====================================  ==============  ==============  ==============

After hold repair the flow's global route report read setup -37.2 ps (TNS -908.6 ps), from
``u_prefetch/read_pointer[1]`` to ``g_part[4].u_wake/wake``: the fill activity that wakes
partition 4 crosses about 250 um from the prefetcher to the wake register at the west end.
Detailed routing started from there.

Detailed routing took 20 minutes and ended with no violation. The flow's final report of run
105 reads setup -3.0 ps on one endpoint (``axi_araddr[21]`` from ``u_prefetch/ar_address[16]``),
hold -10.9 ps at FF at ``pose_data[73]`` into ``u_pose/held[73]``, and 20 pins over the
320 ps slew limit, the worst ``u_part0/fill_data[55]`` at 424.4 ps. The flow's report times
the ports from the clock pin; sign-off counts their budgets from the port registers' mean
clock arrival, which the ECO rounds use.

The ECO rounds
--------------

The first round (run 106, ``make top-eco``) read sign-off's parasitics of run 105: setup -3.0
ps at the same output, hold -10.9 ps at FF at the pose inputs, and one slew pin. It put delay
buffers ahead of five pixel port registers that stood 44 to 51 ps before the 691 port
registers' mean of 438.5 ps, split 13 long nets (nine of them AXI read data), and added 342 hold buffers at
the pose inputs. It added 365 cells, routed 705 nets again without a marker, and read setup
+5.6 ps, hold +0.7 ps at FF and one pin at 320.5 ps against the 320 ps slew limit with
sign-off's parasitics of its result.

The second round (run 107, ``make top-eco2``) added 22 cells and routed 50 nets again. Its
route met a pin without an access point (``u_regs/commit_transform[1][152]/SE``), which the
stage handles by routing that pin's net again, and then left five router markers (M2 spacing
and end-of-line rules) between the facing pins of two of its new hold buffers, one site apart
at (23.06, 155.60) um. The stage now takes the nets that the remaining markers name off their
wires and routes them again, twice at most, and the round was run again with that change: both
routes gave back the same five markers. With sign-off's parasitics the round reads setup +2.5
ps and hold +8.4 ps at FF, with no slew pin over the limit, as its first run did. Router
markers at new hold buffers were not in the layout that sign-off reads in the sixth pass (run
51), so the layout is left to sign-off's DRC and LVS.

The edit to the ECO script made make's rule for the first round out of date, and
``make top-handoff`` started that round again after the second one had ended. It was stopped,
and the second round's result was copied into the hand-off folder by the rule's own commands.

Sign-off and own checks (runs 108 to 110)
-----------------------------------------

Run 108 is ``signoff run signoff/slc_top.toml -j 8`` on run 107 handed off into
``build/slc_top`` (about 70 minutes, DRC 4,110 s of it):

.. code-block:: text

    FAIL  slack        30 of 31 items passed
            fail pending/output_setup/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks       16 of 18 items passed
            fail pending/port_skew/*: nothing fails under the pending row ...: remove the row
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
    PASS  drc          3 of 3 items passed, 4110 s
    FAIL  levels       0 of 1 items passed
            fail slc_part: build/signoff/slc_part/report.json says PASS, but changed since: rtl/top/slc_prefetch.sv
    FAIL  record       17 of 19 items passed
            fail wire_length_um: 9.1727e+05, recorded as 9.3968e+05 (within 1.88e+04)
    SIGNOFF FAIL slc_top (not signed off): 26 passed; failed: slack, clocks, levels, record

Every check of the layout passes: setup and hold in both modes, port skew, clock slew, every
slew pin, IR drop, DRC, LVS, routing, gatesim (24 runs), equivalence, rtl, bench, coverage,
mutants, power and crossings. Run 95's port skew, clock slew and output misses are gone with
the single feed, so their pending rows go. The levels check compares the RTL of the
partition's sign-off, and run 97 predates commit ``2b335b7``, so the partition is signed off
again (run 110) although its RTL and layout did not change. The wire length moved 2.4% with
the new placement and tree, and was recorded again with ``--only routing --record``
(917,272 um).

The own checks on run 108's netlists and parasitics:

==============  ======  ====================================================================
check           result  figures
==============  ======  ====================================================================
clock-skew      FAIL    insertion 341.5 to 490.2 ps, skew 148.7 ps (run 95: 155.5 ps); the
                        top's registers 341.5 to 444.1 ps, the partitions' 392.7 to 490.2 ps
                        with ``u_part5`` the latest (mean 453.9 ps, the others 413.0 to
                        430.1 ps), the SRAMs 375.3 to 423.3 ps
flat-timing     FAIL    func setup -0.3 ps at SS on one endpoint, ``axi_rid[0]`` into
                        ``u_prefetch/fill_valid`` (run 95: -19.1 ps on 4); hold +9.7 ps at
                        FF in both modes
scan-shift      PASS    the partition's 4 chains and the top's 36 chains
slvt-share      PASS    flat 0.66%, partition 0.74%, the top's own cells 0.02%
idle-power      PASS    6.34% of full load at SS (estimate)
floorplan       PASS    both levels (``make check-floorplan``)
==============  ======  ====================================================================

Sign-off's port budget counts from the port registers' mean clock arrival and passes the
``axi_rid[0]`` input; the flat check reads that path 0.3 ps short. Why ``u_part5``'s clock
comes 24 to 41 ps after the other partitions' was not traced in this pass.

Run 110, ``signoff run signoff/slc_part.toml -j 5`` on the unchanged partition hand-off at
commit ``ac8e4a7``, gives SIGNOFF PASS with 29 checks in 40 minutes, with run 97's figures:
setup +5.9 ps, hold +9.8 ps at FF, 35.8 mW.

Run 109 is the top's whole sign-off again on run 107, started at commit ``3d071ed`` with the
pending rows of commit ``ac8e4a7`` and before run 110. It passes 29 checks, record among
them, with setup +2.5 ps, hold +8.4 ps at FF and 294.0 mW (DRC 4,804 s). It fails only
levels, with run 108's message: run 110's partition report, which says PASS, was written
while run 109 ran, after run 109 had read run 97's. A whole run of the top's sign-off after
run 110 was not started, since it would not have ended within this pass.

``make handoff`` was started on run 107 and stopped to free the machine for the sign-off
runs, so the hand-off views were not written again.
