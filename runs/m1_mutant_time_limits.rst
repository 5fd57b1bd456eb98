Mutant verdicts against the sign-off command's time limits
============================================================

A ``make signoff`` on a clean checkout of release 1.1's commit (ea6b84f) missed the mutant bar
of revision A at 25 of 30, while revision B's run of the same RTL, bench and draw met it at 26.
In revision A's run mutant 20 was counted as a survivor with an empty proof log:

::

  FAIL  mutants      1 of 2 items passed, 3355 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
          note: survivor 20 (all): rtl/cpr_merge.sv:103: bit 25 of 'overwrite_row[slot] & c3_slot_valid'
                stuck at 0 in '~|(overwrite_row[slot] & c3_slot_valid)', in the logic of u_merge.last

Run M1 is the set of mutant checks below, on the RTL, bench and scenario files of that commit,
which draw the same mutants. Each ran with its own output folder; the proof commands and logs
are those of the command's ``mutants/proofs`` folder.

How a verdict is reached
------------------------

For each mutant that no bench run catches, the command first runs a combinational proof
(``proofN``) under a CPU limit of 20 s, and then an analysis (``spreadN``, an ABC ``pdr`` run on
the design with the memories cut out) under a CPU limit of 22 s, which proves the mutant
equivalent, sets it aside when only a memory's idle pins or unused reads change, or finds a
difference. A run that reaches its limit is killed with an empty log, and the mutant stays a
survivor. In every run, mutant 20's verdict came from its ``spread20`` run:

::

  prlimit --cpu=22 --core=0 yosys-abc -c 'read_blif spread20.blif; strash; scleanup; &get; &lcorr;
    &scl; &put; pdr'
  Invariant F[3] : 269 clauses with 0 flops (out of 3532) (cex = 0, ave = 47.26)
  Property proved.  Time =     7.57 sec

Runs
----

.. list-table::
   :header-rows: 1

   * - Check
     - Machine
     - Time
     - spread20 (CPU)
     - Verdict of mutant 20
     - Bars
   * - Release run C5, revision A
     - whole sign-off at -j 4
     - 1,721 s
     - proved, 7.57 s
     - equivalent
     - 26/30, 17/20
   * - M1 alone
     - idle (load 0.8)
     - 171 s
     - proved, 8.86 s (strict 9.95 s)
     - equivalent
     - 26/30, 17/20
   * - M1 with ``patience = 10``
     - one timing run beside it
     - 175 s
     - proved, 8.48 s (strict 8.86 s)
     - equivalent
     - 26/30, 17/20
   * - M1 loaded
     - beside a whole sign-off at -j 4 (load 13 to 16)
     - 221 s
     - proved, 15.68 s (strict 17.38 s)
     - equivalent
     - 26/30, 17/20
   * - M1 inside a whole sign-off
     - whole sign-off of run C5's layout at -j 4
     - 1,938 s
     - proved, 6.36 s
     - equivalent
     - 26/30, 17/20

The CPU time of one and the same proof thus doubles with the machine's load, from 8.5 to 17.4 s
against the fixed 22 s. Setting the configuration's ``patience`` to 10 changed none of the
limits: every proof command of that run read ``--cpu=20`` or ``--cpu=22``, the same as the stock
run's. The multiplier reaches the tools' wall-clock time-outs only, so it cannot give these
analyses more time, and the configuration does not set it.

Proof times without a limit
---------------------------

The proof inputs of the survivors were copied during one further run and the same commands run
by hand without a CPU limit (15 cores, load 5 to 9):

.. list-table::
   :header-rows: 1

   * - Mutant
     - proofN (limit 20 s)
     - spreadN (limit 22 s)
     - Outcome of spreadN
     - Rests on a limit
   * - 20
     - 4.8 s
     - 8.8 s (strict 11.1 s)
     - property proved
     - yes: equivalent only if the proof ends within 22 s
   * - 25
     - 4.1 s
     - 22.4 s
     - difference in frame 9
     - the analysis, not the verdict: a survivor either way
   * - 21
     - 4.2 s
     - 1.9 s
     - difference in frame 1
     - no
   * - 97
     - 4.0 s
     - 2.0 s
     - difference in frame 13
     - no
   * - 22
     - 4.1 s
     - over 900 s
     - no answer
     - no: a survivor at any limit the command allows
   * - 106
     - 4.1 s
     - over 900 s
     - no answer
     - no: a survivor at any limit the command allows

No caught mutant rests on a time limit. Each of the 43 was caught by a run that ended on the
bench's ``$error``, five of them through its watchdog, which counts simulated gpu_clk cycles, not
wall-clock time.

Cause
-----

Mutant 20 is equivalent, and the command proves it in 6 to 17 s of CPU time, depending on the
load, under a fixed limit of 22 s that ``patience`` does not raise. On a machine as loaded as in
the release run the proof can end without an answer, and the mutant then counts as a survivor.
Because the bar of 26 of 30 was met exactly, that single verdict decided the release.
