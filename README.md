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

The picture is the placed top of run15 and run16 (commits 7b86108 and 361de69, whose placements are equal; `make picture-units`): the engines in pale blue, the SRAMs
in brown, the memory port teal, the read-return buffer purple, the scheduler blue, the band stages orange, the
context mover green, the stream table olive, the control registers brown, the BIST sequencer pink, the record
ordering light blue, other cells grey, the port buffers and repeaters in the two channels red and the pins black.
The routed GDS pictures of run16 are in [doc/images](doc/images) (`make pictures`).

Status
------

Both levels are **signed off** by the sign-off command in all three modes: `make signoff` rebuilt both levels from a
clean checkout at commit 361de69 (run16) and ran to its end in one go, with **SIGNOFF PASS** for `ldm_engine` (28
checks) and for `skerry_ldm` (29 checks), flat timing across both levels meeting setup and hold in every mode, and
every target script passing ([runs/signoff_run16.rst](runs/signoff_run16.rst)). The top meets setup at SS by
0.19 ps, a thin margin. The design is **not released**: no `--release` run has passed at both levels and no
version is tagged. The figures below come from run16 unless a row names another run; the commits after 361de69
change CI's equivalence step for copied clock gates, documents and records. Every other miss stands in
[signoff/pending](signoff/pending) or in the Open list below with its figure and cause; see
[runs/README.rst](runs/README.rst).

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV | 740.7 ps, no negative slack | engine +2.25 ps; top +1.86 ps, 0 endpoints below zero | run16, flow reports on extracted wires (the top on OpenROAD's extraction) |
| hold at FF | no negative slack | engine +5.60 ps; top +4.96 ps | run16, flow reports |
| sign-off timing | setup and hold in func, shift and mbist at SS, FF and TT | engine +12.56 ps setup at SS, +6.08 ps hold at FF; top +0.19 ps setup at SS (`in2_sid[0]` into `g_band[2].u_in_port.capture_data[1]`), +4.93 ps hold at FF; every mode | whole runs on run16 |
| flat timing | setup and hold across both levels | setup +1.86 ps at SS (+3.51 ps between registers), hold +4.96 ps at FF and +8.24 ps at SS, in func and mbist; shift meets | `make flat-timing` in `make signoff` on run16 |
| clock trees | insertion and skew measured at each level | engine registers 323.8 to 356.3 ps, skew 32.4 ps, its SRAMs 336.4 to 355.1 ps; top registers 745.3 to 762.3 ps, skew 17.0 ps, its SRAMs 762.6 to 798.9 ps; the engines' clock pins 394.7 to 403.1 ps; `lite_clk` 788.3 to 797.5 ps | `make clock-report-*` on run15 and run16 (equal) |
| routing | no DRC marker | 0 router markers at both levels; the sign-off's DRC and LVS pass at both levels (run16) | whole runs |
| input rate, four streams, one anchor per 256 bytes | at least 30 bytes a cycle | 31.97 bytes a cycle, 0 anchors dropped | bench run `workload` in the engine's whole run on run16 |
| memory BIST of all 49 macros | within 20,000 cycles, pass/fail per macro | 4,494 cycles on the routed netlists of run16, all 49 fail bits 0; a faulty macro in each engine and in each group of the top raises its own bit alone ([runs/bist_simulation.rst](runs/bist_simulation.rst)) | `make bist-sim` in `make signoff` on run16; bench runs `mbist`, `mbist_fault` |
| static IR drop | 1% engine, 2% top | engine 0.62% on VDD (4.32 mV) and 0.56% on VSS, power 119.9 mW; top 1.85% on VDD (12.95 mV) against 2%, block power 579.4 mW | whole runs on run16 |
| collar logic | at most one collar gate per macro pin | pass at both levels, routed (engine 1,388 inputs and 1,152 outputs, top 1,136 and 768) | `make checks` on run16 |
| SLVT share | at most 25% of cells | 8.2% engine, 10.3% all levels, routed | `make checks` on run16 |
| scan chains | 72 chains of at most 1,500 flops, flushed | 72 chains, longest 1,377 in the engine and 1,492 at the top; shift simulation through every chain (1,577 and 1,692 cycles); chain lists in [runs/scan_chains.rst](runs/scan_chains.rst) | `make checks`, `make scan-lists` on run16 |
| partition utilization | 62% | 62.1% at the floorplan in the frozen core, 64.1% placed | run16, `make check-floorplan-engine` |
| channels between engines | at most 12 um, plain | 11.56 and 12.00 um, holding the south edge's port buffers and repeaters; 3 logic cells legalized into channel 0 (listed below) | run16, `make check-floorplan-top` |
| outline | L, W = 1.6 H, north-east quarter free | 743.90 x 464.94 um box (345,871 um2, within the goal of 346,000 um2); engine 235.98 x 181.44 um (42,816 um2 against the goal of 42,900) | run16, the goals of both whole runs |
| coverage, mutants | 90% of lines and branches; 26 of 30, and 14 of 20 in control logic | engine 99.9% of lines, 99.0% of branches, 96.7% of mutants, 75% in control logic; top 99.9% of lines, 99.1% of branches, 90% of mutants, 90% in control logic; the eight reachable survivors of earlier runs fail unit tests of their own ([runs/mutants_fourth.rst](runs/mutants_fourth.rst)) | whole runs on run16, `make survivor-tests` |
| equivalence | every netlist proved equal to the RTL | pass at both levels in the whole runs; the final netlists also with the project's own proof (copied clock gates joined first, [tools/README.rst](tools/README.rst)) | whole runs on run16, `make equiv-*` |
| size | about 320,000 cells as placed | 495,207 routed cells of all levels (engine 105,158) at LANES = 2 | run16, the SLVT check's count |
| dense rate of one engine | one anchor per 16 bytes with four lanes, one per 32 with two | one per 32 bytes: 450 of 687 anchors looked up (387 to 481 over eight seeds), one per 55 input bytes; one per 16: 398 of 1,328 | bench run `dense`, `+anchor_every=32` |
| sign-off | SIGNOFF PASS at both levels, three modes | engine SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks) | whole runs on run16, [runs/signoff_run16.rst](runs/signoff_run16.rst) |

