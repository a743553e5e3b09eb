Runs
====

Placement runs are at the SS corner with scan flops, clock gates, 5% OCV derates and the specification's uncertainty,
with ideal clocks and placement wire estimates. Cells are synthesized cells; the placed count adds port buffers,
repair and taps. Routed rows (run4) are on extracted wires with propagated clocks, setup at SS and hold at the worse
of SS and FF, after fill; their cells are the routed count without fill, taps and macros. Overflow is global routing's
beyond the real tracks (its adjusted capacity was exceeded on some edges, all with free tracks).

==================== ========== =========== ======== =============== ======== ========= ====== ======== ===== ===============
run                  level      stage       cells    flops           WNS ps   TNS ps    hold   overflow DRC   area um2
==================== ========== =========== ======== =============== ======== ========= ====== ======== ===== ===============
07:16                ldm_engine placement   137,870  38,298          -7.9     -38       --     --       --    37,312
07:24                ldm_engine placement   112,077  33,940          -240.0   -160,057  --     --       --    35,891
07:43                ldm_engine placement   111,710  34,214          +17.0    0         --     --       --    33,668
08:29 (LANES = 2)    ldm_engine placement   90,662   25,697          +18.8    0         --     --       --    28,694
08:53                ldm_engine placement   90,006   25,709          +23.2    0         --     --       --    28,726
09:11 (clean build)  ldm_engine placement   89,644   24,111          +28.0    0         --     --       --    28,202
09:22                ldm_engine placement   90,870   23,575          +30.2    0         --     --       --    28,070
run2 (9f32c43)       ldm_engine placement   83,825   21,846          +24.3    0         --     --       --    --
ci dry run (c625a1a) ldm_engine placement   --       --              --       --        --     --       --    --
run3 (3bb8c07)       ldm_engine placement   83,522   22,028          +32.0    0         --     --       --    --
07:31                skerry_ldm placement   53,707   14,678          -292.1   -36,862   --     --       --    227,975
07:36                skerry_ldm placement   53,707   14,678          -142.6   -14,342   --     --       --    227,779
07:48                skerry_ldm placement   43,244   11,529          -107.1   -12,711   --     --       --    228,046
08:02                skerry_ldm placement   43,244   11,529          -90.4    -974      --     --       --    227,803
08:29                skerry_ldm placement   40,972   10,350          -64.6    -673      --     --       --    195,912
08:43                skerry_ldm placement   40,880   10,352          +11.1    0         --     --       --    195,742
08:57                skerry_ldm placement   40,621   10,352          -34.7    -34.7     --     --       --    195,731
09:11 (clean build)  skerry_ldm placement   40,947   10,352          -25.1    -85.2     --     --       --    192,903
09:22                skerry_ldm placement   41,497   10,352          +7.2     0         --     --       --    191,844
run2 (9f32c43)       skerry_ldm placement   41,542   10,352          +20.6    0         --     --       --    --
ci dry run (c625a1a) skerry_ldm placement   --       --              -23.6    --        --     --       --    --
run3 (3bb8c07)       skerry_ldm placement   41,389   10,352          +24.2    0         --     --       --    --
run4 (d5ccaa9)       ldm_engine routed      --       22,028          +32.4    0         +8.5   0        0     27,844
run4 (edc3e02)       ldm_engine routed      101,817  22,028          +11.9    0         +8.2   0        0     27,885
run4 a (d5ccaa9)     skerry_ldm routed      --       10,352          -662.1   -342,086  -21.8  0        1,235 185,806
run4 b (8b5a29c)     skerry_ldm routed      --       10,618          -302.2   -249,982  -51.8  0        602   --
run4 d (edc3e02)     skerry_ldm routed      --       10,618          -511.7   -472,998  -105.1 0        593   --
run4 e (d7c175a)     skerry_ldm routed      78,320   10,618          -332.8   -189,249  -11.3  0        136   186,787
run5 a (RTL draft)   skerry_ldm routed      --       --              -267.7   -117,858  -30.6  0        --    --
run5 b (ae9027d)     skerry_ldm routed      108,574  16,875          -129.1   -86,242   -33.9  0        136   191,464
run5 b, no grt hold  skerry_ldm routed      --       --              -112.4   -4,796    -31.0  0        --    --
run5 d (402af6e)     skerry_ldm routed      94,933   16,875          -245.9   -186,906  -126.6 1 edge   6     190,299
run5 e (e4c691d)     skerry_ldm routed      76,644   10,815          -241.3   -68,817   -13.8  0        6     186,829
run6 (e241a59)       ldm_engine routed      102,115  22,028          +23.1    0         +7.6   0        0     27,873
run6 (1a1457d)       skerry_ldm routed      76,108   10,815          -310.4   -161,323  -32.3  0        6     186,673
run6, no grt repair  skerry_ldm routed      --       --              -559.5   -215,994  -70.7  0        6     186,301
run6, grt hold -90   skerry_ldm global      --       --              -207.9   -180,241  -72.8  0        --    --
run7 (c9a37ae)       skerry_ldm ECO         75,817   10,815          -183.9   -63,054   -20.4  0        6     186,682
run8 (3c0ce74)       ldm_engine routed      102,115  22,028          +23.1    0         +7.6   0        0     27,873
run8 (3c0ce74)       skerry_ldm ECO         72,550   10,815          -181.4   -47,507   -13.8  0        0     186,383
trial a              ldm_engine routed      --       --              -41.9    -4,966    +2.2   --       0     --
trial b              ldm_engine routed      --       --              -115.5   -350,354  -1.7   --       0     --
trial c              skerry_ldm ECO         --       --              -139.8   -5,806    +0.6   --       0     --
trial c2             skerry_ldm ECO         --       --              -112.4   -2,839    -27.2  --       0     --
trial d              skerry_ldm ECO         --       --              -191.0   -69,586   -19.5  --       1,882 --
trial e              skerry_ldm ECO         --       --              -124.6   -4,686    -10.2  --       1,574 --
trial f              skerry_ldm ECO         --       --              -151.2   -54,452   -22.0  --       0     --
trial g              skerry_ldm ECO x2      --       --              -57.3    -18,146   +3.0   --       0     --
run9 (a22323a)       ldm_engine routed      102,221  22,028          +15.2    0         +8.6   0        0     27,906
run9 (a22323a)       skerry_ldm ECO         71,689   10,815          -66.5    -2,197    -9.4   0        0     186,396
run10 (cc7ec68)      skerry_ldm ECO x2      72,191   10,815          -60.1    -1,397    +6.2   0        0     186,445
trial e1 (33eacd1)   ldm_engine routed      --       22,028          +27.8    0         +8.3   0        0     --
trial r1             skerry_ldm ECO x2      --       10,815          -9.2     -11       +6.6   0        0     --
run11 (9afe077)      skerry_ldm ECO x2      --       10,815          -362.1   -146,744  +5.5   0        --    --
trial A              skerry_ldm ECO x2      --       10,815          +4.0     0         +6.5   0        0     --
trial B              skerry_ldm ECO x2      --       10,815          +7.3     0         +7.2   0        0     --
trial C (fdb7e09)    skerry_ldm ECO x2      --       10,815          -4.3     -7        +5.2   0        0     --
run12 (b6931a8)      ldm_engine routed      102,689  22,028          +27.8    0         +8.3   0        0     27,885
run12 (b6931a8)      skerry_ldm ECO x2      72,007   10,813          -4.3     -7        +5.2   0        0     --
trial T3             skerry_ldm ECO x3      --       10,813          +0.72    0         -2.14  0        0     --
trial T3, round 4    skerry_ldm ECO x4      --       10,813          +0.72    0         +7.25  0        0     --
trial e1 (6 thr.)    ldm_engine routed      --       22,028          +6.45    0         +5.53  0        0     --
trial e8 (6fdc66a)   ldm_engine routed      --       22,028          +6.45    0         +5.53  0        0     --
trial e8 (6fdc66a)   skerry_ldm ECO x3      --       --              +0.90    0         +5.31  0        0     --
run13 (b805e67)      ldm_engine routed      102,540  22,028          +6.45    0         +5.53  --       0     --
run13 (b805e67)      skerry_ldm ECO x3      73,463   10,813          +0.90    0         +5.31  --       0     --
run14 (4a8894e)      ldm_engine routed      102,540  22,028          +6.45    0         +5.53  --       0     --
run14 (4a8894e)      skerry_ldm ECO x3      73,463   10,813          +0.90    0         +5.31  --       0     --
trial t16 (d99712d)  ldm_engine routed      --       22,028          +18.36   0         +4.54  --       0     --
trial t16 (d99712d)  skerry_ldm ECO x3      --       10,813          -16.63   -210      +2.76  --       0     --
trial t17 79c641d*   ldm_engine routed      --       22,028          +2.25    0         +5.60  --       0     --
trial t17 79c641d*   skerry_ldm ECO x3      --       10,813          -73.06   -16,004   -2.60  --       0     --
trial t18 79c641d*   skerry_ldm ECO x3      --       10,813          -0.06    -0.06     +4.79  --       0     --
trial t18b 79c641d*  skerry_ldm ECO x3      --       10,813          -1.36    -2.49     -1.72  --       0     --
trial t18c 79c641d*  skerry_ldm ECO x3      --       10,813          +0.28    0         +4.94  --       0     --
run15 (7b86108)      ldm_engine routed      --       22,028          +2.25    0         +5.60  --       0     --
run15 (7b86108)      skerry_ldm ECO x3      --       10,813          +0.73    0         +4.98  --       0     --
trial t19 7b86108*   skerry_ldm ECO x3      --       10,813          +0.27    0         +4.94  --       0     --
trial t21 0585328*   skerry_ldm ECO x3      --       10,813          +0.58    0         +2.30  --       0     --
trial t22 0de43fd*   skerry_ldm ECO x3      --       10,813          -4.94    -13.23    +7.00  --       0     --
trial t23 95d17ce*   skerry_ldm ECO x3      --       10,813          -17.69   -96.97    +4.96  --       0     --
trial t24 2cc2c61*   skerry_ldm ECO x3      --       10,813          -9.98    -28.04    +4.28  --       0     --
trial t25 361de69    skerry_ldm ECO x3      --       10,813          +1.86    0         +4.96  --       0     --
run16 (361de69)      ldm_engine routed      --       22,028          +2.25    0         +5.60  --       0     --
run16 (361de69)      skerry_ldm ECO x3      --       10,813          +1.86    0         +4.96  --       0     --
trial t26 5ba79b0    ldm_engine routed      --       22,027          +9.85    0         +9.40  --       0     --
trial t26 5ba79b0    skerry_ldm ECO x3      --       11,319          -28.03   -1,751.9  +2.80  --       0     --
trial t27 1d96660    ldm_engine routed      --       22,332          +2.71    0         +7.08  --       0     --
trial t27 1d96660    skerry_ldm ECO x3      --       11,823          -12.83   -26.8     +4.23  --       0     --
trial t28 01e1892    skerry_ldm ECO x3      --       11,871          -32.92   -302.5    +6.19  --       0     --
trial t29 d82b290    skerry_ldm ECO x3      --       10,870          +3.77    0         +5.61  --       0     --
run17 (98120d9)      ldm_engine routed      --       22,332          +2.71    0         +7.08  --       0     --
run17 (98120d9)      skerry_ldm ECO x3      --       10,870          +3.77    0         +5.61  --       0     --
run18 (448bf47)      ldm_engine routed      --       22,332          +2.71    0         +7.08  --       0     --
run18 (448bf47)      skerry_ldm ECO x3      --       10,870          +3.77    0         +5.61  --       0     --
run19 (e94825b)      ldm_engine routed      --       22,333          +9.80    0         +7.77  --       0     --
run19 (e94825b)      skerry_ldm ECO x3      --       10,870          +1.35    0         +2.43  --       0     --
==================== ========== =========== ======== =============== ======== ========= ====== ======== ===== ===============

