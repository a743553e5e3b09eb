Skerry-LDM
==========

Skerry-LDM is the long-distance match finder of a cloud storage compression accelerator, in ASAP7 at 1.35 GHz. Four
hardened match engines (`ldm_engine`, ten SRAMs each) take 8 bytes a cycle of one of up to 64 interleaved streams,
pick anchors with a rolling hash, look them up in a hash table cached in SRAM, fetch candidate lines from DRAM, verify
them 32 bytes a cycle and emit one 128-bit record for each verified match. The top (`skerry_ldm`, nine SRAMs) holds the
AXI4 memory port, the read-return buffer, the stream scheduler, the context mover that saves and restores an engine's
32 KB on a stream switch, the stream context table, the record ordering, the AXI4-Lite control registers and the memory
BIST sequencer. The outline is an L whose north-east quarter belongs to the sequence encoder.

![skerry_ldm routed](doc/images/skerry_ldm_routed.png)

The picture is the routed top's GDS from run7 (commit c9a37ae, the engines as their own GDS, the SRAMs as black
boxes), drawn by `flow/gds_picture.py` (`make pictures`); [doc/images/ldm_engine_routed.png](doc/images/ldm_engine_routed.png)
is the engine of run6, which run7 uses, and the placed pictures of run3 are beside them.

Status
------