Closed:

- The full RTL of both levels with all 49 macros behind collars, `LANES` = 2 chosen from the first synthesis. The RTL
  is frozen at commit ae9027d ([runs/route_second.rst](runs/route_second.rst)); e4c691d took out the band's write-data
  queues again, because they put the top's scan chains over 1,500 flops. No RTL change since.
- The top-level testbench's runs pass in Verilator and in the four-state simulator, with records and hash-table
  contents checked against the reference model. Of the fourteen mutant survivors of run9 and run10, three fail a
  bench run ([runs/mutants_third.rst](runs/mutants_third.rst)), eight fail unit tests of their own on hand-made
  copies of the mutation (`make survivor-tests`, [runs/mutants_fourth.rst](runs/mutants_fourth.rst)), and three are
  equivalent.
- Both levels pass their whole sign-off in all three modes in one `make signoff` from a clean checkout (run16,
  361de69). The top's last ECO round swaps the cells of the ends within 10 ps of zero setup to SLVT cells of the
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
  (R6), and every engine SRAM is clocked within its registers' spread (R5).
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

- No release: the top's `--release` run and the `v1.0` tag are open. The engine's whole run with the release bars
  passed on run16's build ([runs/signoff_run16.rst](runs/signoff_run16.rst)); the top's takes about 2.4 hours and
  was not made. `make signoff SIGNOFF_FLAGS=--release` runs both levels' whole runs with the release bars, so the
  release needs one such run at the release commit (3.3 hours on run16's machine).
- The top's setup margin at SS is 0.19 ps (the next ends 1.5 and 1.6 ps), on the stream inputs into the band's
  capture registers. The flow reads the same layout 1.7 ps better than the sign-off, as on run14 and run15, and the
  top's registers sit at 745 to 762 ps of insertion because they are balanced against the engines' trees, so the
  clock derate takes much of each port path's window (design review R8). A clock trunk of the engines' own (trial
  t20), setup margins (t19), lower hold margins (t21), a tighter slew limit (t22) and stronger drivers (t23, t24)
  did not lift these ends; the threshold-voltage step did (t25, [runs/README.rst](runs/README.rst)).
- The engine's port constraints come from the partition budgets derived on run12's layout. Derived again on run13's,
  eight directions were shorter than the constraints, and on run15's (whose trees run16 repeats) thirteen are (by
  7.6 to 130.1 ps, the write data `mw_` 142.9 ps beyond its flat share, [runs/partition_budgets_run15.rst](runs/partition_budgets_run15.rst)),
  mostly through the clock offset between the levels, which each rebuild of a tree moves. So the derivation has not
  converged, and budgets that hold for any rebuild are open. Both levels meet timing with the present constraints,
  and flat timing confirms it.
- The dense rate of one engine at one anchor per 32 bytes is one per 55 input bytes (450 of 687 anchors looked up)
  against the statement's figure: the slice's fills bound it, and the plan's own bounds fall below the figure for the
  bench's mix.
- Three logic cells of the top stand in channel 0 (a row of [signoff/pending](signoff/pending); on run15 and run16
  `_063232_`, `_063233_` and `_063256_`); the top's SRAMs are clocked up to 37 ps after the top's latest register
  (run15 and run16).
- The sign-off's mutant check does not run the unit tests of the survivors, so it still counts the eleven that
  `make survivor-tests` kills or explains. Three of the unit tests check an order that the documents leave free
  against the rule that the RTL states.
- The 6 um M8 pitch of the IR trace (a further 1.7 mV at the read buffer) is on a branch of its own, not in the flow.
- Sign-off's IR drop counts each macro at its Liberty power at workload activity plus the statement's macro power
  (`power.macro_mw`), so the top's register files draw 8.9 mW each there against the statement's 1.5 mW.
- The routed count is 495,207 cells against the planned 320,000, with `LANES` at the bottom of its range.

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
