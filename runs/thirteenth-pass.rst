Thirteenth pass
===============

This pass took the top through a whole sign-off run that passes, on the layout of the twelfth
pass (run 107, the RTL of commit ``2b335b7``), handed both levels off, and traced the late
partition clock of the flat skew. No RTL, constraint, flow or layout changed. Figures are at SS
unless a line says otherwise; the SRAMs' timing rests on the kit's typical-only view, so every
figure through an SRAM is an estimate.

Run 111: the top's sign-off
---------------------------

Run 111 is ``signoff run signoff/slc_top.toml -j 8`` on ``build/slc_top`` (run 107) at commit
``e4fad3e`` with the pending row of the levels miss removed, started after run 110 (the
partition's SIGNOFF PASS) had ended:

.. code-block:: text

    PASS  slack        30 of 30 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 642 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 919 s
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  gatesim      24 of 24 items passed, 1875 s
    PASS  mutants      2 of 2 items passed, 2774 s
    PASS  drc          3 of 3 items passed, 4584 s
            note: the deck ran on 541 of the die's 2701 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run took 76 minutes. Its figures are run 109's, since the layout is the same: setup +2.5
ps and hold +8.4 ps at FF in both modes (+28.3 ps at SS), port skew 20.2 ps against 47.2
ps in the functional mode at SS (port registers' mean 407.4 ps), clock slew 58.3 ps at TT
against 60 ps, IR drop 1.77% on VDD and 1.88% on VSS, 294.0 mW (an estimate, on the SRAMs'
typical-only view), coverage 100% of lines and 99.9% of branches, mutants 27 of 30 and 19 of
20. Levels now reads run 110's report. Both levels now pass ``signoff`` on the layouts that
are handed off (runs 110 and 111). The design is not signed off in the specification's sense:
two of the project's own checks, flat clock skew and flat timing, still fail
(``signoff/pending``), and ``make signoff`` has not run as one command from a clean checkout.

Run 112 wrote the top's figures of this layout into ``runs/signoff.csv``:
``signoff run signoff/slc_top.toml --only size,placement,slack,power --record`` and
``--only constrained,exceptions --record``, each with an ``--out`` of its own. The recorded
setup (+16.6 ps), hold (+5.1 ps), power, cell area, synthesis cells and timed endpoints had
been run 86's; the wire length was already run 107's. Every recorded figure of the top now
equals run 111's.

The five router markers
-----------------------

Run 107's second ECO round left five router markers (M2 spacing and end-of-line rules) between
the facing pins of two new hold buffers at (23.06, 155.60) um. Sign-off's DRC samples windows,
so its pass alone did not show whether the deck saw that place. The window clips that run 111
left in its DRC folder were read in KLayout for shapes of at most 3 um touching a box of 0.35 x
0.3 um around the markers: two of the 541 windows hold them, and window 225 spans 17.5 to 32.2
um by 145.5 to 159.1 um with M2 shapes (GDS layer 20) at the markers. The deck's markers there,
as everywhere, are only of the 17 stock rules, and none of those is an M2 rule. So the kit's
deck judged the markers' place and found no M2 fault; the router's own end-of-line and keep-out
rules there stand unmet, as the router reported them.

The flat sessions' exemption on a bad input
-------------------------------------------

The flat sessions of ``make flat-timing`` and ``make clock-skew`` fail on any loaded driver
without parasitics, and pass the drivers that drive nothing; that exemption had been widened to
the tree builder's dummy loads and not tried on a bad input since. In a detached worktree with
its own build folder, ``tests/sta/run_flat.sh skew`` ran on run 111's netlists and parasitics
with the SS parasitics of the top's net ``ctree_pair_291_clk`` (a tree buffer's output with one
load, the second column's ECO delay buffer) taken out of a copy of the SPEF. It failed, as it
should, in 7.6 minutes on one thread:

.. code-block:: text

    FAIL clock-skew: insertion max 487.8 ps (limit 600), min 341.5, mean 422.3, skew 146.3 ps (limit 100) over 81589 registers; 1 drivers without parasitics (ctree_pair_291/Y)

The clock figures in that line are those of the altered parasitics, in which the net has no
wire, and not the layout's (run 108: 490.2 ps and 148.7 ps).

Hand-off
--------

``make handoff-part HANDOFF_CORES=4``, during run 111, and ``make handoff HANDOFF_CORES=8``
after it wrote the hand-off views of the partition of run 96 and the top of run 107 with
sign-off's netlists and parasitics of runs 110 and 111, and each view was read back and
passed (`hand-off <handoff.rst>`_).

The late column of partitions
-----------------------------

Run 108's flat clock check put ``u_part5``'s registers 24 to 41 ps after the other
partitions'. A probe session in OpenSTA on run 109's netlist and SS parasitics, with the
clock propagated and no derate, read the rising clock at each partition's pin:

.. code-block:: text

    u_part0/clk 206.6   u_part1/clk 204.2   u_part2/clk 190.9   u_part3/clk 193.0   (ps)
    u_part4/clk 206.5   u_part5/clk 227.7   u_part6/clk 190.2   u_part7/clk 193.3

Each column's two partitions hang on one delay buffer that the ECO stage puts in front of
their pins when the column lags the latest one. The buffer's output reads 197.5 ps in the
second column, so the wire to ``u_part1``'s pin takes 6.7 ps and the wire to ``u_part5``'s
30.2 ps. In the first column both wires take 13.4 ps. The database shows why:

.. code-block:: text

    ctree_pair_291        BUFx16f_ASAP7_75t_SL at 267.41 180.09   (the column's tree buffer)
    eco_block_clock22193  BUFx12_ASAP7_75t_L   at 268.27 204.66   (second column's delay buffer)
    eco_block_clock22192  BUFx12_ASAP7_75t_L   at  72.95 180.36   (first column's delay buffer)
    u_part1/clk at 268.00 219.72, u_part5/clk at 268.00 141.00

The ECO stage asks for each delay buffer at the column's tree buffer, midway between the two
pins, and the legalizer set the second column's 24.6 um north of it, 15 um from ``u_part1``'s
pin and 64 um from ``u_part5``'s. That is the cause of ``u_part5``'s lag. A buffer at the
middle would by this reading bring ``u_part5``'s registers about 17 ps earlier and
``u_part1``'s about 6 ps later, so the flat skew would fall by about 17 ps to about 132 ps,
still over the 100 ps target; this is reasoning on the probe's figures, not a run.

The ECO logs show how every column came to have one delay buffer. The stage inserts a buffer
of about 35 ps while a column lags the latest by more than half the delay step. In the first
round the two east columns lagged the west ones by 19 to 20 ps and each got a buffer, which
put them 15 to 17 ps past the west columns by the stage's estimate. The second round, on
sign-off's parasitics of the first one's result, read the east columns at 217.9 and 220.3 ps
and the west ones at 201.8 and 206.2 ps, and gave each west column a buffer, which put them at
237.4 and 241.5 ps. The first round's figures come from its log in the build folder, written
by the rerun of the twelfth pass on the same database before that rerun was stopped. Each
round thus overshoots by about half a buffer, and every column pays one buffer's delay in the
insertion.

Nothing was changed for this, since the layout passes sign-off, a new ECO round would need a
new sign-off run, and centring the buffer alone would not meet the target; the probe script is not part of the project.
