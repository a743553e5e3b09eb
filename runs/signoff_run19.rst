Sign-off run19
==============

run19 lays out and signs off the slice's mended write-back buffer (commit e94825b) at both levels. It is a new
layout of both levels from an empty build folder at eight threads (``make THREADS=8 gds-engine views-engine
final-checks-engine``, then ``gds-top final-checks-top``), on a build machine on which each level took 8 and 22
minutes. No ECO script or patch of an earlier layout exists in the tree: the top's three ECO rounds are the flow's
own stage and ran again on this layout.

The fault
---------

The slice's fill from the write-back buffer (4a9de54) let a lookup of the bucket held in the buffer become a fill at
compare and evict a dirty row into the buffer there. A fill of a probed bucket was selected with ``!writeback_busy``
alone, so a fill selected while such a lookup stood at the read register reached compare two cycles behind it and
loaded the buffer again while the lookup's write-back still had its second beat to send. That write-back then
carried one beat of another bucket: at the pins, a bucket written with another bucket's tag, or with tag 0 and no
row valid or dirty, and on the engine's ``mw_`` port three beats for two write-back requests.

e94825b registers at the macro read stage whether a lookup or replay matches the bucket in the buffer
(``victim_ahead``), and a fill is selected only while that flag and ``writeback_busy`` are low. On a select cycle
only the read register can hold an operation, so no operation can load the buffer between a fill's select and its
compare. The fill from the buffer itself checks ``writeback_busy`` at the read register, one cycle before its
compare, and nothing else loads the buffer. The engine gains one flop (22,333).

Directed runs
-------------

========================================= ================================================ ========================
run                                       97630fd's slice                                  e94825b
========================================= ================================================ ========================
``writeback_stall`` (top-level bench)     fails at cycle 3,158: ``write-back to bucket     pass, 31,806 cycles,
                                          000000200103f8c0 carries tag 02b, row valid 1,    1,947 write-backs
                                          dirty 1, expected tag 00f``; 115 errors, then    checked
                                          no progress for 12,000 cycles
``writeback_reload`` (slice bench,        fails at cycle 273: ``write-back of bucket e03   pass, 3,070 cycles
``tb/unit/survivors/run.sh --bench        carries tag 000, row valid 0, dirty 0``; at the
slice``)                                  end 5 beats for 3 write-back requests
========================================= ================================================ ========================

``writeback_stall`` runs two bench-made streams of 48 KB on ports 0 and 1 with tables of 2^16 buckets, W taken in
15% of the cycles (memory model mode ``SPARSE_W``), and stream bytes in which two windows in three name one of two
buckets of one slice row, so that lookups take their fill from the write-back buffer or wait behind it while other
anchors miss and evict. It failed on the old slice at all 24 values of ``+writeback_data`` and at six simulator
seeds, and passed on the mended slice at all of them. The same pattern on four ports failed 15 to 19 of 20 seeds;
no four-stream run of the bench caught the fault, and random ``workload_dram``-like streams caught it about one run
in three. Every run of the top-level bench now checks each write burst into a hash table at the pins: two full
beats at a bucket address, that bucket's tag, row valid and dirty set, bits 511:409 zero, and way valid bits that
agree with the insert pointer. All 23 runs of ``tb/run_bench.sh`` pass with it on e94825b; on the old slice every
run but ``writeback_stall`` passes, so it is this check, not the earlier ones, that sees the fault first. The check
does not look at the ways' contents, so a write-back with the right header and stale ways would pass it.

``writeback_reload`` drives the slice alone: four rounds in which a lookup from the queue is filled from the buffer
and a fill is released 0 to 3 cycles after the lookup is selected, and eight in which the lookup is set aside behind
the buffer's held write-back whose beats are then let go 0 to 7 cycles later. One of those rounds reproduces the
fault's own cycle order. It failed at seeds 1 to 12 on the old slice and passed at 1 to 12 on the mended one; the
bench's runs ``aside`` and ``victim`` pass at seeds 1 to 8 with its new checks, and the survivor tests still kill
slice 24 and 107. CI runs both in the step ``directed_runs``.

