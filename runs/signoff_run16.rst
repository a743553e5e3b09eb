Sign-off of run16
=================

run16 is ``make signoff THREADS=8 ENGINE_SIGNOFF_THREADS=10 SIGNOFF_THREADS=12`` from a clean checkout of commit
361de69, both levels from RTL to GDS into an empty build folder. No other sign-off run shared the machine; the
equivalence runs of the final netlists (two threads each) and the hand-off (two threads) ran beside its build and
the engine's whole run, and beside the top's whole run only the scan table and the placed picture were written, in
seconds each. Against run15 (7b86108) it adds one step to the last round of the top's engineering change
(flow/eco.tcl): the cells on the paths of the ends within 10 ps of zero setup slack take SLVT cells of the same
layout, one at a time, where that gains the end's setup and keeps the layout's worst hold, so that no wire is
drawn again. The engine's files are those of run15, and its build and whole run repeat run15's figures exactly.
The commits after 361de69 change the equivalence target's handling of copied clock gates (CI's check, not part of
``make signoff``), documents and records.

How the run went
----------------

``make signoff`` ran to its end in one go. The build took 17 minutes at eight threads (21:15 to 21:32), the
engine's whole run 40.5 minutes at ``-j 10`` (21:32 to 22:13), and the top's whole run followed at ``-j 12``.
The target scripts ran beside the engine's whole run, as ``make signoff`` runs them, and all passed
(``build/signoff/targets.failed`` empty).
``make signoff`` printed ``failed: none``.

========================= =============== =============== ===============
stage (run16)             engine          top             flat, both levels
========================= =============== =============== ===============
setup at SS, flow         +2.25 ps        +1.86 ps        +1.86 ps
hold at FF, flow          +5.60 ps        +4.96 ps        +4.96 ps
setup at SS, sign-off     +12.56 ps       +0.19 ps
hold at FF, sign-off      +6.08 ps        +4.93 ps
router DRC markers        0               0
verdict                   SIGNOFF PASS    SIGNOFF PASS
========================= =============== =============== ===============

The engine
----------

``-j 10``, 2,430 s, every check as on run15 (``runs/signoff_run15.rst``) and every figure equal to run15's::

    PASS  slack        54 of 54 items passed, 977 s
    PASS  ir           2 of 2 items passed, 1840 s
    PASS  sdc          29 of 29 items passed, 2430 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ldm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +12.56 ps at SS in ``func`` and ``mbist``, hold +6.08 ps at FF in every mode, static IR drop 0.62% on VDD
(4.32 mV) and 0.56% on VSS, 119.9 mW at workload, 99.9% of lines, 99.0% of branches, 96.7% of mutants (75% in
control logic), die 42,816 um2 against the goal of 42,900 um2.

The top
-------

``-j 12``, 8,550 s (22:13 to 00:36)::

    PASS  bench        16 of 16 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 297 s
    PASS  grid         7 of 7 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  placement    4 of 4 items passed, 1255 s
    PASS  power        4 of 4 items passed, 2644 s
    PASS  lvs          7 of 7 items passed, 3562 s
    PASS  drc          3 of 3 items passed, 4103 s
    PASS  ir           2 of 2 items passed, 4213 s
    PASS  crossings    8 of 8 items passed, 4250 s
    PASS  macros       19 of 19 items passed, 4329 s
    PASS  parasitics   3 of 3 items passed, 4576 s
    PASS  electrical   19 of 19 items passed, 4576 s
    PASS  slack        54 of 54 items passed, 4579 s
    PASS  corners      14 of 14 items passed, 4579 s
    PASS  exceptions   3 of 3 items passed, 7871 s
    PASS  clocks       24 of 24 items passed, 7871 s
    PASS  constrained  26 of 26 items passed, 7872 s
    PASS  sdc          30 of 30 items passed, 7873 s
    PASS  routing      6 of 6 items passed, 8550 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS skerry_ldm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(``lock``, ``size``, ``structure`` and ``design`` passed as well.)

========================= ==================================================================================
figure                    skerry_ldm, run16
========================= ==================================================================================
setup slack               +0.19 ps at SS in ``func`` and ``mbist`` (``in2_sid[0]`` into
                          ``g_band[2].u_in_port.capture_data[1]``), +73.7 ps at TT, +114.7 ps at FF; +4,896 ps
                          in ``shift``
hold slack                +4.93 ps at FF, +9.32 ps at TT, +13.09 ps at SS, every mode
box                       743.904 x 464.94 um, 345,871 um2 against the goal of 346,000 um2
power at workload         579.4 mW at TT, the engines counted at 119.9 mW each from their own run
static IR drop            1.85% (12.95 mV) against the top's 2%
coverage, mutants         99.9% of lines, 99.1% of branches, 90% of mutants, 90% in control logic
clock                     clock slew 37.1 ps, port registers within 10.7 ps of the mean arrival at SS
========================= ==================================================================================

