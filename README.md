Skerry-LDM
==========

Skerry-LDM is the long-distance match finder of a cloud storage compression accelerator, in ASAP7 at 1.35 GHz. Four
hardened match engines (`ldm_engine`, ten SRAMs each) take 8 bytes a cycle of one of up to 64 interleaved streams,
pick anchors with a rolling hash, look them up in a hash table cached in SRAM, fetch candidate lines from DRAM, verify
them 32 bytes a cycle and emit one 128-bit record for each verified match. The top (`skerry_ldm`, nine SRAMs) holds the
AXI4 memory port, the read-return buffer, the stream scheduler, the context mover that saves and restores an engine's
32 KB on a stream switch, the stream context table, the record ordering, the AXI4-Lite control registers and the memory
BIST sequencer. The outline is an L whose north-east quarter belongs to the sequence encoder.

![skerry_ldm placed by unit](doc/images/skerry_ldm_units.png)

The picture is the placed top of run19 (the layout of commit e94825b; `make picture-units`): the engines in pale blue, the SRAMs
in brown, the memory port teal, the read-return buffer purple, the scheduler blue, the band stages orange, the
context mover green, the stream table olive, the control registers brown, the BIST sequencer pink, the record
ordering light blue, other cells grey, the port buffers and repeaters in the two channels red and the pins black.
The routed GDS pictures of run19 are in [doc/images](doc/images) (`make pictures`); the placed engine and top pictures
there (`ldm_engine_placed.png`, `skerry_ldm_placed.png`) are older, of run3.

Status
------

