Skerry-LDM integration notes
============================

Skerry-LDM is delivered as one hardened block, ``skerry_ldm``, containing four placed copies of the hardened partition
``ldm_engine``. The chip carries four blocks, one per compression pipeline. Each block takes four input streams from
the input DMA, reads and writes DRAM over one AXI4 manager on the NoC, and sends match records to the sequence encoder
that fills the north-east quarter of its bounding box. This note lists what the chip must provide at the boundary. The
ports and registers are given in the interface specification. The sign-off status of each level, with every open miss
and its figure, is kept in the Status section of the README. Figures in this note name the run that produced them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - port
     - period
     - requirement
   * - ``clk``
     - 740.7 ps
     - the core clock, the only clock of the engines
   * - ``lite_clk``
     - 1481.5 ps
     - ``clk`` divided by two in the chip's clock generator. Its rising edges must coincide with rising edges of
       ``clk`` at the block's pins
   * - both
     - 10 ns
     - in ``shift`` the test controller drives one 100 MHz shift clock into both ports, undivided

The block times ``lite_clk`` as a clock generated from ``clk`` with a division of two, and the paths between the two
clocks are timed as synchronous paths of one ``clk`` period, without synchronizers. The chip must therefore balance
the two clocks to the block's pins, so that the skew between a ``clk`` edge and the coincident ``lite_clk`` edge stays
within the clock uncertainty (22 ps setup, 8 ps hold). Either phase of the divider is correct, as long as every
``lite_clk`` rising edge coincides with a ``clk`` rising edge.

Both clocks must run while a reset is asserted, because every flop in the block has a synchronous reset.

Clock trees
~~~~~~~~~~~

Each clock pin is a single sink for the chip's tree. Behind its pin the top's ``clk`` tree drives the four engines'
``clk`` pins and the top's own registers and SRAMs, and each engine has its own tree behind its ``clk`` pin. The
top's registers are balanced against the engines' registers, so the top's tree is about twice as deep as the engine's.
``lite_clk`` drives only the control registers, and a chain of the tree's own buffers in front of its root brings its
mean register arrival to that of ``clk`` over the slow and fast corners. Each SRAM clock pin has a buffer of its own
beside the leaf that feeds it. Clock gates are the kit's ICG cells, held open by ``scan_en`` in ``shift``.

The insertion delays below are those of the README's Status table (``make clock-report-engine`` and ``make
clock-report-top`` on run15; run16 gives the same figures), at SS on extracted wires, as the mean of the early and
late arrival at each pin.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 18 16

   * - clock
     - sinks
     - insertion from the pin
     - skew
     - run
   * - ``clk``
     - the engine's registers, from the engine's ``clk`` pin
     - 323.8 to 356.3 ps
     - 32.4 ps
     - run15
   * - ``clk``
     - the engine's SRAMs, from the engine's ``clk`` pin
     - 336.4 to 355.1 ps
     -
     - run15
   * - ``clk``
     - the four engines' ``clk`` pins
     - 394.7 to 403.1 ps
     -
     - run15
   * - ``clk``
     - the top's registers
     - 745.3 to 762.3 ps
     - 17.0 ps, 53.6 ps with the SRAMs
     - run15
   * - ``clk``
     - the top's SRAMs
     - 762.6 to 798.9 ps
     -
     - run15
   * - ``lite_clk``
     - the control registers
     - 788.3 to 797.5 ps
     - 9.2 ps
     - run15

Counted from the block's ``clk`` pin, the engines' registers therefore sit at about 718 to 759 ps, level with the
top's own. The top's SRAMs are clocked up to 37 ps after the top's latest register. Both levels' tree builders copy
clock gates, so a gated group of registers may be driven by several copies of its gate, each with the same enable. The hand-off timing
views are written with the clocks propagated through the routed trees, so their arcs include these delays.

Resets
------

``rst_n`` (core domain) and ``lite_rst_n`` (control domain) are asynchronous active-low inputs, each synchronized
inside the block by two flops of its own clock. A reset must be held for at least four cycles of its clock to be seen.

* Power-on: assert both resets together, with both clocks running, for at least four ``lite_clk`` cycles. Only the two
  resets together clear the configuration registers and the memory port's quiesce stage. They may be released in
  either order, and the control port becomes ready once both domains are out of reset.