Trials t26 to t29 lay out the RTL repairs that followed run16 (``rtl_repairs.rst``): the six fault repairs, then
registers on two new deep paths, then four flop cuts that bring the top's scan chains back to 1,500 flops. t28 and
t29 reuse t27's engine, whose inputs are unchanged from 1d96660 on. Their flops are the synthesized counts. run17 is
``make signoff`` on t29's build (``signoff_run17.rst``). run18 is the whole sign-off of both levels at 448bf47 on
the same build, both SIGNOFF PASS, and the same layout rebuilt from a clean checkout at eight threads came out byte
for byte equal but for dates (``signoff_run18.rst``). run19 lays out the slice's mended write-back buffer (e94825b)
at both levels from an empty build folder at eight threads; both levels are SIGNOFF PASS on it (the engine at
d760d98, the top at 2ac4195), and a clean checkout of 2ac4195 rebuilt it byte for byte but for dates
(``signoff_run19.rst``).

The commits that run6 and run7 name (e241a59 and 1a1457d for run6, 79003cc and e7e78d9 within it, c9a37ae for
run7) were made on a build machine that was replaced before they reached the repository. Their changes to the flow
landed again, as they stood in the working tree, in 8adef85 (engine clock buffers and scan ties), 0026606 (SRAMs as
black boxes in the GDS), 36aa56c (top M5 straps), 11feb5d (the top's ECO as last stage) and cb5567d (``make
signoff``); run8 rebuilds both levels from those files.

