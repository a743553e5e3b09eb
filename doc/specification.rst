Skerry-LDM specification
========================

Skerry-LDM finds long-distance matches in up to 64 interleaved byte streams and emits one 128-bit match record for
each verified match. It is the match finder of one compression pipeline, and the accelerator carries four of them.
Four identical match engines (``ldm_engine``, instances ``u_engine0`` to ``u_engine3``) each take 8 bytes a cycle of
one stream at a time. The top (``skerry_ldm``) holds what the engines share: the memory port, the stream scheduler,
the context mover, the stream context table, the read-return buffer, the record ordering, the control registers and
the memory BIST sequencer.

The design is built in ASAP7 as two levels. The partition ``ldm_engine`` is hardened once and placed four times, and
the top is hardened around it. The core clock ``clk`` runs at 1.35 GHz (740.7 ps) at the SS corner, 0.63 V and
100 C. The ports, registers and the rules on the attached interfaces are given in the interface specification.

Function
--------

Streams
~~~~~~~

A stream is identified by a 6-bit stream ID and arrives as packets on one of the four input ports. Input port
``in<k>_`` feeds ``u_engine<k>``. The stream position ``q`` counts the stream's accepted bytes from 0 at the stream's
first use. Within a beat, ``keep`` marks the valid bytes, which are contiguous from byte 0, and byte ``n`` of a beat
is ``data[8n+7:8n]``. Software describes each stream in the stream context table: its data address in DRAM (where
the input DMA keeps the stream's bytes), its save area, the address and size of its hash table, and its match
distance.

Rolling hash and anchors
~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps a 32-bit gear hash ``h`` of the stream, zero at first use. Each valid byte ``b`` updates it as
follows:

::

   G(b) = {b, b, b, b} ^ 32'h9E3779B9
   h    = ((h << 1) ^ G(b)) mod 2^32

After the step for byte ``q``, byte ``q`` ends an anchor window when ``q >= 31`` and
``(h & cfg_anchor_mask) == cfg_anchor_mask``. The anchor's position is ``p = q - 31``. A beat gives at most one
anchor, the lowest qualifying ``q`` of the beat. An anchor that finds the anchor queue full is dropped and counted in
ANCHOR_DROP_COUNT, so a repeated-byte region cannot slow the input.

Hash table and slice cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has its own hash table in DRAM of ``2^table_bits`` buckets of 64 bytes, ``table_bits`` in the range 8
to 20. An anchor with hash ``h`` uses the following values:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - value
     - definition
     - use
   * - key ``k``
     - ``h ^ rotl(h, 7) ^ rotl(h, 19)``
     -
   * - bucket ``b``
     - ``k & ((1 << table_bits) - 1)``
     - bucket address ``table_addr + 64 b``
   * - slice row
     - ``b[7:0]``
     - row of the slice cache
   * - row tag
     - ``b >> 8`` (12 bits)
     - compared with the row's tag
   * - check hash ``chk``
     - ``k[31:16]``
     - compared with each way

A bucket holds eight ways. Its 512-bit image is the same in DRAM and in the slice row:

.. list-table:: Bucket and slice row
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``48w+47:48w``
     - way ``w`` (0 to 7) as ``{chk[15:0], pos[31:0]}``
   * - ``391:384``
     - way valid bits
   * - ``394:392``
     - insert pointer ``ptr``
   * - ``406:395``
     - row tag (slice only)
   * - ``407``
     - row valid (slice only)
   * - ``408``
     - dirty (slice only)
   * - ``511:409``
     - zero

A write-back writes the row as stored, tag, row valid and dirty included, and a fill ignores bits 511:395 of what
it reads. The table address must be 64-byte aligned, so a probe never crosses 4 KB.

The slice cache holds 256 rows, direct mapped and write-back. A lookup whose row holds another bucket, or whose row
is not valid, misses. The bucket is then read from DRAM (a probe of two beats). When the probe returns, the old row
is written back to its own bucket address if it is dirty, the fill is installed with its tag, row valid set and
dirty clear, and the anchor's lookup and insert are done on the new row. A lookup of a row that has a probe
outstanding is set aside until that fill is installed, and later lookups of that row follow it in order, while
lookups of other rows go on. A lookup of the bucket that the slice last wrote back, while that bucket is not in the
slice, takes its fill from the write-back buffer, which holds the image that a probe would return once the
write-back's B response is back. The slice therefore behaves exactly as a sequential direct-mapped write-back
cache. An all-zero row is not valid, so a cleared slice misses on every row.

The lookup of anchor ``(p, b, chk)`` sees every earlier insert of its stream and runs in anchor order:

#. The candidates are the valid ways with ``way.chk == chk``, ``way.pos < p`` and ``p - way.pos <= distance``,
   taken newest first (ways ``ptr-1``, ``ptr-2`` and on to ``ptr-8``, modulo 8), at most four.
#. The anchor is then inserted: way ``ptr`` becomes ``{chk, p}`` with its valid bit set, ``ptr`` advances by one
   modulo 8 and the row becomes dirty.

Verification and records
~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are verified one at a time, newest first, and the next is fetched only if the previous falls short of
``cfg_min_match``. A candidate ``c`` is read as the 64-byte pair of beats at ``a & ~31``, where
``a = data_addr + c``. Its match length ``n`` is the number of leading equal bytes of ``data[c + i]`` and
``data[p + i]``, counting from ``i = 0``. ``n`` is limited to ``64 - (a mod 32)`` and to the anchor's available bytes,
``min(64, E - p)``, where ``E`` is the end position of the packet that holds byte ``q = p + 31``. The available
length is therefore at least 32.

The first candidate with ``n >= cfg_min_match`` gives a record, and the anchor is then done. An anchor without such a
candidate gives none. Anchors retire in stream order, so a stream's records leave in anchor order.

.. list-table:: Match record
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``31:0``
     - anchor position ``p``
   * - ``63:32``
     - distance ``p - c``
   * - ``70:64``
     - match length ``n``
   * - ``77:72``
     - stream ID
   * - others
     - zero

Engine
------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - unit
     - function
     - memories
   * - input stage
     - takes one beat a cycle, detects a stream switch at a packet start and stops input while the window rule
       or a switch requires
     - none
   * - hash front end
     - rolling hash at all 8 byte positions of a beat, one anchor a beat at most into the anchor queue
     - none
   * - history window
     - the last 16 KB of the stream as 512 lines of 32 bytes in two even/odd bank pairs, two read ports for the
       lanes
     - four ``fakeram_256x128``
   * - table slice cache
     - 256 rows of 512 bits, three-cycle lookup, insert with bypass, fills and write-backs
     - four ``fakeram_256x128``
   * - probe tracker
     - 64 slots as a ring, one slot for each anchor from its lookup until it retires, in-order retirement, the
       engine's memory requests
     - two ``fakeregfile_64x64``
   * - verifier lanes
     - ``LANES`` lanes (2 to 4, set to 2), each comparing 32 bytes a cycle
     - none
   * - record formatter
     - one record for each verified match, in stream order
     - none
   * - BIST controller
     - March C- of the engine's ten macros
     - none

Pipeline
~~~~~~~~

An anchor passes the following stages. Every stage is one register unless the table says otherwise, and memory
latency is not included.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - cycles
     - work
   * - input
     - 2
     - port register, a queue of four beats, and a head register that also holds the compare of a packet start's
       stream with the resident stream
   * - front end
     - 4
     - beat register, hash step over 8 bytes, anchor select at 8 positions, key and queue input register
   * - anchor queue
     - 1 or more
     - 16 entries. An anchor waits until its available bytes are written into the history window
   * - slice lookup
     - 3
     - from the registered row: collar mux and address, macro read, bypass, tag and check compares with the insert
   * - candidate selection
     - 3
     - position and distance filter, newest-first order, choice of four
   * - tracker
     - 2 or more
     - slot committed with the lookup, probe on a miss, one candidate read at a time
   * - lanes
     - 10 or more
     - from the start to the result: start, history request, three cycles of history read, the two halves through
       align, compare, count, result queue and output register
   * - lane result
     - 2
     - registered twice before the slot changes state
   * - record formatter
     - 3
     - position rebuilt from the stream position, distance, output register pair to ``rec_``

The input stage raises ``in_ready`` from a flop while its queue will hold at most two beats after the current cycle,
and holds it low during reset. The front end takes one beat a cycle.

The lookup is fixed at three cycles from the registered bucket index to a registered hit or miss. In the first cycle
the collar's input mux and the macro's address setup are done. The second holds the macro read, whose output is
registered with no logic but the collar's output side. The third holds the tag compare, the eight-way check compare
and the way select. The insert's write lands in the macros at the end of the next cycle. The slice starts a lookup
or a fill at most every other cycle, so one anchor every two cycles is its rate, and a lookup that follows the last
written row takes that row through a one-entry bypass.

History window
~~~~~~~~~~~~~~

Line ``i`` of the stream holds bytes ``32i`` to ``32i+31``. It is kept at history line ``i mod 512``, in bank pair ``i
mod 2`` and row ``(i mod 512) / 2``, with bytes 0 to 15 in the pair's even bank and bytes 16 to 31 in its odd bank. A
line is written when it completes and at every packet end, where the partial line is written with stale bytes above
the position. Bytes beyond the position are never compared, so their contents do not matter. A packet end whose beat
completes one line and spills into the next writes both lines in the same cycle, one to each pair. After a restore to
a position that is not a multiple of 32, the partial line is read back from the window into the line buffer before the
first beat is taken, so its restored bytes survive when the line is written again.

Input stops while accepting a beat would overwrite any of bytes ``p`` to ``p+63`` of the oldest unretired anchor.
Because a candidate read is issued only once the anchor's bytes are in the window, a lane never waits for input
bytes, and young anchors cannot hold every lane while input is stopped.

Probe tracker
~~~~~~~~~~~~~

The tracker has 64 slots, allocated as a ring in anchor order. An anchor holds one slot from its lookup until it
retires, and its probe and its candidate reads carry the slot number as their tag, one read outstanding at a time.
The oldest unretired anchor therefore always owns the slot that its candidates need. This is the strongest form of
the reservation for the oldest anchor's candidates, and no other reservation is made. The slot's 128-bit payload
holds ``{p, key}`` while the probe is outstanding and the anchor's candidates (up to four) afterwards. State,
candidate count and available length are flops of the slot.

Read data returns on the broadcast read-return bus. A beat belongs to this engine when ``rd_engine`` equals its
``engine_id``. A candidate read that the top splits at a 4 KB boundary returns as two one-beat bursts with the same
ID, and the tracker counts two beats for each tag in either case.

Verifier lanes
~~~~~~~~~~~~~~

A lane with a free entry takes a candidate at its first beat, reads the anchor's bytes from the window over the two
history read ports (port 0 for even lines, port 1 for odd lines), and compares 32 bytes a cycle, the low half of the
line in one cycle and the high half in the next. It returns the match length to the tracker slot. An entry is busy for
six cycles per candidate (start, history request, three cycles of history read and the low half, with the high half in
the sixth), so a lane needs three entries to take a candidate every two cycles. The engine gives each lane two
entries, which lets two lanes take 0.67 candidates a cycle, above the one candidate every two cycles that the engine's
single beat port delivers. One history read serves every entry that waits for the same line on that port.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 20 80

   * - stage
     - work
   * - decide
     - round-robin choice of the entry whose low half is ready next cycle
   * - align
     - entry select, rotation of the anchor bytes by whole 4-byte steps, candidate half select, offset and limit
       masks
   * - compare
     - rotation by 0 to 3 bytes, 32 byte compares under the masks
   * - count
     - leading equal bytes, the high half added to the low half's count
   * - result
     - length less the offset into a four-entry result queue
   * - output
     - round-robin choice among the lanes into the result register

A lane holds ``ENTRIES`` candidates at once. With three entries a lane, the lanes' capacity is ``LANES / 2``
candidates a cycle. Two lanes, the value chosen from
the first synthesis, verify an anchor with four candidates every four cycles (one anchor per 32 input bytes), and four
lanes one every two cycles (one anchor per 16 input bytes). The lane unit test shows it at both values with one start,
beat and result port per lane. In the engine the lanes sit behind one beat port, so they take at most one beat a
cycle, one candidate every two cycles, and the engine gives each lane one entry. A lane then holds a candidate for
about seven cycles, so two lanes verify about 0.29 candidates a cycle, above the engine's share of the memory port
(0.125 candidates a cycle at one beat a cycle for four engines). The engine's sustained rate is therefore set by the
memory port, not by the lanes.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - unit
     - function
     - memories
   * - AXI4 manager
     - one 256-bit AXI4 manager with register slices at the pins, read IDs mapped to engine and tracker slot, and
       the quiesce stage for a core reset
     - none
   * - read-return buffer
     - 128 beats of 256 bits as four queues of 32 beats, one per engine, each drained while its engine raises
       ``rd_ready``. R beats are registered at the pins before they are counted, and RREADY falls while any queue
       has room for fewer than three beats
     - four ``fakeregfile_128x64`` side by side
   * - stream scheduler
     - arbitrates the engines' and the mover's requests onto AR and AW by beats, gives restores the first place on
       AR, passes one write burst at a time on W, splits 4 KB-crossing candidate pairs, holds a read behind an
       unanswered write-back of its block in one of two entries that later requests pass
     - none
   * - context mover
     - saves and restores an engine's 32 KB context in aligned bursts that never cross a 4 KB boundary
     - none
   * - stream context table
     - 64 entries of 256 bits, holding software's entry and the stream's position and hash, plus per-stream flops
       for switch state, resident engine, enabled and first use
     - one ``fakeram7_64x256``
   * - record ordering
     - one record queue per engine, drained so that every stream's records leave in position order
     - four ``fakeram_256x64``
   * - control registers
     - AXI4-Lite on ``lite_clk``: configuration, stream table access, status and BIST results
     - none
   * - BIST sequencer
     - starts the five controllers, collects the 49 fail bits, tests the top's nine macros
     - none

Stream switch
~~~~~~~~~~~~~

An engine switches when a packet start shows a stream ID other than its resident stream or is marked by the top, or
when it is empty. The top marks every packet start that does not follow a packet of its stream on the same port with
none on another port in between. The engine stops taking input, drains its tracker, lanes, slice pipeline, anchor
queue and record path, writes its partial history line, and sends one request on ``cx_`` that names the stream to save
and the stream to load. The mover splits it into a save job and a restore job.

* A save never waits. It writes the old stream's 1,024 beats to its save area, and the stream becomes free when every
  write response of the save is back.
* A restore whose stream is free reads the stream's 1,024 beats into the engine, overlapped row by row with the save
  of the same engine. On the stream's first use the engine clears its eight SRAMs (256 cycles) instead.
* A restore whose stream is resident in another engine sends that engine a release. The other engine honours it once
  its input is empty at a packet boundary, by saving the stream without loading another, so every packet that it
  took unmarked runs first.
* A restore's claim waits until the port of its stream's previous packet start has settled every claim that it owed
  when the packet came, so engines that wait for one stream get it in the order in which their ports took its
  packets.
* A waiting restore never holds the mover, so two engines that swap streams cannot deadlock.
* The switch completes only when the old engine's record path and its queue in the record ordering are empty, so a
  stream's records never overtake each other across engines.

With the switch done, the engine receives the stream's position, hash, data address, table address and size and match
distance on ``cx_``. A stream that is not enabled is answered with ``cx_discard``. The engine then stays empty and
drops that packet, and its next packet start is a new request, so a stream committed meanwhile is processed. The top
counts each dropped packet in DROP_COUNT, and SWITCH_COUNT counts each discarded packet as a switch.

The save area holds the 32 KB context image. Byte ``32L + 16j`` of the image is SRAM half ``2L + j``. Image lines 0 to
511 are the history lines in history-line order, and image bytes ``16384 + 64r`` to ``16384 + 64r + 63`` are slice
row ``r``, in the bucket's layout. A save area may start at any 16-byte boundary. The mover then steers and swaps the
halves of each beat, and splits each transfer into aligned bursts that never cross a 4 KB boundary, as the load unit
of the VTA hardware design (LoadUopSimple) does.

Stream start and reuse
~~~~~~~~~~~~~~~~~~~~~~

Software starts a stream, or reuses a stream ID for a new stream, by committing its table entry. A commit is taken
only while the stream is free, that is neither resident, loading nor being saved, and is refused otherwise. It clears
the stream's position and hash, discards any saved context without restoring it, and marks the stream enabled and at
first use. The stream's next restore then clears the engine's SRAMs, so no history byte or slice row of the old stream
reaches the new one. Ways that the old stream left in a reused hash table can still be read, but only positions before
the anchor and inside the match distance become candidates, and each is verified against the new stream's own bytes.

A core reset clears every stream's flops, so after it every stream is disabled until software commits its entry
again. Packets of a disabled stream are accepted, dropped and counted in DROP_COUNT.

Ordering rules
--------------

The ordering rules of the design are model-checked in Murphi, and ``make model`` runs both models. The message model
holds the engines, the mover, the scheduler, a memory that performs reads and writes in any order, and the record
ordering. The pipeline model holds the slice and tracker pipeline cycle by cycle, following the slice's RTL. Each
checks its own results against a sequential reference carried in the state, and both check for deadlock and for a
workload that always completes.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - model
     - size
     - states
     - left out
   * - ``ldm_messages``
     - three engines, two streams of three packets, one anchor a packet on one of two buckets of one slice row, a
       context of two rows (history and slice)
     - 1.6 million
     - packet beats, the tracker, candidates and lanes, the 1,024 beats of a real image, burst splitting, 4 KB
       boundaries, 16-byte offsets, the beat-level arbitration of AR, AW, W and R, the read-return queues,
       ``rd_ready``, stream enable and every reset. A ring of three engines, each waiting for the next one's stream,
       needs three streams and was explored once without the liveness proof, which did not finish
   * - ``ldm_pipeline``
     - one stream, six lines, a window of four lines, three buckets on two slice rows, two ways, an anchor queue of
       two, three tracker slots, two lanes
     - 2.1 million
     - the check hash and the position and distance filters, byte offsets, the input rate, the memory port,
       candidate data, the write-back against probe order, which the message model covers, the set-aside lookups
       and the fill from the write-back buffer

The design keeps the following rules, which the models showed to be needed or decided.

Switches
~~~~~~~~

* A stream is resident in at most one engine. The release is a level, sent only while the stream is resident and not
  while it is being saved or loaded, and the engine's switch request clears it.
* A save never waits, and a restore that waits for its stream holds nothing but its own job.
* A stream becomes free when the last B response of its save is back, not when the last save beat is sent.
* A restore of row ``r`` waits until the same engine's save has read row ``r``. A first-use clear waits until that
  save has read every row.
* Every record of the old engine, in its record path and in its queue in the record ordering, leaves before the saved
  stream is free and before the switch completes. The engine sends its request only once its own record path is
  empty, and the mover waits for the ordering queue.

Memory order
~~~~~~~~~~~~

* An engine's read request is held while its first address matches in bits 15:6 those of a slice write-back that
  the scheduler has accepted and whose B response has not arrived. Every engine's write-backs are compared, those
  still waiting in the scheduler ahead of AW included, because a stream's write-back can still be in flight when the
  stream is restored in another engine. Restore reads and the second burst of a split candidate read are not
  compared.

Slice and tracker
~~~~~~~~~~~~~~~~~

* The slice selects an operation, a lookup or a fill, at most every other cycle. The one-entry bypass of the last
  written row and the pending bit depend on this cadence.
* A lookup whose row has a probe outstanding, or has a lookup set aside, is set aside at compare with its tracker
  slot. Up to four wait in anchor order, and the oldest is done again once its row has no probe outstanding. While
  all four are taken, a lookup whose row is pending is stalled at select, and one that finds its row pending at
  compare is aborted with every younger lookup and selected again from the queue.
* A fill reads the old row through the lookup path, writes it back when it is valid and dirty, installs the fill and
  then performs the anchor's lookup and insert. A lookup of the bucket held in the write-back buffer does the same
  with the buffer as its fill, and is set aside while the buffer's beats are still being sent. A fill is selected
  only while the buffer has no beat left to send and no lookup of the bucket in the buffer is ahead of it in the
  pipeline, so the buffer is loaded only when empty.
* A tracker slot is allocated when a lookup commits, hit, miss or set aside, and a lookup is selected only while the
  slots in use and the lookups in flight leave a slot for each. The engine keeps this as a static margin of 60 slots
  in use.
* An anchor keeps its slot from its lookup until it retires and reads one candidate line at a time, which is the
  reservation for the oldest anchor's candidates in its strongest form.
* The input stop rule counts the anchors in the anchor queue as well as those in the tracker.

Faults and tests
~~~~~~~~~~~~~~~~

The models as written give no counterexample. Each rule above was broken once in a copy of a model, and every copy
failed. Each such trace is covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - rule broken
     - model check
     - testbench run
   * - restore claims a stream resident elsewhere
     - residency invariant
     - ``switches`` (stream moving off an idle port)
   * - stream freed at its last save beat
     - restore data
     - ``memory`` (writes performed late with delayed B)
   * - no hold of a probe behind a write-back
     - lost insert
     - ``memory`` (AR performed ahead of AW), ``workload``
   * - switch without the record drain
     - record order
     - ``switches`` (``rec_ready`` low across a switch)
   * - no release, or a waiting restore that holds the mover
     - deadlock
     - ``switches`` (two-engine swap, stream moving off an idle port)
   * - restore of a row before its save read, or a clear before the save
     - restore data
     - ``switches``, ``memory``
   * - no bypass, no abort on a pending row, or a fill that drops a dirty row
     - sequential lookup
     - ``workload``, ``dense`` (anchors on one row at the dense rate)
   * - record sent when its anchor completes
     - retirement order
     - ``memory`` (shuffled returns)
   * - candidate read in a slot of its own
     - deadlock
     - ``dense`` (every slot holding a probe)
   * - candidate read before the anchor's bytes, no input stop, or a stop rule that ignores the anchor queue
     - anchor bytes in the window
     - ``memory`` (long latency with the input running)
   * - lookup selected without the slot margin
     - free slot at commit
     - ``dense``
   * - selection on every cycle
     - pending row at compare
     - none, a rule of the slice's design

The set-aside lookups and the fill from the write-back buffer are not in the models. That the buffer is loaded only
when it is empty is covered by the testbench run ``writeback_stall``, where W is taken in 15% of the cycles while
lookups alternate between two buckets of one row, and by the slice bench's run ``writeback_reload``, which selects a
fill two cycles behind a lookup filled from the buffer. Every run of the top-level testbench checks each write burst
into a hash table at the pins: two full beats at a bucket address, that bucket's tag, row valid and dirty set.

Memories
--------

The design holds 49 macros, each behind a collar. At most one gate stands between any macro pin and its functional
register. Every macro input is driven by a register through the collar's input mux, and every macro output is
registered in the cycle its data is valid, the cycle after the access.

.. list-table::
   :header-rows: 1
   :widths: 17 20 8 55

   * - memory
     - macro
     - count
     - word layout
   * - history window
     - ``fakeram_256x128``
     - 4 per engine
     - macro ``k`` is bank ``k mod 2`` (0 even, 1 odd) of pair ``k / 2``. Word ``r`` of pair ``j`` holds the half of
       history line ``2r + j``, byte ``n`` of the half at bits ``8n+7:8n``
   * - table slice
     - ``fakeram_256x128``
     - 4 per engine
     - word ``r`` is slice row ``r``. Macro ``k`` holds row bits ``128k+127:128k``
   * - tracker payload
     - ``fakeregfile_64x64``
     - 2 per engine
     - word ``s`` is slot ``s``. While the probe is outstanding macro 0 holds ``{p, key}``. Afterwards macro 0 holds
       ``{candidate 1, candidate 0}`` and macro 1 ``{candidate 3, candidate 2}``
   * - read-return buffer
     - ``fakeregfile_128x64``
     - 4
     - one 256-bit beat a word, macro ``m`` holding bits ``64m+63:64m``. Words ``32e`` to ``32e+31`` are engine
       ``e``'s queue
   * - stream context table
     - ``fakeram7_64x256``
     - 1
     - word ``s`` is stream ``s``'s entry, in the layout below
   * - record ordering
     - ``fakeram_256x64``
     - 4
     - macro ``e`` is engine ``e``'s queue of 128 records. Record ``r`` is words ``2r`` (bits 63:0) and ``2r+1``
       (bits 127:64)

.. list-table:: Stream context table entry
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``39:0``
     - data address
   * - ``75:40``
     - save-area address bits 39:4
   * - ``109:76``
     - hash-table address bits 39:6
   * - ``114:110``
     - ``table_bits``
   * - ``146:115``
     - match distance
   * - ``178:147``
     - stream position
   * - ``210:179``
     - rolling hash
   * - ``255:211``
     - zero

A commit writes the whole entry with position and hash zero. The mover writes position and hash at a save, by a
read-modify-write of the word that holds the table's port for five cycles. The switch state, resident engine,
enabled and first-use bits of each stream are flops cleared by the core reset.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the only functional clock of the engines. ``lite_clk`` carries the chip's copy of ``clk`` divided by two,
edge aligned with it at the block boundary. It is timed as a clock generated from ``clk`` with a division of two, so
the paths between the two clocks are timed synchronously and no synchronizer is placed between them. Only the control
registers and the AXI4-Lite port run on ``lite_clk``. The two trees share no cell, so no crossing carries logic on
its far side: the stream table takes the command and staging levels into ``clk`` registers before using them, and
the control registers take ``cmd_done`` into a ``lite_clk`` register before it enables the read-back registers. Clock gates are kit ICG cells behind ``ldm_clock_gate``, with
their test enable on ``scan_en``.

Resets
~~~~~~

``rst_n`` resets the core domain and ``lite_rst_n`` the control domain. Both are asynchronous, active-low inputs, each
synchronized by a two-stage synchronizer in its own domain. Every flop then uses a synchronous reset, because the
kit's scan flops have no asynchronous reset. An asserted reset is seen within two cycles of its clock. The core
reset reaches each engine's ``rst_n`` pin through a registered tree of at least two stages, so the partition sees a
synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - core alone
     - Clears the engines, scheduler, mover, read-return buffer, record ordering, BIST state and every stream's flops,
       so every stream is disabled. The configuration registers and the stream context table keep their contents.
       The memory port's quiesce stage finishes every write burst whose AW it has taken. Beats already handed to
       the pin register leave with their data and strobes. The rest of the burst follows at WSTRB = 0. The stage
       takes the outstanding R beats and B responses, and holds the core's internal reset until nothing is owed on
       AXI.
   * - control alone
     - Clears the AXI4-Lite state and the status registers. The core keeps running on the configuration registers.
   * - both
     - Clears everything above, the configuration registers and the quiesce stage.

No port accepts a transfer while the logic behind it is in reset. The input ports hold ``ready`` low while the core
domain is in reset, the quiesce hold included, and ``rec_valid`` is low. The AXI4-Lite port holds AWREADY, WREADY and
ARREADY low while either domain is in reset. The AXI4 manager issues no request while the core is in reset. The ports
answer an asserted reset within these bounds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signal
     - bound
   * - ``in<k>_ready``
     - low 4 ``clk`` cycles after ``rst_n`` falls
   * - ``rec_valid``
     - low 8 ``clk`` cycles after ``rst_n`` falls
   * - ``s_axil_awready``, ``wready``, ``arready``
     - low 3 ``lite_clk`` cycles after ``lite_rst_n`` falls, or 6 ``clk`` cycles after ``rst_n`` falls
   * - a burst finished at WSTRB = 0
     - only one whose AW entered the pin register no later than 8 ``clk`` cycles after ``rst_n`` fell
   * - ``m_axi_awvalid``, ``m_axi_arvalid``
     - no new request enters the pin registers later than 8 ``clk`` cycles after ``rst_n`` falls. A request already
       there stays offered until it is accepted, and a second read held behind the first follows it
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid`` and ``rec_valid`` at a reset of both domains
     - low 6 ``clk`` cycles after the later of ``rst_n`` and ``lite_rst_n`` falls, and undefined before that at
       power-on

After a reset ends, each port becomes ready in the first cycle in which the logic behind it is out of reset.

Modes
~~~~~

The mode is set by case analysis on two ports.

.. list-table::
   :header-rows: 1
   :widths: 15 12 15 58

   * - mode
     - ``scan_en``
     - ``mbist_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 740.7 ps, ``lite_clk`` at 1481.5 ps
   * - ``shift``
     - 1
     - 0
     - both clock ports at 10 ns (100 MHz)
   * - ``mbist``
     - 0
     - 1
     - functional rates, collars select the BIST side

Throughput
----------

Workload rate
~~~~~~~~~~~~~

With one stream on each port and one anchor per 256 bytes, each engine takes 8 bytes a cycle. An anchor costs at most
about four read beats on average (a probe of two beats on a slice miss and one candidate line of two beats), so the
four engines read at most about 0.5 beats a cycle of the one-beat-a-cycle R channel. Dirty evictions add about 0.25
beats a cycle on W. The workload run measures the input rate of the four ports over its steady window
(``in_bytes_per_cycle``, at least 30 bytes a cycle) and the R channel's use (``read_port_use``).

Stream switches
~~~~~~~~~~~~~~~

A switch between two free streams in one engine takes ``T_s`` cycles. The save writes 1,024 beats and the restore
overlaps it. The restore's first beat arrives one DRAM round trip after the drained engine's request, and the restore
trails the save by up to one burst. The switch ends only when the save's last B response is back. With reads answered
200 cycles (148 ns) after the AR and B responses 200 cycles after the last W beat, ``T_s`` is 1,587 to 2,282 cycles
(mean 1,804) when the new stream restores a saved context and 1,356 to 2,405 (mean 1,587) at its first use, measured
as below by the ``switch_time`` run (``scripts/switch_time``, 60 packets of 4,096 bytes on port 0, seeds 1 to 4, on
commits d82b290, 3f1ed46 and e94825b). In every one of those switches the mover took 1,505 cycles (restore) and 1,257 (first
use) from the engine's request to ``cx_done`` (the same run on commit 9120221, whose testbench also timed engine 0's
context port), and the rest is the engine's drain before its request. A switch to a stream that is resident in
another engine also waits until that engine has run the packets that its port took first and for its whole save, so
it takes about twice as long. An engine takes no input during its own switch, so
over runs of ``L`` bytes between switches its rate is

