Sign-off of run15
=================

run15 is the layout that ``make signoff THREADS=8 ENGINE_SIGNOFF_THREADS=10 SIGNOFF_THREADS=14`` built from a clean
checkout of commit 7b86108, both levels from RTL to GDS into an empty build folder. Against run14 it keeps the
engine's core at its size at RTL freeze (d99712d) and has the tree builder copy clock gates at both levels, with the
last round of the top's engineering change pricing area low (e02931b, 7b86108). The commits after 7b86108 change
documents and records only.

========================= =============== =============== ===============
stage (run15)             engine          top             flat, both levels
========================= =============== =============== ===============
setup at SS, flow         +2.25 ps        +0.73 ps        +0.73 ps
hold at FF, flow          +5.60 ps        +4.98 ps        +4.98 ps
setup at SS, sign-off     +12.56 ps       -0.91 ps
hold at FF, sign-off      +6.08 ps        +4.96 ps
router DRC markers        0               0
verdict                   SIGNOFF PASS    FAIL (slack)
========================= =============== =============== ===============

How the run went
----------------

The build took 29 minutes at eight threads (13:17 to 13:46). The engine's whole run then started beside the target
scripts, as ``make signoff`` does, but a sign-off slack check of a trial layout (t18c, see the runs table) was
running on the same machine, and at about 13:56 the kernel's out-of-memory killer ended the engine's sign-off process
(``Killed``, 7.1 GB resident) after its rtl check. ``make signoff`` went on to the top's whole run. That run was
stopped by hand at 14:14, because the top's ``levels`` check needs the engine's whole run on the same GDS and the two
whole runs together would not fit in memory. The engine's whole run was then repeated alone with the command that
``make signoff`` runs (``signoff run -j 10 --record signoff/ldm_engine.toml --out build/signoff/ldm_engine``), on the
same build, from 14:15 to 15:14, and the top's with ``-j 12`` (the same command otherwise) from 15:14. The target
scripts had run to the end inside ``make signoff`` and all passed. So no single ``make signoff`` of run15 ran to its
end: its build and target scripts are ``make signoff``'s, and its two whole runs are its commands, run one after the
other by hand.

The engine
----------

``-j 10``, 59 minutes::

    PASS  lvs          7 of 7 items passed, 759 s
    PASS  parasitics   3 of 3 items passed, 1432 s
    PASS  electrical   19 of 19 items passed, 1432 s
    PASS  slack        54 of 54 items passed, 1442 s
    PASS  corners      14 of 14 items passed, 1442 s
    PASS  power        3 of 3 items passed, 1917 s
    PASS  gatesim      24 of 24 items passed, 2068 s
    PASS  drc          3 of 3 items passed, 2327 s
    PASS  ir           2 of 2 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2494 s
    PASS  routing      6 of 6 items passed, 2853 s
    PASS  exceptions   3 of 3 items passed, 3531 s
    PASS  constrained  26 of 26 items passed, 3533 s
    PASS  clocks       15 of 15 items passed, 3534 s
    PASS  sdc          29 of 29 items passed, 3536 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ldm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ==================================================================================
figure                    ldm_engine, run15
========================= ==================================================================================
setup slack               +12.56 ps at SS in ``func`` and ``mbist`` (``cx_distance[20]`` into
                          ``pin_distance[20]``), +6,516 ps in ``shift``
hold slack                +6.08 ps at FF, +11.52 ps at TT, +11.82 ps at SS, every mode
die                       235.98 x 181.44 um, 42,816 um2 against the goal of 42,900 um2
cells                     84,111 synthesized, 105,158 routed (the SLVT check's count), 22,028 registers
power at workload         119.9 mW at TT
static IR drop            0.62% (4.32 mV) on VDD and 0.56% (3.92 mV) on VSS, against 1%
coverage, mutants         99.9% of lines, 99.0% of branches, 96.7% of mutants, 75% in control logic
clock                     port registers within 11.0 ps of the mean arrival at SS (limit 37.0 ps), clock slew
                          38.8 ps at TT (limit 60)
========================= ==================================================================================

Target scripts
--------------

Every target script passed (``build/signoff/targets.failed`` empty):

=========================== ====================================================================================
target                      result on run15
=========================== ====================================================================================
``check-flow-routed``       both levels' flow reports, settings and routed checks pass
``check-floorplan-engine``  every item: 62.1% at the floorplan in the frozen core of 664 rows of 4,330 sites, 64.1% placed
``check-floorplan-top``     every item: W/H 1.600, channels 11.56 and 12.00 um, band 45.6 um below H/2
``checks``                  collar rule at both levels, SLVT 8.2% of the engine (8,660 of 105,158) and 10.2% of
                            all levels' 495,207 cells, 72 scan chains (longest 1,377 in the engine and 1,492 at
                            the top) with shift simulations of 1,577 and 1,692 cycles, the four-state check
