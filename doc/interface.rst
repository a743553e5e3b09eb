Skerry-LDM interface specification
==================================

Skerry-LDM takes four byte streams from the input DMA, sends match records to the sequence encoder, reads and
writes DRAM through one AXI4 manager on the NoC, and is controlled by software through an AXI4-Lite subordinate. Each
of its four ``ldm_engine`` partitions meets the top through the same set of ports. Every handshake is valid/ready. A
transfer takes place in a cycle in which both are high, valid never waits for ready, and the payload holds still
while valid is high and ready low.

Top ports
---------

Budgets are the delays outside the block against the port's clock. Every input of a functional interface goes
straight into a register slice, and every output comes straight from one.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 740.7 ps
   * - ``lite_clk``
     - in
     - 1
     - control clock, ``clk`` divided by two, edge aligned with ``clk`` at the boundary
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``lite_rst_n``
     - in
     - 1
     - control reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func`` and ``mbist``
   * - ``scan_in``
     - in
     - 72
     - chain inputs. Bits ``16e`` to ``16e+15`` feed ``u_engine<e>``, bits 64 to 71 the top's chains
   * - ``scan_out``
     - out
     - 72
     - chain outputs, same numbering, tied low in the RTL
   * - ``mbist_mode``
     - in
     - 1
     - 1 selects the BIST side of every collar
   * - ``mbist_start``
     - in
     - 1
     - a rising edge while ``mbist_mode`` is 1 starts the test
   * - ``mbist_done``
     - out
     - 1
     - high from the end of the test until the next start
   * - ``mbist_fail``
     - out
     - 49
     - one sticky fail bit per macro, numbered as in the specification's BIST map

Input streams
~~~~~~~~~~~~~

Four ports, ``in0_`` to ``in3_``, each on ``clk`` with a budget of 335 ps. Port ``k`` feeds ``u_engine<k>``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``in<k>_valid``
     - in
     - 1
     -
   * - ``in<k>_ready``
     - out
     - 1
     - low while the core domain is in reset, and once the port's buffers are full during a stream switch or while
       the window rule stops input
   * - ``in<k>_data``
     - in
     - 64
     - byte ``n`` at bits ``8n+7:8n``
   * - ``in<k>_keep``
     - in
     - 8
     - valid bytes, contiguous from byte 0 and never zero. Only a packet's last beat may be other than ``8'hFF``
   * - ``in<k>_sid``
     - in
     - 6
     - stream ID, the same on every beat of a packet
   * - ``in<k>_last``
     - in
     - 1
     - last beat of a packet

Match records
~~~~~~~~~~~~~

One port on ``clk`` with a budget of 260 ps. The record layout is given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``rec_valid``
     - out
     - 1
     - low while the core domain is in reset
   * - ``rec_ready``
     - in
     - 1
     -
   * - ``rec_data``
     - out
     - 128
     - one match record

Memory port
~~~~~~~~~~~