::

   r(L) = 8 L / (L + 8 T_s)   bytes a cycle

An engine is held to 8 bytes a cycle within the workload figure's share (7.5 bytes a cycle, 30 over four ports):

::

   r(L) >= 7.5    needs   0.5 L >= 60 T_s,  so  L >= 120 T_s
   T_s = 2,405    gives   L >= 120 x 2,405 = 288,600 bytes (282 KB)

The memory port does not bind first: four engines switching once every ``L`` bytes read ``32768 / L`` restore beats a
cycle, which with the anchors' 0.5 beats fits the R channel for ``L`` of 64 KB and more. The switches run measures
``T_s`` as the extra cycles of a packet of at least 512 bytes that starts a switch, over one cycle a beat, and prints
``switch_cycles_max`` and ``switch_cycles_mean``. Most of its switches move a stream that is resident in another
engine. On commits d82b290 and e94825b, with reads answered 40 to 80 cycles after the AR and B responses 20 to 50
cycles after the last W beat, the mean is 3,641 cycles and the maximum 7,321 (2,970 to 3,866 and 5,437 to 7,909 over
seeds 1 to 8), which by the same rule need runs of about 427 KB and 858 KB.

Dense anchors
~~~~~~~~~~~~~

The statement of work gives one anchor per 16 input bytes for an engine with four lanes and one per 32 bytes with two.
The lanes have this capacity, but three other stages bound an engine below it. With one anchor per ``A`` input bytes,
``B`` read beats per anchor (two for a probe on a slice miss, two for each candidate fetched), ``C`` candidates
fetched per anchor and a slice miss ratio ``m``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - stage
     - limit
     - input rate without drops, bytes a cycle
   * - R channel, one engine alone
     - one beat a cycle
     - ``A / B``
   * - the engine's beat port into the lanes
     - one candidate every two cycles
     - ``A / (2 C)``
   * - slice
     - one operation every two cycles, a lookup for each anchor and an install for each miss
     - ``A / (2 (1 + m))``, and about ``A / 9`` when every anchor misses, because a fill holds the tracker's fill
       buffer for 8 or 9 cycles

