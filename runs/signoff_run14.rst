Sign-off of run14
=================

run14 is the layout that ``make signoff THREADS=8 ENGINE_SIGNOFF_THREADS=10 SIGNOFF_THREADS=10`` built from a clean
checkout of commit 4a8894e, both levels from RTL to GDS, followed by the whole sign-off of the engine and then of the
top, with the project's target scripts beside them. The build machine had been replaced since run13, so the run began
with an empty build folder. The commits between b805e67 (run13) and 4a8894e change documents, records and pictures
only, and the flow's figures of both levels equal run13's to the hundredth of a ps.

========================= =============== =============== ===============
stage (run14)             engine          top             flat, both levels
========================= =============== =============== ===============
setup at SS, flow         +6.45 ps        +0.90 ps        +0.90 ps
hold at FF, flow          +5.53 ps        +5.31 ps        +5.31 ps
setup at SS, sign-off     +17.55 ps       +0.10 ps
hold at FF, sign-off      +4.83 ps        +4.98 ps
router DRC markers        0               0
verdict                   SIGNOFF PASS    not reached
========================= =============== =============== ===============

The flow's top figures are on OpenROAD's extraction of the routed top, which equals the sign-off's SPEF. Flat timing
is ``make flat-timing``: the top's and the engines' routed netlists and SPEF in one session a mode and corner.

The build
---------

The build took 31 minutes at eight threads, from 04:41 to 05:12, synthesis to the top's GDS and its final checks.
Its last reports::

    ldm_engine  final_paths.txt   6.45   slack (MET)
    ldm_engine  final_hold.txt    5.53   slack (MET)
    skerry_ldm  final_timing.log  worst slack max 0.90, tns max 0.00, worst slack min 5.31, tns min 0.00
                                  setup endpoints below zero: 0, hold endpoints below zero: 0
    ldm_engine  port registers: 1055, farthest 12.1 um from its pin, limit 15.0 um

The engine
----------

``-j 10``, from 05:12 to 06:17 (65 minutes), with the target scripts beside it in its first 40 minutes. Most of the
last half hour was the sign-off's constraint audit of ``func`` and ``mbist`` at SS, one thread each::

    PASS  lvs          7 of 7 items passed, 1239 s
    PASS  electrical   19 of 19 items passed, 1356 s
    PASS  slack        54 of 54 items passed, 1373 s
    PASS  gatesim      24 of 24 items passed, 1979 s
    PASS  power        3 of 3 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2556 s
    PASS  mutants      2 of 2 items passed, 2677 s
    PASS  ir           2 of 2 items passed, 2964 s
    PASS  routing      6 of 6 items passed, 3544 s
    PASS  exceptions   3 of 3 items passed, 3871 s
    PASS  sdc          29 of 29 items passed, 3882 s
    SIGNOFF PASS ldm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ==================================================================================
figure                    ldm_engine, run14
========================= ==================================================================================
setup slack               +17.55 ps at SS in ``func`` and ``mbist``, +4,754 ps in ``shift``
hold slack                +4.83 ps at FF, +13.0 ps at TT, +17.0 ps at SS, every mode
die                       236.034 x 181.71 um, 42,889.7 um2 against the goal of 42,900 um2
cells                     84,111 synthesized, 102,540 placed, 22,028 registers
power at workload         117.6 mW (macros 72.0 mW, clock 12.9 mW, leakage 1.4 mW), at TT
static IR drop            0.62% (4.3 mV) against 1%
coverage, mutants         99.9% of lines, 99.0% of branches, 96.7% of mutants, 75% in control logic
clock                     latency 324.3 ps at SS, skew 37.0 ps, clock slew 40.5 ps
========================= ==================================================================================

The top
-------

``-j 10``, from 06:17. This record was written at 10:10, while the run was still in its last checks. The checks
that had reported by then, all passing::

    PASS  bench        16 of 16 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  crossings    8 of 8 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  lvs          7 of 7 items passed, 5333 s
    PASS  power        4 of 4 items passed, 6933 s
    PASS  electrical   19 of 19 items passed, 7354 s
    PASS  slack        54 of 54 items passed, 7359 s
    PASS  corners      14 of 14 items passed, 7360 s
    PASS  drc          3 of 3 items passed, 8808 s
    PASS  grid         7 of 7 items passed, 11952 s

Still to report were the constraint audit of ``mbist`` at SS (the audits of ``func`` and ``shift`` had ended), IR on
VSS, macros, routing, exceptions, clocks, sdc, levels and goals. The IR analysis's own log for VDD gave 1.86% (13.0
mV) at ``u_read_buffer.g_macro[1]``, with 570 mW for the whole block, against the top's 2%. The goals check will fail
on the box (below). The session that ran it ended before the verdict, and every run ends with the session, so the
top's verdict of run14 is not known.

The worst ends of the sign-off's timing, per mode and corner (``timing/MODE/CORNER/sta.tsv``):

========== ================= ================= ==================================================================
corner     setup             hold              worst end
========== ================= ================= ==================================================================
SS         +0.10 ps          +17.38 ps         setup: ``m_axi_rdata[48]`` into ``u_axi_port.r_data[48]``
TT         +93.45 ps         +11.62 ps
FF         +145.99 ps        +4.98 ps          hold: ``m_axi_rdata[180]`` into ``u_axi_port.r_data[180]``
========== ================= ================= ==================================================================

``func`` and ``mbist`` give the same figures, and ``shift`` meets setup by 5.0 ns or more with the same hold. The
flow's last report named the same worst setup end at +0.90 ps, so the flow and the sign-off now agree within a ps
on setup and within 0.4 ps on hold (design review R10).

