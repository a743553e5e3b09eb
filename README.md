Skerry-LDM
==========

Skerry-LDM is the long-distance match finder of a cloud storage compression accelerator, in ASAP7 at 1.35 GHz. Four
hardened match engines (`ldm_engine`, ten SRAMs each) take 8 bytes a cycle of one of up to 64 interleaved streams,
pick anchors with a rolling hash, look them up in a hash table cached in SRAM, fetch candidate lines from DRAM, verify
them 32 bytes a cycle and emit one 128-bit record for each verified match. The top (`skerry_ldm`, nine SRAMs) holds the
AXI4 memory port, the read-return buffer, the stream scheduler, the context mover that saves and restores an engine's
32 KB on a stream switch, the stream context table, the record ordering, the AXI4-Lite control registers and the memory
BIST sequencer. The outline is an L whose north-east quarter belongs to the sequence encoder.

![skerry_ldm placed](doc/images/skerry_ldm_placed.png)

The picture is the placed top of run3 at commit 3bb8c07 (cell density in blue, SRAMs in orange, the four engines as
blocks), drawn by `flow/picture.py`; [doc/images/ldm_engine_placed.png](doc/images/ldm_engine_placed.png) is the engine
of the same run.

Status
------

The design is **not signed off**. Both levels are placed at full size and meet setup at placement; clock trees,
routing, GDS and a whole sign-off run are the next work. Placement figures come from run3 (`make place-top` at commit
3bb8c07, eight threads, see [runs/README.rst](runs/README.rst)), bench figures from `signoff run signoff/skerry_ldm.toml --only
lock,design,bench` at commit c625a1a; the RTL changes after them (a constant-offset rewrite of one slice write and a
scheduler grant that was unknown in four-state simulation) change no two-state behaviour.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV | 740.7 ps, no negative slack | +32.0 ps engine, +24.2 ps top, at placement with ideal clocks | run3; sign-off timing not run |
| constraints in all three modes | func, shift, mbist, 22 ps / 8 ps uncertainty | early sign-off PARTIAL with sdc 29 of 29 (engine) and 30 of 30 (top) | `signoff run --early` on the 09:22 layouts |
| input rate, four streams, one anchor per 256 bytes | at least 30 bytes a cycle | 31.97 bytes a cycle, 0 anchors dropped | bench run `workload` |
| memory BIST of all 49 macros | within 20,000 cycles, pass/fail per macro | 4,495 cycles; a faulty macro raises its own bit alone | bench runs `mbist`, `mbist_fault` |
| collar logic | at most one collar gate per macro pin | pass, 10 and 9 macros | `make check-collar` |
| SLVT share | at most 25% of cells | 8.2% engine, 8.7% all levels | `scripts/check_vt_share`, run3 |
| scan chains | 72 chains of at most 1,500 flops | 16 x at most 1,377 per engine, top 7 x at most 1,426 and a lite_clk chain of 371 | `make check-floorplan-*`, run3 |
| partition utilization | 62% | 62.0% at the floorplan, 63.9% placed | run3 |
| channels between engines | at most 12 um, plain | 11.99 um, no cells | run3 |
| outline | L, W = 1.6 H, north-east quarter free | 743.90 x 464.94 um box, W/H 1.600, notch from (371.95, 232.47) um; engine 235.98 x 181.44 um | run3 |
| routing layers | engine M1-M6, top M1-M7, power to M9 | set in the flow; not yet routed | flow settings |
| static IR drop | 1% engine, 2% top | not yet analysed | |
| size | about 320,000 cells as placed | 433,473 placed cells at LANES = 2 (engine 94,656, top 54,849) | run3 |
| dense rate of one engine | one anchor per 16 bytes (statement's figure) | 351 anchors looked up, the rest dropped on the full anchor queue; 122 of the model's 713 records | bench run `dense`; bounded by the slice's in-order miss handling and the memory port |
| sign-off | SIGNOFF PASS at both levels, three modes | not run whole; function checks (lock, design, bench) pass at both levels | CI |

Closed:

- The full RTL of both levels with all 49 macros behind collars, `LANES` = 2 chosen from the first synthesis.
- The top-level testbench's eleven runs pass on the RTL in Verilator and in the four-state simulator, with records and
  hash-table contents checked against the reference model; the engine's own bench (13 runs) and the lanes' unit bench
  pass, and the lanes' capacity of 2.0 candidates a cycle at four lanes is shown there.
- Both Murphi ordering models pass (`make model`), and each of 20 planted faults is caught.
- Both levels are synthesized, floorplanned, gridded, scan-stitched and placed at full size with positive setup
  slack at placement, and the early sign-off passes at both levels.
- The collar rule, the SLVT share, the scan chain count and length, utilization, channels, pin sides and macro
  orientation hold on the placed design, and no control output is unknown after reset.

Open:

- Clock trees, routing, GDS, the engine's views from a routed layout, flat timing, IR drop, DRC and LVS, and a whole
  sign-off run at each level: not yet run.
- Mutants: the first draw at the top caught 24 of 30 (26 needed) and 15 of 20 in control logic; better tests for the
  survivors are in progress, so mutants are not yet in CI.
- Coverage and gate-level simulation: not yet run.
- The placed count is 433,473 cells against the planned 320,000, with `LANES` already at the bottom of its range: the
  engine's logic outside the lanes came to about 60,000 cells against the plan's 17,000.
- The dense rate of one engine (DR12) stays far below the statement's figure of one anchor per 16 bytes: a lookup
  whose slice row has a fill outstanding holds every later lookup, so most anchors at that density are dropped on the
  full anchor queue. The memory port bounds the figure in any case (two beats for each candidate).
- Some engine inputs (`mw_ready`, `rec_ready`, `mq_ready`, `cx_req_ready`, `cx_done`) pass one level of logic before
  a register, and `mw_`, `cx_req_` and the `cx_` inputs have no register beside each engine at the top; their paths
  meet the partition budgets at placement.
- With random start values the bench's `switches` run can fail: the memory model and record checker accept bus
  activity before the reset has acted.
- The equivalence checker has not yet been run on a netlist.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, the sign-off command's function checks (`signoff run signoff/NAME.toml --only
lock,design,bench`), synthesis and the flow through placement at full size, the early sign-off of each placed level,
the floorplan and scan targets, the collar rule, the SLVT share and a four-state run after reset, and ends with a
`N passed, N failed` line. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make cases` | rewrites `tests/cases/` from the reference model (`model/`) |
| `make model` | the two Murphi ordering models (outside CI; needs the Debian package rumur) |
| `make place-top` | synthesis, floorplan, power grid, scan and placement of both levels into `build/` |
| `make checks` | the collar, SLVT, scan chain (with a shift simulation) and four-state checks |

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
