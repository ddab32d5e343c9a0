# clapboard-slc

clapboard-slc is the per-eye beam-racing slice compositor of an XR display processor. For a
1,920 x 1,920 panel at 90 Hz it composes the image one slice of eight output rows at a time,
just ahead of scan-out: at each slice boundary it latches the predicted head pose, warps two
layers through a projective grid, and filters them from rings of source rows fetched over AXI4.
It is built for ASAP7 at 1.06 GHz as a top level `slc_top` with eight hardened partitions
`slc_part`, each holding eight single-port 256x64 SRAMs (64 in all).

<img src="runs/pictures/slc_part_final.png" width="360" alt="slc_part routed">

The routed partition (run 17, [second pass](runs/second-pass.rst)): eight SRAMs in two facing
column pairs on the far side from the spine, logic in the band along the spine edge.

Neither level is signed off. The second full pass rebuilt the partition from the frozen RTL to
GDS and through a whole sign-off run, and the top to global route; its misses are listed in
`signoff/pending` and below.

## RTL freeze

The RTL is frozen at tag `rtl-freeze` (commit `382a4ec`'s RTL). After the freeze an RTL change
needs a reason from a report, a review or a failing test. Outlines: the partition is 170.332 x
138.884 um (23,656 um2), from 53% utilization of cells and SRAMs at synthesis; the top is 2:1,
721.648 x 360.824 um (0.260 mm2), four partitions in each of two rows with 12 um channels and
the spine between them.

## Targets

Each figure names the run that made it. Runs 17 to 20 were made from the RTL of commit
`382a4ec` and the flow of commits `382a4ec` and `edf01db` ([second pass](runs/second-pass.rst)).
The flow has changed since in two ways that the next layout will show: leaf clusters within
50 um instead of 80, and a partition abstract that blocks the whole die on its layers. Runs 14
to 16 are the first pass ([first pass](runs/first-pass.rst)). SRAM timing rests on the
kit's typical-only view, so every figure through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS 5% OCV | no violation | partition -13.5 ps in `func` (2 endpoints), +6,353 ps in `shift`; top not yet signed off on this pass (-352 ps at the pixel unit's root gate after global route, flow's figure) | runs 17 and 20 |
| hold, SS and FF | no violation | partition +1.8 ps (FF), both modes; top not yet signed off on this pass | run 17 |
| SLVT share of cells | at most 25% | not counted on this pass; SLVT is not offered to synthesis at either level | \- |
| core clock skew / insertion, flat | 100 ps / 600 ps | not met: inside the partition 86.3 ps of skew and 295 ps of mean insertion at SS (sign-off's figures), and the top's own registers arrive at 927 ps on average after its tree, so the flat insertion is about 900 ps | runs 17 and 19, [clock trees](runs/clock-tree.rst) |
| idle standard-cell power | at most 15% of full load | 4.98% at SS (6.63 of 133.2 mW), estimate: the routed partition with the top after global route, wires estimated from the placement | `make idle-power`, runs 17 and 20 |
| static IR drop | 3% (2% top, 1% partition) | partition 0.194% (estimate); top not yet reported | run 17 |
| quad address to registered texels | at most 3 cycles | 3 cycles | `make unit` |
| pose latch to last pixel, two-layer slice with resident rows | at most 6,000 cycles | 5,292 cycles, from the line edge that makes the slice due | bench `+test=workload` |
| partition cells (planned 26,000, ceiling 52,000) | at most 78,000 logic cells at synthesis | 46,995 logic cells (50,184 with buffers); 52,037 placed | run 17 |
| top's own cells (planned 16,000, ceiling 32,000) | at most 48,000 logic cells at synthesis | 37,508 logic cells at commit `897fbac`; not counted again since | `make size` |

## Status

Closed:

- Specification with exact arithmetic (doc/spec.rst), ports, registers and collisions
  (doc/interface.rst), derived budgets (doc/budgets.rst), integration notes
  (doc/integration.rst) and the design review table (doc/design_review.rst), including the
  four cases of the second review that held: frame start from vertical blanking, layer sets
  taken by a commit, beats owed per read ID through a core reset, and resets synchronized on
  both edges.
- Reference model (model/) and the bench cases it writes (tests/cases/).
- RTL of every unit at full size, eight partitions `u_part0` to `u_part7`, 64 SRAMs; frozen.
- Top-level bench, twelve runs, all passing against the model's streams, with the RTL's
  assertions checked. Coverage is 100% of lines and branches at both levels with three listed
  exclusions; mutants at both levels are above their bars (top 27 of 30 and 19 of 20,
  partition 28 of 30 and 18 of 20). CI runs all of it.
- Memory release: the flow's kit copy has no 256x128 SRAM, and an instance of it fails
  synthesis ([release](runs/release.rst)).
- Scan: four chains in each partition and four of the top's own (three on `clk`, one on
  `reg_clk`), stitched by location and put in clock tree order, 36 scan ports at the top. The
  shift simulation passes through the four chains of the routed partition (run 17).
- Partition routed, streamed and run through the whole `signoff` (run 17): 21 checks pass,
  among them DRC, LVS, gatesim, equivalence, crossings, power, IR drop, coverage and mutants.
  The rtl, structure, routing and record checks failed only on `signoff/pending` rows under
  which nothing failed any more (every register now matches the RTL by name, `test_mode` is
  gone, the stacked SRAMs route clean), and those rows are removed.
- The project's own checks under make: floorplan and scan targets with the chains, reset
  paths, the four-state run after reset, scan shift, flat timing, clock skew and insertion,
  SLVT share and idle power. Each was seen to fail on a bad input, except that idle power has
  failed only on a missing input so far.

Open:

- Neither level is signed off. The partition's run 17 misses setup by 13.5 ps on two fetch
  endpoints, has 31 pins over the 320 ps slew limit, 52 flop clock pins over 60 ps of clock
  slew at TT, and two port registers 57 ps off the port registers' mean (47 ps allowed)
  ([second pass](runs/second-pass.rst)). An ECO stage on the routed partition
  (`make part-eco`) reads sign-off's own parasitics and repaired the slew and setup, but its
  router step laid every net again beside the kept wires (run 18, thousands of routing markers
  at sign-off), so it is withdrawn from the hand-off. The script now takes out every signal
  wire before its router step, which has not been run yet. The clock slew and port skew need narrower leaf clusters at the next layout.
- The top of this pass has no routed database: its tree and global route are done (runs 19
  and 20; no overflow), but its detailed route was stopped in the third iteration when it
  could no longer end in time for a sign-off run (21,501 markers after the first iteration,
  3,114 after the second, 3 h 6 min in all on 8 threads). Its whole sign-off run, and the own
  checks that need it (flat timing, flat clock skew and insertion, the top's chains, SLVT
  counted flat, idle power on the routed top), have not run on this pass. The first pass's
  routed top (run 16) is the last one that was routed and partly signed off.
- The clock structure misses the insertion cap by far, and the root clock gates' enables miss
  setup at the top by up to 352 ps ([clock trees](runs/clock-tree.rst)). The clock enters on
  the west edge and crosses the spine before it reaches the far partitions; a trunk of its
  own, and the top's root gates taken below their delay buffers, are the next work.
- Known weaknesses of the tests: the four-state run leaves out the one concurrent assertion,
  which Icarus cannot take; the flat timing scripts have not yet read sign-off's own SPEF
  names; the reset path check reads the top's RTL with the partitions as boxes; the blend's
  saturation is excluded from coverage by argument, not tested. CTRL.LAYER1, ANISO,
  DISPLAY_CX, DISPLAY_CY and FOCAL still take effect per slice, outside the layer commit.
- Mutant survivors listed in [mutants](runs/mutants.rst). The Booth multiplier functions of
  `slc_grid` and `slc_xform` repeat one shape.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the asap7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, and Python 3 with NumPy and pytest (Debian's python3-numpy and python3-pytest).

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, coverage and mutants at both levels, model tests, the fetch unit test, the reset path check, the four-state run, the partition through global placement with its gates, the top's synthesis, and signoff's early check of both levels |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then every own check below (one level after the other: the rules order the steps for a serial make only) |
| `make part-handoff`, `make top-handoff` | one level to GDS, with its netlist, database and picture; the partition also with its abstract and one timing view per corner |
| `make part-eco` | an ECO stage on the routed partition (sign-off's parasitics, its slew limit, setup and hold repair, the changed nets routed again); not in the hand-off, since its router step takes every net again (run 18) |
| `make part-tree-report` | the partition's clock tree at the slow corner: insertion, spread, clock pin slew, levels and slack (runs/clock-tree.rst) |
| `make part-tree-views` | the partition's abstract and slow and fast views after its clock tree, from which the top is built |
| `make check-floorplan` | the placed levels against the floorplan and scan targets, chains included |
| `make reset-paths` | the raw reset pins reach only the reset synchronizers |
| `make fourstate` | Icarus run of the top after its resets: no control output unknown (design review finding 1) |
| `make scan-shift` | a pattern through every chain of the final netlists, the partition alone and the top with its partitions |
| `make flat-timing` | setup and hold across the hierarchy in sta, both modes, SS and FF, from sign-off's netlists and parasitics |
| `make clock-skew` | the core clock's insertion and skew over every register, flat |
| `make slvt-share` | the share of SLVT cells, per level and flat |
| `make idle-power` | standard-cell power in the bench's quiet stretch against full load |
| `make cases`, `make bench` | regenerate tests/cases from the model; the twelve bench runs outside sign-off |
| `make release-check` | shows that the released kit rejects the 256x128 SRAM |

Build products go to `build/`, which is never committed.
