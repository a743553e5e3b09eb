Fourth routing pass: the rebuild, the record column, the east engine mirrored and the top's mesh
================================================================================================

Every run here is at eight threads unless it is called a trial; trials ran at four threads in checkouts of their
own, beside other work, and were judged on their ECO stage. The build machine was replaced before this pass, so the
first run rebuilt both levels from the landed files.

run8: the rebuild (3c0ce74)
---------------------------

``make gds-engine views-engine final-checks-engine gds-top final-checks-top`` on an empty build folder took
8 min 33 s. The engine came out as run6's (setup +23.08 ps, hold +7.56 ps, 102,115 cells). Two top changes went in
with it:

- The record-ordering SRAMs (``fakeram_256x64``) stood abutted in their column. Each one's bottom VSS strip on M4
  (y 0.000 to 0.096 in its LEF view) then lay 48 nm from the VDD strip on top of the one below (41.856 to 41.952),
  which is where the router's six markers and sign-off's three M4 spacing faults were. A gap of 1.08 um between
  them (``record_gap``) took the router's count to 0.
- The top's SRAM clock pins get a buffer of their own beside their leaf (``macro_clock_buffers``), as the engine's
  do, for the clock slew of 162.9 ps at TT that the whole run at run6 found next to those SRAMs.

==================== ======== ========= ======== ======== ====== ===========
top, after the ECO   setup ps TNS ns    hold ps  hold TNS slew   router DRC
==================== ======== ========= ======== ======== ====== ===========
run7 (c9a37ae)       -183.9   -63.1     -20.4    -0.27    71     6
run8 (3c0ce74)       -181.4   -47.5     -13.8    -0.08    54     0
==================== ======== ========= ======== ======== ====== ===========

Where run8 misses setup
-----------------------

All failing endpoints of run8's top, grouped by the engine pin they pass or by start and end (a probe session on
``final.odb`` with its SPEF, not committed)::

    -181.4    33 u_engine2/cx_table_addr       -151.1    57 m_axi_arready -> u_axi_port.u_ar_slice
    -178.2   299 u_engine2/mw_data             -143.1     6 u_engine2/mbist_fail
    -175.5    40 u_engine2/cx_data_addr        -141.9    31 u_engine2/cx_pos
    -173.8    73 u_read_buffer -> band_rd_data -140.2    42 u_engine1/mw_data
    -159.3    31 u_engine2/cx_distance         -129.9    40 u_engine2/rd_data

Nearly every path ends or starts at ``u_engine2``, the east engine, farthest from the control strip and the read
buffer. Its worst data wires are chains of BUFx2 and BUFx3 repeaters, about 60 ps each, over 350 to 400 um. The
engine's pins all lie on its north edge, but unevenly: ``cx_hash``, ``cfg_anchor_mask`` and ``cx_req_old_hash``
average 215 um from the engine's west corner, ``cx_pos`` 164 um and ``mw_data`` 151 um, in an engine 236 um wide.

Trials
------

================================== ======== ========= ======== ===== ==========================================
trial (from run8's files)          setup ps TNS ns    hold ps  DRC   kept
================================== ======== ========= ======== ===== ==========================================
a: engine outputs at 0.8 of period -41.9    -5.0      +2.2     0     no: the engine's port registers can't
                                                                     reach its edge
b: and inputs at 0.7               -115.5   -350.4    -1.7     0     no
c: u_engine2 mirrored (MY)         -139.8   -5.8      +0.6     0     yes
c2: c, ECO keeps the crossing      -112.4   -2.8      -27.2    0     yes
nets, setup reach 100 ps
d: read-return buffers 200 um in   -191.0   -69.6     -19.5    1,882 no: against the plan's west end
e: c and d                         -124.6   -4.7      -10.2    1,574 no
f: mesh 2 um at 12.5 um            -151.2   -54.5     -22.0    0     yes (IR below)
================================== ======== ========= ======== ===== ==========================================

a and b are the engine alone (setup and hold of the engine); the others are the top after its ECO. In a and b the
engine's floorplan also had to floor its SRAM channels to whole sites, since the new synthesized area put the last
SRAM 2 nm outside the core; the flow's floorplan does not do that yet, so a small change in the engine's area can
stop its floorplan (listed as open in the README).

In c, the ECO's slew repair put a BUFx2 at the band end of a stream input's crossing, where it saw 439 ps of input
slew, and took the worst setup from -62.8 ps (after the hold padding came out) to -139.9 ps: the port nets that
cross the engines (``upper_layer_ports``) are now dont_touch during that repair. The ECO then also skipped its setup
repair, because -62.8 ps lay beyond its reach of 50 ps.

A step that delays clock gates whose registers arrive early was tried beside c2. At the tree, the four stream
capture gates' registers arrived within 9 ps of the mean of all registers at both corners (and within 10 ps on the
extracted layout), so it added no cell and was not kept.

The engine's port buffers
-------------------------

The engine's whole run on run8's engine (stopped after about half an hour, once the top's changes had made a new engine
necessary) failed one item::

    FAIL  electrical   18 of 19 items passed, 1034 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mw_ready

