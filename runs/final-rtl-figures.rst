Final-RTL figures
=================

The functional figures were measured again on the final RTL, which has not changed since
commit ``7e7807b`` (the RTL of ``723a72a`` that the layout runs since run 45 were made from).
The tests are those of commit ``ce08973``. Every command ran on 3 cores at most.

=========================================  ================  ===============================  ==================================
figure                                     limit             measured                         command
=========================================  ================  ===============================  ==================================
quad address to registered texels          3 cycles          3 cycles                         ``make unit``
pose latch to last pixel (workload slice)  6,000 cycles      5,292 cycles                     ``tests/bench/run_bench.sh``, run
                                                                                              ``workload``
core reset alone, mid-traffic              as specified      pass, 3 resets                   run ``reset_core``
register port reset alone, mid-traffic     as specified      pass, 8 resets                   run ``reset_reg``
root gates closed between slices           closed            closed for 5,262 cycles          ``make root-gates``
no control output unknown after reset      none unknown      pass, 2 scenarios                ``make fourstate``
=========================================  ================  ===============================  ==================================

The limits are the specification's (the slice bound counts slices after slice 0 of a frame).
Sign-off's bench run of the same RTL gives ``bench_slice_cycles=5292`` as well. The root gate
watch saw the 3 gates of the top and the 8 of the partitions, the last of them open 8 cycles
after the last pixel beat of slice 2. The four-state run covers ``power_up`` and
``power_up_gated``.

The unit test checks every quad of an 8-beat burst that arrives while quads issue every
cycle, a refill, a new frame and a row with no window (15,770 taps and texels, 8,051 window
clamps), and the latency is the largest seen. The workload's slices 1 to 3 took 5,275 to 5,292
cycles from the line edge that made them due (slice 0, after the frame start fill, 6,887), and
``LAST_SLICE_CYCLES`` read 5 cycles less.

Resets
------

Each reset is pulsed alone while slices run, and an access follows in the first cycle after
it. The ``reset_core`` run pulses ``rst_n`` in slice 1 with 26 bursts outstanding and a read
request held on the address channel, then twice more in a row with 22 bursts outstanding. A
register write is raised at the first ``reg_clk`` edge after the pin rises and completes once
the core is out of reset, and a pose offered through the reset is taken at the 20th ``clk``
edge after the pin, the edge at which ``pose_ready`` rises. Both held requests were accepted
after the resets and 377 stale beats were dropped, and the case then matched the model from the
next frame start. The ``reset_reg`` run pulses ``reg_rst_n`` eight times while slices run, each
cutting a write at a different ``reg_clk`` cycle, and reads the register back in the first
``reg_clk`` cycle after the release. The stream of both runs matched the model.

What was not run
----------------

These are RTL figures only. Nothing of the layout was run for this record: no gate-level run,
timing, clock skew, idle power or IR drop. The four-state run still leaves out the lane
buffer's concurrent assertion, which Icarus cannot take, and ``make root-gates`` is outside
sign-off's bench, which may not bind into the design.
