Release run of release 1.1
==========================

Run C5 is `make signoff RECORD=1` on a clean checkout of commit bac60ea, with an empty build
folder and eight threads for the flow. It rebuilt revision A from the RTL to GDS with the pins
of release 1.1, ran the sign-off command and the own checks on it, built revision B by the ECO
from revision A's final database and sign-off extraction, ran the same on revision B, proved B
equal to A, and built the hand-off views of both. It took 4,938 s (82 minutes) and ended with
`signoff: 15 passed, 0 failed`, and it wrote the main figures of both revisions to
runs/signoff.csv. Its final DEF of revision A is byte for byte the one of the last trial of run
R5.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  last global route: no overflow on any layer
  pin list: all 1183 pins where doc/pins.csv puts them
  touched    1242   1.68 % of the base

.. list-table:: Main figures, against release 1.0 (run C4)
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Run C4, A / B
   * - Setup WNS, func, SS / TT / FF
     - +10.8 / +174.3 / +241.4 ps
     - +9.0 / +174.5 / +241.3 ps
     - +17.7 / +14.8 ps at SS
   * - Setup WNS, shift, SS
     - +275.4 ps
     - +275.5 ps
     - +265.9 / +265.5 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +26.7 / +15.3 / +7.7 ps (5 ps)
     - +27.4 / +15.2 / +5.0 ps (10 ps)
     - +4.6 / +4.6 ps at FF
   * - Transition limit (data)
     - 150 ps, no pin over
     - 100 ps, no pin over
     - the same
   * - Worst clock pin, own check, SS / TT / FF
     - 52.2 / 40.6 / 38.5 ps
     - 52.1 / 40.5 / 38.5 ps
     - 59.0 / 52.8 / 50.8 ps
   * - Memory clock lead, least at SS / FF
     - 56.5 / 30.2 ps
     - same tree
     - 57.2 / 23.4 ps
   * - Overflow, last global route
     - none
     - (the ECO routes only changed nets)
     - 2 tracks
   * - Static IR drop
     - 2.00% (14.0 mV)
     - 2.00% (14.0 mV)
     - 2.01%
   * - Power, workload at TT (estimate)
     - 141.0 mW
     - 141.0 mW
     - 140.9 mW
   * - Placed cells, cell area
     - 73,834, 10,716 um2
     - 74,286, 10,752 um2
     - 72,468 / 73,227 cells
   * - SLVT share, hold-buffer area
     - 1.2%, 1.73%
     - 1.2%, 1.74%
     - 1.5%, 2.05% / 2.22%
   * - ECO estimate; ECO added, resized, moved, removed
     - 341 nets, 1,651 hold ends, 2.70%
     - 452, 712, 78, 0 (1,242, 1.68%)
     - 3.09%; 1,945 (2.68%)
   * - Router markers, DRC beyond a stock block's, LVS
     - 0, 0, clean
     - 0, 0, clean
     - the same

The worst setup path of revision A is again a fragment input path into the registered ready
(frag_x[9] to u_frag_in.wait_q[1] read +16.1 ps in run P2); it has 6.9 ps less than in release
1.0, where the ready group's pins had been placed next to the logic by the netlist. The hold at
FF binds on scan inputs into the first flop of their chain and on fragment inputs into the skid
registers. The own checks passed on both revisions: floorplan and scan, with the pin order and
the pin list, scan shift through every chain, the four-state reset check, SLVT share,
hold-buffer area and outline, and the clock slew at every clock pin in every corner and mode.
make equiv-revb proved B equal to A register by register. The hand-off views of both passed
their own checks, shift-mode views and pin list included, and the two abstracts are the same.

On this layout and its SS extraction scripts/review_paths.tcl read:

::

  review paths: C4 to C5                  112.1 ps  u_merge.pending[0]$_DFF_P_/QN -> u_merge.c5_wen[15]$_DFF_P_/D
  review paths: into bank 15              165.7 ps  u_merge.c5_index[94]$_DFF_P_/QN -> g_bank[15].u_bank.data_q[49]$_DFF_P_/D
  review paths: into bank 11              162.2 ps  u_merge.c5_index[70]$_DFF_P_/QN -> g_bank[11].u_bank.data_q[45]$_DFF_P_/D
  review paths: color copy nets, 2721 loads, worst 92.8 ps, 0 over 100 ps

The release bars (`signoff run --release` on each configuration, on this build) then gave
SIGNOFF PASS for revision A (29 checks) and revision B (30 checks), the record check passing
against the figures that this run wrote.

Not checked in this run: release 1.0's sign-off was not run again, and the hand-off's SPEF guard
compares file dates only.