The mend moved only the dense figures (the default seed, reads 40 to 80 cycles after the AR, B 20 to 50 after the
last W beat): one anchor per 32 bytes 594 of 687 looked up (588 before; 563 to 610 over seeds 1 to 8, 562 to 602
before), one per 16 bytes 535 of 1,328 (561 before; 484 to 572, 497 to 554 before). The workload's 31.97 and 31.96
bytes a cycle with no anchor dropped, the switches run (mean 3,641, maximum 7,321 cycles) and ``scripts/switch_time``
(restore 1,587 to 2,282, first use 1,356 to 2,405 cycles) are unchanged.

Layout
------

============== ========== ========== ========== ========== ===========================================
level          placed     routed     hold       DRC        notes
============== ========== ========== ========== ========== ===========================================
ldm_engine     +18.66 ps  +9.80 ps   +7.77 ps   0          85,564 synthesized cells, 22,333 flops
skerry_ldm     +26.07 ps  +1.35 ps   +2.43 ps   0          after three ECO rounds; routed -67.60 ps
============== ========== ========== ========== ========== ===========================================

The top's routed layout missed setup by 67.60 ps (TNS -3,358 ps) on the stream inputs into band 1's capture
registers, as trial t28 did; the ECO rounds took it to -13.05, -4.97 and, after the threshold-voltage step (836
cells to SLVT), +0.83 ps, and +1.35 ps on the final extraction. Hold after that step is +2.43 ps at FF. Two logic
cells of the top (``_063110_``, ``_063119_``) stand in channel 0 (``signoff/pending``). The top's registers sit at
744.3 to 771.9 ps of insertion (skew 27.6 ps), its SRAMs at 764.9 to 795.6 ps.

Sign-off
--------

The engine ran first, then the top, each whole, from worktrees of their commits on the same build folder::

    signoff run -j 8 --record signoff/ldm_engine.toml --out build/signoff/ldm_engine      # at d760d98
    signoff run -j 12 --record signoff/skerry_ldm.toml --out build/signoff/skerry_ldm     # at 2ac4195

d760d98 holds the mend and the documents; b46a321 adds the two directed runs and the write-burst check to the
benches, and the commits from there to 2ac4195 change only documents, records and pictures. The engine's whole run
therefore ran its bench without the write-burst check; its lock, design and bench checks ran again at b46a321
(``--only lock,design,bench``) and all three passed, the bench 15 of 15 items. The top's whole run read the
engine's PASS report of d760d98 for its check of the levels.

ldm_engine
~~~~~~~~~~

SIGNOFF PASS in 4,593 s at ``-j 8``::

    PASS  slack        54 of 54 items passed, 1701 s
    PASS  power        3 of 3 items passed, 2413 s
    PASS  drc          3 of 3 items passed, 3731 s
    PASS  ir           2 of 2 items passed, 3805 s
    PASS  routing      6 of 6 items passed, 4208 s
    PASS  mutants      2 of 2 items passed, 4410 s
    SIGNOFF PASS ldm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +18.22 ps at SS (``cx_data_addr[18]`` to its port register), hold +7.48 ps, power 119.16 mW, IR drop 0.62% on
VDD (4.32 mV) and 0.56% on VSS, 85,554 synthesized cells. Lines 99.7%, branches 98.9%. The mutant check caught 28
of 30 (93.3%) and 15 of 20 in control logic (75%), 90.0% and 75% by the design's own bench alone; its survivors (24,
26, 95, 97, 98, 103 and 107) are those of run18, and ``make survivor-tests`` still kills or explains each.

skerry_ldm
~~~~~~~~~~