* Reset of both domains: the memory port's pin registers and burst counters are cleared whatever the NoC's ready
  signals are doing, so a burst whose AW has left loses the rest of its W beats. The NoC's port to the block is held
  in reset whenever both resets of the block are asserted, and the sequence encoder's record input whenever ``rst_n``
  is asserted, because ``rec_valid`` falls at a core reset alone too. Both leave reset no earlier than the block. At
  power-on the memory port's valids and ``rec_valid`` are undefined until the bound that the specification's "Resets"
  section gives.
* Core reset alone: the block clears the core and disables every stream, finishes or absorbs whatever it owes on AXI,
  and keeps every input port not ready until nothing is owed. The AXI4-Lite port is not ready meanwhile. Software
  must then commit every stream's table entry again before the stream is sent. Packets of a stream that is not
  committed are accepted and dropped.
* Control reset alone: the AXI4-Lite state and the status registers are cleared, and the core keeps running on its
  configuration. The AXI4-Lite port is not ready until the reset ends.

No port accepts a transfer while the logic behind it is in reset, so the chip may present traffic on any port at any
time, including in the first cycle after a reset ends. The bounds within which each port answers an asserted reset
are given in the specification's "Resets" section.

Software sequence
-----------------

The registers below are those of the interface specification's "Control registers" section. The block has no
enable register. A commit enables its stream, and the packets of a stream that is not committed are dropped at the
input.

#. Assert both resets with both clocks running, ``scan_en`` and ``mbist_mode`` at 0, and release them.
#. Write ANCHOR_MASK (0x000) and MIN_MATCH (0x004) while the engines are idle, that is before any stream is sent.
#. For each stream, write the staging registers ENTRY_DATA_LO to ENTRY_DISTANCE (0x010 to 0x02C) and commit the entry
   by writing ENTRY_COMMAND (0x030) with op 1 in bits 9:8 and the stream ID in bits 5:0. The write response comes
   once the core has carried out the command. OKAY means the stream is committed and enabled. SLVERR means the
   stream was not free (ENTRY_STATUS bit 0 set), and the commit is retried.
#. Start the input DMA on the stream. A stream is committed before its first packet is sent, because a packet
   already inside the port when its commit lands can be counted in DROP_COUNT and still be processed.

A read back (op 2) loads ENTRY_STATUS, ENTRY_POSITION and ENTRY_HASH, so software can check that a stream is enabled
(bit 1) and where it stands. A stream ID may be reused for a new stream once the old stream is free. A commit of a
stream that is resident in an engine or being saved is refused. After a core reset alone, or after the memory BIST,
steps 3 and 4 are repeated for every stream.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 15 12 15 58

   * - mode
     - ``scan_en``
     - ``mbist_mode``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 0
     - scan shift at 100 MHz on both clock ports through the 72 chains
   * - ``mbist``
     - 0
     - 1
     - memory BIST at the functional clock rates, collars on the BIST side

``scan_en`` and ``mbist_mode`` are held by case analysis in every timed mode, and their fanout is not timed. The test
controller must therefore switch ``scan_en`` only between clock pulses and never during capture, and set
``mbist_mode`` while the core reset is asserted, as the BIST sequence below does.

Scan
~~~~

In ``shift`` the test controller holds ``scan_en`` at 1 and ``mbist_mode`` at 0 and drives one 100 MHz clock into both
``clk`` and ``lite_clk``. Every clock gate is then open. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, and
every stage inverts, because each flop's QN drives the next scan input. The first stage of each reset synchronizer is
on no chain, and the SRAMs are covered by the BIST, not by the chains. Capture cycles are taken with ``scan_en`` at 0,
which the ``func`` constraints time. The scan ports are tied low in the RTL, so the chains exist only in the routed
netlists, and a chip simulation on the RTL sees ``scan_out`` at 0.

Each engine's chains enter at the south-edge channel nearer their pins. The lengths are those of the generated run
record "Scan chains", traced through the routed netlists of run14.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - chains
     - flops
     - length
     - ports at
   * - 0 to 15
     - ``u_engine0``
     - 1,376 or 1,377
     - channel 0
   * - 16 to 23
     - ``u_engine1``, west half of its edge
     - 1,376 or 1,377
     - channel 0
   * - 24 to 31
     - ``u_engine1``, east half of its edge
     - 1,376 or 1,377
     - channel 1
   * - 32 to 47
     - ``u_engine2``
     - 1,376 or 1,377
     - channel 1
   * - 48 to 63
     - ``u_engine3``
     - 1,376 or 1,377
     - channel 0
   * - 64
     - the top's ``lite_clk`` flops
     - 372
     - channel 0
   * - 65 to 67
     - the top's ``clk`` flops
     - 1,491 or 1,492
     - channel 0
   * - 68 to 71
     - the top's ``clk`` flops
     - 1,491 or 1,492
     - channel 1