At one anchor per 16 bytes every bound reaches 8 bytes a cycle only when the slice hits and the first candidate
matches (``B`` = 2, ``C`` = 1, ``m`` = 0), and then only for one engine at a time. An anchor that arrives while these
stages are full is dropped on the full anchor queue, so the input keeps its rate and the anchor rate falls. A cold
slice, after a first use, keeps up with about one anchor per 70 bytes at full input rate and the dense runs' memory
latency.

The dense run measures one engine alone on port 0 at one anchor per 16 bytes, with reads answered 40 to 80 cycles
after the AR and B responses 20 to 50 cycles after the last W beat. It prints ``dense_in_bytes_per_cycle`` and the
records against those of the reference model without drops. The engine's sustained anchor rate is the anchors found
less those dropped (ANCHOR_DROP_COUNT), per input byte, and it is reported against the statement's figure and the
bounds above for the run's own mix. On commit e94825b the engine takes 7.34 bytes a cycle and looks up 484 to 572 of
1,328 anchors (the default seed and seeds 1 to 8), one anchor per about 37 to 44 input bytes against the statement's
16 (or 32 with two lanes). This finding stays open in the design review.

A second dense run (``+anchor_every=32``, case ``dense32``) gives the same stream with the anchor mask ``7C000000``,
one anchor per 32 bytes, the statement's figure for two lanes. Its records are checked against the model's stream
in the same way. The sign-off's bench takes at most twelve runs, so this one runs in the top-level testbench alone
(``make bench``). The figures below are from that testbench on commit e94825b at the default seed, at the same
latency.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - one anchor per 16 bytes
     - one anchor per 32 bytes
   * - anchors found
     - 1,328
     - 687
   * - dropped (ANCHOR_DROP_COUNT)
     - 793
     - 93
   * - looked up
     - 535
     - 594
   * - input bytes a cycle
     - 7.34
     - 7.34
   * - records, against the model's
     - 216 of 713
     - 276 of 352