SIGNOFF PASS in 15,713 s at ``-j 12``, at 2ac4195 on run19's layout and the engine's PASS report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 135 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  bench        16 of 16 items passed, 313 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  rtl          6 of 6 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 631 s
    PASS  crossings    7 of 7 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  placement    4 of 4 items passed, 4954 s
    PASS  grid         7 of 7 items passed, 5823 s
    PASS  power        4 of 4 items passed, 6185 s
    PASS  parasitics   3 of 3 items passed, 6562 s
    PASS  electrical   19 of 19 items passed, 6563 s
    PASS  slack        54 of 54 items passed, 6568 s
    PASS  corners      14 of 14 items passed, 6568 s
    PASS  drc          3 of 3 items passed, 9266 s
    PASS  ir           2 of 2 items passed, 9563 s
    PASS  lvs          7 of 7 items passed, 12232 s
    PASS  macros       19 of 19 items passed, 12616 s
    PASS  exceptions   3 of 3 items passed, 14571 s
    PASS  clocks       24 of 24 items passed, 14572 s
    PASS  constrained  26 of 26 items passed, 14572 s
    PASS  sdc          30 of 30 items passed, 14574 s
    PASS  routing      6 of 6 items passed, 15713 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS skerry_ldm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +1.504 ps at SS in func and mbist (``m_axi_awready`` into the memory port's ``address_sent[2]``), +91.2 ps at
TT and +138.2 ps at FF; hold +2.445 ps at FF (``in2_data[56]`` into band 2's capture register), +5.2 ps at TT and
+6.6 ps at SS; shift meets setup by 4.97 ns. Power 573.95 mW at TT on the workload run (541.1 mW of it in the
macros, each engine counted at the 119.2 mW of its own run), IR drop 1.85% on VDD (13.0 mV, at the read buffer's
second register file) and 1.71% on VSS. 43,771 synthesized cells at the top, 1,434,075 um of wire. The equivalence
check proves the top's netlist equal to its RTL. The mutant check caught 28 of 30 (93.3%) and 17 of 20 in control
logic (85%); its survivors (6, 9, 90, 96 and 108) are those of run18, which ``mutants_fourth.rst`` and
``mutants_fifth.rst`` kill. ``--record`` wrote the top's rows of ``runs/signoff.csv``; against run18's they differ
in power (573.95 against 570.21 mW), setup (1.504 against 4.108 ps), hold (2.445 against 5.874 ps), wire length and
the sign-off bench's dense figures (510 against 507 of 1,328 anchors looked up).

An earlier whole run of the top at b46a321 on the same layout was stopped after some 9,100 s, before its verdict;
the 18 checks that had ended then had passed with the same timing figures.

Target scripts
--------------

Every target script passed (``build/signoff/targets.failed`` empty), run from the checkout at d760d98 while the
engine's whole run went on:

- flow reports of both levels; floorplan checks (engine 62.6% at the floorplan and 64.7% placed, channels 11.56 and
  12.00 um, the channel row in ``signoff/pending``); collar rule (engine 1,388 inputs and 1,152 outputs, top 1,136
  and 768); SLVT share (7.5% engine, 9.2% of 498,489 routed cells of all levels); scan chains (72, longest 1,396 in
  the engine and 1,500 at the top, shift simulation 1,596 and 1,700 cycles); the four-state reset run; the BIST
  simulation on the routed netlists (4,494 cycles, 8 of 8 runs); the scan lists and the BIST map.
- flat timing across both levels::

    func   slow  setup  WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  worst     1.35  tenth    10.71  (top final, engine final)
    func   slow  hold   WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  worst     7.00  tenth    14.15  (top final, engine final)
    func   fast  hold   WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  worst     2.43  tenth     7.08  (top final, engine final)

  mbist gives the same figures and shift meets setup by 4,974 ps.
- clock reports: engine registers 397.0 to 434.8 ps (skew 37.9 ps), its SRAMs 411.0 to 441.6 ps; top registers 744.3
  to 771.9 ps (skew 27.6 ps), its SRAMs 764.9 to 795.6 ps, the engines' clock pins 293.0 to 310.5 ps; ``lite_clk``
  779.5 to 785.7 ps.

The project's own equivalence proof of the final netlists (``EQUIV_STAGE=final``) passed at both levels, the engine
in 30 s and the top in 11 s.

Rebuild from a clean checkout
-----------------------------

A clean checkout of 2ac4195 with an empty build folder, ``make THREADS=8 gds-engine views-engine
final-checks-engine gds-top final-checks-top``, took 40 minutes beside the top's whole run (engine 14, top 26) and
gave both levels' GDS equal record for record to run19's but for the dates, and the same DEF, netlist, engine
views and, but for its date line, SPEF.

Not run
-------

No ``--release`` run and no hand-off (``make handoff``) were made from run19.
