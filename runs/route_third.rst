Third routing pass: the engine's clock and DRC fixes, the top's grid, and hold padding from global-route wires
===============================================================================================================

All runs here are at eight threads unless a line says otherwise. The engine and the top are rebuilt from a clean
checkout; a rebuild at the same thread count gives the same layout (the engine's ``final.def`` of two builds compared
equal byte for byte).

The engine: a clock buffer for each SRAM, no floating tie buffers (e241a59)
-------------------------------------------------------------------------

``macro_clock_buffers`` is now on: each SRAM clock pin gets a copy of its leaf's buffer, fed from the leaf's input
net, instead of hanging on the leaf itself (``engine_clocks_drc.rst`` has the cause). ``scan_tie_buffers`` is on as
at the top, so the 16 buffers that synthesis put after the scan_out ties go with the ties. Routed:

==================== ======== ======== ======== ===========
engine               setup ps hold ps  cells    router DRC
==================== ======== ======== ======== ===========
run4 (edc3e02)       +11.9    +8.2     101,817  0
run6 (e241a59)       +23.1    +7.6     102,115  0
==================== ======== ======== ======== ===========

The GDS: SRAMs as black boxes (79003cc)
---------------------------------------

The merge now leaves the kit's SRAM cells empty, as the stock flow does for these macros, instead of drawing them
from their LEF views, whose signal pins stand 24 nm from an M4 supply strip. ``signoff run signoff/ldm_engine.toml
--only drc,clocks,lvs -j 6`` on run6's engine::

    PASS  lvs          7 of 7 items passed, 780 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
    FAIL  drc          3 of 4 items passed, 2768 s
          fail pending/*: nothing fails under the pending row ldm_engine:drc: remove the row
          note: the deck ran on 92 of the die's 456 windows; --seed draws others

The 64 M4.S.2 markers are gone, and the only failing item is the pending row that no longer has a fault under it;
the row is removed. What a black box leaves unchecked: the deck no longer sees the SRAMs' own pins and strips, so a
top-level wire that came too close to one would be seen only by the router, which works from the same LEF view.

``clocks`` in the same run::

    FAIL  clocks       15 of 16 items passed, 6571 s
          fail pending/*: nothing fails under the pending row ldm_engine:clocks: remove the row
    figures: clock_slew_ps=39.682 clock_skew_ns=0.0266 port_skew_ns=0.0093 clock_latency_ns=0.4241 (SS)

The worst clock slew at TT is 39.7 ps (at most 60; 81.9 ps in the whole run at 0ddcbb9), and this row is removed as
well. These three checks are the only ones run on run6's engine; the engine's whole run has not been repeated, and
its other figures stand from 0ddcbb9 on run4's layout.

The top: M5 straps at 2.16 um (e7e78d9)
---------------------------------------

The top's M5 straps went from 4.32 to 2.16 um, as the engine's had, for the read buffer's register files
(``signoff_top_whole.rst``). Rebuilt with run6's engine (run6, 1a1457d):

==================== ======== ========= ======== ======== ====== ====== ===========
top                  setup ps TNS ns    hold ps  hold TNS slew   DRC    cells
==================== ======== ========= ======== ======== ====== ====== ===========
run5 e (e4c691d)     -241.3   -68.8     -13.8    -0.09    79     6      76,644
run6 (1a1457d)       -310.4   -161.3    -32.3    -0.87    72     6      76,108
==================== ======== ========= ======== ======== ====== ====== ===========

Global routing ended without overflow. The six router markers are the same as before, at the record-ordering SRAMs'
supply pins. The worst path is now an input port (``in1_sid[0]`` into ``g_band[1].u_in_port.capture_data[1]``): its
budget of 335 ps counts from the mean clock arrival, and the port's buffer is followed by nine hold buffers, 310 ps at
SS.

Hold buffers from global-route wires
------------------------------------

The worst paths of run5 e and run6 carry long chains of hold buffers: on run5 e, ``u_ctrl_regs.u_lite_sync.stage2``
reaches ``u_ctrl_regs.counter_rst_n`` through 20 hold buffers, 570 ps at SS, and misses setup by 241 ps. The same
path has 276 ps of hold slack at SS and 210 ps at FF on the extracted wires, and the lite_clk crossings that miss
setup have 500 to 550 ps of hold slack at SS. A one-corner session and a session with both corners gave the same
hold slacks at FF (within 0.1 ps), so the mixing of corners that the closing notes warn of is not the cause here.

The padding was followed through the stages of run6, with the hold slack at FF of three ends read before and after
each repair (a probe copy of the tree and route scripts, not committed):

=================================== =========== ============ ============ ===============
end (fast corner, hold slack, ps)   tree, before tree, after  global route extracted (run5 e)
=================================== =========== ============ ============ ===============
``u_ctrl_regs.counter_rst_n``       -29.7       +40.1        -46.8        +210.1
``core_anchor_mask[26]``            -52.8       +45.1        -37.8        +200.2
``g_band[1]...capture_data[1]``     +6.6        +22.0        -70.9        --
=================================== =========== ============ ============ ===============

After the tree's repair each end met hold with its margin; global-route wires then took 83 to 93 ps from each, and
the repairs at that stage padded them again (2,340 and 2,422 hold buffers in two passes of run6's setup repair, whose
own hold passes run although the stage asks for setup alone). Extraction gives the tree back its speed, and the pads
stay. The clock arrivals of the placement estimate and of extraction agree within 21 ps at FF (mean register arrival
of clk 554.1 against 575.3 ps), so the estimate that global routing gives the clock nets is the one that is off.

Three attempts, each from run6's clock tree:

- No timing repair on global-route wires: setup -559.5 ps, hold -70.7 ps. The far engines' write data into the
  scheduler needs that repair (``u_engine2`` to ``u_scheduler.u_w_slice.main_data[224]`` is the worst path).
- Setup repair with ``-hold_margin -90``: the same layout as run6 to the buffer (setup -207.9 ps at global route);
  the setup repair's hold passes do not take that margin.
- An engineering change on the extracted wires that takes out every hold buffer on a path that misses setup (5,886
  on run6) and then repairs hold again: setup -183.9 ps (TNS -63.1 ns) and hold -20.4 ps after the changed nets were
  routed again and extracted. The worst paths are then the read buffer's data into the band (``band_rd_data``), the
  mover's command slice, the stream table's entry queue and ``m_axi_wready``; the worst hold misses are the memory
  port's B and AR inputs (``m_axi_bid[1]``, ``m_axi_arready``).

The third is now the top's last stage (c9a37ae, ``eco_hold_rebalance``): the route stage writes the top's layout
as ``routed``, and the change writes ``final``, which the GDS, sign-off and every check read.

run7: the top's flow at c9a37ae
-------------------------------

A clean checkout of c9a37ae's tree (``make gds-top final-checks-top views-engine``, 23 minutes at eight threads beside
a sign-off run) rebuilt run6's engine to the byte and gave the top::

    routed (route stage): setup -310.40 ps, hold -32.25 ps
    5886 hold buffers on paths that miss setup
    hold buffers out: setup -180.71 ps, hold -174.79 ps, setup TNS -52263.49 ps, hold TNS -34780.90 ps
    setup repair left out: worst slack -180.7 ps, beyond the reach of 50 ps
    [INFO RSZ-0032] Inserted 5575 hold buffers.
    after: setup -183.88 ps, hold -20.35 ps, setup TNS -63054.09 ps, hold TNS -268.74 ps
    after: 71 slew, 0 capacitance and 0 fanout violations

The worst setup paths now run from the band's registers into the far engine ``u_engine2``: ``band_rd_data[525]``
reaches ``u_engine2/rd_data[13]`` through seven buffers on the long wire (407 ps at SS), against the engine's input
setup of 108 ps from its view; the mover's command slice and the stream table's entry queue into the same engine
follow (-175 and -168 ps), then the memory port's W slice behind ``m_axi_wready`` (-162 ps). The router's six markers
are unchanged. A second round of the ECO on run7 (1,586 more hold buffers out) took hold to -17.4 ps (TNS -47 ps)
and setup to -185.7 ps (TNS -58.6 ns); it is not part of the flow.

The project's own scripts on run6's engine and run7's top (``make checks clock-report-engine clock-report-top
check-floorplan-engine check-floorplan-top flat-timing`` in the same checkout, four threads):

- collar, SLVT share (5.0% in the engine, 7.4% over all levels), scan (72 chains, longest 1,492; 3,220 bits through
  the engine's 16 chains and 22,971 through all 72 in the shift simulations), four-state check and both floorplans:
  pass.
- clocks: engine 413.9 to 441.6 ps, skew 27.8 ps; top 944.7 to 1,067.5 ps, skew 122.9 ps (70.4 ps over registers);
  ``lite_clk`` 951.4 to 954.5 ps; the engines' clock pins 458.7 to 495.7 ps (all at SS, extracted).
- flat timing: setup -183.85 ps at SS in func and mbist (2,098 endpoints; 1,723 between registers, -84.3 ns); hold
  -78.0 ps at SS and -87.9 ps at FF on port paths (768 and 925 endpoints), while paths between registers meet hold
  (+14.0 and +6.1 ps). Flat, each port's budget counts from a register picked over both levels' trees, so the input
  ports, whose padding the ECO took out, now miss hold there by more than the top alone shows (-20.4 ps). The script
  fails, as before, on the 13 unused inputs that check_setup lists as unconstrained.
