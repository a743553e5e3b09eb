First synthesis and the lane count
==================================

The first synthesis of the whole engine (07:43, four lanes) gave 111,710 cells and 34,214 flops, and the top's own
logic 43,244 cells (07:50). The engine is far above the plan's 72,000 cells: its lanes came to about 12,800 cells
each (plan 13,750), but the rest of the engine to about 61,000 (plan 17,000), mostly the tracker's 64 slots, the
slice pipeline's 512-bit row registers and the context path.

Placed counts at four lanes were about 127,000 for the engine without taps and about 60,000 for the top, so the
placed total of all levels is estimated as follows:

======= ============================ ====================
LANES   engine (placed, estimated)   all levels
======= ============================ ====================
4       127,000                      about 570,000
3       112,000                      about 510,000
2       98,000                       about 450,000
======= ============================ ====================

Two lanes come nearest the planned 320,000 cells, so ``LANES`` is 2 (the default of ``ldm_engine``, with no
override at the top). The run of 09:22 confirms it: 90,870 synthesized and 102,898 placed cells in the engine, and
54,605 placed at the top, about 466,000 in all. The count still lies 46% above the plan, with the sizing parameter at
the bottom of its range. This is listed as open in the README.

The scan limits bind as well as the cell count: 16 chains of at most 1,500 flops allow 24,000 flops in an engine. The
four-lane engine held 34,214. At two lanes, with the BIST read registers replaced by one mismatch flop per macro and
two candidate entries per lane in place of three, the engine holds 23,575 flops (1,474 a chain, 09:22).
