synthesis: cell count and NUM_CORRELATORS
=========================================

The first synthesis of the whole RTL was counted flat with Yosys against the slow-corner library, ABC's default script and no buffering, once for each allowed number of correlators per context (commit 5a3afce, ``twrx_core`` with the parameter set on the command line of ``read_slang``).

===================  =======  ========  ==========  ==============
``NUM_CORRELATORS``  cells    flops     area (um2)  versus 33,000
===================  =======  ========  ==========  ==============
4                    52,527   13,781    1,075,997   +59%
5                    54,948   14,657    1,136,759   +67%
6                    57,344   15,533    1,194,477   +74%
===================  =======  ========  ==========  ==============

Every setting lies well above the planned 33,000. The difference is in the state that the plan fixes: each context keeps its accumulators and a separate set of dump registers (2 x 8 x 24 bits at four correlators), its NCOs, two code words and the dump's phase and tag, and the engine keeps nine stations' loop state. Four correlators come nearest, so ``NUM_CORRELATORS`` is 4. The lock allows 66,000 planned cells, and sign-off's size check up to 1.5 times that in the synthesized netlist.

The flow's own synthesis (hierarchical, ABC_AREA) gives more cells than the flat count, because its delay-oriented mapping duplicates logic: 70,653 without ABC buffers in place-04 (five correlators), and 66,423 in place-05 (four).
