# clapboard-slc

clapboard-slc is the per-eye beam-racing slice compositor of an XR display processor. For a
1,920 x 1,920 panel at 90 Hz it composes the image one slice of eight output rows at a time,
just ahead of scan-out: at each slice boundary it latches the predicted head pose, warps two
layers through a projective grid, and filters them from rings of source rows fetched over AXI4.
It is built for ASAP7 at 1.06 GHz as a top level `slc_top` with eight hardened partitions
`slc_part`, each holding eight single-port 256x64 SRAMs (64 in all).

<img src="runs/pictures/slc_part_final.png" width="300" alt="slc_part routed"> <img src="runs/pictures/slc_top_gds_run107.png" width="420" alt="slc_top routed">

Left, the signed-off partition (run 66, [sixth pass](runs/sixth-pass.rst)): eight SRAMs in two
facing column pairs on the far side from the spine, logic in the band along the spine edge,
signal wires to M5. Right, the routed top after its two ECO rounds (run 107, [twelfth
pass](runs/twelfth-pass.rst)), M1 to M7 of the merged GDS: two rows of four partitions about
the spine, the register file at the spine's west end, the AXI data rising from the south edge
at the centre, with the current RTL.

Both levels pass `signoff`, but the design is not signed off in the specification's sense,
which asks for one `make signoff` from a clean checkout that gives SIGNOFF PASS at every level
with the project's own scripts passing: `make signoff` has not run as one command, and two own
scripts still fail, flat clock skew (148.7 ps against 100 ps) and flat timing (-0.3 ps on one
AXI input), both in `signoff/pending`. A release run (`--release`), in which nothing may be
open, has not been run. The partition: with its clock tree built in zones between the SRAM
columns, routed, and mended by the ECO stage (run 66), it passes every check of `signoff`
(SIGNOFF PASS, runs 67 and 68, [sixth pass](runs/sixth-pass.rst)), and it is the hand-off.
Built again by make from an empty build folder three times (runs 71, 74 and 96), it comes out
with run 66's figures and passes `signoff` again (runs 72, 75, 97 and, after the top's latest
RTL change, 110 at commit `ac8e4a7`, [twelfth pass](runs/twelfth-pass.rst)). The latest change
of the RTL touches only the top. The top with the current RTL is routed through both ECO rounds
(runs 105 to 107, [twelfth pass](runs/twelfth-pass.rst)), and its whole sign-off (run 111,
`signoff run signoff/slc_top.toml` on run 107 at commit `e4fad3e` with the levels row taken out
of `signoff/pending`, [thirteenth pass](runs/thirteenth-pass.rst)) gives SIGNOFF PASS with 30
checks passing (figures under Targets and Status). Of the own checks on that layout, scan
shift, SLVT share, idle power and the floorplan check pass (run 108); the two that fail are
named above. The hand-off views of both levels were written from these layouts and read back
(below).

## RTL freeze

The RTL is frozen at tag `rtl-freeze` (commit `382a4ec`'s RTL). After the freeze an RTL change
needs a reason from a report, a review or a failing test. Outlines: the partition is 170.332 x
138.884 um (23,656 um2), from 53% utilization of cells and SRAMs at synthesis; the top is 2:1,
721.648 x 360.824 um (0.260 mm2), four partitions in each of two rows with 12 um channels and
the spine between them.

Changes after the freeze, each with its reason:

- The partition's two assertions (the fetch unit's fill check and the lane buffer's overflow
  check) start once the partition has been in reset. At the top the partitions' reset comes
  from a top register whose power-up value is random, and the fetch check failed every
  gate-level run of the top at time 0 (run 21). The bench passes from random and all-ones
  starts (24 runs, `tests/bench/run_bench.sh` with `+verilator+rand+reset+1` and `+2`).