The memory model's order of returns is drawn from the simulator's seed. Over seeds 1 to 8 (on commit e94825b, at the
same latency) the 32-byte run looked up 563 to 610 of its 687 anchors (77 to 124 dropped) and gave 269 to 299 of the
model's 352 records, and the 16-byte run looked up 484 to 572 of 1,328. With reads answered 180 to 220 cycles after
the AR and B responses 100 to 200 cycles after the last W beat, the 32-byte run looked up 322 to 390 (130 to 166
records) and the 16-byte run 265 to 334 (63 to 113 records). Every run passed its record check.

At one anchor per 32 bytes and the bench's latency the engine drops 11 to 18% of its anchors and looks up one anchor per
36 to 39 input bytes. The slice is the bound. In the model 376 of the 687 anchors miss the slice, and each fill holds the tracker's
fill buffer for 8 or 9 cycles, so a lookup takes about 7.4 cycles on average at an input rate that brings an anchor
every 4.4 cycles.

Floorplan and clocking
----------------------

The outline is an L in a bounding box of width ``W`` and height ``H``, ``W = 1.6 H``, with the north-east quarter
taken by the sequence encoder. Three engines stand side by side in the south leg, ``u_engine0`` at the west and
``u_engine2`` at the east, mirrored about the y axis so that the pins at the east end of its edge face the control
strip. ``u_engine3`` sits at the top of the west leg above ``u_engine0``, mirrored about the x
axis so that its pin edge faces south. The strip of about ``W/6`` between ``u_engine3`` and the notch holds the top's
control units: the record ordering with its macros against the notch's west edge, the stream context table, the
mover's control, the control registers and the BIST sequencer. Channels between engines are plain and at most 12 um
wide.