From trial T3 on, the top's routed rows are timed on OpenROAD's extraction, which equals the sign-off's; earlier rows
are on the router's own, which read the top's clock tree 1.6% faster. T3 ran from run12's placed top and engine at
eight threads (round 4 at six), e1 is the engine on its partition budgets at six threads, and e8 is ``make gds-top``
of 6fdc66a at eight threads, the build that ``make signoff`` repeats. run13 and run14 are ``make signoff`` at b805e67
and at 4a8894e on two build machines, from empty build folders; their flow figures are equal, their cells are the
routed count of the sign-off's SLVT check, and their overflow was not read. run13's top sign-off was stopped by the
machine's replacement before its verdict. Trial t16 is ``make gds-top`` of d99712d, whose engine keeps the core
of RTL freeze, at eight threads; at four threads (t15) it gave the same figures.

Trials t17 to t18c are 79c641d with working-tree changes that landed, as far as they held, in e02931b and 7b86108
(marked ``*``). In t17 the engine's tree builder copies clock gates (the engine's clock tree at four threads on
t16's placement, t17c, gave the same tree); its top is built without copies. t18 is the same engine with copies at
the top too, at seven threads. t18b reran t18's three engineering-change rounds with a setup margin of 5 ps in each
(more hold buffers, worse on both sides; not kept). t18c reran t18's last round alone with the area priced low
(``-area_per_period 20``); it is the configuration that e02931b and 7b86108 commit. The engine's flops count its
registers as before; the cells of these trials were not read.

