Own target checks on bad inputs
===============================

Each of the project's own checks was run once on the current layouts and once on an input spoiled in a copy, and
must exit 0 on the first and non-zero on the second. The layouts were those of the current clean build: the
engine's synthesized, placed and routed netlists, and the top's placed, tree and routed layouts. The top was placed
twice in that build. Its shift simulation ran on the first placement and again on the routed netlists of both
levels (18,682 bits compared on 72 chains, all passing), and the trace, collar, SLVT and floorplan checks passed
again on the second placement. Bad inputs were made by small text edits of copies outside the repository, so
that each one breaks a single rule.

Four checks could not fail on an input that breaks their rule, and their own logic was mended:

- The collar check's forward search skipped a cell that it had already reached on a shorter path. A macro output
  that reaches the read mux a second time through one more gate therefore passed. A cell is now searched again
  when it is met on a longer path.
- The SLVT share dropped a hardened block that was instantiated without its netlist, together with its cells, and
  passed. An instance that is neither a kit cell, an SRAM nor a block given with ``--block`` now fails.
- The scan trace passed clock gates on a flop's clock path without looking at their test enable. A gate whose
  ``SE`` is not on ``scan_en`` holds its flops during shift, and now fails the trace as well as the shift
  simulation.
- The floorplan check took the utilization, channel width and scan figures from the flow's own settings, so a
  relaxed setting relaxed the check too. The figures of the statement of work are now constants of the check, and
  a setting that differs from them fails.

The floorplan check also gained a rule that every macro lies inside the outline, and the flow check fails on an
electrical report that holds text but no violation line that it can read.

