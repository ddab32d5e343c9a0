Seventh pass
============

This pass routes the top with the balance of the sixth pass, then rebuilds both levels from an
empty build folder with this checkout's flow, since the machine that held every earlier
database was replaced. The RTL is that of commit ``723a72a``. Figures are at SS unless a line
says otherwise.

Top, run 69: detailed route of run 62
-------------------------------------

Run 62's global route (variant t62, `sixth pass`_) was taken through detailed routing on 8
threads: ``do-5_2_route do-5_3_fillcell do-5_route``. It took 1 h 10 min with a peak of
9.2 GB, for 959,565 um of wire and 622,585 vias. The markers by iteration:

=========  ======  =====  =====  ===  ==  ==  ========
iteration  1       2      3      4    5   6   7 to 64
=========  ======  =====  =====  ===  ==  ==  ========
markers    20,244  3,541  2,584  159  31  15  3
=========  ======  =====  =====  ===  ==  ==  ========

Run 21 had needed 3 h 52 min from 21,501 markers after its first iteration. Run 69 started from
about as many and converged in less than a third of the time. Run 61 had been stopped after two
iterations with 2,671 markers, half of them in the spine's dense west end, and the sixth pass
took that for a density problem; run 69 had 3,541 after two iterations, and its later
iterations cleared them with no change to the placement. One difference from run 21 is the
clock, whose trunk came from the west edge on the lower layers and now runs on M6 and M7 from
the north. We did not measure which of the later iterations run 21 lost its time in, so the
cause of its slow route stays unproven.

The three markers left are one shape, Rect Only on M7 on the net ``clk`` at about (361.7,
360.8) um, where the clock pin meets the die's north edge (the die's top is at 360.824 um).
M7 takes rectangles only (``LEF58_RECTONLY``). The port's own net carried the trunk's rule of
twice the width, and a 64 nm wire ending on the 32 nm pin is not a rectangle. The port's net
is only the few microns from the pin to the entry buffer under it, so it now keeps the default
width (commit ``8192bcc``); every later trunk net keeps the rule. The run was not finished
before the machine was replaced, and its database is gone.

Top, run 70: the sixth pass's last balance change
-------------------------------------------------

Variant t70 took the route balance of commit ``8b03d19`` (the shared run ahead of each tap
sized by its latest load, hold repaired at global route only) onto run 45's placement. Its
tree step ended, and the machine was replaced during its global route, before any of its
figures had been read. It gave no result.

Partition, run 71: rebuilt from an empty build folder
-----------------------------------------------------

With every database gone, the partition was built again by make alone, at commit ``8b03d19``'s
flow, on 8 threads: ``make part-place-views PD_CORES=8`` (synthesis and placement, 21 min),
then ``make part-handoff PD_CORES=8`` (tree, route, finish, the ECO and the hand-off views,
1 h 46 min). Its tree step placed 340 clock buffers (run 54: 338), the detailed route took
36 min, and its figures are run 65's and run 66's again:

==================================  ===========================  ===========================
figure                              runs 65 and 66               run 71
==================================  ===========================  ===========================
router markers by iteration         17,854, 2,143, ... 0         17,854, 2,143, 1,195, 46,
                                                                 14, 13, 9, 9, 0
flow's route, setup (sign-off SPEF) -16.4 ps on 1 endpoint       -16.4 ps on 1 endpoint
ECO: nets routed again, markers     146, 0                       146, 0
ECO, setup (sign-off SPEF)          +5.1 ps                      +5.1 ps
==================================  ===========================  ===========================

The ECO split ``u_fetch/net7393``, ``u_fetch/_4476_`` and ``u_fetch/_4402_`` and added 70
cells in all. So a clean ``make`` rebuilds the signed-off partition from the committed files,
and ``build/slc_part`` holds its hand-off views again.

The level's own configuration was then run on the hand-off folder (run 72, ``signoff run
signoff/slc_part.toml -j 6 --record``, 46 min beside the top's runs): ::

    SIGNOFF PASS slc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +5.9 ps and hold +9.8 ps (sign-off's figures ``setup_slack_ns=0.005882``,
``hold_slack_ns=0.009814``) and 35.8 mW, run 68's figures again.

Top, run 73: rebuilt to its tree
--------------------------------

The top was synthesized and placed on the partition's placed views (``build/slc_part-place``,
the steps of ``make top-place`` on 4 threads, 26 min; -63.0 ps, TNS -747.4 ps at placement),
and its tree was built on run 71's routed views with the balance of commit ``8b03d19`` and the
clock pin's default-width net of commit ``8192bcc``. The tree step's own route reads, with its
parasitics at SS: ::

    top_tree: route 2, partition pins 187.8 ps, target 434.6 ps, delay buffer 38.1 ps
    top_tree: route 2, load means 428.3 to 487.0 ps, registers 379.5 / 422.3 / 448.4 / 482.8 / 523.6 ps (min, 10%, median, 90%, max)

=====================================  ==========================  ==========================
figure (tree step's route)             run 62                      run 73
=====================================  ==========================  ==========================
partition pins                         185.3 to 189.2 ps           187.8 ps
top's clk registers: 10%, median, max  453.6 / 480.1 / 605.0 ps    422.3 / 448.4 / 523.6 ps
=====================================  ==========================  ==========================

The latest register is 81 ps earlier than run 62's and now under the 600 ps cap. Run 73 is
a new placement as well as a new balance, so not all of that is the balance's; the spread from 379.5 to 523.6 ps is still over the 100 ps skew cap.
Global route was in its hold repair when the session had to land, and was stopped there: it
gave no final figure. Its last lines read -46.2 ps and -636.3 ps, which were taken for setup at
the time; the same placement and tree run again (run 76, `eighth pass`_) show them to be the
hold repair's worst slack and total, on its way to +10 ps.

.. _sixth pass: sixth-pass.rst
.. _eighth pass: eighth-pass.rst