- Each root clock gate (the top's math, prefetch and pixel gates and each partition's gate)
  takes its enable straight from one register beside it (commit `2c39d49`). A root gate
  samples its enable one tree latency ahead of its registers, so logic between the wake
  register and the gate cost a whole subtree of setup: top run 36 missed by 136.2 ps at the
  pixel unit's gate, whose enable register could not be clocked earlier. The registers now
  decide a cycle ahead, from the scheduler's next state, the grid unit's next point and the
  core reset's next value, so each gate still opens in the cycle in which its unit's state or
  reset begins, and no register is clocked early. The core reset passes one more register for
  this and reaches the core at the fourth `clk` edge after `rst_n` falls; its release is
  unchanged. Assertions check that every root gate is open while its reset is asserted and
  whenever a transfer reaches its unit; each fails when its wake is delayed by one cycle.
- CTRL.LAYER1 and ANISO, DISPLAY_CX, DISPLAY_CY and FOCAL are taken by the layer commit with
  the transforms and become the frame's at slice 0 (commit `5b6605e`). They were copied at
  every slice start, so a write that straddled a slice start changed the warp or the sampling
  between two slices of one frame. The bench's `commit` case writes them across a slice start.
- FRAME_GAP resets to 458,170 cycles (commit `7e7807b`). On the specified panel (1,920 active
  and 85 blanking lines at 90 Hz, 5,874 cycles a line) slice 0 then becomes due LEAD lines
  before line 0 like every other slice, with no write from software: (86 - 8) x 5,874 - 2.
  The old 65,536 started slice 0 about 75 lines before line 0, with an older pose.
- The aniso run also runs a mirrored footprint, so that partition 3 meets four-tap and
  partition 7 three-tap samples, which catches two mutants that survived for want of them.
- Four faults at the top's ports, found by directed tests against the model, mended in one
  change of the top's RTL (commits `24d33d1`, `27162cb`, `c22c32f` and `2b335b7`; the
  partition's RTL is unchanged):
  - The scheduler lost a slice that became due one cycle after another (a line-0 edge in the
    cycle after the frame start), and a frame start did not restart the slice index, so a
    frame in which not every slice came due, or a lowered ACTIVE_LINES, left later frames
    without slice 0 or without any slice. Each frame start now begins at slice 0 and drops
    the previous frame's waiting slices, and a slice becomes due once the line counter has
    reached its line (bench runs `sched_adjacent`, `sched_lead`, `sched_lines`).
  - The slice index was 8 bits, so slices 256 and up took the grid rows 2,048 lower. It is 9
    bits now, and every ACTIVE_LINES the register admits works (`make bench-tall`).
  - A register-port reset within 17 cycles after a core reset counted as a power-up, because
    the cold start was judged on the stretched core reset, and it withdrew an offered AR and
    cleared the owed beats. It is judged on the synchronized pins now (`reset_near`).
  - Rows fetched in different slices could have windows 256 texels or more apart, and a quad
    then read one row's slot modulo 256. The prefetcher now keeps each row's origin within
    248 texels of the previous row's in its strip and layer (`yaw_step`).

