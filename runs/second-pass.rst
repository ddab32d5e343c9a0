Second full pass
================

Both levels were built again from synthesis (the top as far as global route), on the RTL of
commit ``382a4ec`` (the frozen
RTL: the partition's unused ``test_mode`` pin and the synchronizers' unused clear removed,
root gates ICGx4 LVT) and the flow of commits ``382a4ec`` and ``edf01db``. Thread counts: the
partition's placement and routing on 8, its tree on 4; the top's placement on 4, its tree and
global route on 6, its detailed route on 8. Figures are sign-off's unless a line says
otherwise; SRAM timing and power rest on the kit's typical-only view and are estimates.

What changed against the first pass (`first pass`_):

- Synthesis keeps the words of unpacked arrays apart (``flow/scripts/synth_arrays.tcl``), so
  the netlist's registers carry the RTL's names.
- The stacked SRAMs of a column stand 1.08 um apart.
- The partition's leaf clusters are 30 registers within 80 um (`clock tree`_).
- The top is synthesized and placed on the partition's placed views and gets its tree and
  routing on the partition's views after its tree. The abstracts after placement and after
  the tree were the same file, and ``macros`` passed on the top after its tree; the routed
  partition's abstract, though, had obstructions 0.85 um taller (138.569 against 137.723 um),
  so the abstract now blocks the whole die on each occupied layer, and the abstracts from the
  tree and from the routed partition are then the same file (no top has used it yet).
- The top's crossing bounds are keyed by clock, its flow leaves ``scan_en`` untimed, and the
  registers that drive root gates' enables are moved up their branch after the tree.

Partition, run 17
-----------------

.. image:: pictures/slc_part_final.png
   :alt: slc_part routed, run 17


Routed with no router marker in 1 h 42 min (``5_2_route``). ``signoff run
signoff/slc_part.toml -j 6 --record`` gave ``SIGNOFF FAIL`` with 21 checks passing. Four checks
failed only on rows of ``signoff/pending`` under which nothing failed any more: the register
names (``rtl``), the unread ``test_mode`` pin (``structure``), the M4 spacing markers at the
stacked SRAMs (``routing``) and the missing record row (``record``, which wrote
``runs/signoff.csv``). The rows were removed.

========================  =====================================================
figure                    value
========================  =====================================================
die                       170.332 x 138.884 um (23,656 um2), 57.7% of the core
cells                     50,184 at synthesis, 52,037 placed; 8,960 registers
setup, SS func            -13.5 ps (2 of 18,527 endpoints)
hold, worst corner        +1.8 ps (FF)
clock (SS)                mean arrival 295 ps, skew 86.3 ps, port skew 57.3 ps
clock slew (TT)           129 ps on the worst of 52 pins over 60 ps
power                     35.6 mW on the workload (27.5 mW of it in the SRAMs, estimate)
IR drop                   0.194% (1.36 mV), limit 1% (estimate)
DRC (deck)                0 on 51 of 252 windows
rtl                       every register matches by name; 11 of 27,561 compare points on
                          20,000 random cycles
========================  =====================================================