A bus band meets every engine's pin edge. Under the notch it is 40 um high and lies wholly below ``y = H/2``. West of
the notch it also takes the height below ``u_engine3``, so it is about 90 um high there. Its west end holds the AXI4
register slices and the read-return buffer, with the memory port's pins spread over the band's height on the west
edge. Along its length it carries the scheduler, the read-return broadcast and the merging stages for the engines'
requests, write data and records, so one bus of each kind runs along it. ``u_engine2`` is the farthest engine from
the control strip, and its record, request and BIST buses run along the band with one register stage. The read-return
bus leaves the buffer's capture register and reaches ``u_engine0`` and ``u_engine3`` directly. ``u_engine1`` and
``u_engine2``, which lie farther along the band, take it through one register stage beside them. Each engine's
``rd_ready`` is registered in the band, so up to five beats reach an engine after its ``rd_ready`` falls, and the
engine's queue of eight beats lowers ``rd_ready`` early enough to take them. A restore beat counts as delivered only
when it leaves the band stage, so ``cx_done`` never overtakes it.

Engine floorplan
~~~~~~~~~~~~~~~~

Every signal pin of the engine lies on its north edge on M5, and chain ``k``'s scan pins lie in the ``k``-th
sixteenth of that edge. The eight 256x128 macros stand in one row along the south edge, the history banks in the west
half next to the lanes and the slice banks in the east half next to the front end, as back-to-back pairs with the
outer two mirrored so that every pin edge faces a channel of logic about 27 um wide. The two register files stand
back to back in the middle of the north edge, 12 um below it, next to the tracker. Macros have a 2 um halo, and taps
stand every 25 um.

Main sizes
~~~~~~~~~~

The engine's core holds its synthesized cells, every flop counted as its scan flop, and its ten macros at 62%
utilization. The ten macros take 11,704 um2 (eight of 16.72 x 84.0 um and two of 8.36 x 28.0 um). The engine's
aspect ratio is not free, because three engines, two channels of at most 12 um and the margins must fill the south
leg of an outline whose width is 1.6 times its height. With core height ``h``, core width ``w``, engine core margin
``m_e`` = 1.08 um, top margin ``t`` = 5.4 um (at the die edge and at the notch), band ``b`` = 40 um and channel
``c`` = 12 um:

::

   engine die     h_d = h + 2 m_e           w_d = w + 2 m_e
   top height     H = 2 (h_d + b + 2 t)
   top width      W = 3 w_d + 2 c + 2 t = 1.6 H
   so             w = a h + k               a = 2 x 1.6 / 3 = 1.0667
                  k = a (2 m_e + b + 2 t) - (2 c + 2 t + 6 m_e) / 3
   and            w h = A / 0.62

``k`` is 42.73 um. ``h`` is rounded up to whole rows (0.27 um), ``w`` to whole sites (0.054 um), ``H`` to two rows and
``W`` to two sites. With ``LANES`` = 2 the synthesized netlist of the frozen RTL gives the following sizes (run9).

.. list-table:: Sizes with two lanes
   :header-rows: 1
   :widths: 34 30 36

   * - quantity
     - value
     - derivation
   * - engine cell and macro area ``A``
     - 25,987 um2
     - scan flops counted
   * - engine core
     - 233.82 x 179.28 um
     - ``w h = A / 0.62``, ``w = a h + k``, 664 rows
   * - engine die
     - 235.98 x 181.44 um
     - core and 1.08 um margins
   * - ``H``
     - 464.94 um
     - ``2 (181.44 + 40 + 10.8)``, rounded up
   * - ``W``
     - 743.90 um
     - ``1.6 H``, against 742.74 um for the south leg
   * - south engines
     - ``x`` = 5.616, 253.152, 501.132 um at ``y`` = 5.4 um
     - channels of 11.56 and 11.99 um on the 0.432 um grid, ``u_engine2`` mirrored
   * - ``u_engine3``
     - ``x`` = 5.616 um, ``y`` = 278.1 um, mirrored
     - ``H - 5.4 - 181.44``
   * - band under the notch
     - ``y`` = 186.84 to 227.07 um
     - 40.2 um of core below the notch at ``H/2``
   * - band west of the notch
     - ``y`` = 186.84 to 278.1 um
     - 91.3 um, up to ``u_engine3``
   * - control strip
     - 124.96 um wide
     - from ``u_engine3``'s east edge to ``W/2 - 5.4``, against ``W/6`` = 123.98 um
   * - die area
     - 259,405 um2
     - the L, ``0.75 W H``, in a bounding box of 345,873 um2

At the floorplan the engine's cells and macros fill 62.0% of its core, and 63.9% after placement with port buffers and
repair. The outline is frozen at RTL freeze, when it enters the limits. The engine's core is frozen with it at 664
rows of 4,330 sites, because one more engine row raises ``H`` by two rows. The engine built on its partition budgets
(run13 and run14) synthesized 0.2% larger, took 665 rows and 4,331 sites at 62%, and gave the top a box of 744.77 x
465.48 um (346,675 um2), over the limit of 346,000 um2. A later netlist fills the frozen core at the utilization that
it reaches (62.11% for run14's), and the floorplan fails if that lies more than a point from 62%. With four lanes the
engine was 259.5 x 203.9 um and the top 815.6 x 509.8 um.

Top floorplan
~~~~~~~~~~~~~

The four read-return macros stand at the band's west end in its upper half, 3 um under ``u_engine3``, as two back-to-
back pairs from ``x`` = 35.4 um with a 20 um channel between the pairs. The four record ordering macros form one
column against the notch's west edge (``x`` = 349.832 um, ``y`` = 288.34 to 459.55 um) with their pins facing west into
the control strip, about 1 um apart, because each macro's bottom VSS strip on M4 would stand 48 nm from the VDD strip on
top of the one below. The stream context table stands at the north end of the strip, 25 um west of that column.

South edge
^^^^^^^^^^

The south leg holds the three engines, and the top owns only the two channels between them and a core margin of
5.4 um along the die's edges, which has no rows. Every south-edge pin therefore stands at the mouth of a channel. The
channels keep their rows, cut 2 um from the engines, for the port buffers and the repeaters of these nets, and a soft
placement blockage keeps the placer's logic out of them. Channel 0 (``x`` = 241.596 to 253.152 um, between
``u_engine0`` and ``u_engine1``) leads straight into the control strip, so it carries the clocks, the resets, the
control port and the streams of ``u_engine0`` and ``u_engine3``, whose pins lie in the east part of their edges.
Channel 1 (``x`` = 489.132 to 501.132 um) carries the streams of ``u_engine1`` and ``u_engine2`` and the BIST port.
Each engine's scan chains enter at the channel nearer their pins: ``u_engine0``'s, ``u_engine3``'s, the west half of
``u_engine1``'s and the top's chains 64 to 67 at channel 0, the rest at channel 1. With all 144 chain ports in one
channel they ran along the whole band and took it past the global router's capacity (21,188 gcell edges over in the
trial build of run11, against 3,636 with the chains split).

