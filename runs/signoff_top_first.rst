First layout and timing sign-off of the top
===========================================

``signoff run signoff/skerry_ldm.toml --only layout,timing -j 4`` ran on a clean checkout of commit a984eb1 with
run4's top (pass e) and its engines. It is not a whole run: the function, logic and deck groups were left out, because
the machine was shared with the engine's whole run and CI. The checks that reported within the session:

::

    PASS  placement  power (4 of 4)  grid  parasitics  corners
    FAIL  electrical   9 of 19 items passed
          fail slew/func/SS: 165 pins over; worst rebuffer10234/A 0.5395 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: in2_valid
    FAIL  slack        44 of 54 items passed
          fail setup/func/SS: -0.3106 ns, u_ctrl_regs.cmd_op[0]$_DFFE_PP_/QN to u_stream_table.first_use[16]$_DFFE_PP_/D;
               2138 of 24592 endpoints miss, by 181.7 ns in all
          fail hold/func/SS: -0.002783 ns, in0_data[25] to g_band[0].u_in_port.capture_data[40]$_DFF_P_/D; 1 endpoint
          fail setup/func/TT: -0.030125 ns, in2_sid[2] to g_band[2].u_in_port.capture_data[3]$_DFF_P_/D; 3 endpoints
          fail hold/func/FF: -0.002121 ns, in1_data[62] to g_band[1].u_in_port.capture_data[77]$_DFF_P_/D; 1 endpoint

The power check counts each engine with the 116.2 mW of its own run, the command's default for a hardened block, so
the top's IR analysis sees the engines' whole load at their supply pins. The IR, routing and timing-audit checks had
not reported when this record was written.

The sign-off's setup figure (-310.6 ps) agrees within 22 ps with the flow's own (-332.8 ps), and its worst path is
the same crossing from ``lite_clk`` to ``clk``. Hold misses by 2 to 3 ps on three input-port registers, against
-11.3 ps in the flow. The slew misses lie on the repair's buffers of the band's long nets, and ``in2_valid`` meets
logic at its port without a buffer.
