Sign-off run17
==============

run17 is ``make signoff THREADS=4 ENGINE_SIGNOFF_THREADS=8 SIGNOFF_THREADS=12`` at commit 98120d9, the RTL repairs
of ``rtl_repairs.rst`` with the flop cuts. It ran on the build of trial t29 instead of an empty build folder: the
top was built at d82b290, and the engine at 1d96660, whose engine RTL, constraints, flow and tools equal 98120d9's
(``git diff 1d96660 98120d9`` touches none of them). Between d82b290 and 98120d9 only ``signoff/pending`` (a row for
the top's one placed slew violation) and the top's sign-off configuration (the crossing entry of the zero record bits
taken out) change, so make found every layout stage up to date and started the whole runs at 18:48. The build
folder's ``runs/signoff.csv`` and ``runs/scan_chains.rst`` were rewritten by the run itself, which is why the scan
table names the commit as dirty.

ldm_engine
----------

SIGNOFF PASS in 4,368 s at ``-j 8``::

    PASS  slack        54 of 54 items passed, 1998 s
    PASS  power        3 of 3 items passed, 2223 s
    PASS  ir           2 of 2 items passed, 2971 s
    PASS  drc          3 of 3 items passed, 3493 s
    PASS  mutants      2 of 2 items passed, 4131 s
    SIGNOFF PASS ldm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ================ ================
figure                         run16 (361de69)  run17 (98120d9)
============================== ================ ================
setup at SS                    +12.56 ps        +4.21 ps
hold at FF                     +6.08 ps         +5.85 ps
IR drop on VDD                 0.62%            0.62% (4.32 mV)
power                          119.9 mW         117.5 mW
registers                      22,028           22,332
placed cells                   105,158          104,204
lines, branches                99.9%, 99.0%     99.7%, 98.9%
mutants, in control logic      96.7%, 75%       93.3%, 75%
============================== ================ ================

skerry_ldm
----------

The top's whole run started after the engine's, at about 20:02, and had not ended at 22:42, when this record was
written, so its verdict is open. Every check that had ended by then passed: lock, size, structure, design, equiv,
bench, rtl, coverage, placement, gatesim, mutants, crossings, lvs, power, grid, drc, parasitics, electrical, slack
(54 of 54 items), corners and ir. Its timing reports give setup +4.1 ps at SS in func (``timing/func/SS/setup.rpt``)
and hold +5.9 ps at FF (``timing/func/FF/hold.rpt``)::

    PASS  drc          3 of 3 items passed, 7104 s
    PASS  slack        54 of 54 items passed, 7681 s
    PASS  ir           2 of 2 items passed, 8183 s

The run was stopped at about 23:00, before its end, so run17 gives the top no verdict. run18 repeats the whole runs
of both levels on the same build (``signoff_run18.rst``).

Target scripts
--------------

Every target script passed (``build/signoff/targets.failed`` empty):

- flow reports of both levels (the top's placed slew row listed in ``signoff/pending``), floorplan checks (engine
  62.6% at the floorplan, channels 11.56 and 12.00 um), collar rule, SLVT share (6.9% engine, 9.5% all levels), scan
  chains (72, longest 1,396 in the engine and 1,500 at the top, shift simulation 1,596 and 1,700 cycles), the
  four-state reset run, the BIST simulation on the routed netlists (4,494 cycles, 8 of 8 runs), the scan lists and
  the BIST map.
- flat timing across both levels::

    func   slow  setup  WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  worst     4.90  tenth    11.43  (top final, engine final)
    func   slow  hold   WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  worst    13.73  tenth    15.20  (top final, engine final)
    func   fast  hold   WNS     0.00 ps  TNS       0.00 ps       0 failing endpoints  worst     5.61  tenth     6.42  (top final, engine final)

- clock reports: engine registers 358.3 to 390.3 ps (skew 32.0 ps), its SRAMs 367.7 to 394.8 ps; top registers 663.0
  to 718.3 ps (skew 55.3 ps), its SRAMs 678.3 to 725.8 ps, the engines' clock pins 310.0 to 317.0 ps; ``lite_clk``
  706.9 to 714.6 ps.

Beside the run
--------------

The project's own equivalence proof of t29's final netlists (``make equiv-engine``, ``equiv-top`` with
``EQUIV_STAGE=final``, as CI runs them) ran beside the top's whole run: both equivalent, the engine in 49 s and the
top in 16 s. No hand-off (``make handoff``) and no picture were made
from run17.