``flat-timing``             setup +0.73 ps at SS (+1.21 ps between registers), hold +4.98 ps at FF and +9.76 ps
                            at SS in ``func`` and ``mbist``; ``shift`` meets
``clock-report-engine``     registers 323.8 to 356.3 ps, skew 32.4 ps, SRAMs 336.4 to 355.1 ps
``clock-report-top``        registers 745.3 to 762.3 ps, skew 17.0 ps, SRAMs 762.6 to 798.9 ps, engine clock pins
                            394.7 to 403.1 ps, ``lite_clk`` 788.3 to 797.5 ps
``bist-sim``                8 of 8 runs pass, 4,494 cycles from start to done
``scan-lists``              72 of 72 chains traced, 98,925 flops
``check-bist-map``          49 macros, 0 violations
=========================== ====================================================================================

The top's box is 743.904 x 464.94 um, 345,871 um2, within the goal of 346,000 um2 (the top's floorplan log).

The top
-------

``-j 12``, from 15:14 to about 19:03 (13,707 s). By about 17:10::

    PASS  bench        16 of 16 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  crossings    8 of 8 items passed, 897 s
    PASS  grid         7 of 7 items passed, 1148 s
    PASS  mutants      2 of 2 items passed, 1807 s
    PASS  lvs          7 of 7 items passed, 4457 s
    PASS  placement    4 of 4 items passed, 5167 s
    PASS  power        4 of 4 items passed, 5435 s
    PASS  parasitics   3 of 3 items passed, 6328 s
    FAIL  slack        52 of 54 items passed, 6332 s
            fail setup/func/SS: -0.000912 ns (at least 0), in2_data[3] to g_band[2].u_in_port.capture_data[18]$_DFF_P_/D; 7 of 24946 endpoints miss, by 0.002262 ns in all
            fail setup/mbist/SS: -0.000912 ns (at least 0), in2_data[3] to g_band[2].u_in_port.capture_data[18]$_DFF_P_/D; 7 of 24995 endpoints miss, by 0.002262 ns in all
    PASS  corners      14 of 14 items passed, 6332 s
    PASS  macros       19 of 19 items passed, 6333 s
    PASS  drc          3 of 3 items passed, 6401 s

(``lock``, ``size``, ``structure`` and ``design`` passed as well, and ``electrical`` between ``power`` and
``parasitics``.) The rest reported after this record was first written::

    PASS  exceptions   3 of 3 items passed, 11443 s
    PASS  constrained  26 of 26 items passed, 11443 s
    PASS  clocks       24 of 24 items passed, 11444 s
    PASS  sdc          30 of 30 items passed, 11448 s
    PASS  ir           2 of 2 items passed, 12568 s
    PASS  routing      6 of 6 items passed, 13707 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL skerry_ldm (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup at SS in ``func`` and ``mbist`` misses by 0.91 ps on 7 endpoints, 2.26 ps in all, on the stream
inputs into the band's capture registers; every other item passes: hold +4.96 ps at FF (``m_axi_rdata[108]``),
+11.86 ps at TT and +18.46 ps at SS, setup +73.7 ps at TT and +114.7 ps at FF; IR 1.85% on VDD (12.9 mV) and 1.71% on
VSS against 2%; 579.4 mW at workload; the goals (box 345,871 um2, 31.97 bytes a cycle, BIST in 4,495 cycles) and
``levels``. The top's verdict of run15 is SIGNOFF FAIL, on slack alone. The miss equals, to the hundredth of a ps, what the hand-off's
read-back below gave in 6.5 minutes, against 105 minutes for the sign-off's slack check.

``make handoff THREADS=2 ENGINE_RUN=run15 TOP_RUN=run15`` on this build wrote its 25 files in 6 min 32 s (the
manifest marks the commit ``-dirty`` because the working tree held the run's regenerated ``runs/signoff.csv`` and
scan table). Its read-back of the top's views into OpenROAD at SS, the timer that the sign-off uses, reports worst
setup slack -0.91 ps and total -2.26 ps, on ``in2_data[3]`` into ``g_band[2].u_in_port.capture_data[18]``::

      Cap    Slew   Delay    Time   Description
                   335.00 1140.93 ^ input external delay
    13.05  107.16   50.79 1191.72 ^ in2_data[3] (in)
    14.06   82.43   53.81 1245.53 ^ load_slew21679/Y (BUFx2_ASAP7_75t_SL)
    17.15  138.90  110.13 1355.66 ^ rebuffer612/Y (BUFx2_ASAP7_75t_R)
           142.28   12.57 1368.22 ^ g_band[2].u_in_port.capture_data[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                   -55.34 1367.31   library setup time
                            -0.91   slack (VIOLATED)

The flow read +0.73 ps on its own worst end. The 142 ps edge at the D pin makes the register's setup time 55 ps, and
it is where the two timers part; the sign-off's slack check (above) gives the same end and figures.
