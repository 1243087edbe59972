mutants-wheel-01: why the wheel mutants 18 and 92 survive, and the draw under signoff 1.6d
==========================================================================================

The sign-off command's mutant check was run with ``--only mutants`` on the base variant (twice,
once beside an eco1 run and once alone) and on eco1, on commit 2b669d6 with signoff 1.6d. The
RTL, the bench and the draw are those of release 1.1. Each survivor was then rerun from the
command's own ``mutants/runs/NUMBER.log.cmd``, and mutants 3, 18 and 92 were put as patches on the
RTL and compared with it port by port (``make mutant-trace``, commit 70a229c).

Mutant 18 stops the clock of the fine wheel macro, so the macro never reads or writes. Its read
port keeps its start value, and the command starts every mutant run with all memories and
registers at all ones::

   18.log.cmd: test=window.sh +verilator+seed+1 +verilator+rand+reset+1 +test=window
               +period_ns=1.111 +signoff_mutant=18

Every read of the fine wheel therefore returns all 256 bits set. The timer uses a wheel word only
through the deadline match (the id is live and its full 12-bit deadline equals the tick in hand,
finding R11), and the real word of a slot always holds every live id whose deadline is that
tick, so all ones gives exactly the same due set. The same command with memories starting at zero
loses every timeout that was written back to the fine wheel::

   +verilator+rand+reset+0 +test=timer +signoff_mutant=18
   BENCH FAIL test=timer cycle=1273 time=1416000: no ORDER_END report for order 2

So the bench does see a fine wheel that loses its bits. What no port can show is a dead wheel
that reads all ones. The other suspects do not hold: run ``timer`` checks most of its timeouts at
their deadline tick (its deadline cases and catch-up walks), and its records are written back from
the merge register and read again, as the failure above shows for the first of them.

Mutant 92 drops the coarse wheel write that clears a slot when a cascade starts while the merge
register holds that slot. The slot then keeps its older word until its next use a full wheel turn
(4,096 ticks) later. That word only ever reaches a cascade through the same deadline match, and
an id that is live with a deadline in that period is in the new word anyway, so no timeout
changes.

Each mutant can still change internal timing in one narrow case. With mutant 18 the occupancy
flag of a slot can stay set after an expiry for a record that is still in the coarse wheel and is
closed before its cascade, and the slot's next expiry then takes the four-cycle read path instead
of the one-cycle skip. With mutant 92 a cascade step can load where it would skip. Both move a
later timeout by a few cycles at most, within the interface specification's bound of one fine
tick plus queued work.

The port traces agree with this. ``make mutant-trace`` builds the bench with a trace of every
output port at each clock edge where one changes, runs every bench run from the command's start
state, and compares each mutant with the unmutated RTL:

===========  =============================  ==================================================
mutant       change                         every port, every cycle, all bench runs
===========  =============================  ==================================================
3            reset value of ``timeout_id``  identical in all 10 runs (11 on eco1)
18           fine wheel clock stuck at 0    identical in all 10 runs (11 on eco1)
92           coarse write at cascade start  identical in all 10 runs (11 on eco1)
18, zero     the same, memories start at 0  run ``timer`` differs from cycle 623 and fails
===========  =============================  ==================================================

The command's own analyses agree as well. Its set-aside proof of mutant 18 fails at once (``Output
0 of miter "spread" was asserted in frame 0``), since reads are used, and that of mutant 92 was
still at frame 3 when its CPU limit ended it.

Mutant 3 decides the draw. Under signoff 1.6d the proof that sets it aside no longer finishes on
the released RTL either, so the base variant now misses the bar as eco1 did:

==================  =================  ===============  ========================================
variant             all modules        control logic    run
==================  =================  ===============  ========================================
base, release 1.1   26 of 30 (bar 26)  15 of 20         release-1.1, mutant 3 set aside in 19 s
eco1, release 1.1   25 of 30           15 of 20         eco1-func-01, proof stopped at 20 s
base, this run      25 of 30           15 of 20         both runs, alone or beside eco1
eco1, this run      25 of 30           15 of 20         one run
==================  =================  ===============  ========================================

The proof is ``pdr`` on the command's ``spread3.blif`` under ``prlimit --cpu=34``, the same at
patience 6 and 12 (a run at patience 12 was started only to read its command, then stopped). A
copy of that file, run by hand with the same command and no limit, ended with ``Property proved``
after 80 s of CPU (63 s of it in ``pdr``). The command's help says that a mutant counts as a
survivor only once it is undecided after about a minute, and that patience multiplies every
time-out. The miss stays in ``signoff/pending`` as a ``tool:`` row for every variant, with the
whole cause, and ``make mutant-trace`` stands in for mutants 3, 18 and 92 on the released and the
patched RTL.

Not done: a new bench run for the wheels. The traces show that no stimulus of the present runs
moves a port with either mutant, and the argument above says that none can beyond a few cycles
of timer work, so a run that fails on 18 or 92 would have to check the RTL's exact cycle of a
timeout, which the specification does not fix. Mutants 6, 14 and 26 were not traced; their
arguments stand in tb/mutants.rst.