The worst end, from ``build/signoff/skerry_ldm/timing/func/SS/setup.rpt`` (slew and delay in ns), is a stream input
whose every cell is SLVT and whose edge at the capture register's D pin is 76 ps; the 142 ps edge of run15 is gone::

         Fanout    Cap     Slew    Delay     Time   Description
                                  0.3350   1.1409 ^ input external delay
        1  13.6434  0.1111   0.0526   1.1935 ^ in2_sid[0] (in)
        1   2.4958  0.0187   0.0284   1.2220 ^ load_slew21720/Y (BUFx3_ASAP7_75t_SL)
        1  12.0061  0.0486   0.0324   1.2544 ^ load_slew55240/Y (BUFx3_ASAP7_75t_SL)
        1   9.2076  0.0390   0.0404   1.2947 ^ load_slew62282/Y (BUFx3_ASAP7_75t_SL)
        1  11.9702  0.0481   0.0407   1.3355 ^ load_slew23996/Y (BUFx3_ASAP7_75t_SL)
        1  12.7563  0.0734   0.0527   1.3881 ^ load_slew62337/Y (BUFx2_ASAP7_75t_SL)
                    0.0758   0.0076   1.3957 ^ g_band[2].u_in_port.capture_data[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                      0.0002   slack (MET)

The margin is thin: the second and third ends stand at +1.5 and +1.6 ps. The flow reads the same layout 1.7 ps
better than the sign-off (+1.86 ps), as on run14 and run15; the step that closed it keeps the wires and lets the
timers part less, but does not remove that gap.

Target scripts
--------------

=========================== ====================================================================================
target                      result on run16
=========================== ====================================================================================
``check-flow-routed``       both levels' flow reports, settings and routed checks pass
``check-floorplan-engine``  every item: 62.1% at the floorplan in the frozen core, 64.1% placed
``check-floorplan-top``     every item: W/H 1.600, channels 11.56 and 12.00 um, band 45.6 um below H/2; channel 0
                            holds 3 logic cells (``_063232_``, ``_063233_``, ``_063256_``), the pending row
``checks``                  collar rule at both levels, SLVT 8.2% of the engine (8,660 of 105,158) and 10.3% of
                            all levels' 495,207 cells, 72 scan chains (longest 1,377 and 1,492) with shift
                            simulations of 1,577 and 1,692 cycles, the four-state check
``flat-timing``             setup +1.86 ps at SS (+3.51 ps between registers), hold +4.96 ps at FF and +8.24 ps
                            at SS in ``func`` and ``mbist``; ``shift`` meets
``clock-report-engine``     registers 323.8 to 356.3 ps, skew 32.4 ps (as run15)
``clock-report-top``        registers 745.3 to 762.3 ps, skew 17.0 ps, SRAMs up to 798.9 ps, ``lite_clk`` 788.3
                            to 797.5 ps (as run15)
``bist-sim``                8 of 8 runs pass, 4,494 cycles from start to done
``scan-lists``              72 of 72 chains traced, 98,925 flops
``check-bist-map``          49 macros, 0 violations
=========================== ====================================================================================

Hand-off
--------

``make handoff THREADS=2 ENGINE_RUN=run16 TOP_RUN=run16`` on this build, beside the engine's whole run, wrote its
25 files (223 s over 17 pieces). Its read-back of the top's views into OpenROAD at SS reports worst setup slack
+0.19 ps on the same end and total 0, as the sign-off's slack check does. The scan table (``runs/scan_chains.rst``)
was written again afterwards with the run names, on the clean tree at 361de69.

Release bars
------------

After the top's whole run, the engine's whole run was repeated with the release bars on the same build, alone on
the machine: ``signoff run -j 10 --release signoff/ldm_engine.toml --out build/signoff_release/ldm_engine`` in the
checkout of 361de69 with run16's ``runs/signoff.csv``, 2,182 s (00:45 to 01:22)::

    PASS  mutants      2 of 2 items passed, 1551 s
    PASS  sdc          29 of 29 items passed, 2182 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS ldm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run. At the release the mutant and coverage bars count the design's own
bench alone: 93.3% of the engine's mutants and 75.0% in control logic. The top's run with the release bars was not
made, since it takes about 2.4 hours, so the release is open and no commit is tagged. ``make signoff
SIGNOFF_FLAGS=--release`` (a113b6b) now runs both levels' whole runs with the release bars and without writing a
record, so that the release needs one ``make signoff`` at the release commit.
