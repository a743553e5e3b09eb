First clock trees, routes and GDS
==================================

run4 took both levels from their placed databases through the clock tree, global and detailed routing, fill and
GDS, at eight threads, on the commits from d5ccaa9 (the route stages) to 53637d1. The engine was routed first, and
the top then used its views.

Engine
------

The engine went through at the first attempt. The SRAM clock pins leave the net while the tree is built and join
the nearest ungated leaf afterwards (12 pins), so the macros are clocked with their registers.

========================= ========= ======== ====== ======
stage                     setup ps  hold ps  DRC    area
========================= ========= ======== ====== ======
placement                 +32.0     --       --     64%
clock tree, repaired      +25.6     +10.0    --     66%
global route, repaired    +20.6     +10.2    --     66.6%
routed, filled, extracted +32.4     +8.5     0      --
========================= ========= ======== ====== ======

The sign-off's layout and timing groups (``--only layout,timing``) then passed placement, grid, macros,
parasitics, electrical, slack (setup +43.4 ps at SS, hold +8.1 ps at FF, all three modes), corners, power and
routing. The IR check failed::

    fail drop/VDD: 1.1613 % (at most 1), 8.13 mV at u_tracker.g_payload[0].u_collar.g_64x64.u_macro (113.81, 154.32)
    fail drop/VSS: 1.1357 % (at most 1), 7.95 mV at u_tracker.g_payload[0].u_collar.g_64x64.u_macro (113.81, 154.32)

The average drop was 0.22 mV and every 256x128 SRAM saw about 1 mV, while the two 64x64 register files of the
tracker saw 6.7 and 8.1 mV. A register file is 8.36 um wide, so at a strap pitch of 4.32 um its M4 supply pins met
one M5 strap of each net, and its 1.5 mW came through those few vias. The M5 straps now run at 2.16 um (M6 stays at
4.32 um, so the engine's supply pins are unchanged).

Top
---

The first top tree ended 578 to 1,035 ps deep on ``clk`` and 379 ps on ``lite_clk``. The tree builder balances the
top's registers against the engines' own insertion (370 to 490 ps in their views), which is right for the paths
between them, but it balances each clock alone, so the synchronous paths from ``lite_clk`` to ``clk`` missed hold by
589 ps::

    u_ctrl_regs.cmd_sid[2]$_DFFE_PP_ (lite_clk) -> u_stream_table.sram_addr[2]$_DFF_P_ (clk)   -589.42 (VIOLATED)

A delay chain now grows in front of ``lite_clk``'s root until its mean register arrival meets ``clk``'s. Delay
cells (HB4xp67) balanced the slow corner but left ``lite_clk`` early at the fast one, where hold repair then put
up to 25 buffers on each crossing; the chain now uses the tree's own BUFx4 and balances the mean of both corners
(-29.9 ps and +31.2 ps). A BUFx24 root and a list of large buffers took ``clk`` to 495 to 947 ps.

The resets' input delays had counted from the registers' mean arrival, which stayed in the path that
``set_max_delay -ignore_clock_latency`` bounds (``rst_n`` at -513 ps after the tree); they now count from the clock
edge at the port.

After the tree, setup missed only on the ``m_axi_r*`` inputs (-47.6 ps), which fed the read-return buffer's queue
choice straight from the pins. The R channel is now registered at the pins (8b5a29c). Hold repair put 8,476
buffers in, most of them on port paths: a port's budget counts from the mean arrival at about 950 ps, and 5% OCV
on the launch and capture sides of that depth is about 95 ps that no common path takes back.

Detailed routing first stopped on DRT-0073 for all 4,776 engine pins: the engines stood on the site grid, and their
M5 pins missed the top's M5 tracks. The engines' x now stands on a 0.432 um grid. The next route ended with 1,233
violations, 382 of them shorts between the record pins on the notch's edges and the notch itself: a pin is centred
on its location, so half of each lay outside the die. They now stand half a pin inside the edge.

========================= ========= ========== ======== ====== ========
stage                     setup ps  TNS ns     hold ps  DRC    area
========================= ========= ========== ======== ====== ========
placement                 +27.7     0          --       --     55%
clock tree, repaired      -47.6     -10.3      +0.8     --     56%
global route, repaired    -688.7    --         -15.4    --     --
routed, filled, extracted -662.1    -342.1     -21.8    1,235  --
========================= ========= ========== ======== ====== ========

The setup misses at global route are the band's long nets. Of the failing endpoints, most are inputs of
``u_engine2`` (the engine farthest from the band's west end), the read-return data to the band registers, the
stream table's shared entry register and the memory-queue slice. The worst runs from ``u_engine2/mw_data[162]``
(684 ps after its clock pin, as the view gives it) to the scheduler's W slice at the west end, through 14 BUFx2 and
BUFx3 repeaters of 65 to 105 ps each. These nets have no band register beside the engine, and the repair prices
them on the lower layers. Registers beside each engine for ``mw_``, ``cx_`` and ``mq_``, and the upper layers for
the band's long nets, are the next work.

This top was routed with the RTL before 8b5a29c and the engine before its strap change, so its figures are a
record of the classes of violation, not of the design as it stands.
