RTL repairs after run16
=======================

Six faults were found by driving the block at its ports against the specification, the interface specification and
the integration notes. Each is mended at its cause, and each has a directed run in the top-level testbench (the
engine's testbench for the fifth) that fails on the RTL of run16 (361de69) and passes on the repaired RTL. The
repairs add flops at the top, so a flop cut followed, and two new deep paths were registered after a trial layout.
No layout of the repaired RTL has been signed off yet.

Faults and repairs
------------------

Stream order across engines. A release was honoured at the start of any packet, a packet of the resident stream
included, and a packet already in the top's input port or in the engine's queue ran after the stream had gone to
another engine. A claim for a stream that was not free was retried after 16 cycles, so a freed stream went to
whichever claim came first. The top now marks every packet start that does not continue its port's open run
(``ldm_stream_order``), the mark travels with the beat on ``cx_release``, and the engine gives a stream up only
before a marked packet or once its input is empty. Each port's claims wait until the port that had the stream's
previous packet start has settled the claims it owed then, so waiting engines get a stream in the order in which
their ports took its packets.

Discarded streams. After ``cx_discard`` the engine kept dropping every packet of that stream until another stream
started, without asking the top again, so packets sent after a commit were lost and not counted. A discard now
covers the packet it was asked for, and the next packet start is a new request.

Control reset during a read back. The busy count of a read back was cleared only in a branch behind
``if (!cmd_pending)``, so a control reset in its three cycles left ``cmd_busy`` high for good. The table then held
the mover's reads and every save's position update, and the next command was answered without being carried out.
The count now ends first, and a read withdrawn meanwhile raises no done.

Open write bursts. The memory port counted a burst closed when its last beat entered the two-entry W pin register,
so a fifth AW could reach the pins. ``bursts_open`` now falls when WLAST is accepted at the pins, one cycle late
through a register because WREADY arrives late in the cycle.

``cx_busy``. The tracker's read-return register took every engine's beats, so ``cx_busy`` and the engine's drain
saw other engines' traffic. It now takes only beats whose ``rd_engine`` is its own.

Anchors dropped at a DRAM round trip. With B answered 100 to 200 cycles after the last W beat, four write-backs an
engine without B could not keep up with one eviction an anchor, a read held behind a write-back of its block stopped
every engine's requests, and a lookup of a row with a fill outstanding held every later lookup. The scheduler now
keeps eight write-backs an engine, holds reads in two entries of their own with a mask of the write-backs they wait
for, and the slice sets aside up to four such lookups and takes the write-back buffer as the fill of the bucket it
last wrote back.

Directed runs
-------------

============================== ============================================ =========================== ==========
run                            rule                                         361de69                     repaired
============================== ============================================ =========================== ==========
``order_release``              one stream on two input ports                fails: engines pass the     pass
                                                                            stream back and forth, no
                                                                            input for 12,000 cycles
``order_waiting``              same                                         fails: records at non-      pass
                                                                            anchor positions from 7,924
``discard_commit``             a commit enables its stream                  fails: no record, stops     pass
                                                                            after 12,000 idle cycles
``discard_reset``              same, in the recovery from a core reset      fails: no record of the     pass
                                                                            stream after its new commit
``ctrl_reset_readback``        a control reset alone keeps the core running fails: stale entry read     pass
                                                                            back at 5 of 22 switches
``write_bursts``               at most four write bursts open at the pins   fails: five open at cycle   pass
                                                                            2,198
``workload_dram``              no anchor dropped at the workload density    fails: 97 anchors dropped   pass, 0
``+busy_other`` (engine bench) ``cx_busy`` only for this engine's traffic   fails: high 57 of 400       pass
============================== ============================================ =========================== ==========

The memory model now checks the four-burst limit in every run. The engine bench's discard run expects one switch
request for each packet of the disabled stream. The runs are in ``tb/run_bench.sh`` and CI runs them in the step
``directed_runs``. ``discard_reset`` came later: on a copy of its tree with
361de69's RTL it stops after 12,000 idle cycles with none of the stream's 12 records, and on the repaired RTL it
passes in 3,790 cycles.

Flops and scan chains
---------------------

The top's eight chains hold its ``lite_clk`` flops in one chain and its ``clk`` flops in seven, so the ``clk`` flops
can number at most 10,500. run16's top held 10,815 flops (372 on ``lite_clk``) in chains of at most 1,492. The
repairs took it to 11,823 in synthesis, chains of 1,636 in trial t27. Four cuts, none of which changes the block at
its ports, brought it back to 10,822: the write-back table keeps block address bits 15:6 for its hazard compare
(-320; a false match only delays a read until an unrelated B), the mover derives each job's beat totals from the
image offset (-88), ``rd_last`` is tied low at the engines, which never read it (-133), and the record path
registers only a record's 77 field bits (-459). The engine holds 22,332 flops in chains of at most 1,396.

Trial layouts
-------------

Each trial is the flow at eight threads on the commit named, the engine and the top. The read-back is the hand-off's
read-back into OpenROAD at SS in func (``flow/handoff_readback.tcl`` with the engine's flow views), which matched the
sign-off exactly on run16. The engine's inputs are equal from 1d96660 on, so t28 and t29 reuse t27's engine.

===== ======== ======================================= ============ ============ ============ ======== ===============
trial commit   RTL                                     engine flow  top flow     top hold     top      read-back at SS
                                                       setup / hold setup        (flow)       chains
===== ======== ======================================= ============ ============ ============ ======== ===============
t26   5ba79b0  stream table, memory port, stream order port register -28.03 ps    +2.80 ps     1,564    --
               and discards                            21.7 um from
                                                       its pin
t27   1d96660  all six repairs, WLAST registered       +2.71 /      -12.83 ps    +4.23 ps     1,636    -13.11 ps
                                                       +7.08 ps
t28   01e1892  grant from a count, wait entry a cycle  as t27       -32.92 ps    +6.19 ps     --       --
               later
t29   d82b290  four flop cuts                          as t27       +3.77 ps     +5.61 ps     1,500    +4.11 ps
===== ======== ======================================= ============ ============ ============ ======== ===============

t26 missed on ``m_axi_wready`` into the new open-burst count, which 1d96660 registers, and its engine's legalization
after the clock tree moved ``u_context.u_port.port_data[180]`` 16 um from where placement had pulled it; t27's engine
meets the 15 um rule (10.6 um). t27 missed on the band register ``mw_ready[2]`` into ``u_engine2``, which placement
had pulled about 100 um towards the scheduler, most likely because its grant now read an eight-entry table, and on the new wait entries
of the stream order, reached from the far edge's capture registers in one cycle; 01e1892 registers both. t28 then
missed on ``in1_`` into band 1's capture registers (five repeaters, 300 ps of wire), where placement had put
those registers; its cause was not traced. t29, with the flop cuts, placed band 1's capture registers again within reach and
met setup at every end, with one slew violation left at placement (455 ps against 320 ps, listed in
``signoff/pending``) that the clock-tree stage's repair removes. t29's top has 0 router DRC markers and no routed
slew, capacitance or fanout violation. run17 is ``make signoff`` on t29's build, at 98120d9, which adds the pending
row and takes the crossing entry of the zero record bits out of the sign-off configuration (the crossing check failed
it on t29, and passes without it).

Open
----

- The whole sign-off of the repaired RTL (run17) was started at 18:48 on t29's build; its result is in
  ``runs/signoff_run17.rst`` once it has ended.
- The top's ``clk`` chains hold 1,499 and 1,500 flops, the limit exactly, so the next flop added at the top breaks it.
- The top meets setup in t29 by 3.77 ps in the flow and 4.11 ps in the read-back. t28 shows that a placement change
  at the band's capture registers moves the worst end by 35 ps.
- The slice's set-aside lookups, the fill from the write-back buffer, the scheduler's read entries and the stream
  order's claim order are not in the ordering models (``murphi/``), which the architecture asks for before RTL. They
  rest on the bench's record checks and assertions.
- A claim waits for every claim that the previous port of its stream owed, not only that stream's, and short packets of
  one stream over several ports each cost a whole switch. Neither is a fault, and both cost switch time.
- The core-reset variant of the discard fault (the stream committed again after a core reset) has no directed run.
- The hazard compare keeps block address bits 15:6, so a read may wait for the B of an unrelated write-back 64 KB
  away: the 16-byte dense run looks up 497 to 554 anchors over seeds 1 to 8 against 516 to 562 with bits 25:6.
