Hand-off views
==============

Views
-----

``make handoff`` writes the views for chip integration into ``build/handoff`` and reads each
one back once. A view is kept only when its reader passes, and a reader that cannot run fails
the target. The sources are the signed-off databases in ``build/slc_part`` and
``build/slc_top`` and sign-off's run of each level in ``build/signoff/LEVEL``. The
``HANDOFF_*`` variables name other sources, and make never runs a flow stage for them.

=================  ==========================================  ==========================================
view               source                                      read back
=================  ==========================================  ==========================================
GDS                the level's ``final.gds``, the top's with   KLayout: one top cell, partitions and
                   the partitions merged                       SRAMs placed the expected number of times
LEF                ``write_views.tcl`` (partition),            OpenROAD: signal pins up to M5 or M7,
                   ``handoff_top_views.tcl`` (top)             supply pins on M5 or M9, outline blocked
Liberty SS, FF     the same scripts, a session a corner on     OpenSTA: ports match the LEF, arcs at
                   sign-off's parasitics                       both corners, paths through a wrapper
netlist            sign-off's ``layout/final.v`` (with scan)   Yosys: links on Liberty, scan ports and
                                                               flops, eight partitions or SRAMs
SPEF SS, FF        sign-off's ``parasitics``                   OpenSTA: every loaded driver annotated
SDC func, shift    ``flow/sdc`` resolved on the netlist with   OpenSTA: reads without a warning on the
                   both SPEF files (``handoff_sdc.tcl``)       file, a clock, ``check_setup`` clean
=================  ==========================================  ==========================================

The partition's abstract is written again from the hand-off database and compared with the one
in ``build/slc_part``, which the top was built on. The top's views take its functional
constraints without ``set_driving_cell``, which ``write_timing_model`` would count into every
arc.

Trial on the routed partition
-----------------------------

No routed top and no signed-off partition existed for this trial. We ran the partition's rules
with ``HANDOFF_CORES=1`` in ``build/handoff-trial`` on the flow's routed partition (variant
``base``, before its ECO), its netlist and SS and FF parasitics from sign-off's parasitics
check on that database, and the placed partition's LEF and Liberty from
``build/slc_part-place``. Every reader passed::

    handoff_read_gds: top cell slc_part, 170.332 x 138.884 um, 162 cells, 31 layers
    handoff_read_views: slc_part abstract 170.332 x 138.884 um, 443 signal pins on M5, supply pins on M5: VSS 32, VDD 32 shapes
    handoff_read_views: slc_part_slow 840 timing arc sets, ports as in slc_part.lef; through u_view with ideal ports, setup slack 358.7 ps, hold 18.2 ps
    handoff_read_netlist: slc_part links, with scan_in, scan_out and scan flops, and fakeram_256x64 8
    handoff_read_sta: slc_part_slow.spef on slc_part at slow, 52446 cell outputs, 0 loaded drivers without parasitics, 2 without a load
    handoff_read_sta: slc_part.func.sdc on slc_part, clocks clk 943.0 ps, check_setup clean
    handoff_read_sta: slc_part.shift.sdc on slc_part, clocks clk 10000.0 ps, check_setup clean

The netlist holds 8,961 scan flops. The SPEF read-back took 1.5 minutes and both SDC files 4.3
minutes on one thread. The slack figures are those of the placed views with ideal ports, and
they show only that paths are timed through the view.