Good inputs
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 70 5

   * - check
     - result
     - exit
   * - check_collar, engine synthesized
     - pass collar ldm_engine: 10 macros, 1388 input pins, 1152 output pins, 0 violations
     - 0
   * - check_collar, top placed
     - pass collar skerry_ldm: 9 macros, 1136 input pins, 768 output pins, 0 violations
     - 0
   * - check_vt_share, engine routed
     - pass vt share ldm_engine: SLVT 5058 of 101776 cells, 5.0% (limit 25%)
     - 0
   * - check_vt_share, top placed
     - pass vt share skerry_ldm: SLVT 26665 of 461806 cells, 5.8% (engines counted four times)
     - 0
   * - check_scan, engine placed
     - pass scan ldm_engine: 16 chains, 22028 of 22028 scan flops chained, longest 1377; SCAN SHIFT PASS: 3220 bits compared on 16 chains over 1577 cycles
     - 0
   * - check_scan, top placed
     - pass scan skerry_ldm: 72 chains (8 of its own), 10350 of 10350 scan flops chained, longest 1426; SCAN SHIFT PASS: 18682 bits compared on 72 chains over 1626 cycles
     - 0
   * - check_floorplan, engine
     - utilization 62.0% at the floorplan, 63.9% placed; every rule passes
     - 0
   * - check_floorplan, top
     - W/H 1.600, channels 11.56 11.99 um (at most 12), band under the notch 45.6 um; every rule passes
     - 0
   * - check_flow --routed, engine
     - routed setup +32.44 ps, hold +8.47 ps, 0 router DRC violations, 0 unrouted nets
     - 0
   * - xcheck.sh
     - XCHECK PASS: control outputs known in all 50 cycles after reset
     - 0
   * - flat_timing.tcl, placed
     - func slow setup worst +16.31 ps, fast hold worst +5.98 ps, no failing endpoint in any mode
     - 0
   * - clock_report.tcl, engine routed
     - clk insertion delay 390.8 to 433.3 ps, mean 402.1 ps, skew 42.5 ps
     - 0
   * - clock_report.tcl, top routed
     - clk insertion delay 861.3 to 981.5 ps, mean 877.7 ps, skew 120.2 ps; lite_clk 914.3 to 918.6 ps
     - 0
   * - flat_timing.tcl, routed
     - figures below; exit 1 on 13 unconstrained endpoints
     - 1

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 15 30 50 5

   * - check
     - bad input
     - message
     - exit
   * - check_collar
     - an AND2 between the collar mux and ``addr_in[3]`` of ``u_slice.g_bank[0]``
     - violation ...u_macro/addr_in[3]: second gate _084644_ through check_extra_input_gate _084644_
     - 1
   * - check_collar
     - an AND2 between the read mux and ``u_slice.read_data[5]``
     - violation ...u_macro/rd_out[5]: 2 gates before register u_slice.read_data[5]$_DFFE_PP_
     - 1
   * - check_collar
     - ``rd_out[5]`` reaching its read mux a second time through an AND2
     - before the mend: pass, 0 violations (exit 0). After: 2 gates before register u_slice.read_data[5]$_DFFE_PP_ through check_side_gate _109029_
     - 1
   * - check_vt_share
     - every fourth RVT cell of the engine made SLVT
     - FAIL vt share ldm_engine: SLVT 22082 of 83512 cells, 26.4% (limit 25%)
     - 1
   * - check_vt_share
     - an ``ldm_engine`` instance without ``--block``
     - before the mend: pass at 11.1% (exit 0). After: violation 1 instances of ldm_engine, which is neither a kit cell, an SRAM nor a block given with --block
     - 1
   * - check_scan
     - ``SI`` of chain 3's 500th flop moved to its ``D`` net
     - violation chain 3 broken after ...; chain 5 forks after ...; 1585 scan flops on no chain
     - 1
   * - check_scan
     - 124 flops appended to chain 1
     - violation chain 1 holds 1501 flops, over 1500
     - 1
   * - check_scan --simulate
     - ``SE`` of ``u_lanes.g_beat[0].u_gate_beat.u_icg`` tied low
     - before the mend the trace passed. After: violation ...u_icg: clock gate's SE is not on scan_en; SCAN SHIFT FAIL: 793 of 3220 bits wrong on 16 chains
     - 1
   * - check_scan
     - top with ``u_engine1``'s ``scan_in[5]`` tied low
     - violation chain 21 broken after scan_in[21]; u_engine1 chain 5 is entered by 0 chains of the level
     - 1
   * - check_floorplan
     - engine DIEAREA 12% wider
     - FAIL utilization: 55.3% of the core at the floorplan, target 62% within 1 point
     - 1
   * - check_floorplan
     - ``u_engine2`` moved 2.02 um east
     - FAIL outline: channels 11.99 14.01 um (at most 12)
     - 1
   * - check_floorplan
     - ``u_engine2`` moved 10 um east, past the outline
     - FAIL macros inside: 12 of 13 macros inside the outline, first outside: u_engine2
     - 1
   * - check_floorplan
     - flow settings with utilization 0.55 and channel width 14
     - FAIL flow settings: utilization 0.55 for 0.62, channel_width 14.0 for 12.0
     - 1
   * - check_flow
     - placed setup slack -12.40 ps
     - placed setup slack -12.4 ps, not listed as flow_slack_ldm_engine in signoff/pending
     - 1
   * - check_flow
     - VSS grid not reported connected
     - supply VSS: no connected grid reported
     - 1
   * - check_flow
     - a slew violation in the placed report
     - 1 slew, capacitance or fanout violations, not listed as flow_electrical_ldm_engine
     - 1
   * - check_flow
     - a violation line in a form the script does not read
     - ... is not empty but holds no violation line that this script reads
     - 1
   * - check_flow
     - placed electrical report missing
     - ... place_electrical.txt is missing
     - 1
   * - check_flow --routed
     - one DRC marker; hold -3.20 ps; an unconstrained-endpoint warning; 3 unrouted nets (one case each)
     - 1 router DRC violations after fill; routed hold slack -3.2 ps; constraints: Warning: There are 12 unconstrained endpoints.; 3 unrouted nets
     - 1
   * - xcheck.sh
     - ``ldm_ctrl_regs`` without the reset of ``b_valid_q``
     - cycle 1 after release: s_axil_bvalid is x ... XCHECK FAIL: 50 unknown control outputs after reset
     - 1
   * - flat_timing.tcl
     - top SPEF missing
     - FAIL flat timing: no .../skerry_ldm_place.spef
     - 1
   * - flat_timing.tcl
     - ports SDC without the record budget
     - FAIL flat timing: Warning: There is 1 input port missing set_input_delay.
     - 1
   * - flat_timing.tcl
     - functional period 690 ps
     - WNS -48.39 ps, TNS -2752.41 ps, 298 failing endpoints (slack alone never fails)
     - 0
   * - flat_timing.tcl
     - routed engine SPEF cut to its first 30%
     - FAIL flat timing: 305072 loaded drivers without parasitics, such as u_engine0/_084086_/Y, and 0 in part
     - 1
   * - clock_report.tcl
     - no database for the named stage
     - FAIL clock report: no build/ldm_engine/route2.odb
     - 1
   * - clock_report.tcl
     - routed SPEF cut to its first 30%
     - FAIL clock report: 77492 loaded drivers without parasitics from .../final.spef, such as cfg_anchor_mask[0]
     - 1

Findings on the good inputs
---------------------------