The 72 chains hold 98,925 flops. The longest has 1,492 (the limit is 1,500), so one load takes 1,492 shift cycles,
14.9 us at 100 MHz. The chain lists are delivered with the netlists: ``make scan-lists`` traces every chain through
both routed netlists and writes its flops in shift order to ``build/handoff/scan_chains/chain_NN.txt``, with the
engine's flops under their instance (``u_engine2/...``). No test patterns are delivered.

Memory BIST
~~~~~~~~~~~

The BIST tests all 49 SRAMs with March C- at the functional clock rates, one controller in each engine and one in the
top's sequencer, all five started together.

#. Hold the functional ports idle. Assert the core reset, set ``mbist_mode`` to 1, release the reset and keep
   ``mbist_mode`` static.
#. Raise ``mbist_start`` for at least one ``clk`` cycle. Its rising edge starts all five controllers.
#. Wait for ``mbist_done``. The test takes 4,494 ``clk`` cycles (about 3.3 us) from the edge that samples
   ``mbist_start`` to the edge that sets ``mbist_done``, within the limit of 20,000.
#. Read ``mbist_fail[48:0]`` at the pins, or MBIST_STATUS (0x050), MBIST_FAIL_LO (0x054) and MBIST_FAIL_HI (0x058)
   over AXI4-Lite. A set bit marks a failing macro.

``mbist_done`` stays high and the fail bits hold until the next start. Bits 0 to 39 belong to the engines' macros,
``10e`` to ``10e+9`` for ``u_engine<e>``, and bits 40 to 48 to the top's nine. The macro of each bit is given in the
specification's BIST map ("Memory BIST" section). The figure of 4,494 cycles, with every fail bit 0 and a faulty macro
raising its own bit alone, is that of ``make bist-sim`` on the routed netlists of run14, as in the run record "Memory
BIST on the routed netlists".

The test overwrites every SRAM, the stream context table included. A core reset must follow it, with ``mbist_mode``
back at 0, and every stream must then be committed again before functional use.

Pins and budgets
----------------

The block is an L in a bounding box of 743.90 x 464.94 um (345,873 um2, the L 259,405 um2), whose north-east quarter
above ``y`` = 232.47 um and east of ``x`` = 371.95 um is left to the sequence encoder. The outline is frozen in the
sign-off limits. Coordinates are from the box's south-west corner. The places below are those of the specification's
"Top floorplan" and "South edge" sections.

The south leg holds three engines, and every south-edge pin stands at the mouth of one of the two channels between
them, on M3 and M5, where each has a port buffer in the channel's rows. Channel 0 (``x`` = 241.596 to 253.152 um,
between ``u_engine0`` and ``u_engine1``) leads into the control strip. Channel 1 (``x`` = 489.132 to 501.132 um, between
``u_engine1`` and ``u_engine2``) carries the rest.

.. list-table::
   :header-rows: 1
   :widths: 24 7 39 30

   * - ports
     - pins
     - place
     - budget outside the block
   * - ``clk``, ``lite_clk``
     - 2
     - south, in the middle of channel 0 (``x`` = 247.374 and 249.374 um)
     -
   * - ``rst_n``, ``lite_rst_n``
     - 2
     - south, channel 0
     - asynchronous, into two-flop synchronizers
   * - ``in0_``, ``in3_``
     - 162
     - south, channel 0
     - 335 ps on ``clk``
   * - ``in1_``, ``in2_``
     - 162
     - south, channel 1
     - 335 ps on ``clk``
   * - ``s_axil_``
     - 106
     - south, channel 0
     - 590 ps on ``lite_clk``
   * - ``scan_en``
     - 1
     - south, channel 0
     - static, not timed
   * - ``scan_in``, ``scan_out`` bits 0 to 23 and 48 to 67
     - 88
     - south, channel 0
     - 40% of the period in ``shift``, not timed in ``func`` and ``mbist``
   * - ``scan_in``, ``scan_out`` bits 24 to 47 and 68 to 71
     - 56
     - south, channel 1
     - as above
   * - ``mbist_``
     - 52
     - south, channel 1
     - 10% of the period in ``func`` and ``mbist``, 40% in ``shift``. ``mbist_mode`` is static
   * - ``m_axi_``
     - 698
     - west, over the band west of the notch (``y`` = 190.9 to 282.2 um), on M4 and M6
     - 370 ps on ``clk``
   * - ``rec_``
     - 130
     - the notch's two inner edges from the inner corner outwards, half on each, every twelfth M5 or M4 track
       (0.576 um pitch), 0.15 um inside the edge
     - 260 ps on ``clk``

