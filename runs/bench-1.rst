Testbench and mutants
=====================

The testbench's twelve runs pass on the RTL in the sign-off command's bench check, in 20 to 28
seconds together. The workload run prints::

    FIGURE probe_rows_per_cycle 3.37

The first mutant run failed its baseline: every run of the bench failed on the RTL as Yosys reads
it, while the same bench passed on the RTL as Verilator reads it. Each module's Yosys reading was
simulated in place of its source until the insert unit alone reproduced the failure. A
comparison of the two readings under random inputs showed the new head's valid bit missing from
the head word that Yosys built from a variable part-select. The lane is now picked by
comparison, and the whole design read by Yosys passes.

Two runs that start from random register values then failed at the first clock edge, because
each slice's reset copy was a plain register that started at random. Each slice's resets now
come from their own synchronizers on the raw ports, and the bench makes both resets fall before
the first clock edge.

The mutant check then caught 26 of 30 mutants over all modules and 13 of 20 in control logic,
against 14. One survivor kept the top's failing memory number at zero, and the planted fault
happened to lie in bank 0. The memory-test run now plants faults in two banks of opposite
numbers, and the check passes:

=========  ===============  ===============
Level      All mutants      Control mutants
=========  ===============  ===============
sjf_top    26 of 30, 86.7%  14 of 20, 70%
sjf_slice  27 of 30, 90%    18 of 20, 90%
=========  ===============  ===============

Six control survivors remain at the top, among them the output stage's empty flag stuck at one,
which only the idle status bit reads, and the clear request stuck in dispatch. They stand as
weaknesses of the bench until it gains tests for them.
