r31: small-frame cycle count against the clock period
=====================================================

The hand-off's small-frame report gave 4,016 cycles for release 1.1 at
943 ps and 4,045 cycles at the grade's 833 ps (r29), on the same RTL and
bench with seed 1. We ran the bench's ``small_frame`` test on the RTL and
bench of the patched ECO tree already built in ``build/eco/tree``, with the
macro models of ``rtl/models/files.f`` and the simulator options of the
small-frame report (four threads), at four clock periods. Every run passed
bit-exact against the model's vectors. A second run at each period, and a
one-thread run at 943 and 833 ps, gave the same counts::

  frame 0: 1237 cycles from first to last output word, 1.2417 pixels per cycle
  FIGURE cycles 4016
  BENCH PASS

.. list-table::
   :header-rows: 1

   * - clk period
     - cycles, bench as locked
     - clk edges before the first stream word
     - cycles, sequences seeded at the traffic start
   * - 0.700 ns
     - 3,990
     - 2,354
     - 4,079
   * - 0.833 ns
     - 4,045
     - 1,976
     - 4,079
   * - 0.943 ns
     - 4,016
     - 1,746
     - 4,079
   * - 1.000 ns
     - 4,040
     - 1,648
     - 4,079

Cause
-----

No draw of the bench reads ``$time`` or ``$realtime``, and in this test
none is made on ``ring_clk``. Each model draws from a sequence of its own,
seeded at time zero in ``tb/arbutus_dsc_tb.sv``
(``u_sink.random_state = seed_state(seed, 5);`` and the lines beside it),
and draws only on ``clk`` edges. Three of the models draw on every edge from
the first one, whether traffic flows or not:

- ``tb/pixel_sink.sv``: ``1: pix_ready <= random_below(100) < ready_percent;``
- ``tb/cal_memory.sv``: ``ready_q <= random_below(100) < ready_percent;``
- ``tb/frame_store.sv``: ``read_ready_q <= random_below(100) < read_ready_percent;``
  and ``write_ready_q <= random_below(100) < write_ready_percent;``

The stream source draws its gaps only while ``running`` is set
(``if (running && next_word < limit && next_word < word_count && !random_gap()) begin``
in ``tb/stream_source.sv``). The traffic starts at
``u_source.running = 1'b1;`` in ``run_frames``, behind the reset
(``#(6 * RING_PERIOD_NS);``), the status read, the shift of image A's 150
words and the commit. All of these are timed by the ring clock, whose
period is fixed (``localparam real RING_PERIOD_NS = 10.0;``), so the traffic
starts at 1,648.1 ns at every clock period. The sink, the calibration memory
and the frame store have by then spent one draw (the frame store two) for
every ``clk`` edge before that point, which is 1,746 draws at 943 ps and
1,976 at 833 ps. The measured window therefore sees a different stretch of
the same three sequences at each period.

Probe
-----

A copy of the bench outside the repository first counted the draws of each
model, which gave the edge counts in the table and showed no calibration or frame-store request taken
before the traffic starts. A second copy then seeded the three sequences
again just before ``u_source.running = 1'b1;``, with the same three lines
as at time zero (``u_cal.random_state = seed_state(seed, 3);`` and its
neighbours). With that change alone the count is 4,079 cycles at 0.7, 0.833,
0.943, 1.0 and 1.3 ns. The configuration commit crosses into the core on a
different ``clk`` cycle at each period, and this shows that it has no part
in the difference.

Conclusion
----------

The bench's traffic depends on simulated time, a known weakness of the
locked bench. The draws themselves are made on ``clk`` edges, but the sink,
calibration memory and frame store draw from time zero, and the traffic
starts after a configuration phase of fixed length in ns on the 10 ns ring
clock. The number of draws spent before the first stream word, and with it
the random backpressure of the whole run, therefore changes with the
``clk`` period. The RTL plays no part. A small-frame cycle count can be
compared only with one at the same period, and the 4,016 and 4,045 cycles
of r29 say nothing about the grade's throughput.

The ``workload`` test gave the same figures at 943 and 833 ps (12,585
cycles, 2.0000 pixels per cycle, first-word latency 23 cycles), since at
100% ready and valid and a fixed latency every draw has the same outcome.

Not checked
-----------

The other random tests (``tall``, ``core_reset``, ``ring_reset``,
``settings_change``, ``commit_shift``, ``escape``) use the same models and
also start after phases timed by the ring clock, but they were not run at a
second period. The grade's own patched tree was not in the working build
and was not rebuilt. The ECO tree's 4,045 cycles at 833 ps equal the
grade package's figure in r29. The cycle counts of the blanking phase that
follows the figure were not compared. A run at 0.5 ns, below every grade,
fails after the figure with the bench as locked and with the probe alike,
and this was not traced::

  BENCH FAIL status 0010 after the core reset before the blanking phase
