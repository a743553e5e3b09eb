Fifth mutant record: the slice's two survivors and top survivor 108
===================================================================

The engine's whole sign-off run at commit 448bf47 (run18) left two new mutant survivors, both in the hash-table
slice. The same two had survived in run17 at 98120d9. Each now fails a unit testbench of the slice at its own ports,
and each test passes on the clean RTL. The design was not changed.

::

    survivor 24: rtl/engine/ldm_slice.sv:489: bit 3 of the value after 'if (replay_done) begin' stuck at 1, in the
                 logic of u_slice.aside_valid (Yosys's $mux, pin Y, bit 3 of 4)
    survivor 107: rtl/engine/ldm_slice.sv:514: 'install_write || victim_fill' inverted, in the logic of
                 u_slice.victim_valid

The testbench is ``tb/unit/survivors/tb_slice_ports.sv``, built by Verilator and run by ``tb/unit/survivors/run.sh``
as the fourth record describes. It drives the slice alone. The anchor queue is played at the engine's offsets, the
tracker's slots are handed out in turn, and a memory serves each probe after every write-back ahead of it, so a probe
returns the written bucket as the interface specification requires ("Requests that meet", slice write-back and
probe of one bucket). A probe's fill is offered as the tracker offers it, one at a time and held until taken. The
slice is cleared through the context port first. Every result is checked against a sequential table built in queue
order: slot, position, key, the count and each candidate, newest first (Skerry-LDM specification, "Hash table and
slice cache"). A lookup whose row holds its bucket must not miss, and a lookup must end within 2,000 cycles of the
last one served.

Reading of survivor 24
----------------------

The mutant check elaborates the RTL with Yosys's ``proc``. On the slice elaborated the same way, the ``$mux`` of
line 489 (``$procmux$187``, select ``replay_done``) drives nothing but the B input of the reset mux in front of
``aside_valid``. Its bit 3 stuck at 1 therefore sets ``aside_valid[3]`` in every cycle out of reset, whatever the
head and whether or not a replay is done. The sed script ``slice24`` writes exactly that, a last assignment
``aside_valid[3] <= 1'b1`` in the non-reset branch. The narrower reading, in which only a replay done at head 3
leaves entry 3 set, is kept as a second row, ``slice24_head``. The test kills both.

In either reading, entry 3 stays valid with the key of the last lookup set aside there. Before the fourth set-aside that
key is the unreset register's start value, zero in Verilator, which names row 0, a row the test never uses. Every later
lookup of that row then matches the set-aside list at compare, is set aside with its slot and is done again a few cycles
later. The candidates stay right, because lookups of one row keep their order, so the engine's bench sees only a delay.
What changes at the ports is the order of the results. A lookup of a row with no probe outstanding and no lookup set
aside is not set aside (Skerry-LDM specification, "Ordering rules", "Slice and tracker"), so it commits at compare, and
no later lookup can be served before it.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 11 27 34 28

   * - survivor
     - behaviour that the mutation changes
     - test
     - evidence
   * - engine 24
     - ``aside_valid[3]`` held at 1, so after the set-aside list has gone round once, every lookup of the row of its
       entry 3 is set aside with nothing outstanding and is served after the lookup behind it
     - ``tb_slice_ports +test=aside``. Twelve rounds, each of four fresh rows looked up twice, so that the second
       lookups wait behind the probes and fill entries 0 to 3 in turn. Once the slice is idle, each of the four rows is
       looked up again, each followed by a row not used before. A lookup is counted free when no earlier lookup of its
       row is still without its final result and no write-back beat was offered in that cycle or the 8 before it. No
       later lookup's first result may come before that of a free lookup
     - mutant: "lookup 14 (row 180) had no probe outstanding and no lookup set aside on its row, yet lookup 15 (row 184)
       was served first" at seed 1, fails at seeds 1 to 8, in both readings. Clean: 192 lookups, 96 probes, 36 lookups
       legitimately served after a later one, pass at seeds 1 to 8
   * - engine 107
     - the fill condition of the ``victim_valid`` clear inverted. The buffer is then dropped by any operation that names
       its bucket at compare and is not a fill, and no longer by a fill. A lookup of that bucket set aside while the
       buffer's beats are sent, a replay that stays, or the copy of the queue head that the pipeline carries between
       selections each drop it, so the next lookup of the bucket misses and probes DRAM
     - ``tb_slice_ports +test=victim``. Twelve rows, each with ten lookups that take two buckets of the row in turn
       (three in four lookups switch), two in three of them followed by a pause of 0 to 79 cycles, and one in three by a
       lookup of a fresh row. Three in four write-backs have their beats held for 8 to 67 cycles. A lookup of the bucket
       that the slice last wrote back, while that bucket is not in the slice, takes its fill from the write-back buffer
       (Skerry-LDM specification, "Hash table and slice cache", and "Slice and tracker"), so no probe may name the
       bucket of the last write-back
     - mutant: "probe of 002d41c0c0 for lookup 3, the bucket that the slice last wrote back" at seed 1, fails at seeds 1
       to 8. Clean: 154 to 173 lookups, 58 to 77 probes, 71 to 86 write-backs and 59 to 74 fills from the write-back
       buffer over seeds 1 to 8, pass at seeds 1 to 8

The rows of ``run.sh`` for these mutants, on the commit that adds them::

    slice24: clean RTL passes (+test=aside +seed=1)
    slice24: mutant slice24 caught (+test=aside +seed=1)
        ERROR cycle 123: lookup 14 (row 180) had no probe outstanding and no lookup set aside on its row, yet lookup 15 (row 184) was served first
        ERROR cycle 301: lookup 26 (row 239) had no probe outstanding and no lookup set aside on its row, yet lookup 27 (row 188) was served first
    slice24_head: clean RTL passes (+test=aside +seed=1)
    slice24_head: mutant slice24_head caught (+test=aside +seed=1)
        ERROR cycle 123: lookup 14 (row 180) had no probe outstanding and no lookup set aside on its row, yet lookup 15 (row 184) was served first
        ERROR cycle 301: lookup 26 (row 239) had no probe outstanding and no lookup set aside on its row, yet lookup 27 (row 188) was served first
    slice107: clean RTL passes (+test=victim +seed=1)
    slice107: mutant slice107 caught (+test=victim +seed=1)
        ERROR cycle 151: probe of 002d41c0c0 for lookup 3, the bucket that the slice last wrote back
        ERROR cycle 217: probe of 002d4180c0 for lookup 4, the bucket that the slice last wrote back
    survivor tests: PASS, 3 tests pass on the clean RTL and fail on their mutant

Lookup 14 is the first round's lookup of the row that filled entry 3, and lookup 15 the fresh row behind it. The
first failing lookup of every seed is the same lookup 14, at cycles 115 to 133. The seeds 2 to 8 were run by hand on
the builds that ``run.sh`` leaves in ``build/survivors`` (``slice.clean``, ``slice.slice24`` and so on).

Survivor 107 was also traced on a copy of the mutant with a print at each drop of the buffer, seed 1. With the
beats held, 18 drops came from the pipeline's copy between selections (no valid operation), 3 from a lookup set
aside and 36 from a replay that stayed. With the holds taken out of the test the mutant still fails at seeds 1 to 4, so
the kill does not rest on the holds alone.

Top survivor 108
----------------

The top's whole sign-off runs at 98120d9 (run17) and 448bf47 (run18) left the same five survivors. Four of them are
the mutants that the fourth record kills as top 4, top 8, top 90 and top 96, renumbered and with their lines moved by
later edits. Survivor 6 inverts bit 0 of the constant in ``CHOICE_BITS'(i) > last_winner`` (``ldm_lanes.sv``, line
281), survivor 9 holds ``favour_issue`` at 0 (``ldm_tracker.sv``, line 690, was 692), survivor 90 holds ``queue_pop``
at 1 as the condition in front of ``restore_even_macros`` (``ldm_tracker.sv``, line 245, was 247) and survivor 96
inverts ``ar_any && ar_slice_ready`` in front of ``ar_last`` (``ldm_mover.sv``, line 349, was 345). The sed scripts
of those rows still write exactly these changes. The fifth is new:

::

    survivor 108 (control): rtl/engine/ldm_engine.sv:334: u_engine2.cx_req_save stuck at 1

It is not the engine's survivor 108 of the third record, the lane's ``current`` held at 1, which is equivalent.

The flop ``cx_req_save`` drives the engine's port and the context unit's ``save_expected``. Held at 1, every request
of engine 2 asks for a save, also when the engine holds no stream: the first packet after reset, the first after a
release-only request and the first after a discard. The mover takes the bit as its save job, so it would write the
SRAM halves of an empty engine over the save area of ``cx_req_old_sid``, which names the unreset ``stream_id`` or the
stream given up before. In the engine, a clear at first use waits for a save command marked last.

The sed script ``top108`` renames the flop ``cx_req_save_held`` and drives the port with
``cx_req_save_held || (engine_id == 2'd2)``, so both readers see 1. The top ties ``engine_id`` of ``u_engine2`` to 2,
so the copy acts in exactly the engine that the mutant names. The bench takes ``+engine=N`` for its ``engine_id``
and ``rd_engine``, 3 unless given, and the mutant build passes at engines 0, 1 and 3.

The test is a second run of ``tb_engine_restore``, which drives the whole engine as the mover does. Four streams are
used. Streams 0 and 2 are at first use, so their restore is a ``cx_clear``, and stream 3 is not enabled, so its
request is answered with ``cx_discard``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - step
     - input
     - request expected
     - answer
   * - 1
     - packet of stream 0 after reset
     - save 0, load 1 (20)
     - clear
   * - 2
     - ``cx_release`` with no beat
     - save 1 (20), load 0
     - save of stream 0
   * - 3
     - packet of stream 1
     - save 0, load 1 (21)
     - restore of 1,024 beats
   * - 4
     - packet of stream 3
     - save 1 (21), load 1 (23)
     - save of stream 1, then ``cx_discard``
   * - 5
     - packet of stream 2
     - save 0, load 1 (22)
     - clear
   * - 6
     - ``cx_release`` with no beat
     - save 1 (22), load 0
     - save of stream 2

The interface specification gives the rule in its context interface table. ``cx_req_save`` is 1 when the engine
holds a resident stream to save, ``cx_req_load`` is 0 for a release only, after which the engine is empty, and on
``cx_discard`` the engine stays empty and its next packet start is a new request (also Skerry-LDM specification,
"Stream switch"). Every request is checked at the port for its save and load bits, the stream it saves and the
stream it loads. The bench then saves whenever the request asks, as the mover does, into a spare slot if no stream is
resident, so a wrong request does not end the run. Each saved image must be the restored one, zeros for a cleared
stream, with the packet in history lines 0 and 1. A request that does not come within 50,000 cycles fails the run.

.. list-table::
   :header-rows: 1
   :widths: 11 27 34 28

   * - survivor
     - behaviour that the mutation changes
     - test
     - evidence
   * - top 108
     - ``cx_req_save`` held at 1 in engine 2, so a request of the empty engine asks the mover to save a stream that
       the engine does not hold
     - ``tb_engine_restore +test=empty +engine=2``. The six steps above. No request may ask for a save while no
       stream is resident
     - mutant: "first packet after reset: switch request save 1 load 1, expected 0 1" at cycle 16, then the same
       after the release and after the discard, three errors at every seed 1 to 8. Clean: 6,114 to 6,268 cycles,
       pass at seeds 1 to 8

The rows of ``run.sh`` on the commit that adds the test (ae975de)::

    top108: clean RTL passes (+test=empty +engine=2 +seed=1)
    top108: mutant top108 caught (+test=empty +engine=2 +seed=1)
        ERROR cycle 16: first packet after reset: switch request save 1 load 1, expected 0 1
        ERROR cycle 3092: first packet after the release: switch request save 1 load 1, expected 0 1
    survivor tests: PASS, 1 tests pass on the clean RTL and fail on their mutant

The whole log of the mutant at seed 1 ends::

    ERROR cycle 6076: first packet after the discard: switch request save 1 load 1, expected 0 1
    engine restore run, seed 1: 9203 cycles, 3 errors
    FAIL

Seeds 2 to 8 were run by hand on ``build/survivors/engine.clean`` and ``build/survivors/engine.top108``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - seed
     - clean RTL
     - mutant, cycles of the three errors
   * - 1
     - pass, 6,193 cycles
     - 16, 3,092, 6,076
   * - 2
     - pass, 6,266 cycles
     - 16, 3,144, 6,137
   * - 3
     - pass, 6,175 cycles
     - 16, 3,055, 6,048
   * - 4
     - pass, 6,114 cycles
     - 16, 3,067, 6,016
   * - 5
     - pass, 6,268 cycles
     - 16, 3,097, 6,094
   * - 6
     - pass, 6,234 cycles
     - 16, 3,108, 6,073
   * - 7
     - pass, 6,209 cycles
     - 16, 3,106, 6,103
   * - 8
     - pass, 6,213 cycles
     - 16, 3,109, 6,064

The bench's first run is unchanged for ``top90_engine``. It still draws the images of two streams only, so its random
values are the same, and its mutant still fails first with "stream 1: line 2, even half saved as 657ce9f6...,
restored as 213a0946..." at cycle 4722. That run also catches top 108 when it is run as engine 2, on its first
request, but its row runs as engine 3.

Whole set
---------

``tb/unit/survivors/run.sh`` with every row at commit 4abd9d5, in an empty build folder, took about 8 minutes at two
compile jobs. The ten rows of the fourth record gave the same first failures as there, and the last line was:

::

    survivor tests: PASS, 13 tests pass on the clean RTL and fail on their mutant

With the row ``top108`` at ae975de the whole set took 4 minutes 48 seconds at two compile jobs, in the build folder
of the runs above rather than an empty one. Every earlier row gave the same first failures as before, and the last
line was:

::

    survivor tests: PASS, 14 tests pass on the clean RTL and fail on their mutant

Not run
-------

The sign-off command's mutant check was not run again, so it still counts the three as survivors. Its benches are the
design's bench and the engine's extra bench, which this change leaves alone. Each mutation here was written by hand
in the RTL from the check's description and the elaborated mux, and no test was run at the gate level. Why the top's
bench lets survivor 108 through was not traced.
