Release run of release 1.4
==========================

Run C9 is ``make signoff RECORD=1`` on a clean checkout of commit 221dab8, with an empty build
folder and eight threads for each flow. It rebuilt revision A from the released RTL, signed it off
with the own checks, built revision B by the ECO and signed it off, proved B equal to A and built
both hand-offs. Beside these, in a second process, it built, signed off and handed off the fast
grade with its own checks and ran the own proof of mutant 20. Once revision B's ECO was built, a
third process built revision C's patched sources and reference netlist, made the metal-only ECO on
revision B's final database, signed it off, proved it equal to revision B where the kill term is
false, saw that proof fail on a bad decode, ran the own checks and built revision C's hand-off. It
ended by comparing the pin lists of all four layouts with doc/pins.csv and measuring each grade's
routing margin. It took 6,102 s (102 minutes) and ended with ``signoff: 42 passed, 0 failed`` (20 steps in
revision A's and B's part, 11 in the fast grade's, 11 in revision C's), and wrote the main figures
of all four configurations to runs/signoff.csv.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  frozen (revision C): ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes;
    layer/V5 to layer/V9: 0 changes
  ok   spares: 1872 cells in 144 clusters as doc/spares.csv plans them, at most 0.00 um away, the 22
       of build/revc/pnr/spares_used.txt rewired, every other on its own tie cell with its output open

Revisions A and B and the fast grade are byte for byte the layouts of run C8 (the same netlists and
scripts at the same thread counts), and their figures are those of run C8. Revision C's layout is
the one of runs E3 and E4.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Revision C
     - Fast grade
   * - Setup WNS, func, SS / TT / FF
     - +13.5 / +172.8 / +245.8 ps
     - +14.6 / +173.9 / +244.2 ps
     - +16.0 / +175.7 / +244.9 ps
     - +9.2 / +142.0 / +211.5 ps
   * - Setup WNS, shift, SS
     - +336.5 ps
     - +337.2 ps
     - +336.8 ps
     - +334.7 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +30.3 / +16.6 / +6.7 ps (5 ps)
     - +26.3 / +14.4 / +4.6 ps (10 ps)
     - +26.3 / +14.4 / +5.0 ps (10 ps)
     - +30.6 / +17.2 / +5.3 ps (10 ps)
   * - Worst data transition at SS (limit)
     - 128.2 ps (150 ps)
     - 94.7 ps (100 ps)
     - 94.7 ps (100 ps)
     - 93.0 ps (100 ps)
   * - Cells after synthesis, placed
     - 54,550; 76,398
     - 54,550; 77,059
     - 54,573 (patched RTL); 77,059
     - 55,821; 86,593
   * - Cell area
     - 10,854.6 um2
     - 10,901.8 um2
     - 10,901.8 um2
     - 11,997.2 um2
   * - IR drop, power at TT
     - 2.00%, 141.1 mW
     - 2.00%, 141.1 mW
     - 2.00%, 141.1 mW
     - 2.22%, 157.6 mW
   * - Worst clock pin, SS / TT / FF
     - 53.6 / 48.0 / 47.8 ps
     - 53.5 / 47.9 / 47.9 ps
     - 53.5 / 47.9 / 47.9 ps
     - 51.2 / 42.6 / 39.7 ps
   * - SLVT, hold buffers
     - 1.2% (918 cells), 2.05% of cell area
     - 1.2% (918 cells), 2.09% of cell area
     - 1.2% (918 cells), 2.09% of cell area
     - 1.3% (1,138 cells), 2.61% of cell area
   * - Mutants, coverage
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches
     - the same
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches (revision C's RTL)
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches

Revision C's ECO used 22 spare cells in clusters 001, 026, 042, 059, 064, 070 and 075, routed the 41
nets that it touches on M2 to M4, and changed wires or vias on M1 to M5 and V1 to V4 only (the mask
comparison on the run's DEFs); its own proof against revision B passed in 5 s, and the bad decode
was found not equivalent at frag_ready. Setup at SS from frag_rate (``make revc-ready-slack`` on the
run's build):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Revision B
     - Revision C
   * - ready_q
     - +197.2 ps
     - +109.5 ps
   * - wait_q
     - +179.7 ps
     - +92.0 ps
   * - c0_q
     - +216.3 ps
     - +128.6 ps

``signoff run --release`` on this build, each configuration with its own output folder, gave
SIGNOFF PASS for revision A (29 checks, the record check among them), revision B (30 checks), revision C (30 checks) and the fast grade (29 checks); revision C's ran beside revision B's, and the fast grade's beside revision A's.

::

  SIGNOFF PASS idrija_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here: the routing margin of revisions B and C, whose ECOs route incrementally on revision
A's routes; revision C's final netlist in the four-state simulator (run E3 played rate_off,
rate_ring, reset_both_sweep and workload on it by hand, and the sign-off command's gate-level
simulation passed).