An AXI4 manager on ``clk`` with a budget of 370 ps. Every burst is INCR with 32-byte beats (AxSIZE = 5), at most 128
beats long, aligned to 32 bytes, and never crosses a 4 KB boundary. The port uses no other AXI4 signals, so the
interconnect must tie AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION to their defaults. RRESP and BRESP are taken but
not acted on.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     -
   * - ``m_axi_awid``
     - out
     - 8
     - write ID, see the ID plan
   * - ``m_axi_awaddr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - beats minus one, at most 127
   * - ``m_axi_awsize``
     - out
     - 3
     - always 5
   * - ``m_axi_awburst``
     - out
     - 2
     - always INCR (``2'b01``)
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     -
   * - ``m_axi_wdata``
     - out
     - 256
     -
   * - ``m_axi_wstrb``
     - out
     - 32
     - set by 16-byte halves, so one of 0, ``32'h0000FFFF``, ``32'hFFFF0000`` and all ones. All ones except at the
       ends of a save to a 16-byte offset, and zero on beats that finish a burst after a core reset
   * - ``m_axi_wlast``
     - out
     - 1
     -
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     -
   * - ``m_axi_bid``
     - in
     - 8
     -
   * - ``m_axi_bresp``
     - in
     - 2
     -
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     -
   * - ``m_axi_arid``
     - out
     - 8
     - read ID ``{engine[1:0], tag[5:0]}``
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one, at most 127
   * - ``m_axi_arsize``
     - out
     - 3
     - always 5
   * - ``m_axi_arburst``
     - out
     - 2
     - always INCR
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - a register, low in the cycle after any read-return queue holds more than 29 of its 32 beats, high otherwise
       and during the quiesce hold
   * - ``m_axi_rid``
     - in
     - 8
     -
   * - ``m_axi_rdata``
     - in
     - 256
     -
   * - ``m_axi_rresp``
     - in
     - 2
     -
   * - ``m_axi_rlast``
     - in
     - 1
     -

AXI IDs
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - request
     - ID
     - beats
   * - probe of engine ``e``, tracker slot ``t``
     - AR ``{e, t}``
     - 2
   * - candidate read of engine ``e``, slot ``t``
     - AR ``{e, t}``
     - 2, or two bursts of 1 with the same ID, one after the other, where the second beat lies in the next 4 KB page
   * - restore into engine ``e``
     - AR ``{e, 6'd0}``
     - up to 128 a burst
   * - slice write-back of engine ``e``
     - AW ``8'h00 + e``
     - 2, at most eight of an engine without a B response
   * - save from engine ``e``
     - AW ``8'h10 + e``
     - up to 128 a burst

A restore uses slot 0's ID because the engine's tracker is empty for the whole switch. The write-backs of one engine
share one ID, and so do its saves, so their B responses return in order. W beats follow AW order one burst at a time
and leave the pins only after their burst's AW has been accepted there. At most four write bursts are open (AW taken,
W not finished) at a time.

Control port
~~~~~~~~~~~~

An AXI4-Lite subordinate on ``lite_clk`` with a budget of 590 ps, 12-bit byte addresses and 32-bit registers.
AWREADY, WREADY and ARREADY are low while either domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     -
   * - ``s_axil_wdata``
     - in
     - 32
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     -
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY, or SLVERR for a refused commit
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     -
   * - ``s_axil_araddr``
     - in
     - 12
     -
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     -
   * - ``s_axil_rdata``
     - out
     - 32
     -
   * - ``s_axil_rresp``
     - out
     - 2
     -

Control registers
-----------------

The registers are 32 bits wide at word-aligned offsets, and address bits 1:0 are ignored. One write and one read are
served at a time, and the write and read paths are independent. A read/write register honours WSTRB byte by byte.
A write to a read-only register is dropped with OKAY. A read of an offset not in the table returns 0 with SLVERR, and
a write to one is dropped with SLVERR. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 8 14 38

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ANCHOR_MASK
     - 31:0
     - RW
     - 0x0000_00FF
     - ``cfg_anchor_mask`` of every engine
   * - 0x004
     - MIN_MATCH
     - 6:0
     - RW
     - 0x10
     - ``cfg_min_match`` of every engine
   * - 0x010
     - ENTRY_DATA_LO
     - 31:0
     - RW
     - 0
     - staged data address, bits 31:0
   * - 0x014
     - ENTRY_DATA_HI
     - 7:0
     - RW
     - 0
     - staged data address, bits 39:32
   * - 0x018
     - ENTRY_SAVE_LO
     - 31:4
     - RW
     - 0
     - staged save-area address, bits 31:4 (16-byte aligned)
   * - 0x01C
     - ENTRY_SAVE_HI
     - 7:0
     - RW
     - 0
     - staged save-area address, bits 39:32
   * - 0x020
     - ENTRY_TABLE_LO
     - 31:6
     - RW
     - 0
     - staged hash-table address, bits 31:6 (64-byte aligned)
   * - 0x024
     - ENTRY_TABLE_HI
     - 7:0
     - RW
     - 0
     - staged hash-table address, bits 39:32
   * - 0x028
     - ENTRY_TABLE_BITS
     - 4:0
     - RW
     - 0
     - staged ``table_bits``, which software keeps within 8 to 20
   * - 0x02C
     - ENTRY_DISTANCE
     - 31:0
     - RW
     - 0
     - staged match distance
   * - 0x030
     - ENTRY_COMMAND
     - 5:0 sid, 9:8 op
     - WO
     - none
     - starts a command on stream ``sid``: op 1 commit, op 2 read back, op 0 and 3 nothing. Reads 0
   * - 0x034
     - ENTRY_STATUS
     - 7:0
     - RO
     - 0
     - result of the last command, fields below
   * - 0x038
     - ENTRY_POSITION
     - 31:0
     - RO
     - 0
     - stream position, loaded by a read back
   * - 0x03C
     - ENTRY_HASH
     - 31:0
     - RO
     - 0
     - stream rolling hash, loaded by a read back
   * - 0x040
     - ENGINE_STATE
     - 31:0
     - RO
     - 0
     - engine ``e`` in bits ``8e+7:8e``: bits 5:0 resident stream, bit 6 a stream is resident, bit 7 a switch is in
       progress
   * - 0x044
     - SWITCH_COUNT
     - 31:0
     - RO
     - 0
     - switch requests completed (one for each ``cx_done``), discards and release-only saves included, wrapping. Each
       packet of a disabled stream that reaches an engine is one discard
   * - 0x048
     - DROP_COUNT
     - 31:0
     - RO
     - 0
     - packets of disabled streams, wrapping
   * - 0x04C
     - RECORD_COUNT
     - 31:0
     - RO
     - 0
     - records sent on ``rec_``, wrapping
   * - 0x050
     - MBIST_STATUS
     - 0
     - RO
     - 0
     - ``mbist_done``
   * - 0x054
     - MBIST_FAIL_LO
     - 31:0
     - RO
     - 0
     - ``mbist_fail[31:0]``
   * - 0x058
     - MBIST_FAIL_HI
     - 16:0
     - RO
     - 0
     - ``mbist_fail[48:32]``
   * - 0x05C
     - ANCHOR_DROP_COUNT
     - 31:0
     - RO
     - 0
     - anchors dropped on a full anchor queue in all four engines, wrapping

.. list-table:: ENTRY_STATUS
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - set when the last command was a refused commit, so a read back clears it
   * - 1
     - enabled
   * - 2
     - first use
   * - 5:4
     - switch state: 0 free, 1 saving, 2 loading, 3 resident
   * - 7:6
     - engine that the stream is loading into or resident in, valid in states 2 and 3

Bits 7:1 of ENTRY_STATUS are loaded by a read back.

Stream table commands
~~~~~~~~~~~~~~~~~~~~~

The staging registers hold one table entry. A write to ENTRY_COMMAND starts a command, and its write response comes
only when the core has finished it, a few core cycles later. A command whose write is accepted after ``rst_n``
falls, or at the last rising ``clk`` edge before it falls, is carried out when the core leaves reset, and its response
waits for that. One accepted earlier may finish first, and the reset then disables its stream.

* A commit is taken only while the stream is free, that is neither resident, loading nor being saved. It writes the
  staged entry into the context table, clears the stream's position and hash, discards any saved context, and marks
  the stream enabled and at first use. It answers OKAY and clears ENTRY_STATUS bit 0. Otherwise nothing changes, the
  response is SLVERR and ENTRY_STATUS bit 0 is set. Software retries a refused commit.
* A read back is always taken. It loads the staging registers, ENTRY_POSITION and ENTRY_HASH from the table entry
  and ENTRY_STATUS from the stream's flops. Position and hash are those of the stream's last save, or zero after a
  commit, so they lag a resident stream.

No reset clears the context table. A core reset disables every stream, and a stream can be used again only after a
commit.

Register resets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - registers cleared
   * - core alone
     - the four counters, ENGINE_STATE, MBIST_STATUS and MBIST_FAIL, and every stream's flops
   * - control alone
     - the AXI4-Lite state, ENTRY_STATUS, ENTRY_POSITION, ENTRY_HASH and the four counters
   * - both
     - every register, ANCHOR_MASK, MIN_MATCH and the staging registers included

DROP_COUNT counts at the input ports, once for each packet whose first beat is accepted while its stream is disabled.
A packet already inside the port's register slice when its stream is committed can be counted and still be processed,
so software commits a stream before it sends it. The rest of a packet cut by a core reset is taken as a packet of its
own, so it is dropped and counted once unless its stream has been committed again. Beats that the port or the engine
holds when ``rst_n`` falls, or takes after it, are lost.

Partition ports
---------------

Every port of ``ldm_engine`` lies on its north edge in its own orientation. Every output is driven straight by a flop
and every input goes straight into a flop, except ``clk``, ``rst_n`` and the static inputs ``engine_id``, ``cfg_``,
``scan_en`` and ``mbist_mode``.

Budgets
~~~~~~~

Every partition port is registered on the engine's side, and the top meets most of them with a register stage in the
band beside that engine. The exceptions are ``mw_`` and ``cx_req_``, which run from the engine's output flops to the W
pin slice and the mover, and the ``cx_`` inputs, which come from the mover's registers. The engine's constraints
take the time outside from the specification's "Partition budgets": each interface's input or output delay is the
top-side delay of the farthest instance on run12's routed top, rounded up to 5 ps, and the engine keeps the rest of
the period ``T``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - direction
     - outside, in the top (constraint)
     - inside, in the engine
   * - ``in_data``, ``in_keep``, ``in_sid``, ``in_last``
     - input
     - 390 ps
     - 350.7 ps
   * - ``mq_write``, ``mq_addr``, ``mq_beats``, ``mq_tag``
     - output
     - 350 ps
     - 390.7 ps
   * - ``mw_data``, ``mw_strb``, ``mw_last``
     - output
     - 370.35 ps (0.5 T)
     - 370.35 ps
   * - ``rd_engine``, ``rd_tag``, ``rd_data``, ``rd_last``
     - input
     - 365 ps
     - 375.7 ps
   * - ``rec_data``
     - output
     - 440 ps
     - 300.7 ps
   * - ``cx_release``
     - input
     - 345 ps
     - 395.7 ps
   * - ``cx_req_`` data, ``cx_busy``, ``cx_anchor_drop``
     - output
     - 395 ps
     - 345.7 ps
   * - ``cx_save_`` data
     - input
     - 395 ps
     - 345.7 ps
   * - ``cx_rest_``
     - input
     - 380 ps
     - 360.7 ps
   * - ``cx_`` results (``cx_clear``, ``cx_done``, ``cx_pos``, ``cx_hash``, ``cx_data_addr``, ``cx_table_addr``,
       ``cx_table_bits``, ``cx_distance``, ``cx_discard``)
     - input
     - 445 ps
     - 295.7 ps
   * - ``cfg_anchor_mask``, ``cfg_min_match``, ``rst_n``
     - input
     - 285 ps
     - 455.7 ps
   * - ``mbist_mode``, ``mbist_start``
     - input
     - 320 ps
     - 420.7 ps
   * - ``mbist_done``, ``mbist_fail``
     - output
     - 425 ps
     - 315.7 ps
   * - valid and ready inputs (``in_valid``, ``mq_ready``, ``mw_ready``, ``rd_valid``, ``rec_ready``,
       ``cx_req_ready``, ``cx_save_valid``)
     - input
     - 325 ps
     - 415.7 ps
   * - valid and ready outputs (``in_ready``, ``mq_valid``, ``mw_valid``, ``rd_ready``, ``rec_valid``,
       ``cx_req_valid``, ``cx_save_ready``)
     - output
     - 445 ps
     - 295.7 ps
   * - ``engine_id``, ``scan_en``, ``scan_in``
     - input
     - 222.2 ps (0.3 T)
     - 518.5 ps
   * - ``scan_out``
     - output
     - 370.35 ps (0.5 T)
     - 370.35 ps
   * - in ``shift`` (T = 10 ns)
     - both
     - 3.0 ns in, 5.0 ns out
     -

The inside figure is the period less the outside one; the engine's own setup time and the uncertainty come out of
it. Every input is driven by a BUFx2 and every output loaded with 10 fF. Delays are taken from the mean clock
arrival. The write data keeps the flat half-period share: at its top-side delay of 493.1 ps the engine of run12
missed by 35.9 ps at SS, because each side of a split budget loses the clock derate on its own reference path, while
the whole path timed at the top through the engine's view meets. ``engine_id`` is tied at the top, and the scan
ports are timed in ``shift``, so they keep the flat shares too. Reading the engine's constraints fails on a port
without a budget.

Data path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``engine_id``
     - in
     - 2
     - instance number, tied at the top
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     -
   * - ``in_data``, ``in_keep``, ``in_sid``, ``in_last``
     - in
     - 64, 8, 6, 1
     - as on the top's input ports
   * - ``mq_valid``, ``mq_ready``
     - out, in
     - 1, 1
     - memory request
   * - ``mq_write``
     - out
     - 1
     - 1 for a slice write-back, 0 for a probe or candidate read
   * - ``mq_addr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``mq_beats``
     - out
     - 2
     - number of 32-byte beats, 1 or 2
   * - ``mq_tag``
     - out
     - 6
     - tracker slot of a read
   * - ``mw_valid``, ``mw_ready``
     - out, in
     - 1, 1
     - write data
   * - ``mw_data``
     - out
     - 256
     - write-back beats (two, strobes all ones) and save beats
   * - ``mw_strb``
     - out
     - 32
     -
   * - ``mw_last``
     - out
     - 1
     - last beat of a write-back, or the save beat that carried ``cx_save_last``
   * - ``rd_valid``
     - in
     - 1
     - read-return bus, broadcast to every engine
   * - ``rd_engine``
     - in
     - 2
     - the beat is for the engine whose ``engine_id`` matches
   * - ``rd_tag``
     - in
     - 6
     - tracker slot
   * - ``rd_data``
     - in
     - 256
     -
   * - ``rd_last``
     - in
     - 1
     - not used, because the engine counts two beats for every tag and a split pair ends two bursts
   * - ``rd_ready``
     - out
     - 1
     - a level from a flop. The top sends an engine a beat only while it sees its ``rd_ready`` high, and at most five
       beats still arrive after it falls. The engine takes every beat addressed to it. Its queue holds eight beats,
       and ``rd_ready`` is high while the queue will hold at most one beat after the current cycle. In general a
       threshold of ``T`` beats allows ``6 - T`` beats after the fall
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1, 1
     -
   * - ``rec_data``
     - out
     - 128
     - match record
   * - ``cfg_anchor_mask``
     - in
     - 32
     - static configuration
   * - ``cfg_min_match``
     - in
     - 7
     - static configuration

Context interface
~~~~~~~~~~~~~~~~~

The engine asks for a switch with one request, sent once it is drained (tracker empty, lanes idle, slice pipeline
idle, anchor queue empty, partial history line written, record path empty on its side).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``cx_req_valid``, ``cx_req_ready``
     - out, in
     - 1, 1
     - switch request
   * - ``cx_req_save``
     - out
     - 1
     - 1 when the engine holds a resident stream to save
   * - ``cx_req_old_sid``
     - out
     - 6
     - the stream to save
   * - ``cx_req_old_pos``
     - out
     - 32
     - its byte position
   * - ``cx_req_old_hash``
     - out
     - 32
     - its rolling hash
   * - ``cx_req_load``
     - out
     - 1
     - 1 to load ``cx_req_new_sid``, 0 to release only and become empty
   * - ``cx_req_new_sid``
     - out
     - 6
     - the stream to load
   * - ``cx_busy``
     - out
     - 1
     - level, high while anything is in flight in the engine or its record path
   * - ``cx_release``
     - in
     - 1
     - level. With a beat that the engine takes on ``in_`` it marks the beat, and a marked packet start is loaded by
       a switch of its own, even when its stream is resident. In a cycle without a beat it asks for the resident
       stream, which the engine gives up by a request with save 1 and load 0
   * - ``cx_save_valid``, ``cx_save_ready``
     - in, out
     - 1, 1
     - one save command, answered by one ``mw_`` beat
   * - ``cx_save_line_even``, ``cx_save_line_odd``
     - in
     - 10, 10
     - SRAM line of the beat's even and odd half
   * - ``cx_save_mask``
     - in
     - 2
     - bit 0 even half, bit 1 odd half, giving the beat's strobes
   * - ``cx_save_swap``
     - in
     - 1
     - 1 puts the odd half in ``mw_data[127:0]``
   * - ``cx_save_last``
     - in
     - 1
     - the beat ends a burst
   * - ``cx_rest_line_even``, ``cx_rest_line_odd``
     - in
     - 10, 10
     - SRAM line of the restore beat on ``rd_`` in the same cycle
   * - ``cx_rest_mask``
     - in
     - 2
     - halves to write
   * - ``cx_rest_swap``
     - in
     - 1
     - 1 takes the even half from ``rd_data[255:128]``
   * - ``cx_clear``
     - in
     - 1
     - one-cycle pulse on first use. The engine zeroes its eight 256-word SRAMs in 256 cycles and takes that as its
       restore data
   * - ``cx_done``
     - in
     - 1
     - one-cycle pulse, the switch is complete on the top's side. It is sent only after every save beat of the switch
       has left on ``mw_`` and its B response is back. The fields below are valid with it
   * - ``cx_pos``, ``cx_hash``
     - in
     - 32, 32
     - the loaded stream's position and rolling hash
   * - ``cx_data_addr``, ``cx_table_addr``
     - in
     - 40, 40
     - data address and hash-table address
   * - ``cx_table_bits``
     - in
     - 5
     - hash-table size as a power of two, 8 to 20
   * - ``cx_distance``
     - in
     - 32
     - match distance
   * - ``cx_discard``
     - in
     - 1
     - the stream is not enabled. The engine stays empty and drops the packet that the request was made for, so the
       next packet start is a new request
   * - ``cx_anchor_drop``
     - out
     - 1
     - one-cycle pulse for each anchor dropped on a full anchor queue

The engine expects ``cx_done`` after every accepted request, a release-only request and a discard included. The last
restore beat must reach ``rd_`` no later than the cycle after ``cx_done``, because a later beat is taken as a probe beat
once the switch has ended. It honours a release that comes without a beat once its input is empty and the last beat it
took ended a packet, so every packet that it took unmarked runs in the resident stream first. A save command is taken
only with room for its beat, so save data waits only for ``mw_ready``, and a save runs at about one beat a cycle.
Restore beats are written in arrival order, and a restore beat for a line must not come before that line's save command,
because a restore write that needs a macro in the cycle of a save read waits one cycle behind it. After ``cx_clear`` the
engine zeroes its macros in 256 cycles, and where the switch saves a stream the clear waits until the save command
marked last has been read. A slice write-back's ``mq_`` request and its two ``mw_`` beats are offered independently, and
either may come first.

Save and restore beats address the engine's SRAMs by line. The eight 256-word SRAMs form 2,048 halves of 16 bytes.
Half ``h`` lies in group ``h / 1024`` (0 history, 1 slice), macro ``k = h mod 4`` of the group and row
``(h mod 1024) / 4``. Line ``L`` (0 to 1023) is halves ``2L`` (even) and ``2L+1`` (odd). In a save area at a 16-byte
offset, DRAM beat ``j`` holds half ``2j-1`` in its low 128 bits and half ``2j`` in its high 128 bits, so the mover
sends swapped beats with one half masked at each end.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``mbist_mode``
     - in
     - 1
     - static, wired from the top's port
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse from the top's sequencer
   * - ``mbist_done``
     - out
     - 1
     -
   * - ``mbist_fail``
     - out
     - 10
     - bits 0 to 3 history macros, 4 to 7 slice macros, 8 and 9 tracker payload
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the engine's chains, outputs tied low in the RTL

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - one stream on two input ports
     - The top marks every packet start that does not follow a packet of its stream on the same port with none on
       another port in between, and the engine switches to a marked packet start even when its stream is resident.
       Its claim waits until the port of the stream's previous packet start has settled every claim that it owed
       when the packet came, so waiting engines get the stream in the order in which their ports took its packets.
       The mover sends a release to the resident engine, which saves the stream once it has run every packet that
       it took unmarked, and the restore then loads it into the waiting engine. Bytes are numbered in the order in
       which the ports accept the packets, which under the interface rules is the stream's order
   * - save and restore of one stream
     - The restore waits until every B response of the stream's save is back. The save always goes first
   * - save read and restore write in one engine
     - The mover sends a restore beat for a line only after that line's save command. A save command and a restore
       beat that need the same bank pair in one cycle are served save first, the restore one cycle later
   * - slice write-back and probe of one bucket
     - An engine's probe or candidate read whose first address matches in bits 15:6 those of a slice write-back
       without its B response waits for that B, whichever engine issued either, and returns the written bucket. A
       read elsewhere that matches by chance, such as a bucket 1,024 rows away in the same table, only waits longer.
       The held read waits in the scheduler, and later requests of every engine pass it. Restore reads and the
       second burst of a split candidate read are not compared
   * - context table reads and writes
     - A commit is refused with SLVERR unless its stream is free, that is neither resident, loading nor being
       saved. A commit therefore never meets a save or restore of its own stream. Commands and the mover's reads
       and writes of the table are served one at a time, and a save's write of position and hash holds the table's
       port for five cycles. A read back returns the entry as last committed, with the position and hash of the
       stream's last save
   * - two engines' requests on one AXI channel
     - AR and AW are granted by beats among the engines and the mover, with restores first. The order between
       engines is free. Each engine's write-backs keep their order, and its reads may leave in another order, the
       two bursts of a split candidate read one after the other. W carries one burst at a time in AW order
   * - read returns of two engines on R
     - Beats go to their engine's queue in the order the NoC returns them. While any queue is nearly full, RREADY is
       low and every engine's beats wait, so one slow engine stalls R for all
   * - records of one stream from two engines
     - Every record of the stream from the old engine leaves on ``rec_`` before any from the new engine, because the
       switch completes only when the old engine's record path and its ordering queue are empty. Records of different
       streams leave in a free order

Interface rules
---------------

The design relies on the following behaviour of the blocks around it. It checks none of them.

* A stream's packets arrive in order, and a packet of a stream starts on any port only after the stream's previous
  packet has been accepted in full.
* The NoC returns the beats of each read burst together, without beats of other IDs between them, and keeps AXI4's
  order for requests with one ID.
* A stream's bytes are in DRAM at its data address before they are presented on the input port, and stay there while
  they lie inside the stream's match distance.
* Every save area is 16-byte aligned, and no two streams share one. It takes 32 KB, and 16 bytes more when it is not
  32-byte aligned.
* Every stream has a hash table of its own, aligned to 64 bytes.
* The configuration registers are written only while the engines are idle.