The count below is taken from the placed layout by ``flow/channel_report.tcl`` (``make channel-report``). A track is
free when no supply strap, with the layer's spacing, covers it. M3 has no straps, M5 has four pairs across each channel
and M7 one. Each pin stands on a track of M3 or M5 at least one track from the next, so a channel has 561 and 582 pin
slots.

.. list-table:: South-edge channels
   :header-rows: 1
   :widths: 16 36 12 12 12 12

   * - channel
     - ports
     - signals
     - free M3
     - free M5
     - free M7
   * - 0
     - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``in0_``, ``in3_``, ``s_axil_``, ``scan_en``, scan bits
       0 to 23 and 48 to 67
     - 361
     - 321
     - 200
     - 161
   * - 1
     - ``in1_``, ``in2_``, ``mbist_``, scan bits 24 to 47 and 68 to 71
     - 270
     - 333
     - 201
     - 168

A channel thus carries its nets on 53% and 38% of its 682 and 702 free vertical tracks, one track each over its length
of 181.44 um, with the rows' pin access on M1 to M3 between them. No engine needs a feedthrough.

A top net that crosses a partition cannot be buffered over it. The longest run that a net may make unbuffered follows
from the slew limit of 320 ps at SS. With a BUFx4 (3.59 ps/fF at SS) driving M7 (12.5 ohm/um, 0.147 fF/um), the
driver's ramp and the wire's distributed delay (2.2 times its Elmore delay) add up to 320 ps at 288 um. From a BUFx2
(7.09 ps/fF) it is 216 um, and on M5 (19.3 ohm/um, 0.172 fF/um) from a BUFx4 it is 224 um. The engines' 181 um are
within the BUFx4 figure, but the external BUFx2 that the port budgets assume drives 181 um with little margin and no
room for the load at the far end (546 ps in the layout of run10). The engines block M1 to M6, and after the power grid
the flow puts a routing obstruction on M7 over each engine, so no top net runs over a partition at all, and M7 there
carries the supply straps alone.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 70

   * - ports
     - edge and place
   * - ``clk``, ``lite_clk``
     - south, in the middle of channel 0 (``x`` = 247.374 and 249.374 um)
   * - ``rst_n``, ``lite_rst_n``, ``in0_``, ``in3_``, ``s_axil_``, ``scan_en``; ``scan_in`` and ``scan_out``
       bits 0 to 23 and 48 to 67
     - south, at the mouth of channel 0, on M3 and M5
   * - ``in1_``, ``in2_``, ``mbist_``; ``scan_in`` and ``scan_out`` bits 24 to 47 and 68 to 71
     - south, at the mouth of channel 1, on M3 and M5
   * - ``m_axi_``
     - west, over the band west of the notch (``y`` = 190.9 to 282.2 um), on M4 and M6
   * - ``rec_``
     - the notch's two inner edges from the corner outwards, half on each, on every twelfth M5 or M4 track
       (0.576 um), 0.15 um inside the edge so that each pin stands 0.108 um from the notch

Clocking
~~~~~~~~

``clk`` enters on the south edge at the channel between ``u_engine0`` and ``u_engine1``. The top's tree drives each
engine's ``clk`` pin and the band's registers, and the engine's own tree is built inside the partition. The top's
registers are balanced against the engines' registers, whose insertion (323.8 to 356.3 ps at SS in trial t17) the
engine's timing view gives at its ``clk`` pin, so the top's tree is about twice as deep as the engine's. At both
levels the tree builder copies each clock gate for the registers near it: a gate of several hundred registers
otherwise needs a deep tree of its own, and the balanced tree takes that depth everywhere (the engine's insertion was
358.5 to 389.2 ps in trial t16, without copies, on the same placement). ``lite_clk`` enters beside
``clk`` and drives only the control registers. Because the paths between the two clocks are timed synchronously,
``lite_clk``'s tree has a chain of the tree's own buffers in front of its root that brings its mean register arrival
to that of ``clk``, balanced over the slow and fast corners.

The SRAM clock pins are taken off the clock while the trees are built and then join the nearest ungated leaf of
their clock's register tree, so that each SRAM is clocked with its registers. Each engine stands on a 0.432 um grid
in x (sites and M5 tracks), so that its M5 pins lie on the top's tracks; the mirrored ``u_engine2`` stands 0.012 um
past that grid, since its width and its pins lie 0.012 um past the track grid. Each SRAM clock pin gets a buffer of its
own, a copy of its leaf's buffer placed beside it and fed from the same net, because 25 fF pins on the leaves
themselves broke the clock slew limit at TT.

Partition budgets
~~~~~~~~~~~~~~~~~

The engine is signed off on its own, so the hand-off gives it partition budgets, the time that the top takes outside
each engine pin, as input and output delays on its ports. This top-side delay is measured on the routed top at SS in
``func`` mode, with each engine as its timing view. It runs from the pin to the top register that the pin meets through
buffers and the top's logic, which is the last top flop before an input and the first after an output. It counts the
path between them, the register's clock-to-output (inputs) or setup time (outputs), and the skew between the top
register and the engine's reference register. The reference register is the one at the engine's mean clock arrival, from
which the engine's port delays count. Its clock arrives at the time that the top's tree gives the engine's ``clk`` pin,
with the top's pessimism removal, plus the latency that the engine's own routed netlist gives it (395.9 ps late and
339.1 ps early at SS). The budget left to the engine is the period less the top-side delay. Every pin of the four
instances is timed, and each row gives the instance whose top side takes longest.

The engine's port constraints are taken from this table: each interface's input or output delay is its top-side
delay from the routed top of run12 (b6931a8, the same figures as the table below), rounded up to 5 ps, so that the
engine keeps the rest of the period. Three groups keep the flat shares that stood before, an input delay of 222.2 ps
(0.3 T) and an output delay of 370.35 ps (0.5 T). ``engine_id`` is tied at the top and has no top-side path.
``scan_`` is timed in ``shift`` at 10 ns, where every port keeps the flat shares of that period (3.0 ns in, 5.0 ns
out), since the budgets are times at the core period. The write data (``mw_``) keeps its share because the engine can't meet its
top-side delay of 493.1 ps: on run12's engine, timed with the sign-off's parasitics, the write data missed by 35.9 ps
at SS with that output delay. Each side of a split budget loses the 5% clock derate on its own reference path, since
pessimism removal can't credit a port delay's reference against the other side's tree. The whole path, timed at the
top through the engine's timing view, has that credit and meets. So ``mw_`` stays a listed miss of the derived budget.
On a trial engine built with these constraints at 6 threads, timed with the sign-off's extraction, the least setup
slack of a port path at SS was +17.3 ps (``cx_data_addr``) and the whole engine met setup and hold.

The margin is the budget left to the engine less the share that the constraint in use leaves it, so a negative
margin means that the engine is constrained with more time than the routed top can spare. The tables below are
``make partition-budgets`` on the build of run13 (``make signoff`` at b805e67), whose engine was built on the
constraints above; the command reads ``build/skerry_ldm`` and ``build/ldm_engine`` unless ``BUILD`` names another
build, and writes its output to ``BUDGET_OUT``. The constraint in use is read from the engine's constraints, port by
port.