The design is **not signed off**. Both levels go from RTL to GDS at full size, and both have had a whole sign-off
run: the engine at 0ddcbb9 (run4's layout), the top at 1a1457d (run6's layout, with run6's engine). The engine routes
clean and meets timing in all three modes; on run6's engine, whose SRAM clock pins have buffers of their own and whose
GDS draws the SRAMs as black boxes, the DRC and clock checks that failed at 0ddcbb9 pass. The top misses setup and
hold. Since that run, the top's flow ends in an ECO stage that takes out the hold padding that global-route wires
had put on its `lite_clk` crossings and input ports (run7, c9a37ae: setup -310.4 to -183.9 ps in the flow, and -329.2 to -175.2 ps in sign-off's timing
check, which alone has read run7). Every miss stands in [signoff/pending](signoff/pending) with its figure and cause. The RTL is
frozen. Layout figures come from run6 (the engine, e241a59) and run7 (the top, c9a37ae), at eight threads; see
[runs/README.rst](runs/README.rst) and [runs/route_third.rst](runs/route_third.rst).

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV | 740.7 ps, no negative slack | engine +23.1 ps; top -183.9 ps (TNS -63.1 ns) | run6, run7, flow reports on extracted wires |
| hold at FF | no negative slack | engine +7.6 ps; top -20.4 ps on memory port inputs | run6, run7 |
| sign-off timing | setup and hold in func, shift and mbist at SS, FF and TT | engine +19.0 ps setup at SS, +7.7 ps hold at FF, every mode (run4); top -329.2 ps setup at SS (1,586 endpoints), -117.8 ps at TT, -5.2 ps at FF, in func and mbist; hold -40.0 ps at SS and -33.6 ps at FF on the memory port's inputs, every mode (run6); on run7, setup -175.2 ps at SS (1,261 endpoints) and -10.3 ps at TT, none at FF, hold -26.8 ps at SS and -26.3 ps at FF | whole runs at 0ddcbb9 and 1a1457d; `--only slack,electrical` on run7 |
| flat timing | setup and hold across both levels | setup -183.9 ps at SS (2,098 endpoints); hold -78.0 ps at SS and -87.9 ps at FF on port paths, +14.0 and +6.1 ps between registers | `make flat-timing` on run7 |
| clock trees | insertion and skew measured at each level | engine 413.9 to 441.6 ps, skew 27.8 ps; top 944.7 to 1,067.5 ps, skew 122.9 ps (70.4 ps over registers); `lite_clk` 951.4 to 954.5 ps | `make clock-report-*` on run6 and run7 |
| routing | no DRC marker | engine 0 in the router and 0 at sign-off on the 92 of 456 windows that it draws (`--only drc` on run6); top 6 router markers at the record SRAMs' supply pins, and sign-off's DRC passes on the 705 of 3,525 windows that it draws (run6) | run6, run7, whole run at 1a1457d |
| input rate, four streams, one anchor per 256 bytes | at least 30 bytes a cycle | 31.97 bytes a cycle, 0 anchors dropped | bench run `workload` |
| memory BIST of all 49 macros | within 20,000 cycles, pass/fail per macro | 4,495 cycles; a faulty macro raises its own bit alone | bench runs `mbist`, `mbist_fault` |
| static IR drop | 1% engine, 2% top | engine passes (power 116.7 mW, run4); top 4.65% on VDD and 3.52% on VSS at the read buffer's register files (power passes) | whole runs at 0ddcbb9 and 1a1457d |
| clock slew at TT | at most 60 ps | engine 39.7 ps (run6; 81.9 ps on run4); top 162.9 ps on 202 register pins near the record SRAMs, whose clock pins still hang on register leaves, and port skew 42.9 ps against 37.0 on 7 port registers | `--only clocks` on run6; whole run at 1a1457d |
| collar logic | at most one collar gate per macro pin | pass at both levels, routed (engine 1,388 inputs and 1,152 outputs, top 1,136 and 768) | `make check-collar` on run6 and run7 |
| SLVT share | at most 25% of cells | 5.0% engine, 7.4% all levels, routed | `make check-vt` on run6 and run7 |
| scan chains | 72 chains of at most 1,500 flops, flushed | 72 chains, longest 1,377 in the engine and 1,492 at the top; 22,971 bits shifted through all 72 chains | `make check-scan` on run6 and run7 |
| partition utilization | 62% | 62.0% at the floorplan, 63.9% placed | run6 |
| channels between engines | at most 12 um, plain | 11.56 and 11.99 um, no cells | run7 |
| outline | L, W = 1.6 H, north-east quarter free | 743.90 x 464.94 um box (box area 345,873 um2, L 259,405 um2); engine 235.98 x 181.44 um | run7 |
| coverage | 90% of lines and branches | engine 99.9% and 99.0%, top 99.9% and 99.1% | CI dry run at 35102c9 |
| mutants | 26 of 30, and 14 of 20 in control logic | engine 28 of 30 and 15 of 20; top 27 of 30 and 16 of 20 | CI dry run at 35102c9 |
| equivalence | every netlist proved equal to the RTL | synthesized, placed and routed netlists of both levels; the top's ECO netlist of run7 | `make equiv-engine`, `equiv-top` on run6 and run7 |
| size | about 320,000 cells as placed | 484,277 routed cells (engine 102,115, top 75,817) at LANES = 2 | run6, run7 |
| dense rate of one engine | one anchor per 16 bytes (statement's figure) | 370 anchors looked up, the rest dropped on the full anchor queue; 139 of the model's 713 records | bench run `dense` at e4c691d |
| sign-off | SIGNOFF PASS at both levels, three modes | engine SIGNOFF FAIL at 0ddcbb9 (mutants, gatesim, drc, clocks; each passes since, the last two on run6's engine alone); top SIGNOFF FAIL at 1a1457d (routing: 3 M4 faults at the record SRAMs; clocks; levels, with no whole run of run6's engine), open on slack, electrical and IR; 23 checks passed, DRC, LVS, gatesim 24 of 24, crossings, power and the timing audits among them | [runs/signoff_engine_first.rst](runs/signoff_engine_first.rst), [runs/signoff_top_second.rst](runs/signoff_top_second.rst) |

Closed:

- The full RTL of both levels with all 49 macros behind collars, `LANES` = 2 chosen from the first synthesis. The RTL
  is frozen at commit ae9027d, which registered every `lite_clk` crossing ([runs/route_second.rst](runs/route_second.rst));
  a later RTL change needs a reason from a report, a review finding or a failing test, given in its commit. e4c691d
  took out the band's write-data queues of ae9027d again, because they put the top's scan chains over 1,500 flops.
- The top-level testbench's twelve runs pass on the frozen RTL in Verilator at every seed from 1 to 32 and in the
  four-state simulator, with records and hash-table contents checked against the reference model; coverage and mutants pass at
  both levels.
- Both Murphi ordering models pass (`make model`), and each of 20 planted faults is caught.
- Both levels go from RTL to GDS in `make gds-top`: synthesis, floorplan, grid, scan, placement, clock trees, global
  and detailed routing, fill and GDS, with the engine's LEF and one-corner Liberty views written from its routed
  layout. The top's last stage is an ECO on its extracted wires, which takes out the hold buffers on paths that miss
  setup and repairs hold again; `make eco-engine` runs the same change on the engine on request.
- The engine's SRAM clock pins have buffers of their own, and the GDS draws the kit's SRAMs as black boxes: on run6's
  engine, sign-off's DRC finds no marker and its worst clock slew at TT is 39.7 ps ([runs/route_third.rst](runs/route_third.rst)).
- The equivalence checker proves the synthesized, placed and routed netlists of both levels, and the top's ECO
  netlist, equal to the RTL.
- The project's own target scripts (collar, SLVT share, scan chains with a shift simulation, floorplan, routed flow
  reports, four-state check, flat timing, clock figures) each fail on a bad input
  ([runs/own_checks.rst](runs/own_checks.rst)), and all but flat timing pass on run6 and run7.

Open:

- The top's timing: -183.9 ps setup at SS in the flow after the ECO (run7), -329.2 ps at sign-off on run6, which had
  no ECO stage. The worst paths now run from the band's registers, the mover's command slice and the stream table
  into the far engine `u_engine2` (up to 407 ps of buffered wire against the engine's input setup of 108 ps), and
  through the memory port's W slice behind `m_axi_wready`. `lite_clk` still reaches its registers 78 ps before
  `clk`'s at FF while it meets them at SS, because its delay chain is gate delay and `clk`'s tree is partly wire.
- The top's hold: -20.4 ps in the flow on the memory port's inputs, which the ECO's hold repair times by placement
  estimates; -40.0 ps at sign-off on run6. Flat, the port paths miss hold by up to 87.9 ps, since each port's budget
  counts from a register picked over both levels' trees; paths between registers meet hold.
- The write data of the far engines reaches the scheduler in one cycle. A register stage for it beside each engine
  met timing on that path but does not fit the top's eight scan chains of 1,500 flops.
- The top's 6 router markers at the record-ordering SRAMs' M4 supply pins, and 71 slew misses (148 pins at sign-off)
  on the south-edge port nets over the engines.
- The top's static IR drop, 4.65% on VDD against 2%, at the read buffer's four register files. Its M5 straps went to
  2.16 um, as the engine's had, and that took the drop only from 5.15%, so the pitch is not the main cause; the path
  from the feed points to these macros is not yet traced.
- The top's clock slew at TT, 162.9 ps against 60, next to the record-ordering SRAMs, whose clock pins hang on
  register leaves as the engine's did before its SRAM clock buffers (`macro_clock_buffers`), which are not yet on at
  the top; and 7 port registers of the memory port 43 ps from the mean clock arrival, against 37.
- The top's whole run read run6, not run7, and its `levels` check fails while no whole run of run6's engine stands
  under `build/signoff`: the engine's whole run is from 0ddcbb9, on run4's layout.
- The router's timer lists 13 unused input ports of the top as unconstrained endpoints (pending row), and the flat
  timing script fails on them.
- `make signoff`, which rebuilds every level and runs every check, has not been run end to end; with the two whole
  runs one after the other it takes about six hours.
- The placed count is 484,277 cells against the planned 320,000, with `LANES` already at the bottom of its range: the
  engine's logic outside the lanes came to about 60,000 cells against the plan's 17,000.
- The dense rate of one engine (DR12) stays far below the statement's figure of one anchor per 16 bytes: a lookup
  whose slice row has a fill outstanding holds every later lookup, so most anchors at that density are dropped on the
  full anchor queue. The memory port bounds the figure in any case (two beats for each candidate).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, the sign-off command's function checks, coverage and mutants (`signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants`) beside the flow at full size through detailed routing and the top's ECO stage, then the routed-layout checks
(`scripts/check_flow --routed`: no unconstrained endpoint, unmatched constraint, unrouted net, router DRC marker or
negative slack that [signoff/pending](signoff/pending) does not list), the early sign-off of each placed level, the
floorplan and scan targets, the collar rule, the SLVT share, a four-state run after reset and the equivalence of each
routed netlist with the RTL, and ends with a `N passed, N failed` line. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make cases` | rewrites `tests/cases/` from the reference model (`model/`) |
| `make model` | the two Murphi ordering models (outside CI; needs the Debian package rumur) |
| `make gds-top` | both levels from RTL to GDS into `build/`, the engine's views on the way |
| `make signoff` | `make gds-top`, then the whole sign-off of the engine and then of the top, with every target script below running beside them |
| `make checks` | the collar, SLVT, scan chain (with a shift simulation) and four-state checks |
| `make flat-timing` | setup and hold across both levels' routed netlists and SPEF, each mode and corner |
| `make clock-report-engine`, `clock-report-top` | each clock's insertion delay and skew |
| `make equiv-engine`, `equiv-top` | the equivalence of a level's netlist (`EQUIV_STAGE` = synth, place or final) with the RTL |
| `make bumps` | rewrites the top's supply feed points under the bumps (`signoff/skerry_ldm.bumps.toml`) |
| `make pictures` | the layout pictures in `doc/images/` from both levels' GDS |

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
