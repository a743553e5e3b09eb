The top's setup at SS, flow against sign-off
============================================

run12's top (b6931a8) read -4.3 ps of setup at SS in the flow's last report and -41.4 ps in its whole sign-off run,
701 endpoints and -10.5 ns in all. Both timed the same routed layout. This record finds the two causes of the 37 ps,
removes them from the flow, and gives the trials that followed. The probes ran on run12's build
(``/var/cache``, not kept), each in one session of the router's timer with the top's flow constraints.

The failing path
----------------

The worst end in sign-off, func at SS::

    Startpoint: in0_sid[5] (input port clocked by clk)
    Endpoint: g_band[0].u_in_port.capture_data[6]$_DFF_P_
      0.7305 ^ u_read_buffer.rd_data[112]$_DFF_P_/CLK     (reference register, late)
      1.0655 ^ input external delay                        (335 ps)
      1.3438 ^ ...capture_data[6]$_DFF_P_/D                (port buffer, two BUFx2 hold buffers, repeaters)
      1.3830 ^ ...capture_data[6]$_DFF_P_/CLK              (early, behind the port's clock gate)
     -0.0414   slack (VIOLATED)

The capture register stands at the band end of channel 0, 190 um from the pin. At SS its clock arrives 88 ps before
the reference register's, and at FF 81 ps after it. Most of both figures is the 5% derate on the whole insertion of
about 700 ps at SS, since pessimism removal can't credit a port delay's reference path (``clock_derate_share.rst``).
So the path must be short for setup at SS and long for hold at FF.

Cause 1: one reference register for two corners
-----------------------------------------------

The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``). The sign-off times one
corner a session and picks that register at each corner. The flow loads the slow and fast corners together, and the
helper then picks the register nearest both means. On run12 that was ``u_mbist_top.u_group_a.active``, 693.4 ps at
SS against the slow mean's register at 729.3 ps. The flow read every stream input 36 ps better at SS than the sign-off
did, so the ECO's hold buffers there looked free:

=============================================== ============ ================= =================
session (run12 routed top, flow's SPEF)          references   in0_sid[5] slack  WNS / TNS at SS
=============================================== ============ ================= =================
both corners, as the flow                       common       +2.87 ps          -4.25 / -6.8 ps
slow corner alone                               slow mean    -33.06 ps         -40.18 / -17,709 ps
both corners, per-corner references (below)     per corner   -33.06 ps         -40.18 / -17,709 ps
=============================================== ============ ================= =================

Fix: the top's constraints count setup from the register nearest the slow corner's mean and hold from the one nearest
the fast corner's. The flow's timing hook picks them (Tools, "Port references per corner"); the sign-off's sessions
have one corner and keep ``at_mean_arrival``. A second reading of these constraints in one session left the first
reading's hold delays standing beside the new ones: a reading before the tree then gave -320.7 ps of hold on the
stream inputs, and a reading before the SPEF kept its reference for hold. So the constraints take off the delays of a
reading before the tree, and each session reads them once after the tree, and after the SPEF where there is one.
The table's third row is that order.

Cause 2: the router's extractor
-------------------------------

With the references per corner, the flow's SPEF still read the worst path at -25.45 ps, against -41.4 ps in
sign-off. Read into the router's timer, the sign-off's own SPEF gave -41.43 ps on that path, -41.43 ps WNS and
-10,623 ps TNS. The sign-off gave -41.4 ps and -10.5 ns, and the same reference registers were picked. So the timers
agree and the extractions differ. The sign-off's SPEF timed the clock 1.6% later (slow-corner mean 684.4 ps against
673.5 ps). Setting the cut resistances, or leaving out the extractor's timing option, left the router's timing of these paths
unchanged to the hundredth of a ps. OpenROAD's
``extract_parasitics`` on the routed DEF, with the cut resistances of the kit's RC settings, wrote a SPEF equal to the
sign-off's line for line, but for the date.

Fix: OpenROAD extracts each routed stage of the top (``flow/extract.tcl``, about 70 s at eight threads). The ECO
rounds and the last timing report (``flow/timing_report.tcl``) read that SPEF. The engine's flow keeps the router's
extraction.

Trials
------

Trial T3 took run12's placed top and engine, with the two fixes in the flow, from the clock tree through the ECO
rounds at eight threads. Its last report is on OpenROAD's SPEF, as sign-off would read it:

================================ ============ ============ =========== ===========
stage (trial T3)                 setup WNS    setup TNS    hold WNS    hold TNS
================================ ============ ============ =========== ===========
routed, before ECO round 1       -85.48 ps    -3,275 ps    -6.71 ps    -6.7 ps
after ECO round 2                -6.43 ps     -6.4 ps      -2.14 ps    -2.1 ps
after ECO round 3                +0.72 ps     0            -2.14 ps    -2.1 ps
after round 4 (single-end hold)  +0.72 ps     0            +7.25 ps    0
================================ ============ ============ =========== ===========

Round 1 took out 197 hold buffers that stood on paths missing setup, and round 2 took out 54; the hold repair then
put back what the extracted wires call for. The one end that round 3 left
below zero on hold (``m_axi_awready`` into ``u_axi_port.address_sent[1]``, -2.14 ps, with +30.8 ps of setup) was
passed by the hold repair (RSZ-0064). The ECO now puts a BUFx2 of its own in front of such an end while its setup
slack is at least 25 ps. Round 4 ran at six threads. The flow now has three rounds, the last with that step, and
leaves 0 slew violations and 0 router DRC markers in T3.

The whole build at eight threads, with the engine built on its derived partition budgets, is the next record's run.