.. list-table:: Partition budgets at SS, run13 (make signoff at b805e67)
   :header-rows: 1
   :widths: 10 28 8 10 10 10 14 10

   * - interface
     - pins
     - direction
     - farthest instance
     - top-side delay at SS (ps)
     - budget left to the engine (ps)
     - constraint in use (ps)
     - margin (ps)
   * - ``in_``
     - ``in_data``, ``in_keep``, ``in_sid``, ``in_last``
     - input
     - ``u_engine0``
     - 394.4
     - 346.3
     - 350.7 (input delay 390.0)
     - -4.4
   * - ``mq_``
     - ``mq_addr``, ``mq_beats``, ``mq_tag``, ``mq_write``
     - output
     - ``u_engine2``
     - 410.7
     - 330.0
     - 390.7 (output delay 350.0)
     - -60.7
   * - ``mw_``
     - ``mw_data``, ``mw_strb``, ``mw_last``
     - output
     - ``u_engine3``
     - 466.9
     - 273.8
     - 370.4 (output delay 370.4)
     - -96.5
   * - ``rd_``
     - ``rd_data``, ``rd_tag``, ``rd_engine``, ``rd_last``
     - input
     - ``u_engine0``
     - 387.5
     - 353.2
     - 375.7 (input delay 365.0)
     - -22.5
   * - ``rec_``
     - ``rec_data``
     - output
     - ``u_engine3``
     - 465.1
     - 275.6
     - 300.7 (output delay 440.0)
     - -25.1
   * - ``cx_ request``
     - ``cx_release``
     - input
     - ``u_engine2``
     - 291.9
     - 448.8
     - 395.7 (input delay 345.0)
     - +53.1
   * - ``cx_ request``
     - ``cx_req_save``, ``cx_req_load``, ``cx_req_old_hash``, ``cx_req_old_pos``, ``cx_req_old_sid``, ``cx_req_new_sid``, ``cx_busy``, ``cx_anchor_drop``
     - output
     - ``u_engine0``
     - 456.8
     - 283.9
     - 345.7 (output delay 395.0)
     - -61.8
   * - ``cx_ save``
     - ``cx_save_line_even``, ``cx_save_line_odd``, ``cx_save_mask``, ``cx_save_swap``, ``cx_save_last``
     - input
     - ``u_engine0``
     - 353.5
     - 387.2
     - 345.7 (input delay 395.0)
     - +41.5
   * - ``cx_ restore``
     - ``cx_rest_swap``, ``cx_rest_line_even``, ``cx_rest_line_odd``, ``cx_rest_mask``
     - input
     - ``u_engine2``
     - 328.2
     - 412.5
     - 360.7 (input delay 380.0)
     - +51.8
   * - ``cx_ results``
     - ``cx_done``, ``cx_clear``, ``cx_discard``, ``cx_pos``, ``cx_hash``, ``cx_data_addr``, ``cx_table_addr``, ``cx_table_bits``, ``cx_distance``
     - input
     - ``u_engine2``
     - 414.0
     - 326.7
     - 295.7 (input delay 445.0)
     - +31.0
   * - ``cfg_ and reset``
     - ``cfg_anchor_mask``, ``cfg_min_match``, ``rst_n``
     - input
     - ``u_engine0``
     - 239.1
     - 501.6
     - 455.7 (input delay 285.0)
     - +45.9
   * - ``mbist_``
     - ``mbist_mode``, ``mbist_start``
     - input
     - ``u_engine2``
     - 319.1
     - 421.6
     - 420.7 (input delay 320.0)
     - +0.9
   * - ``mbist_``
     - ``mbist_done``, ``mbist_fail``
     - output
     - ``u_engine2``
     - 359.3
     - 381.4
     - 315.7 (output delay 425.0)
     - +65.7
   * - ``ready/valid``
     - ``in_valid``, ``mq_ready``, ``mw_ready``, ``rd_valid``, ``rec_ready``, ``cx_req_ready``, ``cx_save_valid``
     - input
     - ``u_engine0``
     - 325.6
     - 415.1
     - 415.7 (input delay 325.0)
     - -0.6
   * - ``ready/valid``
     - ``in_ready``, ``mq_valid``, ``mw_valid``, ``rd_ready``, ``rec_valid``, ``cx_req_valid``, ``cx_save_ready``
     - output
     - ``u_engine0``
     - 511.0
     - 229.7
     - 295.7 (output delay 445.0)
     - -66.0

The engine built on run12's budgets is 0.054 um wider, and on the top placed and routed around it eight interface
directions need more outside the engine than the constraints grant: 66.0 ps more on the valid and ready outputs,
61.8 ps on the context requests, 60.7 ps on ``mq_``, 25.1 ps on ``rec_``, 22.5 ps on ``rd_``, 4.4 ps on ``in_``
and 0.6 ps on the valid and ready inputs, and ``mw_`` 96.5 ps beyond its flat share. The other seven have 0.9 to
65.7 ps to spare. So one derivation does not settle the budgets: each rebuild of the engine moves the top's
paths. The top meets every one of these paths through the engine's timing views in its flow and its sign-off,
because the engine's ports are registered at the pins and use less than their inside share (the view's allowance
below). A second derivation, with the engine built again on the figures above, is open. The table below gives the
worst pin of each row with the top's own figures. The engine view's allowance is the input or output delay that the
engine's timing view tolerates on that pin, which is the top-side delay plus the top's slack.

.. list-table:: Worst pin of each interface, run13 (make signoff at b805e67)
   :header-rows: 1
   :widths: 9 7 14 20 7 8 7 7 8 13

   * - interface
     - direction
     - engine pin
     - top register
     - top path (ps)
     - clock-to-output or setup (ps)
     - skew (ps)
     - top's slack (ps)
     - engine view's allowance (ps)
     - interface's worst slack on the top (ps)
   * - ``in_``
     - input
     - ``u_engine0/in_keep[5]``
     - ``g_band[0].u_in_port.main_data[12]$_DFFE_PP_``
     - 270.32
     - 115.24
     - 8.89
     - 107.92
     - 502.4
     - 105.80 (``u_engine3/in_data[3]``)
   * - ``mq_``
     - output
     - ``u_engine2/mq_addr[15]``
     - ``g_band[2].u_mq_slice.main_data[23]$_DFFE_PP_``
     - 357.72
     - 29.94
     - 23.00
     - 101.69
     - 512.4
     - 101.69 (``u_engine2/mq_addr[15]``)
   * - ``mw_``
     - output
     - ``u_engine3/mw_data[234]``
     - ``u_scheduler.u_w_slice.main_data[236]$_DFFE_PP_``
     - 413.14
     - 30.09
     - 23.65
     - 42.57
     - 509.4
     - 42.57 (``u_engine3/mw_data[234]``)
   * - ``rd_``
     - input
     - ``u_engine0/rd_data[215]``
     - ``u_read_buffer.rd_data[215]$_DFF_P_``
     - 270.44
     - 105.36
     - 11.74
     - 119.39
     - 506.9
     - 116.80 (``u_engine0/rd_data[214]``)
   * - ``rec_``
     - output
     - ``u_engine3/rec_data[23]``
     - ``g_band[3].u_rec_slice.main_data[23]$_DFFE_PP_``
     - 415.77
     - 27.79
     - 21.53
     - 39.40
     - 504.5
     - 39.40 (``u_engine3/rec_data[23]``)
   * - ``cx_ request``
     - input
     - ``u_engine2/cx_release``
     - ``u_mover.cx_release[2]$_DFF_P_``
     - 238.33
     - 53.09
     - 0.44
     - 199.29
     - 491.1
     - 199.29 (``u_engine2/cx_release``)
   * - ``cx_ request``
     - output
     - ``u_engine0/cx_req_old_hash[23]``
     - ``u_mover.g_job[0].u_job.old_hash[23]$_DFFE_PP_``
     - 404.31
     - 30.51
     - 22.01
     - 73.70
     - 530.5
     - 70.65 (``u_engine0/cx_busy``)
   * - ``cx_ save``
     - input
     - ``u_engine0/cx_save_line_odd[5]``
     - ``u_mover.g_job[0].u_cmd_slice.main_data[9]$_DFFE_PP_``
     - 246.91
     - 96.27
     - 10.34
     - 126.38
     - 479.9
     - 126.38 (``u_engine0/cx_save_line_odd[5]``)
   * - ``cx_ restore``
     - input
     - ``u_engine2/cx_rest_line_odd[5]``
     - ``band_rest[54]$_DFFE_PP_``
     - 206.56
     - 121.59
     - 0.05
     - 144.42
     - 472.6
     - 143.87 (``u_engine2/cx_rest_line_even[5]``)
   * - ``cx_ results``
     - input
     - ``u_engine2/cx_data_addr[9]``
     - ``u_stream_table.entry_q[9]$_DFFE_PP_``
     - 373.16
     - 48.53
     - -7.72
     - 61.22
     - 475.2
     - 61.22 (``u_engine2/cx_data_addr[9]``)
   * - ``cfg_ and reset``
     - input
     - ``u_engine0/cfg_min_match[4]``
     - ``band_min_match[4]$_DFF_P_``
     - 118.59
     - 111.56
     - 8.99
     - 126.97
     - 366.1
     - 96.82 (``u_engine0/cfg_min_match[1]``)
   * - ``mbist_``
     - input
     - ``u_engine2/mbist_start``
     - ``u_mbist_top.engine_mbist_start[2]$_SDFF_PP0_``
     - 252.88
     - 71.13
     - -4.91
     - 195.98
     - 515.1
     - 195.98 (``u_engine2/mbist_start``)
   * - ``mbist_``
     - output
     - ``u_engine2/mbist_done``
     - ``u_mbist_top.engine_done[2]$_DFF_P_``
     - 299.60
     - 37.98
     - 21.76
     - 147.35
     - 506.7
     - 147.35 (``u_engine2/mbist_done``)
   * - ``ready/valid``
     - input
     - ``u_engine0/cx_save_valid``
     - ``u_mover.g_job[0].u_cmd_slice.main_valid$_DFFE_PP_``
     - 181.77
     - 132.98
     - 10.83
     - 150.47
     - 476.0
     - 74.39 (``u_engine2/mq_ready``)
   * - ``ready/valid``
     - output
     - ``u_engine0/in_ready``
     - ``g_band[0].u_in_port.main_data[18]$_DFFE_PP_``
     - 495.25
     - 15.66
     - 0.11
     - 5.51
     - 516.5
     - 5.51 (``u_engine0/in_ready``)