The top's box is 744.768 x 465.48 um, 346,675 um2, against the limit of 346,000 um2 that the outline at RTL freeze
set. The engine built on its partition budgets synthesized 84,111 cells, 0.2% more cell and macro area than at RTL
freeze (26,035 against 25,987 um2), and its floorplan rounded its core up to 665 rows, one more than at RTL freeze.
The top's height is twice the engine, band and margins, rounded up to two rows, so it grew by 0.54 um and its width by
0.86 um with the aspect. The engine's core is now held at its size at RTL freeze (design review R13); see "Frozen
engine core" below.

The mutant survivors that the run names at the top are 4, 8, 32, 90 and 96, which are the top's five of the fourth
mutant record, each killed there by a unit test that the sign-off does not run.


Target scripts
--------------

Every target script passed (``build/signoff/targets.failed`` empty):

=========================== ====================================================================================
target                      result on run14
=========================== ====================================================================================
``check-flow-routed``       both levels' flow reports, settings and routed checks pass
``check-floorplan-engine``  every item: 62.0% at the floorplan, 64.1% placed, 10 macros facing the logic
``check-floorplan-top``     every item: W/H 1.600, channels 11.50 and 11.94 um, band 45.6 um below H/2
``checks``                  collar rule at both levels, SLVT 7.6% of the engine and 10.4% of all levels'
                            483,623 cells, 72 scan chains (longest 1,492) with shift simulations of 1,577 and
                            1,692 cycles, the four-state check after reset
``flat-timing``             setup +0.90 ps at SS (+6.08 ps between registers), hold +5.31 ps at FF and +15.82 ps
                            at SS in ``func`` and ``mbist``; ``shift`` meets
``clock-report-engine``     registers 314.5 to 350.5 ps, skew 36.1 ps, SRAMs 329.1 to 344.1 ps
``clock-report-top``        registers 671.1 to 698.0 ps, skew 26.9 ps, SRAMs 687.0 to 740.4 ps, engine clock pins
                            352.6 to 368.6 ps, ``lite_clk`` 706.3 to 719.7 ps
``bist-sim``                8 of 8 runs pass, 4,494 cycles from start to done
``scan-lists``              72 of 72 chains traced, 98,925 flops
``check-bist-map``          49 macros, 0 violations
=========================== ====================================================================================

The scan chain table (``runs/scan_chains.rst``) was written again after the run with the run's name, since
``make signoff`` passes none.

Hand-off views
--------------

``make handoff THREADS=2 ENGINE_RUN=run14 TOP_RUN=run14`` ran beside the top's sign-off at 4a8894e and wrote 25
files in 397 s over 17 pieces, every one at a clean tree. Its read-back of the top at SS, on the top's SPEF from the
router's extraction, reported a setup WNS of -0.68 ps. The hand-off now takes the top's SPEF and timing views from
OpenROAD's extraction of the top's last stage, which is the sign-off's own (7f9a34c). Run again at that commit with
three threads, only the views and the read-back were made anew (298 s), and the read-back reported::

    parasitics: 137 drivers without any, none of them loaded
    wns max 0.00
    read-back of skerry_ldm at the slow corner in func mode: linked, 1459 ports, clocks clk lite_clk

The manifest names 4a8894e for the netlists, GDS and constraints and 7f9a34c for the views, abstracts, SPEF and
read-back, none of them dirty. ``make scan-lists ENGINE_RUN=run14 TOP_RUN=run14`` then wrote the scan chain table at
7f9a34c in 32 s.

Frozen engine core
------------------

Commit d99712d keeps the engine's core at 664 rows of 4,330 sites, its size at RTL freeze, so that the top's box
returns to 743.904 x 464.94 um (345,871 um2). Trials t15 (four threads) and t16 (eight threads) built both levels
from that commit and gave the same figures to the hundredth of a ps:

========================= =================== ===================
figure                    run14               t16 (d99712d)
========================= =================== ===================
engine core               233.874 x 179.55 um 233.820 x 179.28 um
engine utilization        62.0%               62.11%
engine setup, hold (flow) +6.45, +5.53 ps     +18.36, +4.54 ps
top box                   346,675 um2         345,871 um2
channels                  11.50, 11.94 um     11.56, 12.00 um
top setup at SS (flow)    +0.90 ps            -16.63 ps, 67 endpoints
top hold at FF (flow)     +5.31 ps            +2.76 ps
========================= =================== ===================

The top's ten worst ends in t16 are stream inputs into their band capture registers, seven of them ``in1_``, the
worst ``in1_data[29]`` into ``g_band[1].u_in_port.capture_data[44]`` through eight BUFx12f repeaters up channel 1,
with the capture register clocked 78 ps before the port's reference register. The clock reports show why the
input paths lost time (``make clock-report-engine clock-report-top`` in t16, at SS):

=============================== =================== ===================
insertion (mid of early, late)  run14               t16
=============================== =================== ===================
engine registers                314.5 to 350.5 ps   358.5 to 389.2 ps
engines' clock pins at the top  352.6 to 368.6 ps   384.4 to 406.6 ps
top registers                   671.1 to 698.0 ps   789.6 to 828.1 ps
``lite_clk`` registers          706.3 to 719.7 ps   817.4 to 823.4 ps
=============================== =================== ===================

The engine's tree in the frozen core came out about 40 ps deeper, and the top, which balances its registers against
the engines', about 120 ps deeper. The 5% clock derate on the unshared part of a port path's clock grows with that
insertion (design review R8). The layout of d99712d therefore is not closed, and ``make signoff`` has not run on it.
The engine's tree depth in the frozen core is the next thing to look at.
