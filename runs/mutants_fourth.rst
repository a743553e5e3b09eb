Fourth mutant record: unit tests for the last survivors
=======================================================

The third record left eight mutant survivors that a test can reach: five that change only the timing or order of
requests and three that need stimulus the bench did not have. Each now fails a unit testbench of the module that it
changes, and each of these tests passes on the clean RTL. The design was not changed. The three equivalent mutants
(engine 25, 97 and 108) stay as the third record explains them.

The testbenches are in ``tb/unit/survivors`` and are built by Verilator (``verilator --binary --timing``), as the other
unit tests are. Each mutation is a sed script that writes one RTL file into a copy under ``build/survivors``. The run
script builds each testbench once on the clean RTL and once for every mutant with the copy in place of the file. It
fails unless the test passes on the clean RTL and fails on the mutant, and also when a sed script no longer changes
its file. A mutant that acts in one instance or one index is limited to it in the copy (lane 0, history port 1, queue
entry 3, engine 1's count), as the sign-off command's mutants are. The lanes are tested at the engine's own
parameters, two lanes of one entry behind one start, beat and result port.

Five checks follow a rule that the documents state. The other three survivors (top 4, top 8 and top 96) change an
order on which the documents are silent. The interface specification leaves the order between engines on AR and AW
free ("Requests that meet"), and neither document gives the order of the lanes' history ports, of the tracker's
memory requests or of the mover's restores. Their tests hold the module to the rule that its RTL states in a
sentence, quoted in the table.

Two tests drive a port in a way that the engine itself does not. The engine's tracker takes every lane result, so
there engine 101 only delays a decision. The result port of the lanes is a valid/ready port, and the unit test holds
it, which makes the credit count visible as the number of candidates the lanes take. In the same way the tracker
test plays the context unit and holds restore beats more often than a save read would. For top 90 a second test
drives the whole engine as the mover does. There a restore beat held behind a save read writes its even half into
the macro of the beat behind it, and the next save shows the damage.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 11 27 34 28

   * - survivor
     - behaviour that the mutation changes
     - test
     - evidence
   * - engine 101
     - bit 1 of ``flight_kept`` set in lane 0. The lane counts two more decisions in flight than it has, so it stops
       deciding while one result waits in its queue instead of four
     - ``tb_lanes_ports +test=stall``. The result port is held for 400 cycles while starts are offered. Each lane
       has one entry and ends in a four-entry result queue, and the lanes have one output register (Skerry-LDM
       specification, "Verifier lanes", lane pipeline), so the lanes must take 2 x (4 + 1) + 1 = 11 candidates.
       Every result is then checked
     - mutant: "with the result port held the lanes took 9 candidates, expected 11" at seed 1, and a fail at seeds 1
       to 8. Clean: 11 candidates, pass at seeds 1 to 8
   * - engine 96
     - every start also competes for history port 0, where an odd-line start that needs one line offers the next
       even line, which no entry needs
     - ``tb_lanes_ports +test=reads``. 3,000 candidates with the engine's available length of 32 to 64 bytes, a
       quarter of them at a line start with exactly 32 bytes, and random stalls on every port. A lane reads the
       anchor's bytes ("Verifier lanes"), so every line read must hold bytes of a candidate in flight
     - mutant: "history port 0 read line 318, which no candidate in flight needs" at seed 1, fails at seeds 1 to 8.
       Clean: 5,975 reads for 3,000 candidates, pass at seeds 1 to 8
   * - top 4
     - bit 0 of the index constant of entry 0 (or of entry 1) inverted in the round robin of history port 1, so
       that entry counts as above or below the last winner by mistake
     - ``tb_lanes_ports +test=order``. Port 1 is held while lane 1's line is on offer, lane 0 asks for its first
       line as an entry and wins it, and then lane 1's second line must go before lane 0's second line. The rule is
       that of the lanes' RTL, "the starts have the highest indexes, so they join the round robin at its root", with
       its pick "over the requests above the last winner" first
     - both indexes: "port 1 served line 219 of lane 0 again before line 179 of lane 1, which came after the last
       winner" at seed 1, fails at seeds 1 to 8. Clean: lines 177, 217, 179, 219, pass at seeds 1 to 8
   * - top 8
     - ``favour_issue`` held at 0, so a candidate read gives way to a slice request every time
     - ``tb_tracker_ports +test=arbiter``. 300 hits with one to four candidates each, a slice request always
       waiting, the lanes and the memory modelled. The tracker's RTL states its request arbitration as
       "alternating when both wait", and every anchor must retire with its record
     - mutant: "with a candidate read and a slice request waiting, the slice request won twice in a row" from cycle
       21 at seed 1, and no candidate read against 44,822 slice requests in 60,000 cycles. Clean: 717 candidate
       reads, 100 records, pass at seeds 1 to 8
   * - top 90
     - ``restore_even_macros`` loaded in every cycle, so a restore beat that the context unit holds names the
       macros of the beat behind it
     - ``tb_tracker_ports +test=restore``. An aligned image and one at a 16-byte offset (2,049 beats) with the
       context side holding a beat in a third of the cycles. An offered beat must keep its lines and data, because
       the payload holds still while valid is high and ready low (Skerry-LDM interface specification, introduction),
       and must name the macros of its halves ("Context interface")
     - mutant: "restore beat for lines 0 and 0, mask 11: macros 00000100 and 00000010, expected 00000001 and
       00000010" at seed 1, fails at seeds 1 to 8. Clean: pass at seeds 1 to 8
   * - top 90
     - as above, in the engine
     - ``tb_engine_restore``. A restore into the empty engine, a save of that stream with the restore of a second
       stream two lines behind it, and a release that saves the second stream, with a packet of 64 bytes after each
       restore. The save area holds the engine's SRAM halves as the context image (Skerry-LDM specification, "Stream
       switch"), so each saved image must be the restored one with the packet in history lines 0 and 1
     - mutant: "stream 1: line 2, even half saved as 657ce9f6..., restored as 213a0946..." at seed 1, line 3's half,
       and a fail at seeds 1 to 8. Clean: about 200 restore beats held behind a save read, pass at seeds 1 to 8
   * - engine 94
     - the condition of ``entry_available`` held at 1 for anchor queue entry 3, so an ended anchor there adds the
       last beat's byte count again while it waits
     - ``tb_front_queue``. 24,000 bytes in packets of 1 to 300 bytes. Every anchor that lands in entry 3 ends its
       packet 32 to 63 bytes after its position, the queue is held at random, and every resolved entry must show
       the available length min(64, E - p) (Skerry-LDM specification, "Verification and records")
     - mutant: "anchor 3 in entry 3, position 220, packet end 262: available 64, expected 42" at seed 1, fails at
       seeds 1 to 8. Clean: 342 anchors, 22 of them ending a packet in entry 3, pass at seeds 1 to 8
   * - top 32
     - bit 6 of engine 1's owed-record count inverted at the adder input, so the ordering reads as empty when
       exactly 64 records are owed
     - ``tb_record_owed``. Engine 1 owes exactly 64 records with the output held, then 100, then drains back to 64
       and rests there, and then all four engines run at random. No engine may read as empty while it owes a
       record, because its records leave before the switch completes (Skerry-LDM specification, "Switches")
     - mutant: "engine 1 reported empty with 64 records owed" at seed 1, fails at seeds 1 to 8. Clean: pass at seeds
       1 to 8
   * - top 96
     - the condition that records the last winner of the mover's restore arbiter inverted, so the last winner is
       taken in the cycles without a grant
     - ``tb_mover_restore``. Three rounds of four restores that start within 24 cycles of each other, against a
       scheduler that takes a burst in a third of the cycles. The rule of the mover's round robin in its RTL is
       "the requester after the last winner goes first", and each engine's bursts must cover its save area in
       order without crossing 4 KB
     - mutant: "restore burst granted to engine 2 with requests 1110 after engine 3, expected engine 1" at seed 1,
       fails at seeds 1 to 8. Clean: 99 bursts, 84 of them granted among several waiting, pass at seeds 1 to 8

The whole set, ``tb/unit/survivors/run.sh`` at commit 1357d7a, took 6 minutes 20 seconds at two compile jobs beside
the release sign-off. Its last line was "survivor tests: PASS, 10 tests pass on the clean RTL and fail on their
mutant", and each mutant gave:

::

    engine101: mutant engine101 caught (+test=stall +seed=1)
        ERROR cycle 400: with the result port held the lanes took 9 candidates, expected 11
    engine96: mutant engine96 caught (+test=reads +seed=1)
        ERROR cycle 31: history port 0 read line 318, which no candidate in flight needs
    top4_entry0: mutant top4_entry0 caught (+test=order +seed=1)
        ERROR cycle 31: port 1 served line 219 of lane 0 again before line 179 of lane 1, which came after the last winner
    top8: mutant top8 caught (+test=arbiter +seed=1)
        ERROR cycle 21: with a candidate read and a slice request waiting, the slice request won twice in a row
    top90: mutant top90 caught (+test=restore +seed=1)
        ERROR cycle 14: restore beat for lines 0 and 0, mask 11: macros 00000100 and 00000010, expected 00000001 and 00000010
    top90_engine: mutant top90 caught (+seed=1)
        ERROR cycle 4722: stream 1: line 2, even half saved as 657ce9f6658ff248a243f0c5881829a2, restored as 213a094670976acd2722e2884b367c0f
    engine94: mutant engine94 caught (+seed=1)
        ERROR cycle 61: anchor 3 in entry 3, position 220, packet end 262: available 64, expected 42
    top32: mutant top32 caught (+seed=1)
        ERROR cycle 127: engine 1 reported empty with 64 records owed
    top96: mutant top96 caught (+seed=1)
        ERROR cycle 23: restore burst granted to engine 2 with requests 1110 after engine 3, expected engine 1

The script's own failure was shown once on the same commit, with the sed script of engine 101 replaced for the run
by one that adds only a comment. The test then passed on the copy, and the script stopped with status 1:

::

    engine101: clean RTL passes (+test=stall +seed=1)
    engine101: FAIL, the mutant passes (+test=stall +seed=1)
    survivor tests: FAIL

Reproducing
-----------

``tb/unit/survivors/run.sh`` runs every test, and ``tb/unit/survivors/run.sh top32 engine94`` runs the named ones.
The benches then stay in ``build/survivors/BENCH.clean`` and ``build/survivors/BENCH.TEST``, each run with
``+seed=N`` and, for the lanes and the tracker, ``+test=NAME``. The seeds 2 to 8 were run by hand on those builds. The
script is the entry point, because the Makefile includes ``scripts/checks.mk`` by name and no ``scripts/*.mk`` by
pattern, so a make target cannot be added without changing the Makefile.

Not run
-------

The sign-off command's mutant check was not run again. Its benches are the design's bench and the engine's extra
bench in the sign-off configuration, which this change leaves alone, so the sign-off still counts these eight as
survivors. The unit tests act on the RTL, while the sign-off's mutants act on one bit of the synthesized netlist, so
each mutation here was written by hand from the third record's description. No test was run at the gate level.
