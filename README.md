# clapboard-slc

clapboard-slc is the per-eye beam-racing slice compositor of an XR display processor. For a
1,920 x 1,920 panel at 90 Hz it composes the image one slice of eight output rows at a time,
just ahead of scan-out: at each slice boundary it latches the predicted head pose, warps two
layers through a projective grid, and filters them from rings of source rows fetched over AXI4.
It is built for ASAP7 at 1.06 GHz as a top level `slc_top` with eight hardened partitions
`slc_part`, each holding eight single-port 256x64 SRAMs (64 in all).

<img src="runs/pictures/slc_part_place.png" width="360" alt="slc_part placed">

The placed partition (run [placement](runs/placement.rst)): eight SRAMs in two facing column
pairs on the far side from the spine, logic in the band along the spine edge.

## Targets

Each figure names the run or commit it comes from; the RTL and flow at commit `a6c4685` made
runs 8 and 10. The one later RTL change, the prefetcher clamping a stale window origin as it
reads it, passed the bench and mutants but has not been placed. Placement figures are before the clock tree, with ideal clocks. SRAM timing
rests on the kit's typical-only view, so every figure through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS 5% OCV | no violation | partition -5.6 ps, top -27.4 ps (placed, `func` only, ideal clocks) | [placement](runs/placement.rst), runs 8 and 10 |
| hold, SS and FF | no violation | not measured (no clock tree yet) | |
| SLVT share of cells | at most 25% | 0% (SLVT not offered to synthesis) | [placement](runs/placement.rst) |
| core clock skew / insertion | 100 ps / 600 ps | not measured (no clock tree yet) | |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | 3% (2% top, 1% partition) | not measured | |
| quad address to registered texels | at most 3 cycles | 3 cycles | `make unit` |
| pose latch to last pixel, two-layer slice with resident rows | at most 6,000 cycles | 5,292 cycles, from the line edge that makes the slice due | bench `+test=workload`, [lane depth](runs/lane-credits.rst) |
| partition cells (planned 26,000, ceiling 52,000) | at most 78,000 logic cells at synthesis | 45,824 logic cells (48,944 with buffers) at commit `897fbac`; 49,648 cells with 3,176 buffers at run 8 | `make size`, [placement](runs/placement.rst) |
| top's own cells (planned 16,000, ceiling 32,000) | at most 48,000 logic cells at synthesis | 37,508 logic cells (40,216 with buffers) at commit `897fbac`; 44,306 cells with 2,914 buffers at run 10 | `make size`, [placement](runs/placement.rst) |

## Status

Closed:

- Specification with exact arithmetic (doc/spec.rst), ports, registers and collisions
  (doc/interface.rst), derived budgets (doc/budgets.rst), integration notes
  (doc/integration.rst) and the design review table (doc/design_review.rst).
- Reference model (model/) and the bench cases it writes (tests/cases/). Model tests cover
  full frames at 0.5 degree roll and 60 degree/s yaw with no window clamp.
- RTL of every unit at full size, eight partitions `u_part0` to `u_part7`, 64 SRAMs.
- Top-level bench, twelve runs, all passing against the model's streams, with mutants at both
  levels above their bars (top 27 of 30 and 19 of 20, partition 28 of 30 and 18 of 20).
- Memory release: the flow's kit copy has no 256x128 SRAM, and an instance of it fails
  synthesis ([release](runs/release.rst)).
- Constraints by mode for both levels, floorplans, power grids and placement of both levels,
  each within 5% of the period at SS.

Open:

- Both levels place within 5% of the period but neither is clean: the partition at -5.6 ps in
  its filter, the top at -27.4 ps in the grid's normalisation and the slice-end path
  ([placement](runs/placement.rst)). Timing is with ideal clocks and the `func` mode only.
- Both levels are well above their planned sizes (partition 1.8 times, top 2.3 times), though
  inside their ceilings ([first synthesis](runs/first-synthesis.rst)).
- No scan stitching, clock tree, routing, GDS or full sign-off run yet. The partition outline is
  not frozen.
- Mutant survivors listed in [mutants](runs/mutants.rst).
- The bench builds without Verilator's `--assert`, so the RTL's own assertions (lane overflow,
  a fill beat meeting a quad, the pixel clock gate open for every lane pixel) are not checked
  in its runs.
- The project's own checks (flat timing, skew and insertion, SLVT share, idle power, scan shift,
  the four-state run after reset) are not written yet.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the asap7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, and Python 3 with NumPy and pytest (Debian's python3-numpy and python3-pytest).

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench and mutants at both levels, model tests, the fetch unit test, the partition through global placement with its gates, the top's synthesis, and signoff's early check of both levels |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the twelve bench runs outside sign-off |
| `make release-check` | shows that the released kit rejects the 256x128 SRAM |
| `make part-report`, `make top-report` | synthesis and placement of each level, with a picture |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |

Build products go to `build/`, which is never committed.