The mended design is **signed off at both levels** in the modes func, shift and mbist. On run19, `ldm_engine` is
SIGNOFF PASS (28 checks, at commit d760d98) and `skerry_ldm` is SIGNOFF PASS (29 checks, at commit 2ac4195)
([runs/signoff_run19.rst](runs/signoff_run19.rst)). The RTL before the mend was signed off at both levels on run18
(448bf47). run19 is a new layout of both levels from an empty build folder at eight threads, of the RTL of commit
e94825b, which mends the slice's write-back buffer: a fill selected behind a lookup that took its fill from the buffer
loaded the buffer again over a beat not yet sent, and wrote another bucket's image into DRAM. The directed runs
`writeback_stall` (top-level bench) and `writeback_reload` (slice bench) fail on the RTL before the mend and pass
after it. The six faults repaired before run17, each with its directed run, are in
[runs/rtl_repairs.rst](runs/rtl_repairs.rst). Flat timing and every target script passed on run19's layout, and a
clean checkout of 2ac4195 rebuilt it byte for byte but for dates. The figures below come from run19's layout (the RTL
of e94825b) and its whole runs; the commits after b46a321 change only documents, records and pictures. The design
is **not released**, and no version is tagged. Each row below names the run and commit of its figure. Every other miss stands in [signoff/pending](signoff/pending) or in the Open list below
with its figure and cause; see [runs/README.rst](runs/README.rst).

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV | 740.7 ps, no negative slack | engine +9.80 ps; top +1.35 ps, 0 endpoints below zero | run19 (e94825b), flow reports on extracted wires (the top on OpenROAD's extraction) |
| hold at FF | no negative slack | engine +7.77 ps; top +2.43 ps | run19, flow reports |
| sign-off timing | setup and hold in func, shift and mbist at SS, FF and TT | engine +18.22 ps setup at SS, +7.48 ps hold; top +1.50 ps setup at SS, +2.45 ps hold at FF (+6.6 ps at SS), every mode; shift meets setup by 4.97 ns | whole runs of run19 |
| flat timing | setup and hold across both levels | setup +1.35 ps at SS, hold +2.43 ps at FF and +7.00 ps at SS, in func and mbist; shift meets | `make flat-timing` on run19 |
| clock trees | insertion and skew measured at each level | engine registers 397.0 to 434.8 ps, skew 37.9 ps, its SRAMs 411.0 to 441.6 ps; top registers 744.3 to 771.9 ps, skew 27.6 ps, its SRAMs 764.9 to 795.6 ps; the engines' clock pins 293.0 to 310.5 ps; `lite_clk` 779.5 to 785.7 ps | `make clock-report-*` on run19 |
| routing | no DRC marker | 0 router markers at both levels; the sign-off's DRC, LVS and routing checks pass at both levels | flow reports and whole runs of run19 |
| input rate, four streams, one anchor per 256 bytes | at least 30 bytes a cycle | 31.97 bytes a cycle, 0 anchors dropped (reads 40 to 80 cycles after the AR, B 20 to 50 after the last W beat); 31.96 and 0 with reads at 180 to 220 and B at 100 to 200 cycles (bench run `workload_dram`) | bench on e94825b, seeds 1 to 8 |
| memory BIST of all 49 macros | within 20,000 cycles, pass/fail per macro | 4,494 cycles on the routed netlists of run19, all 49 fail bits 0; a faulty macro in each engine and in each group of the top raises its own bit alone ([runs/bist_simulation.rst](runs/bist_simulation.rst)) | `make bist-sim` on run19; bench runs `mbist`, `mbist_fault` |
| static IR drop | 1% engine, 2% top | engine 0.62% on VDD (4.32 mV), power 119.2 mW; top 1.85% on VDD (13.0 mV) and 1.71% on VSS, power 573.95 mW | whole runs of run19 |
| collar logic | at most one collar gate per macro pin | pass at both levels, routed (engine 1,388 inputs and 1,152 outputs, top 1,136 and 768) | `make checks` on run19 |
| SLVT share | at most 25% of cells | 7.5% engine, 9.2% all levels, routed | `make checks` on run19 |
| scan chains | 72 chains of at most 1,500 flops, flushed | 72 chains, longest 1,396 in the engine and 1,500 at the top (the limit exactly); shift simulation through every chain (1,596 and 1,700 cycles) | `make checks`, `make scan-lists` on run19 |
| partition utilization | 62% | 62.6% at the floorplan in the frozen core, 64.7% placed | run19, `make check-floorplan-engine` |
| channels between engines | at most 12 um, plain | 11.56 and 12.00 um, holding the south edge's port buffers and repeaters; 2 logic cells legalized into channel 0 (listed below) | run19, `make check-floorplan-top` |
| outline | L, W = 1.6 H, north-east quarter free | 743.90 x 464.94 um box (345,871 um2, within the goal of 346,000 um2; unchanged floorplan); engine 235.98 x 181.44 um (42,816 um2 against the goal of 42,900) | run19, the goals of the whole runs |
| coverage, mutants | 90% of lines and branches; 26 of 30, and 14 of 20 in control logic | engine 99.7% of lines, 98.9% of branches, 93.3% of mutants, 75% in control logic (90.0% and 75% by the design's own bench alone); top coverage passes (3 of 3 items), 93.3% of mutants, 85% in control logic; every reachable survivor fails a unit test of its own ([runs/mutants_fourth.rst](runs/mutants_fourth.rst), [runs/mutants_fifth.rst](runs/mutants_fifth.rst)) | whole runs of run19, `make survivor-tests` |
| equivalence | every netlist proved equal to the RTL | both levels pass in the sign-off; the project's own proof of run19's final netlists passes at both levels (engine 30 s, top 11 s) | whole runs of run19; `make equiv-*` on run19 |
| size | about 320,000 cells as placed | 498,489 routed cells of all levels (engine 106,157) at LANES = 2 | run19, the SLVT check's count |
| dense rate of one engine | one anchor per 16 bytes with four lanes, one per 32 with two | one per 32 bytes: 594 of 687 anchors looked up (563 to 610 over eight seeds), one per 37 input bytes; one per 16: 535 of 1,328; at the bench's latency (reads 40 to 80 cycles after the AR, B 20 to 50 after the last W beat) | bench runs `dense`, `+anchor_every=32` on e94825b |
| sign-off | SIGNOFF PASS at both levels, three modes | SIGNOFF PASS at both levels: engine 28 checks, top 29 checks | whole runs of run19, [runs/signoff_run19.rst](runs/signoff_run19.rst) |

Closed:

- The full RTL of both levels with all 49 macros behind collars, `LANES` = 2 chosen from the first synthesis. The RTL
  is frozen at commit ae9027d ([runs/route_second.rst](runs/route_second.rst)); e4c691d took out the band's write-data
  queues again, because they put the top's scan chains over 1,500 flops. After run16 six faults found at the ports
  were repaired, with two registered paths and four flop cuts ([runs/rtl_repairs.rst](runs/rtl_repairs.rst)), and
  after run18 the slice's write-back buffer reload (e94825b, [runs/signoff_run19.rst](runs/signoff_run19.rst)).
- Each of the six faults has a directed run that fails on run16's RTL and passes on the repaired RTL
  (`order_release`, `order_waiting`, `discard_commit` and `discard_reset`, `ctrl_reset_readback`, `write_bursts`, `workload_dram`, and
  the engine bench's `busy_other`); CI runs them in its step `directed_runs`, with `order_deep`, which fills one
  port's queue of packet starts that wait for their claims and passes. The write-back buffer reload has two,
  `writeback_stall` and the slice bench's `writeback_reload`, in the same step, and every run of the top-level
  bench checks each write burst into a hash table at the pins.
- The mended RTL passes its whole sign-off at both levels in all three modes on a new layout (run19), and flat timing
  and every target script pass on that layout. A clean checkout of 2ac4195 at eight threads rebuilt run19's layout
  in 40 minutes with the same DEF, netlists and engine views, and GDS and SPEF equal but for their dates. The RTL
  before the mend passed its whole sign-off at both levels on t29's layout (run18, 448bf47), which, rebuilt from a
  clean checkout of d94a53a at eight threads, came out byte for byte equal but for the dates in the SPEF and GDS.
- The top-level testbench's runs pass in Verilator and in the four-state simulator, with records and hash-table
  contents checked against the reference model. Of the fourteen mutant survivors of run9 and run10, three fail a
  bench run ([runs/mutants_third.rst](runs/mutants_third.rst)), eight fail unit tests of their own on hand-made
  copies of the mutation (`make survivor-tests`, [runs/mutants_fourth.rst](runs/mutants_fourth.rst)), and three are
  equivalent. The three new survivors of the repaired RTL (engine 24 and 107 in the slice, top 108 in the engine's
  switch request) fail unit tests of their own too ([runs/mutants_fifth.rst](runs/mutants_fifth.rst)).
- Before the repairs, both levels passed their whole sign-off in all three modes in one `make signoff` from a clean
  checkout (run16, 361de69). The top's last ECO round swaps the cells of the ends within 10 ps of zero setup to SLVT cells of the
  same layout where that gains setup and keeps hold, so no wire moves: the top's sign-off setup went from -0.91 ps
  on run15 to +0.19 ps (trial t25, run16).
- `make signoff` rebuilds both levels from a clean checkout in 17 minutes at eight threads on run16's machine, the
  top's last stage three rounds of an ECO on OpenROAD's extraction of its routed wires, which is the sign-off's own.
  Neither level has a router DRC violation, and the flow's figures repeat exactly from run13 to run14 on two build
  machines, and from run15 to its rebuild on another.
- The top's box is within its goal again (345,871 um2 on run15 and run16): the engine's core stays at its size at RTL freeze
  (design review R13), and the clock trees that this made deeper came back by copying clock gates (the engine's
  insertion at SS from 358.5-389.2 ps in trial t16 to 323.8-356.3 ps in run15).
- Flat timing across both levels meets setup and hold in every mode, and every target script passes.
- The south edge's ports enter at the mouths of the two channels between the south engines, whose rows carry their
  port buffers and repeaters, and no top signal runs over an engine (design review R1,
  [runs/route_fifth.rst](runs/route_fifth.rst)).
- Each engine port's own register stands within 15 um of its pin (R2), the engine's SRAM row stands on the site grid
  (R6), and no engine SRAM hangs high in the tree (R5: SRAMs 411.0 to 441.6 ps, registers 397.0 to 434.8 ps).
- The engines' supply terminals get M7 straps of their own (R3, [runs/ir_trace.rst](runs/ir_trace.rst)).
- Flat timing references the top's ports as the top's sign-off does and takes its allowed unread inputs (R4,
  [runs/flat_vs_levels.rst](runs/flat_vs_levels.rst)); the cells that the flow adds (R7,
  [runs/added_cells.rst](runs/added_cells.rst)) and the derate on the unshared clock paths (R8,
  [runs/clock_derate_share.rst](runs/clock_derate_share.rst)) are reported.
- The flow times the top as its sign-off does, with port references picked one corner at a time and OpenROAD's
  extraction (R10, [runs/flow_signoff_gap.rst](runs/flow_signoff_gap.rst)).
- The hand-off views (`make handoff`), the scan chain lists, the BIST map check against the routed netlists and the
  BIST simulation of all 49 macros on the routed netlists build from the checkout
  ([runs/signoff_run16.rst](runs/signoff_run16.rst), [runs/handoff.rst](runs/handoff.rst)).
- The project's own equivalence proof of the final netlists (CI) joins the tree builder's copies of clock gates to
  their originals first; with the copies in place the proof stayed undecided at both levels
  ([tools/README.rst](tools/README.rst), [runs/own_checks.rst](runs/own_checks.rst)).

Open:

- No release: the `--release` runs and the `v1.0` tag are open. `runs/signoff.csv` holds run19's records of both
  levels. The release still needs `make signoff` from a clean checkout of the release commit and the
  `--release` run of each level (`make signoff SIGNOFF_FLAGS=--release` runs both whole runs with the release bars
  and compares their figures with `runs/signoff.csv`).
- The top's `clk` scan chains hold 1,499 and 1,500 flops, the limit exactly, after four flop cuts; one more top flop
  breaks it.
- The top meets setup by 1.35 ps and hold by 2.43 ps in the flow (run19), and by 1.50 and 2.45 ps in its sign-off.
  Its routed layout missed by 67.6 ps on the stream inputs into band 1's capture registers, as trial t28 did by
  32.9 ps, and only the ECO rounds and their threshold-voltage step close it, so a small change at the top can move the worst end by tens of picoseconds. The
  top's registers sit at 744 to 772 ps of insertion with a skew of 27.6 ps (55.3 ps on t29, 17.0 ps on run16).
- The slice's set-aside lookups, the fill from the write-back buffer, the scheduler's read entries and the claim order
  of waiting engines are not in the Murphi ordering models; they rest on the bench's record checks and assertions.
- A claim waits for every claim that the stream's previous port owed, not only for those of its stream. In the bench
  run `order_deep` a packet on port 1 waits behind every switch that engine 0 owed when the packet came, up to eight,
  though most of them load other streams.
- The engine's port constraints come from the partition budgets derived on run12's layout. Derived again on run13's,
  eight directions were shorter than the constraints, and on run15's (whose trees run16 repeats) thirteen are (by
  7.6 to 130.1 ps, the write data `mw_` 142.9 ps beyond its flat share, [runs/partition_budgets_run15.rst](runs/partition_budgets_run15.rst)),
  mostly through the clock offset between the levels, which each rebuild of a tree moves. So the derivation has not
  converged, and budgets that hold for any rebuild are open. Both levels meet timing with the present constraints,
  and flat timing confirms it.
- The dense rate of one engine at one anchor per 32 bytes is one per 37 input bytes (594 of 687 anchors looked up,
  e94825b) against the statement's figure: the slice's fills bound it, and the plan's own bounds fall below the figure
  for the bench's mix.
- Two logic cells of the top stand in channel 0 (a row of [signoff/pending](signoff/pending); in run19 `_063110_`
  and `_063119_`); the top's SRAMs are clocked up to 23.7 ps after the top's latest register (run19).
- The sign-off's mutant check does not run the unit tests of the survivors, so it still counts the eleven that
  `make survivor-tests` kills or explains. Three of the unit tests check an order that the documents leave free
  against the rule that the RTL states.
- The 6 um M8 pitch of the IR trace (a further 1.7 mV at the read buffer) is on a branch of its own, not in the flow.
- Sign-off's IR drop counts each macro at its Liberty power at workload activity plus the statement's macro power
  (`power.macro_mw`), so the top's register files draw 8.9 mW each there against the statement's 1.5 mW.
- The routed count is 498,489 cells (run19) against the planned 320,000, with `LANES` at the bottom of its range.
- The write-burst check of the top-level bench looks at a bucket's header (tag, row valid, dirty, way valid bits
  against the insert pointer), not at its ways, so a write-back with the right header and stale ways would pass it.
  No four-stream run of the bench caught the write-back buffer reload; `writeback_stall` uses two ports.
- The engine's whole run (at d760d98) ran its bench before the write-burst check was added (b46a321); its lock,
  design and bench checks ran again at b46a321 (all three pass, the bench 15 of 15 items).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, the sign-off command's function checks, coverage and mutants (`signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants`) beside the flow at full size through detailed routing and the top's ECO stage, then the routed-layout checks
(`scripts/check_flow --routed`: no unconstrained endpoint, unmatched constraint, unrouted net, router DRC marker or
negative slack that [signoff/pending](signoff/pending) does not list), the early sign-off of each placed level, the
floorplan and scan targets, the collar rule, the SLVT share, a four-state run after reset, the March test on the
routed netlists and the equivalence of each routed netlist with the RTL, and ends with a `N passed, N failed` line.
Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make cases` | rewrites `tests/cases/` from the reference model (`model/`) |
| `make model` | the two Murphi ordering models (outside CI; needs the Debian package rumur) |
| `make gds-top` | both levels from RTL to GDS into `build/`, the engine's views on the way |
| `make signoff` | `make gds-top`, then the whole sign-off of the engine and then of the top, with every target script below running beside them; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks` | the collar, SLVT, scan chain (with a shift simulation) and four-state checks |
| `make survivor-tests` | the unit tests of the mutants that the whole bench leaves alive, each on the clean RTL and on its mutant |
| `make bist-sim` | the March test of all 49 macros on both levels' routed netlists, clean and with one faulty macro in each engine and in each group of the top |
| `make flat-timing` | setup and hold across both levels' routed netlists and SPEF, each mode and corner |
| `make boundary-paths` | the paths across the engines' pins, flat and with the engine's views, side by side |
| `make clock-derate-share` | how much of the worst setup slack at SS the clock derate takes on the unshared clock paths ([runs/clock_derate_share.rst](runs/clock_derate_share.rst)) |
| `make cell-report-engine`, `cell-report-top` | the cells that the layout flow adds after synthesis, by kind and stage ([runs/added_cells.rst](runs/added_cells.rst)) |
| `make clock-report-engine`, `clock-report-top` | each clock's insertion delay and skew |
| `make equiv-engine`, `equiv-top` | the equivalence of a level's netlist (`EQUIV_STAGE` = synth, place or final) with the RTL |
| `make bumps` | rewrites the top's supply feed points under the bumps (`signoff/skerry_ldm.bumps.toml`) |
| `make pictures` | the layout pictures in `doc/images/` from both levels' GDS |
| `make handoff` | GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF and each mode's SDC of both levels into `build/handoff/`, the top's views read back into OpenROAD, and a manifest (`ENGINE_RUN`, `TOP_RUN` name the runs) |
| `make scan-lists` | the flops of all 72 scan chains in order from the routed netlists, and the table `runs/scan_chains.rst`, which names the runs given as `ENGINE_RUN` and `TOP_RUN` (also under `make signoff`) |
| `make check-bist-map` | the specification's BIST map against the routed netlists' collars and macros |

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as sign-off), Verilator,
Yosys, OpenROAD, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis
tool, the router, the simulator and the equivalence checker that the team uses, their versions and the step each one
runs are in [tools/README.rst](tools/README.rst). `build/` holds every output and is never committed.

Documents
---------

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, units, pipeline, memories, clocks, resets, modes, floorplan, power, BIST map, scan plan |
| [doc/interface.rst](doc/interface.rst) | every top and partition port and control register, and the rules at the interfaces |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/README.rst](runs/README.rst) | the table of runs and the records of those that decided something |