The block has 1,459 signal pins. Budgets are delays outside the block, counted from the mean arrival of the port's
clock at the block's registers, not from the clock pin. Inputs are taken as driven by a BUFx2 cell and outputs as
loaded with 4 fF. In ``shift`` the functional ports keep the budgets above against the 10 ns period. The test
controller must register ``scan_`` and ``mbist_`` next to the pins, because ``mbist_`` has 10% of the core period
(74 ps). The resets are
bounded inside the block at one ``clk`` period from the pin to the first synchronizer stage and have no hold check.

The budgets of the engines' own ports, between the top and each partition, are derived in the interface
specification ("Partition ports", "Budgets"). They concern the block alone and need nothing from the chip.

Power
-----

The block's supply grid ends in a mesh of 2 um straps every 8 um on M8 and M9, with its supply pins on M9 where the
chip's bumps land. M8 and M9 carry no signals, and the block's signal routing stays on M7 and below. Below the mesh
the top has M7 straps of 0.544 um every 10.8 um, with three pairs along each engine's middle line, which meet the
engine's M6 supply pins. Each engine has M5 and M6 straps of its own.

Bumps
~~~~~

The bump plan is that of the specification's "Power" section, one VDD and one VSS bump every 50 um in each direction
with 16 um pads, each bump on an M9 strap of its own net. The sign-off configuration places 95 of each where a whole
pad fits inside the L, and its IR analysis feeds each bump into its strap at five points 3 um apart.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - net
     - bumps
     - rows (``y``)
     - columns (``x``)
   * - VDD
     - 95
     - 25 to 425 um every 50 um for the seven columns west of the notch, 25 to 175 um for the eight under it
     - 26.4, 74.4, 122.4, 178.4, 226.4, 274.4, 322.4, 378.4, 426.4, 474.4, 522.4, 578.4, 626.4, 674.4 and
       722.4 um
   * - VSS
     - 95
     - 50 to 450 um every 50 um west of the notch, 50 to 200 um under it
     - 23.4, 71.4, 127.4, 175.4, 223.4, 271.4, 327.4, 375.4, 423.4, 471.4, 527.4, 575.4, 623.4, 671.4 and
       727.4 um

Each column stands on the M9 strap of its net nearest a 50 um step from ``x`` = 25 um, so a VSS bump lies 3 to 5 um
beside the VDD column and 25 um above the VDD bump. The chip's bump map must place these bumps, or the block's IR
analysis must be run again on the chip's own. The sequence encoder in the notch has its own grid and bumps.

Current
~~~~~~~

The figures are the power of the whole sign-off runs at workload activity, as the IR analysis counts it, and the
current each draws on VDD and returns on VSS at the analysis's 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 42

   * - load
     - power
     - current per rail
     - run
   * - each engine
     - 117.60 mW
     - 168.0 mA
     - the engine's whole sign-off run on run14
   * - four engines
     - 470.4 mW
     - 672.0 mA
     - the same
   * - the top's own cells and nine SRAMs
     - 99.6 mW
     - 142.3 mA
     - the IR analysis of the top's whole run on run14, less the four engines
   * - the block
     - 570 mW
     - 814 mA
     - the IR analysis of the top's whole run on run14 (VDD)

That is about 8.6 mA a bump on average. The figures count each SRAM at its Liberty power at workload activity plus
the macro power of the specification's "Power" section, which puts each of the top's read-buffer register files at
8.9 mW against the statement's 1.5 mW. Both parts rest on the kit's SRAM models.

IR drop
~~~~~~~

