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

The picture is the placed top of run13 (commit b805e67, `make picture-units`), which run14 repeats: the engines in pale blue, the SRAMs
in brown, the memory port teal, the read-return buffer purple, the scheduler blue, the band stages orange, the
context mover green, the stream table olive, the control registers brown, the BIST sequencer pink, the record
ordering light blue, other cells grey, the port buffers and repeaters in the two channels red and the pins black.
The routed GDS pictures of run13 are in [doc/images](doc/images) (`make pictures`).

Status
------

The design is **not signed off**. `make signoff` rebuilt both levels from a clean checkout at commit 4a8894e (run14)
and judged them. The engine ends in **SIGNOFF PASS** (28 checks, all three modes). The top's whole run had passed its
first 20 checks, none failing, among them slack (setup +0.10 ps at SS, hold +4.98 ps at FF, every mode), electrical,
DRC, LVS, power and grid, and was still in its last checks when this README was written. Its goals check will fail,
because the top's box is 346,675 um2 against the limit of 346,000 um2 (see Open). Flat timing across both levels and
every target script of the project pass in the same run. The figures below come from run14
([runs/signoff_run14.rst](runs/signoff_run14.rst)). Commits after 4a8894e change documents, records, the hand-off
script, the unit tests of the mutant survivors and, in d99712d, the engine's floorplan, which now keeps the engine's
core at its size at RTL freeze so that the top's box returns to 743.90 x 464.94 um; that layout has not been through
`make signoff` (see Open). Every miss stands in [signoff/pending](signoff/pending) or in the Open list below with its
figure and cause; see [runs/README.rst](runs/README.rst).

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV | 740.7 ps, no negative slack | engine +6.45 ps; top +0.90 ps, 0 endpoints below zero | run14, flow reports on extracted wires (the top on OpenROAD's extraction) |
| hold at FF | no negative slack | engine +5.53 ps; top +5.31 ps | run14, flow reports |
| sign-off timing | setup and hold in func, shift and mbist at SS, FF and TT | engine +17.55 ps setup at SS, +4.83 ps hold at FF, every mode; top +0.10 ps setup at SS (`m_axi_rdata[48]`), +4.98 ps hold at FF, every mode | whole runs on run14 |
| flat timing | setup and hold across both levels | setup +0.90 ps at SS (+6.08 ps between registers), hold +5.31 ps at FF and +15.82 ps at SS, in func and mbist; shift meets | `make flat-timing` in `make signoff` on run14 |
| clock trees | insertion and skew measured at each level | engine registers 314.5 to 350.5 ps, skew 36.1 ps, its SRAMs 329.1 to 344.1 ps; top registers 671.1 to 698.0 ps, skew 26.9 ps, its SRAMs 687.0 to 740.4 ps; the engines' clock pins 352.6 to 368.6 ps; `lite_clk` 706.3 to 719.7 ps | `make clock-report-*` on run14 |
| routing | no DRC marker | 0 router markers at both levels; sign-off's DRC and LVS pass at both levels | run14, whole runs |
| input rate, four streams, one anchor per 256 bytes | at least 30 bytes a cycle | 31.97 bytes a cycle, 0 anchors dropped | bench run `workload` in both whole runs on run14 |
| memory BIST of all 49 macros | within 20,000 cycles, pass/fail per macro | 4,494 cycles on the routed netlists of run14, all 49 fail bits 0; a faulty macro in each engine and in each group of the top raises its own bit alone ([runs/bist_simulation.rst](runs/bist_simulation.rst)) | `make bist-sim` in `make signoff` on run14; bench runs `mbist`, `mbist_fault` |
| static IR drop | 1% engine, 2% top | engine 0.62% (4.3 mV, power 117.6 mW); top 1.86% on VDD (13.0 mV at `u_read_buffer.g_macro[1]`, block power 570 mW) in the analysis's own log; VSS and the check's verdict were not reached | whole runs on run14 |
| collar logic | at most one collar gate per macro pin | pass at both levels, routed (engine 1,388 inputs and 1,152 outputs, top 1,136 and 768) | `make checks` on run14 |
| SLVT share | at most 25% of cells | 7.6% engine, 10.4% all levels, routed | `make checks` on run14 |
| scan chains | 72 chains of at most 1,500 flops, flushed | 72 chains, longest 1,377 in the engine and 1,492 at the top; shift simulation through every chain (1,577 and 1,692 cycles); chain lists in [runs/scan_chains.rst](runs/scan_chains.rst) | `make checks`, `make scan-lists` on run14 |
| partition utilization | 62% | 62.0% at the floorplan, 64.1% placed, 66.5% routed | run14 |
| channels between engines | at most 12 um, plain | 11.50 and 11.94 um, holding the south edge's port buffers and repeaters; 3 logic cells legalized into channel 0 (listed below) | run14, `make check-floorplan-top` |
| outline | L, W = 1.6 H, north-east quarter free | 744.77 x 465.48 um box (346,675 um2, over the goal of 346,000 um2; the L 260,006 um2); engine 236.03 x 181.71 um (42,889.7 um2 against the goal of 42,900) | run14 |
| coverage, mutants | 90% of lines and branches; 26 of 30, and 14 of 20 in control logic | engine 99.9% of lines, 99.0% of branches, 96.7% of mutants, 75% in control logic; top coverage passes, 27 of 30 mutants and 18 of 20 in control logic caught; the eight reachable survivors of earlier runs fail unit tests of their own ([runs/mutants_fourth.rst](runs/mutants_fourth.rst)) | whole runs on run14, `make survivor-tests` |
| equivalence | every netlist proved equal to the RTL | pass at both levels | whole runs on run14 |
| size | about 320,000 cells as placed | 483,623 routed cells (engine 102,540, top 73,463) at LANES = 2 | run14 |
| dense rate of one engine | one anchor per 16 bytes with four lanes, one per 32 with two | one per 32 bytes: 450 of 687 anchors looked up (387 to 481 over eight seeds), one per 55 input bytes; one per 16: 398 of 1,328 | bench run `dense`, `+anchor_every=32` |
| sign-off | SIGNOFF PASS at both levels, three modes | engine SIGNOFF PASS (28 checks); top not reached: 20 checks passed and none failed before this was written, and the goals check will fail on the box | `make signoff` at 4a8894e, [runs/signoff_run14.rst](runs/signoff_run14.rst) |

Closed:

- The full RTL of both levels with all 49 macros behind collars, `LANES` = 2 chosen from the first synthesis. The RTL
  is frozen at commit ae9027d ([runs/route_second.rst](runs/route_second.rst)); e4c691d took out the band's write-data
  queues again, because they put the top's scan chains over 1,500 flops. No RTL change since.
- The top-level testbench's runs pass in Verilator and in the four-state simulator, with records and hash-table
  contents checked against the reference model. Of the fourteen mutant survivors of run9 and run10, three fail a
  bench run ([runs/mutants_third.rst](runs/mutants_third.rst)), eight fail unit tests of their own on hand-made
  copies of the mutation (`make survivor-tests`, [runs/mutants_fourth.rst](runs/mutants_fourth.rst)), and three are
  equivalent.
- `make signoff` rebuilds both levels from a clean checkout in 31 minutes at eight threads, the top's last stage
  three rounds of an ECO on OpenROAD's extraction of its routed wires, which is the sign-off's own. Neither level has
  a router DRC violation, and the flow's figures repeat exactly from run13 to run14 on two build machines.
- The engine passes its whole sign-off in all three modes (run14).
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
  ([runs/signoff_run14.rst](runs/signoff_run14.rst), [runs/handoff.rst](runs/handoff.rst)).

Open:

- The top's box is 744.77 x 465.48 um (346,675 um2) against the goal of 346,000 um2, the L's box at RTL freeze. The
  engine built on its partition budgets synthesized 0.2% larger and took one more row, which raised the top by two
  rows. Commit d99712d keeps the engine's core at its size at RTL freeze, and its trial build t16 meets the box
  (345,871 um2), but there the engine's clock tree came out about 40 ps deeper and the top's about 120 ps deeper, and
  the top's flow misses setup at SS by 16.63 ps (67 endpoints, stream inputs into the band,
  [runs/signoff_run14.rst](runs/signoff_run14.rst)). `make signoff` has not run on it.
