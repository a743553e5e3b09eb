First mutant run
================

The first run of the sign-off command's mutant check at the top failed before it drew a mutant: with no mutant on,
the workload run did not pass on the RTL as Yosys reads it, although it passed on the RTL itself.

::

    ERROR mutants      0 of 1 items passed, 282 s
            error run: with no mutant on, run test=workload of skerry_ldm_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL, after: bench: case workload, 4 streams, 69 packets, 278 records expected

The log held 179 errors of two kinds: hash-table buckets written back with only their newest way, and records at the
right position with another candidate's distance and length. Replacing the slice alone by its Yosys-read form gave the
same 179 errors, and a probe of ``u_engine0.u_slice`` showed the first difference at cycle 804, where an insert at
pointer 1 wrote way 1 as zero. The insert wrote the way at a computed offset (``row_new[48*pointer +: 48]``). Yosys
writes that as a part-select with a negative base, which it evaluates correctly itself, but which Verilator 5.046
evaluates as zero for every pointer but 0 (a 20-line test shows it). A synthesized netlist is not affected; a check
that simulates Yosys's written RTL is.

The insert now writes the way in a loop over the eight constant offsets. The flat design then holds no part-select
with a negative base, all eleven bench runs pass on it, and the mutant check grades its draws:

============ ========= ========= ======
draw         caught    needed    result
============ ========= ========= ======
all          24 of 30  26        fail
control      15 of 20  14        pass
============ ========= ========= ======

The survivors lie in the lanes' history arbitration, the read-return buffer's full threshold, the tracker's issue
priority, the record queue's address, the scheduler's AR ready and B steering, the mover's AR last flag and the March
engine's descending order. Each gets a better test in the bench; the design is not changed for them.
