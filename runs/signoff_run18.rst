Sign-off run18
==============

run18 is the whole sign-off of both levels at commit 448bf47, on the build of trial t29, which run17 also used.
Between run17's commit (98120d9) and 448bf47 no RTL, constraint, flow, tool script or sign-off configuration
changed: the commits in between touch the documents, the records, ``scripts/switch_time`` and the top-level
testbench. The testbench's ``switch_time`` run had read engine 0's context port from inside the design, which the
design check forbids, and CI's function checks failed on it at both levels. 448bf47 takes that probe out.

The two levels ran side by side, because the top's check of the levels reads the engine's run17 report, whose GDS
and RTL are the same::

    signoff run -j 10 --record signoff/skerry_ldm.toml --out build/signoff/skerry_ldm
    signoff run -j 4 --record signoff/ldm_engine.toml --out build/signoff_eng/ldm_engine

Both started at 23:50. The target scripts were not run again: their inputs are those of run17, where every one of
them passed (``signoff_run17.rst``).

ldm_engine
----------

SIGNOFF PASS in 7,297 s at ``-j 4``, with every figure equal to run17's, so the engine's rows in
``runs/signoff.csv`` did not change::

    PASS  slack        54 of 54 items passed, 2450 s
    PASS  bench        15 of 15 items passed, 2806 s
    PASS  ir           2 of 2 items passed, 5305 s
    PASS  drc          3 of 3 items passed, 6293 s
    PASS  mutants      2 of 2 items passed, 7029 s
    SIGNOFF PASS ldm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.21 ps at SS, hold +5.85 ps at FF, power 117.55 mW, 85,145 synthesized cells. The mutant check caught 28 of
30 (93.3%) and 15 of 20 in control logic (75%); by the design's own bench alone it reads 90.0% and 75.0%. Its two
survivors in the slice (24 and 107) were survivors in run17 too, and ``mutants_fifth.rst`` gives each a unit test
that kills it.

skerry_ldm
----------

SIGNOFF PASS in 14,527 s at ``-j 10``. The check of the levels read the engine's run17 report
(``build/signoff/ldm_engine/report.json says PASS``), which names the same GDS and RTL as run18's own engine run::

    PASS  mutants      2 of 2 items passed, 1926 s
    PASS  slack        54 of 54 items passed, 6489 s
    PASS  power        4 of 4 items passed, 6841 s
    PASS  drc          3 of 3 items passed, 8533 s
    PASS  ir           2 of 2 items passed, 13369 s
    PASS  routing      6 of 6 items passed, 14527 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS skerry_ldm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ================ ================
figure                         run16 (361de69)  run18 (448bf47)
============================== ================ ================
setup at SS                    +0.19 ps         +4.11 ps
hold at FF                     +4.93 ps         +5.87 ps
IR drop on VDD                 1.85%            1.85% (13 mV)
block power at TT              579.4 mW         570.2 mW
synthesized cells              42,533           43,905
top registers                  10,813           10,870
wire length                    1,645,070 um     1,558,680 um
lines, branches                --               99.7%, 98.8%
mutants, in control logic      --               93.3%, 85%
============================== ================ ================

The worst setup end is in func and mbist alike (``timing/func/SS/setup.rpt``), shift meets by 4.97 ns, and hold
at SS is +13.7 ps. The equivalence check proves all 640 outputs, 10,870 registers and 3,729 macro inputs equal to the
synthesized netlist. The IR drop's worst point is the read buffer's second register file, as on run16. The mutant
check's five survivors (6, 9, 90, 96 and 108) are the four that ``mutants_fourth.rst`` kills, renumbered, and top 108,
which ``mutants_fifth.rst`` kills.

Rebuild from an empty build folder
----------------------------------

Beside the whole runs, both levels were laid out again at eight threads from a clean checkout of d94a53a, whose
layout inputs equal 448bf47's, into an empty build folder (``make THREADS=8 gds-engine views-engine
final-checks-engine``, then ``gds-top final-checks-top``; about 35 minutes a level on a loaded machine). Each
level's synthesized netlist, final database, DEF, netlist, the engine's abstract and its three timing views are byte
for byte those of t29's build that run18 signed off. The SPEF files differ in their date line alone, and the GDS
files in the dates of their library and cell records alone (record by record, 21,618,513 and 48,631,313 records).

Not run
-------

No target script ran again, no hand-off was made and no ``--release`` run was made from run18.
