Skerry-LDM design review
========================

The architecture was reviewed against the statement of work before any design work. Each row gives a case that failed on the plan as it then stood, the fix now in the specification, and the test or
run that covers it. The bench runs are runs of the top-level testbench (``make bench``). The ordering models run under
``make model``. The status is that of the latest run on the RTL as it stands, with the bench built by Verilator. The
model statuses are from the models' last run: ``make model`` stops at once on the current build machine, which has no
Murphi compiler (``rumur: command not found``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - The read-return bus had no ready. With lanes busy on anchors 1 to 4, AXI returns anchor 7's candidate first,
       and the beat is lost. One shared ready would block all four engines behind one.
     - serious
     - ``rd_ready`` for each engine and the read-return buffer as four queues of 32 beats. Any free lane takes a
       candidate at its first beat. RREADY still falls for every engine while one queue is nearly full, so a slow
       engine delays the others but no beat is lost.
     - bench run ``memory``
     - pass
   * - DR2
     - 64 probes fill every tracker slot. The oldest returns with three check hits, no slot is free for its
       candidates, and it never retires.
     - serious
     - Each anchor keeps its own slot from lookup to retirement, so the oldest anchor always owns the slot its
       candidates need. A lookup is selected only while a slot is left for every lookup in flight.
     - model ``ldm_pipeline``, bench run ``dense`` with ``+long_latency`` (reads at 200 to 400 cycles)
     - model pass, bench pass
   * - DR3
     - Slice tags and dirty bits held in flops stayed behind at a switch, so a row was written back into another
       stream's bucket or never written back.
     - serious
     - Tag, valid and dirty bits live in the slice row, so the 32 KB context is the whole slice state.
     - bench runs ``switches`` and ``memory`` (saved slice rows equal to the model's)
     - pass
   * - DR4
     - A stream left resident in engine 1 arrives on ``in0_`` and engine 0 waits forever. A swap between two engines
       hangs the one mover.
     - serious
     - A switch is a save job and a restore job. Saves never wait, a waiting restore never holds the mover, and a
       release moves a stream off its engine only after the engine has run every packet of it that its port took
       first. Engines that wait for one stream claim it in the order in which their ports took its packets.
     - model ``ldm_messages`` (which has no claim order), bench runs ``switches``, ``order_release``,
       ``order_waiting`` and ``order_deep``
     - model pass, bench pass
   * - DR5
     - An anchor waits for its candidate while restores hold R, input runs on, and the window line it needs is
       overwritten before it is compared.
     - serious
     - Input stops while the oldest unretired anchor's 64 bytes would be overwritten. R is granted by beats.
     - bench run ``memory`` (exact records under long restore latency)
     - pass
   * - DR6
     - A core reset in the middle of a save burst leaves AXI owed beats and responses. The next burst completes the
       old one, reused IDs take stale data, and the table still says saving.
     - serious
     - The quiesce stage finishes the burst at WSTRB = 0, takes stale R and B, and holds the core in reset until
       nothing is owed. Stream state is in flops cleared by the core reset.
     - bench run ``reset_core``
     - pass
   * - DR7
     - A control reset alone clears the configuration, the anchor mask becomes 0, and every byte becomes an anchor.
     - serious
     - The configuration registers are cleared only when both domains are in reset.
     - bench run ``reset_ctrl``
     - pass
   * - DR8
     - At H = 400 um the south leg cannot hold a 170 um engine under the band, and three 210 um engines need 654 um
       of a 640 um width.
     - serious
     - The band lies wholly below H/2, and H and W are derived from the synthesized engine.
     - top floorplan and placement, floorplan check in CI (``scripts/check_floorplan``)
     - pass on run14 (4a8894e): every item of ``make check-floorplan-engine`` and ``make check-floorplan-top``,
       the band 45.6 um high and wholly below H/2
   * - DR9
     - At the band's west end four read-return macros fill a 40 um band that 720 wires must pass, and the memory
       port's pins need 35 um of edge on one layer.
     - serious
     - The band takes the height below ``u_engine3`` west of the notch (about 90 um), with the buffer in its upper
       half and the pins spread over that height on M4 and M6.
     - top global route and its congestion report (``congestion.rpt``)
     - pass on run10 (cc7ec68): 16 gcells one track over capacity after global routing, no DRC violation after
       detailed routing
   * - DR10
     - Fetching every check hit costs up to 10 beats per anchor, 1.25 beats a cycle against one.
     - serious
     - Candidates are fetched one at a time, the next only when the previous falls short, about four beats per
       anchor.
     - bench run ``workload`` (``in_bytes_per_cycle``, read port use)
     - pass (``in_bytes_per_cycle`` 31.97)
   * - DR11
     - Save then restore at half the R port takes at least 3,072 cycles, so 16 KB runs give 3.2 of the 8 bytes a
       cycle.
     - serious
     - Save and restore overlap row by row with restores first on R. The specification states the run length for
       8 bytes a cycle.
     - bench run ``switches`` (switch time)
     - pass (``switch_cycles_mean`` 3,641 on d82b290 and e94825b)
   * - DR12
     - One anchor per 16 bytes needs 128 bytes a cycle of candidate data for four engines, and the port gives 32.
     - serious
     - None within the statement's memories. The lanes have the statement's capacity, and the dense rate is measured
       on one engine against the port's bound. It stays open.
     - lane unit test (``lane_candidates_per_cycle``), bench run ``dense``
     - runs pass, finding open
   * - DR13
     - Records of a stream still in the old engine's path can leave after the new engine's.
     - moderate
     - A switch completes only when the old engine's record path and ordering queue are empty.
     - model ``ldm_messages``, bench run ``switches`` (``rec_ready`` low across a switch)
     - model pass, bench pass
   * - DR14
     - A probe passes an earlier write-back of the same bucket in the NoC and reads the old bucket.
     - moderate
     - The scheduler holds a probe to a bucket whose write-back has no B response yet.
     - model ``ldm_messages``, bench runs ``memory`` (AR ahead of AW) and ``reuse`` (every port alternating
       between two buckets of one slice row)
     - model pass, bench pass
   * - DR15
     - A partial history line at a switch was lost, and a stream whose length is not a multiple of 8 could not be
       sent.
     - moderate
     - The partial line is written before the save, and the input ports carry ``keep``.
     - bench run ``switches`` (odd packet lengths)
     - pass
   * - DR16
     - An anchor near its packet's end was compared with stale window bytes.
     - moderate
     - An anchor is verified only up to 64 bytes or its packet's end, once those bytes are in.
     - bench run ``edges`` (anchors that end a packet and still wait in the anchor queue when the next packet
       starts)
     - pass
   * - DR17
     - Candidate reads had no address, and stale entries gave positions at or after the anchor.
     - moderate
     - The table entry holds the data address and match distance. Only earlier positions inside the distance are
       candidates, and first use clears the state.
     - bench run ``reuse``
     - pass
   * - DR18
     - A repeated-byte region meets the mask at every byte and fills the anchor queue.
     - moderate
     - An anchor that finds the queue full is dropped and counted.
     - bench run ``edges`` (repeated-byte region)
     - pass
   * - DR19
     - Two anchors to one row inside the lookup pipeline lose an insert.
     - moderate
     - An insert that follows a lookup of the same row is bypassed.
     - model ``ldm_pipeline``, bench runs ``workload`` and ``edges`` (three anchors of one bucket in consecutive
       beats)
     - model pass, bench pass
   * - DR20
     - The reference load unit's burst limit gives 8 KB bursts, which cross 4 KB.
     - moderate
     - Bursts are at most 128 beats, aligned, and never cross 4 KB. Candidate reads never cross one either.
     - bench run ``switches`` (save areas at 16-byte offsets), AXI checks of the bench's memory model in every run
     - pass
   * - DR21
     - The size table left out the hold buffers on about 2,500 SRAM inputs and took a lane at 9,000 cells.
     - moderate
     - A lane is taken at 13,750 cells, placement adds about a tenth, and ``LANES`` is set on the placed count. The
       first synthesis gave 111,710 engine cells at four lanes, so ``LANES`` is 2.
     - first synthesis and placement of both levels
     - pass (``LANES`` = 2, engine 90,662 cells, both levels placed)

Second review
-------------

A second review of the plan with the fixes above found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Input stops for the oldest anchor's window while younger anchors hold every lane, waiting for bytes that
       cannot arrive. The oldest anchor never gets a lane.
     - serious
     - A candidate read is issued only once the anchor's 64 bytes, or its packet's end, are in the window, so a lane
       never waits for input.
     - model ``ldm_pipeline``, bench run ``memory`` (long latency, anchors late in a packet)
     - model pass, bench pass
   * - 2
     - A candidate pair at 32 bytes below a 4 KB boundary crosses it, which AXI forbids.
     - serious
     - The scheduler splits the pair into two one-beat bursts with the same ID, and the engine counts two beats per
       tag.
     - bench run ``edges`` (candidate lines across a 4 KB page), AXI checks of the bench's memory model
     - pass
   * - 3
     - A stream ID reused for a new stream restores the old stream's context, position and table rows.
     - serious
     - A commit, allowed only while the stream is free (neither resident, loading nor being saved), clears its
       position and hash, discards its context unsaved, and marks it enabled and at first use.
     - bench run ``reuse``
     - pass
   * - 4
     - After a core reset the stream flops restart at position 0 while the DMA continues mid-stream, and stale save
       areas are restored.
     - serious
     - After a core reset every stream is disabled until software commits it again. Packets of a disabled stream are
       accepted, dropped and counted.
     - bench run ``reset_core``
     - pass
   * - 5
     - The top's IR-drop analysis takes the engines as hardened blocks, and unless their power is counted at their
       pins the top's 2% share is judged on a fraction of its load.
     - serious
     - The top's analysis counts each engine's total power at workload activity, SRAMs, logic and clock, drawn at
       its M6 supply pins. The top's sign-off configuration takes it from the engine's own sign-off run, the
       command's default for a hardened block.
     - top sign-off IR-drop check
     - pass on run12 (1.84% on VDD, 1.68% on VSS); see R3

Review of the routed layouts
----------------------------

The records of the routed layouts of run10 (engine run9) were reviewed for causes that repair cannot reach. The
fixes were built in run11 and run12.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The south-edge ports crossed the south engines on M7, 181 um from the port's BUFx2 with no row for a
       repeater. They gave the top's worst setup (-71.2 ps at SS), all four hold misses (-6.6 ps at FF) and 154
       slew violations (546 ps against 320 ps), and no repair could reach them.
     - serious
     - Pins at the mouths of the two channels by data flow, rows kept in the channels for port buffers and
       repeaters, and no top signal over an engine (an obstruction on M7 while routing). The specification's top
       floorplan counts signals against free tracks and derives the longest unbuffered run (288 um on M7 from a
       BUFx4).
     - ``make channel-report``, the top's flow reports and whole sign-off on run12
     - pass in the top's whole run on run14 (4a8894e): setup +0.10 ps at SS, hold +4.98 ps at FF, no slew
       violation
   * - R2
     - The engine's view gave 674 ps from ``clk`` to ``mw_data``, ``cx_`` outputs, ``rec_data`` and
       ``mbist_fail``, about 264 ps after its registers' clock, so ``u_engine2``'s write data had less than half a
       cycle for 400 um of band.
     - serious
     - The RTL already drives every output from a register and takes every data input into one (C4 below). The
       flow pulls each port's own register to its pin after the first placement and holds it there, and the routed
       checks fail if any stands more than 15 um from its pin. No RTL change, so no latency is added.
     - ``make final-checks-engine`` (port register distance), the engine's views, top sign-off on run12
     - pass on run14: farthest port register 12.1 um from its pin (limit 15 um); on run12 the clock-to-output of
       ``mw_data`` went from 555 to 487 ps
   * - R3
     - The top's IR drop at the engines' supply terminals (3.43% on VDD, 3.13% on VSS) was not traced below M7.
     - serious
     - A trace from the bumps through each layer and via level to the engines' M6 pins, in ``runs/ir_trace.rst``,
       and the grid fixed where it shows the drop.
     - ``runs/ir_trace.rst``, top sign-off IR check
     - pass in the top's whole run on run12: 1.84% on VDD, 1.68% on VSS, worst at the read buffer; on run14 the
       analysis's log gave 1.86% on VDD, and the session ended before the check reported
   * - R4
     - Flat port hold missed by 21.1 ps at FF, because each port's reference was picked over both levels' trees,
       and the flat script failed on the 13 unread inputs.
     - moderate
     - Flat timing references the top's ports to the top's own registers, as sign-off does, and takes the top's
       written allowances for unread inputs. The twenty worst paths across the engines' pins agree with the views
       within 2 ps.
     - ``make flat-timing``, ``make boundary-paths``, ``runs/flat_vs_levels.rst``
     - pass on run14 in ``make signoff``: setup +0.90 ps at SS, hold +5.31 ps at FF and +15.82 ps at SS in every
       mode, 0 failing endpoints
   * - R5
     - The engine SRAM ``u_slice.g_bank[0]`` was clocked at 242 ps against its registers' 398 to 424 ps, because
       its clock buffer copied a leaf that hung high in the tree.
     - moderate
     - An SRAM clock pin takes only a leaf no more than one level above the depth at which most registers hang.
     - ``make clock-report-engine``
     - pass on run14 (SRAMs 329.1 to 344.1 ps, registers 314.5 to 350.5 ps at SS)
   * - R6
     - The engine's floorplan placed its SRAMs off the site grid, so a slightly larger synthesized area put the
       last SRAM outside the core.
     - moderate
     - Each macro unit starts on the site grid with its pins on their tracks, each channel is a whole number of
       sites, and the floorplan fails if the row passes the core edge.
     - the engine's floorplan stage
     - pass on run14, with the engine 0.054 um wider than on run12
   * - R7
     - The top's flow added about 30,000 cells without a report of their kinds.
     - minor
     - ``make cell-report-top`` and ``cell-report-engine`` count the added cells by kind and stage.
     - ``runs/added_cells.rst``
     - run10 and run12 reported
   * - R8
     - The top's registers sit at 776 to 809 ps of insertion because they are balanced against the engines' trees.
     - moderate
     - The derate on the unshared clock paths takes 79 ps of each input path's slack and 31 to 33 ps of each path
       through an engine pin, the larger part of every miss on run10. The engine's own tree came down from 398 to
       424 ps to 355 to 386 ps with R5 and R6.
     - ``make clock-derate-share``, ``runs/clock_derate_share.rst``
     - recorded; the top's registers came down to 648 to 689 ps on run12 with the engine's tree and stand at 745
       to 762 ps on run15. A clock trunk of the engines' own from the clock port (trial t20) reached their pins
       later than the tree builder does, so a shallower top tree is not built. On run16 the top's port paths meet
       the sign-off's setup at SS by +0.19 ps (the stream inputs) after the last ECO round's threshold-voltage
       step; the insertion itself stands, so these paths keep little margin
   * - R9
     - The dense rate was measured only at one anchor per 16 bytes.
     - moderate
     - Bench run ``dense`` with ``+anchor_every=32``: 594 of 687 anchors looked up (one per 37 input bytes) at 7.34
       bytes a cycle on commit e94825b, against the statement's one per 32. The plan's own bounds (beat port, slice
       misses, the read channel) fall below one per 32 for this mix.
     - bench run ``dense`` with ``+anchor_every=32``
     - open (figure listed in the README)

   * - R10
     - The flow read run12's top at -4.3 ps of setup at SS where its sign-off read -41.4 ps (701 endpoints), so
       the ECO's hold buffers on the stream inputs looked free. Found by timing the same layout both ways.
     - serious
     - The top's port budgets count setup from the register nearest the slow corner's mean clock arrival and hold
       from the fast corner's, as the sign-off picks them one corner a session; OpenROAD extracts the top's routed
       stages, as the sign-off does; a third ECO round and single-end hold buffers mend the last ends.
     - ``runs/flow_signoff_gap.rst``, the top's last timing report, whole sign-off of run13
     - pass on run14: the flow read +0.90 ps of setup at SS and the sign-off +0.10 ps, on the same worst end
       (``m_axi_rdata[48]`` into ``u_axi_port.r_data[48]``); the flow's hold +5.31 ps against the sign-off's +4.98 ps at FF.
       Open again on run15: the flow read +0.73 ps and the sign-off -0.91 ps, on an end behind a 142 ps edge at a
       register's D pin, where the two timers part by 1.6 ps; the hand-off's read-back into OpenROAD gives the
       sign-off's figure. Pass on run16: the last ECO round swaps the cells of the ends within 10 ps of zero to
       SLVT cells of the same layout (trial t25), and the flow reads +1.86 ps where the read-back and the
       sign-off read +0.19 ps; the timers still part by 1.7 ps
   * - R11
     - The engine's port constraints (0.3 T in, 0.5 T out) gave it 22 to 220 ps more than the routed top can spare
       on most interfaces.
     - moderate
     - The constraints take each interface's top-side delay from run12's derivation, rounded up to 5 ps; ``mw_``,
       ``engine_id`` and the scan ports keep the flat shares, and ``shift`` keeps them for every port.
     - ``make partition-budgets``, the engine's whole sign-off of run13
     - open: the engine passes its whole sign-off on run13 and run14 with these constraints, but run13's
       derivation leaves eight directions short (the specification's "Partition budgets")
   * - R12
     - The mirrored east engine's x offset was a constant that suited one engine width; the engine built on its
       budgets came out 0.054 um wider, its M5 pins fell off the top's tracks and detailed routing stopped
       (DRT-0073 on 1,194 pins).
     - moderate
     - The offset follows from the width and the M5 track grid.
     - the top's floorplan log, detailed routing of run13
     - pass on run13 and run14 (offset 0.006 um for a width of 236.034 um)
   * - R13
     - The engine built on its partition budgets synthesized 0.2% larger and took one more row, which raised the
       top by two rows to a box of 744.77 x 465.48 um (346,675 um2) against the limit of 346,000 um2 in run13 and
       run14.
     - serious
     - The engine's core stays at its size at RTL freeze (664 rows of 4,330 sites), and the floorplan fails if a
       netlist fills it more than a point from 62%. In that core (trial t16) every large clock gate of the engine
       had three levels of tree below it, the engine's insertion rose to 358.5 to 389.2 ps and the top's to 789.6 to
       828.1 ps, and the top's flow missed setup by 16.63 ps on stream inputs. The tree builder now copies clock
       gates at both levels (e02931b): the engine's insertion came to 323.8 to 356.3 ps (trial t17), and the top's
       last round of the engineering change, with area priced low, closed its last end (trial t18c: +0.28 ps setup,
       +4.94 ps hold).
     - the engine's floorplan stage, the top's goals in its whole sign-off
     - pass on run15 for the box (345,871 um2, the floorplan log) and the engine (SIGNOFF PASS, 42,816 um2); the
       top's whole run of run15 failed on setup at SS by 0.91 ps (R8, R10). Pass on run16: both levels end in
       SIGNOFF PASS, the top's goals check with the box at 345,871 um2

Review of the changed plan
--------------------------

R1, R2 and R9 change the architecture, so the changed plan was reviewed against the requirements before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The margins west of ``u_engine0`` and east of ``u_engine2`` have no rows (0.2 and 1.4 um of core, inside the
       2 um row cut), so pins planned there got neither a port buffer nor a repeater.
     - serious
     - Every south-edge pin stands in one of the two channels (325 and 306 signals).
     - ``make channel-report``
     - pass
   * - C2
     - A capture stage on ``rd_`` alone would write each restore beat with the next beat's line, mask and swap on
       ``cx_rest_``.
     - serious
     - No stage added (R2 is a placement rule).
     - bench run ``switches``
     - pass
   * - C3
     - A stage on ``rd_`` overfills the engine's beat queue, which ``rd_ready`` already fills exactly, or halves the
       restore rate if the threshold moves.
     - moderate
     - No stage added.
     - bench run ``memory``
     - pass
   * - C4
     - Pin slices on every port would add about 1,200 flops and take the engine past 62% in the frozen outline.
       The RTL already launches ``mq_``, ``mw_`` and ``rec_`` from two-entry slices, ``cx_req_`` and every ready
       from flops, and takes ``rd_`` and ``in_`` into port registers. The 264 ps came from placement.
     - serious
     - R2 as a placement rule.
     - the engine's routed checks
     - pass
   * - C5
     - Added pin slices would not count in ``cx_busy`` and the record-idle terms, so a switch could complete with a
       record still in a slice.
     - moderate
     - No stage added.
     - bench run ``switches``
     - pass
   * - C6
     - ``mw_strb`` comes from 2 flops fanned out to 32 pins, and 51 bits of ``rec_data`` are tied low, so a rule of
       one register at each pin cannot hold for them.
     - minor
     - The rule places a register at the mean of its pins, and ports without a register of their own (ties, and
       inputs that pass a slice's control gates first) are listed by the placement log.
     - the engine's placement log
     - pass
   * - C7
     - At one anchor per 32 bytes the plan's own bounds (beat port, slice misses, the read channel) already fall
       below the statement's figure for the bench's mix, so a bench run cannot single out the slice's hold.
     - moderate
     - The figure is reported with its bounds, and the run with a warm slice and one candidate is not built.
     - bench run ``dense`` with ``+anchor_every=32``
     - open
   * - C8
     - The pin table placed ``lite_clk`` at ``x`` = 253.79 um, over ``u_engine1``.
     - minor
     - The table gives the pins as placed (247.374 and 249.374 um).
     - the top's floorplan log
     - pass