run15 is ``make signoff`` at 7b86108 from an empty build folder at eight threads. Its engine repeats t17's; its top
ends 0.45 ps better than t18c, which reran only the last engineering-change round of t18's layout (built at seven
threads, with the copies set in the settings and not in the hook). The top's box is 743.904 x 464.94 um
(345,871 um2) and the engine's 235.98 x 181.44 um (42,816 um2).

The sign-off's slack check alone (``--only slack``) on t18c's layout read -0.95 ps of setup at SS (10 endpoints,
``m_axi_rdata[148]`` into ``u_axi_port.r_data[148]``, in ``func`` and ``mbist``) where the flow read +0.28 ps, and
hold +4.97 ps. Trial t19 reran run15's last engineering-change round with a setup margin of 3 ps in that round alone:
the repair could not lift the 50 ends below the margin and ended at +0.27 ps, worse than run15's +0.73 ps, so it was
not kept. The memory-port inputs are held between setup and hold: their paths carry seven hold buffers and meet
setup by about 1 ps and hold by about 5 ps, so the repair has nothing to trade. Trial t20 (7b86108 with a clock trunk
of its own for the engines' clock pins, built with repeaters from the clock port, and delay cells at the root of
whichever tree came early) stopped after its clock tree stage: the trunk reached the engines' pins at about 490 ps at
SS against the tree builder's 395 ps, so the top's registers would have waited about 860 ps, and the two corners
differed by 100 ps at balance (the engine's view scales 330.9 to 193.5 ps from SS to FF, the top's buffers less). It
was not kept.

