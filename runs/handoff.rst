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