- The top's whole run of run14 had not ended when this README was written: the constraint audit of mbist, IR on
  VSS, macros, routing, exceptions, clocks, sdc, levels and goals were still to report.
- The engine's port constraints come from the partition budgets derived on run12's layout. Derived again on run13's,
  which run14 repeats, eight directions are shorter than the constraints (by 0.6 to 96.5 ps, the write data `mw_` by
  96.5 ps beyond its flat share), so a second derivation and an engine built on it are open. Both levels meet timing
  with the present constraints, and flat timing confirms it.
- The dense rate of one engine at one anchor per 32 bytes is one per 55 input bytes (450 of 687 anchors looked up)
  against the statement's figure: the slice's fills bound it, and the plan's own bounds fall below the figure for the
  bench's mix.
- Three logic cells of the top stand in channel 0 (a row of [signoff/pending](signoff/pending)); the top's
  read-buffer SRAMs are clocked up to 42 ps after the top's latest register.
- The sign-off's mutant check does not run the unit tests of the survivors, so it still counts the eleven that
  `make survivor-tests` kills or explains. Three of the unit tests check an order that the documents leave free
  against the rule that the RTL states.
- The 6 um M8 pitch of the IR trace (a further 1.7 mV at the read buffer) is on a branch of its own, not in the flow.
- Sign-off's IR drop counts each macro at its Liberty power at workload activity plus the statement's macro power
  (`power.macro_mw`), so the top's register files draw 8.9 mW each there against the statement's 1.5 mW.
- The placed count is 483,623 cells against the planned 320,000, with `LANES` at the bottom of its range.
- No release is tagged and no `--release` run was made, since the top is not signed off.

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
| `make signoff` | `make gds-top`, then the whole sign-off of the engine and then of the top, with every target script below running beside them |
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
