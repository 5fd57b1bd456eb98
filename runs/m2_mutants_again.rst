Mutant check tried again
========================

Run M2 ran the sign-off command's mutant check alone on the RTL of release 1.2 (``signoff run
signoff/idrija_cpr.toml --only mutants`` with its own output folder), with signoff 1.6d, while two
timing checks of run S3's layouts ran beside it (load about 5 on 15 cores). It took 158 s.

::

  PASS  mutants      2 of 2 items passed, 158 s
  all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  note: nothing fails under the pending row idrija_cpr*:mutants:all in signoff 1.6d: remove the
        row if its fault is mended

Mutant 20 (rtl/cpr_merge.sv:103, u_merge.last) was proved equivalent by two pdr runs, each under the
fixed CPU limit of 22 s as before:

::

  spread20.log:         Property proved.  Time =     5.16 sec
  spread20_strict.log:  Property proved.  Time =     5.83 sec

The draw now sets eight mutants aside by rule (a memory's idle pins, unused reads, order of words or
scan mode) and numbers the bank 4 write-gate mutant 24 instead of 25. The survivors are the seven of
tb/README.rst. The pending row is removed. The CPU limit has not changed, and run M1 saw the same
proof take up to 17.4 s under load, so the project's own proof of mutant 20 stays in make signoff.
