Top placement
=============

The top started 292 ps short. Each run after that removed one cause found in its worst paths.

At 07:31 the input streams' nets from the south edge were priced at the mean signal RC over the 210 um of engine they
cross, and ``in2_keep`` missed by 292 ps. The flow then gave the south-edge port nets M7 (a router setting applied by a
hook), and the miss fell to 143 ps at 07:36, on ``scan_in`` pins far from their chains. Holding each scan pin over its
chain's stripe left ``mw_ready`` to ``u_engine2`` as the worst path at 07:48 (-107 ps): it was combinational from the
scheduler through a broadcast. At 08:02 the rows were taken out of the south leg's channels, which the placer had
filled with band logic (-90 ps). The second pass of the top RTL then put a register beside each engine for
``mw_ready``, ``rd_ready`` and the read-return bus, and a plain register at each input port: +11.1 ps at 08:43.

A clean build at 09:11 missed again by 25 ps, on the mover's 11-bit beat count, which synthesis had built as a ripple
of seven full-adder cells at 55 ps each. Barring that cell in synthesis met at 09:18 (+2.3 ps), and 09:22 met with
+7.2 ps and TNS 0:

::

    u_ctrl_regs.anchor_events[0] -> u_ctrl_regs.anchor_drop_count[31]   +7.2
    in3_data[63] -> band input port register                            +9.7
    in0_data[0] -> band input port register                             +12.6

======== ============= ========= =========
run      cells         WNS ps    TNS ps
======== ============= ========= =========
07:31    53,707        -292.1    -36,862
07:48    43,244        -107.1    -12,711
08:29    40,972        -64.6     -673
09:22    41,497        +7.2      0
======== ============= ========= =========

Not checked at this stage: the engines' real insertion delay (their views come from the placed engine, without a
tree), hold, routing and IR drop.
