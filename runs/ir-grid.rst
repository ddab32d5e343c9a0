Top supply grid against the bump sources
========================================

Run 77 failed sign-off's static drop at the top, with the bumps of
``signoff/slc_top.bumps.toml`` as the only sources:

.. code-block:: text

    fail drop/VDD: 6.007 % (at most 2), 42 mV at u_part7 (634.344, 71.654)
    fail drop/VSS: 3.8756 % (at most 2), 27.1 mV at u_part7 (634.152, 71.657)

Both places are the centre of the partition's supply pins. OpenROAD's drop analysis gives
each pin shape of an instance one terminal at the shape's centre and ties all of them to one
node that draws the instance's current. A partition's 51 mA therefore enters its 32 M5 strap
pins of each rail at their middle (y 71.654 um in the lower row, 289.066 um in the upper one)
and has to run along 0.12 um of M5 (3.9 ohm/um) to the nearest M5 to M8 stack. In run 77's
grid the nearest VDD strap of M8 was 3.9 um from that line in the lower row and 2.5 um in the
upper row, and the nearest VSS strap 0.7 um in both. The readings follow those distances
(VDD 42.0 and 37.8 mV, VSS 27.1 and 25.6 mV), while the top's own cells read at worst 15.9 mV
on VDD, in the channel between ``u_part6`` and ``u_part7``, on the same overloaded M8 strap.

Moving run 77's M8 straps down by 3.906 um (trial S) puts a VDD strap on the lower row's pin
centres. The lower row's VDD drop then falls from 42.0 to 21.2 mV and its VSS drop rises from
27.1 to 42.2 mV, with the M8 and M9 mesh and the bumps unchanged. The drop at a partition is
therefore set by the distance from the middle of its pins to the nearest stack, not by the
mesh. Physically a partition draws its current all along each strap through its own stacks,
so this concentration belongs to the analysis' model of a hardened block.

Fix
---

The new grid keeps the core's M8 straps (1.6 um at 21.6 um a rail) over the spine and the
channels, and gives each partition M8 straps of its own, 1.25 um wide at 4.5 um a rail, with
a VSS and VDD pair centred on the partition's half height. The middle of every pin strap then
lies 1.07 to 1.18 um from a stack of its rail, in both rows. Every M5 to M8 stack has 6 cut
rows in place of 5 (M6 pad 0.624 um). M9 carries 1.7 um straps at 5.4 um a rail, offset so
that each 16 um bump pad is centred between a VSS and a VDD strap and covers three straps of
its rail. ``flow/scripts/bumps.py`` now feeds every strap of the rail under a pad at three
points, so each rail has 576 source points in place of 192. Bump pitch and pad size are
unchanged, and M8 and M9 stay within the deck's 2.0 um maximum width and 1.0 um spacing.

Trials
------

Each trial is sign-off's ir check (``--only ir``) on run 76's routed database with the grid
rebuilt by pdngen in a scratch session and the bumps generated from that database. Signal
routing was left as it was, so supply-to-signal shorts were not looked at. A first try
counted each partition at 0 W and passed at 0.83%, so the trials' configurations state the
partition's power of run 75 (``macro_mw.slc_part = 35.83`` mW), as run 77 counted it. The
control trial gives run 77's figures exactly. The cause of the 0 W was ours, found in the
tenth pass: the configurations were made by the flow's substitution, which then also named
the top's GDS as the partition's (commit ``d5c459b`` mends it), and with the partition's own
GDS named sign-off counts its run's 35.83 mW.

=========  ===========================================  ============  ============  ==========  ==========
trial      grid                                         VDD           VSS           own cells   own cells
                                                                                    VDD (mV)    VSS (mV)
=========  ===========================================  ============  ============  ==========  ==========
control    run 77's                                     6.01% (42.0)  3.88% (27.1)  15.9        12.8
S          run 77's, M8 3.906 um lower                  4.38% (30.6)  6.38% (44.7)  \-          \-
P          partition M8 straps, 6-row stacks            2.68% (18.7)  3.56% (24.9)  \-          \-
N          P with dense M9 and the new bumps            1.77% (12.4)  1.88% (13.2)  4.9         5.4
=========  ===========================================  ============  ============  ==========  ==========

Figures in parentheses are mV at the worst partition (``u_part7`` in the control, ``u_part3``
in S, ``u_part3`` and ``u_part7`` in P, ``u_part4`` and ``u_part7`` in N). Trial N is the grid
of ``flow/slc_top/pdn.tcl``.

The lines run were:

.. code-block:: text

    openroad -no_splash -exit regrid.tcl       (scratch: destroy the supply wires and pins, source the grid, pdngen)
    openroad -python -exit flow/scripts/bumps.py build/grids/vN.odb signoff/slc_top.bumps.toml
    signoff run build/so/vN.toml --only ir -j 2 --out build/so/run-vN

Share of the drop that is the model's
-------------------------------------

An analysis of our own (``analyze_power_grid`` with the bump points, run 77's instance powers
and the kit's resistances) gives sign-off's figures for the control and for trial N to within
0.01%. With the M5 resistance set to nearly zero, so that each pin strap spreads its current
over all of its stacks, the same analysis reads at the partitions:

=========  ===============  ===============  =============================
grid       VDD (mV)         VSS (mV)         drop analysed as sign-off does
=========  ===============  ===============  =============================
run 77's   10.0             7.6              42.0 and 27.1 mV
trial N    1.4              1.3              12.4 and 13.2 mV
=========  ===============  ===============  =============================

These are estimates, not sign-off figures. On the new grid about 11 to 12 mV of the 12 to 13 mV
reported at a partition comes from drawing its whole current at the middle of its pins. The
rest of the grid, which the top's own cells see, reads 4.9 and 5.4 mV in trial N.

Cost to M6 and M7
-----------------

Over the partitions the stacks' M6 pads now meet 5,464 of 17,360 M6 tracks (31%, was 6%), each
such track being cut every 5.4 um. M7 is unchanged at 4.8% of its tracks, since there is one
stack column for each pin strap whatever the M8 pitch. Run 77's top signals use 97 M6 tracks
and 3,760 um of M6 over the partitions (0.13% of the track length), and 31,960 um of M7 (the
AXI wires). Over the spine the stacks meet 5.4% of the M6 tracks (was 4.7%), because the core's
M8 pitch is unchanged there. A grid with the dense M8 over the whole die read nearly the same
drop in our own analysis, but met 31% of the spine's M6 tracks, which run 77's signals nearly
all use, so it was not taken.

Not checked
-----------

- No layout run has the new grid. DRC, LVS, routing and timing with it are not run, so the
  6-row stacks, the new M8 ends at the partition halos and the denser M9 have not been seen by
  the deck. pdngen drops the stacks of the lower row's topmost VDD strap, which would reach past
  the pins' ends (PDN-0195).
- The bumps file was generated from run 76's database with the new grid, not from a floorplan.
- A bump pitch of 37.8 um with dense M8 over the whole die also met 2% in our own analysis
  (1.83% and 1.86%) and was not taken to sign-off, since the bump pitch is left as it is.
- Current density is not judged.
