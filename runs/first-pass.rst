First full pass
===============

The partition was taken from synthesis to GDS (run 14) and through a whole ``signoff run
signoff/slc_part.toml``. The top was placed, given its clock tree and globally routed against
the partition's views (run 15), routed, and put through a sign-off run whose first results
are below (run 16). Clock tree rounds are in `clock-tree`_.

.. _clock-tree: clock-tree.rst

.. image:: pictures/slc_part_final_run14.png
   :width: 45%

Partition sign-off
------------------

``SIGNOFF FAIL slc_part (not signed off): 21 passed; failed: rtl, structure, routing, slack,
clocks, electrical, record``. Every miss is in ``signoff/pending``.

=========================  ==========================================================
figure                     value
=========================  ==========================================================
die                        169.99 x 138.61 um (23,562 um2), 53.1% of the core at synthesis
cells                      49,640 at synthesis, 53,594 placed and routed, 8,960 scan flops
utilization                58.8% of the core after routing
setup, func, SS            -27.6 ps, 10 of 18,527 endpoints
setup, func, TT and FF     +91.0 ps and +139.1 ps
setup, shift, SS           +6,369 ps
hold, SS, TT, FF           +20.2 ps, +14.1 ps, +6.2 ps (both modes)
clock arrival, SS          410 ps mean, 62.9 ps skew, 22.3 ps at the port registers
clock slew                 68.7 ps at typical on one pin (limit 60)
wire                       362 mm, 546,945 vias, nothing above M5
router markers             4 (M4 spacing at SRAM pins)
DRC (deck)                 0
IR drop                    0.198% (1.38 mV), limit 1% (estimate, typical-only SRAM model)
power, workload            36.9 mW, of it 27.5 mW in the SRAMs (estimate)
coverage, mutants          100% lines and branches; 28 of 30 and 18 of 20
=========================  ==========================================================

The misses:

- ``slack``: u_ring/fill_write to u_fetch/bank_address[56] at -27.6 ps, through buffers and
  the bank address select.
- ``electrical``: six pins over 320 ps of slew at SS, the worst u_fetch/wire7999/A at 435 ps,
  a wire buffer in the fetch unit.
- ``clocks``: one flop clock pin at 68.7 ps of slew at typical (limit 60).
- ``routing``: four M4 spacing markers at rd_out[0] of banks 0, 2, 4 and 6. Each of these
  macros sits directly on the one below it, so the pin at its lower corner has no room. The
  kit's deck finds nothing there, but the router's own check does. A gap between stacked
  macros is the fix.
- ``structure``: cfg_height0[11], cfg_height1[11] and test_mode are never read. The height
  bits are now listed under ``[[allow]]`` with their reason; test_mode has no use in the
  partition and goes at the next layout.
- ``rtl``: 304 of 8,975 registers are reported as differing from the RTL or as unmatched,
  all in unpacked arrays: ``u_filter.tap`` (four words of 8 bits) and the level and slope
  arrays of ``u_grid.g_layer[0]`` (sixteen words of 24 bits), with the sums fed by them. The
  flow's synthesis packs pairs of words into wider ones and names them anew: the netlist has
  ``u_filter/tap[0][0]`` to ``tap[0][15]`` and ``tap[1][0]`` to ``tap[1][15]``, where the RTL has
  ``tap[0]`` to ``tap[3]`` of 8 bits, so the check pairs the wrong bits. ``gatesim`` passes on
  the same final netlist (24 of 24, the bench from three random starts and from all ones), and
  ``equiv`` passes from synthesis to the final netlist. The synthesis is to keep the words'
  own names.
- ``record``: no row in ``runs/signoff.csv`` yet.

Checks of our own on the routed partition: ``tests/scan/run_scan_shift.sh slc_part`` passes
(four chains of 2,240 flops, none inverting overall, 288 bits each); SLVT is 0 of 53,594
cells. Flat timing, clock skew and insertion over the hierarchy and idle power need the
routed top and were not run.

Top
---

The top's clock tree is described in `clock-tree`_: the partitions' pins at 557 to 614 ps,
the top's registers behind 21 delay buffers at about 1,212 ps, and setup at -265 ps on the
root gates' enables. Global route (without the repair after it, skipped for this pass) had no
overflow on any layer: M2 25.0%, M3 13.1%, M4 20.9%, M5 11.4%, M6 2.9% and M7 1.3% of the
resources. Detailed routing took 3 hours 10 minutes on six threads, from 20,676 markers after
the first pass, mostly on M2 and M3 around the fenced spine logic, to none.

The spine is 78.4 um high. Where its centre line (x = 360.1 um) is crossed, the global
route's guides use these horizontal tracks (``flow/scripts/spine_congestion.py``, design
review finding 8):

=====  ======  ====  =====
layer  tracks  nets  use
=====  ======  ====  =====
M2     2,177   910   41.8%
M4     1,632   373   22.9%
M6     1,224   36    2.9%
=====  ======  ====  =====

The plan's 597 long nets do not cross the centre as single wires: the spine registers split
them, and most crossings are short wires of the spine logic on M2.

.. image:: pictures/slc_top_final_spine.png
   :width: 100%

The first GDS merge left the partitions empty (``LEF Cell 'slc_part' has no matching GDS/OAS
cell``) and stopped; the top's configuration now names the partition's GDS.

A whole ``signoff run signoff/slc_top.toml`` was started on the routed top (run 16). When this
record was written it had reported these checks, with the rest still running:

==============  ======================================================================
check           result
==============  ======================================================================
size            pass
structure       fail: 18 constant outputs not listed (axi_araddr[0] to [4] and 13 more)
crossings       fail: 74 unlisted crossings (the register port's held address, data and
                write flag into clk, scan_in into the partitions); the held address is
                not taken under a select that follows the request's synchronizer
placement       pass
design, bench   pass
equiv           pass
grid            pass
coverage        pass
macros          fail: the partition's abstract differs from the one the top was built with
electrical      fail: 589 pins over 320 ps of slew at SS; scan_in[32] to [35] unbuffered
slack           fail: setup -186.7 ps on 782 endpoints (func, SS), hold down to -201 ps in
                func and -914 ps in shift
corners         pass
==============  ======================================================================

The top was built against the partition's views written after its clock tree, and the
repair after global route was skipped, so its hold and slew misses are largely the flow's
and not the design's. Its setup misses are the clock structure's. Every miss is in
``signoff/pending``.

What was not run: the checks of our own that need the top's sign-off output (flat timing,
clock skew and insertion, the top's chains, SLVT counted flat), and idle power on the routed
top.
