eco1-func-01: the release 1.1 bench, coverage and mutants on the patched copy
===============================================================================

The patched copy of the RTL and bench (``make eco1-src``, bench patch of commit 006cc0a) was run
through the sign-off command's function checks with ``--only lock,design,bench,coverage,mutants``
on the eco1 variant, twice, and once more with ``--only mutants`` at patience 12 (commit
4ff6058 with the same bench patch copied in and the patience raised by hand, neither committed
there). The released bench on the released RTL
was run beside them on the base variant.

==============================  ===================  ===================  ==============
check                           eco1, two runs       eco1, patience 12    base (released)
==============================  ===================  ===================  ==============
bench                           pass, 15 of 15       not run              pass, 14 of 14
coverage, lines and branches    99.75%, 99.61%       not run              not run
mutants, all modules            25 of 30 (bar 26)    25 of 30             26 of 30
mutants, control logic          15 of 20 (bar 14)    15 of 20             15 of 20
==============================  ===================  ===================  ==============

The bench passes every run, the new ``price_guard`` among them, with 500 events per 1,000 cycles
in the workload. The patched bench fails on the released RTL
(``BENCH FAIL test=price_guard cycle=179: missing report: QUOTE_ERROR ... price=0 qty=7``), as it
must.

The mutant draw is the released one, and no mutant falls in the new terms. The one miss is
mutant 3, the reset value of ``u_timer.timeout_id``, which the first cycle after reset
overwrites. The command sets it aside by a proof on the released RTL (19 s), but on the patched
RTL that proof stopped at its CPU limit with an empty log in all three runs::

   survivor 3 (all): .../llme_timer.sv:692: bit 2 of a constant inverted in 'if (rst) begin',
   in the logic of u_timer.timeout_id (Yosys's $mux, pin A, bit 2 of 8)
   proofs/proof3.log.cmd: prlimit --cpu=20 --core=0 yosys-abc -c '... dprove ...'

Patience 12 gave the proof the same 20 s, so the setting was put back to 6. The miss stands in
``signoff/pending`` as a fault of the command (a ``tool:`` row), with the base variant's proof
and the ``price_guard`` run's nine hand-made faults of the new terms standing in. tb/mutants.rst
has the survivors.