Derived a third time on run15 (``make signoff`` at 7b86108, ``runs/partition_budgets_run15.rst``), where both
levels' trees copy their clock gates and the top's registers stand about 60 ps later in its tree than on run13, thirteen
directions are short, by 7.6 ps (``rec_``) to 130.1 ps (``mq_``), ``mw_`` 142.9 ps beyond its flat share, and two
have 35.6 and 36.8 ps to spare. Much of the change is in the skew column, between the top's register and the
engine's reference register (for ``in_`` 52.8 ps on the worst pin). The top still meets every one of
these paths through the engine's timing views, with 0.77 ps left on the worst (``u_engine1/cx_req_valid``). So the
derived budgets move with each rebuild of either level's clock tree by more than their margins, and the derivation
has not converged; a budget that holds for any rebuild would have to include the clock offset between the levels.
This stays open.

Hold at FF is not derived here. The scan ports are untimed in ``func`` mode, ``engine_id`` is tied and
``mbist_mode`` is held by case analysis, so they have no row. The pessimism removal inside the engine between a port
register and the reference register is not credited.

Power
-----

The engine's grid has M1 and M2 rails, straps every 2.16 um on M5 (0.12 um wide) and every 4.32 um on M6 (0.288 um
wide), with its supply pins on M6. The SRAMs' M4 supply pins are met by the M5 straps that cross them, so the straps
run over the SRAMs. A 64x64 register file is 8.36 um wide, so the M5 pitch is half the M6 pitch: at 4.32 um its pins
met one M5 strap of each net, and the drop there was 1.16%. The top adds M7 straps of 0.544 um every 10.8 um, and over each engine straps of its own: the same pattern half a pitch off the middle line of the engine's M6 supply pins, and three interleaved pairs of 0.544 um (the widest M7 that the width table allows) on that line, met by V6 cuts 80 nm apart both ways. The sign-off's analysis draws each engine's whole current at the middle of its M6 pins, and with the core's straps alone the drop along the pins to the nearest M7 strap (2.3 to 3.6 um) and across six V6 cuts was most of 24 mV at the engines. The top also has a mesh of 2 um
straps (the widest the kit allows) every 8 um on M8 and M9, with block pins on M9 where the bumps land. The macros'
power gathers at the band's west end (the four read-return macros) and in the record ordering's column, and with
1.6 um straps every 25 um the drop there was 4.65%; M8 and M9 carry no signal routing.

The bump plan takes one VDD and one VSS bump every 50 um in each direction, with 16 um pads. The L's area of
``0.75 W H`` (259,405 um2) would hold about 104 bumps of each supply at that pitch. The sign-off configuration places
95 of each, those whose whole pad lies over the top's M9 straps of its own net inside the L (``make bumps``), and each
carries about 1/95 of the block's current.

The static IR-drop limit of 3% of the supply is shared between the levels because their drops add. The engine is
allowed 1% from its M6 supply pins to its cells and macros, and the top 2% from the bumps to the engines' pins and the
top's own cells. Macro power for the analysis is 3.0 mW for each 256x128, 2.0 mW for each 256x64 and 64x256, and
1.5 mW for each two-port macro, so each engine's macros draw 27 mW and the top's 16 mW. The top's analysis counts each
engine's total power, macros, logic and clock at workload activity, as drawn at the engine's M6 supply pins.

Memory BIST
-----------

Every macro is tested by March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``), ten
operations a word at one operation a cycle. Each engine has one controller, and the top's sequencer has its own for
the top's nine macros. A rising edge of ``mbist_start`` while ``mbist_mode`` is 1 starts all five controllers at once.
``mbist_done`` rises when all five are done and stays high until the next start. Each fail bit is sticky until the
next start.

.. list-table:: BIST map
   :header-rows: 1
   :widths: 38 20 12 8 22

   * - collar instance
     - macro
     - controller
     - group
     - fail bit
   * - ``u_engine<e>.u_history.g_bank[k].u_collar``, history macro ``k``
     - ``fakeram_256x128``
     - engine ``e``
     - A
     - ``10e + k``
   * - ``u_engine<e>.u_slice.g_bank[k].u_collar``, slice macro ``k``
     - ``fakeram_256x128``
     - engine ``e``
     - A
     - ``10e + 4 + k``
   * - ``u_engine<e>.u_tracker.g_payload[f].u_collar``, payload bits ``64f+63:64f``
     - ``fakeregfile_64x64``
     - engine ``e``
     - B
     - ``10e + 8 + f``
   * - ``u_record_order.g_queue[m].u_queue.u_collar``, engine ``m``'s queue
     - ``fakeram_256x64``
     - top
     - A
     - ``40 + m``
   * - ``u_stream_table.u_collar``
     - ``fakeram7_64x256``
     - top
     - B
     - 44
   * - ``u_read_buffer.g_macro[m].u_collar``, word bits ``64m+63:64m``
     - ``fakeregfile_128x64``
     - top
     - C
     - ``45 + m``

Here ``e`` and ``m`` run from 0 to 3, ``k`` from 0 to 3 and ``f`` from 0 to 1. The macro itself is the instance
``u_macro`` inside the collar's generate block.

The groups of a controller run one after another. An engine takes 2,560 cycles for group A and 640 for group B, 3,200
in all. The top takes 2,560, 640 and 1,280 for its three groups, 4,480 in all. With start detection and the compare
pipeline the whole test takes 4,494 cycles from the edge that samples ``mbist_start`` to the edge that sets
``mbist_done`` (BIST unit test), against the limit of 20,000. A core reset clears the BIST state.

Scan
----

The design has 72 scan chains of at most 1,500 flops each. Engine ``e`` holds chains ``16e`` to ``16e+15`` on its
``scan_in[15:0]`` and ``scan_out[15:0]``, and the top holds chains 64 to 71. The ``lite_clk`` flops form a top chain
of their own, so no chain changes clock. The scan ports stand in the RTL with their outputs tied low. Flops are
swapped to scan flops after the floorplan and stitched by location after the first global placement. Within each
clock domain the flops are cut into stripes of equal count across the block, and each chain runs away from its ports
on one half of its stripe and back on the other. Every stage inverts, because each flop's QN feeds the next scan
input. The first stage of each reset synchronizer stays out of the chains. In ``shift`` both clock ports run at
100 MHz and every clock gate is held open by ``scan_en``.

The chain limit sets the flop budgets. An engine may hold at most 23,000 flops (16 chains of 1,500, less a margin) and
the top at most 10,500 flops on ``clk`` (seven chains, with no margin) and 1,500 on ``lite_clk``. The flops are therefore cut where
they need not be flops: the lanes keep one entry a lane, and the BIST controllers compare straight off the macro outputs
while the functional side still registers them at once, and the record path registers only a record's 77 field
bits. With four lanes the engine held 34,564 flops. With two lanes and these cuts it holds 22,332 in chains of at
most 1,396 (commit d82b290). The top holds 10,868 flops in a ``lite_clk`` chain of 372 and ``clk`` chains of 1,499
and 1,500, so it has no room for one more ``clk`` flop.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - planned cells
     - synthesized, four lanes
     - synthesized, two lanes
   * - lanes
     - 55,000
     - 52,579
     - 26,532
   * - engine
     - 72,000
     - 111,710
     - 90,662
   * - top
     - 34,000
     - 43,244
     - 40,972
   * - all levels
     - 322,000
     - 490,084
     - 403,620

The lanes are counted alone, mapped by Yosys, and the levels by the project's synthesis. A lane takes about 13,000
cells against the planned 13,750. The engine outside its lanes (61,859 cells with the lanes replaced by a registered
stand-in) is far above its planned 17,000, because the 64 slots need about
2,300 flops of state, the read-return queue 8 x 291 bits, the write-data queue and port 9 x 259 bits, the slice
pipeline about 3,300 flops and the anchor queue 16 x 81 bits. Placement adds about a tenth, more at the engine, for
hold buffers on the SRAM inputs, the clock trees and timing repair. The placed total comes to about 570,000 cells
with four lanes, 480,000 with three and 380,000 with two, so ``LANES`` is set to 2, the value nearest 320,000. Every
unit still works with four lanes.
