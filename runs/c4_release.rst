Release run
===========

Run C4 is `make signoff RECORD=1` on a clean checkout of commit 5e916cf, with an empty build
folder and eight threads for the flow. It rebuilt revision A from the RTL to GDS, ran the
sign-off command and the own checks on it, built revision B by the ECO from revision A's final
database and sign-off extraction, ran the same on revision B, proved B equal to A, and built the
hand-off views of both. It took 5,584 s (93 minutes) and ended with `signoff: 15 passed, 0
failed`, and it wrote the main figures of both revisions to runs/signoff.csv.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Setup WNS, func, SS / TT / FF
     - +17.7 / +164.7 / +237.4 ps
     - +14.8 / +164.1 / +237.3 ps
   * - Setup WNS, shift, SS
     - +265.9 ps
     - +265.5 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +19.2 / +10.0 / +4.6 ps (5 ps)
     - +19.1 / +12.5 / +4.6 ps (10 ps)
   * - Transition limit (data)
     - 150 ps, no pin over
     - 100 ps, no pin over
   * - Worst clock pin, own check, SS / TT / FF
     - 59.0 / 52.8 / 50.8 ps
     - 59.0 / 52.8 / 50.8 ps
   * - Static IR drop
     - 2.01% (14.0 mV)
     - 2.01% (14.0 mV)
   * - Power, workload at TT (estimate)
     - 140.9 mW
     - 140.9 mW
   * - Placed cells, cell area
     - 72,468, 10,656 um2
     - 73,227, 10,713 um2
   * - SLVT share, hold-buffer area
     - 1.5%, 2.05%
     - 1.5%, 2.22%
   * - ECO: added, resized, moved, removed
     - 
     - 759, 998, 188, 0 (1,945, 2.68%)
   * - Router markers, DRC beyond a stock block's, LVS
     - 0, 0, clean
     - 0, 0, clean

The own checks passed on both revisions: floorplan and scan (20 chains, the longest 612), scan
shift through every chain, the four-state reset check, SLVT share, hold-buffer area and outline,
and the clock slew at every clock pin in every corner and mode. make equiv-revb proved B equal to
A register by register in 4 s. The hand-off views of both passed their own checks, and the two
abstracts are the same.

The ECO estimate on revision A's sign-off extraction, which counts one instance for each data net
over 100 ps at SS and each hold end under 10 ps at FF, read 571 nets and 1,667 ends, 2,238
instances (3.09%), against the ECO's 1,945. The worst path into the banks beside the keep-out is
named in run R3; the layout of this run was not searched for it again. The release bars
(`signoff run --release` on each configuration, on this build) then gave SIGNOFF PASS for
revision A (29 checks) and revision B (30 checks), the record check passing against the figures
that this run wrote.