The collar check passes the synthesized engine but fails its placed and routed netlists on two pins. Timing repair
split the collar mux of ``u_history.g_bank[1]`` into an AND2 and an OR2 (``remap19658``, ``remap19659``), which
puts two gates before ``wd_in[24]`` and ``wd_in[26]``:

::

    violation  u_history.g_bank[1].u_collar.g_256x128.u_macro/wd_in[24]: second gate remap19658 through remap33776 remap19658
    violation  u_history.g_bank[1].u_collar.g_256x128.u_macro/wd_in[26]: second gate remap19660 through remap33777 hold55394 remap19660

The placement now keeps the gates on every SRAM pin's net as synthesized (edc3e02), and the engine routed after that
passes the rule with no violation.

At the top's tree stage the stream table macro is clocked last, 187 ps after the earliest register, where the
registers alone spread by 61 ps (placement estimates).

Flat timing
-----------

These figures are from the first routed top of run4 (``runs/route_first.rst``), before the R channel's register
and the engine's strap change. The top was timed with the four engines as netlists, one session for each mode and corner, with each engine's SPEF
read under ``-path u_engineN``. Each line is followed by the same figures for paths between registers alone, since
flat the port budgets count from a register picked over both levels' trees. On the routed layouts of both levels
(extracted parasitics, clocks propagated through both trees):

::

    func   slow  setup  WNS  -661.04 ps  TNS -360276.02 ps    4614 failing endpoints  worst  -661.04  tenth  -500.06
    func   slow  setup  WNS  -661.04 ps  TNS -343695.89 ps    4145 failing endpoints  (registers only)
    func   slow  hold   WNS   -48.42 ps  TNS   -4719.46 ps     361 failing endpoints  worst   -48.42  tenth   -35.81
    func   slow  hold   WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  (registers only, worst +3.29)
    func   fast  hold   WNS   -59.50 ps  TNS  -16309.26 ps     880 failing endpoints  worst   -59.50  tenth   -52.01
    func   fast  hold   WNS   -10.01 ps  TNS     -19.68 ps       3 failing endpoints  (registers only)
    shift  slow  setup  WNS     0.00 ps  worst +5241.03
    mbist  slow  setup  WNS  -661.04 ps  TNS -366845.87 ps    4734 failing endpoints

The top alone reports -662.11 ps of setup on the same layout, so the flat miss is the top's own. The worst path runs
from ``u_engine2/u_context.u_port.port_data[162]`` to ``u_scheduler.u_w_slice.main_data[164]``, and the failing
endpoints lie in the stream table, the scheduler, the mover and the engines' context ports. The three hold misses
between registers are scan inputs of ``u_read_buffer.write_data_q`` at the top. The other hold misses are on the
input ports' registers.

The engines' registers are clocked about 34 ps before the top's: the top's tree reaches the engine pins at 442 ps,
the engine's own tree adds about 400 ps, and the top's registers sit at 878 ps on average (clock report, routed).
The port budgets count from the register nearest the mean arrival, and flat that mean is taken over both levels'
registers, so flat port paths lose about that much against the top's own timing.

All six sessions failed on 13 unconstrained endpoints, the unused input bits ``m_axi_bid[2,3,5,6,7]``,
``m_axi_bresp[1:0]``, ``m_axi_rresp[1:0]``, ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``, which drive nothing.
The top alone reports the same 13 once its tree is built (its flow constraints read on ``cts.odb`` with
``clock_tree_built`` set), so the sign-off's constraint check will see them too. Eight buffers at the top
(``_074765_`` to ``_074772_``) drive nothing and carry no parasitics; they are the output buffers of
``scan_out[71:64]`` left from before stitching, some fed by a tie cell.

Earlier states of the layout, for comparison:

===================================== ============ ============ ================ ================
state                                 setup WNS    setup TNS    hold WNS, fast   hold TNS, fast
===================================== ============ ============ ================ ================
both placed, ideal clocks             +16.31       0            +5.98            0
top at its tree, engines routed       -58.87       -9,189.52    -28.37           -11,690.09
both routed                           -661.04      -360,276.02  -59.50           -16,309.26
===================================== ============ ============ ================ ================

Clock trees
-----------

=========== ======= ========= ========= ========= ========== =====================================================
level       stage   min (ps)  max (ps)  mean (ps) skew (ps)  latest sink
=========== ======= ========= ========= ========= ========== =====================================================
ldm_engine  final   390.8     433.3     402.1     42.5       ``u_tracker.g_payload[0]`` register file (``rclk``)
skerry_ldm  final   861.3     981.5     877.7     120.2      ``u_stream_table`` macro
=========== ======= ========= ========= ========= ========== =====================================================

