Mutant runs and a seed-independent bench
=========================================

The mutant check at the engine level caught 23 of the 30 mutants drawn over all modules, against 26 needed, and
the top-level check met its bar with no margin (26 of 30). Once the R channel was registered at the pins, the top
fell to 24 of 30. Two causes were found. Some of the earlier catches came from one run that sat at the edge of its
anchor rate and failed on the unchanged design at other seeds. The new tests for the window limit and for the
record ordering queue also needed traffic that no run produced.

Runs that depended on the seed
------------------------------

The gate-level check reseeds ``$urandom``, so every run has to pass at any seed. A sweep of 16 to 64 seeds on the
RTL showed four faults in the bench, none in the design:

============ =============================================== ======================================================
run          seen                                            fix
============ =============================================== ======================================================
reset_ctrl   5 of 16 seeds: one anchor dropped on a full     a quarter of the cycles without input, the first
             anchor queue, then a missing record, with or    packet of each stream included
             without the record hold
switches     2 of 16 seeds: ``engine 0 state b2, expected    the resident streams are polled until they settle;
             sid 40 resident``, read while the last switch   the end of every data run also waits until no engine
             had not yet started                             shows a switch in progress
reuse        1 of 16 seeds: an anchor dropped on a cold      gaps also in the first packet after a switch, which
             slice, because the first packet after a switch  the bench had kept at full rate for the switch-time
             ran at the full rate                            figure
reuse        2 of 64 seeds: a written bucket compared 4      the memory counts as drained only after 500 cycles
             cycles before its last write-back               without a new AR or AW
============ =============================================== ======================================================

::

    bench error: sid 42: record 17 missing: 0000000000002a2c00001baa0000278b (cycle 4596)
    bench error: 1 anchors dropped on a full anchor queue where every stream is checked exactly (cycle 5065)

    memory: cycle 17413 AW 000000200003ac00 ID 01, 2 beats
    bench error: bucket at 000000200003ac00 is 2030...1549, expected 40f0...1549 (cycle 17409)

Afterwards all 12 runs passed at each of 32 seeds, in 9 to 10 s for the set in Verilator.

New stimulus
------------

The reset_ctrl run now holds every candidate read (memory mode ``HOLD_DATA``, the streams' data ranges) for 4,000
cycles after port 0 has taken 2 KB. Probes still return, so anchors enter the trackers and each engine's input has
to stop at the oldest unretired anchor, 16 KB back. Ports 0 and 1 stop at 18,257 and 17,948 bytes until the reads
are let go. After the release the records wait for 2,000 cycles, so each ordering queue holds more than 16
records. The memory run adds ``STALL`` to two more of its five memory behaviours, so an engine read meets a full
AR path more often. The switches run reads every stream back while it runs, and reset_ctrl reads ENTRY_DATA_LO
back, which closes two coverage gaps.

Figures
-------

================= ======================== ========================= ===========================
level, draw       before                   after                     needed
================= ======================== ========================= ===========================
engine, all       23 of 30                 25 of 30                  26
engine, control   15 of 20                 15 of 20                  14
top, all          26 of 30 (24 on new RTL) 27 of 30                  26
top, control      17 of 20 (16 on new RTL) 17 of 20                  14
================= ======================== ========================= ===========================

Caught now that were not before: the tracker's ``oldest_valid`` (reset_ctrl, the window limit), the lanes'
``same[0]`` line choice (reset_core, a hang at this seed, not at every seed), the record queue's ``port_addr[5]``
(reset_ctrl, record hold), the scheduler's AR ready in the read grant and its B steering of ``pending_head``
(memory, with more AR stalls). Two top mutants, the context's ``clear_row`` end in engine 2 and the slice's
``near_tag[2]``, had been caught before only through an anchor drop at full input rate. The memory and workload
runs now catch them. The engine level stays one short of its bar.

::

    engine  OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    top     PASS  mutants  2 of 2 items passed, 1583 s

Not reached
-----------

At the engine level, ``start_previous`` of the engine's BIST start cannot be reached through the top, whose own
edge detector sends one-cycle pulses. The constant in ``select_anchor`` only changes bytes of a lane that owns no
entry, which no compare uses. Three mutants act on one tracker slot or one pair of ways. These are slot 43's
contribution to ``pick_valid``, slot 46's ``candidate_count``, and one pair's age order in ``order_newer``. Each
shows only when that slot or way pair meets an anchor with several candidates, or the last anchor before a
switch, which the generated cases give by chance. At the top, ``favour_issue`` and the lanes' round-robin
constant only change the order of requests. The ordering's ``owed`` count needs a stream to leave an engine with
records still queued, and then reach another engine and give a record first.
