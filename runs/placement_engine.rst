Engine placement
================

The engine was placed on every new netlist of the day. Its two misses were both in the RTL.

At 07:16 (four lanes, first full RTL) the worst path ran from ``u_tracker.state`` through the 64-slot state vector,
about 20 logic levels, and from the lanes' ``queued`` and ``last`` flags into ``u_tracker.state``: -7.9 ps. At 07:24
the slice's newest-first ordering (``u_slice.near_pointer`` to ``u_slice.order_ok``) missed by 240 ps, and TNS
reached -160 ns across the candidate selection. The slice's order was moved to its own stages after the
read-modify-write loop, and the tracker's state decode was split, so that 07:43 met with +17.0 ps.

From 08:29 the engine has two lanes. Placement and repair run at the router's high effort from 08:43, and from 09:22
synthesis builds adders from plain gates, since a ripple of full-adder cells cannot be resized. The run of 09:22 met
with +30.2 ps and TNS 0:

::

    u_record.anchor_position[2] -> u_record.u_records.storage[63]       +30.2
    switching -> u_history.sram_data[187]                               +37.4
    u_tracker.state[101] -> u_tracker.pick_index[0]                     +37.8

======== ============= ========= =========
run      cells         WNS ps    TNS ps
======== ============= ========= =========
07:24    112,077       -240.0    -160,057
07:43    111,710       +17.0     0
09:22    90,870        +30.2     0
======== ============= ========= =========

Clocks are ideal here. The engine's inputs ``mw_ready``, ``rec_ready``, ``cx_done``, ``rd_data``, ``mq_ready`` and
``cx_req_ready`` take 340 to 460 ps inside the engine before a register, within their 496 ps budget but not flopped at
the pin; they stay on the list of open items.