Arrivals are the mean of the early and late arrival at each register and SRAM clock pin, at the slow corner, from
the clock port. At the top the registers alone spread by 79.5 ps, and the stream table macro is clocked 104 ps after
the mean. The engines' clock pins (438 to 448 ps) are listed apart, since the engine's own tree lies behind them.

Not checked
-----------

The parse of an unreadable slack or path report was not provoked.

Joining clock-gate copies for the equivalence proof
---------------------------------------------------

``scripts/merge_gate_copies`` joins the clock tree's copies of clock gates back into their originals before the
final stage's equivalence proof (``make equiv-engine`` and ``make equiv-top`` with ``EQUIV_STAGE=final``). It was
run on run15's final engine netlist, rebuilt at f68e463, and on two copies of it spoiled by hand outside the
repository; the second copy was also taken through the whole proof.

.. list-table::
   :header-rows: 1
   :widths: 20 40 35 5

   * - input
     - change
     - result
     - exit
   * - engine, final
     - none
     - 82 copies of 9 clock gates joined to their originals, 132 gates without copies; the proof then passes in 33 s
     - 0
   * - engine, final
     - enable of ``clone_10_u_lanes_g_lane_0__u_lane_g_entry_0__u_entry_u_gate_high_u_icg`` moved to a data net
       (``_019140_``)
     - copy ... has no original among the gates whose clock, enable and test enable start on clk, _019140_, scan_en
     - 2
   * - engine, final, through ``tools/equiv.sh``
     - the same copy's enable moved to the enable of ``u_gate_low``'s copy (``net19991``), so that the copy joins
       ``u_gate_low``'s original and clocks ``u_gate_high``'s registers with the wrong enable
     - the copy is joined (to ``u_gate_low``), and the proof fails: undecided after 839 s, 1,616 points that differ,
       the first at ``u_tracker.g_payload[1]``'s write data
     - 2

The second spoiled copy shows that the script joins by function and not by name: a copy whose inputs start where
another gate's do is joined to that gate, and the proof, not the script, finds that the registers it clocks then
differ from the RTL.

Checks added with the RTL repairs
---------------------------------

The six directed runs and the engine's ``busy_other`` run fail on the RTL of 361de69 and pass on the repaired RTL
(``rtl_repairs.rst``). The other checks added with the repairs were run on a bad input as below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 30 10

   * - check
     - bad input
     - result
     - exit
   * - ``pending_counted`` in ``ldm_scheduler``
     - the per-engine count of write-backs no longer falls on a B (scratch copy of 919cdd4's tree, whose RTL is d82b290's), bench run
       ``workload_dram``
     - ``Assertion failed in skerry_ldm_tb.dut.u_scheduler.g_check[1].pending_counted`` at 2,124 ns, run FAIL
     - 1
   * - ``scripts/switch_time``
     - a bench binary that exits 1 (``/bin/false``)
     - ``FAIL  switch_time restore seed 1: the run did not pass``, for all eight runs
     - 1
   * - ``entry_counted`` in ``ldm_stream_order``
     - each port's count of owed claims takes its fence a cycle late, from the registered fence (scratch copy of
       448bf47's tree), bench runs ``workload``, ``switches``, ``reuse``, ``order_release``, ``order_waiting``
     - ``Assertion failed in skerry_ldm_tb.dut.u_stream_order.g_check[1].entry_counted`` at 3,699 ns in ``switches``,
       run FAIL; the other four runs pass
     - 1
   * - ``claims_fit`` in ``ldm_stream_order``
     - the queue of waiting claims seven deep instead of nine (scratch copy of 448bf47's tree with the bench of
       ``order_deep``), bench run ``order_deep``
     - ``Assertion failed in skerry_ldm_tb.dut.u_stream_order.g_check[0].claims_fit`` at 238 ns, run FAIL
     - 1

``claims_fit`` did not fire with the queue two deep or one deep in the runs ``workload``, ``switches``, ``reuse``,
``order_release``, ``order_waiting``, ``edges``, ``memory``, ``reset_core`` and ``discard_commit``: none of them
holds two packet starts of one port waiting for their claims at once. The run ``order_deep`` was added for it. Its
port 0 takes twelve one-beat packets of four streams back to back, so that up to eight starts wait for their claims.
With the queue eight deep it passes, and with seven it fails as above, so eight starts a port is the most that the
port's input register and the engine's input queue hold; the queue's nine entries leave one spare. The run passes
on the design, in 121,546 cycles. Its port 1 waits meanwhile for every claim that port 0 owed, up to eight switches
of engine 0, so the run allows 40,000 cycles without input or records where the other runs allow 12,000.