The LEF and Liberty rule itself ran on the routed database with sign-off's parasitics and wrote
both corners, then stopped at its comparison. The routed abstract blocks the SLVTN and SLVTP
implant layers too (the clock tree's cells), where the placed one does not. Those are not
routing layers, but the comparison stands, so the top must be built on views of the same stage
or the comparison must be narrowed to routing layers before the hand-off. We left it as it is.

Bad inputs
----------

Each reader failed on a truncated copy of its input:

=========  =============================================================================
view       failure
=========  =============================================================================
GDS        ``Unexpected end-of-file (position=999982 ...) in Layout.read``
LEF        ``[ERROR ODB-0292] LEF data ... is discarded due to errors``
Liberty    ``[ERROR STA-0164] slc_part_slow.lib line 5416, syntax error``
netlist    ``ERROR: syntax error, unexpected end of file``
SPEF       ``Error: 1670 slc_part_slow.spef line 81598, syntax error``
SDC        ``Error 341: slc_part.func.sdc line 627, incomplete command at end of file``
=========  =============================================================================

Not run
-------

Nothing of the top was run, since no routed top exists. The partition's rules did not run on
its signed-off hand-off database or its signed-off parasitics, and the ECO variant was not
used. A SPEF or SDC cut on a line boundary was not tried.

Hand-off of runs 96 and 107
---------------------------

In the thirteenth pass ``make handoff-part HANDOFF_CORES=4`` and then ``make handoff
HANDOFF_CORES=8`` ran on the partition's hand-off (run 96, SIGNOFF PASS in runs 97 and 110)
and on the top of run 107 (SIGNOFF PASS in run 111), with sign-off's netlists and parasitics of
runs 110 and 111. The partition's views took 5 minutes and the top's 5 minutes. Every view was
written and read back::

    handoff_read_gds: top cell slc_part, 170.332 x 138.884 um, 162 cells, 31 layers
    handoff_read_views: slc_part abstract 170.332 x 138.884 um, 443 signal pins on M5, supply pins on M5: VSS 32, VDD 32 shapes
    handoff_read_netlist: slc_part links, with scan_in, scan_out and scan flops, and fakeram_256x64 8
    handoff_read_sta: slc_part_slow.spef on slc_part at slow, 52516 cell outputs, 0 loaded drivers without parasitics, 2 without a load
    handoff_read_gds: top cell slc_top, 721.648 x 360.824 um, 208 cells, 45 layers
    handoff_read_gds: slc_part placed 8 times (expected 8), shapes on 31 layers
    handoff_read_gds: fakeram_256x64 placed 64 times (expected 64), shapes on 0 layers
    handoff_read_views: slc_top abstract 721.648 x 360.824 um, 868 signal pins on M4 M7, supply pins on M9: VSS 132, VDD 132 shapes
    handoff_read_views: slc_top_slow 1280 timing arc sets, ports as in slc_top.lef; through u_view with ideal ports, setup slack -413.8 ps, hold -96.1 ps
    handoff_read_views: slc_top_fast 1280 timing arc sets, ports as in slc_top.lef; through u_view with ideal ports, setup slack -97.0 ps, hold 2.8 ps
    handoff_read_netlist: slc_top links, with scan_in, scan_out and scan flops, and slc_part 8
    handoff_read_sta: slc_top_slow.spef on slc_top at slow, 53714 cell outputs, 0 loaded drivers without parasitics, 4 without a load
    handoff_read_sta: slc_top.func.sdc on slc_top, clocks clk 943.0 ps, reg_clk 5000.0 ps, check_setup clean but for 43 ports and endpoints reached only through the file's exceptions
    handoff_read_sta: slc_top.shift.sdc on slc_top, clocks clk 10000.0 ps, reg_clk 10000.0 ps, check_setup clean but for 0 ports and endpoints reached only through the file's exceptions

The partition's abstract, written again from the hand-off database, equals the one in
``build/slc_part`` byte for byte. The slack through the wrapper is not a sign-off figure: the
read-back gives every port a delay of zero against ``clk`` and times every output at the full
rate, so the top's worst setup path there is ``scan_out[31]``, which the functional
constraints do not time, and its worst hold at SS is the AXI read data input ``axi_rdata[105]``
(-96.1 ps), to which the block's constraints give an input delay that the read-back leaves
out. Sign-off's own timing of these layouts passed (runs 110 and 111).

Hand-off of runs 74 and 76
--------------------------

``make handoff HANDOFF_CORES=2`` ran on the partition's hand-off (run 74, signed off in run 75)
and on the top of run 76, which is not signed off (run 77), with sign-off's netlists and
parasitics of runs 75 and 77. Every view was written and read back::

    handoff_read_gds: fakeram_256x64 placed 64 times (expected 64), shapes on 0 layers
    handoff_read_views: slc_top abstract 721.648 x 360.824 um, 868 signal pins on M4 M7, supply pins on M9: VSS 33, VDD 33 shapes
    handoff_read_views: slc_top_slow 1280 timing arc sets, ports as in slc_top.lef; through u_view with ideal ports, setup slack -197.9 ps, hold 29.8 ps
    handoff_read_netlist: slc_top links, with scan_in, scan_out and scan flops, and slc_part 8
    handoff_read_sta: slc_top_slow.spef on slc_top at slow, 52733 cell outputs, 0 loaded drivers without parasitics, 4 without a load
    handoff_read_sta: slc_top.func.sdc on slc_top, clocks clk 943.0 ps, reg_clk 5000.0 ps, check_setup clean but for 43 ports and endpoints reached only through the file's exceptions
    handoff_read_sta: slc_top.shift.sdc on slc_top, clocks clk 10000.0 ps, reg_clk 10000.0 ps, check_setup clean but for 0 ports and endpoints reached only through the file's exceptions

The partition's abstract, written again from the routed database, equals the one in
``build/slc_part`` byte for byte. Sign-off extracts one set of RC rules for every corner, so
each level's SS and FF SPEF files are the same file. The top's views carry its open misses
(signoff/pending), and its Liberty's setup through the wrapper reflects run 76's boundary
paths at ideal ports, not a sign-off figure.

The top showed two faults of the hand-off scripts, both mended. The constraints writer printed
its clocks with one ``get_name`` on a list of two and stopped after writing the file. The
constraints read-back wanted ``check_setup`` silent, and the top's functional mode has three
asynchronous inputs with a delay bound instead of an input delay, and 40 endpoints reached only
from them or from false-path chain inputs, all as meant. It now accepts an unclocked input, or
an endpoint all of whose startpoints are ports, only where the file names those ports in a
false path or a delay bound. With the input delay of ``pose_valid`` or the output delay of
``pix_eol`` taken out of the written file, it fails::

    FAIL handoff_read_sta: check_setup with /tmp/bad_func.sdc is not clean: {input ports missing set_input_delay: pose_valid}
    FAIL handoff_read_sta: check_setup with /tmp/bad_func.sdc is not clean: {output port missing set_output_delay: pix_eol} {unconstrained endpoints: pix_eol}
