The top's second whole sign-off run
===================================

``signoff run signoff/skerry_ldm.toml --record -j 8`` ran on a checkout of commit 1a1457d with run6's layouts (the
top of 1a1457d and the engine of e241a59, built from the same files at eight threads; a clean rebuild of c9a37ae later
gave the same engine byte for byte), from 03:14 to 08:02 (4 h 48 min). Beside it ran the engine's ``--only drc,clocks,lvs``
(``route_third.rst``), the run6 and run7 experiments at four threads and, from 06:15, ``--only slack,electrical`` on
run7 at two threads. It is the first whole run of the top that reached its verdict::

    SIGNOFF FAIL skerry_ldm (not signed off): 23 passed; failed: routing, clocks, levels;
    open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Checks that passed
------------------

The function and netlist checks passed as before (bench 16 of 16, gate-level 24 of 24, mutants, coverage, rtl,
equivalence). LVS passed 7 of 7 with the SRAMs as black boxes, taken as their LEF pins, and the engines traced to
their pins. ``crossings`` passed 7 of 7 with the reset and record-bit entries of c235a6d. DRC passed 3 of 3 on the 705 of
the die's 3,525 windows that the check draws (``--seed`` draws others; 532,105 markers lie in 15 rules that stock
blocks break too, and are not judged): with the SRAMs as black boxes, the markers that the SRAMs' LEF geometry gave
inside each engine are gone. ``macros`` passed 19 of 19.
The grid and power passed (95.6 mW).

Open and failed
---------------

Slack and electrical are open on their pending rows. Setup misses at SS by 329.2 ps (1,586 of 24,986 endpoints,
-150 ns in all) in func and mbist, at TT by 117.8 ps (352 endpoints) and at FF by 5.2 ps (one endpoint); the worst
path is the input port ``in1_sid[0]`` into ``g_band[1].u_in_port.capture_data[1]``, whose port buffer is followed by
nine hold buffers (``route_third.rst``). Hold misses by 40.0 ps at SS, 35.8 ps at TT and 33.6 ps at FF on the memory
port's inputs (``m_axi_rid[1]`` into ``u_axi_port.r_id[1]``; 27, 33 and 72 endpoints), in every mode. Slew is over
on 148 pins at SS, 17 at TT and 14 at FF (worst 539.8 ps against 320 ps, at the input buffer of ``in1_sid[0]``).

IR is open at 4.65% on VDD and 3.52% on VSS (at most 2%), at the read buffer's register file
``u_read_buffer.g_macro[1]``: the M5 straps at 2.16 um took it only from 5.15%, so their pitch is not the main cause.

Three checks failed:

- ``routing``: 3 M4 spacing faults between a signal net and the record-ordering SRAMs
  ``u_record_order.g_queue[1..3]`` at x = 349.844 um, the router's own markers at those SRAMs' pins.
- ``clocks``: clock slew 162.9 ps at TT (at most 60) on 202 of 10,815 register clock pins next to the record SRAMs,
  whose clock pins hang on register leaves (the engine's fault before ``macro_clock_buffers``, which is not on at the
  top); port skew 42.9 ps at SS (at most 37.0) on 7 of 1,166 port registers of the memory port.
- ``levels``: no whole run of run6's engine stands under ``build/signoff``; the engine's whole run is from 0ddcbb9,
  on run4's layout.

Each has a pending row.

run7 at sign-off
----------------

``signoff run signoff/skerry_ldm.toml --only slack,electrical -j 2`` on run7 (the top of c9a37ae, whose last stage is
the ECO), beside the whole run, 61 minutes::

    OPEN  electrical   9 of 19 items passed, 3645 s
          fail slew/func/SS: 148 pins over; worst load_slew61247/A 0.5419 ns (at most 0.32)
    OPEN  slack        41 of 54 items passed, 3648 s
          fail setup/func/SS: -0.17521 ns (at least 0), band_rd_data[525]$_DFFE_PP_/QN to u_engine2/rd_data[13];
               1261 of 24986 endpoints miss, by 54.83 ns in all
          fail hold/func/SS: -0.026759 ns (at least 0), m_axi_bid[1] to u_axi_port.u_b_slice.main_data[1]$_DFF_P_/D;
               23 of 24984 endpoints miss, by 0.2513 ns in all
          fail setup/func/TT: -0.010314 ns (at least 0), m_axi_wready to u_axi_port.u_w_slice.main_data[131]$_DFFE_PP_/D;
               9 of 24986 endpoints miss
          fail hold/func/FF: -0.026257 ns (at least 0), m_axi_bid[1] to u_axi_port.u_b_slice.skid_data[1]$_DFFE_PP_/D;
               341 of 24984 endpoints miss, by 1.863 ns in all

Setup at SS went from -329.2 to -175.2 ps and from -150 to -54.8 ns in all, TT from -117.8 to -10.3 ps, and FF
meets setup. Hold is -26.8 ps at SS and -26.3 ps at FF, on the memory port's B and R inputs; at FF 341 endpoints miss
it, against 72 on run6, so the ECO's hold repair, which times the nets that it changes by the placement estimate,
left more of them short. The slew misses are the same south-edge port nets.