The block uses the whole static IR-drop allowance of 3% of the supply inside its outline, 1% in the engines from their
M6 pins to their cells and macros and 2% at the top from the bumps to the engines' pins and the top's own cells, so
the drop in the package and the bumps is outside it. At 0.7 V the shares are 7, 14 and 21 mV.

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 16 14

   * - layout
     - worst node
     - VDD
     - VSS
     - status
   * - run9, the engine
     - its cells and macros
     - within 1%
     - within 1%
     - sign-off, passes
   * - run10, the top
     - ``u_engine2``'s supply terminal
     - 3.43% (24.0 mV)
     - 3.13% (21.9 mV)
     - sign-off, fails
   * - run12, the engine
     - its cells and macros
     - within 1%
     - within 1%
     - sign-off, passes
   * - run12, the top
     - ``u_read_buffer.g_macro[1]``
     - 1.84% (12.9 mV)
     - 1.68% (11.8 mV)
     - sign-off, passes
   * - run14, the engine
     - ``u_tracker.g_payload[1]``
     - 0.62% (4.3 mV)
     - 0.56% (3.9 mV)
     - sign-off, passes
   * - run14, the top
     - ``u_read_buffer.g_macro[1]``
     - 1.86% (13.0 mV)
     - not reached
     - the analysis's log for VDD; the check had not reported

The run record "Static drop at the engines' supply pins" traces run10's drop from the bumps to the engines' pins. The
analysis draws each engine's whole current at the middle line of its M6 pins, and on run10 the drop gathered there:
6.0 to 9.8 mV along the pins to the nearest M7 strap, 3.7 to 5.8 mV across the V6 cuts and 8.5 to 12.5 mV on the M8
and M9 mesh above that line. The grid now in the flow puts three pairs of M7 straps on that line with V6 cuts 80 nm
apart. The whole sign-off run of run12 passes with it. Because the current enters at
the pins' middle, the model overstates the top's drop at the engines. With the engine's pins cut into 2.16 um pieces,
the same record found 2.6 mV there on run10's grid.

Hand-off views
--------------

The views of both levels are built from the routed layouts into ``build/handoff/``, one folder a level::

    make handoff THREADS=2 ENGINE_RUN=run14 TOP_RUN=run14

The run names only label the manifest. On run14 the whole target took 6 min 37 s at two threads from an empty folder.
The engine's views are delivered because the top's timing needs them. The chip integrates ``skerry_ldm`` alone, and
its views are built from the layout whose sign-off status the README gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the routed layout with the kit's cells. The top's holds the engine's GDS, and the SRAMs are empty boxes
   * - ``LEVEL.lef``
     - the abstract: outline, pins and obstructions over every layer that the layout occupies
   * - ``LEVEL.v``
     - the routed netlist, with the scan chains stitched
   * - ``LEVEL_CORNER.lib``
     - the timing model at ``slow``, ``typical`` or ``fast``
   * - ``LEVEL_CORNER.spef``
     - the routed wires' parasitics, extracted for that corner
   * - ``LEVEL_MODE.sdc``
     - the constraints of ``func``, ``shift`` or ``mbist``
   * - ``skerry_ldm/readback.log``
     - the read-back of the top's views
   * - ``manifest.csv``
     - one row for each file above

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - corner
     - cell library
     - extraction rules
   * - ``slow``
     - SS
     - ``rcx_patterns.rules``
   * - ``typical``
     - TT
     - ``rcx_patterns.rules``
   * - ``fast``
     - FF
     - ``rcx_patterns.rules``

The platform has one set of extraction rules and no rules for each corner, so every corner is extracted with the
same file. The engine's three SPEF files therefore hold the same wires and differ only in the rounding of a few
coupling values. The top's three are one file, OpenROAD's extraction of the top's last stage, with the via
resistances of the kit's RC settings, which is the extraction that the sign-off makes. The router's own extractor
read the top's clock tree 1.6% faster. The SRAM models are characterized at the typical corner only and serve all
three corners.

Each Liberty view is written in a session of its own with its corner alone loaded, because with several corners
loaded a view takes the slow corner's clock-to-output at the fast one. The views are written from the flow
constraints, in which ``scan_en`` and ``mbist_mode`` are free and cut by false paths, so one view serves every mode.
The clocks are propagated through the routed trees. The input drivers are left out (``views_without_drivers``),
because a timing model counts the clock port's driver into every arc. The engine's views are the ones that the top
was built and timed with.

Constraints
~~~~~~~~~~~

Each mode's file holds the project's constraints for that mode, with the files they source written in place. They
still source the sign-off's SDC procedures ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets the port
budgets from the layout's mean clock arrival, so a reader must provide that file or a procedure of the same name. Set
``::clock_tree_built`` to 1 before reading a file and propagate the clocks after it. ``views_without_drivers`` is set
only to write timing models.