On this RTL (commit `2b335b7`; the partition's at `b48a11e`, the same RTL) lock, design,
bench, coverage (100% of lines at both levels, 100% of branches in the partition and 99.9% in
the top, with the listed exclusions) and mutants (top 27 of 30 and 19 of 20, partition 30 of
30 and 19 of 20, [mutants](runs/mutants.rst)) pass, as do the reset path check and the
four-state run. The whole CI set, with the model tests, the fetch unit test and the tall-frame
run, passed at commit `6b9da97`, whose RTL differs only in the origin clamp's bounds.

## Targets

Each figure names the run that made it. Runs 45 to 60 were made from the RTL of commit
`723a72a`: runs 45 to 47 with the flow of commits `99706f3` to `a9c7c9a` ([fifth
pass](runs/fifth-pass.rst)), runs 51 to 68 with the flow of commits `8138428` to `b67b0d5`
([sixth pass](runs/sixth-pass.rst)) on run 47's placement; runs 60 and 67's sign-off at
commits `eb6a35b` and `8221c0e`, run 68's at `78e9433`. Runs 32 to 36 were made with the flow of commits
`2bf62e6` to `90e73d3` from the frozen RTL ([fourth pass](runs/fourth-pass.rst)), runs 29 to
31 at commits `ed13327` to `1b11f3d` ([third pass](runs/third-pass.rst)), and runs 17 to 21
from the RTL of commit `382a4ec` ([second pass](runs/second-pass.rst)); run 21, the last routed
top before this pass, was signed off at commit `034427f`. Runs 74 to 78 were made from the
empty build folder of a new machine with the flow of commit `d4bde20` ([eighth
pass](runs/eighth-pass.rst)); run 77's sign-off ran at commit `d1141a4`, and run 78 (its slack
check again) and the own checks on run 76 with the shift constraints of commit `c714ccf`. Run
79 is run 76's placement routed again with the flow of commit `b233546` and signed off at
commit `5e46279`. Run 80 was built at commit `b635529`, run 84 (its ECO) at commit `16c463b`,
and run 86 (run 84's sign-off and the own checks on it) at commits `16c463b` to `d61b9e6`,
whose changes after `16c463b` (the new grid and tree) it does not use ([ninth
pass](runs/ninth-pass.rst)). Runs 91 to 94 (the top with the new grid, on partition views
with the pin slew limit) were made with the flow of commit `e3f1911` (runs 91 and 92 from its
branch's commit `b96c133`, which lacks only the register move), run 95 (their sign-off and
own checks) at commit `e3f1911` ([tenth pass](runs/tenth-pass.rst)). Runs 103 to 107, the
top with the current RTL, were made with the tree of commit `8220b2f` (run 103 without it),
run 107 with the ECO stage of commit `66492c3`; runs 108 to 110 (sign-off and own checks) ran
at commits `3d071ed` and `ac8e4a7` ([twelfth pass](runs/twelfth-pass.rst)), and run 111, the
top's sign-off, at commit `e4fad3e` with the levels row taken out of `signoff/pending`
([thirteenth pass](runs/thirteenth-pass.rst)). SRAM timing rests on the kit's typical-only view, so every
figure through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS 5% OCV | no violation | partition passes, +5.9 ps (run 110); top passes, +2.5 ps (run 111); flat timing across both levels -0.3 ps on 1 endpoint (run 108) | runs 110 and 111, `make flat-timing` |
| hold, SS and FF | no violation | partition passes, +9.8 ps at FF (run 110); top passes in both modes, +8.4 ps (run 111); flat timing passes, +9.7 ps at FF (run 108) | runs 110 and 111, `make flat-timing` |
| SLVT share of cells | at most 25% | 0.66% flat, partition 0.74%, the top's own cells 0.02% (run 108) | `make slvt-share` on runs 96 and 107 |
| core clock skew / insertion, flat | 100 ps / 600 ps | insertion met, skew not: 341.5 to 490.2 ps, skew 148.7 ps over 81,589 registers; the top's own registers span 341.5 to 444.1 ps, the partitions' 392.7 to 490.2 ps, the SRAMs' clock pins 375.3 to 423.3 ps (run 108; run 95: 155.5 ps) | `make clock-skew` on runs 96 and 107 |
| idle standard-cell power | at most 15% of full load | 6.34% at SS, estimate: routed netlists of both levels, wires estimated from the placement, SRAMs left out (run 108) | `make idle-power` on runs 96 and 107 |
| static IR drop | 3% (2% top, 1% partition) | partition 0.45% (runs 97, 110); top 1.77% on VDD and 1.88% on VSS from the bump grid (run 111); estimates, on 2.0 mW per active SRAM | runs 110 and 111 |
| quad address to registered texels | at most 3 cycles | 3 cycles | `make unit`, [final RTL figures](runs/final-rtl-figures.rst) |
| pose latch to last pixel, two-layer slice with resident rows | at most 6,000 cycles | 5,292 cycles, from the line edge that makes the slice due | bench `+test=workload`, sign-off's bench (runs 75 and 77), [final RTL figures](runs/final-rtl-figures.rst) |
| partition cells (planned 26,000, ceiling 52,000) | at most 78,000 logic cells at synthesis | 47,001 logic cells (50,182 with buffers) in run 47 | run 47 |
| top's own cells (planned 16,000, ceiling 32,000) | at most 48,000 logic cells at synthesis | 37,508 logic cells at commit `897fbac`; sign-off's size check passes at 45,861 cells with buffers (run 77) | `make size`, run 77 |

## Status

Closed:

- Specification with exact arithmetic (doc/spec.rst), ports, registers and collisions
  (doc/interface.rst), derived budgets (doc/budgets.rst), integration notes
  (doc/integration.rst) and the design review table (doc/design_review.rst), including the
  four cases of the second review that held and the review of the clock entry's move.
- Reference model (model/) and the bench cases it writes (tests/cases/).
- RTL of every unit at full size, eight partitions `u_part0` to `u_part7`, 64 SRAMs, with the
  changes after the freeze listed above.
- Top-level bench, twelve runs of seventeen tests over thirteen cases, all passing against the model's streams,
  with the RTL's assertions checked. Coverage is 100% of lines and branches at both levels
  with three listed exclusions; mutants at both levels are above their bars (top 28 of 30 and
  19 of 20, partition 30 of 30 and 19 of 20, commit `5597c20`'s tests). A watch bound into
  the clock gates fails the workload run if any root gate is open in the quiet stretch
  between slices (`make root-gates`), and unit tests cover the fetch and ring and the blend
  over every premultiplied sample. The final RTL's figures (fetch latency, slice cycles, each
  reset alone, four-state run) were measured again ([final RTL
  figures](runs/final-rtl-figures.rst)). CI runs all of it.
- Memory release: the flow's kit copy has no 256x128 SRAM, and an instance of it fails
  synthesis ([release](runs/release.rst)).
- Scan: four chains in each partition and four of the top's own (three on `clk`, one on
  `reg_clk`), stitched by location and put in clock tree order, each chain's `scan_in` through
  a buffer of its own, 36 scan ports at the top. The shift simulation passes through the four
  chains of the routed partition (runs 17, 33, 47, 66 and 74) and through all 36 chains of
  the routed top with its eight partitions (runs 21 and 76).
