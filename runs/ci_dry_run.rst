First CI run on a fresh clone
=============================

The CI script ran whole on a fresh clone of commit c625a1a with an empty build folder, at eight threads, in 31 minutes.
Thirteen steps passed and one failed:

::

    pass function_ldm_engine (119 s)
    pass function_skerry_ldm (104 s)
    pass synth (346 s)
    pass place_top (249 s)
    FAIL flow_skerry_ldm (1 s)
        FAIL  skerry_ldm: placed setup slack -23.61 ps, not listed as flow_slack_skerry_ldm in signoff/pending
    pass early_ldm_engine (708 s)
    pass early_skerry_ldm (288 s)
    13 passed, 1 failed

The same RTL had met at six threads (run2, +20.6 ps at the top). The failing path ran from the stream table's read
register in the control strip through 7 repeaters to ``u_engine2/cx_done``, 386 ps, against an engine pin that asked
for 356 ps of setup: ``cx_done`` drove the load enables of 182 switch-result flops inside the engine. The partition
rule asks for a flop at each input pin, so the engine now takes the results at the pins every cycle and loads them one
cycle after ``cx_done`` (commit 3bb8c07). At eight threads both levels then met: the engine with +32.0 ps and the top
with +24.2 ps (run3). The next worst top paths are the mover's beat total into its operation registers and the control
registers' 32-bit counters, at +27 to +31 ps.

================ =================== ==================
level            c625a1a, 8 threads  3bb8c07, 8 threads
================ =================== ==================
ldm_engine       met                 +32.0 ps
skerry_ldm       -23.6 ps            +24.2 ps
================ =================== ==================
