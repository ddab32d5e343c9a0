Mutants
=======

``signoff run signoff/slc_top.toml --only bench,mutants`` first caught 24 of 30 mutants over
all modules (the bar is 26) and 19 of 20 in control logic. Four survivors pointed at weak
cases.

========  ==============================================  =======================================
survivor  mutant                                          why no run saw it
========  ==============================================  =======================================
6, 27     ``tap_last`` stuck at 1 in the filter of         every partial sum went out as a sample,
          partition 1 and the tap generator of             but the blend keeps the newest layer 0
          partition 0                                      sample, so layer 1 hid the extras
25        bit 8 of the first row of a strip and layer     no case started a frame below row 256
30        bit 7 of the layer height                       no case had a height with bit 7 set
========  ==============================================  =======================================

The ``aniso`` case now runs layer 0 alone, ``lastrows`` uses heights of 136 and 140 rows at five
source rows per output row, layer 1 of ``workload`` starts 300 rows down its image, and the
bench bounds a frame's first slice at 12,000 cycles (a wrong first row makes the walker release
and refetch hundreds of rows). The second run caught 28 of 30 and 19 of 20 at the top, and
``signoff run signoff/slc_part.toml --only lock,design,bench,mutants`` caught 28 of 30 and 18
of 20 in the partition (its own draw).

Survivors that remain, and why:

- Top 11: a lost reset of ``tex_count`` in partition 2's fetch. The register is only read with
  ``tex_valid``, so no output can change; the equivalence proof did not finish on the full top.
- Top 26: channel order of the ``5 x sum`` term of the filter in partition 7, used only for
  three-tap samples. No case gives partition 7 three-tap samples.
- Top 100 (control): ``grid_busy`` stuck at 1 in a walker's busy term. It only keeps the
  partition's clock on.
- Partition 17: bit 20 of a layer 1 across-slope register, which no case reaches.
- Partition 28: bit 7 of a window origin in a window compare, which needs an origin of 1,024
  texels or more at the window edge.
- Partition 98 and 100 (control): ``fetch_busy`` stuck at 1 (clock kept on), and the lower grid
  row's ok bit stuck at 1, which needs a grid where only the lower row of a cell is invalid.

On the final RTL of this round (commit ``a6c4685``, after the filter, lane and pixel-unit
changes moved the draw) the top caught 27 of 30 and 19 of 20, and the partition 28 of 30 and
18 of 20. The new top survivor, number 30, is the outer-tap flag of four-tap samples in
partition 3, which the ``aniso`` case gives only three-tap samples. Top survivors 13 and 24 and
the control survivor are the ones above under new numbers.

On the RTL of the last round before the next layout (commit ``723a72a``: root gates on one
enable register each, the layer commit taking the display settings, the new ``FRAME_GAP``
reset) the first draw caught 26 of 30 at the top. Two survivors needed four-tap samples in
partition 3 and three-tap samples in partition 7, so the ``aniso`` run now also runs the
mirrored footprint of case ``aniso_mirrored``. The top then caught 28 of 30 and 19 of 20, and
the partition 28 of 30 and 18 of 20. Survivors:

- Top 4: ``state == MATH`` stuck at 0 in the scheduler's ``slice_go_next``. It opens the pixel
  unit's gate a cycle later at the start of a walk, whose first pixel comes dozens of cycles
  after, so no output changes.
- Top 14: the lost reset of ``tex_count`` in a partition's fetch, as before.
- Top control: ``grid_busy`` in a walker's busy term, as before.
- Partition 17 and 28, and the control survivors 98 and 100: as before.

On the RTL of commit ``d4bde20``, with the bench of commit ``cf6da2d``, ``signoff run
signoff/slc_part.toml --only lock,design,bench,coverage,mutants -j 3`` caught 30 of 30 and 19
of 20, and the same run of ``signoff/slc_top.toml`` 28 of 30 and 19 of 20 (mutant 1 of the top
was proved to change no output and replaced). Both runs gave the same counts and survivors
again at commit ``5597c20``, whose bench also checks the pose taken after a core reset. The
partition's survivors 17, 28 and 100 are
caught by two new cases:

- ``horizon`` (in the ``limits`` run) puts the horizon of both layers between the two grid
  rows of its slices, so one cell of each layer has its left lower point alone invalid
  (partition 100, ``bottom_ok[0]`` stuck at 1 in ``cell_ok``), and its layer 1 runs right to
  left, so the slopes across are negative and bit 20 of ``u_across`` is set (partition 17).
- ``window_edge`` (in the ``lastrows`` run) moves each window origin up one group at every new
  grid row pair while every output row fills the ring, so the quads at the right end of a strip
  pair the last row of the old origin, on the even row, with the first row of the new one. A
  tap with a zero fraction in the eight columns between the two windows' upper edges is a window
  clamp only by the even row's own compare. Partition 28 sets bit 7 of that row's upper edge,
  which matters only for an edge below 1,024 texels (not at 1,024 texels or more, as said
  above), and the case's WINDOW_CLAMPS reads 7,560 against 7,562.

Each of the three, applied by hand to a copy of the RTL, fails the bench before the draw was
run again. Survivors that remain, and why no output can change:

- Top 4: ``state == MATH`` stuck at 0 in the scheduler's ``slice_go_next``, as before.
- Top 14: the lost reset of ``tex_count`` in partition 2's fetch, as before.
- Top 98 and partition 98 (control): ``grid_busy`` stuck at 1 in partition 7's walker, and
  ``reads_pending || tex_valid`` stuck at 1 in the fetch's ``fetch_busy``. Both only hold a
  partition's root clock gate open. The project's own workload run (``make root-gates``)
  watches every root gate enable through the quiet stretch between slices and fails on both,
  applied by hand. Sign-off's bench cannot take that watch, because it is bound into the
  design's clock gate wrappers, so the draw still counts them as survivors.

With the top's RTL change of the eleventh pass and its twelve bench runs, the same runs catch
30 of 30 and 19 of 20 in the partition (commit ``b48a11e``) and 27 of 30 and 19 of 20 in the
top (commits ``b48a11e``, ``c22c32f`` and ``2b335b7``, the same survivors). The top's survivors 4 and 14 and control survivor 98 are those above. The new survivor:

- Top 20: the clock of pair 12's ``u_sent_gate`` inverted. That gate loads the pair's last
  origin in the row engine's offset state, which follows the read by at least two cycles and
  precedes the pair's next read by many, and ``row_x0`` holds still from the read to the end
  of the row. Loaded at the falling edge instead, the register takes the same value half a
  cycle earlier, and nothing reads it in that half cycle, so no output of the bench can change.