The placed netlist has ``input13912`` (BUFx3) after ``mw_ready``; a later setup repair took it out and left the port
on a NOR2 and a hold buffer. The port buffers are now dont_touch from placement on (``keep_port_buffers``, engine
only): run9's engine has 1,222 of them, and the whole run passes ``electrical`` 19 of 19.

The top's static drop
---------------------

Sign-off's ``ir`` check on run8 read 4.65% on VDD at the read buffer's register file
``u_read_buffer.g_macro[1]``. The power that sign-off gives each instance, summed over 50 um tiles, puts 35.7 mW
in the four ``fakeregfile_128x64`` (8.9 mW each) within 53 um at the band's west end, and 23 mW in the
four record-ordering SRAMs (5.8 mW each) in their column, against under 2 mW in any other tile. The worst drop per
tile (mV, at SS):

=========== ========= ========= =========
tile        run8      trial f   run9
=========== ========= ========= =========
west band   32.5      15.9      see below
record col. 25.1      15.8
=========== ========= ========= =========

The mesh on M8 and M9 (1.6 um straps at 25 um) carried the drop: 2 um straps, the widest the kit allows, at
12.5 um halved it (trial f: 2.27%, 15.9 mV at the same register file), and run9 has them at 8 um. M8 and M9 carry no
signal routing.

run9 (a22323a)
--------------

With trial c's mirror and ECO change, run9's new engine and the 8 um mesh, the ECO still skipped its setup repair at
-125.6 ps (TNS -27.8 ns) with a reach of 100 ps. The repair took three seconds on trial c2, so the reach is now
300 ps:

==================== ======== ========= ======== ======== ====== ===========
top, after the ECO   setup ps TNS ns    hold ps  hold TNS slew   router DRC
==================== ======== ========= ======== ======== ====== ===========
run8 (3c0ce74)       -181.4   -47.5     -13.8    -0.08    54     0
run9, reach 100      -125.6   -27.8     +2.1     0        79     0
run9 (a22323a)       -66.5    -2.2      -9.4     -0.01    86     0
==================== ======== ========= ======== ======== ====== ===========

The engine of run9: setup +15.24 ps, hold +8.62 ps, 102,221 cells, no router DRC violation. Global routing at the
top ends with 378 gcell edges over their adjusted capacity by 381 tracks, all with free tracks. The 92 endpoints that
still miss setup::

    -66.5    36 u_engine2/mw_data              -51.9     1 u_engine2/mq_ready
    -61.6     3 u_engine0/rec_data             -42.8    15 in2_data[*] -> g_band[*].u_in_port
    -59.8     7 in0_data[*] -> g_band[*].u_in_port
    -56.3     2 in0_keep[*] -> g_band[*].u_in_port
    -52.9     5 in1_data[*] -> g_band[*].u_in_port

The stream inputs reach the band over the engines on M7, 181 um with no row to hold a repeater, driven by the
BUFx2 that sign-off puts at each port, so their slew at the band stays over the limit; that is also where the 86
slew violations are.

run10: a second ECO round (cc7ec68)
-----------------------------------

The ECO's hold repair times the nets it changes by placement estimates, so the first round's extracted layout still
had ends short of hold. A second round of the same script, from the first round's routed and extracted layout
(``eco_round1``), took 29 hold buffers off paths that missed setup, resized 80 cells and put in 526 hold buffers:

==================== ======== ========= ======== ======== ====== ===========
top, after the ECO   setup ps TNS ns    hold ps  hold TNS slew   router DRC
==================== ======== ========= ======== ======== ====== ===========
run9 (a22323a)       -66.5    -2.2      -9.4     -0.01    86     0
run10 (cc7ec68)      -60.1    -1.4      +6.2     0        88     0
==================== ======== ========= ======== ======== ====== ===========

The round gave the same figures at four and at eight threads. The flow now runs both rounds. run10 uses run9's
engine, whose files did not change between the two commits.

Trial g: M7 straps every 5.4 um
-------------------------------

After the top's whole run on run10 put its worst IR drop at the engines' supply terminals (3.43% on VDD), a trial
from cc7ec68's files, at eight threads, halved the pitch of the top's M7 straps, which carry the engines' current onto their M6 pins
(``m7_pitch`` 5.4 instead of 10.8 um), and ran sign-off's ``ir`` and ``power`` on it (with the engine's whole run in
place, so that each engine counts with its 116.8 mW)::

    fail drop/VDD: 2.5921 % (at most 2), 18.1 mV at u_engine1 (371.148, 95.924)
    fail drop/VSS: 2.4949 % (at most 2), 17.5 mV at u_engine1 (371.142, 95.54)

==================== ======== ========= ======== ====== ===== ==============
top                  setup ps TNS ns    hold ps  slew   DRC   IR drop, VDD
==================== ======== ========= ======== ====== ===== ==============
run10 (cc7ec68)      -60.1    -1.4      +6.2     88     0     3.43%
trial g              -57.3    -18.1     +3.0     64     0     2.59%
==================== ======== ========= ======== ====== ===== ==============

The denser M7 takes a quarter off the drop but not enough, and the M7 tracks it takes cost the top's setup TNS, so
it is not in the flow. The remaining drop lies between the M7 straps and the engines' M6 pins, or inside the
terminals' model; neither has been traced.
