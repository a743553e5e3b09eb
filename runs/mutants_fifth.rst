Fifth mutant record: the slice's two survivors
==============================================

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

Whole set
---------

``tb/unit/survivors/run.sh`` with every row at commit 4abd9d5, in an empty build folder, took about 8 minutes at two
compile jobs. The ten rows of the fourth record gave the same first failures as there, and the last line was:

::

    survivor tests: PASS, 13 tests pass on the clean RTL and fail on their mutant

Not run
-------

The sign-off command's mutant check was not run again, so it still counts the two as survivors. Its benches are the
design's bench and the engine's extra bench, which this change leaves alone. Each mutation here was written by hand
in the RTL from the check's description and the elaborated mux, and no test was run at the gate level.