Trial t21 (0585328 with the top's hold margins lowered from 6 to 3 ps after the tree and from 5 to 2 ps in the
engineering change, at four threads, from run15's placement) asked whether the hold padding costs the memory-port
inputs their setup: the flow ended at +0.58 ps of setup and +2.30 ps of hold, with the worst ends now an engine
output and the stream inputs, and the memory-port inputs still carrying eight hold buffers. It was not kept. Across
run15 and t17 to t21 the top's worst setup ends stand within 2 ps of zero whatever the repair's settings, on the
memory-port and stream inputs and the engines' outputs, and the sign-off has read such a layout 0.8 to 1.2 ps below
the flow (run14, t18c).

Trial t22 (0de43fd with ``set_max_transition 80`` in the top's flow constraints, rebuilt from the top's synthesis at
eight threads on run15's engine) asked whether sharper data edges would close the gap between the flow's and
OpenROAD's timers that run15's read-back showed (a 142 ps edge at a capture register's D pin, setup time 55 ps). The
repairs for the tighter limit left the routed top at -108.4 ps before the engineering change (run15: -36.5 ps), and
it ended at -4.94 ps of setup (TNS -13.2 ps), +7.00 ps of hold and 12 routed slew violations of the 80 ps limit, so it
was not kept.

Trial t23 (95d17ce with a step in the last engineering-change round that makes a buffer one size stronger where it
drives an edge slower than 100 ps into a register's data pin on an end within 5 ps of zero setup slack) reran that
round alone from run15's second round. It changed 16 drivers, all on the band's stream-input capture registers (edges
of 102 to 162 ps), and the round's own estimate went from -0.13 to +0.37 ps; but on the extracted wires the top ended
at -17.69 ps (TNS -97.0 ps) on the memory-port inputs, whose last hold buffers' nets came out of the round slower
(35.6 and 47.7 ps against 28.7 and 39.2 ps on run15). It was not kept; the step needs the changed nets' neighbours
held.

Trial t24 (2cc2c61 with the same step in the second round, on ends within 10 ps of zero, so that the last round
mends what it moves) reran the three rounds from run15's routed top at six threads: it changed 40 drivers, the
second round's estimate fell to -3.31 ps, the last round began at -0.64 ps, and the extracted top ended at -9.98 ps
(TNS -28.0 ps) with hold +4.28 ps. It was not kept.

Trial t25 (361de69 as committed; the first try of its step, with a hold check on the paths through the swapped cell
alone, is described in flow/eco.tcl) reran the last engineering-change round alone from run15's second round, on a
rebuild of 7b86108 at eight threads whose flow figures equal run15's. Its new step swaps cells on the paths of the
ends within 10 ps of zero setup slack to SLVT cells of the same layout, one at a time, and undoes a swap that does
not gain its end's setup or that takes the layout's worst hold below the margin: 410 swaps kept and 379 undone. The
round changed and rerouted what run15's did (24 cells, 32 nets), so the swaps moved no wire. The flow read +1.86 ps
of setup and +4.96 ps of hold; the hand-off's read-back into OpenROAD at SS, with run15's engine views, read
+0.19 ps of setup (``in2_sid[0]`` into ``g_band[2].u_in_port.capture_data[1]``, every cell on it SLVT, a 76 ps edge
at the D pin) and no end below zero, against -0.91 ps on run15. It was kept (361de69) and run16 builds it.

run16 is ``make signoff`` at 361de69 from an empty build folder at eight threads, run to its end in one go. Its
engine repeats run15's, and its top repeats t25's figures. Both levels end in SIGNOFF PASS: the engine with setup
+12.56 ps at SS and hold +6.08 ps at FF, the top with setup +0.19 ps at SS and hold +4.93 ps at FF; flat timing and
every target script pass (``runs/signoff_run16.rst``).

The area of the top is its core's area; the engine's is the placed cell area. The two run6 variants (no timing
repair on global-route wires; setup repair there with a hold margin of -90 ps) started from run6's clock tree at four
threads, and the second is given at global route. run7 is the top's flow of c9a37ae, whose last stage is the ECO;
its cells and area are those after the change. The trials of ``route_fourth.rst`` ran at four threads from
run8's files with one change each and give no cell counts; their overflow was not read. Timed runs were made on the working
tree of the day of the first trial netlist, before its commits. run2 and run3 are ``make place-top`` on the commits
named, at six and eight threads; the CI dry run is the whole CI script on a fresh clone at eight threads. run3's placed
counts are 94,656 cells in the engine and 54,849 at the top (taps and macros left out), 433,473 in all levels.

Records
-------

- ``first_synthesis.rst``: the first cell counts and the choice of ``LANES``.
- ``placement_engine.rst``: the engine from -240 ps to +30 ps at placement.
- ``placement_top.rst``: the top from -292 ps to +7 ps at placement.
- ``ci_dry_run.rst``: the first run of the CI script on a fresh clone, and the top's miss at eight threads.
- ``mutants_first.rst``: the first mutant run, stopped by a part-select that Verilator reads differently from Yosys.
- ``signoff_run17.rst``: the whole sign-off of the repaired RTL on t29's build, the engine's part, flat timing and
  the target scripts.
- ``signoff_run18.rst``: the whole sign-off of both levels at 448bf47 on t29's build, and the layout rebuilt from a
  clean checkout.
- ``signoff_run19.rst``: the slice's write-back buffer reload, its mend and directed runs, the new layout of both
  levels, its whole sign-off at both levels, flat timing, target scripts and the rebuild from a clean checkout.
- ``rtl_repairs.rst``: six faults found at the ports after run16, their repairs and directed runs, the flop cuts
  and trials t26 to t29.
- ``route_first.rst``: the first clock trees, routes and GDS of both levels, and the top's classes of violation.
- ``own_checks.rst``: each of the project's own target scripts on a good and on a bad input.
- ``mutants_second.rst``: the bench made seed-independent and the mutants it now catches at both levels.
- ``signoff_engine_first.rst``: the engine's first whole sign-off run, its gate-level and DRC failures.
- ``signoff_top_first.rst``: the top's first layout and timing sign-off run.
- ``ci_dry_second.rst``: the CI dry runs after the RTL freeze, and the engine that the scan stitch had moved.
- ``engine_clocks_drc.rst``: the causes of the engine's clock slew and M4 spacing markers, and the fixes tried.
- ``signoff_top_second.rst``: the top's second whole sign-off run, at 1a1457d on run6, the first to reach its
  verdict, and sign-off's timing check on run7.
- ``signoff_top_whole.rst``: the top's first whole sign-off run, and the checks that had not reported.
- ``route_third.rst``: the engine's SRAM clock buffers, the SRAMs as black boxes in the GDS, the top's M5 straps,
  and the hold padding that global-route wires put on the top, which the ECO stage now takes out.
- ``route_fourth.rst``: the rebuild on a new build machine (run8), the record column's M4 joints, the east engine
  mirrored, the engine's port buffers, the top's mesh and the ECO's setup reach (run9), the second ECO round (run10),
  and the trials behind them.
- ``signoff_run10.rst``: the engine's whole sign-off run on run9's engine (SIGNOFF PASS) and the top's on run10,
  which uses that engine.
- ``ir_trace.rst``: the top's static drop on run10 traced by layer down to the engines' M6 pins, and the M7 spine over
  each engine and the denser M8 that take it under 2%.
- ``route_second.rst``: the band registers and crossings of ae9027d, the memory case's fault, the top routed again
  without hold repair at global route, and the RTL freeze.
- ``handoff.rst``: the hand-off views of run9 and run10, the scan chain lists and the BIST map check, each seen to
  fail on a bad input.
- ``scan_chains.rst``: the table of the 72 scan chains, generated by ``make scan-lists``.
- ``signoff_run12.rst``: ``make signoff`` at b6931a8, the engine's SIGNOFF PASS and the top's whole run, open on
  setup at SS.
- ``signoff_run14.rst``: ``make signoff`` at 4a8894e from a clean checkout, both whole runs, the target scripts and
  the hand-off views.
- ``mutants_fourth.rst``: unit tests that kill the eight reachable survivors of the third record.
- ``mutants_fifth.rst``: unit tests of the slice that kill survivors 24 and 107 of run17 and run18, and an empty-engine
  run of the engine bench that kills the top's survivor 108.
- ``flow_signoff_gap.rst``: why the flow read the top's setup 37 ps better than sign-off on run12 (one reference
  register for two corners, and the router's extraction), the fixes, and trials T3, e1 and e8.
- ``route_fifth.rst``: the south-edge pins at the channels, the engine's port registers at its pins, the SRAM row on
  the site grid, the band's congestion in run11 and the trials A to C that cleared it.