Still failing: setup by 13.5 ps on two fetch endpoints, 31 pins over the 320 ps slew limit
at SS (worst 414 ps, about the same at every corner, so the wire's resistance rules it), 52
flop clock pins over 60 ps of slew at TT, and two fill port registers 57 ps after the port
registers' mean where 47 ps is allowed. The clock slew and port skew are new: the wider leaf
clusters of this pass put up to 30 registers over 80 um on one leaf buffer.

The flow's own extraction sees the same layout at +8.4 ps of setup and no slew over 320 ps,
because it leaves out the via resistance that sign-off sets. The ECO stage
(``flow/scripts/eco.tcl``, ``make part-eco``) therefore times the routed partition with
sign-off's own parasitics, from a sign-off run of the parasitics check alone.

The shift simulation (``tests/scan/run_scan_shift.sh slc_part``) passed on run 17's netlist
from sign-off: four chains of 2,240 flops, 288 bits matched in each.

Partition ECO, run 18 (withdrawn)
---------------------------------

With sign-off's parasitics the ECO session read exactly sign-off's -13.5 ps, and found 13
nets over the slew limit and 5 setup endpoints within the 10 ps margin. It put in 2 slew
buffers and 36 hold buffers, resized 4 cells and swapped 2 pins, held the other 52,033 cells
in place and stripped the wires of 90 nets. Its router then ran a whole first iteration over
the block (454 markers) and needed 40 minutes to reach none; the database came out 30% larger
(128 MB against 98 MB). The flow's extraction of the result read +12.2 ps of setup and
+10.0 ps of hold.

Sign-off's run on it was stopped once these had failed: ``routing`` with 15,490 M2 and 1,195
M3 minimum-area markers and 4,684 corner-spacing markers on M2 to M4, and ``lvs`` with 8 M2
shapes of the database missing from the GDS. The router had laid new wires for every net
beside the ones the ECO kept, so the ECO stage is withdrawn from the hand-off until its
router step routes only the stripped nets; run 17 stays the partition's hand-off, and its
views were written again with the whole-die abstract.

.. _first pass: first-pass.rst
.. _clock tree: clock-tree.rst

Top, runs 19 and 20
-------------------

.. image:: pictures/slc_top_place_spine_pass2.png
   :alt: the spine of the placed top, second pass

The spine of the placed top (``report_place.tcl`` on ``3_place.odb`` with the partition's
placed views): spine units in the order of the data flow, west to east. With ideal clocks it
read -91.6 ps of setup at SS (TNS -2,619.8 ps), global placement's routing overflow 4.59 on
91 tiles (0.01%).

The top was placed on the partition's placed views and took its tree and global route on the
views after the partition's tree. Its tree is in `clock tree`_: the registers that drive root
gates' enables were moved up their branches where their inputs allowed, and the worst setup
path still ends at the pixel unit's root gate. After the tree's repair the flow read -308.7
ps of setup and -200.7 ps of hold (a shift step into ``u_grid/sum_w[45]``); global route had
no overflow (M2 25.4%, M4 21.3%, M6 2.8%, M7 0.8% of their tracks over the die; at the
spine's centre line, x = 360.8 um, the guides take 787 of 2,184 M2 tracks (36.0%), 391 of
1,638 M4 (23.9%) and 76 of 1,228 M6 (6.2%), ``flow/scripts/spine_congestion.py``) and its
repair left
-352.0 ps of setup at the pixel unit's gate and -40.4 ps of hold at one shift step
(``u_regs/axi_errors[21]``), with 306 hold buffers. Setup repair was limited to the worst
tenth of the endpoints, since no repair mends a gate clocked several hundred picoseconds
before the register that drives its enable.

Detailed routing of the top started on 8 threads; its first iteration left 21,501 markers
after 79 minutes.

The top's detailed route was stopped in its third iteration, since it could not end in time
for its GDS and sign-off run: the first iteration left 21,501 markers after 79 minutes, the
second 3,114 after 107 more. The top of this pass therefore has no routed database; the first
pass's routed top (run 16) took 3 h 10 min on 6 threads.

Idle power
----------

``make idle-power POWER_TOP_DB=build/flow/slc_top/results/asap7/slc_top/base/5_1_grt.odb``,
with the routed partition of run 17 and the top after global route, SS, wires estimated from
the placement (an estimate: the SRAMs' pins load with their typical-only model):

======  ===========  ========  =============  ===========
window  length (ns)  top (mW)  partitions     cells (mW)
                               (mW)
======  ===========  ========  =============  ===========
load1   4,978.8      12.316    120.518        132.835
load2   4,989.4      12.374    121.276        133.650
quiet   4,714.5      3.197     3.433          6.630
======  ===========  ========  =============  ===========

Idle standard-cell power is 6.63 mW, 4.98% of the 133.2 mW full load (limit 15%).