Read-back
~~~~~~~~~

The top's views are read back into OpenROAD in a session of their own at ``slow``, with the ``func`` constraints: the
kit's views, the engine's abstract and slow view, and the top's netlist, SPEF and constraints. The target fails on
any error in that session and unless all of the following hold.

* ``u_engine0`` to ``u_engine3`` are linked to the engine's timing view.
* Every driver with a load is annotated from the SPEF. On run14 137 drivers without loads had no parasitics.
* Both ``clk`` and ``lite_clk`` are defined, and a setup and a hold path are reported.
* The top's abstract and its slow Liberty view have the same pins as the netlist's ports (1,459).

The read-back does not judge slack, which is left to sign-off. On run14 it reported no negative setup slack at
``slow`` (WNS 0), where the same views with the router's extraction gave -0.68 ps.

Manifest
~~~~~~~~

``build/handoff/manifest.csv`` has one row for each file. Every piece of the target logs its files, its time and its
commit to ``build/handoff/made.txt``, and the manifest is written from that log, so a file keeps the commit that made
it after later pieces are rebuilt. The target fails on a file that is missing, empty or has no record.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``file``
     - path under ``build/handoff/``
   * - ``level``
     - ``ldm_engine`` or ``skerry_ldm``
   * - ``kind``
     - GDS, LEF abstract, netlist, Liberty, SPEF, SDC or read-back log
   * - ``corner``
     - ``slow (SS)``, ``typical (TT)``, ``fast (FF)`` or ``all``
   * - ``mode``
     - ``func``, ``shift``, ``mbist`` or ``all``
   * - ``bytes``, ``sha256``
     - size and checksum of the file
   * - ``seconds``
     - wall time of the piece that made it
   * - ``commit``
     - ``git rev-parse HEAD`` when the piece ran, with ``-dirty`` where tracked files differed from it
   * - ``run``
     - ``ENGINE_RUN`` or ``TOP_RUN``
   * - ``layout``
     - the routed DEF that the file came from, with the first 12 digits of its SHA-256

Assumptions on the NoC and the DMA
----------------------------------

The block relies on these and checks none of them.

* The NoC accepts INCR bursts of 32-byte beats up to 128 beats long and never crossing 4 KB, with 8-bit IDs.
* It returns the beats of a read burst together, without beats of other IDs between them, and keeps AXI4's order
  between requests of one ID. Reads and writes of different IDs may pass each other.
* The NoC ties AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION to their defaults, since the port has none of them.
* The NoC's port to the block is reset with the block, as "Resets" above gives.
* The NoC answers every request with OKAY, because the block takes an error response as a normal one (see "Memory
  port error responses" below).
* The input DMA keeps a stream's packets in order and starts a packet of a stream, on any port, only after the
  stream's previous packet has been accepted in full.
* The DMA writes a stream's bytes into DRAM at the stream's data address before presenting them on the input port,
  and keeps them there while they lie inside the stream's match distance.
* Each stream has its own 16-byte aligned save area of 32 KB (32 KB and 16 bytes where it is not 32-byte
  aligned) and its own 64-byte aligned hash table of ``64 x 2^table_bits`` bytes. A table starts at zero. A table
  reused by a new stream may keep its old ways, which then only give candidates that are checked against the new
  stream's own bytes.

Known limitations
-----------------

The sign-off status of both levels is given in the README's Status section, and its "Open" list gives each miss with
its figure and cause. The limitations that concern the chip are these.

Memory port error responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_axi_rresp`` and ``m_axi_bresp`` are ports of the block, but no logic reads them, and the sign-off configuration
lists them as allowed unread inputs. An error response is therefore handled exactly as OKAY.

* An R beat is registered at the pins and delivered by its RID to the read-return queue of its engine whatever its
  RRESP, so its RDATA is installed as a slice row (a probe), compared by the lanes (a candidate) or written into the
  engine's SRAMs (a restore).
* A B response is always accepted and counted as a completed write. The last B of a save frees its stream, and the B
  of a slice write-back releases the probes held behind it, even when DRAM was not written.
* No register, counter or port reports an error.

A read error can thus put wrong bytes into an engine's history or slice, and a write error leaves a stale save area or
bucket in DRAM that a later restore or probe reads as if it had been written. A record found on wrong data can be
wrong. During the quiesce after a core reset the port absorbs R beats and B responses in the same way.

Dense anchors
~~~~~~~~~~~~~

The statement of work asks for one anchor per 16 input bytes of an engine with four lanes and one per 32 bytes with
two. The block has two lanes, and an engine falls well short of either figure. The input keeps its rate, and anchors
that find the anchor queue full are dropped and counted in ANCHOR_DROP_COUNT, so matches are lost, not input.
The figures are those of the specification's "Dense anchors" section, one engine alone on port 0 in the top-level
testbench on commit e94825b at the default seed, with reads answered 40 to 80 cycles after the AR and B responses 20
to 50 cycles after the last W beat. With reads answered 180 to 220 cycles after the AR and B responses 100 to 200
cycles after the last W beat, an engine looks up 265 to 334 of the 1,328 anchors and 322 to 390 of the 687 (seeds 1
to 8).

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
   * - records, against the reference model's
     - 216 of 713
     - 276 of 352

The slice is the bound, because each fill holds the tracker's fill buffer for 8 or 9 cycles, and a lookup of a row
with a fill outstanding waits, set aside with at most three others, until the fill is in. The memory port bounds the figure in any case, at two read beats for each
candidate. At the workload's density of one anchor per 256 bytes no anchor is dropped with reads answered up to 220
cycles after AR and B responses up to 200 cycles after a burst's last W beat.

SRAM models
~~~~~~~~~~~

The 49 SRAMs are the kit's fake macros (``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeram_256x64``,
``fakeram7_64x256`` and ``fakeregfile_128x64``). Their timing views are characterized at the typical corner only and
serve all three corners with twice the usual derate (10%). They are empty boxes in the GDS and are checked as their
LEF pins in DRC and LVS. Every figure that rests on them (timing through the SRAMs, power, IR drop and area) is an
estimate, and real macros need both levels hardened again.

