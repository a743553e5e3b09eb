Whole sign-off runs on run9 and run10
=====================================

Both runs are ``signoff run --record -j N signoff/LEVEL.toml`` from the repository's checkout, with ``build/``
holding the layouts of run9 (the engine, a22323a) and run10 (the top, cc7ec68, which uses run9's engine unchanged).
They ran one after the other: a first whole run of the top on run9, started beside the engine's, was killed by the
kernel for memory 7 minutes in (its sign-off process had reached 15.8 GB) and reported nothing after ``gatesim``.

The engine on run9
------------------

``-j 6``, 53 minutes::

    SIGNOFF PASS ldm_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    PASS  electrical   19 of 19 items passed, 976 s
    PASS  slack        54 of 54 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1798 s
    PASS  drc          3 of 3 items passed, 1968 s
            note: the deck ran on 92 of the die's 456 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2321 s
    PASS  clocks       15 of 15 items passed, 3177 s

    figures: setup_slack_ns=0.023938 hold_slack_ns=0.007957 power_mw=116.76 cell_area_um2=16056
             die_area_um2=42816 wire_length_um=1.0584e+06

Its figures are in ``runs/signoff.csv``. What the passing run leaves unchecked, from its notes: DRC ran on 92 of 456
windows; the SRAMs are black boxes taken as their LEF pins in DRC and LVS; paths through the SRAMs are timed on
their typical views alone; glitch power is left out; 83,105 markers in 13 rules that stock blocks break too are not
judged. Seven mutants survived, all within the passing counts, and have no better test yet::

    survivor 16 (all): rtl/engine/ldm_mbist_engine.sv:29: the value after 'if (!rst_n) begin' stuck at 0
    survivor 25 (all): rtl/engine/ldm_lane.sv:258: bit 5 of a constant inverted in 'select_anchor[8*j +: 8] = ...'
    survivor 94, 97 (control): rtl/engine/ldm_front.sv:401: 'event_valid && !entry_ended[i]' stuck at 1
    survivor 96 (control): rtl/engine/ldm_lanes.sv:284: u_lanes.start_middle stuck at 1
    survivor 101 (control): rtl/engine/ldm_lane.sv:420: flight_kept[1] stuck at 1
    survivor 108 (control): rtl/engine/ldm_lane.sv:175: u_lanes.g_lane[0].u_lane.current stuck at 1

The engine's own clock report on run9 shows one SRAM clocked early: ``u_slice.g_bank[0]``'s clock pin arrives at
242 ps against the registers' 398 to 424 ps (SS, extracted). Its buffer copies ``clkbuf_leaf_1_clk``, whose input net
lies high in the tree. Sign-off's clock and timing checks pass with it, but the copy should come from a leaf at the
registers' depth.

The top on run10
----------------

``-j 8``, from 15:07 to 17:24 (2 h 17 min), with the project's own checks beside it in its first hour::

    SIGNOFF FAIL skerry_ldm (not signed off): 23 passed; failed: routing, clocks, levels;
    open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``routing``, ``clocks`` and ``levels`` failed only on rows of ``signoff/pending`` that the run at 1a1457d had needed,
under which nothing fails any more::

    FAIL  clocks       24 of 25 items passed, 6984 s
            fail pending/*: nothing fails under the pending row skerry_ldm:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 8140 s
            fail pending/*: nothing fails under the pending row skerry_ldm:routing: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row skerry_ldm:levels: remove the row

So the top's clock slew at TT and its port skew now pass (the SRAM clock buffers), its routing check finds no
fault at the record-ordering SRAMs (the gaps in their column), and ``levels`` accepts the engine's passing run on the
same GDS and RTL. The three rows are removed; ``--only levels,routing`` after that is below. DRC passed 3 of 3 on the
windows that the check draws, LVS 7 of 7, gate-level simulation 24 of 24, crossings 7 of 7, and mutants, coverage,
equivalence, power, grid, macros, corners, exceptions, constraints and the SDC audits passed.

Seven of the top's mutants survived too, within the passing counts, with no better test yet::

    survivor 4 (all): rtl/engine/ldm_lanes.sv:281: bit 0 of a constant inverted in 'CHOICE_BITS'(i) > last_winner'
    survivor 8 (all): rtl/engine/ldm_tracker.sv:692: u_engine0.u_tracker.favour_issue stuck at 0
    survivor 32 (all): rtl/top/ldm_record_order.sv:83: u_record_order.owed[15] inverted in 'owed[e] + 9'(record_taken[e])'
    survivor 90 (control): rtl/engine/ldm_tracker.sv:247: u_engine3.u_tracker.queue_pop stuck at 1
    survivor 93 (control): rtl/top/ldm_scheduler.sv:204: 'response_engine == 2'(e)' stuck at 1
    survivor 96 (control): rtl/top/ldm_mover.sv:345: 'ar_any && ar_slice_ready' inverted
    survivor 99 (control): rtl/engine/ldm_lane.sv:212: u_engine1...u_entry.alloc inverted

With the three rows removed, ``signoff run signoff/skerry_ldm.toml --only levels,routing`` on the same layout
(its own output folder, 21 minutes)::

    PASS  routing      6 of 6 items passed, 1258 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL skerry_ldm (not signed off): 2 passed; not run: ...

``clocks`` was not run again, since its 24 other items had passed in the whole run.

What stays open::

    OPEN  slack        49 of 54 items passed, 3418 s
            fail setup/func/SS: -0.071232 ns (at least 0), in1_data[1] to g_band[1].u_in_port.capture_data[16]$_DFF_P_/D;
                 81 of 24986 endpoints miss, by 1.639 ns in all
            fail hold/func/FF: -0.00657 ns (at least 0), in1_data[43] to g_band[1].u_in_port.capture_data[58]$_DFF_P_/D;
                 4 of 24984 endpoints miss, by 0.01068 ns in all
            (the same in mbist, and the hold miss in shift)
    OPEN  electrical   10 of 19 items passed, 3416 s
            fail slew/func/SS: 154 pins over; worst rebuffer541/A 0.5462 ns (at most 0.32)
            fail slew/func/TT: 12 pins over; fail slew/func/FF: 11 pins over (the same in shift and mbist)
    OPEN  ir           0 of 2 items passed, 7841 s
            fail drop/VDD: 3.4271 % (at most 2), 24 mV at u_engine2 (619.116, 95.924)
            fail drop/VSS: 3.1319 % (at most 2), 21.9 mV at u_engine2 (619.122, 95.54)

    figures: setup_slack_ns=-0.071232 hold_slack_ns=-0.00657 power_mw=560.94 wire_length_um=1.6142e+06

Against the whole run at 1a1457d (run6), setup went from -329.2 to -71.2 ps at SS (1,586 to 81 endpoints), TT and FF
now meet setup, and hold from -40.0 ps at SS and -33.6 ps at FF to -6.6 ps at FF alone. The worst setup and all four
hold misses are stream inputs, which reach the band over the engines on M7 with no repeater (their slew misses are
the ``electrical`` item). The IR drop fell from 4.65% to 3.43%; its worst nodes are now the four engines' supply
terminals (20.6 to 24.0 mV on VDD in ``ir/VDD.voltage.csv``), while the top's own cells and macros reach 12.9 mV
(1.85%). The engines' current comes from the bumps over the top's M7 straps (0.544 um every 10.8 um) onto their M6
pins; that path has not been strengthened yet.

The project's own checks on run10
---------------------------------

``make checks clock-report-top flat-timing`` (two threads, beside the whole run):

- collar, SLVT share (6.4% in the engine, 8.5% over all levels), scan (72 chains, longest 1,492; the shift
  simulation passes through all 72 in 1,692 cycles) and the four-state check pass.
- clocks at the top (SS, extracted): registers 776.0 to 809.2 ps, skew 33.2 ps; SRAMs up to 827.2 ps; the engines'
  clock pins 360.6 to 367.2 ps; ``lite_clk`` 818.9 to 822.0 ps.
- flat timing: setup -49.45 ps at SS in func and mbist (174 endpoints; 132 between registers, -45.0 ps), hold
  -3.18 ps at SS (1 endpoint) and -21.14 ps at FF (400 endpoints, all on port paths); paths between registers meet
  hold (+16.7 and +7.1 ps) and shift meets setup. The script fails on the 13 unused inputs that check_setup lists as
  unconstrained, as before.

``make check-flow-routed`` and ``check-floorplan-top`` pass on run10, the latter since its orientation check accepts
the mirrored engine. ``make equiv-engine equiv-top EQUIV_STAGE=final`` proved run9's engine and the top's netlist of
run9 and of run10 (after both ECO rounds, in 11 s) equal to the RTL.