- Flow and sign-off agree: the flow's final report times a routed level as sign-off does, to
  0.0 ps on every register of run 33 and within 1.5 ps of its setup
  ([correlation](runs/correlation.rst), run 37).
- Partition signed off: run 67, the whole `signoff` on run 66 (the tree in zones, routed, and
  the ECO on it), gives SIGNOFF PASS with 28 checks passing, among them setup (+5.9 ps) and
  hold (+9.8 ps at FF) in both modes at SS, TT and FF, slew, DRC, LVS, routing, gatesim's 24
  runs, equivalence, rtl, crossings, clocks with port skew 34.3 ps and clock skew 56.3 ps,
  power 35.8 mW and IR drop 0.45% (estimates on the SRAMs' typical-only view); the figures
  are in `runs/signoff.csv`. It is the hand-off, and `make part-handoff` hands off the ECO's
  result; `signoff run signoff/slc_part.toml` on the hand-off folder passes too (run 68). Run 59, the ECO on run 47's tree, passed as well (run 60).
- Top passes sign-off: run 111, the whole `signoff` on run 107 (the current RTL, routed, and the
  two ECO rounds on it), gives SIGNOFF PASS with 30 checks passing, among them setup (+2.5 ps)
  and hold (+8.4 ps at FF) in both modes at SS, TT and FF, port skew (20.2 ps against 47.2
  ps), clock slew (58.3 ps at TT against 60 ps), every slew pin, IR drop (1.77% on VDD, 1.88%
  on VSS), DRC, LVS, routing, gatesim's 24 runs, equivalence, rtl, bench, coverage, mutants,
  power 294.0 mW (estimates on the SRAMs' typical-only view), levels and record
  ([thirteenth pass](runs/thirteenth-pass.rst)). Its hand-off views were written and read
  back. With the partition's SIGNOFF PASS (run 110), both levels pass `signoff` on the
  layouts that are handed off; the design is not signed off (see Open). The top's
  figures in `runs/signoff.csv` are those of this layout: the wire length recorded with
  `--only routing --record` after run 108, the rest in run 112 (`--only
  size,placement,slack,power` and `--only constrained,exceptions`, each with `--record`).
- The ECO stage on a routed partition (`make part-eco`, [ECO](runs/eco.rst), [sixth
  pass](runs/sixth-pass.rst)) keeps the wires of every net that its edits leave alone, keeps a
  site clear beside each new cell, and reads sign-off's parasitics before and after its
  route. On run 65 it splits three long fetch-unit nets, adds 66 hold buffers and routes its
  146 changed nets without a marker (run 66).
- The ECO stage on the routed top (`make top-eco`, the partition's `eco.tcl`, [ninth
  pass](runs/ninth-pass.rst)) also brings port registers that the tree clocks early within
  the port skew limit, splits long nets every 120 um, and takes the libraries' slew limit,
  which the partition's views now state at every input pin as well (commit `b0bde52`). On run
  80 it added 360 cells and routed 708 nets again without a marker (run 84), and sign-off's
  setup, hold, port skew and every other timing check then passed (run 86). A second round
  (`make top-eco2`) starts from the first one's result with sign-off's parasitics of it; on
  run 91's line the two rounds left every slew pin within the limit (run 95).
- The top's clock enters at the middle of the north edge, and its trunk is built as an H-tree
  of SLVT buffers to the four partition columns (run 38, `flow/scripts/top_tree.tcl`) and
  routed on M6 and M7 (run 58: partition pins at 185.0 to 191.5 ps after global route); the
  floorplan check holds the pin there. On the routed top every register sees the clock
  within 490.2 ps of the pin, under the 600 ps insertion cap (run 108, `make clock-skew`; run 95: 502.7 ps).
- The project's own checks under make: floorplan and scan targets with the chains, reset
  paths, the four-state run after reset, scan shift, flat timing, clock skew and insertion,
  SLVT share and idle power. Each was seen to fail on a bad input (the flat sessions' exemption
  for drivers that drive nothing again in the thirteenth pass, after it was widened to the
  tree's dummy loads); idle power's comparison
  failed when the quiet window was given as full load and a load window as idle (2,004%).

Open:

- The design is not signed off: flat clock skew and flat timing fail (below), and no release
  run was made. `make signoff` has not run as one command from a clean checkout; both levels
  were rebuilt target by target from an empty build folder (runs 74 and 76, and the partition
  again in run 96), and the partition gave SIGNOFF PASS again (runs 75, 97 and 110). The top's
  layout of runs 105 to 107 was built target by target by make, except that the second ECO
  round's result was copied into the hand-off folder by the rule's own commands after make, on
  an edited ECO script, began the first round again.
- The top with the current RTL (commits `24d33d1` to `2b335b7`) was built from synthesis at
  45% placement density (run 103) and first stalled in hold repair under the prefetch unit's
  clock gate, whose 56 unit gates hung on one feed buffer and whose root gate stood 120 um from
  its unit. With the feeds split and each root gate moved to the middle of its tree (commit
  `8220b2f`, runs 104 and 105), global route had no overflow, hold repair converged and
  detailed routing ended clean. The second ECO round leaves five router markers between the
  facing pins of two new hold buffers; sign-off's DRC, which samples 541 of 2,701 windows, and
  its LVS pass the layout ([twelfth pass](runs/twelfth-pass.rst)). Run 111's sample held the
  markers' place (its window 225 spans 17.5 to 32.2 um by 145.5 to 159.1 um and carries M2
  shapes there), and the deck reported no marker there outside the stock rules, none of which
  is an M2 rule ([thirteenth pass](runs/thirteenth-pass.rst)); the router's end-of-line rules
  there are judged only by the router.
- The partition's sign-off must be run again after any change of the RTL, and before the
  top's, since the top's levels check compares the RTL of the partition's sign-off: run 108
  failed levels because run 97 predates commit `2b335b7`, and run 109 because it read the
  partition's report before run 110 had written it, though the partition's RTL and layout
  are unchanged.
- Global route with the new grid and run 80's tree does not finish: after hold repair the
  incremental route stays in FastRoute's maze routing for over an hour (runs 89 and 90), and
  allowed to keep its overflow it ends with congestion (GRT-0704, run 93). Where the overflow
  sits is not traced; run 91's tree and runs 103 to 105 passed the same step in seconds.
- Flat clock skew is 148.7 ps against 100 ps (run 108, `make clock-skew`); insertion is met at
  490.2 ps. The top's registers span 341.5 to 444.1 ps and the partitions' 392.7 to 490.2
  ps, with `u_part5` the latest (mean 453.9 ps, the other partitions 413.0 to 430.1 ps): the
  delay buffer that the second ECO round put before the pins of `u_part1` and `u_part5` stands
  24.6 um off their middle, so `u_part5`'s pin is clocked 23.5 ps after `u_part1`'s (a probe
  on run 109's parasitics, [thirteenth pass](runs/thirteenth-pass.rst)); by that reading a
  buffer at the middle would take about 17 ps off the skew, which would still miss. The SRAMs'
  clock pins take 375.3 to 423.3 ps. The partition's
  own tree (spread 56.3 ps, target 40 ps) and the SRAMs' lead use 85 ps of the 100 ps, so the
  top's registers would have to lie in a 15 ps band around the partitions' window; no tree so
  far comes near it ([tree balance](runs/tree-balance.rst), [tenth
  pass](runs/tenth-pass.rst)). Run 95 read 155.5 ps.
- Flat timing (run 108) misses setup by 0.3 ps on one endpoint, `axi_rid[0]` into
  `u_prefetch/fill_valid`, where sign-off's port budget, which counts from the port registers'
  mean clock arrival, passes; flat hold passes (+9.7 ps at FF). Run 95 read -19.1 ps.

- Known weaknesses of the tests: the four-state run leaves out the lane buffer's concurrent
  assertion, which Icarus cannot take, and it carries no pixels; the root gate watch is bound
  into the design, so sign-off's bench and mutants leave it out, and the two busy-term control
  mutants stay survivors there (they fail the watch when applied by hand).
- Known weaknesses of the flow: the tree step's estimate holds the registers' mean within
  6 ps of the routed figure but reads about half the routed spread (run 37), and reads the
  top's registers about 110 ps early (run 58), which is why the top's tree step now measures
  its balance on a global route (run 62); the ECO's new cells are padded by a site, which
  cleared run 50's router markers but whose cause in the router was not found; the ECO's session picks its port-budget reference with
  both corners loaded and reads 1.5 to 1.8 ps pessimistic, and it calls sign-off's parasitics
  check from inside its OpenROAD session; the scan enable reaches some spine registers through
  a string of 65 buffers that the placer's repair built (run 45); the ECO stage brings a lagging
  column of partition clock pins up with whole delay buffers of about 35 ps, so each round
  overshoots by up to half a buffer, and it leaves the buffer's place to the legalizer (the
  flat skew item above).
- Mutant survivors listed in [mutants](runs/mutants.rst). The Booth multiplier functions of
  `slc_grid` and `slc_xform` repeat one shape.

## Hand-off views

`make handoff` writes these into `build/handoff` and reads each back once
([hand-off](runs/handoff.rst)). The last ones were made in the thirteenth pass from the
layouts that pass sign-off: the partition of run 96 (SIGNOFF PASS in runs 97 and 110) and
the top of run 107 (SIGNOFF PASS in run 111), with sign-off's netlists and parasitics of runs 110 and 111.
Each was read back and passed.

| view | `slc_part` | `slc_top` | read back by |
|---|---|---|---|
| GDS | run 96 | run 107, partitions merged, SRAMs as empty cells | KLayout |
| LEF | signal pins on M5, supply on M5 | signal pins on M4 and M7, supply on M9 | OpenROAD |
| Liberty, SS and FF | a session a corner, sign-off's parasitics, input pins with the cells' 320 ps slew limit | a session a corner, sign-off's parasitics | OpenSTA |
| netlist, with scan | run 110's | run 111's | Yosys |
| SPEF, SS and FF | run 110's (one RC set for both) | run 111's (one RC set for both) | OpenSTA |
| SDC, `func` and `shift` | resolved on the netlist | resolved on the netlist | OpenSTA |

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the asap7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, and Python 3 with NumPy and pytest (Debian's python3-numpy and python3-pytest).

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, coverage and mutants at both levels, the root gate watch, the tall-frame bench run, model tests, the unit tests, the reset path check, the four-state run, the partition through global placement with its gates, the top's synthesis, and signoff's early check of both levels |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then every own check below (one level after the other: the rules order the steps for a serial make only) |
| `make handoff` | the hand-off views of both levels above, each read back; `HANDOFF_CORES` threads |
| `make part-handoff`, `make top-handoff` | one level to GDS, with its netlist, database and pictures (the top's also from its merged GDS, `flow/scripts/gds_picture.py`); the partition also with its abstract and one timing view per corner, each in a session of its own and timed with sign-off's parasitics |
| `make top-eco`, `make top-eco2` | the same ECO stage on the routed top, which also delays the clocks of port registers that stand too early and brings the partitions' clock pins up to the latest column, then a second round on its result; `make top-eco-signoff` and `make top-eco2-signoff` judge them, and the top is handed off after the second (`TOP_HANDOFF_VARIANT`) |
| `make part-eco` | an ECO stage on a routed partition (`ECO_SOURCE`, base by default): with sign-off's parasitics, surplus hold buffers come off paths that miss setup, long nets over the slew limit are split, setup and hold are repaired, and only the nets whose pins changed are routed again; `make part-eco-signoff` judges its result; `PART_HANDOFF_VARIANT` hands a variant off |
| `make part-tree-report` | the partition's clock tree at the slow corner: insertion, spread, clock pin slew, levels and slack (runs/clock-tree.rst) |
| `make part-tree-trial`, `make top-tree-trial` | a level's own clock tree alone on its placement, before repair, with its arrivals, slews and latest clock path; the top's with the routed partition's views, its partition pins and a stage-by-stage path from the north pin (run 38) |
| `make part-tree-views` | the partition's abstract and slow and fast views after its clock tree, for a first look at the top's tree; the top's tree and routing take the routed partition's views |
| `make top-pdn-check` | the top grid's M6 via pads against M6's 640 nm maximum width (a rule sign-off's DRC only samples) |
| `make top-bumps` | sign-off's supply points of the top, a bump grid over its M9 straps, written to `signoff/slc_top.bumps.toml` |
| `make check-floorplan` | the placed levels against the floorplan and scan targets, chains included |
| `make reset-paths` | the raw reset pins reach only the reset synchronizers, with the partitions read in full |
| `make root-gates` | the workload run with every root clock gate watched through the quiet stretch between slices |
| `make unit` | unit tests of the fetch and ring (bank map, three-cycle fetch) and of the blend over every premultiplied sample |
| `make fourstate` | Icarus run of the top after its resets: no control output unknown (design review finding 1) |
| `make scan-shift` | a pattern through every chain of the final netlists, the partition alone and the top with its partitions |
| `make flat-timing` | setup and hold across the hierarchy in sta, both modes, SS and FF, from sign-off's netlists and parasitics |
| `make clock-skew` | the core clock's insertion and skew over every register, flat |
| `make slvt-share` | the share of SLVT cells, per level and flat |
| `make idle-power` | standard-cell power in the bench's quiet stretch against full load |
| `make cases`, `make bench` | regenerate tests/cases from the model; the bench runs of sign-off's list, outside sign-off |
| `make bench-tall` | slices 256 and 257 of a 2,064-row frame and a 1,024-row frame, a bench run kept out of sign-off's list for its length |
| `make release-check` | shows that the released kit rejects the 256x128 SRAM |

Build products go to `build/`, which is never committed.
