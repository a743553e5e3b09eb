First whole sign-off run of the engine
======================================

``signoff run signoff/ldm_engine.toml -j 4 --record`` ran on a clean checkout of commit 0ddcbb9 with the engine of
run4 (edc3e02's flow: M5 straps at 2.16 um, collar gates kept through repair), at four jobs beside other work, for
2 h 42 min. It ended ``SIGNOFF FAIL ldm_engine (not signed off): 23 passed; failed: mutants, gatesim, drc, clocks``,
and wrote its figures to ``runs/signoff.csv`` (``--record``)::

    PASS  lock  design  size  structure  placement  grid  crossings  lvs  equiv  bench  coverage  macros  rtl
    PASS  electrical  parasitics  slack (54 of 54)  corners  power  ir  routing  sdc  constrained  exceptions
    FAIL  gatesim      0 of 22 items passed, 7833 s
    FAIL  drc          3 of 4 items passed, 8904 s
          fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (193.12, 76.04) in ldm_engine,
          (193.14, 76.04) in ldm_engine, (193.12, 74.89) in ldm_engine and 61 more; stock blocks have none
          note: the deck ran on 92 of the die's 456 windows; --seed draws others
    FAIL  mutants      1 of 2 items passed, 9717 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent, 1 set aside)
    FAIL  clocks       12 of 15 items passed, 9726 s
          fail slew/func/TT: 81.868 ps (at most 60), u_tracker.u_beats.storage[1335]$_DFFE_PP_/CLK; 106 of 22028 pins over

Slack passed in every mode and corner, with +19.0 ps of setup at SS and +7.7 ps of hold at FF. The mutant figure
is that of the bench at 0ddcbb9; the bench of ab0c7b8 catches 25 of 30, and a pending row lists the rest. The
clock slew of 81.9 ps at TT on 106 of the tracker's 22,028 register clock pins is not yet diagnosed; the tree aims
at 50 ps at SS.

Gate-level simulation
---------------------

Every run failed on the synthesized and on the routed netlist, from each of the three random starts and from all
ones. The workload run on the synthesized netlist shows the cause in its first cycle::

    bench error: record 14d6161d3fe4036ca0fd68d487a05f46 has bits set outside its fields (cycle 1)
    memory error: AR address 000000fa7e55c7c7 not aligned to 32 bytes (cycle 1)
    memory error: AW address 0000009635da5884 not aligned to 32 bytes (cycle 1)
    ...
    bench error: watchdog: run still going after 60000 cycles (cycle 60000)
    bench: memory has 0 reads and 4 writes open, 48 R beats and 9 W beats so far

Before the synchronous reset has acted, the netlist's AR, AW and record outputs carry random valid beats. The
memory model took and checked them, the record checker counted them, and the runs then hung on the writes they had
opened. The design is not at fault: both resets are held, so the interconnect and the record sink are in reset too.
The bench now holds the memory model's ready signals low and checks nothing while both resets are held, and the
record checker ignores the port then (2ef6c5b). With that bench, 22 of the 24 gate-level items passed
(``--only gatesim`` at 2ef6c5b). The one-macro fault run still failed on both netlists: the sign-off's flattened
netlist names the SRAM ``\u_u_slice.g_bank[1].u_collar.g_256x128.u_macro``, an escaped identifier with a prefix of
its own, so the name never contained the pattern ``u_engine2.u_slice.g_bank[1]`` and no fault was injected.
Dropping the escape characters (93b5539) was not enough, and the rerun failed the same way; the macro models now
look for the pattern's dot-separated parts in order. With that (f01966b) the gate-level check passes::

    PASS  gatesim      24 of 24 items passed, 986 s

DRC
---

The deck's 64 markers of M4.S.2 lie near (193, 75), where the router's own check finds nothing. They are not yet diagnosed; the deck ran on 92 of the die's 456 windows, so other windows
may hold more.