Other open items
~~~~~~~~~~~~~~~~

* The top's box on run15 and run16 is 743.90 x 464.94 um (345,871 um2), within the limit of 346,000 um2, with the
  engine's core kept at its size at RTL freeze. Both levels of run16 (361de69) pass their whole sign-off; the top
  meets setup at SS by only 0.19 ps, on a stream input into a band capture register, and its next ends by 1.5 and
  1.6 ps, so a chip timing change at these ports (a later input, a slower clock tree above the block) has almost no
  room. No release is tagged yet.
* Three logic cells of the top stand in channel 0 beside its port buffers and repeaters, because legalization after
  repair may put a cell there. They do not change the channel's width or its pins.
* The top's SRAMs are clocked up to 37 ps after the top's latest register on run15 and run16.
* The engine's port constraints come from the partition budgets derived on run12's layout. Derived again on
  run15's, thirteen directions are shorter than the constraints by 7.6 to 130.1 ps, mostly through the clock
  offset between the levels (the specification's "Partition budgets" section). Both levels still meet timing, because the engine's own delays at
  those pins are shorter than its constraints allow.
* Eight mutant survivors of the whole bench fail unit tests of their own (``make survivor-tests``), and three are
  equivalent. The sign-off's mutant check does not run the unit tests, so it still counts these eleven.
* The block has 495,207 routed cells (run15 and run16) against the planned 320,000, with ``LANES`` already at its lowest
  value.
* 13 inputs have no logic behind them: ``m_axi_bid[7:5]``, ``m_axi_bid[3:2]``, ``m_axi_bresp``, ``m_axi_rresp``,
  ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``. The router's timer lists them as unconstrained endpoints.
* While any read-return queue is nearly full, RREADY is low for every engine, so one engine that stops taking read
  data stalls R for all four.
* An engine holds the workload's 7.5 bytes a cycle only with runs of about 282 KB of a stream between switches at the
  switch time of up to 2,405 cycles between two free streams, measured with reads answered 200 cycles after the AR and
  B responses 200 cycles after the last W beat. At the mean switch time of 3,641 cycles that the top-level testbench's
  switches run measured on commits d82b290 and e94825b, with reads answered 40 to 80 cycles after the AR and B
  responses 20 to 50 cycles after the last W beat, the runs need about 427 KB (the specification's "Stream switches"
  section).
* The hand-off views were read back only into OpenROAD, only at the top and only at SS.
* The memory BIST on the routed netlists ran without delays and with one seed, gave seven of the 49 macros a single
  stuck bit, and read the results at the ports rather than through the registers.
* No test patterns are delivered, and no at-speed capture is constrained.
